# Regulus-CCC bank partition: the specification's targets

kind = "block"
kit = "asap7"

# Twice the planned 21,000 cells
cells = 42000

# Static drop is shared out: 0.5% in each partition, 2.5% at the top
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis (estimates)
[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_64x21 = 0.5

# Core clock 1.0625 GHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
