# ============================================================================
# 4_cts.tcl    Clock trees, timing and hold repair
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/3_place.odb
set lib_corners $repair_corners
source flow/load.tcl
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the trunk runs, in place of the
# platform's average of all layers (51 ohm/um against 19)
set_wire_rc -clock -layer $clock_rc_layer

source flow/leaf_gates.tcl

# The register files stay on the register tree, so their ten clock pins are
# balanced with the flops rather than clocked early from a tree of their own.
# Gates whose registers are spread are copied by region, so that no gate
# needs a tree of its own below it.
clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -clone_clock_gates \
  -apply_ndr none

# A buffer beside each clock pin drives the net to the root buffer. A timing
# view carries the port net as one lumped load, so a long net from the pin
# to the root reads later in the view than in the block, and the top-level
# read-in holds the two within 3 ps. The buffer is common to every sink,
# so the tree's balance stays as built.
foreach clock {clk_core pclk} {
  set port_net [$block findNet $clock]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    error "$clock drives [llength $loads] cells, the root buffer alone expected"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] ${clock}_pin_buffer]
  set buffered [odb::dbNet_create $block ${clock}_pin]
  set root_input [lindex $loads 0]
  $root_input disconnect
  $root_input connect $buffered
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  $buffered setSigType CLOCK

  set box [lindex [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set low   [expr {round($core_bottom * $dbu)}]
  set high  [expr {round(($core_top - $row_height) * $dbu)}]
  $buffer setLocation $pin_x [expr {min(max($pin_y, $low), $high)}]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# Trunk nets drive only tree buffers and clock gates, no register or macro.
# They keep to the clock layers at double spacing. The width stays at the
# minimum, because the width tables of M5 to M7 hold no double width (M5
# goes from 0.024 to 0.120 um), and the router writes a rule of illegal
# width as a plain taper without its spacing.
create_ndr -name $trunk_rule -spacing [list $trunk_rule_layers *2]

set clock_nets [list [$block findNet clk_core] [$block findNet pclk] [$block findNet clk_core_pin] \
                  [$block findNet pclk_pin]]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend clock_nets [[$inst getFirstOutput] getNet]
  }
}
set trunk_nets 0
foreach net $clock_nets {
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets of [llength $clock_nets] clock nets under $trunk_rule"

report_cts -out_file $build_dir/4_cts_tree.rpt

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# The constraints are read again now that the tree is built
source flow/tree_timing.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
corner_summary 4_cts_tree $repair_corners

# Pins are not swapped, which also leaves the logic cones as synthesis
# built them, so that the routed netlist stays easy to prove equal
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement

estimate_parasitics -placement
corner_summary 4_cts $repair_corners

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build_dir/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/4_cts_hold.rpt

write_db      $build_dir/4_cts.odb
write_def     $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v
