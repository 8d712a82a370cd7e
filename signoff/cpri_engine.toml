include = "signoff/cpri_engine.limits.toml"
design = "designs/cpri_engine.json"
# The top holds about 150,000 placed cells, so every tool gets three times its usual time.
patience = 3

# The partition's views. CI's early check takes those of the placed partition with
# -D port_views=build/cpri_port/early_views.
[vars]
port_views = "build/cpri_port/views"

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
lef = "$port_views/cpri_port.lef"
gds = "build/cpri_port/finish.gds"
lib = { slow = "$port_views/cpri_port_slow.lib", fast = "$port_views/cpri_port_fast.lib", typical = "$port_views/cpri_port_typical.lib" }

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
to = ["u_core_reset.*", "u_axil_reset.*", "u_regs.u_link_*"]
modes = ["func"]
reason = "raw resets into the clear of their reset synchronizers. The register interface's link reset passes two more flops in each domain, assertion included, before its decisions and toggles take it, and the raw reset can reach their first stage through the synchronizer's test bypass"

# handshakes at the pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
to = ["u_regs.aw_held", "u_regs.w_held", "u_regs.ar_held", "u_regs.*ready_q", "u_regs.aw_addr", "u_regs.w_data", "u_regs.w_strb", "u_regs.ar_addr"]
modes = ["func"]
reason = "the AXI4-Lite readies are gated by the raw link reset at the pins, as the interface requires, and these registers take the accept that the manager sees. An access held across a core reset is answered SLVERR once the synchronized link state is low, and the held words are read only behind the held flags, which the AXI4-Lite reset clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_axc_path.u_axis_tx.beat_axc", "u_axc_path.u_axis_tx.beat_data", "u_axc_path.u_axis_tx.beat_mark"]
modes = ["func"]
reason = "the stream beat words load on the accept, whose ready the raw core reset gates at the pin, and are read only behind beat_valid, which the same reset clears"

# Each entry below holds the registers of one pin's own domain. A register that takes the other
# domain's raw reset as data matches neither.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_regs.exec_state", "u_regs.cur_*", "u_regs.target*", "u_regs.ctx_valid", "u_regs.cfg_*", "u_regs.irq_core", "u_regs.irq_enable", "u_regs.engine_status", "u_regs.timer_*", "u_axc_path.*", "u_cw_demux.*", "u_cw_mux.*", "u_frame_timer.*"]
modes = ["func"]
reason = "assertion reaches every register of the core domain at once through the synchronizer's asynchronous clear, and each register takes it as a synchronous reset at the next edges while the pin stays low, so a register that samples it late is reset one edge later; release is synchronized. The same synchronized reset gates the boundary readies and valids after their registers, so that no handshake completes on the edge after assertion"

[[crossing]]
scheme = "other"
from = ["axil_rst_n"]
to = ["u_regs.bus_state", "u_regs.bus_write", "u_regs.prefer_write", "u_regs.bvalid_q", "u_regs.bresp_q", "u_regs.rvalid_q", "u_regs.rdata_q", "u_regs.rresp_q", "u_regs.u_irq_sync.*"]
modes = ["func"]
reason = "assertion reaches every register of the AXI4-Lite domain at once through the synchronizer's asynchronous clear, and each register takes it as a synchronous reset at the next edges while the pin stays low; release is synchronized. The same synchronized reset gates bvalid, rvalid and irq after their registers, which is why the irq synchronizer's last stage meets the reset gate at the irq pin"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
to = ["u_port*"]
modes = ["func"]
reason = "each partition synchronizes its own core and lane resets, and its crossings are checked at its own level"

# Transmit stream runs: on-time samples, restarts of port and timer, and hyperframe marks from 3 to
# 60 basic frames late.
[[extra_bench]]
top = "cpri_stream_tb"
files = ["tb/cpri_tb_pkg.sv", "tb/cpri_stream_tb.sv"]
plusargs = ["+test=stream_sanity", "+test=restart_stale", "+test=late_mark", "+test=mark_very_late"]

# Line-level cases of C&M and vendor words, lane resets at the edges of word blocks, transmit
# returns, timer restarts, round-trip delay, a stopped lane clock, receive alignment and core resets
# in traffic, with a far end and a line monitor of their own.
[[extra_bench]]
top = "cpri_line_tb"
files = ["tb/cpri_tb_pkg.sv", "tb/cpri_line_tb.sv"]
plusargs = ["+test=line_sanity", "+test=cm_lane_reset", "+test=cm_reset_edge", "+test=cm_tx_off",
            "+test=cm_prbs", "+test=cm_toggle", "+test=tx_return", "+test=timer_restart", "+test=rtd_stale",
            "+test=fifo_stall", "+test=rtd_old_label", "+test=align_late", "+test=core_reset_fifo"]
