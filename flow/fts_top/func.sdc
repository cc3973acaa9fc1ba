# fts_top, functional mode
source /opt/signoff/sdc.tcl

# Compute clock
set period 8.695
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty 1.2 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The flow (FTS_FLOW set) leaves scan_en and test_mode free, so that the shift
# paths from Q to SCD are timed with the functional ones and get hold repair.
if {![info exists ::env(FTS_FLOW)]} {
  # Functional operation: no shift, clock gates follow their enables, the
  # reset synchronizers and memories are in use
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Converter front end in the notch
set_input_delay {*}$compute -max 3.1 [get_ports {ph0[*] ph1[*]}]
set_input_delay {*}$compute -min 0 [get_ports {ph0[*] ph1[*]}]
set_output_delay {*}$compute -max 3.5 [get_ports {dac0_* dac1_*}]
set_output_delay {*}$compute -min 0 [get_ports {dac0_* dac1_*}]

# Chirp trigger from the timing block across the die
set_input_delay {*}$compute -max 4.3 [get_ports chirp]
set_input_delay {*}$compute -min 0 [get_ports chirp]

# Memory test controller across the die
set bist_inputs [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set bist_outputs [get_ports {bist_dout[*] bist_ready}]
set_input_delay {*}$compute -max 4.3 $bist_inputs
set_input_delay {*}$compute -min 0 $bist_inputs
set_output_delay {*}$compute -max 4.3 $bist_outputs
set_output_delay {*}$compute -min 0 $bist_outputs

# Register ring
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_in_start}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid ring_out_start}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains: 0 to 3 in the tiles and 4 in the top on clk, 5 on ring_clk
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$compute -max 4.3 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 4.3 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$ring -max 4.3 [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 4.3 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# Test controls
if {[info exists ::env(FTS_FLOW)]} {
  # Every mode holds these two, so their own transitions are never timed at
  # speed. In the flow they arrive with the clock edge, which keeps the scan
  # enable tree off the critical list.
  set_input_delay {*}$compute 0 [get_ports {scan_en test_mode}]
}

# Clock domain crossings
# The ring node and the register file exchange a four-phase handshake through
# two-flop synchronizers, and the request and result fields stay stable until
# they are acknowledged. Each crossing is bounded to one compute period, well
# inside the two synchronizer stages, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, with no hold check. ring_rst_n is bounded to one period
# of its own clock. The fall of rst_n comes 4.3 ns after the mean clock
# arrival, like every input, and mem_rst and the BIST bus's enable and ready
# registers take it at the next edge. Its bound therefore counts from the same
# mean arrival, less the 0.35 ns by which a register may lead it (the slow
# corner's mean in a session with both corners, and 0 before the tree).
set_input_delay {*}$compute -max 4.3 [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 18.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set reset_bound [expr {$period + [mean_clock_arrival clk slow] - 0.35}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 40.0
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
