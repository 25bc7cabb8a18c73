#!/usr/bin/env bash
# Simulator of the C0 lockstep bench

# Poppy runs the bench. Verilator, as tests/run_bench.sh runs the locked
# bench, stands in with LOCKSTEP_SIMULATOR=verilator, but in one build with
# both revisions it read a parser flag of B1 wrong in the config run.

set -u

simulator=${LOCKSTEP_SIMULATOR:-poppy}
poppy=${SIM:-poppy}
verilator=${VERILATOR:-verilator}
limit=${LOCKSTEP_TIMEOUT:-600}
build_jobs=${LOCKSTEP_BUILD_JOBS:-4}

usage() {
  echo "usage: $0 build WORK TOP FILES.f | run WORK TOP FILES.f SEED LOG [+plusarg ...]" >&2
  exit 2
}

# name the simulator for the runs' reports
if [ "${1:-}" = name ]; then
  echo "$simulator"
  exit 0
fi

[ $# -ge 4 ] || usage
action=$1
work=$2
top=$3
files=$4
shift 4
[ -f "$files" ] || { echo "lockstep: no file list $files" >&2; exit 2; }
mkdir -p "$work"

case "$simulator" in
  poppy)
    command -v "$poppy" > /dev/null || { echo "lockstep: $poppy not found" >&2; exit 2; }
    case "$action" in
      build)
        # elaborate once, so that a source error shows before the runs
        "$poppy" elab -f "$files" --timescale 1ps/1fs --top "$top" > "$work/build.log" 2>&1
        status=$?
        "$poppy" --version 2>/dev/null | head -n 1 >> "$work/build.log"
        exit $status
        ;;
      run)
        [ $# -ge 2 ] || usage
        seed=$1
        log=$2
        shift 2
        timeout "$limit" "$poppy" sim -f "$files" --timescale 1ps/1fs --top "$top" --seed "$seed" \
          --cache "$work/cache" "$@" > "$log" 2>&1
        ;;
      *) usage ;;
    esac
    ;;
  verilator)
    command -v "$verilator" > /dev/null || { echo "lockstep: $verilator not found" >&2; exit 2; }
    case "$action" in
      build)
        # the options of tests/run_bench.sh
        "$verilator" --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
          --top-module "$top" -Mdir "$work/obj" -j "$build_jobs" -o "$top" -f "$files" > "$work/build.log" 2>&1
        ;;
      run)
        [ $# -ge 2 ] || usage
        seed=$1
        log=$2
        shift 2
        # The bench seeds itself from its test name or +seed; the simulator's seed goes to its own random state.
        timeout "$limit" "$work/obj/$top" +verilator+seed+"$seed" "$@" > "$log" 2>&1
        ;;
      *) usage ;;
    esac
    ;;
  *)
    echo "lockstep: unknown simulator $simulator (poppy or verilator)" >&2
    exit 2
    ;;
esac
