include = "signoff/cpri_engine.limits.toml"
design = "designs/cpri_engine.json"

[files]
synth = "build/cpri_engine/1_synth.v"
def = "build/cpri_engine/finish.def"
gds = "build/cpri_engine/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpri_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpri_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "cpri_port"
lef = "build/cpri_port/views/cpri_port.lef"
gds = "build/cpri_port/finish.gds"
lib = { slow = "build/cpri_port/views/cpri_port_slow.lib", fast = "build/cpri_port/views/cpri_port_fast.lib", typical = "build/cpri_port/views/cpri_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Draft: completed from the crossings report once the RTL is final.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "raw resets reach only reset synchronizers"
