#!/usr/bin/env bash
# Equivalence of a netlist with its RTL

set -u

top=${EQUIV_TOP:?}
netlist=${EQUIV_NETLIST:?}
stages=${EQUIV_STAGES:?}
folder=${EQUIV_DIR:?}
clocks=${EQUIV_CLOCKS:?}
sources=${EQUIV_SOURCES:?}
libraries=${EQUIV_LIBS:?}
constants=${EQUIV_CONSTANTS:-}
removed=${EQUIV_REMOVE_PORTS:-}
budget=${EQUIV_BUDGET_S:-300}
clock_gates=${EQUIV_CLOCK_GATES:-}
blackboxes=${EQUIV_BLACKBOXES:-}
strict_x=${EQUIV_STRICT_X:-0}
threads=${THREADS:-4}
synth=${SYNTH:-gatesyn}
checker=${EQUIV:-eqcheck}

# Check the inputs
for input in "$netlist" "$stages/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "equivalence: $input is missing"
    exit 1
  fi
done

# Work in the real folder with every input one level below, because eqcheck
# refuses paths through links and inputs beside its job file.
root=$(pwd -P)
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(cd -P "$folder" && pwd)
cp -r "$stages" "$folder/in/stages"

# Write the reference without the outputs that scan adds
echo "equivalence: reference of $top"
reference_options=()
for library in $libraries; do
  reference_options+=(--lib "$library")
done
for port in $removed; do
  reference_options+=(--remove-port "$port")
done
for box in $blackboxes; do
  reference_options+=(--blackbox "$box")
done
source_paths=()
for source in $sources; do
  source_paths+=("$root/$source")
done
if ! (cd "$root" && "$synth" ref --top "$top" "${reference_options[@]}" \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "${source_paths[@]}") > "$folder/reference.log" 2>&1; then
  tail -n 20 "$folder/reference.log"
  echo "equivalence: the reference could not be written"
  exit 1
fi

# Take the same outputs off a copy of the netlist
python3 - "$netlist" "$folder/in/net.v" $removed <<'EOF'
import re
import sys

source, target, *removed = sys.argv[1:]
text = open(source).read()
header = re.search(r'module\s+(\S+)\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(2).split(',')]
kept = [port for port in ports if port not in removed]
body = text[header.end():]
for port in removed:
    body, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'\1wire\g<2>' + port + ';', body, count=1, flags=re.M)
    if count != 1:
        sys.exit('equivalence: the netlist has no output ' + port)
with open(target, 'w') as handle:
    handle.write(text[:header.start()])
    handle.write('module %s (%s);' % (header.group(1), ',\n    '.join(kept)))
    handle.write(body)
EOF
[ $? -eq 0 ] || exit 1

# Let an x of the reference take any value where the findings name one.
# EQUIV_STRICT_X=1 keeps the stricter rule, under which the netlist must
# agree for every value of such an x.
grep -vE '^(file|wire|module|memory|box) ' "$folder/in/findings.txt" | sed 's/^/equivalence: finding /'
golden_x=free
if [ "$strict_x" != 1 ] && grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
  golden_x=dont_care
fi
echo "equivalence: golden_x $golden_x"

# Write the job
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
constant_map=""
for constant in $constants; do
  constant_map+="${constant_map:+, }${constant%%=*}: ${constant#*=}"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted $libraries)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted $clocks)"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$constant_map" ]; then
    echo "constants: {$constant_map}"
  fi
  echo "hints: ['in/stages']"
  # A gate with the word enables stands for the enable of its flops
  case "$clock_gates" in
    "") ;;
    enables) echo "clock_gates: as_enables" ;;
    cells) echo "clock_gates: as_cells" ;;
    *) echo "clock_gates: $clock_gates" ;;
  esac
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"

# Prove, and pass on exit 0 alone: 2 can hide a real fault behind no answer
echo "equivalence: $netlist against the RTL of $top"
(cd "$folder" && timeout $((budget + 120)) "$checker" --config job.yaml) > "$folder/run.log" 2>&1
status=$?
grep -h 'Verdict\|differ\|error' "$folder/run.log" | tail -n 20
if [ "$status" -eq 0 ]; then
  echo "equivalence passed"
  exit 0
fi
echo "equivalence failed (exit $status), see $folder/run.log"
exit 1
