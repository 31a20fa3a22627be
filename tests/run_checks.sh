#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : every layout check must reject its bad input
# ============================================================================
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
log=$(mktemp)
trap 'rm -f "$log"' EXIT
passed=0
failed=0

# expect NAME EXIT PATTERN COMMAND...: the command must end with EXIT and print PATTERN
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  "$@" >"$log" 2>&1
  local code=$?
  if [ "$code" -eq "$want" ] && grep -Eq -- "$pattern" "$log"; then
    echo "PASS $name (exit $code)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $code, want $want and /$pattern/)"
    sed 's/^/    /' "$log"
    failed=$((failed + 1))
  fi
}

floorplan="python3 scripts/check_floorplan.py"
top=bayfield_txu
front=txu_front

# ----------------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------------
expect die_aspect        1 '^FAIL die_aspect '         $floorplan $top $cases/bad_keepout.def
expect keepout           1 '^FAIL keepout .*inside'    $floorplan $top $cases/bad_keepout.def
expect pin_sides         1 '^FAIL pin_sides .*quad_valid on N' $floorplan $top $cases/bad_pin_side.def
expect utilization       1 '^FAIL utilization [0-9.]+%' $floorplan $top $cases/bad_utilization.def
expect macros_fixed      1 '^FAIL macros_fixed '       $floorplan $top $cases/bad_macros.def
expect data_macros       1 '^FAIL data_macros .*row end' $floorplan $top $cases/bad_macros.def
expect tag_macros        1 '^FAIL tag_macros .*face W' $floorplan $top $cases/bad_macros.def
expect scan_chains       1 '^FAIL scan_chains '        $floorplan $front $cases/bad_scan.def
expect scan_coverage     1 '^FAIL scan_coverage '      $floorplan $front $cases/bad_scan.def
expect scan_enable       1 '^FAIL scan_enable '        $floorplan $front $cases/bad_scan.def
expect routing_config    1 '^FAIL routing_config .*M9' \
  $floorplan $front $cases/bad_signal_layer.def --config $cases/bad_routing.mk
expect signal_layers     1 '^FAIL signal_layers .*M8' \
  $floorplan $front $cases/bad_signal_layer.def --config $cases/bad_routing.mk
expect floorplan_empty   2 'cannot run'                $floorplan $top $cases/bad_empty.def
expect floorplan_syntax  2 'cannot run'                $floorplan $top $cases/bad_syntax.def
expect floorplan_missing 2 'cannot run'                $floorplan $top $cases/bad_missing.def
expect floorplan_level   2 'cannot run'                $floorplan $top $cases/bad_scan.def

# ----------------------------------------------------------------------------
# Threshold voltage share
# ----------------------------------------------------------------------------
expect vt_share          1 '^FAIL vt_share SLVT'       python3 scripts/vt_share.py $cases/bad_vt_share.v
expect vt_share_empty    2 'cannot run'                python3 scripts/vt_share.py $cases/bad_empty.def

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
expect utilization_limit 1 '^FAIL utilization [0-9.]+%' python3 scripts/utilization.py $cases/bad_utilization.def
expect utilization_empty 2 'cannot run'                python3 scripts/utilization.py $cases/bad_empty.def
expect utilization_syntax 2 'cannot run'               python3 scripts/utilization.py $cases/bad_syntax.def

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
views="make --no-print-directory -s views-bad VIEWS_BAD_CASES"
expect views_gds_cut          0 '^PASS views_bad gds cut'          $views=gds:cut
expect views_gds_keyword      0 '^PASS views_bad gds keyword'      $views=gds:keyword
expect views_lef_cut          0 '^PASS views_bad lef cut'          $views=lef:cut
expect views_lef_keyword      0 '^PASS views_bad lef keyword'      $views=lef:keyword
expect views_def_cut          0 '^PASS views_bad def cut'          $views=def:cut
expect views_def_keyword      0 '^PASS views_bad def keyword'      $views=def:keyword
expect views_physical_cut     0 '^PASS views_bad physical cut'     $views=physical:cut
expect views_physical_keyword 0 '^PASS views_bad physical keyword' $views=physical:keyword
expect views_netlist_cut      0 '^PASS views_bad netlist cut'      $views=netlist:cut
expect views_netlist_keyword  0 '^PASS views_bad netlist keyword'  $views=netlist:keyword
expect views_liberty_cut      0 '^PASS views_bad liberty cut'      $views=liberty:cut
expect views_liberty_keyword  0 '^PASS views_bad liberty keyword'  $views=liberty:keyword
expect views_sdc_cut          0 '^PASS views_bad sdc cut'          $views=sdc:cut
expect views_sdc_keyword      0 '^PASS views_bad sdc keyword'      $views=sdc:keyword
expect views_spef_cut         0 '^PASS views_bad spef cut'         $views=spef:cut
expect views_spef_keyword     0 '^PASS views_bad spef keyword'     $views=spef:keyword
expect views_missing          2 'cannot run'                       make --no-print-directory -s views-bad REVISION=none

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
