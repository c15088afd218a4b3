#!/bin/bash
set -euo pipefail

kind=$1
netlist=$2
work=$3

# INPUTS
# The checker takes its inputs from a folder below the one it runs in.
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done

# After layout the scan outputs are driven by the chains, which the RTL leaves tied low.
removed=()
if [ "$kind" = routed ]; then
  removed=(--remove-port scan_out)
fi

gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" -G "$EQUIV_PARAMETERS" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES

if grep -E '^(x|undriven|full_case|parallel_case|latch) ' "$work/in/ref.findings"; then
  echo "the reference has the findings above, which the job does not allow for" >&2
  exit 1
fi

if [ "$kind" = routed ]; then
  python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = header.group(1)
inner = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", ports, count=1)
text = text[:header.start(1)] + inner + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1 or inner == ports:
    sys.exit("scan_out is not a port of the netlist")
open(sys.argv[2], "w").write(text)
EOF
else
  cp "$netlist" "$work/in/netlist.v"
fi

cp -r "$EQUIV_STAGES" "$work/in/stages"

# JOB
liberty=$(printf "'%s', " $EQUIV_LIBS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [${liberty%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 's_axi_aclk']"
  echo "control_rule: off"
  if [ "$kind" = routed ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 3600"
  echo "threads: 4"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
# Only exit code 0 is a proof; 2 (no answer) can hide a real difference.
cd "$work"
eqcheck --config job.yaml
