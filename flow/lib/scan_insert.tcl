# Scan flops in place of every DFFHQN, of the same drive and flavour

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if { $scan_enable_net == "NULL" } {
  utl::error FLW 920 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    if { [[$inst getMaster] getType] == "CORE" && [[$inst getMaster] isSequential]
      && ![string match ICG* $master_name] } {
      utl::error FLW 921 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  # The scan flop takes the old flop's name, so register names survive
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
utl::info FLW 922 "replaced $swapped flops with scan flops"

# Exceptions that named the replaced flops now point at nothing, so the
# constraints are read again onto the scan flops
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
