# Global route of every net but the MMU nets, which mmu_route.tcl has routed
# alone. As special nets they are left out, and mmu_guides.tcl gives them back
# their own guides afterwards.
source $::env(LEVEL_DIR)/grt_layers.tcl

set mmu_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [string match mmu_* [$bterm getName]] } {
    [$bterm getNet] setSpecial
    incr mmu_count
  }
}
utl::info FLW 991 "$mmu_count MMU nets left out of the global route"
