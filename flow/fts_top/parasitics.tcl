# Wire parasitics for the flow's estimates
# The platform's figures come from blocks that hardly use Metal5. A fit of
# this layout's extracted nets (2,274 nets over 300 um) gave Metal2 to Metal4
# within 10% of them, but Metal5 at 0.196 fF/um against the platform's 0.086,
# and the top runs its long nets on Metal5. Repair then missed slews and
# loads of up to 570 fF, so Metal5 takes the fitted value.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.0E-04
