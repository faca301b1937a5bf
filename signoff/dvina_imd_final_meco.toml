include = "signoff/dvina_imd.limits.toml"
design = "eco/dvina_imd_final_meco.json"

# axil_clk is clk divided by two outside the block, its rising edges on every other edge of clk, and both modes
# time the paths between them with the port skew added
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/final/meco/synth/dvina_imd_final.v"
def = "build/final/flow/results/asap7/dvina_imd_final/meco/6_final.def"
gds = "build/final/flow/results/asap7/dvina_imd_final/meco/6_final.gds"

# the fix reconnects spare cells and routes only the touched nets again on M1 to M5; the base layers, every
# cell's place, the clock trees, pins, outline and every shape from V5 up stay as the hold-ECO'd layout of
# release 1.2 had them
[frozen]
start = "build/final/flow/results/asap7/dvina_imd_final/eco/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 corrects the lossless option's mb_qp_delta on metal and vias only, with gates from the spare cells, so the logic and the netlist change on purpose and are not kept; the layers listed are those that the fix leaves unchanged, which keeps the chip's M7 bands and those masks as released"

# release 1.2's targets: hold and setup margins at every mode and corner, beyond the limits' zero
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.030

# a metal-only fix: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_case.sdc", "constraints/func_meco.sdc"]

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
