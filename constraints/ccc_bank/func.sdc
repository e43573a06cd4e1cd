# ccc_bank functional mode, read ahead of flow.sdc

# Scan enable is low in functional operation. The flow leaves it free so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
set scan_en_held 1
