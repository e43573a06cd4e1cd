# TLB scan chains, all on clk

# Every SDFH stage inverts (QN to the next SI), and a chain of odd length ends
# on an inverter, so each scan_out repeats its scan_in after as many shift
# cycles as the chain has flops. A flop holds its predecessor's value inverted.
# The order and length of each chain are in scan_chains.txt beside the placed
# database.
set scan_chains {
  0 {clock clk in scan_in[0] out scan_out[0]}
  1 {clock clk in scan_in[1] out scan_out[1]}
  2 {clock clk in scan_in[2] out scan_out[2]}
  3 {clock clk in scan_in[3] out scan_out[3]}
}

# No synchroniser in the TLB
set scan_no_chain_end {*u_sync*meta*}
