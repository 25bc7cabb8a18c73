#!/usr/bin/env bash
# Runs of the two N2 faults on the RTL without the mends and with them

set -u
cd "$(dirname "$0")/../.."
started=$(date +%s)

# OLD is a revision without the mends (N1 or C0), NEW the same with them (N2 or C1)
old_source=${OLD_SOURCE:-build/n1/source}
new_source=${NEW_SOURCE:-build/n2/source}
old=${OLD_NAME:-N1}
new=${NEW_NAME:-N2}
tag=${FAULTS_TAG:-n2-faults}
out=${FAULTS_DIR:-build/n2/faults}
jobs=${FAULTS_JOBS:-6}
runs=("$@")
[ ${#runs[@]} -gt 0 ] || runs=(short_reset ts_data ts_boundary ts_vote)

say() { echo "$tag: $*"; }

if ! grep -q '"ts_boundary"' "$new_source/tb/rxa_tb_env.sv" 2>/dev/null; then
  say "$new_source holds no bench with the fault runs"
  echo "$tag: cannot run"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/old" "$out/new"

# both copies take the new revision's bench, so only the RTL differs
cp -R "$old_source/rtl" "$out/old/"
cp -R "$new_source/rtl" "$out/new/"
for copy in old new; do
  cp -R "$new_source/model" "$new_source/tb" "$out/$copy/"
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

for copy in old new; do
  say "building the bench on the $copy RTL"
  if ! build "$out/$copy"; then
    grep -m 10 '%Error' "$out/$copy/build.log"
    echo "$tag: cannot run, the bench on the $copy RTL did not build"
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

# The runs without the mends are repeated with the RTL assertions off, to show that the
# bench's own checks catch each fault.
say "running ${runs[*]}"
for test in "${runs[@]}"; do
  for job in "old " "old -noassert +verilator+noassert" "new "; do
    set -- $job
    ( run_one "$out/$1" "$test" "${2:-}" ${3:-} ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  done
done
wait

# judge: each run fails without the mends, with and without assertions, and passes with them
missed=0
printf '%-14s %-16s %-16s %-16s\n' run "$old RTL" "$old RTL, no SVA" "$new RTL"
for test in "${runs[@]}"; do
  read -r old_verdict old_time old_line < "$out/old/$test.verdict"
  read -r bare bare_time bare_line < "$out/old/$test-noassert.verdict"
  read -r new_verdict new_time new_line < "$out/new/$test.verdict"
  printf '%-14s %-16s %-16s %-16s\n' "$test" "$old_verdict ($old_time s)" "$bare ($bare_time s)" "$new_verdict ($new_time s)"
  [ "$old_verdict" = fail ] && echo "    $old RTL: $old_line"
  [ "$bare" = fail ] && echo "    $old RTL, no SVA: $bare_line"
  [ "$new_verdict" = fail ] && echo "    $new RTL: $new_line"
  if [ "$old_verdict" != fail ] || [ "$bare" != fail ]; then
    say "$test passes on $old RTL, the fault is not caught"
    missed=$((missed + 1))
  fi
  if [ "$new_verdict" != pass ]; then
    say "$test fails on $new RTL"
    missed=$((missed + 1))
  fi
done
echo "$tag: ${#runs[@]} runs, $missed expectations not met ($(( $(date +%s) - started )) s), logs in $out"
[ "$missed" -eq 0 ]
