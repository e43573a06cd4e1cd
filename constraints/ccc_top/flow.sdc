# ccc_top constraints for the flow and for sign-off (times in ps, loads in fF)

# Clocks, whose periods the shift mode sets ahead of this file
if {![info exists core_period]} {
  set core_period 941
}
if {![info exists register_period]} {
  set register_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load at the block edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ROP ports, west edge
set rop_inputs [get_ports {rop*_req_valid rop*_req_data[*]}]
set rop_outputs [get_ports {rop*_req_ready rop*_rsp_valid rop*_rsp_data[*]}]
set_input_delay {*}$core -max 376 $rop_inputs
set_input_delay {*}$core -min 0 $rop_inputs
set_output_delay {*}$core -max 376 $rop_outputs
set_output_delay {*}$core -min 0 $rop_outputs

# MMU port, north edge
set mmu_inputs [get_ports {mmu_req_ready mmu_rsp_valid mmu_rsp_data[*]}]
set mmu_outputs [get_ports {mmu_req_valid mmu_req_data[*]}]
set_input_delay {*}$core -max 470 $mmu_inputs
set_input_delay {*}$core -min 0 $mmu_inputs
set_output_delay {*}$core -max 470 $mmu_outputs
set_output_delay {*}$core -min 0 $mmu_outputs

# Memory port, east edge
set mem_inputs [get_ports {mem_credit mem_rsp_valid mem_rsp_id[*] mem_rsp_data[*]}]
set mem_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_id[*] mem_req_data[*]}]
set_input_delay {*}$core -max 518 $mem_inputs
set_input_delay {*}$core -min 0 $mem_inputs
set_output_delay {*}$core -max 518 $mem_outputs
set_output_delay {*}$core -min 0 $mem_outputs

# Register port on reg_clk, south edge
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register -max 4500 $csr_inputs
set_input_delay {*}$register -min 0 $csr_inputs
set_output_delay {*}$register -max 4500 $csr_outputs
set_output_delay {*}$register -min 0 $csr_outputs

# Scan ports, south edge
# The specification gives scan no budget. We leave 100 ps outside and expect the test controller to register the
# chain ends at its pins beside our south edge. Chain 23 runs on reg_clk and the other chains on clk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 100 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 100 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max 100 [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max 100 [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[23]}]

# Resets
# rst_n and reg_rst_n are asynchronous and go only into their synchronisers' first stages. We bound each to one
# core period and drop its hold check, because the synchroniser resolves the arrival.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset_sync/meta*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset_sync/meta*]
set_max_delay 941 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_cells u_reg_reset_sync/meta*]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_cells u_reg_reset_sync/meta*]

# Register port crossings between reg_clk and clk
# The request, acknowledge, ready and restart levels and the port's copy of the restart level enter two-flop
# synchronisers. We bound each to one core period, so that the synchroniser keeps nearly its whole cycle to resolve,
# and drop hold, which has no meaning between the two clocks. The copy of the restart level leaves the port at the
# same edge as the request level, and the core checks the request one cycle after it sees the copy, so the bound on
# both also keeps that check in order.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reg_port/request_level*] -to [get_cells u_reg_block/u_request_sync/meta*]
set_false_path -hold -from [get_cells u_reg_port/request_level*] -to [get_cells u_reg_block/u_request_sync/meta*]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reg_block/ack_level*] -to [get_cells u_reg_port/u_ack_sync/meta*]
set_false_path -hold -from [get_cells u_reg_block/ack_level*] -to [get_cells u_reg_port/u_ack_sync/meta*]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reg_block/ready_level*] -to [get_cells u_reg_port/u_ready_sync/meta*]
set_false_path -hold -from [get_cells u_reg_block/ready_level*] -to [get_cells u_reg_port/u_ready_sync/meta*]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reg_block/restart_level*] -to [get_cells u_reg_port/u_restart_sync/meta*]
set_false_path -hold -from [get_cells u_reg_block/restart_level*] -to [get_cells u_reg_port/u_restart_sync/meta*]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reg_port/u_restart_sync/sync_out*] -to [get_cells u_reg_block/u_restart_ack_sync/meta*]
set_false_path -hold -from [get_cells u_reg_port/u_restart_sync/sync_out*] -to [get_cells u_reg_block/u_restart_ack_sync/meta*]

# The write flag, address and write data stay in the reg_clk pin registers while the request level is high, and the
# core samples them two clk cycles after its synchroniser has seen the level. One core period bounds their skew
# against that level, and hold does not apply.
set held_registers [get_cells {u_reg_port/held_write* u_reg_port/held_addr* u_reg_port/held_wdata*}]
set access_registers [get_cells {u_reg_block/access_write* u_reg_block/access_addr* u_reg_block/access_wdata*}]
set_max_delay 941 -ignore_clock_latency -from $held_registers -to $access_registers
set_false_path -hold -from $held_registers -to $access_registers

# The read data stays in the core's register while the acknowledge level is high, and the port loads it only after
# its synchroniser has seen the level, so the same bound applies. The register has no reset and changes only
# ahead of an acknowledge, so this holds across a core reset too.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reg_block/ack_rdata*] -to [get_cells u_reg_port/csr_rdata*]
set_false_path -hold -from [get_cells u_reg_block/ack_rdata*] -to [get_cells u_reg_port/csr_rdata*]

# Scan enable in the flow
# The flow leaves scan_en free so that shift paths get hold repair. It switches only between capture and shift,
# under the 10 ns test clock, and both sign-off modes hold it by case analysis, so the flow times no setup from it.
if {![info exists scan_en_held]} {
  set_false_path -setup -from [get_ports scan_en]
}
