# Resistance of M8 and M9, which the platform leaves out (kohm/um, from the
# extraction rules), so that the final report's drop analysis can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
