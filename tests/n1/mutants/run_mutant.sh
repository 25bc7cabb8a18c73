#!/usr/bin/env bash
# N1 runs with one mutant

set -u
cd "$(dirname "$0")/../../.."
started=$(date +%s)

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "usage: tests/n1/mutants/run_mutant.sh PATCH [RUN | lockstep:RUN ...]" >&2
  exit 2
fi
patch_file=$1
shift
name=$(basename "$patch_file" .patch)
work=${MUTANT_DIR:-build/n1/mutants}/$name
jobs=${MUTANT_JOBS:-4}

say() { echo "mutants: $*"; }

# The runs come from the command line, else from the patch's own Runs: line. A plain name is
# a run of the N1 bench, and lockstep:NAME a run of the N1 lockstep bench against N0.
runs=("$@")
[ ${#runs[@]} -gt 0 ] || read -r -a runs <<< "$(sed -n 's/^Runs: //p' "$patch_file")"
if [ ${#runs[@]} -eq 0 ]; then
  say "$name: no runs named"
  exit 2
fi
bench_runs=()
lockstep_runs=()
for run in "${runs[@]}"; do
  case "$run" in
    lockstep:*) lockstep_runs+=("${run#lockstep:}") ;;
    *) bench_runs+=("$run") ;;
  esac
done

# take a fresh copy of N1's sources
if ! make --no-print-directory c0-source n1-source > /dev/null; then
  say "$name: the C0 and N1 sources could not be prepared"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work/source"
cp -R build/n1/source/rtl build/n1/source/model build/n1/source/tb "$work/source/"

# apply the mutant without fuzz
say "applying $patch_file to a copy of build/n1/source in $work/source"
if ! patch -d "$work/source" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
    < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  say "$name: the patch does not apply, cannot run"
  exit 2
fi
diff -r build/n1/source/rtl "$work/source/rtl" > "$work/changes.txt"
say "$name: $(grep -c '^>' "$work/changes.txt") changed line(s) against N1, see $work/changes.txt"

caught=0
ran=0

# build the N1 bench on the copy and run its named runs side by side
if [ ${#bench_runs[@]} -gt 0 ]; then
  say "$name: N1 bench runs ${bench_runs[*]}"
  bench=$work/bench
  mkdir -p "$bench"
  {
    find "$work/source/rtl" -name '*.v' | sort
    ls "$work"/source/tb/models/*.v
    for file in model/rxa_model.sv tb/rxa_tb_if.sv tb/rxa_tb_watch_if.sv tb/rxa_tb_env.sv tb/rxa_tb_checker.sv tb/margay_rxa_tb.sv; do
      echo "$work/source/$file"
    done
  } > "$bench/bench.f"
  if ! verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
      --top-module margay_rxa_tb -Mdir "$bench/obj" -j "$jobs" -o margay_rxa_tb \
      -f "$bench/bench.f" > "$bench/build.log" 2>&1; then
    grep -m 10 '%Error' "$bench/build.log"
    say "$name: the N1 bench did not build, see $bench/build.log"
    exit 2
  fi
  for test in "${bench_runs[@]}"; do
    ( "$bench/obj/margay_rxa_tb" +test="$test" +period_ns=1 > "$bench/$test.log" 2>&1 ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  done
  wait

  # judge each run as the sign-off does
  for test in "${bench_runs[@]}"; do
    log=$bench/$test.log
    ran=$((ran + 1))
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      printf 'PASS  %-22s\n' "$test"
    else
      printf 'FAIL  %-22s %s\n' "$test" "$(grep -m 1 'FAIL:\|%Error\|Assertion failed' "$log")"
      caught=$((caught + 1))
    fi
  done
fi

# run the named lockstep runs with the copy as N1
if [ ${#lockstep_runs[@]} -gt 0 ]; then
  say "$name: N1 lockstep runs ${lockstep_runs[*]}"
  N1_SOURCE="$work/source" LOCKSTEP_DIR="$work/lockstep" LOCKSTEP_RUNS="${lockstep_runs[*]}" \
    tests/n1/run_lockstep.sh > "$work/lockstep.log" 2>&1
  grep '^PASS\|^FAIL\|^n1-lockstep:' "$work/lockstep.log" | sed 's/^\(PASS\|FAIL\)  /\1  lockstep:/'
  if ! grep -q '^n1-lockstep: [0-9]* passed' "$work/lockstep.log" || grep -q 'cannot run\|did not build' "$work/lockstep.log"; then
    say "$name: the lockstep bench did not run, see $work/lockstep.log"
    exit 2
  fi
  ran=$((ran + ${#lockstep_runs[@]}))
  caught=$((caught + $(grep -c '^FAIL' "$work/lockstep.log")))
fi

# caught when a run fails
elapsed=$(( $(date +%s) - started ))
if [ "$caught" -gt 0 ]; then
  say "$name: caught by $caught of $ran run(s) ($elapsed s)"
  exit 0
fi
say "$name: not caught, $ran run(s) passed ($elapsed s)"
exit 1
