# A plain SDC read alone in a fresh session on the final netlist, against the flow SDC's figures
source [file join [file dirname [info script]] views_timing.tcl]

views_load
sta::redirect_string_begin
read_sdc $::env(VIEWS_SDC_OUT)
set messages [sta::redirect_string_end]
views_figures $::env(VIEWS_CHECK_FIGURES)

# Figures within 1 ps of the flow SDC's, and no message from reading
proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] key value
    dict set figures $key $value
  }
  close $file
  return $figures
}

set flow [read_figures $::env(VIEWS_FIGURES)]
set plain [read_figures $::env(VIEWS_CHECK_FIGURES)]
set failures {}
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    lappend failures "reading the SDC: $line"
  }
}
dict for {key value} $flow {
  if {![dict exists $plain $key]} {
    lappend failures "$key: $value with the flow SDC, missing with the plain one"
    continue
  }
  set other [dict get $plain $key]
  if {$value eq $other} {
    continue
  }
  if {[string is double -strict $value] && [string is double -strict $other] && "inf" ni [list $value $other]} {
    if {abs($value - $other) > 0.001} {
      lappend failures "$key: $value with the flow SDC, $other with the plain one"
    }
  } elseif {$value ne $other} {
    lappend failures "$key: $value with the flow SDC, $other with the plain one"
  }
}
dict for {key value} $plain {
  if {![dict exists $flow $key]} {
    lappend failures "$key: missing with the flow SDC, $value with the plain one"
  }
}

set mode_corner "$::env(VIEWS_MODE) $::env(VIEWS_CORNER)"
foreach key {worst_max worst_min total_max total_min} {
  puts [format "%-10s flow %9s  plain %9s" $key [dict get $flow $key] [expr {[dict exists $plain $key] ? [dict get $plain $key] : "-"}]]
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL  $failure"
  }
  puts "SDC FAIL $mode_corner: [llength $failures] differences in [dict size $flow] figures"
  exit 1
}
puts "SDC PASS $mode_corner: [dict size $flow] figures within 1 ps"
