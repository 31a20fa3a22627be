# ============================================================================
# txu_front.func.sdc : partition timing in mission mode
# ============================================================================

# Mission mode holds the scan shift off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] txu_front.sdc]
