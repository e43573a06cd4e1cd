# ccc_tlb scan shift mode, read ahead of flow.sdc

# Shift clock
set core_period 10000

# Scan enable is high for the whole shift, so only the chains are timed through the scan flops.
set_case_analysis 1 [get_ports scan_en]
set scan_en_held 1
