# ============================================================================
# 2_gplace.tcl    Global placement and scan stitching
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/1_spares.odb
source flow/load.tcl
source flow/kept_nets.tcl
hold_kept_nets 1

# ----------------------------------------------------------------------------
# First placement, for the chain order
# ----------------------------------------------------------------------------

global_placement -density $place_density -random_seed $place_seed

source flow/scan_stitch.tcl

# Every port that switches meets a buffer first, which sign-off asks for.
# They go in once the chains reach the scan ports and before timing-driven
# placement, whose buffers on a port net would be taken for port buffers.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Repair buffers stay where they were made, some on macro pins, until the
# cells are legalized; the floorplan check reads this database
detailed_placement

estimate_parasitics -placement
report_wns
report_tns
report_design_area

write_db      $build_dir/2_gplace.odb
write_def     $build_dir/2_gplace.def
write_verilog $build_dir/2_gplace.v
