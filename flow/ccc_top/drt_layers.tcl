# Detailed routing keeps to M2 to M7, the top's signal layers, whatever the
# global router's layer range was (grt_layers.tcl)
set_routing_layers -signal M2-M7
