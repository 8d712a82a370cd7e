# Reset data faults for the reset data check's failing run
#
# Applied to copies of rtl/regs.sv and rtl/tx_fifo.sv: the register interface takes its decisions
# from the raw link reset, and the transmit FIFO gates its read valid with the raw reset of both
# domains, which the lane transmitter's registers then read.
s/(bus_state == BUS_IDLE) & link_axil_up & pick_/(bus_state == BUS_IDLE) \& link_axil_rst_n \& pick_/
s/^  assign rd_valid = ~empty;$/  assign rd_valid = ~empty \& rd_rst_n;/
