# Map the register arrays here, because synthesis would otherwise merge the
# replay queue's per-entry write ports into two wide words and rename its flops
yosys proc
memory -nowiden

# Keep the fill stage in its own code, since recoding it leaves an unnamed
# copy of the old state register beside the one-hot flops
setattr -set fsm_encoding {"none"} ccc_bank_fill*/w:stage
