#!/usr/bin/env bash
# ============================================================================
# views_readback.sh : read one hand-off view back in a fresh session
# ============================================================================
#
# Usage: scripts/views_readback.sh KIND FILE
#
# KIND is gds, lef, def, physical, liberty, netlist, sdc or spef. The other
# inputs come from the environment that make views-check sets. A warning of
# the reader about FILE fails the read-back as an error does.
set -u
cd "$(dirname "$0")/.."

kind=$1
file=$2
export VIEWS_KIND=$kind VIEWS_FILE=$file

if [ ! -s "$file" ]; then
  echo "FAIL readback $kind $file: missing or empty"
  exit 1
fi

case $kind in
  gds)
    command=("$PYTHON_EXE" flow/views/read_gds.py "$file" --top "$VIEWS_TOP" --block "$VIEWS_BLOCK" --die $VIEWS_DIE) ;;
  lef | def | physical)
    command=(openroad -no_splash -no_init -threads 4 -exit flow/views/readback.tcl) ;;
  liberty | netlist | sdc | spef)
    command=(sta -no_splash -no_init -threads 4 -exit flow/views/readback.tcl) ;;
  *)
    echo "FAIL readback $kind: unknown kind"
    exit 1 ;;
esac

log=$(mktemp)
trap 'rm -f "$log"' EXIT
"${command[@]}" > "$log" 2>&1
status=$?

name=$(basename "$file")
complaints=$(grep -E '^(\[)?(Error|ERROR|Warning|WARNING)' "$log" | grep -F -e "$name" -e 'ERROR' -e 'Error' | head -5)
if [ "$status" -ne 0 ] || [ -n "$complaints" ] || ! grep -q "^readback $kind" "$log"; then
  grep -E '^FAIL' "$log" || echo "FAIL readback $kind $name: exit $status"
  [ -n "$complaints" ] && printf '    %s\n' "$complaints"
  exit 1
fi
grep "^readback $kind" "$log" | sed 's/^/PASS /'
exit 0
