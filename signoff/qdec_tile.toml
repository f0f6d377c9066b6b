include = "signoff/qdec_tile.limits.toml"
design = "designs/qdec_tile.json"

[[macro]]
name = "fakeram7_64x28"
model = ["models/qdec_sram_fault_pkg.sv", "models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/qdec_sram_fault_pkg.sv", "models/fakeram7_256x32.sv"]

[files]
synth = "build/qdec_tile/synth/qdec_tile.v"
def = "build/qdec_tile/results/asap7/qdec_tile/base/6_final.def"
gds = "build/qdec_tile/results/asap7/qdec_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdec_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdec_tile_shift.sdc"]

# The top drives and captures every tile port in a flop, and its wires take
# 60% of the period, so the tile keeps 40%.
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location after placement, and the RTL ties scan_out low"

# Sign-off's figure is the mean arrival at SS. The latest arrival is held to
# the same 350 ps by scripts/qdec_tile_check_targets.
[[goal]]
figure = "clock_latency_ns"
max = 0.35

# Feed points where the top's M7 straps, at an eighth of the column pitch
# (9.216 um), cross the tile's M6 supply pins. They are written by
# scripts/feed_points from the tile's DEF, with the straps' first centres
# over the tile (3.040 um for VDD, 3.744 um for VSS).
[power]
mode = "func"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [
  ["M6", 3.040, 59.728],
  ["M6", 12.256, 59.728],
  ["M6", 21.472, 59.728],
  ["M6", 30.688, 59.728],
  ["M6", 39.904, 59.728],
  ["M6", 49.120, 59.728],
  ["M6", 58.336, 59.728],
  ["M6", 3.040, 48.912],
  ["M6", 12.256, 48.912],
  ["M6", 21.472, 48.912],
  ["M6", 30.688, 48.912],
  ["M6", 39.904, 48.912],
  ["M6", 49.120, 48.912],
  ["M6", 58.336, 48.912],
  ["M6", 3.040, 38.096],
  ["M6", 12.256, 38.096],
  ["M6", 21.472, 38.096],
  ["M6", 30.688, 38.096],
  ["M6", 39.904, 38.096],
  ["M6", 49.120, 38.096],
  ["M6", 58.336, 38.096],
  ["M6", 3.040, 27.344],
  ["M6", 12.256, 27.344],
  ["M6", 21.472, 27.344],
  ["M6", 30.688, 27.344],
  ["M6", 39.904, 27.344],
  ["M6", 49.120, 27.344],
  ["M6", 58.336, 27.344],
  ["M6", 3.040, 16.528],
  ["M6", 12.256, 16.528],
  ["M6", 21.472, 16.528],
  ["M6", 30.688, 16.528],
  ["M6", 39.904, 16.528],
  ["M6", 49.120, 16.528],
  ["M6", 58.336, 16.528],
  ["M6", 3.040, 5.712],
  ["M6", 12.256, 5.712],
  ["M6", 21.472, 5.712],
  ["M6", 30.688, 5.712],
  ["M6", 39.904, 5.712],
  ["M6", 49.120, 5.712],
  ["M6", 58.336, 5.712],
]
sources.VSS = [
  ["M6", 3.744, 59.344],
  ["M6", 12.960, 59.344],
  ["M6", 22.176, 59.344],
  ["M6", 31.392, 59.344],
  ["M6", 40.608, 59.344],
  ["M6", 49.824, 59.344],
  ["M6", 59.040, 59.344],
  ["M6", 3.744, 48.528],
  ["M6", 12.960, 48.528],
  ["M6", 22.176, 48.528],
  ["M6", 31.392, 48.528],
  ["M6", 40.608, 48.528],
  ["M6", 49.824, 48.528],
  ["M6", 59.040, 48.528],
  ["M6", 3.744, 37.712],
  ["M6", 12.960, 37.712],
  ["M6", 22.176, 37.712],
  ["M6", 31.392, 37.712],
  ["M6", 40.608, 37.712],
  ["M6", 49.824, 37.712],
  ["M6", 59.040, 37.712],
  ["M6", 3.744, 26.960],
  ["M6", 12.960, 26.960],
  ["M6", 22.176, 26.960],
  ["M6", 31.392, 26.960],
  ["M6", 40.608, 26.960],
  ["M6", 49.824, 26.960],
  ["M6", 59.040, 26.960],
  ["M6", 3.744, 16.144],
  ["M6", 12.960, 16.144],
  ["M6", 22.176, 16.144],
  ["M6", 31.392, 16.144],
  ["M6", 40.608, 16.144],
  ["M6", 49.824, 16.144],
  ["M6", 59.040, 16.144],
  ["M6", 3.744, 5.328],
  ["M6", 12.960, 5.328],
  ["M6", 22.176, 5.328],
  ["M6", 31.392, 5.328],
  ["M6", 40.608, 5.328],
  ["M6", 49.824, 5.328],
  ["M6", 59.040, 5.328],
]
