include = "signoff/qdec_top_lp.limits.toml"
design = "designs/qdec_top_lp.json"

[vars]
tile_views = "build/qdec_tile/views"

[files]
synth = "build/qdec_top_lp/synth/qdec_top.v"
def = "build/qdec_top_lp/results/asap7/qdec_top/eco/6_final.def"
gds = "build/qdec_top_lp/results/asap7/qdec_top/eco/6_final.gds"

# The lockstep run with the gate check, which counts each clock gate's
# edges against release 1.2's load conditions of its registers. It reaches
# into the design, so it is a bench of its own, and it lets the coverage and
# mutation runs see a gate held open, which changes no output.
[[extra_bench]]
top = "qdec_tb"
files = [
  "build/lp/src/tb/qdec_tb_model_pkg.sv",
  "build/lp/src/tb/qdec_tb_gates.sv",
  "build/lp/src/ref/qdec_ref_sync.sv",
  "build/lp/src/ref/qdec_ref_reset_sync.sv",
  "build/lp/src/ref/qdec_ref_clock_gate.sv",
  "build/lp/src/ref/qdec_ref_fifo.sv",
  "build/lp/src/ref/qdec_ref_sram_64x28.sv",
  "build/lp/src/ref/qdec_ref_sram_256x32.sv",
  "build/lp/src/ref/qdec_ref_slot.sv",
  "build/lp/src/ref/qdec_ref_tile.sv",
  "build/lp/src/ref/qdec_ref_apb_bridge.sv",
  "build/lp/src/ref/qdec_ref_regs.sv",
  "build/lp/src/ref/qdec_ref_bist.sv",
  "build/lp/src/ref/qdec_ref_event_encoder.sv",
  "build/lp/src/ref/qdec_ref_extractor.sv",
  "build/lp/src/ref/qdec_ref_distributor.sv",
  "build/lp/src/ref/qdec_ref_collector.sv",
  "build/lp/src/ref/qdec_ref_readout.sv",
  "build/lp/src/ref/qdec_ref_top.sv",
  "build/lp/src/tb/qdec_tb.sv",
]
plusargs = ["+test=lockstep +seed=13"]

[[mode]]
name = "func"
sdc = ["constraints/qdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdec_top_shift.sdc"]

# Ports and modes that the specification gives no budget, such as the clocks,
# the resets and the stream ports in shift, have the same driver and load and
# no outside delay.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "qdec_tile"
lef = "$tile_views/qdec_tile.lef"
lib = { slow = "$tile_views/qdec_tile_slow.lib", typical = "$tile_views/qdec_tile_typ.lib", fast = "$tile_views/qdec_tile_fast.lib" }
gds = "$tile_views/qdec_tile.gds"
report = "build/signoff/qdec_tile/report.json"

[[macro]]
name = "fakeram7_64x28"
model = ["models/qdec_sram_fault_pkg.sv", "models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/qdec_sram_fault_pkg.sv", "models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement, and the tiles' chains pass through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge"]
reason = "the APB request into clk and the core acknowledge into pclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.apb_write", "u_bridge.apb_addr", "u_bridge.apb_wdata", "u_bridge.hold_rdata", "u_bridge.hold_error"]
reason = "transfer and response words are held while the request or acknowledge crosses, and are captured under the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that scan controls both resets directly"

