include = "signoff/dvina_imd.limits.toml"
design = "design.json"

# axil_clk is clk divided by two outside the block, its rising edges on every other edge of clk, and both modes
# time the paths between them with the port skew added
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/dvina_imd.v"
def = "build/flow/results/asap7/dvina_imd/base/6_final.def"
gds = "build/flow/results/asap7/dvina_imd/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
