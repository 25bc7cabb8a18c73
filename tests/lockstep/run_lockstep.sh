#!/usr/bin/env bash
# Lockstep runs of B1 and C0

set -u
cd "$(dirname "$0")/../.."
started=$(date +%s)

sim=${LOCKSTEP_SIM:-tools/lockstep.sh}
out=${LOCKSTEP_DIR:-build/lockstep}
jobs=${LOCKSTEP_JOBS:-4}
seed=${LOCKSTEP_SEED:-1}
b1=${B1_SOURCE:-build/b1/source}
c0=${C0_SOURCE:-build/c0/source}
simulator=$("$sim" name)

planted=0
if [ "${1:-}" = "--planted" ]; then
  planted=1
  out=$out/planted
fi

locked_runs=(workload latency throughput lock ppm errors resets config backpressure flush idle respin)
own_runs=(relock marker l0loss ppm300 softreset rstn stopped parkfull dissent)
wanted=${LOCKSTEP_RUNS:-}

say() { echo "lockstep: $*"; }

for folder in "$b1" "$c0"; do
  if [ ! -f "$folder/rtl/top/margay_rxa.v" ] || [ ! -f "$folder/tb/rxa_tb_env.sv" ]; then
    say "$folder is not a revision's source folder (run make b1-source c0-source)"
    echo "c0-lockstep: 0 passed, 0 failed, cannot run"
    exit 1
  fi
done
b1=$(cd "$b1" && pwd)
c0=$(cd "$c0" && pwd)
rm -rf "$out/runs" "$out/c0" "$out/source"
mkdir -p "$out/runs"

# C0's RTL as it stands, or a copy with the planted difference
source=$c0
if [ "$planted" -eq 1 ]; then
  source=$out/source
  mkdir -p "$source"
  cp -R "$c0/rtl" "$c0/tb" "$source/"
  say "applying tests/lockstep/planted.patch to a copy of $c0"
  if ! patch -d "$source" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      < tests/lockstep/planted.patch > "$out/planted_patch.log" 2>&1; then
    cat "$out/planted_patch.log"
    say "the planted patch does not apply to $c0"
    echo "c0-lockstep-planted: cannot run"
    exit 1
  fi
fi

# what C0 is against B1 in this run
if diff -rq "$b1/rtl" "$source/rtl" > "$out/c0_vs_b1.txt" 2>&1; then
  say "C0 RTL ($source/rtl) is equal to B1's ($b1/rtl)"
else
  say "C0 RTL ($source/rtl) differs from B1's in $(grep -c . "$out/c0_vs_b1.txt") file(s), see $out/c0_vs_b1.txt"
fi
if [ -f eco/c0-rtl.patch ]; then
  say "eco/c0-rtl.patch present (sha256 $(sha256sum eco/c0-rtl.patch | cut -c1-16)), C0 taken from $source"
else
  say "eco/c0-rtl.patch absent, C0 taken from $source"
fi

if ! python3 tests/lockstep/prefix_rtl.py "$source" "$out/c0" c0_ "$out/c0.f"; then
  echo "c0-lockstep: 0 passed, 0 failed, cannot run (C0's RTL could not be renamed)"
  exit 1
fi

# B1's design, model and bench as they are now, so that a rebuild of b1-source during the
# runs changes nothing under them
rm -rf "$out/b1"
mkdir -p "$out/b1"
cp -R "$b1/rtl" "$b1/model" "$b1/tb" "$out/b1/"
b1_copy=$(cd "$out/b1" && pwd)

