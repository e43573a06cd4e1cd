# Bank chains with one on the register clock, for make check-floorplan-cases
set scan_chains {
  0 {clock clk in scan_in[0] out scan_out[0]}
  1 {clock clk in scan_in[1] out scan_out[1]}
  2 {clock clk in scan_in[2] out scan_out[2]}
  3 {clock reg_clk in scan_in[3] out scan_out[3]}
}
