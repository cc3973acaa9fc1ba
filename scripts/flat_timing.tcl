# Flat timing of fts_top with its four tiles, one mode and corner a session
# Run from the project root: FLAT_MODE=func FLAT_CORNER=slow sta -no_splash -exit scripts/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting FLAT_MODE func]
set role [setting FLAT_CORNER slow]
set sdc [setting FLAT_SDC flow/fts_top/$mode.sdc]
set signoff [setting FLAT_SIGNOFF build/signoff]
set runs [dict create fts_top [setting FLAT_TOP_RUN fts_top] fts_tile fts_tile]
set views [setting FLAT_VIEWS build/checks/views]
set out [setting FLAT_OUT build/checks/flat_timing]
set label "$mode $role"
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Corners
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set memories [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $role {
  slow { set corner slow_1p08V_125C; set memory_corner slow_1p08V_125C }
  fast { set corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
  default { error "FLAT_CORNER is $role, not slow or fast" }
}
set libraries [list $platform/sg13g2_stdcell_$corner.lib]
foreach memory {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  lappend libraries $memories/${memory}_$memory_corner.lib
}

# Inputs of each level
# Sign-off's netlist and extracted parasitics where a whole run has written
# them from the level's newest database, else that database as exported by
# scripts/flat_timing_export.tcl.
proc level_inputs {level run corner role signoff views} {
  set signoff $signoff/$run
  set source $views/$level/source.txt
  set database ""
  if {[file exists $source]} {
    lassign [split [string trim [read [open $source]]] \n] database basis
  }
  set current [expr {$database eq "" || ![file exists $database] ||
    ([file exists $signoff/layout/final.v] && [file mtime $signoff/layout/final.v] >= [file mtime $database])}]
  if {$current && [file exists $signoff/layout/final.v] && [file exists $signoff/parasitics/$corner.spef]} {
    return [list $signoff/layout/final.v $signoff/parasitics/$corner.spef "sign-off's layout and extraction in $signoff" 1 0]
  }
  if {$database eq ""} {
    error "$level: no sign-off layout and parasitics under $signoff, and no exported database under $views/$level"
  }
  set tree [regexp {/[4-6]_[^/]*\.odb$} $database]
  set estimated [string match *estimated* $basis]
  return [list $views/$level/final.v $views/$level/$role.spef "[file tail $database], parasitics $basis" $tree $estimated]
}

set all_built 1
set estimated 0
set signed_off 1
foreach level {fts_top fts_tile} {
  lassign [level_inputs $level [dict get $runs $level] $corner $role $signoff $views] netlist($level) spef($level) origin tree estimate
  foreach file [list $netlist($level) $spef($level)] {
    if {![file exists $file]} { error "$level: missing $file" }
  }
  set all_built [expr {$all_built && $tree}]
  set estimated [expr {$estimated || $estimate}]
  set signed_off [expr {$signed_off && [string match sign-off* $origin]}]
  puts "flat timing $label: $level from $origin"
}
foreach file [concat $libraries $sdc] {
  if {![file exists $file]} { error "missing $file" }
}

# Design
foreach library $libraries { read_liberty $library }
read_verilog $netlist(fts_tile)
read_verilog $netlist(fts_top)
link_design -no_black_boxes fts_top
foreach tile $tiles {
  if {[get_cells -quiet $tile] eq ""} { error "fts_top has no instance $tile" }
}

# Parasitics
# Sign-off's files declare '|' as the divider, because the layout's names
# hold slashes. Read under an instance path, those names are found only with
# the netlist's own '/', so the declared divider is not taken. A warning
# while reading means parasitics left out, which fails the run.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  read_spef {*}$args $file
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^Warning.*$} $messages]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 2] \n]
    set clashes [llength [lsearch -all -regexp $warnings {pin \S+:\d+ not found}]]
    if {$clashes} {
      puts "$clashes of them are inner nodes of nets that share their name with an instance"
    }
    error "[llength $warnings] warnings reading $file $args"
  }
}
read_parasitics $spef(fts_top)
foreach tile $tiles {
  read_parasitics $spef(fts_tile) -path $tile
}

# Every loaded net must carry parasitics. Drivers of nothing, such as the
# tree builder's dummy loads, need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "[llength $bare] loaded nets without parasitics, first driven by [lindex $bare 0]"
}

# Constraints
# The top's SDC is read as sign-off reads it. Clocks are propagated once
# both levels have their trees, and stay ideal before.
unset -nocomplain ::env(FTS_FLOW)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built $all_built
set ::sta_recovery_removal_checks_enabled 1
read_sdc $sdc
if {$all_built} {
  set_propagated_clock [all_clocks]
  puts "flat timing $label: clocks propagated through both levels' trees"
} else {
  puts "flat timing $label: clocks ideal, because a level has no clock tree yet"
}

