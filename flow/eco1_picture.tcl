# ============================================================================
# eco1_picture.tcl    Picture of the region that ECO 1 changed
# ============================================================================

source flow/settings.tcl
set picture_def [flow_setting PICTURE_DEF    build/eco1/flow/final.def]
set picture_png [flow_setting PICTURE_PNG    runs/eco1_region.png]
set netlist_rpt [flow_setting ECO_NETLIST_RPT build/eco1/flow/eco1_netlist.rpt]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $picture_def

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------

# New registers keep the names of synthesis and are read from the netlist
# report. Every other new cell carries the prefix.
set registers {}
set channel [open $netlist_rpt r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^  (\S+)  DFF} $line -> name]} {
    lappend registers $name
  }
}
close $channel

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match eco1_* $name] && ![string match eco1_FILLER* $name])
      || [string map {\\ {}} $name] in $registers} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] == 0} {
  error "no cell of ECO 1 in $picture_def"
}

set left 1e9
set bottom 1e9
set right -1e9
set top -1e9
foreach inst $new_cells {
  set box [$inst getBBox]
  set left   [expr {min($left,   [$box xMin] / double($dbu))}]
  set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
  set right  [expr {max($right,  [$box xMax] / double($dbu))}]
  set top    [expr {max($top,    [$box yMax] / double($dbu))}]
}
set margin 3.0
set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
puts "eco picture: [llength $new_cells] cells in $area"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The new cells alone are drawn, highlighted, with the registers in a
# colour of their own. Other cells and wires are left out, since at this
# scale they hide the new cells.
proc draw_picture {} {
  global picture_png area new_cells registers
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach inst $new_cells {
    set name [$inst getName]
    set group [expr {[string map {\\ {}} $name] in $registers ? 1 : 0}]
    select -type Inst -name [string map {\\ * \[ * \] *} $name] -highlight $group
  }
  gui::clear_selections
  save_image -area $area -width 720 [file normalize $picture_png]
}

gui::show draw_picture false
