# Control X faults for the four-state check's failing run
#
# Applied to a copy of rtl/regs.sv: the held write address flag loses its reset, so that it keeps
# its unknown start value while no write arrives.
s/^      aw_held   <= 1'b0;$/      aw_held   <= aw_held;/
