# Constraints of one mode, resolved on a delivered netlist and written out as plain SDC

# Both corners are loaded, so that at_mean_arrival picks the register nearest the mean at each of them
define_corners slow fast
foreach corner {slow fast} {
  foreach path $::env(HANDOFF_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $path
  }
}
puts "handoff: Liberty read"
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# at_mean_arrival in flow.sdc names its reference register only on a propagated tree, as in sign-off
set clock_tree_built 1
foreach path $::env(HANDOFF_SDC) {
  read_sdc $path
}

write_sdc -no_timestamp $::env(HANDOFF_OUT)
