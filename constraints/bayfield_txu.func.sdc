# ============================================================================
# bayfield_txu.func.sdc : top timing in mission mode
# ============================================================================

# Mission mode holds the scan shift off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bayfield_txu.sdc]
