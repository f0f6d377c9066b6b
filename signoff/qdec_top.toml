include = "signoff/qdec_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/qdec_tile/views"

[files]
synth = "build/qdec_top/synth/qdec_top.v"
def = "build/qdec_top/results/asap7/qdec_top/eco/6_final.def"
gds = "build/qdec_top/results/asap7/qdec_top/eco/6_final.gds"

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
  ["M9", 23.700, 17.000],
  ["M9", 23.700, 19.000],
  ["M9", 23.700, 21.000],
  ["M9", 23.700, 23.000],
  ["M9", 23.700, 25.000],
  ["M9", 23.700, 27.000],
  ["M9", 23.700, 29.000],
  ["M9", 23.700, 31.000],
  ["M9", 23.700, 33.000],
  ["M9", 23.700, 117.000],
  ["M9", 23.700, 119.000],
  ["M9", 23.700, 121.000],
  ["M9", 23.700, 123.000],
  ["M9", 23.700, 125.000],
  ["M9", 23.700, 127.000],
  ["M9", 23.700, 129.000],
  ["M9", 23.700, 131.000],
  ["M9", 23.700, 133.000],
  ["M9", 23.700, 217.000],
  ["M9", 23.700, 219.000],
  ["M9", 23.700, 221.000],
  ["M9", 23.700, 223.000],
  ["M9", 23.700, 225.000],
  ["M9", 23.700, 227.000],
  ["M9", 23.700, 229.000],
  ["M9", 23.700, 231.000],
  ["M9", 23.700, 233.000],
  ["M9", 73.700, 67.000],
  ["M9", 73.700, 69.000],
  ["M9", 73.700, 71.000],
  ["M9", 73.700, 73.000],
  ["M9", 73.700, 75.000],
  ["M9", 73.700, 77.000],
  ["M9", 73.700, 79.000],
  ["M9", 73.700, 81.000],
  ["M9", 73.700, 83.000],
  ["M9", 73.700, 167.000],
  ["M9", 73.700, 169.000],
  ["M9", 73.700, 171.000],
  ["M9", 73.700, 173.000],
  ["M9", 73.700, 175.000],
  ["M9", 73.700, 177.000],
  ["M9", 73.700, 179.000],
  ["M9", 73.700, 181.000],
  ["M9", 73.700, 183.000],
  ["M9", 73.700, 267.000],
  ["M9", 73.700, 269.000],
  ["M9", 73.700, 271.000],
  ["M9", 73.700, 273.000],
  ["M9", 73.700, 275.000],
  ["M9", 73.700, 277.000],
  ["M9", 73.700, 279.000],
  ["M9", 73.700, 281.000],
  ["M9", 73.700, 283.000],
  ["M9", 123.700, 17.000],
  ["M9", 123.700, 19.000],
  ["M9", 123.700, 21.000],
  ["M9", 123.700, 23.000],
  ["M9", 123.700, 25.000],
  ["M9", 123.700, 27.000],
  ["M9", 123.700, 29.000],
  ["M9", 123.700, 31.000],
  ["M9", 123.700, 33.000],
  ["M9", 123.700, 117.000],
  ["M9", 123.700, 119.000],
  ["M9", 123.700, 121.000],
  ["M9", 123.700, 123.000],
  ["M9", 123.700, 125.000],
  ["M9", 123.700, 127.000],
  ["M9", 123.700, 129.000],
  ["M9", 123.700, 131.000],
  ["M9", 123.700, 133.000],
  ["M9", 123.700, 217.000],
  ["M9", 123.700, 219.000],
  ["M9", 123.700, 221.000],
  ["M9", 123.700, 223.000],
  ["M9", 123.700, 225.000],
  ["M9", 123.700, 227.000],
  ["M9", 123.700, 229.000],
  ["M9", 123.700, 231.000],
  ["M9", 123.700, 233.000],
  ["M9", 173.700, 67.000],
  ["M9", 173.700, 69.000],
  ["M9", 173.700, 71.000],
  ["M9", 173.700, 73.000],
  ["M9", 173.700, 75.000],
  ["M9", 173.700, 77.000],
  ["M9", 173.700, 79.000],
  ["M9", 173.700, 81.000],
  ["M9", 173.700, 83.000],
  ["M9", 173.700, 167.000],
  ["M9", 173.700, 169.000],
  ["M9", 173.700, 171.000],
  ["M9", 173.700, 173.000],
  ["M9", 173.700, 175.000],
  ["M9", 173.700, 177.000],
  ["M9", 173.700, 179.000],
  ["M9", 173.700, 181.000],
  ["M9", 173.700, 183.000],
  ["M9", 173.700, 267.000],
  ["M9", 173.700, 269.000],
  ["M9", 173.700, 271.000],
  ["M9", 173.700, 273.000],
  ["M9", 173.700, 275.000],
  ["M9", 173.700, 277.000],
  ["M9", 173.700, 279.000],
  ["M9", 173.700, 281.000],
  ["M9", 173.700, 283.000],
]
sources.VSS = [
  ["M9", 26.300, 67.000],
  ["M9", 26.300, 69.000],
  ["M9", 26.300, 71.000],
  ["M9", 26.300, 73.000],
  ["M9", 26.300, 75.000],
  ["M9", 26.300, 77.000],
  ["M9", 26.300, 79.000],
  ["M9", 26.300, 81.000],
  ["M9", 26.300, 83.000],
  ["M9", 26.300, 167.000],
  ["M9", 26.300, 169.000],
  ["M9", 26.300, 171.000],
  ["M9", 26.300, 173.000],
  ["M9", 26.300, 175.000],
  ["M9", 26.300, 177.000],
  ["M9", 26.300, 179.000],
  ["M9", 26.300, 181.000],
  ["M9", 26.300, 183.000],
  ["M9", 26.300, 267.000],
  ["M9", 26.300, 269.000],
  ["M9", 26.300, 271.000],
  ["M9", 26.300, 273.000],
  ["M9", 26.300, 275.000],
  ["M9", 26.300, 277.000],
  ["M9", 26.300, 279.000],
  ["M9", 26.300, 281.000],
  ["M9", 26.300, 283.000],
  ["M9", 76.300, 17.000],
  ["M9", 76.300, 19.000],
  ["M9", 76.300, 21.000],
  ["M9", 76.300, 23.000],
  ["M9", 76.300, 25.000],
  ["M9", 76.300, 27.000],
  ["M9", 76.300, 29.000],
  ["M9", 76.300, 31.000],
  ["M9", 76.300, 33.000],
  ["M9", 76.300, 117.000],
  ["M9", 76.300, 119.000],
  ["M9", 76.300, 121.000],
  ["M9", 76.300, 123.000],
  ["M9", 76.300, 125.000],
  ["M9", 76.300, 127.000],
  ["M9", 76.300, 129.000],
  ["M9", 76.300, 131.000],
  ["M9", 76.300, 133.000],
  ["M9", 76.300, 217.000],
  ["M9", 76.300, 219.000],
  ["M9", 76.300, 221.000],
  ["M9", 76.300, 223.000],
  ["M9", 76.300, 225.000],
  ["M9", 76.300, 227.000],
  ["M9", 76.300, 229.000],
  ["M9", 76.300, 231.000],
  ["M9", 76.300, 233.000],
  ["M9", 126.300, 67.000],
  ["M9", 126.300, 69.000],
  ["M9", 126.300, 71.000],
  ["M9", 126.300, 73.000],
  ["M9", 126.300, 75.000],
  ["M9", 126.300, 77.000],
  ["M9", 126.300, 79.000],
  ["M9", 126.300, 81.000],
  ["M9", 126.300, 83.000],
  ["M9", 126.300, 167.000],
  ["M9", 126.300, 169.000],
  ["M9", 126.300, 171.000],
  ["M9", 126.300, 173.000],
  ["M9", 126.300, 175.000],
  ["M9", 126.300, 177.000],
  ["M9", 126.300, 179.000],
  ["M9", 126.300, 181.000],
  ["M9", 126.300, 183.000],
  ["M9", 126.300, 267.000],
  ["M9", 126.300, 269.000],
  ["M9", 126.300, 271.000],
  ["M9", 126.300, 273.000],
  ["M9", 126.300, 275.000],
  ["M9", 126.300, 277.000],
  ["M9", 126.300, 279.000],
  ["M9", 126.300, 281.000],
  ["M9", 126.300, 283.000],
  ["M9", 176.300, 17.000],
  ["M9", 176.300, 19.000],
  ["M9", 176.300, 21.000],
  ["M9", 176.300, 23.000],
  ["M9", 176.300, 25.000],
  ["M9", 176.300, 27.000],
  ["M9", 176.300, 29.000],
  ["M9", 176.300, 31.000],
  ["M9", 176.300, 33.000],
  ["M9", 176.300, 117.000],
  ["M9", 176.300, 119.000],
  ["M9", 176.300, 121.000],
  ["M9", 176.300, 123.000],
  ["M9", 176.300, 125.000],
  ["M9", 176.300, 127.000],
  ["M9", 176.300, 129.000],
  ["M9", 176.300, 131.000],
  ["M9", 176.300, 133.000],
  ["M9", 176.300, 217.000],
  ["M9", 176.300, 219.000],
  ["M9", 176.300, 221.000],
  ["M9", 176.300, 223.000],
  ["M9", 176.300, 225.000],
  ["M9", 176.300, 227.000],
  ["M9", 176.300, 229.000],
  ["M9", 176.300, 231.000],
  ["M9", 176.300, 233.000],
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
