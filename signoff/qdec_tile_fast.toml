include = "signoff/qdec_tile_fast.limits.toml"
design = "designs/qdec_tile_fast.json"

[[macro]]
name = "fakeram7_64x28"
model = ["models/qdec_sram_fault_pkg.sv", "models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/qdec_sram_fault_pkg.sv", "models/fakeram7_256x32.sv"]

[files]
synth = "build/qdec_tile_fast/synth/qdec_tile.v"
def = "build/qdec_tile_fast/results/asap7/qdec_tile/base/6_final.def"
gds = "build/qdec_tile_fast/results/asap7/qdec_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qdec_tile_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qdec_tile_fast_shift.sdc"]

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

# Feed points where the fast top's M7 straps, at an eighth of the column
# pitch (9.216 um), cross the tile's M6 supply pins. They are written by
# scripts/feed_points from the tile's DEF, with the straps' first centres
# over the tile (3.056 um for VDD, 3.760 um for VSS). The fast top's array
# stands 0.432 um further east than the released one, and its straps,
# snapped to the M7 grid, land 0.016 um east of the released landings.
[power]
mode = "func"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [
  ["M6", 3.056, 59.728],
  ["M6", 12.272, 59.728],
  ["M6", 21.488, 59.728],
  ["M6", 30.704, 59.728],
  ["M6", 39.920, 59.728],
  ["M6", 49.136, 59.728],
  ["M6", 58.352, 59.728],
  ["M6", 3.056, 48.912],
  ["M6", 12.272, 48.912],
  ["M6", 21.488, 48.912],
  ["M6", 30.704, 48.912],
  ["M6", 39.920, 48.912],
  ["M6", 49.136, 48.912],
  ["M6", 58.352, 48.912],
  ["M6", 3.056, 38.096],
  ["M6", 12.272, 38.096],
  ["M6", 21.488, 38.096],
  ["M6", 30.704, 38.096],
  ["M6", 39.920, 38.096],
  ["M6", 49.136, 38.096],
  ["M6", 58.352, 38.096],
  ["M6", 3.056, 27.344],
  ["M6", 12.272, 27.344],
  ["M6", 21.488, 27.344],
  ["M6", 30.704, 27.344],
  ["M6", 39.920, 27.344],
  ["M6", 49.136, 27.344],
  ["M6", 58.352, 27.344],
  ["M6", 3.056, 16.528],
  ["M6", 12.272, 16.528],
  ["M6", 21.488, 16.528],
  ["M6", 30.704, 16.528],
  ["M6", 39.920, 16.528],
  ["M6", 49.136, 16.528],
  ["M6", 58.352, 16.528],
  ["M6", 3.056, 5.712],
  ["M6", 12.272, 5.712],
  ["M6", 21.488, 5.712],
  ["M6", 30.704, 5.712],
  ["M6", 39.920, 5.712],
  ["M6", 49.136, 5.712],
  ["M6", 58.352, 5.712],
]
sources.VSS = [
  ["M6", 3.760, 59.344],
  ["M6", 12.976, 59.344],
  ["M6", 22.192, 59.344],
  ["M6", 31.408, 59.344],
  ["M6", 40.624, 59.344],
  ["M6", 49.840, 59.344],
  ["M6", 59.056, 59.344],
  ["M6", 3.760, 48.528],
  ["M6", 12.976, 48.528],
  ["M6", 22.192, 48.528],
  ["M6", 31.408, 48.528],
  ["M6", 40.624, 48.528],
  ["M6", 49.840, 48.528],
  ["M6", 59.056, 48.528],
  ["M6", 3.760, 37.712],
  ["M6", 12.976, 37.712],
  ["M6", 22.192, 37.712],
  ["M6", 31.408, 37.712],
  ["M6", 40.624, 37.712],
  ["M6", 49.840, 37.712],
  ["M6", 59.056, 37.712],
  ["M6", 3.760, 26.960],
  ["M6", 12.976, 26.960],
  ["M6", 22.192, 26.960],
  ["M6", 31.408, 26.960],
  ["M6", 40.624, 26.960],
  ["M6", 49.840, 26.960],
  ["M6", 59.056, 26.960],
  ["M6", 3.760, 16.144],
  ["M6", 12.976, 16.144],
  ["M6", 22.192, 16.144],
  ["M6", 31.408, 16.144],
  ["M6", 40.624, 16.144],
  ["M6", 49.840, 16.144],
  ["M6", 59.056, 16.144],
  ["M6", 3.760, 5.328],
  ["M6", 12.976, 5.328],
  ["M6", 22.192, 5.328],
  ["M6", 31.408, 5.328],
  ["M6", 40.624, 5.328],
  ["M6", 49.840, 5.328],
  ["M6", 59.056, 5.328],
]
