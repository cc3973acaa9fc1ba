# A hand-off SPEF read onto the hand-off netlist: every loaded net annotated, every name found
source [file join [file dirname [info script]] views_timing.tcl]

set spef $::env(VIEWS_SPEF)
set design [string trim [lindex [exec grep -m1 {^\*DESIGN} $spef] 1] \"]
set failures {}
if {$design ne $::env(VIEWS_DESIGN)} {
  lappend failures "the SPEF is of $design, the netlist of $::env(VIEWS_DESIGN)"
}

sta::redirect_string_begin
views_load
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string match *Warning* $line] && ![string match *1212* $line] || [string match *Error* $line]} {
    lappend failures "reading: $line"
  }
}

# Drivers left without parasitics are allowed only where nothing is loaded,
# such as the tree's dummy loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unloaded 0
foreach line [split $report \n] {
  set name [lindex $line 0]
  if {$name eq "" || $name eq "Found"} {
    continue
  }
  set loads {}
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
  } else {
    set loads [list $name]
  }
  if {[llength $loads]} {
    lappend failures "net of $name has [llength $loads] loads and no parasitics"
  } else {
    incr unloaded
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "SPEF FAIL $spef: [llength $failures] faults"
  exit 1
}
puts "SPEF PASS $spef: $design, every loaded net annotated ($unloaded drivers without loads)"
