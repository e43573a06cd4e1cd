# ccc_bank constraints for the flow and for sign-off (times in ps, loads in fF)

# Core clock, whose period the shift mode sets ahead of this file
if {![info exists core_period]} {
  set core_period 941
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they carry 10% instead of 5%, and their setup times are derated too.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x21}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Drive and load at the partition edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port of the partition meets a register in the top, and the top's wire across the spine takes 200 to 300 ps.
# Outside the partition a path sees about 60 ps of clock to output or 40 ps of setup at that register, the 300 ps
# wire and about 70 ps of skew between the top's port registers and the partition's tree, 430 ps in all. We give
# that side half the period (470 ps), which leaves the partition 443 ps of the 913 ps after uncertainty.
# The shift mode keeps the same budgets.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 470 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 470 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Scan enable in the flow
# The flow leaves scan_en free so that shift paths get hold repair. It switches only between capture and shift,
# under the 10 ns test clock, and both sign-off modes hold it by case analysis, so the flow times no setup from it.
if {![info exists scan_en_held]} {
  set_false_path -setup -from [get_ports scan_en]
}
