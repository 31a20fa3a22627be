#!/bin/sh
# ============================================================================
# check.sh : build and run one Murphi model configuration
# ============================================================================

# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass or fail. A configuration is made by rewriting the constant
# lines of MODEL, so the model files themselves hold the main configuration.

set -eu

model=$1
name=$2
expect=$3
shift 3

build=${MURPHI_BUILD:-build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_LIMIT:-300}
mkdir -p "$build"

source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant *:" "$source" || { echo "$name: no constant $constant" >&2; exit 2; }
  sed -i "s/^\(  $constant *: *\)[^;]*;/\1$value;/" "$source"
done

rumur --threads "$threads" --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  echo "$name: pass, $states in $seconds s"
  exit 0
fi
if [ "$expect" = fail ] && [ "$status" -ne 0 ] && grep -q "error(s) found" "$build/$name.log"; then
  reason=$(grep -v "^$" "$build/$name.log" | grep -A1 "error trace for the error" | tail -1 | sed "s/^[[:space:]]*//; s/^.*[0-9]: //")
  echo "$name: fails as expected ($reason)"
  exit 0
fi
echo "$name: FAIL, expected $expect, see $build/$name.log"
exit 1