# The clock report reads the same session and stops here.
if {[info exists ::flat_load_only]} return

# Results
file mkdir $out
set failures {}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc judge {name result} {
  upvar failures failures label label
  if {![llength $result]} {
    lappend failures "$name: no path"
    puts [format "%-10s no path" $name]
    return
  }
  lassign $result slack from to
  puts [format "%-10s %8.3f ns  %s -> %s" $name $slack $from $to]
  if {$slack < 0} { lappend failures "$name: [format %.3f $slack] ns" }
}

foreach side {max min} name {setup hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "%-10s wns %8.3f ns  tns %10.3f ns" $name $wns $tns]
  if {$wns < 0} { lappend failures "$name: wns [format %.3f $wns] ns" }
}

# Tile to tile through the crossbar
# Every ordered pair of different tiles must have a path, and the worst one
# over all pairs is judged. A tile's path back into itself is structural only,
# since the crossbar refuses a loop, so it counts in the totals above alone.
foreach side {max min} name {"hop setup" "hop hold"} {
  set hop {}
  foreach from $tiles {
    foreach to $tiles {
      if {$from eq $to} continue
      set result [worst -through [get_pins $from/chain_out_*] -through [get_pins $to/chain_in_*] -path_delay $side]
      if {![llength $result]} {
        lappend failures "$name: no path from $from to $to"
        continue
      }
      if {![llength $hop] || [lindex $result 0] < [lindex $hop 0]} { set hop $result }
    }
  }
  judge $name $hop
}

# Memory clock lead
# The memories' clock leads the top's registers by the lead of each memory:
# the mean latency at the top's register clock pins less the latency at the
# memory's clock pins. Its window at this corner runs from the lead that the
# memory inputs' hold needs to the lead that the read data's capture allows,
# each found from the worst hold slack of its paths, since a lead longer by d
# adds d to the first and takes d from the second.
proc pin_latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
if {$all_built} {
  set register_latencies {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_tile* $name] || [string match */u_macro/* $name]} continue
    # Spare flops hold their clock pin low and have no arrival there.
    if {![llength [get_property $pin clocks]]} continue
    lappend register_latencies [pin_latency $pin]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
  set lows {}
  set highs {}
  set leads {}
  foreach memory [get_cells -hierarchical u_*mem*/u_macro] {
    set name [get_full_name $memory]
    set clocks [get_pins $name/*_CLK]
    set latencies [lmap pin $clocks { pin_latency $pin }]
    set lead [expr {$register_mean - [tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set inputs [get_pins $name/* -filter "direction == input"]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] *_CLK]
    set input_hold [worst -to [get_pins $inputs] -path_delay min]
    set read_hold [worst -through [get_pins $name/*_DOUT*] -path_delay min]
    if {![llength $input_hold] || ![llength $read_hold]} {
      lappend failures "memory lead: no hold path at $name"
      continue
    }
    set low [expr {$lead - [lindex $input_hold 0]}]
    set high [expr {$lead + [lindex $read_hold 0]}]
    lappend leads $lead
    lappend lows $low
    lappend highs $high
    puts [format "memory lead %-20s %6.3f ns, window %6.3f to %6.3f ns" [string map {/u_macro {}} $name] $lead $low $high]
    if {$lead < $low || $lead > $high} { lappend failures "memory lead of $name outside its window" }
  }
  if {[llength $leads]} {
    puts [format "memory lead %-20s %6.3f to %6.3f ns, window %6.3f to %6.3f ns" all \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
      [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs]]
  } else {
    lappend failures "memory lead: no memory found"
  }
}

# Reset release into the tiles
set tile_resets [get_pins -hierarchical u_tile*/rst_n]
judge "recovery" [worst -through $tile_resets -path_delay max]

# Where a mode removes the reset's hold check, as shift does for the raw
# reset, there is no removal path to judge.
set removal [worst -through $tile_resets -path_delay min]
if {[llength $removal]} {
  judge "removal" $removal
} else {
  puts [format "%-10s none in this mode" removal]
}

set report $out/$mode\_$role.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_checks -through [get_pins u_tile0/chain_out_*] -through [get_pins u_tile1/chain_in_*] -path_delay min_max -format full_clock_expanded >> $report
report_checks -through $tile_resets -path_delay min_max -format full_clock_expanded >> $report

if {$signed_off} {
  set basis "sign-off's netlists and parasitics"
} elseif {$estimated} {
  set basis "placed data with estimated parasitics, not final"
} else {
  set basis "the flow's routed databases, not sign-off's extraction"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $label ($basis): [join $failures {, }]"
  exit 1
}
puts "FLAT TIMING PASS $label ($basis)"
