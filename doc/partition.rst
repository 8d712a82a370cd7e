Partition interface
===================

``cpri_port`` is hardened once and placed four times. Every port below is registered inside the
partition, and every top-level signal that drives one comes from a register of the top, so that each
path across the partition edge has one register at each end.

North edge
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``lane_clk``, ``lane_rst_n``
     - in
     -
     - Lane clock and reset, straight from the top's ``lane<p>_*`` pins
   * - ``serdes_rx_block[65:0]``, ``serdes_rx_lock``, ``serdes_rx_phase[5:0]``
     - in
     - lane
     - As ``serdes<p>_*`` of the engine
   * - ``serdes_tx_block[65:0]``
     - out
     - lane
     - As ``serdes<p>_tx_block``

South edge
----------

All on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock and the engine's core reset
   * - ``xrx_valid``, ``xrx_axc[5:0]``, ``xrx_data[31:0]``, ``xrx_frame0``
     - out
     - One received sample a cycle at most, in link order, 16-bit I in [15:0] and Q in [31:16];
       ``xrx_frame0`` is set on the samples of basic frame 0
   * - ``xtx_req_valid``, ``xtx_req_axc[5:0]``, ``xtx_req_tag[3:0]``, ``xtx_req_frame0``
     - out
     - Request for the next sample of transmit context ``xtx_req_axc``; one a cycle at most, never
       stalled, at most 16 outstanding with distinct tags; ``xtx_req_frame0`` is set on the requests
       for basic frame 0
   * - ``xtx_rsp_valid``, ``xtx_rsp_tag[3:0]``, ``xtx_rsp_data[31:0]``
     - in
     - The requested sample, in any order; zero for an empty context
   * - ``cwrx_valid``, ``cwrx_kind[1:0]``, ``cwrx_data[31:0]``
     - out
     - A received control word item: 0 timing ([7:0] X, [15:8] HFN, [27:16] BFN, once a frame), 1 C&M
       word, 2 vendor word; one a cycle at most
   * - ``cwtx_cm_valid``, ``cwtx_cm_data[31:0]``, ``cwtx_cm_take``
     - in, in, out
     - Head of the port's C&M transmit queue; ``take`` for one cycle removes it
   * - ``cwtx_vendor_valid``, ``cwtx_vendor_data[31:0]``, ``cwtx_vendor_take``
     - in, in, out
     - Head of the port's vendor transmit queue
   * - ``tmr_strobe``, ``tmr_block[6:0]``, ``tmr_bf[7:0]``, ``tmr_hfn[7:0]``, ``tmr_bfn[11:0]``,
       ``tmr_running``
     - in
     - The frame timer's block strobe and position (common to all ports)
   * - ``tmr_tx_strobe``, ``tmr_tx_block[6:0]``, ``tmr_tx_bf[7:0]``, ``tmr_tx_hfn[7:0]``,
       ``tmr_tx_bfn[11:0]``
     - in
     - The transmit position of this port: the timer's position plus its ``TX_ADVANCE``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - One register access (word address within the port's 4 KiB window); a new one only after the
       last one's response
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - Response, for reads and writes alike, 2 to 300 cycles after ``cfg_valid`` (a map access waits while
       the map is walked)
   * - ``cfg_irq``
     - out
     - Port interrupt: any enabled ``PORT_IRQ_STATUS`` bit set
   * - ``cfg_tx_frame_state``
     - out
     - The port is in FRAME_TX (the top ignores ``TX_ADVANCE`` writes while it is set)
   * - ``axc_limit[6:0]``
     - in
     - ``NUM_AXC`` of the engine, a constant, for the map check
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - in, out, in, in
     - Scan chains of the partition

Transmit crossbar depth
-----------------------

From the edge at which a transmit bank samples its address to the register that captures
``xtx_rsp_*`` inside the partition is exactly 7 core cycles for every bank and port, without
contention: bank output register, crossbar select register, three repeater registers, the top's output
register and the partition's input register. Each bank serves the four ports round robin, so
contention adds at most 3 cycles.
