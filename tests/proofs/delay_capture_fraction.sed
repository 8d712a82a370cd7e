# Take the lane reset off capture_fraction alone
s/^module delay_capture (/module delay_capture_mutant (/
/^      capture_fraction   <= '0;$/d
/^        capture_fraction   <= fraction;$/d
/^endmodule/i\
  always_ff @(posedge lane_clk) begin\
    if (hfs_seen) begin\
      capture_fraction <= fraction;\
    end\
  end\

