# fts_top functional constraints with 1 pF more on the tap net of one part of
# the hub, as if its branch had been routed round a memory row
source flow/fts_top/func.sdc
set_load 1.0 [get_nets clock_tap_hub1_net]
