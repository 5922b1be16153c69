# ============================================================================
# 6_finish.tcl    Fill, final checks and extracted timing
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/5_route.odb
set lib_corners $repair_corners
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $build_dir/6_finish_drc.rpt
set channel [open $build_dir/6_finish_drc.rpt r]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
puts "design rules: $drc_count violations"

set antenna_faults [check_antennas -report_file $build_dir/6_finish_antenna.rpt]

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/6_finish_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Written before extraction, which drops the patches of the router
write_db      $build_dir/6_finish.odb
write_def     $build_dir/6_finish.def
write_verilog $build_dir/6_finish.v

if {$drc_count > 0 || $antenna_faults > 0} {
  error "finished layout has $drc_count rule violations and $antenna_faults antenna faults"
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_finish.spef
read_spef  $build_dir/6_finish.spef

corner_summary 6_finish $repair_corners
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/6_finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/6_finish_hold.rpt
