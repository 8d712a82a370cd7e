include = "signoff/cpri_engine.limits.toml"
design = "designs/cpri_engine.json"
# The top holds about 150,000 placed cells, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/cpri_engine/1_synth.v"
def = "build/cpri_engine/eco.def"
gds = "build/cpri_engine/eco.gds"

# The kit update's extraction rules at every corner. The kit has one set, so the corners differ by
# their libraries alone, as before the update.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# A register swapped for its twin keeps its clock driver, so the clock tree needs no except while the
# ECO leaves the tree's own cells alone. The start is the frozen layout read into a database, because
# the check refuses a start file that equals the final DEF, as it does when the ECO changes nothing.
[frozen]
start = "build/cpri_engine/frozen.odb"
keep = ["outline", "pins", "pin_order", "clock_tree"]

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

# the partition after its own ECO
[[macro]]
name = "cpri_port"
lef = "build/cpri_port/views_eco/cpri_port.lef"
gds = "build/cpri_port/eco.gds"
lib = { slow = "build/cpri_port/views_eco/cpri_port_slow.lib", fast = "build/cpri_port/views_eco/cpri_port_fast.lib", typical = "build/cpri_port/views_eco/cpri_port_typical.lib" }

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits select nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# Every reset pin asserts asynchronously and is released through a two-stage synchronizer of its
# domain: u_core_reset, u_axil_reset, and the pair that resets the register interface's toggle
# handshake from either pin.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
to = ["u_core_reset.*", "u_axil_reset.*", "u_regs.u_link_axil_reset.*", "u_regs.u_link_core_reset.*"]
modes = ["func"]
reason = "raw resets into the clear of their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
to = ["u_regs.*", "u_axc_path.*", "u_cw_demux.*", "u_cw_mux.*", "u_frame_timer.*"]
modes = ["func"]
reason = "assertion reaches every register of its domain at once through the synchronizer's asynchronous clear, and each register takes it as a synchronous reset at the next edges while the pin stays low, so a register that samples it late is reset one edge later; release is synchronized. The same synchronized resets gate the boundary readies, valids and irq after their registers, so that no handshake completes on the edge after assertion, which is why the irq synchronizer's last stage meets the reset gate at the irq pin"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
to = ["u_port*"]
modes = ["func"]
reason = "each partition synchronizes its own core and lane resets, and its crossings are checked at its own level"
