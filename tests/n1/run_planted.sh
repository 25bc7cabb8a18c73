#!/usr/bin/env bash
# Planted faults of N1 against its bench runs

set -u
cd "$(dirname "$0")/../.."
started=$(date +%s)

source=${N1_SOURCE:-build/n1/source}
out=${PLANTED_DIR:-build/n1/planted}
jobs=${PLANTED_JOBS:-4}
patches=("$@")
[ ${#patches[@]} -gt 0 ] || patches=(tests/n1/planted/*.patch)

say() { echo "n1-planted: $*"; }

if ! grep -q '"skip_parked"' "$source/tb/rxa_tb_env.sv" 2>/dev/null; then
  say "$source holds no N1 bench (run make n1-source with eco/n1-bench.patch present)"
  echo "n1-planted: cannot run"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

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

# run one test and print its verdict and first failing line
run_one() {
  local work=$1 test=$2
  local log=$work/$test.log
  "$work/obj/margay_rxa_tb" +test="$test" +period_ns=1 > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "pass"
  else
    echo "fail $(grep -m 1 'FAIL:\|%Error' "$log")"
  fi
}

# every listed run must pass on the clean copy first
runs=()
for patch_file in "${patches[@]}"; do
  for test in $(sed -n 's/^Fails: //p' "$patch_file"); do
    [[ " ${runs[*]} " == *" $test "* ]] || runs+=("$test")
  done
done
say "clean copy of $source, runs ${runs[*]}"
mkdir -p "$out/clean"
cp -R "$source/rtl" "$source/model" "$source/tb" "$out/clean/"
if ! build "$out/clean"; then
  grep -m 10 '%Error' "$out/clean/build.log"
  echo "n1-planted: cannot run, the clean bench did not build"
  exit 1
fi
clean_failed=0
for test in "${runs[@]}"; do
  verdict=$(run_one "$out/clean" "$test")
  if [ "${verdict%% *}" != pass ]; then
    say "clean copy fails $test: ${verdict#fail }"
    clean_failed=1
  fi
done
if [ "$clean_failed" -eq 1 ]; then
  echo "n1-planted: cannot run, the clean copy does not pass"
  exit 1
fi

# plant each fault in a copy of its own and build them one after another
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  work=$out/$name
  mkdir -p "$work"
  cp -R "$source/rtl" "$source/model" "$source/tb" "$work/"
  if ! patch -d "$work" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      < "$patch_file" > "$work/patch.log" 2>&1; then
    say "$patch_file does not apply"
    echo "cannot" > "$work/state"
  elif ! build "$work"; then
    say "$name does not build, see $work/build.log"
    echo "cannot" > "$work/state"
  else
    say "$name built"
    echo "built" > "$work/state"
  fi
done

# run each fault's listed runs side by side
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  [ "$(cat "$out/$name/state")" = built ] || continue
  for test in $(sed -n 's/^Fails: //p' "$patch_file"); do
    ( run_one "$out/$name" "$test" > "$out/$name/$test.verdict" ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  done
done
wait

# judge: each fault fails every run that it lists
caught=0
missed=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  for test in $(sed -n 's/^Fails: //p' "$patch_file"); do
    if [ "$(cat "$out/$name/state")" != built ]; then
      printf 'MISSED  %-18s %-12s the fault could not be built\n' "$name" "$test"
      missed=$((missed + 1))
      continue
    fi
    verdict=$(cat "$out/$name/$test.verdict")
    if [ "${verdict%% *}" = fail ]; then
      printf 'CAUGHT  %-18s %-12s %s\n' "$name" "$test" "${verdict#fail }"
      caught=$((caught + 1))
    else
      printf 'MISSED  %-18s %-12s the run passed\n' "$name" "$test"
      missed=$((missed + 1))
    fi
  done
done
echo "n1-planted: $caught caught, $missed missed ($(( $(date +%s) - started )) s), logs in $out"
[ "$missed" -eq 0 ]
