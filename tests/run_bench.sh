#!/usr/bin/env bash
# Build the top-level testbench and run every bench run

set -u
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/tb}
jobs=${JOBS:-2}
runs=(
  "+test=workload"
  "+test=latency"
  "+test=throughput"
  "+test=lock"
  "+test=ppm"
  "+test=errors"
  "+test=resets"
  "+test=config"
  "+test=backpressure"
  "+test=flush"
  "+test=idle"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"

# list the sources
{
  find "$rtl" -name '*.v' | sort
  ls tb/models/*.v
  echo model/rxa_model.sv
  echo tb/rxa_tb_if.sv
  echo tb/rxa_tb_watch_if.sv
  echo tb/rxa_tb_env.sv
  echo tb/rxa_tb_checker.sv
  echo tb/margay_rxa_tb.sv
} > "$build/bench.f"

# build the bench
echo "building the bench from $rtl"
if ! verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module margay_rxa_tb -Mdir "$build/obj" -j "$jobs" -o margay_rxa_tb \
    -f "$build/bench.f" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# run each entry as the sign-off does, with the core period last
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/obj/margay_rxa_tb" $run +period_ns=1 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  grep '^FIGURE' "$log"

  # The simulator's closing report follows BENCH PASS on lines that start with '- '.
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    printf 'PASS  %-20s %6.1f s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-20s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'FAIL:\|%Error' "$log")"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
