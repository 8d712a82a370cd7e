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

# inputs that the partition does not read
[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no port register has a field above bit 27; the widest write, a map entry, takes cfg_wdata[27:0]"

[[allow]]
what = "unread_input"
names = ["serdes_rx_phase[0]", "serdes_rx_phase[1]"]
reason = "the phase code counts 1/64 UI and the round-trip delay is reported in 1/16 UI, so delay_capture takes serdes_rx_phase[5:2]"

[[allow]]
what = "unread_input"
names = ["tmr_hfn", "tmr_bfn"]
reason = "the receive alignment reads at the timer's block and basic frame and counts hyperframes itself; HFN and BFN go only into transmitted control words, which take tmr_tx_hfn and tmr_tx_bfn"

# raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
to = ["u_core_reset.stage*", "u_lane_reset.stage*", "u_rx_fifo.u_wr_reset.stage*", "u_rx_fifo.u_rd_reset.stage*", "u_tx_fifo.u_wr_*", "u_tx_fifo.u_rd_reset.stage*", "u_core_reset_lane*"]
modes = ["func"]
reason = "each raw reset clears its reset synchronizers asynchronously, and they release on their second stage; both FIFO resets take the two raw resets together. The lane transmitter's copy of the core reset and the transmit FIFO writer's copy of its reset pass two more flops, assertion included, because those registers take them as data; the raw reset can reach their first stage through the synchronizer's test bypass"

# Each entry below holds the registers of one pin's own domain, and the FIFO registers that both
# pins reset. A register that takes the other domain's raw reset as data matches neither.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_packer.*", "u_unpacker.*", "u_rx_align.*", "u_tx_align.*", "u_deframer.*", "u_framer.*", "u_port_regs.*", "u_status_sync.*", "u_lane_test.acknowledge", "u_lane_test.core_settle", "u_lane_test.prbs_error*", "u_lane_test.u_request_sync.*", "u_delay_capture.acknowledge", "u_delay_capture.core_settle", "u_delay_capture.rtd*", "u_delay_capture.u_request_sync.*", "u_delay_capture.block_end", "u_delay_capture.frame_end", "u_delay_capture.start_toggle", "u_*_fifo.*", "in_*", "out_*", "xrx_axc", "xrx_data", "xrx_frame0", "xtx_req_axc", "xtx_req_tag", "xtx_req_frame0", "cwrx_kind", "cwrx_data", "cfg_rdata", "cfg_irq", "cfg_tx_frame_state", "status_last", "status_stable"]
modes = ["func"]
reason = "these core registers reset synchronously from a reset_sync output of the core reset, and the FIFO registers from their own synchronizers of both resets. The test bypass (test_mode ? rst_n_in : stage2) is built glitch-free with the consensus term rst_n_in & stage2, so the raw reset reaches them in the netlist; with test_mode at 0 that term is covered by stage2, and they take the reset as stage2 gives it, asserted at once and released on the second edge"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
to = ["u_lane_rx.*", "u_lane_tx.*", "u_ctrl_sync.*", "u_lane_test.compare_valid", "u_lane_test.difference", "u_lane_test.expected", "u_lane_test.generator", "u_lane_test.pending", "u_lane_test.quarter_*", "u_lane_test.rx_*", "u_lane_test.seeded", "u_delay_capture.bits_*", "u_delay_capture.capture_*", "u_delay_capture.elapsed", "u_delay_capture.fraction", "u_delay_capture.index_*", "u_delay_capture.last_*", "u_delay_capture.latest*", "u_delay_capture.result*", "u_delay_capture.span_*", "u_delay_capture.sent_count", "u_delay_capture.start_last", "u_delay_capture.u_start_sync.*", "u_delay_capture.words_*", "u_*_fifo.*", "lane_rx_lock_pin"]
modes = ["func"]
reason = "these lane registers reset synchronously from a reset_sync output of the lane reset, and the FIFO registers from their own synchronizers of both resets. The test bypass (test_mode ? rst_n_in : stage2) is built glitch-free with the consensus term rst_n_in & stage2, so the raw reset reaches them in the netlist; with test_mode at 0 that term is covered by stage2, and they take the reset as stage2 gives it, asserted at once and released on the second edge"

# lane and core status, controls and handshake toggles, each through sync_bits
[[crossing]]
scheme = "synchroniser"
from = ["lane_fifo_toggle", "lane_rx_lock_pin", "u_lane_rx.locked", "u_lane_rx.slip", "u_lane_test.rx_lock", "u_lane_tx.tx_state", "u_port_regs.port_ctrl", "u_delay_capture.request", "u_delay_capture.acknowledge", "u_delay_capture.start_toggle", "u_lane_test.request", "u_lane_test.acknowledge", "report_toggle", "report_hold"]
reason = "static controls and status into u_ctrl_sync and u_status_sync, accepted in the core once two samples agree; request, acknowledge and timer start toggles into their own sync_bits, and the word report and FIFO error toggles into one of their own together with report_hold, the lane's flag that its reports are open, which changes at least a lane cycle apart from every toggle change"

# asynchronous FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.rd_gray", "u_rx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_tx_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers through sync_bits"

# FIFO words, read behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory"]
to = ["u_rx_fifo.out_data"]
reason = "FIFO words are read only below the write pointer that u_rx_fifo.wr_gray brings across"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.memory"]
reason = "FIFO words are read only below the write pointer that u_tx_fifo.wr_gray brings across"

# held lane values, taken in the core when the request toggle arrives
[[crossing]]
scheme = "qualified"
from = ["u_lane_test.delta", "u_lane_test.delta_valid"]
to = ["u_lane_test.prbs_error_event", "u_lane_test.prbs_errors"]
reason = "delta is held from the request toggle until its acknowledge returns; the core adds it when u_lane_test.request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_delay_capture.hold", "u_delay_capture.hold_valid"]
to = ["u_delay_capture.rtd", "u_delay_capture.rtd_valid"]
reason = "the round-trip delay is held from the request toggle until its acknowledge returns; the core takes it when u_delay_capture.request arrives"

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
