# Margins to the slew and load limits of one level, one mode and corner a session
# Run from the project root:
#   MARGIN_LEVEL=fts_top MARGIN_MODE=func MARGIN_CORNER=slow sta -no_splash -exit scripts/limit_margins.tcl
#
# Reads the level's netlist and extracted parasitics as sign-off wrote them
# (build/signoff/RUN/layout/final.v and parasitics/CORNER.spef, where RUN is
# MARGIN_RUN or else the level's name), the kit's
# Liberty of the corner, the tile's view of the corner at the top, and the
# level's SDC of the mode. Every pin with a slew or load limit is listed by
# its slack as a percentage of its limit, and the check fails when any pin
# lies within MARGIN_PERCENT of its limit. Fanout limits are whole numbers of
# loads and are not judged here.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting MARGIN_LEVEL fts_top]
set mode [setting MARGIN_MODE func]
set role [setting MARGIN_CORNER slow]
set margin [setting MARGIN_PERCENT 5]
set signoff [setting MARGIN_SIGNOFF build/signoff]/[setting MARGIN_RUN $level]
set tile_views [setting MARGIN_TILE_VIEWS build/fts_tile/results/ihp-sg13g2/fts_tile/base]
set sdc [setting MARGIN_SDC flow/$level/$mode.sdc]
set out [setting MARGIN_OUT build/checks/limit_margins]
set label "$level $mode $role"

switch $role {
  slow { set corner slow_1p08V_125C; set memory_corner slow_1p08V_125C }
  typ  { set corner typ_1p20V_25C;   set memory_corner typ_1p20V_25C }
  fast { set corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
  default { error "MARGIN_CORNER is $role, not slow, typ or fast" }
}
switch $level {
  fts_tile - fts_top {}
  default { error "MARGIN_LEVEL is $level, not fts_tile or fts_top" }
}

set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set memories [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/sg13g2_stdcell_$corner.lib]
if {$level eq "fts_top"} {
  foreach memory {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend libraries $memories/${memory}_$memory_corner.lib
  }
  lappend libraries $tile_views/fts_tile_$role.lib
}
set netlist $signoff/layout/final.v
set spef $signoff/parasitics/$corner.spef
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file exists $file]} { error "$label: missing $file" }
}
puts "limit margins $label: $netlist, $spef, $sdc"

foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $level

# The reader takes the divider that the file declares. A warning while
# reading means parasitics left out, which fails the run.
sta::redirect_string_begin
read_spef $spef
set messages [sta::redirect_string_end]
set warnings [regexp -all -line -inline {^Warning.*$} $messages]
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 2] \n]
  error "$label: [llength $warnings] warnings reading $spef"
}

# Every loaded net carries parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "$label: no parasitic annotation report"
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
  error "$label: [llength $bare] loaded nets without parasitics, first driven by [lindex $bare 0]"
}

# Constraints as sign-off reads them, with the trees built
unset -nocomplain ::env(FTS_FLOW)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every checked pin, worst first
# report_check_types lists, for each kind of limit, one line a pin: the pin,
# its limit, its value and its slack. A line that does not read so fails
# the run, and so does a kind with no pin at all.
set pin_count [llength [get_pins -hierarchical *]]
set failures {}
file mkdir $out
set table [open $out/${level}_${mode}_$role.tsv w]
puts $table "kind\tpin\tlimit\tvalue\tslack\tpercent"
foreach kind {slew capacitance} {
  sta::redirect_string_begin
  report_check_types -max_$kind -max_count [expr {$pin_count + 1}] -digits 6
  set lines [split [sta::redirect_string_end] \n]
  set rows {}
  set in_table 0
  foreach line $lines {
    set line [string trimright $line]
    if {$line eq "" || [string match "max $kind" $line] || [string match "Pin *" $line]} continue
    if {[regexp {^-+$} $line]} { set in_table 1; continue }
    if {!$in_table} { error "$label: unexpected line before the $kind table: $line" }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack status]} {
      error "$label: unparsed $kind line: $line"
    }
    if {![string is double -strict $limit] || $limit <= 0} {
      error "$label: $kind limit of $pin is $limit"
    }
    set percent [expr {100.0 * $slack / $limit}]
    lappend rows [list $percent $pin $limit $value $slack]
  }
  if {![llength $rows]} {
    error "$label: no pin with a $kind limit"
  }
  set rows [lsort -real -index 0 $rows]
  set under {}
  foreach row $rows {
    lassign $row percent pin limit value slack
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.2f" $kind $pin $limit $value $slack $percent]
    if {$percent < $margin} { lappend under $row }
  }
  lassign [lindex $rows 0] percent pin limit value slack
  set unit [expr {$kind eq "slew" ? "ns" : "pF"}]
  puts [format "%-12s %6d pins, least slack %6.2f%% of the limit: %s %.4f %s (at most %.4f)" \
          $kind [llength $rows] $percent $pin $value $unit $limit]
  foreach row [lrange $under 0 9] {
    lassign $row percent pin limit value slack
    puts [format "  within %s%%: %s %.4f %s of %.4f (%.2f%%)" $margin $pin $value $unit $limit $percent]
  }
  if {[llength $under]} {
    lappend failures "$kind: [llength $under] pins within $margin% of their limits"
  }
}
close $table

if {[llength $failures]} {
  puts "LIMIT MARGINS FAIL $label: [join $failures {; }]"
  exit 1
}
puts "LIMIT MARGINS PASS $label: every pin at least $margin% inside its slew and load limits"