[power]
mode = "func"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [
  ["M9", 23.500, 17.000],
  ["M9", 23.500, 19.000],
  ["M9", 23.500, 21.000],
  ["M9", 23.500, 23.000],
  ["M9", 23.500, 25.000],
  ["M9", 23.500, 27.000],
  ["M9", 23.500, 29.000],
  ["M9", 23.500, 31.000],
  ["M9", 23.500, 33.000],
  ["M9", 23.500, 117.000],
  ["M9", 23.500, 119.000],
  ["M9", 23.500, 121.000],
  ["M9", 23.500, 123.000],
  ["M9", 23.500, 125.000],
  ["M9", 23.500, 127.000],
  ["M9", 23.500, 129.000],
  ["M9", 23.500, 131.000],
  ["M9", 23.500, 133.000],
  ["M9", 23.500, 217.000],
  ["M9", 23.500, 219.000],
  ["M9", 23.500, 221.000],
  ["M9", 23.500, 223.000],
  ["M9", 23.500, 225.000],
  ["M9", 23.500, 227.000],
  ["M9", 23.500, 229.000],
  ["M9", 23.500, 231.000],
  ["M9", 23.500, 233.000],
  ["M9", 73.500, 67.000],
  ["M9", 73.500, 69.000],
  ["M9", 73.500, 71.000],
  ["M9", 73.500, 73.000],
  ["M9", 73.500, 75.000],
  ["M9", 73.500, 77.000],
  ["M9", 73.500, 79.000],
  ["M9", 73.500, 81.000],
  ["M9", 73.500, 83.000],
  ["M9", 73.500, 167.000],
  ["M9", 73.500, 169.000],
  ["M9", 73.500, 171.000],
  ["M9", 73.500, 173.000],
  ["M9", 73.500, 175.000],
  ["M9", 73.500, 177.000],
  ["M9", 73.500, 179.000],
  ["M9", 73.500, 181.000],
  ["M9", 73.500, 183.000],
  ["M9", 73.500, 267.000],
  ["M9", 73.500, 269.000],
  ["M9", 73.500, 271.000],
  ["M9", 73.500, 273.000],
  ["M9", 73.500, 275.000],
  ["M9", 73.500, 277.000],
  ["M9", 73.500, 279.000],
  ["M9", 73.500, 281.000],
  ["M9", 73.500, 283.000],
  ["M9", 123.500, 17.000],
  ["M9", 123.500, 19.000],
  ["M9", 123.500, 21.000],
  ["M9", 123.500, 23.000],
  ["M9", 123.500, 25.000],
  ["M9", 123.500, 27.000],
  ["M9", 123.500, 29.000],
  ["M9", 123.500, 31.000],
  ["M9", 123.500, 33.000],
  ["M9", 123.500, 117.000],
  ["M9", 123.500, 119.000],
  ["M9", 123.500, 121.000],
  ["M9", 123.500, 123.000],
  ["M9", 123.500, 125.000],
  ["M9", 123.500, 127.000],
  ["M9", 123.500, 129.000],
  ["M9", 123.500, 131.000],
  ["M9", 123.500, 133.000],
  ["M9", 123.500, 217.000],
  ["M9", 123.500, 219.000],
  ["M9", 123.500, 221.000],
  ["M9", 123.500, 223.000],
  ["M9", 123.500, 225.000],
  ["M9", 123.500, 227.000],
  ["M9", 123.500, 229.000],
  ["M9", 123.500, 231.000],
  ["M9", 123.500, 233.000],
  ["M9", 173.500, 67.000],
  ["M9", 173.500, 69.000],
  ["M9", 173.500, 71.000],
  ["M9", 173.500, 73.000],
  ["M9", 173.500, 75.000],
  ["M9", 173.500, 77.000],
  ["M9", 173.500, 79.000],
  ["M9", 173.500, 81.000],
  ["M9", 173.500, 83.000],
  ["M9", 173.500, 167.000],
  ["M9", 173.500, 169.000],
  ["M9", 173.500, 171.000],
  ["M9", 173.500, 173.000],
  ["M9", 173.500, 175.000],
  ["M9", 173.500, 177.000],
  ["M9", 173.500, 179.000],
  ["M9", 173.500, 181.000],
  ["M9", 173.500, 183.000],
  ["M9", 173.500, 267.000],
  ["M9", 173.500, 269.000],
  ["M9", 173.500, 271.000],
  ["M9", 173.500, 273.000],
  ["M9", 173.500, 275.000],
  ["M9", 173.500, 277.000],
  ["M9", 173.500, 279.000],
  ["M9", 173.500, 281.000],
  ["M9", 173.500, 283.000],
]
sources.VSS = [
  ["M9", 26.500, 67.000],
  ["M9", 26.500, 69.000],
  ["M9", 26.500, 71.000],
  ["M9", 26.500, 73.000],
  ["M9", 26.500, 75.000],
  ["M9", 26.500, 77.000],
  ["M9", 26.500, 79.000],
  ["M9", 26.500, 81.000],
  ["M9", 26.500, 83.000],
  ["M9", 26.500, 167.000],
  ["M9", 26.500, 169.000],
  ["M9", 26.500, 171.000],
  ["M9", 26.500, 173.000],
  ["M9", 26.500, 175.000],
  ["M9", 26.500, 177.000],
  ["M9", 26.500, 179.000],
  ["M9", 26.500, 181.000],
  ["M9", 26.500, 183.000],
  ["M9", 26.500, 267.000],
  ["M9", 26.500, 269.000],
  ["M9", 26.500, 271.000],
  ["M9", 26.500, 273.000],
  ["M9", 26.500, 275.000],
  ["M9", 26.500, 277.000],
  ["M9", 26.500, 279.000],
  ["M9", 26.500, 281.000],
  ["M9", 26.500, 283.000],
  ["M9", 76.500, 17.000],
  ["M9", 76.500, 19.000],
  ["M9", 76.500, 21.000],
  ["M9", 76.500, 23.000],
  ["M9", 76.500, 25.000],
  ["M9", 76.500, 27.000],
  ["M9", 76.500, 29.000],
  ["M9", 76.500, 31.000],
  ["M9", 76.500, 33.000],
  ["M9", 76.500, 117.000],
  ["M9", 76.500, 119.000],
  ["M9", 76.500, 121.000],
  ["M9", 76.500, 123.000],
  ["M9", 76.500, 125.000],
  ["M9", 76.500, 127.000],
  ["M9", 76.500, 129.000],
  ["M9", 76.500, 131.000],
  ["M9", 76.500, 133.000],
  ["M9", 76.500, 217.000],
  ["M9", 76.500, 219.000],
  ["M9", 76.500, 221.000],
  ["M9", 76.500, 223.000],
  ["M9", 76.500, 225.000],
  ["M9", 76.500, 227.000],
  ["M9", 76.500, 229.000],
  ["M9", 76.500, 231.000],
  ["M9", 76.500, 233.000],
  ["M9", 126.500, 67.000],
  ["M9", 126.500, 69.000],
  ["M9", 126.500, 71.000],
  ["M9", 126.500, 73.000],
  ["M9", 126.500, 75.000],
  ["M9", 126.500, 77.000],
  ["M9", 126.500, 79.000],
  ["M9", 126.500, 81.000],
  ["M9", 126.500, 83.000],
  ["M9", 126.500, 167.000],
  ["M9", 126.500, 169.000],
  ["M9", 126.500, 171.000],
  ["M9", 126.500, 173.000],
  ["M9", 126.500, 175.000],
  ["M9", 126.500, 177.000],
  ["M9", 126.500, 179.000],
  ["M9", 126.500, 181.000],
  ["M9", 126.500, 183.000],
  ["M9", 126.500, 267.000],
  ["M9", 126.500, 269.000],
  ["M9", 126.500, 271.000],
  ["M9", 126.500, 273.000],
  ["M9", 126.500, 275.000],
  ["M9", 126.500, 277.000],
  ["M9", 126.500, 279.000],
  ["M9", 126.500, 281.000],
  ["M9", 126.500, 283.000],
  ["M9", 176.500, 17.000],
  ["M9", 176.500, 19.000],
  ["M9", 176.500, 21.000],
  ["M9", 176.500, 23.000],
  ["M9", 176.500, 25.000],
  ["M9", 176.500, 27.000],
  ["M9", 176.500, 29.000],
  ["M9", 176.500, 31.000],
  ["M9", 176.500, 33.000],
  ["M9", 176.500, 117.000],
  ["M9", 176.500, 119.000],
  ["M9", 176.500, 121.000],
  ["M9", 176.500, 123.000],
  ["M9", 176.500, 125.000],
  ["M9", 176.500, 127.000],
  ["M9", 176.500, 129.000],
  ["M9", 176.500, 131.000],
  ["M9", 176.500, 133.000],
  ["M9", 176.500, 217.000],
  ["M9", 176.500, 219.000],
  ["M9", 176.500, 221.000],
  ["M9", 176.500, 223.000],
  ["M9", 176.500, 225.000],
  ["M9", 176.500, 227.000],
  ["M9", 176.500, 229.000],
  ["M9", 176.500, 231.000],
  ["M9", 176.500, 233.000],
]