# file lists: B1's design and models, C0's renamed copy, the shadow, the bench
top_dir=$(pwd)
{
  find "$b1_copy/rtl" -name '*.v' | sort
  ls "$b1_copy"/tb/models/*.v
  cat "$out/c0.f"
  echo "$b1_copy/model/rxa_model.sv"
  echo "$b1_copy/tb/rxa_tb_if.sv"
  echo "$b1_copy/tb/rxa_tb_watch_if.sv"
  echo "$b1_copy/tb/rxa_tb_env.sv"
  echo "$b1_copy/tb/rxa_tb_checker.sv"
  echo tests/lockstep/rxa_lockstep_shadow.sv
  echo tests/lockstep/rxa_lockstep_bind.sv
} | sed "s|^\([^/]\)|$top_dir/\1|" > "$out/common.f"
{ cat "$out/common.f"; echo "$b1_copy/tb/margay_rxa_tb.sv"; } > "$out/locked.f"
{ cat "$out/common.f"; echo "$top_dir/tests/lockstep/rxa_lockstep_env.sv"; echo "$top_dir/tests/lockstep/rxa_lockstep_tb.sv"; } > "$out/own.f"

# build both benches
say "simulator $simulator through $sim"
"$sim" build "$out/locked" margay_rxa_tb "$out/locked.f" &
locked_build=$!
"$sim" build "$out/own" rxa_lockstep_tb "$out/own.f" &
own_build=$!
build_failed=0
wait $locked_build || { build_failed=1; say "the locked bench did not build, see $out/locked/build.log"; grep -m 20 -i 'error' "$out/locked/build.log"; }
wait $own_build || { build_failed=1; say "the lockstep bench did not build, see $out/own/build.log"; grep -m 20 -i 'error' "$out/own/build.log"; }
if [ "$build_failed" -eq 1 ]; then
  echo "c0-lockstep: 0 passed, $(( ${#locked_runs[@]} + ${#own_runs[@]} )) failed, the benches did not build"
  exit 1
fi

# the runs: name, bench folder, top, file list
runs=()
for name in "${locked_runs[@]}"; do runs+=("$name locked margay_rxa_tb"); done
for name in "${own_runs[@]}"; do runs+=("$name own rxa_lockstep_tb"); done
if [ -n "$wanted" ]; then
  selected=()
  for run in "${runs[@]}"; do
    for name in $wanted; do [ "${run%% *}" = "$name" ] && selected+=("$run"); done
  done
  runs=("${selected[@]}")
fi

one_run() {
  local name=$1 bench=$2 top=$3
  local log=$out/runs/$name.log
  local start seconds status
  start=$(date +%s.%N)
  "$sim" run "$out/$bench" "$top" "$out/$bench.f" "$seed" "$log" +test="$name" +period_ns=1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  echo "$status $seconds" > "$out/runs/$name.status"
}

# run them side by side, LOCKSTEP_JOBS at a time
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  one_run $run &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

# judge each run: the bench passed, the shadow compared, nothing differed
passed=0
failed=0
caught=()
for run in "${runs[@]}"; do
  name=${run%% *}
  log=$out/runs/$name.log
  read -r status seconds < "$out/runs/$name.status"
  done_line=$(grep -m 1 '^LOCKSTEP DONE' "$log")
  compared=$(echo "$done_line" | sed -n 's/^LOCKSTEP DONE: \([0-9]*\) core_clk cycles compared.*/\1/p')
  verdict=PASS
  reason=""
  if grep -q '^LOCKSTEP FAIL' "$log"; then
    verdict=FAIL
    reason=$(grep -m 1 '^LOCKSTEP FAIL' "$log")
    caught+=("$name")
  elif [ "$status" -ne 0 ]; then
    verdict=FAIL
    reason="exit $status: $(grep -m 1 'FAIL:\|%Error\|FATAL\|rror' "$log")"
  elif [ "$(grep -v '^- \|^LOCKSTEP' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=FAIL
    reason="bench: $(grep -m 1 'FAIL:\|%Error' "$log")"
  elif [ -z "$compared" ] || [ "$compared" -eq 0 ] || ! echo "$done_line" | grep -q ', 0 differing edges$'; then
    verdict=FAIL
    reason="the shadow compared nothing: ${done_line:-no LOCKSTEP DONE line}"
  elif [[ " $run " == *" own "* ]] && ! grep -q 'LOCKSTEP STIMULI: [1-9]' "$log"; then
    verdict=FAIL
    reason="no stimulus was seen to happen"
  fi
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
    stimuli=$(grep -m 1 'LOCKSTEP STIMULI' "$log" | sed 's/^ *LOCKSTEP STIMULI: \([0-9]*\) seen/, \1 stimuli seen/')
    paused=$(echo "$done_line" | sed -n 's/.*, \([0-9]*\) not compared .*/\1/p')
    [ "${paused:-0}" -gt 0 ] && stimuli=", $paused in test mode not compared$stimuli"
    printf 'PASS  %-12s %6.1f s  %s cycles compared%s\n' "$name" "$seconds" "$compared" "$stimuli"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-12s %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
done

total=${#runs[@]}
if [ "$planted" -eq 0 ]; then
  echo "c0-lockstep: $passed passed, $failed failed of $total runs ($simulator, $(( $(date +%s) - started )) s in all), logs in $out/runs"
  [ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
  exit
fi

# The planted difference must be caught by the comparator, not only by the bench's checks.
if [ "${#caught[@]}" -gt 0 ]; then
  echo "c0-lockstep-planted: PASS, the planted difference was caught in ${#caught[@]} of $total runs: ${caught[*]} ($simulator, $(( $(date +%s) - started )) s in all)"
  for name in "${caught[@]}"; do
    echo "--- $name"
    grep '^LOCKSTEP FAIL' "$out/runs/$name.log"
  done
  exit 0
fi
echo "c0-lockstep-planted: FAIL, no run caught the planted difference ($passed passed, $failed failed otherwise)"
exit 1
