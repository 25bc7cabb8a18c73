#!/usr/bin/env bash
# Lockstep runs of N0 and N1

set -u
cd "$(dirname "$0")/../.."
started=$(date +%s)

sim=${LOCKSTEP_SIM:-tools/lockstep.sh}
out=${LOCKSTEP_DIR:-build/n1/lockstep}
jobs=${LOCKSTEP_JOBS:-4}
seed=${LOCKSTEP_SEED:-1}
n0=${N0_SOURCE:-build/c0/source}
n1=${N1_SOURCE:-build/n1/source}
simulator=$("$sim" name)

# --planted PATCH puts a fault into N1's copy, --touch drives the N1 bench, whose runs address
# 8'h0A; both must be caught by the comparator
mode=plain
planted=""
case "${1:-}" in
  --planted) mode=planted; planted=${2:-}; out=$out/planted ;;
  --touch) mode=touch; out=$out/touch ;;
  "") ;;
  *) echo "usage: $0 [--planted PATCH | --touch]" >&2; exit 2 ;;
esac

locked_runs=(workload latency throughput lock ppm errors resets config backpressure flush idle respin)
own_runs=(relock marker l0loss ppm300 softreset rstn stopped parkfull dissent)
[ "$mode" = touch ] && { locked_runs=(skip_range skip_stream); own_runs=(); }
wanted=${LOCKSTEP_RUNS:-}

say() { echo "n1-lockstep: $*"; }

for folder in "$n0" "$n1"; do
  if [ ! -f "$folder/rtl/top/margay_rxa.v" ] || [ ! -f "$folder/tb/rxa_tb_env.sv" ]; then
    say "$folder is not a revision's source folder (run make c0-source n1-source)"
    echo "n1-lockstep: 0 passed, 0 failed, cannot run"
    exit 1
  fi
done
n0=$(cd "$n0" && pwd)
n1=$(cd "$n1" && pwd)
rm -rf "$out"
mkdir -p "$out/runs"

# N1's RTL as it stands, or a copy with the planted fault
source=$out/source
mkdir -p "$source"
cp -R "$n1/rtl" "$n1/tb" "$source/"
if [ "$mode" = planted ]; then
  say "applying $planted to a copy of $n1"
  if ! patch -d "$source" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      < "$planted" > "$out/planted_patch.log" 2>&1; then
    cat "$out/planted_patch.log"
    echo "n1-lockstep: cannot run, $planted does not apply"
    exit 1
  fi
fi
diff -rq "$n0/rtl" "$source/rtl" > "$out/n1_vs_n0.txt" 2>&1
say "N1 RTL differs from N0's in $(grep -c . "$out/n1_vs_n0.txt") file(s), see $out/n1_vs_n0.txt"

if ! python3 tests/lockstep/prefix_rtl.py "$source" "$out/n1" n1_ "$out/n1.f"; then
  echo "n1-lockstep: 0 passed, 0 failed, cannot run (N1's RTL could not be renamed)"
  exit 1
fi

# N0's design with its bench and model, or N1's bench for --touch, copied so that a rebuild
# of the sources during the runs changes nothing under them
bench=$n0
[ "$mode" = touch ] && bench=$n1
mkdir -p "$out/n0"
cp -R "$n0/rtl" "$out/n0/"
cp -R "$bench/model" "$bench/tb" "$out/n0/"
n0_copy=$(cd "$out/n0" && pwd)
if grep -q "REG_SKIP_CFG" "$n0_copy/model/rxa_model.sv"; then
  say "the bench knows SKIP_CFG (taken from $bench)"
else
  say "the bench has no SKIP_CFG (taken from $bench), and the shadow stops at any packet to 8'h0A"
fi

top_dir=$(pwd)
{
  find "$n0_copy/rtl" -name '*.v' | sort
  ls "$n0_copy"/tb/models/*.v
  cat "$out/n1.f"
  echo "$n0_copy/model/rxa_model.sv"
  echo "$n0_copy/tb/rxa_tb_if.sv"
  echo "$n0_copy/tb/rxa_tb_watch_if.sv"
  echo "$n0_copy/tb/rxa_tb_env.sv"
  echo "$n0_copy/tb/rxa_tb_checker.sv"
  echo tests/n1/rxa_n1_shadow.sv
  echo tests/n1/rxa_n1_bind.sv
} | sed "s|^\([^/]\)|$top_dir/\1|" > "$out/common.f"
{ cat "$out/common.f"; echo "$n0_copy/tb/margay_rxa_tb.sv"; } > "$out/locked.f"
{ cat "$out/common.f"; echo "$top_dir/tests/lockstep/rxa_lockstep_env.sv"; echo "$top_dir/tests/lockstep/rxa_lockstep_tb.sv"; } > "$out/own.f"

# build the benches
say "simulator $simulator through $sim"
"$sim" build "$out/locked" margay_rxa_tb "$out/locked.f" &
locked_build=$!
own_build=""
if [ ${#own_runs[@]} -gt 0 ]; then
  "$sim" build "$out/own" rxa_lockstep_tb "$out/own.f" &
  own_build=$!
fi
build_failed=0
wait $locked_build || { build_failed=1; say "the locked bench did not build, see $out/locked/build.log"; grep -m 20 -i 'error' "$out/locked/build.log"; }
if [ -n "$own_build" ]; then
  wait "$own_build" || { build_failed=1; say "the lockstep bench did not build, see $out/own/build.log"; grep -m 20 -i 'error' "$out/own/build.log"; }
fi
if [ "$build_failed" -eq 1 ]; then
  echo "n1-lockstep: 0 passed, $(( ${#locked_runs[@]} + ${#own_runs[@]} )) failed, the benches did not build"
  exit 1
fi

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
  local start status seconds
  start=$(date +%s.%N)
  "$sim" run "$out/$bench" "$top" "$out/$bench.f" "$seed" "$log" +test="$name" +period_ns=1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  echo "$status $seconds" > "$out/runs/$name.status"
}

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
  headers=$(echo "$done_line" | sed -n 's/.*, \([0-9]*\) packet headers taken.*/\1/p')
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
    paused=$(echo "$done_line" | sed -n 's/.*, \([0-9]*\) not compared .*/\1/p')
    extra=""
    [ "${paused:-0}" -gt 0 ] && extra=", $paused in test mode not compared"
    printf 'PASS  %-12s %6.1f s  %s cycles compared, %s packets%s\n' "$name" "$seconds" "$compared" "${headers:-?}" "$extra"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-12s %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
done

total=${#runs[@]}
elapsed=$(( $(date +%s) - started ))
if [ "$mode" = plain ]; then
  echo "n1-lockstep: $passed passed, $failed failed of $total runs ($simulator, $elapsed s in all), logs in $out/runs"
  [ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
  exit
fi

# A planted fault or a stimulus on 8'h0A must be caught by the shadow, not only by the bench.
if [ "${#caught[@]}" -gt 0 ]; then
  echo "n1-lockstep $mode: PASS, caught in ${#caught[@]} of $total runs: ${caught[*]} ($simulator, $elapsed s in all)"
  for name in "${caught[@]}"; do
    echo "--- $name"
    grep '^LOCKSTEP FAIL' "$out/runs/$name.log"
  done
  exit 0
fi
echo "n1-lockstep $mode: FAIL, no run was caught ($passed passed, $failed failed otherwise)"
exit 1
