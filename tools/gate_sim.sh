#!/usr/bin/env bash
# Gate-level simulation of a top netlist with the bench, in the simulator
#
# NETLIST  the top's netlist (synthesized or final)
# DESIGN   the design description, whose bench and quad RTL are used
# RUNS     plusargs of the runs, such as "+test=config"
# STARTS   x (four states), ones, or a seed number for a random two-state start
# CELLS    cell models written from Liberty
# OUT_DIR  where the file list and logs go
#
# The quads stand as their RTL, the register files as their model and taps
# and fillers as empty modules, as in sign-off's gate simulation. Each run passes on exit 0 with BENCH PASS as its
# last line and no BENCH FAIL.

set -u
cd "$(dirname "$0")/.."

netlist=${NETLIST:?}
design=${DESIGN:?}
runs=${RUNS:?}
starts=${STARTS:-x ones 1 2 3}
cells=${CELLS:?}
out=${OUT_DIR:?}
simulator=${SIM:-poppy}
mkdir -p "$out"

for input in "$netlist" "$design" "$cells" tb/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeregfile_64x64.v; do
  if [ ! -f "$input" ]; then
    echo "gate sim: $input is missing"
    exit 1
  fi
done
if ! command -v "$simulator" > /dev/null; then
  echo "gate sim: $simulator not found"
  exit 1
fi

# Taps and fillers have no function in Liberty: they stand as empty modules
python3 -B scripts/empty_cells.py --netlist "$netlist" --out "$out/empty_cells.v" || exit 1

# The top's RTL stays out, since the netlist is the top. Every other file is a
# library, so that only the bench is a top.
python3 - "$design" "$netlist" "$cells" "$out/empty_cells.v" > "$out/files.f" <<'PY' || { echo "gate sim: cannot read $design"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    if "/rtl/top/" not in name:
        print("-v " + name)
for model in (sys.argv[3], sys.argv[4], "tb/models/ICGx1_ASAP7_75t_R.v", "rtl/models/fakeregfile_64x64.v"):
    print("-v " + model)
print(sys.argv[2])
for name in design["bench"]["files"]:
    print(name)
PY

failed=0
total=0
for run in $runs; do
  for start in $starts; do
    total=$((total + 1))
    case $start in
      x)    state=() ;;
      ones) state=(--two-state=1 --two-state-scope margay_rxa_tb.dut) ;;
      *)    state=(--two-state=random:$start --two-state-scope margay_rxa_tb.dut --seed "$start") ;;
    esac
    log="$out/run.${run#+}.$start.log"
    log=${log//=/-}
    timeout 600 "$simulator" sim -f "$out/files.f" --timescale 1ns/1ps --top margay_rxa_tb -nospecify \
      "${state[@]}" "$run" +period_ns=1 --threads 4 > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "gate sim PASS $run from $start"
    else
      echo "gate sim FAIL $run from $start (exit $status): $(grep -m1 'FAIL' "$log")"
      failed=$((failed + 1))
    fi
  done
done

echo "gate sim: $((total - failed)) of $total runs passed on $netlist"
[ "$failed" -eq 0 ] && [ "$total" -gt 0 ]
