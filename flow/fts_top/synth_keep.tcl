# Every register of the RTL stays a flop of its own
# Synthesis otherwise merges registers that hold the same value: the
# sequencer's coefficient feed registers, one set beside each tile, became one
# set for all four, and a few pin and pipeline registers fused with their
# twins (bist_ready with the BIST enable register, the delay controllers'
# sample hold with the upper half of the write data). The sign-off's
# comparison with the RTL then found no partner for them.
setattr -set keep 1 t:$*dff*
