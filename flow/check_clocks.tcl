# ============================================================================
# check_clocks.tcl    clk_core insertion delay and skew on the final layout
# ============================================================================

source flow/settings.tcl
set mode            [flow_setting CHECK_MODE func]
set check_def       [flow_setting CLOCK_DEF  $build_dir/final.def]
set check_spef      [flow_setting CLOCK_SPEF $build_dir/final.spef]
set insertion_max   [flow_setting CLOCK_INSERTION_LIMIT $insertion_limit]
set skew_max        [flow_setting CLOCK_SKEW_LIMIT $skew_limit]
set mode_sdc        [dict create \
  func  [flow_setting SDC_FUNC  constraints/func.sdc] \
  shift [flow_setting SDC_SHIFT constraints/shift.sdc]]

set lib_corners {slow typical fast}
source flow/libraries.tcl
read_def  $check_def
read_spef $check_spef

set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Every flop behind the tree, gated or not, and both clock pins of every
# register file. The clock gates themselves are branch points, not sinks.
set sink_names {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sink_names [get_full_name $pin]
  }
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend sink_names "[$inst getName]/[[$iterm getMTerm] getName]"
      incr macro_pins
    }
  }
}
set sinks {}
foreach name [lsort -unique $sink_names] {
  lappend sinks [get_pins $name]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# The arrival of the rising edge at a pin, midway between its early and
# late values, which carry the derates of the constraints
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set failures 0
puts [format "%-6s %-7s %8s %8s %8s %8s %7s  %s" \
  mode corner insertion limit skew limit pins verdict]
foreach corner $lib_corners {
  set times {}
  set unclocked 0
  foreach pin $sinks {
    set time [arrival $pin $corner]
    if {$time eq ""} {
      incr unclocked
    } else {
      lappend times $time
    }
  }
  set code [dict get $corner_libraries $corner]
  if {[llength $times] == 0} {
    puts [format "%-6s %-7s %8s %8s %8s %8s %7d  FAIL (no clock reaches a pin)" \
      $mode $code - $insertion_max - $skew_max 0]
    incr failures
    continue
  }
  set insertion [tcl::mathfunc::max {*}$times]
  set skew      [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
  set verdict PASS
  if {$insertion > $insertion_max || $skew > $skew_max || $unclocked > 0} {
    set verdict FAIL
    incr failures
  }
  if {$unclocked > 0} {
    append verdict " ($unclocked pins unclocked)"
  }
  puts [format "%-6s %-7s %8.1f %8.1f %8.1f %8.1f %7d  %s" \
    $mode $code $insertion $insertion_max $skew $skew_max [llength $times] $verdict]
}

puts ""
if {$failures > 0} {
  puts "CLOCK CHECK FAILED: $mode, $failures corners over a limit on $check_def"
  exit 1
}
puts "CLOCK CHECK PASSED: $mode, [llength $sinks] clock pins, $macro_pins on register files"