[[allow]]
what = "constant_output"
names = [
  "cor_tdata[11]",
  "cor_tdata[12]",
  "cor_tdata[13]",
  "cor_tdata[14]",
  "cor_tdata[15]",
  "cor_tdata[43]",
  "cor_tdata[44]",
  "cor_tdata[45]",
  "cor_tdata[46]",
]
reason = "reserved bits of the correction word, and the first half's boundary flag, are zero by the word format"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[5]",
  "apb_pwdata[6]",
  "apb_pwdata[7]",
  "apb_pwdata[8]",
  "apb_pwdata[9]",
  "apb_pwdata[10]",
  "apb_pwdata[11]",
  "apb_pwdata[12]",
  "apb_pwdata[13]",
  "apb_pwdata[14]",
  "apb_pwdata[15]",
  "apb_pwdata[16]",
  "apb_pwdata[17]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
  "syn_tdata[31]",
  "syn_tdata[35]",
  "syn_tdata[36]",
  "syn_tdata[37]",
  "syn_tdata[38]",
  "syn_tdata[39]",
  "syn_tdata[40]",
  "syn_tdata[41]",
  "syn_tdata[42]",
  "syn_tdata[43]",
  "syn_tdata[44]",
  "syn_tdata[45]",
  "syn_tdata[46]",
  "syn_tdata[47]",
]
reason = "reserved bits of the syndrome word, and write-data bits above every register's widest field, are ignored by the interface"
