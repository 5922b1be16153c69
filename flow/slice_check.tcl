# ============================================================================
# slice_check.tcl    Compare planned and current slice sites
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $build_dir/slice_plan.tsv r]
gets $channel
set rows {}
set moved 0
set missing 0
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name group bit planned_x planned_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend rows [format "%-60s %-28s %3s %9.3f %9.3f %9s %9s %7s  missing" \
      $name $group $bit $planned_x $planned_y - - -]
    incr missing
    continue
  }
  set origin [$inst getOrigin]
  set final_x [ord::dbu_to_microns [lindex $origin 0]]
  set final_y [ord::dbu_to_microns [lindex $origin 1]]
  set distance [expr {hypot($final_x - $planned_x, $final_y - $planned_y)}]
  set verdict ok
  if {$distance > $slice_tolerance} {
    set verdict moved
    incr moved
  }
  lappend rows [format "%-60s %-28s %3s %9.3f %9.3f %9.3f %9.3f %7.3f  %s" \
    $name $group $bit $planned_x $planned_y $final_x $final_y $distance $verdict]
}
close $channel

if {![info exists slice_report]} {
  set slice_report $build_dir/slice.rpt
}
set report [open $slice_report w]
puts $report [format "%-60s %-28s %3s %9s %9s %9s %9s %7s  %s" \
  register group bit plan_x plan_y final_x final_y delta verdict]
puts $report [join $rows "\n"]
puts $report ""
puts $report "[llength $rows] registers, $moved moved over $slice_tolerance um, $missing missing"
close $report
puts "slice check: [llength $rows] registers, $moved moved, $missing missing"
if {$moved + $missing > 0} {
  error "slice check failed: $moved moved, $missing missing"
}
