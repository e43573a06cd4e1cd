# Setup repair on the legal placement (hold waits for the clock tree)

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Cells added since the grid was built (port and repair buffers, scan-out
# drivers) join the supply nets here
global_connect
