# Timing figures of one mode and corner, shared by the plain SDC's writer and its check

# Design, Liberty and parasitics
proc views_load {} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(VIEWS_ODB)]} {
    read_db $::env(VIEWS_ODB)
  } else {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(VIEWS_DESIGN)
  }
  read_spef $::env(VIEWS_SPEF)
}

# Worst and total slack, and the worst slack through every port
proc views_figures {path} {
  set out [open $path w]
  foreach side {max min} {
    puts $out "worst_$side\t[format %.4f [worst_slack -$side]]"
    puts $out "total_$side\t[format %.4f [total_negative_slack -$side]]"
  }
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    if {[get_full_name $port] in {VDD VSS}} {
      continue
    }
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack]} {
        set slack [format %.4f $slack]
      }
      puts $out "[get_full_name $port]/$side\t$slack"
    }
  }
  close $out
}
