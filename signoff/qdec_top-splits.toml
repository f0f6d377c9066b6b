include = "signoff/qdec_top.limits.toml"
name = "qdec_top-splits"
design = "designs/qdec_top-splits.json"

[vars]
tile_views = "build/qdec_tile/views"

[files]
synth = "build/splits/synth/qdec_top.v"
def = "build/qdec_top/results/asap7/qdec_top/splits/6_final.def"
gds = "build/qdec_top/results/asap7/qdec_top/splits/6_final.gds"

# The ECO changes the released routed top in place. Its own figures bound
# what it may do: no cell of the released top moves, and it adds no more
# cells than the changed registers' cones hold in the new synthesis (605),
# with a quarter on top for repair buffers.
#
# The except list below is printed by 'make splits-frozen-except' from the
# ECO stage's report (6_0_splits.rpt): the registers that the stage added,
# which clock_tree counts, and the cells that it removed, which placement
# counts. It was copied here from that output.
[frozen]
start = "build/qdec_top/results/asap7/qdec_top/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_extractor.count_split$_SDFF_PP0_",
  "u_regs.count[160]$_DFFE_PP_",
  "u_regs.count[161]$_DFFE_PP_",
  "u_regs.count[162]$_DFFE_PP_",
  "u_regs.count[163]$_DFFE_PP_",
  "u_regs.count[164]$_DFFE_PP_",
  "u_regs.count[165]$_DFFE_PP_",
  "u_regs.count[166]$_DFFE_PP_",
  "u_regs.count[167]$_DFFE_PP_",
  "u_regs.count[168]$_DFFE_PP_",
  "u_regs.count[169]$_DFFE_PP_",
  "u_regs.count[170]$_DFFE_PP_",
  "u_regs.count[171]$_DFFE_PP_",
  "u_regs.count[172]$_DFFE_PP_",
  "u_regs.count[173]$_DFFE_PP_",
  "u_regs.count[174]$_DFFE_PP_",
  "u_regs.count[175]$_DFFE_PP_",
  "u_regs.count[176]$_DFFE_PP_",
  "u_regs.count[177]$_DFFE_PP_",
  "u_regs.count[178]$_DFFE_PP_",
  "u_regs.count[179]$_DFFE_PP_",
  "u_regs.count[180]$_DFFE_PP_",
  "u_regs.count[181]$_DFFE_PP_",
  "u_regs.count[182]$_DFFE_PP_",
  "u_regs.count[183]$_DFFE_PP_",
  "u_regs.count[184]$_DFFE_PP_",
  "u_regs.count[185]$_DFFE_PP_",
  "u_regs.count[186]$_DFFE_PP_",
  "u_regs.count[187]$_DFFE_PP_",
  "u_regs.count[188]$_DFFE_PP_",
  "u_regs.count[189]$_DFFE_PP_",
  "u_regs.count[190]$_DFFE_PP_",
  "u_regs.count[191]$_DFFE_PP_",
  "_17124_",
  "_17137_",
  "_17138_",
  "_17152_",
  "_17164_",
  "_17166_",
  "_17183_",
  "_17188_",
  "_17189_",
  "_17190_",
  "_17192_",
  "_17193_",
  "_17195_",
  "_17196_",
  "_17197_",
  "_17198_",
  "_17199_",
  "_17200_",
  "_17201_",
  "_17202_",
  "_17203_",
  "_17204_",
  "_17206_",
  "_17209_",
  "_17210_",
  "_17211_",
  "_17212_",
  "_17213_",
  "_17214_",
  "_17215_",
  "_17216_",
  "_17217_",
  "_17218_",
  "_17220_",
  "_17221_",
  "_17222_",
  "_17223_",
  "_17224_",
  "_17225_",
  "_17226_",
  "_17228_",
  "_17229_",
  "_17230_",
  "_17231_",
  "_17232_",
  "_17233_",
  "_17234_",
  "_17236_",
  "_17237_",
  "_17238_",
  "_17239_",
  "_17241_",
  "_17242_",
  "_17243_",
  "_17244_",
  "_17245_",
  "_17247_",
  "_17248_",
  "_17249_",
  "_17250_",
  "_17252_",
  "_17253_",
  "_17254_",
  "_17255_",
  "_17256_",
  "_17258_",
  "_17259_",
  "_17260_",
  "_17261_",
  "_17262_",
  "_17263_",
  "_17264_",
  "_17265_",
  "_17268_",
  "_17276_",
  "_17277_",
  "_17278_",
  "_17282_",
  "_17284_",
  "_17285_",
  "_17286_",
  "_17290_",
  "_17291_",
  "_17292_",
  "_17293_",
  "_17294_",
  "_17295_",
  "_17296_",
  "_17297_",
  "_17298_",
  "_17302_",
  "_17303_",
  "_17304_",
  "_17305_",
  "_17306_",
  "_17307_",
  "_17308_",
  "_17309_",
  "_17310_",
  "_17314_",
  "_17315_",
  "_17316_",
  "_17317_",
  "_17318_",
  "_17319_",
  "_17320_",
  "_17321_",
  "_17322_",
  "_17324_",
  "_17325_",
  "_17326_",
  "_17327_",
  "_17328_",
  "_17330_",
  "_17331_",
  "_17335_",
  "_17336_",
  "_17337_",
  "_17338_",
  "_17339_",
  "_17340_",
  "_17342_",
  "_17343_",
  "_17349_",
  "_17350_",
  "_17351_",
  "_17352_",
  "_17353_",
  "_17354_",
  "_17355_",
  "_17356_",
  "_17357_",
  "_17358_",
  "_17359_",
  "_17360_",
  "_17361_",
  "_17362_",
  "_17363_",
  "_17364_",
  "_17365_",
  "_17366_",
  "_17367_",
  "_17368_",
  "_17369_",
  "_17370_",
  "_17371_",
  "_17372_",
  "_17373_",
  "_17374_",
  "_17375_",
  "_17376_",
  "_17377_",
  "_17378_",
  "_17379_",
  "_17380_",
  "_17381_",
  "_17382_",
  "_17383_",
  "_17384_",
  "_17385_",
  "_17386_",
  "_17387_",
  "_17388_",
  "_17389_",
  "_17390_",
  "_17391_",
  "_17392_",
  "_17393_",
  "_17394_",
  "_17395_",
  "_17396_",
  "_17397_",
  "_17398_",
  "_17399_",
  "_17400_",
  "_17401_",
  "_17402_",
  "_17403_",
  "_17404_",
  "_17405_",
  "_17406_",
  "_17407_",
  "_17408_",
  "_17409_",
  "_17410_",
  "_17411_",
  "_17412_",
  "_17413_",
  "_17414_",
  "_17415_",
  "_17416_",
  "_17417_",
  "_17418_",
  "_17419_",
  "_17420_",
  "_17421_",
  "_17422_",
  "_17423_",
  "_17424_",
  "_17430_",
  "_17431_",
  "_17437_",
  "_17438_",
  "_17444_",
  "_17445_",
  "_17446_",
  "_17447_",
  "_17448_",
  "_17449_",
  "_17455_",
  "_17456_",
  "_17457_",
  "_17458_",
  "_17460_",
  "_17466_",
  "_17467_",
  "_25765_",
  "load_slew26208",
  "load_slew26473",
  "load_slew26477",
  "load_slew28641",
  "load_slew28643",
  "load_slew28688",
  "load_slew28716",
  "load_slew31589",
  "load_slew31590",
  "load_slew31593",
  "load_slew31594",
  "load_slew31595",
  "load_slew31596",
  "load_slew31597",
  "load_slew31598",
  "load_slew31599",
  "load_slew31600",
  "load_slew31601",
  "load_slew31602",
  "load_slew31603",
  "load_slew31606",
  "load_slew31615",
  "load_slew31616",
  "load_slew31628",
  "load_slew31636",
  "load_slew31639",
  "load_slew31640",
  "load_slew31647",
  "load_slew31649",
  "load_slew31651",
  "load_slew31662",
  "load_slew31663",
  "load_slew31669",
  "load_slew31673",
  "load_slew31675",
  "load_slew31676",
  "load_slew31677",
  "load_slew31685",
  "load_slew31686",
  "load_slew31747",
  "load_slew31756",
  "load_slew31757",
  "load_slew31765",
  "load_slew31769",
  "load_slew31771",
  "load_slew31782",
  "load_slew31800",
  "load_slew31802",
  "load_slew31803",
  "load_slew31805",
  "load_slew31808",
  "load_slew31811",
  "load_slew31814",
  "load_slew31818",
  "load_slew31855",
  "load_slew31869",
  "load_slew32847",
  "load_slew32850",
  "load_slew32851",
  "load_slew32855",
  "load_slew32856",
  "load_slew32907",
  "load_slew32908",
  "load_slew32909",
  "load_slew32913",
  "load_slew32914",
  "load_slew33071",
  "load_slew33127",
  "load_slew33322",
  "load_slew33323",
  "load_slew33325",
  "load_slew33425",
  "load_slew33575",
  "load_slew33576",
  "load_slew33683",
  "load_slew33686",
  "load_slew33691",
  "load_slew33692",
  "load_slew33726",
  "load_slew33789",
  "load_slew33790",
  "load_slew33842",
  "load_slew33843",
  "load_slew33844",
  "load_slew33845",
  "load_slew33846",
  "load_slew33911",
  "load_slew33920",
  "load_slew33952",
  "load_slew33963",
  "load_slew33964",
  "load_slew33965",
  "load_slew33966",
  "load_slew33967",
  "load_slew34062",
  "load_slew34069",
  "load_slew34070",
  "load_slew34109",
  "load_slew34111",
  "load_slew34112",
  "load_slew34113",
  "load_slew34114",
  "load_slew34115",
  "load_slew34116",
  "load_slew34117",
  "load_slew34118",
  "load_slew34119",
  "load_slew34120",
  "load_slew34122",
  "load_slew34123",
  "load_slew34124",
  "load_slew34235",
  "load_slew34236",
  "load_slew34237",
  "load_slew34270",
  "load_slew34279",
  "load_slew34288",
  "load_slew34290",
  "load_slew34291",
  "load_slew34339",
  "load_slew34344",
  "load_slew34345",
  "load_slew34445",
  "load_slew34456",
  "load_slew34458",
  "load_slew34461",
  "load_slew34827",
  "max_length26207",
  "max_length26218",
  "max_length26219",
  "max_length34828",
  "rebuffer29671",
  "rebuffer29798",
  "rebuffer29854",
  "rebuffer29855",
  "rebuffer29856",
  "rebuffer29930",
  "rebuffer29968",
  "rebuffer30438",
  "remap30300",
  "remap30346",
]
reason = "the 33 registers of the SPLITS counter and its pulse are added, and the gates that only the replaced read and error cones of the register file drove are removed as dead logic"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 756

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
