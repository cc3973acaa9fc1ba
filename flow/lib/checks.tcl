# Design checks that stop the flow

# Timing setup: unconstrained endpoints, unclocked registers, loops and the
# rest of check_setup must all be clean.
proc check_timing_setup {} {
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
    -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]

  # Spare flops have their clock pin tied low, so the check for unclocked
  # registers lists them. It runs on its own and passes over them.
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set lines [split [string trim [sta::redirect_string_end]] "\n"]
  if {[llength $lines]} {
    if {![regexp {There (?:is|are) (\d+) unclocked} [lindex $lines 0] -> count]
        || $count != [llength $lines] - 1} {
      error "check_timing_setup: unread check_setup output: [lindex $lines 0]"
    }
    set unclocked [lmap line [lrange $lines 1 end] {
      set pin [string trim $line]
      if {[regexp {^spare_\d\d_[^/]+/CLK$} $pin]} continue
      set pin
    }]
    if {[llength $unclocked]} {
      append text "\n[llength $unclocked] unclocked register/latch pins\n  [join $unclocked "\n  "]"
    }
  }
  set text [string trim $text]
  if {$text ne ""} {
    puts $text
    error "check_timing_setup: check_setup is not clean"
  }
}

# Every supply pin of every cell is on a supply net.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "check_supplies: [llength $open] supply pins unconnected, [lindex $open 0] first"
  }
}

# Macros lie inside the core, on the manufacturing grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "check_macros: $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check_macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "check_macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "check_macros: $name overlaps [$other getName]"
      }
    }
  }
}

proc check_design_setup {} {
  check_timing_setup
  check_supplies
  check_macros
}
