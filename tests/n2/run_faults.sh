#!/usr/bin/env bash
# N2 fault runs on N1 and N2 RTL

set -u
cd "$(dirname "$0")/../.."
started=$(date +%s)

n1_source=${N1_SOURCE:-build/n1/source}
n2_source=${N2_SOURCE:-build/n2/source}
out=${FAULTS_DIR:-build/n2/faults}
jobs=${FAULTS_JOBS:-6}
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(short_reset ts_data ts_boundary ts_vote)

say() { echo "n2-faults: $*"; }

if ! grep -q '"ts_boundary"' "$n2_source/tb/rxa_tb_env.sv" 2>/dev/null; then
  say "$n2_source holds no N2 bench (run make n2-source with eco/n2-bench.patch present)"
  echo "n2-faults: cannot run"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/n1" "$out/n2"

# both copies take N2's bench, so only the RTL differs
cp -R "$n1_source/rtl" "$out/n1/"
cp -R "$n2_source/rtl" "$out/n2/"
for copy in n1 n2; do
  cp -R "$n2_source/model" "$n2_source/tb" "$out/$copy/"
done

# build one copy of the bench with Verilator, as the sign-off runs it
build() {
  local work=$1
  {
    find "$work/rtl" -name '*.v' | sort
    ls "$work"/tb/models/*.v
    for file in model/rxa_model.sv tb/rxa_tb_if.sv tb/rxa_tb_watch_if.sv tb/rxa_tb_env.sv tb/rxa_tb_checker.sv tb/margay_rxa_tb.sv; do
      echo "$work/$file"
    done
  } > "$work/bench.f"
  verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --top-module margay_rxa_tb -Mdir "$work/obj" -j "$jobs" -o margay_rxa_tb \
    -f "$work/bench.f" > "$work/build.log" 2>&1
}

for copy in n1 n2; do
  say "building the bench on $copy RTL"
  if ! build "$out/$copy"; then
    grep -m 10 '%Error' "$out/$copy/build.log"
    echo "n2-faults: cannot run, the bench on $copy RTL did not build"
    exit 1
  fi
done

# run one test and write its verdict, its first failing line and its time
run_one() {
  local work=$1 test=$2 tag=$3
  shift 3
  local log=$work/$test$tag.log
  local start=$(date +%s.%N)
  "$work/obj/margay_rxa_tb" +test="$test" +period_ns=1 "$@" > "$log" 2>&1
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    printf 'pass %.1f\n' "$seconds" > "$work/$test$tag.verdict"
  else
    printf 'fail %.1f %s\n' "$seconds" "$(grep -m 1 'FAIL:\|%Error\|Assertion failed' "$log")" > "$work/$test$tag.verdict"
  fi
}

# The N1 runs are repeated with the RTL assertions off, to show that the bench's own
# checks catch each fault.
say "running ${runs[*]}"
for test in "${runs[@]}"; do
  for job in "n1 " "n1 -noassert +verilator+noassert" "n2 "; do
    set -- $job
    ( run_one "$out/$1" "$test" "${2:-}" ${3:-} ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  done
done
wait

# judge: each run fails on N1 RTL, with and without assertions, and passes on N2 RTL
missed=0
printf '%-14s %-16s %-16s %-16s\n' run "N1 RTL" "N1 RTL, no SVA" "N2 RTL"
for test in "${runs[@]}"; do
  read -r n1 n1_time n1_line < "$out/n1/$test.verdict"
  read -r bare bare_time bare_line < "$out/n1/$test-noassert.verdict"
  read -r n2 n2_time n2_line < "$out/n2/$test.verdict"
  printf '%-14s %-16s %-16s %-16s\n' "$test" "$n1 ($n1_time s)" "$bare ($bare_time s)" "$n2 ($n2_time s)"
  [ "$n1" = fail ] && echo "    N1 RTL: $n1_line"
  [ "$bare" = fail ] && echo "    N1 RTL, no SVA: $bare_line"
  [ "$n2" = fail ] && echo "    N2 RTL: $n2_line"
  if [ "$n1" != fail ] || [ "$bare" != fail ]; then
    say "$test passes on N1 RTL, the fault is not caught"
    missed=$((missed + 1))
  fi
  if [ "$n2" != pass ]; then
    say "$test fails on N2 RTL"
    missed=$((missed + 1))
  fi
done
echo "n2-faults: ${#runs[@]} runs, $missed expectations not met ($(( $(date +%s) - started )) s), logs in $out"
[ "$missed" -eq 0 ]
