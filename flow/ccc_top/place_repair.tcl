# The MMU port buffers go below their pins before the setup repair
source $::env(LEVEL_DIR)/mmu_buffers.tcl
source $::env(FLOW_DIR)/lib/place_repair.tcl
