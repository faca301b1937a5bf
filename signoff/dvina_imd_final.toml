include = "signoff/dvina_imd.limits.toml"
design = "eco/dvina_imd_final.json"

# axil_clk is clk divided by two outside the block, its rising edges on every other edge of clk, and both modes
# time the paths between them with the port skew added
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/final/synth/dvina_imd_final.v"
def = "build/final/flow/results/asap7/dvina_imd_final/base/6_final.def"
gds = "build/final/flow/results/asap7/dvina_imd_final/base/6_final.gds"

# the final drop is laid out in the base's outline with the base's pins; SRAM places, bands and grid are held
# by the project's floorplan check against the same DEF. The start is the base's routed DEF under the final's
# top name (make), since the check reads it as a design of that name
[frozen]
start = "build/final/frozen_start.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final RTL drop keeps the base's outline and pins, so the chip's floorplan and routing need no change"

# the bench reports the worst span over two macroblocks and the worst latency of its timed cases, and these goals
# judge them beside the limits' bench_cycles_per_mb (specification, Throughput; interface, Throughput)
[[goal]]
figure = "bench_two_mb_cycles"
max = 850

[[goal]]
figure = "bench_latency_cycles"
max = 2000

[[goal]]
figure = "bench_boundary_latency_cycles"
max = 3000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_case.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

# registers sit at word addresses and hold no bit above 23
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset is ignored, and no register holds a writable bit above 23"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
