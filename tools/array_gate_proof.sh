#!/usr/bin/env bash
set -euo pipefail
folder=$1
shift

rm -rf "$folder"
mkdir -p "$folder/in/forced"
folder=$(realpath "$folder")

# Candidate: the tile with the slot array's clock gate always enabled
cp "$@" "$folder/in/forced/"
tile="$folder/in/forced/qdec_tile.sv"
sed -i 's/^  assign array_enable = .*;$/  assign array_enable = 1'"'"'b1;/' "$tile"
if ! grep -q "^  assign array_enable = 1'b1;$" "$tile"; then
  echo "array gate proof: no assignment of array_enable found in qdec_tile.sv"
  exit 4
fi
forced=()
for source in "$@"; do
  forced+=("$folder/in/forced/$(basename "$source")")
done

lib=$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
gatesyn ref --top qdec_tile --lib "$lib" --findings "$folder/in/golden.findings" \
  -o "$folder/in/golden.v" "$@" > "$folder/golden.log" 2>&1
gatesyn ref --top qdec_tile --lib "$lib" --findings "$folder/in/forced.findings" \
  -o "$folder/forced_words.v" "${forced[@]}" > "$folder/forced.log" 2>&1

# The candidate is read as a netlist, so its word cells are lowered to gates.
# The reference leaves the held value of an enabled register as x (a case
# default), which the lowering sets to 0, so the golden's x is a don't-care.
yosys -q -l "$folder/lower.log" -p "read_liberty -lib $lib; read_verilog -icells $folder/forced_words.v; \
  hierarchy -top qdec_tile; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $folder/in/forced.v"

# Both designs start from a reset of 4 clk cycles with scan off, and are
# compared at every output in every cycle after it.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/forced.v', 'in/golden.v.boxes']
verilog_design1_top: 'qdec_tile'
verilog_design2_top: 'qdec_tile'
liberty_files: ['$lib']
mode: reset
registers: free
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock: ['clk']
clock_gates: as_enables
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
budget_wall_s: ${ARRAY_PROOF_WALL_S:-1800}
threads: ${ARRAY_PROOF_THREADS:-4}
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -1 eqcheck.log
exit $status
