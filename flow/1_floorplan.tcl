# ============================================================================
# 1_floorplan.tcl    Outline, pins, macros, taps, power grid and scan flops
# ============================================================================

source flow/settings.tcl
set stage_input $netlist
source flow/load.tcl

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spreads ports evenly over a span of one edge, in the order given, on the
# 0.048 um tracks of M4 and M5
proc place_edge_pins {ports edge span} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  lassign $span first last
  set first [expr {$first * $length}]
  set last  [expr {$last * $length}]
  set count [llength $ports]
  set step  [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
    }
    set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set west_pins [concat s_axis_tvalid s_axis_tuser [bus s_axis_tdata*]]
set east_pins [concat [bus m_axis_tdata*] m_axis_tvalid m_axis_tuser]
set north_pins [concat \
  pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr*] \
  [bus apb_pwdata*] [bus apb_prdata*] apb_pready apb_pslverr irq \
  scan_en [bus scan_in*] [bus scan_out*]]
set south_pins {clk_core rst_core_n}

place_edge_pins $west_pins  west  $west_span
place_edge_pins $east_pins  east  $east_span
place_edge_pins $north_pins north $north_span

# The clock enters exactly at the south midpoint, the reset 2 um east of it
place_edge_pins $south_pins south [list 0.5 [expr {0.5 + 2.0 / $die_width}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return $found
}

# Every macro is centred on a VDD-VSS pair of M9 straps, so that both nets
# cross all of its M4 supply stripes. The strap grid is anchored on the
# covariance column, and the other macros move to the nearest pair.
proc pair_centre_near {x} {
  global m9_width m9_spacing m9_pitch m9_offset core_left
  set first [expr {$core_left + $m9_offset + ($m9_width + $m9_spacing) / 2.0}]
  return [expr {$first + round(($x - $first) / $m9_pitch) * $m9_pitch}]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set cov_mem0 [find_macro fakeregfile_64x64 *u_cov_mem0*]
set cov_mem1 [find_macro fakeregfile_64x64 *u_cov_mem1*]
set inv_mem0 [find_macro fakeregfile_32x46 *u_inv_mem0*]
set inv_mem1 [find_macro fakeregfile_32x46 *u_inv_mem1*]
set wgt_mem  [find_macro fakeregfile_32x46 *u_wgt_mem*]

set cov_width  [ord::dbu_to_microns [[$cov_mem0 getMaster] getWidth]]
set cov_height [ord::dbu_to_microns [[$cov_mem0 getMaster] getHeight]]
set bank_width  [ord::dbu_to_microns [[$inv_mem0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$inv_mem0 getMaster] getHeight]]

# Covariance pair: one column in the north-west corner, pins facing east
set cov_centre [expr {$core_left + $cov_inset + $cov_width / 2}]
set m9_offset  [expr {fmod($cov_centre - $core_left - ($m9_width + $m9_spacing) / 2.0, $m9_pitch)}]
set m9_offset  [expr {round($m9_offset * 1000) / 1000.0}]
set cov_x      [snap_near [expr {$cov_centre - $cov_width / 2}] $macro_grid_x]
set cov0_y     [snap_down [expr {$core_top - $cov_height}] $macro_grid_y]
set cov1_y     [snap_down [expr {$cov0_y - $cov_height}] $macro_grid_y]
place_block $cov_mem0 $cov_x $cov0_y MY
place_block $cov_mem1 $cov_x $cov1_y MY

# Inverse banks: facing each other across the lanes at the die centre
set bank_y [snap_near [expr {$bank_centre_y * $die_height - $bank_height / 2}] $macro_grid_y]
set inv0_centre [pair_centre_near [expr {$die_width / 2 - $lane_gap / 2 - $bank_width / 2}]]
set inv1_centre [pair_centre_near [expr {$die_width / 2 + $lane_gap / 2 + $bank_width / 2}]]
set inv0_x [snap_near [expr {$inv0_centre - $bank_width / 2}] $macro_grid_x]
set inv1_x [snap_near [expr {$inv1_centre - $bank_width / 2}] $macro_grid_x]
place_block $inv_mem0 $inv0_x $bank_y MY
place_block $inv_mem1 $inv1_x $bank_y R0

# Weight bank: east third at the height of the inverse banks, pins east
set wgt_centre [pair_centre_near [expr {$wgt_centre_x * $die_width}]]
set wgt_x [snap_near [expr {$wgt_centre - $bank_width / 2}] $macro_grid_x]
place_block $wgt_mem $wgt_x $bank_y MY

set macros [list $cov_mem0 $cov_mem1 $inv_mem0 $inv_mem1 $wgt_mem]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Keep-outs and room for hold buffers
# ----------------------------------------------------------------------------

# A hard blockage over each macro and its halo keeps global placement out
# of the rows that tapcell cuts there. A soft one beside the pin edge keeps
# room for the hold buffers of the SRAM inputs after the clock tree; it is
# soft, not partial, because taps stand in it and DEF allows only one kind.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set room   [expr {round(($macro_halo_x + $pin_room_width) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]

  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo_x}]
    set x2 [expr {[$box xMax] + $room}]
  } else {
    set x1 [expr {[$box xMin] - $room}]
    set x2 [expr {[$box xMin] - $halo_x}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# Every stack level carries five or six cuts but V5, where the kit's via
# rule for M5 gives one (about 12 ohm a stack). The register-file stacks get
# more V5 cuts, and more straps, in macro_straps.tcl.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Macro supply stripes on M4 meet the M9 straps through stacks
define_pdn_grid -name macros -voltage_domains Core -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch

pdngen
source flow/macro_straps.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area

write_db      $build_dir/1_floorplan.odb
write_def     $build_dir/1_floorplan.def
write_verilog $build_dir/1_floorplan.v
