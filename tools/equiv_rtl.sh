#!/usr/bin/env bash
# Proves a derivative's synthesized netlist equal to an earlier release's
# RTL, with the netlist's clock gates read as the load enables of the
# registers they clock.
set -euo pipefail
top=$1
folder=$2
netlist=$3
shift 3

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

lib_args=()
for lib in $CELL_LIBS ${EQUIV_MACRO_LIBS:-}; do
  lib_args+=(--lib "$lib")
done

# The earlier release's RTL is the reference.
gatesyn ref --top "$top" "${lib_args[@]}" --findings "$folder/in/ref.findings" \
  -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1
cp "$(realpath "$netlist")" "$folder/in/net.v"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so x in the reference may take any value"
fi

# Registers are free, not paired one to one, because synthesis drops the
# write-data registers above every field, which nothing reads. Scan and test
# mode hold every clock gate open, which the earlier release has no
# counterpart for, so both are held low.
libs=$(printf "'%s', " $CELL_LIBS ${EQUIV_MACRO_LIBS:-})
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
clock_gates: as_enables
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit $status
