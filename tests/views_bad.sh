#!/usr/bin/env bash
# ============================================================================
# views_bad.sh : every view read-back must reject a damaged copy
# ============================================================================
#
# Usage: tests/views_bad.sh VIEWS_DIR DIR [KIND:DAMAGE ...]
#
# Each case copies one view into DIR, cuts it to half its size (cut) or
# renames a keyword of its format (keyword), and passes only when the
# read-back of that kind fails. Without cases, every kind is damaged both
# ways. The read-back takes its other inputs from the environment that
# make views-bad sets.
set -u
cd "$(dirname "$0")/.."

views=$1
dir=$2
shift 2
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  for kind in gds lef def physical netlist liberty sdc spef; do
    cases+=("$kind:cut" "$kind:keyword")
  done
fi

if [ ! -s "$views/MANIFEST.txt" ]; then
  echo "views_bad: cannot run, $views holds no views (make views)"
  exit 2
fi
mkdir -p "$dir"

# ----------------------------------------------------------------------------
# Views and keywords
# ----------------------------------------------------------------------------
declare -A source=(
  [gds]=bayfield_txu.gds [lef]=bayfield_txu.lef [def]=bayfield_txu.def
  [physical]=bayfield_txu.physical.v [netlist]=bayfield_txu.v [liberty]=bayfield_txu_SS.lib
  [sdc]=bayfield_txu_func.sdc [spef]=bayfield_txu_SS.spef)
declare -A keyword=(
  [lef]='s/^MACRO /MACRX /' [def]='s/^COMPONENTS /COMPONENTZ /'
  [physical]='s/^module /modul /' [netlist]='s/^module /modul /'
  [liberty]='s/^\( *\)cell (/\1cel (/' [sdc]='s/^create_clock /create_clk /'
  [spef]='s/^\*D_NET /*D_NXT /')

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
passed=0
failed=0
for case in "${cases[@]}"; do
  kind=${case%%:*}
  damage=${case#*:}
  original=$views/${source[$kind]:-}
  copy=$dir/$damage.${source[$kind]:-unknown}
  if [ -z "${source[$kind]:-}" ] || [ ! -s "$original" ]; then
    echo "FAIL views_bad $kind $damage: no view to damage"
    failed=$((failed + 1))
    continue
  fi

  case $damage in
    cut)
      head -c $(($(stat -c %s "$original") / 2)) "$original" > "$copy" ;;
    keyword)
      if [ "$kind" = gds ]; then
        # The first record is HEADER (type 0x00). An unknown type stops any reader.
        cp "$original" "$copy"
        printf '\x7f' | dd of="$copy" bs=1 seek=2 conv=notrunc status=none
      else
        sed "${keyword[$kind]}" "$original" > "$copy"
        if cmp -s "$original" "$copy"; then
          echo "FAIL views_bad $kind $damage: the keyword is not in ${source[$kind]}"
          failed=$((failed + 1))
          continue
        fi
      fi ;;
    *)
      echo "FAIL views_bad $kind $damage: unknown damage"
      failed=$((failed + 1))
      continue ;;
  esac

  output=$(scripts/views_readback.sh "$kind" "$copy" 2>&1)
  status=$?
  rm -f "$copy"
  if [ "$status" -ne 0 ] && grep -q "^FAIL readback $kind" <<< "$output"; then
    echo "PASS views_bad $kind $damage: $(grep -m1 '^FAIL readback' <<< "$output" | cut -d: -f2- | cut -c2-120)"
    passed=$((passed + 1))
  else
    echo "FAIL views_bad $kind $damage: the damaged copy was read back (exit $status)"
    sed 's/^/    /' <<< "$output"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
