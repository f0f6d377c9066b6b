#!/usr/bin/env bash
set -euo pipefail
top=$1
folder=$2
database=$3
stages=$4
shift 4

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

lib_args=()
for lib in $CELL_LIBS; do
  lib_args+=(--lib "$lib")
done

# Macros and hardened blocks are known by their Liberty and compared at
# their pins.
for lib in ${EQUIV_MACRO_LIBS:-}; do
  lib_args+=(--lib "$lib")
done
clocks=${EQUIV_CLOCKS:-clk}

# Reference from the RTL, without the scan outputs that the layout adds
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

# The layout's netlist without scan outputs, taps and fill
EQUIV_DATABASE=$(realpath "$database") EQUIV_NETLIST="$folder/in/net.v" \
  laypnr -exit -no_splash tools/equiv_netlist.tcl > "$folder/netlist.log" 2>&1

cp -r "$(realpath "$stages")" "$folder/in/stages"

# An x in the RTL, such as a read past the end of an array, may take any
# value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open, so x in the reference may take any value"
fi

libs=$(printf "'%s', " $CELL_LIBS ${EQUIV_MACRO_LIBS:-})
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
$([ "$clocks" = clk ] || echo "control_rule: off")
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: $EQUIV_WALL_S
threads: $EQUIV_THREADS
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit $status
