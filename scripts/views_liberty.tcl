# Liberty view of the routed fts_top at one corner (VIEWS_CORNER) in the mode of VIEWS_SDC

foreach name {VIEWS_CORNER VIEWS_LIBRARY VIEWS_DB VIEWS_SDC VIEWS_SPEF VIEWS_TILE VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set corner $::env(VIEWS_CORNER)
set library_name $::env(VIEWS_LIBRARY)

# Libraries of the corner
# The memories are characterized at -55 C for the fast corner, the cells at
# -40 C. Both are the kit's fast views.
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set memory_corner slow_1p08V_125C }
  typ  { set cell_corner typ_1p20V_25C;   set memory_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
  default { error "VIEWS_CORNER is $corner, not slow, typ or fast" }
}
set libraries [list $cells/sg13g2_stdcell_$cell_corner.lib $::env(VIEWS_TILE)/fts_tile_$corner.lib]
foreach memory {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $memories/${memory}_$memory_corner.lib
}
foreach file [concat $libraries $::env(VIEWS_DB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF)] {
  if {![file exists $file]} { error "missing $file" }
}

# Design and constraints
foreach library $libraries { read_liberty $library }
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Parasitics
# Sign-off's extraction of this database at the corner. A warning means nets
# left without parasitics, which would make the view optimistic.
sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
set messages [sta::redirect_string_end]
set warnings [regexp -all -line -inline {^\[?WARNING.*$|^Warning.*$} $messages]
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 4] \n]
  error "[llength $warnings] warnings reading $::env(VIEWS_SPEF)"
}

# Timing view
# write_timing_model counts the source latency into every arc, so it is
# cleared. The tree's own insertion delay stays in the arcs.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "Insertion delay of $name in $library_name: [format %.3f [mean_clock_arrival $name]] ns"
}
file mkdir $::env(VIEWS_OUT)
set view $::env(VIEWS_OUT)/$library_name.lib
write_timing_model -library_name $library_name $view

# Clock insertion delays
# write_timing_model can give a clock port a latest rising insertion delay
# that is no register's: on the slow view of release 1.0.1 it wrote 1.319 ns
# for clk, the arrival at one tile's clock pin, where the latest register
# arrival is 2.406 ns (and its falling figure, 2.442 ns, is a register's).
# Each clock port's earliest and latest arrival at every register and macro
# clock pin of its clock is found here under the view's own conditions (no
# derate, no uncertainty), as the views' check finds it on the layout, and
# every clock tree path figure of the view that is more than 1 ps off is
# replaced, with a line saying so.
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
set insertion {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} { error "clock [get_name $clock] has [llength $sources] sources" }
  set port [get_full_name [lindex $sources 0]]
  set sinks [all_registers -clock_pins -clock $clock]
  if {![llength $sinks]} { error "clock [get_name $clock] reaches no register" }
  set fall_time [expr {[lindex [$clock waveform] 1] * 1e9}]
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
  dict set insertion $port min_clock_tree_path $early
  dict set insertion $port max_clock_tree_path $late
}

set stream [open $view]
set lines [split [read $stream] \n]
close $stream
set pin ""
set kind ""
set edge ""
set replaced 0
set seen {}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type : (\w+);} $line -> kind]} {
  } elseif {[regexp {cell_(rise|fall)\(} $line -> edge]} {
  } elseif {[dict exists $insertion $pin] && $kind in {min_clock_tree_path max_clock_tree_path}
            && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    set measured [dict get $insertion $pin $kind $edge]
    dict set seen "$pin $kind $edge" 1
    if {abs($measured - $value) > 0.001} {
      puts [format "Clock tree path of %s, %s %s in %s: the view had %.5f ns, the latest register and macro arrivals give %.5f ns; replaced" \
              $pin $kind $edge $library_name $value $measured]
      set line [format "%s%.5f%s" $head $measured $tail]
      incr replaced
    }
  }
  lappend out $line
}
foreach port [dict keys $insertion] {
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    foreach edge {rise fall} {
      if {![dict exists $seen "$port $kind $edge"]} { error "the view has no $kind $edge figure for $port" }
    }
  }
}
set stream [open $view w]
puts -nonewline $stream [join $out \n]
close $stream
puts "Clock tree path figures replaced in $library_name: $replaced"
puts "wrote $view"
