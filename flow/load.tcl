# ============================================================================
# load.tcl    Open the design of the previous stage
# ============================================================================

set_thread_count $thread_count
source flow/libraries.tcl

if {[string match *.odb $stage_input]} {
  read_db $stage_input
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $stage_input
  link_design $design
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source flow/tree_timing.tcl
} else {
  read_sdc $sdc_func
}
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
if {[llength $repair_dont_use]} {
  set_dont_use $repair_dont_use
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
