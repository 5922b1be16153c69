# ============================================================================
# 3_place.tcl    Design repair, bit slices and detailed placement
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/2_gplace.odb
source flow/load.tcl
source flow/kept_nets.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Bit slices
# ----------------------------------------------------------------------------

# The slices are fixed first, then the logic around them is placed again
source flow/slice.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Setup is repaired on ideal clocks here already, so that the placement
# that the tree is built on is within reach of the period
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

hold_kept_nets 0

write_db      $build_dir/3_place.odb
write_def     $build_dir/3_place.def
write_verilog $build_dir/3_place.v

source flow/slice_check.tcl

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build_dir/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/3_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_wns
report_tns

global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_place_congestion.rpt
