#!/usr/bin/env bash
# ============================================================================
# flat_timing_bad.sh : flat timing must reject four bad inputs
# ============================================================================
#
# Usage: tests/flat_timing_bad.sh DIR PARTITION_NETLIST PARTITION_SPEF
#
# PARTITION_SPEF holds % for the corner. The inputs are those that
# make flat-timing reads, so FLAT_SOURCE and the other settings given to make
# reach each case. A case passes only when the check fails for its own
# reason, which summary.json of the case must name.
set -u
cd "$(dirname "$0")/.."

dir=$1
netlist=$2
spef=$3
passed=0
failed=0
rm -rf "$dir"
mkdir -p "$dir"

# $1 case, then make's settings
run_case() {
    local case=$1
    shift
    make --no-print-directory flat-timing FLAT_DIR="$dir/$case" "$@" > "$dir/$case.log" 2>&1
    code=$?
}

# $1 case, $2 reason that its summary.json must hold
expect_failure() {
    if [ $code -ne 0 ] && grep -qF "$2" "$dir/$1/summary.json" 2>/dev/null; then
        echo "flat_timing_bad: $1 rejected ($2)"
        passed=$((passed + 1))
    else
        echo "flat_timing_bad: $1 not rejected for '$2' (exit $code), see $dir/$1.log"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------------
# Periods cut to 70%
# ----------------------------------------------------------------------------
# clk at 700 ps and axi_clk at 1400 ps, in mission mode, must leave negative
# setup slack at every corner.
run_case period FLAT_PERIOD_SCALE=0.7 FLAT_MODES=func
for corner in SS TT FF; do
    expect_failure period "func $corner: setup_wns"
done

# ----------------------------------------------------------------------------
# One partition SPEF missing
# ----------------------------------------------------------------------------
mkdir -p "$dir/spef"
for corner in SS TT; do
    ln -sf "$(realpath "${spef//%/$corner}")" "$dir/spef/$corner.spef"
done
run_case missing_spef FLAT_FRONT_SPEF="$dir/spef/%.spef"
expect_failure missing_spef "$dir/spef/FF.spef"

# ----------------------------------------------------------------------------
# Partition netlist that does not link
# ----------------------------------------------------------------------------
# The partition's module is renamed, so its instance is left an empty box.
sed '0,/^module txu_front /s//module txu_front_renamed /' "$netlist" > "$dir/txu_front.v"
run_case session_error FLAT_FRONT_NETLIST="$dir/txu_front.v" FLAT_MODES=func FLAT_CORNERS=SS
expect_failure session_error "cells without a timing view: txu_front"

# ----------------------------------------------------------------------------
# Constraints that leave the reset assertion untimed
# ----------------------------------------------------------------------------
# Without the timer's preset and clear arcs no path passes a register's clear,
# so neither reset's assertion class finds a path, in either mode.
mkdir -p "$dir/constraints"
for mode in func shift; do
    cp constraints/bayfield_txu.$mode.sdc "$dir/constraints/"
done
cp constraints/bayfield_txu.sdc "$dir/constraints/"
sed -i '/sta_preset_clear_arcs_enabled/d' "$dir"/constraints/*.sdc
run_case no_clear_arcs FLAT_SDC_DIR="$dir/constraints" FLAT_CORNERS="SS FF"
for where in "func SS" "func FF" "shift SS" "shift FF"; do
    expect_failure no_clear_arcs "$where: reset_core_assert setup: no path"
    expect_failure no_clear_arcs "$where: reset_axi_assert hold: no path"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
