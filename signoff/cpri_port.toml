include = "signoff/cpri_port.limits.toml"
design = "designs/cpri_port.json"

[files]
synth = "build/cpri_port/1_synth.v"
def = "build/cpri_port/finish.def"
gds = "build/cpri_port/finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpri_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpri_port.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# core side, south edge: 450 ps of the core cycle outside
[[timing.port]]
name = ["xrx_*", "xtx_*", "cwrx_*", "cwtx_*", "tmr_*", "cfg_*", "axc_limit"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# lane side, north edge: the engine's SerDes budget plus 50 ps of top wiring
[[timing.port]]
name = ["serdes_rx_*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["serdes_tx_*"]
modes = ["func"]
output_ns = [0.0, 1.05]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Draft: completed from the crossings report once the RTL is final.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
modes = ["func"]
reason = "raw resets reach only reset synchronizers"
