# ============================================================================
# 5_route.tcl    Global route, repair, antennas and detailed route
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/4_cts.odb
set lib_corners $repair_corners
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage here, before detailed routing
global_route -congestion_report_file $build_dir/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
corner_summary 5_grt $repair_corners

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Only the nets that repair touches are routed again. Setup is repaired
# only where it misses the margin, because a repair of met paths resizes
# thousands of cells and rebuilds logic cones.
global_route -start_incremental

repair_design
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement

global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
corner_summary 5_grt_repair $repair_corners

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_faults [check_antennas -report_file $build_dir/5_route_antenna.rpt]
if {$antenna_faults > 0} {
  repair_antennas
  check_placement
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc            $build_dir/5_route_drc.rpt \
  -droute_end_iter       $route_iterations \
  -verbose               1

set drc_count [detailed_route_num_drvs]
puts "detailed route: $drc_count violations"

set antenna_faults [check_antennas -report_file $build_dir/5_route_antenna.rpt]
puts "antennas: $antenna_faults violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      $build_dir/5_route.odb
write_def     $build_dir/5_route.def
write_verilog $build_dir/5_route.v

if {$drc_count > 0 || $antenna_faults > 0} {
  error "routing left $drc_count violations and $antenna_faults antenna faults"
}
