#!/bin/sh
# Equivalence of a layout netlist with the RTL
set -e

top=$1
work=$(realpath "$2")
stages=$(realpath "$3")
sources=$4
libs=$5
scan_out=$6
reset=$7
reset_cycles=$8

# Reference from the RTL, without the scan outputs that the layout adds
echo "equivalence: reference of $top"
cd "$work"
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib $lib; done) \
  --remove-port "$scan_out" -o inputs/reference.v $sources > reference.log 2>&1 \
  || { tail -20 reference.log; exit 1; }

# Synthesis stages guide the search; inputs must lie one folder below
rm -rf inputs/stages
cp -r "$stages" inputs/stages

# Netlist without the scan outputs; the chains stay as inner nets
python3 - "$top" "$scan_out" inputs/netlist.v inputs/candidate.v <<'PY'
import re
import sys
top, port, source, target = sys.argv[1:]
text = open(source).read()
head = re.search(r"^module %s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
ports = [name.strip() for name in head.group(1).split(",") if name.strip() != port]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+%s;" % re.escape(port), r"\1wire\2 %s;" % port,
              text, count=1, flags=re.M)
open(target, "w").write(text)
PY

# Job
# The staging FIFO's six entries are read with 3-bit pointers, so the
# reference reads x at 6 and 7 (SV-276). Those values occur only before the
# port side's first reset, and the netlist may give any value there.
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/' '/', '/g")]
mode: replace
reset: {$(echo $reset | sed 's/=/: /g; s/ \([^ ]*:\)/, \1/g')}
reset_cycles: $reset_cycles
unset_registers: chosen_after_reset
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
budget_wall_s: 600
threads: 8
report_json: report.json
log_file: eqcheck.log
JOB

echo "equivalence: eqcheck of $top"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
echo "equivalence: exit $status"
exit $status
