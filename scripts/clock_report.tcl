# Clock insertion delay and skew of fts_top with its tiles, from the flat session
# Run from the project root: FLAT_MODE=func FLAT_CORNER=slow sta -no_splash -exit scripts/clock_report.tcl

# Clock-path transition limits are recorded as the SDC sets them.
set clock_slew_limits {}
rename ::set_max_transition {}
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -regexp $args {^-}]
    set limit [lindex $values 0]
    foreach clock [lindex $values 1] {
      set name [get_name $clock]
      if {![dict exists $::clock_slew_limits $name] || $limit < [dict get $::clock_slew_limits $name]} {
        dict set ::clock_slew_limits $name $limit
      }
    }
  }
  uplevel 1 [list ::sta::set_max_transition {*}$args]
}

set flat_load_only 1
source scripts/flat_timing.tcl

if {!$all_built} {
  puts "CLOCK REPORT FAIL $label: a level has no clock tree yet, so there is no insertion delay or skew to report"
  exit 1
}

# Arrivals
# A register's latency is the midpoint of its early and late arrival, as for
# the port budgets. Registers group by tile, the memories and the top's own.
proc group_of {pin} {
  if {[regexp {^(u_tile\d+)/} [get_full_name $pin] -> tile]} { return $tile }
  if {[string match RM_IHPSG13* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} { return memories }
  return top
}

proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set latencies {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend latencies [get_name $clock] [group_of $pin] [latency $pin]
  }
}
if {![dict size $latencies]} {
  puts "CLOCK REPORT FAIL $label: no register reached by a clock"
  exit 1
}

proc row {name values {note ""}} {
  set sum [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "  %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $name [llength $values] $low \
    [expr {$sum / [llength $values]}] $high [expr {$high - $low}] $note]
}

dict for {clock pairs} $latencies {
  puts "clock $clock, $label: latency at register clock pins (ns)"
  puts [format "  %-9s %6s %8s %8s %8s %8s" group pins min mean max skew]
  set groups {}
  foreach {group value} $pairs { dict lappend groups $group $value }
  foreach group [lsort [dict keys $groups]] {
    set note ""
    if {[string match u_tile* $group]} {
      set boundary [lindex [get_pins -of_objects [get_nets $group/clk] -filter "direction == input"] 0]
      set note [format "top tree to %s/clk %.3f" $group [latency $boundary]]
    }
    row $group [dict get $groups $group] $note
  }
  row all [lmap {group value} $pairs { set value }]
}

# Spread of the compute clock at the slow corner
# The top's registers must arrive within FLAT_SPREAD_MAX of each other, and
# every tile register within FLAT_SPREAD_MAX of the top's mean.
set spread_max [setting FLAT_SPREAD_MAX 0.35]
set spread_failures {}
if {[dict exists $latencies clk]} {
  set top {}
  set tiles {}
  foreach {group value} [dict get $latencies clk] {
    if {$group eq "top"} { lappend top $value }
    if {[string match u_tile* $group]} { lappend tiles $value }
  }
  if {![llength $top] || ![llength $tiles]} {
    lappend spread_failures "no top or tile registers on clk"
  } else {
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set top_spread [expr {[tcl::mathfunc::max {*}$top] - [tcl::mathfunc::min {*}$top]}]
    set tile_low [expr {[tcl::mathfunc::min {*}$tiles] - $top_mean}]
    set tile_high [expr {[tcl::mathfunc::max {*}$tiles] - $top_mean}]
    puts [format "clock clk, %s: top registers spread %.3f ns, tile registers %+.3f to %+.3f ns from the top's mean" \
      $label $top_spread $tile_low $tile_high]
    if {$role eq "slow"} {
      if {$top_spread > $spread_max} {
        lappend spread_failures [format "top registers spread %.3f ns, over %.2f ns" $top_spread $spread_max]
      }
      if {-$tile_low > $spread_max || $tile_high > $spread_max} {
        lappend spread_failures [format "tile registers outside %.2f ns of the top's mean" $spread_max]
      }
    }
  }
} else {
  lappend spread_failures "no register on clk"
}

file mkdir $out
report_clock_skew -setup > $out/clock_$mode\_$role.rpt
report_clock_skew -hold >> $out/clock_$mode\_$role.rpt
report_clock_latency >> $out/clock_$mode\_$role.rpt

if {[llength $spread_failures]} {
  puts "CLOCK REPORT FAIL $label: [join $spread_failures {; }]"
  exit 1
}

# Clock-tree slew
if {![dict size $clock_slew_limits]} {
  puts "CLOCK REPORT PASS $label: no SDC sets set_max_transition -clock_path, so clock slew is not judged"
  exit 0
}
set over {}
set worst {}
# A pin filter on is_clock crashes this timer, so every pin is asked in turn.
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} continue
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $clock_slew_limits $name]} continue
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew [get_full_name $pin]]
    }
    if {$slew > [dict get $clock_slew_limits $name]} { lappend over [format "%s %.3f ns" [get_full_name $pin] $slew] }
  }
}
dict for {name limit} $clock_slew_limits {
  if {![dict exists $worst $name]} {
    lappend over "$name reaches no pin"
    continue
  }
  lassign [dict get $worst $name] slew pin
  puts [format "clock %s slew: worst %.3f ns at %s, limit %.3f ns" $name $slew $pin $limit]
}
if {[llength $over]} {
  puts "[llength $over] clock pins over their limit, first [lrange $over 0 4]"
  puts "CLOCK REPORT FAIL $label: clock slew over the SDC's limit"
  exit 1
}
puts "CLOCK REPORT PASS $label"
