# Read port 2's vendor count with bit 1 at 0 in the full compare
s/^module cw_demux (/module cw_demux_mutant (/
s/^      vendor_full\[p\] = (vendor_count\[p\] == 3'd4);$/      vendor_full[p] = (((p == 2) ? (vendor_count[p] \& 3'b101) : vendor_count[p]) == 3'd4);/
