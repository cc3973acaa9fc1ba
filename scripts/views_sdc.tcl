# Plain SDC of one mode at one corner, from the flow's SDC on the final database
source [file join [file dirname [info script]] views_timing.tcl]

# The hand-off is the sign-off's mode, in which the test controls are held.
unset -nocomplain ::env(FTS_FLOW)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set flow_sdc $::env(VIEWS_SDC_IN)
set helper $::env(VIEWS_SDC_HELPER)

views_load
set ::clock_tree_built 1
source $flow_sdc
views_figures $::env(VIEWS_FIGURES)

# Clock arrival at a port budget's reference pin
# OpenSTA counts a -max delay from the late arrival there and a -min delay
# from the early one, both on the clock's rising edge.
proc reference_latency {pin_name side} {
  set value [get_property [get_pins $pin_name] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

proc reference_words {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave no reference pin: the clock is not propagated"
  }
  lset words [expr {$at + 1}] [get_full_name [lindex $words [expr {$at + 1}]]]
  return $words
}

# Replay of the flow's SDC
# A second interpreter runs the SDC again with every command a stub that
# writes the command back with its objects as patterns and each port budget
# resolved to a number against the clock at the block's port.
set replay [interp create]
set lines {}

proc object_text {command args} {
  return "\[[list $command {*}$args]\]"
}

proc word_text {word} {
  if {[string index $word 0] eq "\["} {
    return $word
  }
  return [list $word]
}

proc emit {command args} {
  global lines
  lappend lines [join [concat [list $command] [lmap word $args { word_text $word }]] " "]
}

proc emit_port_delay {command args} {
  set reference ""
  set sides {}
  set kept {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -reference_pin { set reference [lindex $args [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -clock { lappend kept $word [lindex $args [incr index]] }
      default { lappend kept $word }
    }
  }
  if {$reference eq ""} {
    emit $command {*}$args
    return
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set objects [lindex $kept end]
  set delay [lindex $kept end-1]
  set flags [lrange $kept 0 end-2]
  foreach side $sides {
    set latency [reference_latency $reference $side]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $latency}]
    } else {
      set value [expr {$delay - $latency}]
    }
    emit $command {*}$flags -$side [format %.4f $value] $objects
  }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  $replay alias $command object_text $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
                 set_driving_cell set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
                 set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path} {
  $replay alias $command emit $command
}
foreach command {set_input_delay set_output_delay} {
  $replay alias $command emit_port_delay $command
}
$replay alias at_mean_arrival reference_words
$replay alias mean_clock_arrival mean_clock_arrival
$replay eval {rename source tcl_source}
$replay alias source apply {{helper path} {
  if {$path ne $helper} {
    error "the SDC sources $path, which the replay can't follow"
  }
}} $helper

# Commands at the outer level of the SDC, each with the comments above it.
# Comments are kept where the command below them writes something, and for
# an if, the comments of the branch that is taken.
proc replay_script {text} {
  global replay lines
  set comments {}
  set carried 0
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {[llength $comments]} {
          lappend comments ""
        }
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        if {$carried} {
          set comments {}
          set carried 0
        }
        lappend comments $trimmed
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set before [llength $lines]
    if {[regexp {^\s*if\s} $command]} {
      # The comments above an if explain its condition, and those of the
      # branch taken come with it.
      replay_if $command
      set comments {}
    } else {
      $replay eval $command
    }
    if {[llength $lines] > $before} {
      while {[llength $comments] && [lindex $comments end] eq ""} {
        set comments [lrange $comments 0 end-1]
      }
      if {$before > 0 && [llength $comments]} {
        set comments [linsert $comments 0 ""]
      }
      set lines [linsert $lines $before {*}$comments]
      set comments {}
      set carried 0
    } else {
      # A command that writes nothing (a variable) passes its comments on
      # to the next one, until a new comment block begins.
      set carried 1
    }
    set command ""
  }
  if {$command ne ""} {
    error "incomplete command at the end of the SDC"
  }
}

proc replay_if {command} {
  global replay
  set words [lrange $command 1 end]
  while {[llength $words]} {
    set condition [lindex $words 0]
    set body [lindex $words 1]
    set words [lrange $words 2 end]
    if {[$replay eval [list expr $condition]]} {
      replay_script $body
      return
    }
    if {[lindex $words 0] eq "elseif"} {
      set words [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "else"} {
      replay_script [lindex $words 1]
      return
    } elseif {[llength $words]} {
      error "unexpected words after if: $words"
    }
  }
}

set file [open $flow_sdc]
set text [read $file]
close $file
replay_script $text

# Plain SDC
set out [open $::env(VIEWS_SDC_OUT) w]
puts $out "# fts_top, $mode mode at the $corner corner, generated by scripts/views_sdc.tcl from $flow_sdc; do not edit"
puts $out "# Port delays count from the clock at the block's clock port, with the block's own tree propagated."
puts $out ""
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out "# Clock tree"
puts $out "# The port delays above count the block's own tree, so every clock must be propagated."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "plain SDC $::env(VIEWS_SDC_OUT): [llength $lines] lines"
