# ============================================================================
# readin_shift.tcl    Shift-mode timing of the test top
# ============================================================================

source flow/settings.tcl
source flow/readin_settings.tcl

set_thread_count $readin_threads
set check_name  "READIN SHIFT CHECK"
set shift_corners [dict get $mode_corners shift]
set top_design  ${design}_readin
set top_verilog $readin_dir/$top_design.v

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The top netlist is the one that the functional read-in wrote from the
# abstract, so both modes time the same four instances
set views [list $block_lef $top_verilog [timer_constraints shift] [figure_file shift]]
foreach corner $shift_corners {
  lappend views [liberty_view shift $corner] [format $insertion_record shift $corner]
}
set missing {}
foreach view $views {
  if {![file exists $view]} {
    lappend missing $view
  }
}
verdict views [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $views] files of the shift mode"}]
if {[llength $missing]} {
  finish
}

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $block_lef

define_corners {*}$shift_corners
foreach corner $shift_corners {
  set code [dict get $corner_libraries $corner]
  read_liberty -corner $corner [liberty_view shift $corner]
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
}

source [figure_file shift]

# ----------------------------------------------------------------------------
# Pins of the shift views
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set pin_differences {}
set cells [get_lib_cells */$design]
if {[llength $cells] != [llength $shift_corners]} {
  lappend pin_differences "[llength $cells] Liberty cells named $design, [llength $shift_corners] expected"
}
foreach cell $cells {
  set pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    dict set pins [get_property $port name] [get_property $port direction]
  }
  set name [get_full_name $cell]
  foreach pin [lsort [dict keys $lef_pins]] {
    if {![dict exists $pins $pin]} {
      lappend pin_differences "$pin missing in $name"
    } elseif {[dict get $pins $pin] ne [dict get $lef_pins $pin]} {
      lappend pin_differences "$pin is [dict get $pins $pin] in $name, [dict get $lef_pins $pin] in the LEF"
    }
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $lef_pins $pin]} {
      lappend pin_differences "$pin only in $name"
    }
  }
}
verdict pin_lists [expr {[llength $pin_differences] == 0}] \
  [expr {[llength $pin_differences] ? [join [lrange $pin_differences 0 5] {; }] \
     : "[dict size $lef_pins] signal pins agree in the LEF and [llength $cells] shift Liberty views"}]
if {[llength $pin_differences]} {
  finish
}

read_verilog $top_verilog
link_design $top_design

# ----------------------------------------------------------------------------
# Timing through the shift models, top wires ideal
# ----------------------------------------------------------------------------

if {![constrain_instances shift]} {
  finish
}

lassign [compare_clock_model $shift_corners] clock_differences clock_table worst_clock
verdict clock_model [expr {[llength $clock_differences] == 0}] \
  [expr {[llength $clock_differences] ? [join [lrange $clock_differences 0 3] {; }] \
     : [format "clock tree paths of the shift views give the block's register arrivals within %.1f ps (limit %.1f)" \
          $worst_clock $clock_tolerance]}]

lassign [compare_clock_record shift $shift_corners] record_differences record_table
verdict clock_record [expr {[llength $record_differences] == 0}] \
  [expr {[llength $record_differences] ? [join $record_differences {; }] \
     : "clk_core insertion in shift equals the hand-off clock reports at [llength $shift_corners] corners"}]

lassign [compare_budgets $shift_corners] budget_differences budget_table worst_budget
verdict budgets [expr {[llength $budget_differences] == 0}] \
  [expr {[llength $budget_differences] ? "[llength $budget_differences] port slacks differ: [join [lrange $budget_differences 0 3] {; }]" \
     : [format "%d scan ports of %d instances give the block's slack less its reconvergence credit within %.1f ps (limit %.1f)" \
          [dict size $budgets] [llength $instance_names] $worst_budget $budget_tolerance]}]
write_sdc $readin_dir/${top_design}_shift.sdc

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-8s %-9s %9s %9s %9s %9s %9s %9s" clock corner pin \
  "model_e" "model_l" "top_e" "top_l" "block_e" "block_l"]
foreach row $clock_table {
  puts [format "%-6s %-8s %-9s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" clock {*}$row]
}
puts [format "%-6s %-8s %9s %9s" record corner recorded views]
foreach row $record_table {
  puts [format "%-6s %-8s %9.1f %9.1f" record {*}$row]
}
puts [format "%-6s %-8s %-9s %9s %9s %9s %9s %9s %9s" budget corner group \
  "top_s" "top_h" "block_s" "credit" "block_h" "credit"]
foreach row $budget_table {
  puts [format "%-6s %-8s %-9s %9s %9s %9s %9s %9s %9s" budget {*}[lrange $row 0 1] \
    {*}[lmap value [lrange $row 2 end] {figure $value}]]
}

finish
