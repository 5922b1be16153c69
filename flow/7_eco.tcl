# ============================================================================
# 7_eco.tcl    Timing ECO on the routed layout, final database
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/6_finish.odb
set lib_corners $repair_corners
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing.tcl

read_spef $build_dir/6_finish.spef

set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps on extracted wires" $setup_worst $hold_worst]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Runs only where setup fails or hold comes within the ECO margin
if {$setup_worst < 0 || $hold_worst < $eco_hold_margin} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }

  remove_fillers
  global_route -start_incremental

  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement

  # The wires of every net at a new, resized or moved cell are taken out and
  # routed again
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets routed again"

  global_route -end_incremental -congestion_report_file $build_dir/7_eco_congestion.rpt
  detailed_route \
    -output_drc      $build_dir/7_eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose         1

  filler_placement $fill_cells
  global_connect
  check_placement
} else {
  puts "eco: nothing to repair"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $build_dir/7_eco_drc.rpt
set channel [open $build_dir/7_eco_drc.rpt r]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
puts "design rules: $drc_count violations"

set antenna_faults [check_antennas -report_file $build_dir/7_eco_antenna.rpt]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Written before extraction, which drops the patches of the router
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

if {$drc_count > 0 || $antenna_faults > 0} {
  error "final layout has $drc_count rule violations and $antenna_faults antenna faults"
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

corner_summary 7_eco $repair_corners
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/7_eco_hold.rpt
