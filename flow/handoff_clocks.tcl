# ============================================================================
# handoff_clocks.tcl    clk_core insertion delay and skew of one corner
# ============================================================================

source flow/settings.tcl
set handoff_dir   [flow_setting HANDOFF_DIR build/handoff]
set corner        [flow_setting HANDOFF_CORNER slow]
set mode          [flow_setting HANDOFF_MODE func]
set insertion_max [flow_setting CLOCK_INSERTION_LIMIT $insertion_limit]
set skew_max      [flow_setting CLOCK_SKEW_LIMIT $skew_limit]
set mode_sdc      $handoff_dir/${design}_${mode}.sdc
set spef_file     $handoff_dir/${design}_${corner}.spef
set report_file   $handoff_dir/clk_core_${mode}_${corner}.rpt

# One corner a session, as for the timing views
set lib_corners [list $corner]
source flow/libraries.tcl
read_db   $build_dir/final.odb
read_spef $spef_file

set ::clock_tree_built 1
read_sdc $mode_sdc

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Every flop behind the tree and both clock pins of every register file, as
# the flow's clock check counts them. Clock gates are branch points.
set sink_names {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sink_names [get_full_name $pin]
  }
}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend macro_names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The arrival of the rising edge, midway between its early and late values,
# which carry the derates of the constraints
proc arrival {name} {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set times {}
set unclocked {}
foreach name [lsort -unique [concat $sink_names $macro_names]] {
  set time [arrival $name]
  if {$time eq ""} {
    lappend unclocked $name
  } else {
    lappend times [list $time $name]
  }
}
set macro_times {}
foreach name $macro_names {
  set time [arrival $name]
  if {$time ne ""} {
    lappend macro_times [list $time $name]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set code [dict get $corner_libraries $corner]
set lines [list \
  "clk_core insertion delay and skew" \
  "" \
  [format "%-18s %s" design $design] \
  [format "%-18s %s (%s)" mode $mode [file tail $mode_sdc]] \
  [format "%-18s %s (%s)" corner $code $corner] \
  [format "%-18s %s" parasitics [file tail $spef_file]] \
  [format "%-18s %s" method "rising-edge arrival at each clock pin, midway between early and late"] \
  ""]

set verdict PASS
if {[llength $times] == 0} {
  set verdict "FAIL (no clock reaches a pin)"
  lappend lines [format "%-18s %d" "clock pins" 0]
} else {
  set sorted    [lsort -real -index 0 $times]
  lassign [lindex $sorted end] insertion latest
  lassign [lindex $sorted 0] earliest first
  set skew [expr {$insertion - $earliest}]
  lappend lines \
    [format "%-18s %8s %8s  %s" "" ps limit pin] \
    [format "%-18s %8.1f %8.1f  %s" "insertion delay" $insertion $insertion_max $latest] \
    [format "%-18s %8.1f %8s  %s" earliest $earliest "" $first] \
    [format "%-18s %8.1f %8.1f" skew $skew $skew_max]
  if {[llength $macro_times] > 0} {
    set sorted [lsort -real -index 0 $macro_times]
    lappend lines \
      [format "%-18s %8.1f %8s  %s" "register file max" [lindex $sorted end 0] "" [lindex $sorted end 1]] \
      [format "%-18s %8.1f %8s  %s" "register file min" [lindex $sorted 0 0] "" [lindex $sorted 0 1]]
  }
  lappend lines "" [format "%-18s %d, %d of them on register files, %d unclocked" \
    "clock pins" [llength $times] [llength $macro_times] [llength $unclocked]]
  if {$insertion > $insertion_max || $skew > $skew_max} {
    set verdict FAIL
  }
}
if {[llength $unclocked] > 0} {
  set verdict "FAIL ([llength $unclocked] pins unclocked, such as [lindex $unclocked 0])"
}
if {[llength $macro_times] != [llength $macro_names] || [llength $macro_names] == 0} {
  set verdict "FAIL (register-file clock pins not all reached)"
}
lappend lines [format "%-18s %s" verdict $verdict]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$verdict ne "PASS"} {
  exit 1
}
