# fts_top functional constraints with 0.6 ns more in the tap of one part of
# the hub, as if its branch had been routed round a memory row
source flow/fts_top/func.sdc
set_annotated_delay -cell -from [get_pins clock_tap_hub1/A] -to [get_pins clock_tap_hub1/X] 0.6
