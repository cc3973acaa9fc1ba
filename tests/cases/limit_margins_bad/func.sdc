# fts_tile functional constraints with 0.28 pF of wire, in place of the
# extracted wire, on the net of one coefficient register's output, as if it
# had been routed the long way round: its load then lies inside the cell's
# 0.3 pF limit at the slow corner, but within 5% of it
source flow/fts_tile/func.sdc
set_load 0.28 [get_nets -of_objects [get_pins {coef_data_reg[8]$_DFF_P_/Q}]]
