# Port timing and pins of the routed fts_top at one corner, for scripts/check_views.py

foreach name {CHECK_CORNER CHECK_DB CHECK_SDC CHECK_SPEF CHECK_TILE CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(CHECK_CORNER)

# Libraries of the corner
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set memory_corner slow_1p08V_125C }
  typ  { set cell_corner typ_1p20V_25C;   set memory_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
  default { error "CHECK_CORNER is $corner, not slow, typ or fast" }
}
set libraries [list $cells/sg13g2_stdcell_$cell_corner.lib $::env(CHECK_TILE)/fts_tile_$corner.lib]
foreach memory {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $memories/${memory}_$memory_corner.lib
}
foreach file [concat $libraries $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_SPEF)] {
  if {![file exists $file]} { error "missing $file" }
}

# Design, constraints and parasitics
foreach library $libraries { read_liberty $library }
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
sta::redirect_string_begin
read_spef $::env(CHECK_SPEF)
set messages [sta::redirect_string_end]
if {[regexp -line {^\[?WARNING.*$|^Warning.*$} $messages warning]} {
  error "reading $::env(CHECK_SPEF): $warning"
}

# Conditions of the timing view
# The view is written with propagated clocks from a zero source latency and
# without uncertainty, and write_timing_model sets derates and port delays
# aside. The outputs carry the specification's 20 fF, set before the first
# timing update because OpenSTA does not recompute the extracted nets after a
# later set_load. The view is read at that load on top of its own pin
# capacitance, as sta does.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
set load 0.020
set_load $load [all_outputs]

set figures [open $::env(CHECK_OUT) w]
puts $figures "corner $corner"
puts $figures "load $load"

# Ports
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  puts $figures "port [$term getName] [string tolower [$term getIoType]]"
}

# Clock ports
set clock_ports {}
set data_inputs {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock [get_name $clock] has [llength $sources] sources" }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_ports]} { lappend data_inputs $port }
}

# Seconds from the Tcl path methods, nanoseconds in the figures
proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

# Insertion delay
# Earliest and latest clock arrival at any register or macro clock pin of
# the clock, for its rising and its falling edge.
foreach {clock port} $clock_ports {
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  if {![llength $sinks]} { error "clock $clock reaches no register" }
  set fall_time [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
  set early {rise 1e9 fall 1e9}
  set late {rise -1e9 fall -1e9}
  foreach pin $sinks {
    foreach edge {rise fall} offset [list 0 $fall_time] {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      if {$min ne "" && $min - $offset < [dict get $early $edge]} { dict set early $edge [expr {$min - $offset}] }
      if {$max ne "" && $max - $offset > [dict get $late $edge]} { dict set late $edge [expr {$max - $offset}] }
    }
  }
  foreach edge {rise fall} {
    puts $figures [format "insertion_min %s %s %s %.5f" $port $port $edge [dict get $early $edge]]
    puts $figures [format "insertion_max %s %s %s %.5f" $port $port $edge [dict get $late $edge]]
  }
  puts "$corner: $clock reaches [llength $sinks] clock pins"
}

# Inputs
# One clock at a time, every data input is launched at that clock's edge with
# no input delay. Setup is the worst data arrival less the capture clock's
# arrival plus the check's own time, and hold the reverse, over every
# endpoint of the port on that clock.
set endpoint_limit 100000
foreach {clock port} $clock_ports {
  set_input_delay 0 -clock [get_clocks $clock] $data_inputs
  foreach input $data_inputs {
    set name [get_full_name $input]
    foreach edge {rise fall} {
      set worst {max "" min ""}
      foreach side {max min} {
        foreach end [find_timing_paths -${edge}_from $input -to [get_clocks $clock] -path_delay $side \
                       -group_path_count $endpoint_limit -endpoint_path_count 1] {
          if {[$end is_unconstrained]} continue
          set arrival [$end data_arrival_time]
          set clock_delay [$end target_clk_delay]
          set margin [$end margin]
          if {$side eq "max"} {
            set value [expr {$arrival - $clock_delay + $margin}]
          } else {
            set value [expr {$clock_delay - $arrival + $margin}]
          }
          if {[dict get $worst $side] eq "" || $value > [dict get $worst $side]} { dict set worst $side $value }
        }
      }
      foreach side {max min} kind {setup hold} {
        if {[dict get $worst $side] ne ""} {
          puts $figures "$kind $name $port $edge [ns [dict get $worst $side]]"
        }
      }
    }
  }
  unset_input_delay -clock [get_clocks $clock] $data_inputs
}

# Outputs
# Latest arrival at the port after the launching clock's edge, with the
# clock running from its port.
foreach {clock port} $clock_ports {
  set_output_delay 0 -clock [get_clocks $clock] [all_outputs]
  foreach output [all_outputs] {
    set name [get_full_name $output]
    foreach edge {rise fall} {
      set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $output -path_delay max]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        puts $figures "clock_to_output $name $port $edge [ns [$end data_arrival_time]]"
      }
    }
  }
  unset_output_delay -clock [get_clocks $clock] [all_outputs]
}

# Pins of the layout, in microns from the die's lower left corner
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $figures [format "pin %s %s %.3f %.3f %.3f %.3f" [$term getName] [[$box getTechLayer] getName] \
        [expr {([$box xMin] - $x0) / double($scale)}] [expr {([$box yMin] - $y0) / double($scale)}] \
        [expr {([$box xMax] - $x0) / double($scale)}] [expr {([$box yMax] - $y0) / double($scale)}]]
    }
  }
}
close $figures
puts "$corner: figures in $::env(CHECK_OUT)"
