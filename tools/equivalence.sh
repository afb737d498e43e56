#!/usr/bin/env bash
# Netlist to RTL equivalence
set -euo pipefail

# The checker refuses paths through links and inputs in its working folder
work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Reference from the RTL, without the scan outputs that the layout rewires
echo "Writing the reference of $TOP"
gatesyn ref --top "$TOP" $(printf -- '--lib %s ' $LIBS) --remove-port scan_out --threads "$THREADS" \
  --findings in/ref.findings -o in/ref.v $(cd "$OLDPWD" && realpath $RTL) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# The netlist without its scan outputs
python3 - "$NETLIST" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body = re.sub(r"output\s+\[3:0\]\s+scan_out;", "wire [3:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$HINTS" in/hints

# Start both designs from a held reset where one is named
reset_lines=""
if [ -n "${RESET:-}" ]; then
  reset_lines="reset: {$RESET: 0}"$'\n'"reset_cycles: 2"
fi

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(printf "'%s', " $LIBS | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: ['$CLOCK']
constants: {scan_en: 0}
$reset_lines
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
JOB

echo "Proving $(basename "$NETLIST") equal to the RTL"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "Equivalence of $TOP failed with exit code $status"
  exit 1
fi
echo "Equivalence of $TOP passed"
