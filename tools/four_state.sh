#!/usr/bin/env bash
# Four-state reset check of the top in the simulator

set -u
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/four_state}
seed=${SEED:-1}
sim=${SIM:-poppy}
mkdir -p "$build"

if ! command -v "$sim" > /dev/null; then
  echo "four-state check: $sim not found"
  exit 1
fi

# list the design files of the top, then the models and the bench
{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/margay_rxa.json \
    | sed "s|^rtl/|$rtl/|"
  echo "$rtl/models/fakeregfile_64x64.v"
  ls tb/models/*.v
  echo tests/four_state/rxa_four_state_tb.sv
} > "$build/four_state.f"

# compile and run in four states
echo "four-state check of $rtl, seed $seed"
"$sim" sim -f "$build/four_state.f" --timescale 1ps/1fs --top rxa_four_state_tb --seed "$seed" > "$build/four_state.log" 2>&1
status=$?
grep -v '^\s*$' "$build/four_state.log" | tail -n 25

# The run passes only on exit 0 with the closing line printed.
if [ "$status" -eq 0 ] && grep -q '^FOUR STATE PASS' "$build/four_state.log"; then
  echo "four-state check passed"
  exit 0
fi
echo "four-state check failed (exit $status), see $build/four_state.log"
exit 1
