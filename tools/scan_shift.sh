#!/usr/bin/env bash
# Scan shift simulation of a final netlist

set -u
cd "$(dirname "$0")/.."

bench=${SCAN_BENCH:?}
top=${SCAN_TOP:?}
chains=${SCAN_CHAINS:?}
folder=${SCAN_DIR:?}
models=${SCAN_MODELS:?}
simulator=${SIM:-poppy}
mkdir -p "$folder"

for input in "$bench" "$chains" $models; do
  if [ ! -f "$input" ]; then
    echo "scan shift: $input is missing"
    exit 1
  fi
done
if ! command -v "$simulator" > /dev/null; then
  echo "scan shift: $simulator not found"
  exit 1
fi

# Cells, macros and netlists are libraries, and only the bench is a top
{
  for model in $models; do
    echo "-v $model"
  done
  echo "+incdir+$(dirname "$bench")"
  echo "$bench"
} > "$folder/files.f"

# Compile and run in four states, with the cells' timing off
echo "scan shift: $top in $simulator"
timeout 1800 "$simulator" sim -f "$folder/files.f" --top "$top" -nospecify +chains="$chains" > "$folder/sim.log" 2>&1
status=$?
grep '^scan shift\|^SCAN SHIFT\|rror' "$folder/sim.log" | tail -n 150

# Only exit 0 with the closing line passes.
if [ "$status" -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$folder/sim.log"; then
  exit 0
fi
echo "scan shift: failed (exit $status), see $folder/sim.log"
exit 1
