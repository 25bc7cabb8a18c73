#!/usr/bin/env bash
# Lockstep runs of C0 with one mutant

set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "usage: tests/mutants/run_mutant.sh PATCH [RUN ...]" >&2
  exit 2
fi
patch_file=$1
shift
runs="$*"
name=$(basename "$patch_file" .patch)
work=${MUTANT_DIR:-build/mutants}/$name

say() { echo "mutants: $*"; }

# take a fresh copy of C0's sources
if ! make --no-print-directory b1-source c0-source > /dev/null; then
  say "$name: the B1 and C0 sources could not be prepared"
  exit 2
fi
rm -rf "$work"
mkdir -p "$work/source"
cp -R build/c0/source/rtl build/c0/source/model build/c0/source/tb "$work/source/"

# apply the mutant without fuzz
say "applying $patch_file to a copy of build/c0/source in $work/source"
if ! patch -d "$work/source" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
    < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  say "$name: the patch does not apply, cannot run"
  exit 2
fi
diff -r build/c0/source/rtl "$work/source/rtl" > "$work/changes.txt"
say "$name: $(grep -c '^>' "$work/changes.txt") changed line(s) against C0, see $work/changes.txt"

# run the lockstep bench on the copy
say "$name: lockstep runs ${runs:-all}"
make --no-print-directory c0-lockstep LOCKSTEP_C0_SOURCE="$work/source" LOCKSTEP_DIR="$work/lockstep" \
  LOCKSTEP_RUNS="$runs" > "$work/lockstep.log" 2>&1
grep '^PASS\|^FAIL\|^c0-lockstep:\|did not build\|cannot run' "$work/lockstep.log"

# caught when a run fails; a bench that did not run is neither
if grep -q 'cannot run\|did not build' "$work/lockstep.log" || ! grep -q '^c0-lockstep:' "$work/lockstep.log"; then
  say "$name: the lockstep bench did not run, see $work/lockstep.log"
  exit 2
fi
caught=$(grep -c '^FAIL' "$work/lockstep.log")
if [ "$caught" -gt 0 ]; then
  say "$name: caught by $caught run(s)"
  exit 0
fi
say "$name: not caught"
exit 1
