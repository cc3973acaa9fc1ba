# Verilog of a final database, with and without supply pins
read_db $::env(VIEWS_ODB)

# Fill and other cells without a signal pin stay in the powered netlist only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
write_verilog -include_pwr_gnd $::env(VIEWS_POWERED)
puts "[[ord::get_db_block] getName] written without [llength $physical] physical masters"
