# Scan chains of the top's own flops, three on clk and one on reg_clk

# The partitions' chains pass straight through to scan_out[19:0]. Every SDFH
# stage inverts (QN to the next SI), and a chain of odd length ends on an
# inverter, so each scan_out repeats its scan_in after as many shift cycles as
# the chain has flops. A flop holds its predecessor's value inverted. The order
# and length of each chain are in scan_chains.txt beside the placed database.
set scan_chains {
  20 {clock clk in scan_in[20] out scan_out[20]}
  21 {clock clk in scan_in[21] out scan_out[21]}
  22 {clock clk in scan_in[22] out scan_out[22]}
  23 {clock reg_clk in scan_in[23] out scan_out[23]}
}

# A synchroniser's first stage must not drive a scan output
set scan_no_chain_end {*sync/meta*}
