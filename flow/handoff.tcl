# ============================================================================
# handoff.tcl    Abstract, timing views, netlist and parasitics
# ============================================================================

source flow/settings.tcl
set handoff_dir [flow_setting HANDOFF_DIR build/handoff]
set corner      [flow_setting HANDOFF_CORNER slow]

# One corner a session, because a model written with several corners
# loaded can take the clock-to-output delay of another corner
set stage_input $build_dir/final.odb
set lib_corners [list $corner]
source flow/load.tcl

# The views hold the functional mode alone, so the constraints are read
# again as they stand behind the tree, without the shift budgets of the flow
set ::clock_tree_built 1
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/${design}_${corner}.spef
read_spef  $handoff_dir/${design}_${corner}.spef

write_timing_model -library_name ${design}_${corner} $handoff_dir/${design}_${corner}.lib

# ----------------------------------------------------------------------------
# Views common to all corners
# ----------------------------------------------------------------------------

if {$corner eq [lindex $repair_corners 0]} {
  write_abstract_lef $handoff_dir/$design.lef
  write_verilog      $handoff_dir/$design.v
  write_sdc          $handoff_dir/$design.sdc
}
