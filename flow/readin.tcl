# ============================================================================
# readin.tcl    Top-level read-in of the block's hand-off views
# ============================================================================

source flow/settings.tcl
source flow/readin_settings.tcl

set_thread_count $readin_threads
file mkdir $readin_dir
suppress_message PPL 70
suppress_message PDN 232

proc microns {dbu_value} {
  return [format %.3f [ord::dbu_to_microns $dbu_value]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set views [list $block_lef $views_dir/$design.v [timer_constraints func] [figure_file func]]
foreach corner $readin_corners {
  lappend views [liberty_view func $corner]
}
set missing {}
foreach view $views {
  if {![file exists $view]} {
    lappend missing $view
  }
}
verdict views [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "[llength $views] files in $views_dir"}]
if {[llength $missing]} {
  finish
}

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $block_lef

define_corners {*}$readin_corners
foreach corner $readin_corners {
  set code [dict get $corner_libraries $corner]
  read_liberty -corner $corner [liberty_view func $corner]
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
}

source [figure_file func]

set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  verdict views 0 "$block_lef holds no block named $design"
  finish
}

# ----------------------------------------------------------------------------
# Pin lists of the abstract, the timing models and the netlist
# ----------------------------------------------------------------------------

# Each list maps a signal pin (one bus bit) to its direction
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

set lib_pins {}
foreach cell [get_lib_cells */$design] {
  set pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    dict set pins [get_property $port name] [get_property $port direction]
  }
  dict set lib_pins [get_full_name $cell] $pins
}

# The port declarations that follow the netlist's module header
set netlist_pins {}
set declared 0
set netlist [open $views_dir/$design.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction range msb lsb name]} {
    set declared 1
    if {$range eq ""} {
      dict set netlist_pins $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  } elseif {$declared && [string trim $line] ne ""} {
    break
  }
}
close $netlist

# Buses of a pin list: base name -> {direction width}, where a bus whose
# bits are not 0 to width - 1 gets the width "with gaps"
proc bus_widths {pins} {
  set bits {}
  set directions {}
  dict for {pin direction} $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
      dict lappend bits $base $bit
    } else {
      set base $pin
      dict set bits $base {}
    }
    dict lappend directions $base $direction
  }
  set buses {}
  dict for {base indices} $bits {
    set direction [lsort -unique [dict get $directions $base]]
    if {[llength $indices] == 0} {
      set width 1
    } elseif {[lsort -integer $indices] eq [lsort -integer -unique $indices]
              && [tcl::mathfunc::min {*}$indices] == 0
              && [tcl::mathfunc::max {*}$indices] == [llength $indices] - 1} {
      set width [llength $indices]
    } else {
      set width "with gaps"
    }
    dict set buses $base [list $direction $width]
  }
  return $buses
}

proc compare_pins {name pins reference} {
  set differences {}
  set buses     [bus_widths $pins]
  set reference_buses [bus_widths $reference]
  foreach base [lsort -unique [concat [dict keys $buses] [dict keys $reference_buses]]] {
    if {![dict exists $buses $base]} {
      lappend differences "$base missing in $name"
    } elseif {![dict exists $reference_buses $base]} {
      lappend differences "$base only in $name"
    } elseif {[dict get $buses $base] ne [dict get $reference_buses $base]} {
      set missing {}
      set extra {}
      dict for {pin direction} $reference {
        if {[regsub {\[\d+\]$} $pin {}] eq $base && ![dict exists $pins $pin]} {
          lappend missing $pin
        }
      }
      dict for {pin direction} $pins {
        if {[regsub {\[\d+\]$} $pin {}] eq $base && ![dict exists $reference $pin]} {
          lappend extra $pin
        }
      }
      set text "$base is [join [dict get $buses $base] { }] in $name, [join [dict get $reference_buses $base] { }] in the LEF"
      if {[llength $missing]} {
        append text " ([join [lrange $missing 0 2] {, }] only in the LEF)"
      }
      if {[llength $extra]} {
        append text " ([join [lrange $extra 0 2] {, }] only in $name)"
      }
      lappend differences $text
    }
  }
  return $differences
}

set pin_differences {}
if {[dict size $lib_pins] != [llength $readin_corners]} {
  lappend pin_differences "[dict size $lib_pins] Liberty cells named $design, [llength $readin_corners] expected"
}
dict for {cell pins} $lib_pins {
  lappend pin_differences {*}[compare_pins "Liberty $cell" $pins $lef_pins]
}
lappend pin_differences {*}[compare_pins netlist $netlist_pins $lef_pins]
set lef_buses [bus_widths $lef_pins]
verdict pin_lists [expr {[llength $pin_differences] == 0}] \
  [expr {[llength $pin_differences] ? [join [lrange $pin_differences 0 5] {; }] \
     : "[dict size $lef_pins] signal pins in [dict size $lef_buses] ports agree in the LEF, [llength $readin_corners] Liberty views and the netlist"}]
if {[llength $pin_differences]} {
  finish
}

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# One top port for every signal pin of every instance, named bfK_PIN
set top_design ${design}_readin

set port_lines {}
set declarations {}
set instances {}
foreach instance $instance_names {
  set prefix bf[string range $instance 4 end]_
  set connections {}
  dict for {base bus} $lef_buses {
    lassign $bus direction width
    set port $prefix$base
    lappend port_lines $port
    set range [expr {[dict exists $lef_pins $base] ? "" : "\[[expr {$width - 1}]:0\] "}]
    lappend declarations "  $direction ${range}$port;"
    lappend connections "    .$base\($port\)"
  }
  lappend instances "  $design $instance (\n[join $connections ,\n]\n  );"
}

set top_verilog $readin_dir/$top_design.v
set verilog_file [open $top_verilog w]
puts $verilog_file "// Written by flow/readin.tcl from $block_lef"
puts $verilog_file "module $top_design ([join $port_lines {, }]);"
puts $verilog_file [join $declarations \n]
puts $verilog_file [join $instances \n]
puts $verilog_file endmodule
close $verilog_file

read_verilog $top_verilog
link_design $top_design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints of the block
# ----------------------------------------------------------------------------

if {![constrain_instances func]} {
  finish
}

# ----------------------------------------------------------------------------
# Timing through the models, top wires ideal
# ----------------------------------------------------------------------------

# With no parasitics at the top, every instance sees the environment of the
# block's own sign-off, and the models must give the block's own figures:
# the clock tree paths its register arrivals, and every port the slack of the
# flat netlist less the clock reconvergence credit the model cannot carry.
lassign [compare_clock_model $readin_corners] clock_differences clock_table worst_clock
verdict clock_model [expr {[llength $clock_differences] == 0}] \
  [expr {[llength $clock_differences] ? [join [lrange $clock_differences 0 3] {; }] \
     : [format "clock tree paths of the Liberty views give the block's register arrivals within %.1f ps (limit %.1f)" \
          $worst_clock $clock_tolerance]}]

lassign [compare_clock_record func $readin_corners] record_differences record_table
verdict clock_record [expr {[llength $record_differences] == 0}] \
  [expr {[llength $record_differences] ? [join $record_differences {; }] \
     : "clk_core insertion of the views equals the hand-off clock reports at [llength $readin_corners] corners"}]

lassign [compare_budgets $readin_corners] budget_differences budget_table worst_budget
verdict budgets [expr {[llength $budget_differences] == 0}] \
  [expr {[llength $budget_differences] ? "[llength $budget_differences] port slacks differ: [join [lrange $budget_differences 0 3] {; }]" \
     : [format "%d ports of %d instances give the block's slack less its reconvergence credit within %.1f ps (limit %.1f)" \
          [dict size $budgets] [llength $instance_names] $worst_budget $budget_tolerance]}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set block_width  [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Instances stand in one column, so that the DFE can abut every west edge
# and the compressor sits across the east channel. Each origin lies on the
# block grid, which keeps the pins on the top's tracks in both orientations.
set origin_x [snap_up $west_margin $block_grid]
set origins {}
set y [snap_up $edge_margin $block_grid]
foreach instance $instance_names gap [concat $channel_heights 0] {
  lappend origins [list $origin_x $y]
  set y [snap_up [expr {$y + $block_height + $gap}] $block_grid]
}
set die_width  [expr {$origin_x + $block_width + $east_channel}]
set die_height [expr {[lindex $origins end 1] + $block_height + $edge_margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
source $platform_dir/openRoad/make_tracks.tcl

foreach instance $instance_names origin $origins orient $top_orients {
  place_macro -macro_name $instance -location $origin -orientation $orient -exact
}

# Origins, orientations and overlaps
set placement_faults {}
set grid_dbu [expr {round($block_grid * $dbu)}]
set boxes {}
foreach instance $instance_names orient $top_orients {
  set inst [$block findInst $instance]
  set box  [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid_dbu || $y % $grid_dbu} {
    lappend placement_faults "$instance origin ([microns $x], [microns $y]) is off the $block_grid um grid"
  }
  if {[$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend placement_faults "$instance is [$inst getOrient] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > round($die_width * $dbu) || [$box yMax] > round($die_height * $dbu)} {
    lappend placement_faults "$instance lies outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend placement_faults "$instance overlaps $other"
    }
  }
  lappend boxes $instance $box
}

# Every signal pin centre on a track of its layer, across the layer's
# direction
set off_track 0
set pin_count 0
foreach instance $instance_names {
  foreach iterm [[$block findInst $instance] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {$centre ni $tracks} {
      incr off_track
      if {$off_track <= 3} {
        lappend placement_faults "[$iterm getName /] at [microns $centre] is off the [$layer getName] tracks"
      }
    }
  }
}
if {$off_track > 3} {
  lappend placement_faults "[expr {$off_track - 3}] more pins off track"
}
verdict placement [expr {[llength $placement_faults] == 0}] \
  [expr {[llength $placement_faults] ? [join [lrange $placement_faults 0 5] {; }] \
     : "[llength $instance_names] instances ($top_orients) on the $block_grid um grid in a [format %.2f $die_width] x [format %.2f $die_height] um die, $pin_count pins on track"}]

# ----------------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------------

# The edge of its instance that a pin lies on
proc pin_edge {iterm} {
  global dbu boundary_reach
  set box  [$iterm getBBox]
  set edge [[$iterm getInst] getBBox]
  set reach [expr {round($boundary_reach * $dbu)}]
  if {[$box xMin] - [$edge xMin] < $reach} { return west }
  if {[$edge xMax] - [$box xMax] < $reach} { return east }
  if {[$box yMin] - [$edge yMin] < $reach} { return south }
  if {[$edge yMax] - [$box yMax] < $reach} { return north }
  return inside
}

# West and east pins get a port straight across on M4. A pin that faces
# the die edge south or north gets one straight across on M5. The pins of a
# channel go to the west edge from the instance below it and to the east
# edge from the instance above it, each in its half of the channel, in the
# order of their x, so that no two wires cross.
set channel_pins {}
set inside_pins {}
set index 0
foreach instance $instance_names {
  foreach iterm [[$block findInst $instance] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set port [[$iterm getNet] getName]
    set box  [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [pin_edge $iterm]
    switch $edge {
      west  { place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer M4 -location [list $die_width $y] -force_to_die_boundary }
      south -
      north {
        set channel [expr {$edge eq "north" ? $index : $index - 1}]
        if {$channel < 0} {
          place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
        } elseif {$channel >= [llength $instance_names] - 1} {
          place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
        } else {
          dict lappend channel_pins [list $channel $edge] [list $port $x]
        }
      }
      default {
        # A pin off the outline still gets a port, on the nearer side edge,
        # so that the router shows whether it can be reached
        lappend inside_pins $port
        set side [expr {$x < $die_width / 2 ? 0 : $die_width}]
        place_pin -pin_name $port -layer M4 -location [list $side $y] -force_to_die_boundary
      }
    }
  }
  incr index
}

dict for {key pins} $channel_pins {
  lassign $key channel edge
  set bottom [expr {[lindex $origins $channel 1] + $block_height}]
  set top    [lindex $origins [expr {$channel + 1}] 1]
  set middle [expr {($bottom + $top) / 2}]
  if {$edge eq "north"} {
    set side 0
    set first [expr {$bottom + 0.5}]
    set last  [expr {$middle - 0.25}]
  } else {
    set side $die_width
    set first [expr {$middle + 0.25}]
    set last  [expr {$top - 0.5}]
  }
  set pins  [lsort -real -index 1 $pins]
  set count [llength $pins]
  set index 0
  foreach pin $pins {
    set y [expr {$count > 1 ? $first + ($last - $first) * $index / ($count - 1) : ($first + $last) / 2}]
    place_pin -pin_name [lindex $pin 0] -layer M4 -location [list $side $y] -force_to_die_boundary
    incr index
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
verdict ports [expr {[llength $unplaced] == 0 && [llength $inside_pins] == 0}] \
  [expr {[llength $unplaced] || [llength $inside_pins] \
     ? "[llength $inside_pins] pins off the outline ([join [lrange $inside_pins 0 3] {, }]), [llength $unplaced] ports unplaced" \
     : "[llength [$block getBTerms]] ports on the die edge, [dict size $channel_pins] channel groups"}]

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x1 < $x2 && $y1 < $y2} {
    return [list $x1 $y1 $x2 $y2]
  }
  return {}
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The top's M9 straps continue the block's M9 supply pins, whose width,
# spacing and pitch are read from the abstract, and M8 straps cross them in
# the channels and margins
proc supply_columns {master net} {
  set columns {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq $net} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            lappend columns [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  return [lsort -integer -index 0 $columns]
}

set supply_faults {}
set power_columns  [supply_columns $master VDD]
set ground_columns [supply_columns $master VSS]
if {[llength $power_columns] < 2 || [llength $ground_columns] < 1} {
  lappend supply_faults "the abstract has no M9 straps of VDD and VSS to continue"
} else {
  lassign [lindex $power_columns 0] power_left power_right
  lassign [lindex $ground_columns 0] ground_left ground_right
  set strap_width   [expr {$power_right - $power_left}]
  set strap_spacing [expr {$ground_left - $power_right}]
  set strap_pitch   [expr {[lindex $power_columns 1 0] - $power_left}]
  set strap_offset  [expr {$origin_x * $dbu + $power_left + $strap_width / 2.0}]

  set_voltage_domain -name Core -power VDD -ground VSS
  define_pdn_grid -name top -voltage_domains Core -pins M9
  add_pdn_stripe -grid top -layer M9 -width [ord::dbu_to_microns $strap_width] \
    -spacing [ord::dbu_to_microns $strap_spacing] -pitch [ord::dbu_to_microns $strap_pitch] \
    -offset [expr {$strap_offset / $dbu}] -starts_with POWER -extend_to_boundary
  add_pdn_stripe -grid top -layer M8 -width $top_m8_width -spacing $top_m8_spacing \
    -pitch $top_m8_pitch -offset $top_m8_offset -starts_with POWER -extend_to_boundary
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $stack_cut_pitch
  pdngen

  # The grid generator stops 0.5 um short of an instance, but a wide M8
  # strap needs 1.0 um beside the block's own M8 when the abstract covers
  # it, so the M8 straps and their vias that come closer are taken out
  set clearance [expr {round($top_m8_clearance * $dbu)}]
  set m8 [$tech findLayer M8]
  set removed_straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set on_m8 [expr {[$box getTechLayer] eq $m8}]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set on_m8 [expr {[$via getBottomLayer] eq $m8 || [$via getTopLayer] eq $m8}]
        }
        if {!$on_m8} {
          continue
        }
        foreach instance $instance_names {
          lassign [box_rect [[$block findInst $instance] getBBox]] x1 y1 x2 y2
          set near [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
            [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
          if {[overlap [box_rect $box] $near] ne ""} {
            if {![$box isVia]} {
              lappend removed_straps [box_rect $box]
            }
            odb::dbSBox_destroy $box
            break
          }
        }
      }
    }
  }

  # The pin shapes that the grid generator put at the ends of those straps
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m8} {
          continue
        }
        foreach strap $removed_straps {
          if {[touches [box_rect $box] $strap]} {
            odb::dbBox_destroy $box
            break
          }
        }
      }
    }
  }
}

# The grid generator keeps its straps clear of the instances, because the
# abstract covers the supply pins with an M9 obstruction. Each strap is
# therefore carried across the instance over its own pin, from the strap end
# on one side to the strap end on the other.
set m9 [$tech findLayer M9]
set bridge_count 0
set strap_gap [expr {round($top_strap_gap * $dbu)}]
foreach instance $instance_names {
  set inst [$block findInst $instance]
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        [$inst getTransform] apply $rect
        odb::dbSBox_create $swire $m9 [$rect xMin] [expr {[$outline yMin] - $strap_gap}] \
          [$rect xMax] [expr {[$outline yMax] + $strap_gap}] STRIPE
        incr bridge_count
      }
    }
  }
}

foreach instance $instance_names {
  foreach pin {VDD VSS} {
    set iterm [[$block findInst $instance] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
      lappend supply_faults "$instance/$pin is not on net $pin"
    }
  }
}
foreach net {VDD VSS} {
  set grid_report $readin_dir/readin_grid_$net.rpt
  file delete $grid_report
  if {[catch {check_power_grid -net $net -error_file $grid_report}]} {
    lappend supply_faults "$net is not connected, see $grid_report"
  }
}
verdict supply [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [join [lrange $supply_faults 0 3] {; }] \
     : "VDD and VSS of [llength $instance_names] instances reach the top M8 and M9 grid through $bridge_count M9 straps over the supply pins"}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $top_signal_layers
set route_error ""
if {[catch {global_route}]} {
  set route_error "global routing stopped, see its log"
} elseif {[catch {detailed_route -output_drc $readin_dir/readin_route_drc.rpt -verbose 0}]} {
  set route_error "detailed routing stopped, see its log"
}
verdict routing [expr {$route_error eq ""}] \
  [expr {$route_error ne "" ? $route_error : "$pin_count top nets routed on $top_signal_layers"}]
if {$route_error ne ""} {
  finish
}

write_def $readin_dir/$top_design.def

# ----------------------------------------------------------------------------
# Geometry of the routed top
# ----------------------------------------------------------------------------

# Metal shapes of a net's routing, as {layer x1 y1 x2 y2}, vias taken apart
# into their metal boxes
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      foreach box [[$shape getTechVia] getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_rect $box]]
    }
  }
  return $shapes
}

# Pins and obstructions of every instance, by instance and layer, in top
# coordinates. A supply pin also allows the top strap along it up to the
# outline.
array set pin_rects {}
array set strap_rects {}
array set obstruction_rects {}
foreach instance $instance_names {
  set inst [$block findInst $instance]
  set transform [$inst getTransform]
  set outline [box_rect [$inst getBBox]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set key $instance,[[$box getTechLayer] getName]
        lappend pin_rects($key) [list $net_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$supply} {
          lappend strap_rects($key) \
            [list $net_name [$rect xMin] [lindex $outline 1] [$rect xMax] [lindex $outline 3]]
        }
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    lappend obstruction_rects($instance,[$layer getName]) \
      [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# The room of the wire and vias that enter a signal pin, on any layer: the
# pin grown by the access margin
set margin [expr {round($pin_access_margin * $dbu)}]
foreach instance $instance_names {
  set access_rects($instance) {}
  foreach key [array names pin_rects $instance,*] {
    foreach pin $pin_rects($key) {
      lassign $pin net x1 y1 x2 y2
      lappend access_rects($instance) [list $net [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
  }
}

# Whether a piece of a net's shape lies within one rect of the same net in
# a list of {net x1 y1 x2 y2}
proc allowed {piece net rects} {
  foreach rect $rects {
    if {[lindex $rect 0] eq $net && [inside $piece [lrange $rect 1 4]]} {
      return 1
    }
  }
  return 0
}

proc rects_of {array_name key} {
  upvar 1 $array_name rects
  return [expr {[info exists rects($key)] ? $rects($key) : {}}]
}

set net_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set net_shapes [$net getName] [special_shapes $net]
  } else {
    dict set net_shapes [$net getName] [wire_shapes $net]
  }
}

# ----------------------------------------------------------------------------
# Checks of the routed top
# ----------------------------------------------------------------------------

# Every block signal pin on a net with one top port, and no open wiring
set open_pins {}
foreach instance $instance_names {
  foreach iterm [[$block findInst $instance] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      lappend open_pins [$iterm getName /]
    }
  }
}
set wiring_faults [check_wiring]
verdict connection [expr {[llength $open_pins] == 0 && $wiring_faults == 0}] \
  [expr {[llength $open_pins] || $wiring_faults \
     ? "[llength $open_pins] pins without a port ([join [lrange $open_pins 0 3] {, }]), $wiring_faults wiring faults" \
     : "$pin_count signal pins and 8 supply pins connected, no wiring fault"}]

# Every signal pin met by its net's metal on the pin's own layer
set unreached {}
foreach instance $instance_names {
  foreach iterm [[$block findInst $instance] getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    set reached 0
    foreach key [array names pin_rects $instance,*] {
      set layer [lindex [split $key ,] 1]
      foreach pin $pin_rects($key) {
        if {[lindex $pin 0] ne $net} {
          continue
        }
        foreach shape [dict get $net_shapes $net] {
          if {[lindex $shape 0] eq $layer && [touches [lrange $shape 1 4] [lrange $pin 1 4]]} {
            set reached 1
            break
          }
        }
      }
    }
    if {!$reached} {
      lappend unreached [$iterm getName /]
    }
  }
}
verdict pin_access [expr {[llength $unreached] == 0}] \
  [expr {[llength $unreached] ? "[llength $unreached] pins not reached on their layer: [join [lrange $unreached 0 5] {, }]" \
     : "$pin_count signal pins reached on their own layer"}]

# Top metal inside an instance only where it enters a pin of its net, and
# never on an obstruction but where it covers such a pin
set over_block {}
set on_obstruction {}
foreach instance $instance_names {
  set outline [box_rect [[$block findInst $instance] getBBox]]
  dict for {net shapes} $net_shapes {
    foreach shape $shapes {
      set layer [lindex $shape 0]
      set piece [overlap [lrange $shape 1 4] $outline]
      if {$piece eq ""} {
        continue
      }
      set pins [rects_of pin_rects $instance,$layer]
      if {![allowed $piece $net $access_rects($instance)]
          && ![allowed $piece $net [rects_of strap_rects $instance,$layer]]} {
        lappend over_block [format "%s on %s at (%s, %s) in %s" $net $layer \
          [microns [lindex $piece 0]] [microns [lindex $piece 1]] $instance]
      }
      foreach obstruction [rects_of obstruction_rects $instance,$layer] {
        set cover [overlap $piece $obstruction]
        if {$cover ne "" && ![allowed $cover $net $pins]} {
          lappend on_obstruction [format "%s on %s at (%s, %s) in %s" $net $layer \
            [microns [lindex $cover 0]] [microns [lindex $cover 1]] $instance]
          break
        }
      }
    }
  }
}
set detail [open $readin_dir/readin_geometry.rpt w]
foreach item $over_block {
  puts $detail "over_block   $item"
}
foreach item $on_obstruction {
  puts $detail "obstruction  $item"
}
close $detail

verdict over_block [expr {[llength $over_block] == 0}] \
  [expr {[llength $over_block] ? "[llength $over_block] top shapes inside an outline off their pins: [join [lrange $over_block 0 3] {; }]" \
     : "no top metal inside an outline but where it enters a pin of its net"}]
verdict obstruction [expr {[llength $on_obstruction] == 0}] \
  [expr {[llength $on_obstruction] ? "[llength $on_obstruction] top shapes on an obstruction: [join [lrange $on_obstruction 0 3] {; }]" \
     : "no top shape on an obstruction of the abstract but where it covers a pin of its net"}]

# Rule markers of the router's checker, each at the block boundary when it
# lies inside an instance outline or within reach of it
drt::check_drc -output_file $readin_dir/readin_drc.rpt
set markers {}
set unparsed {}
if {[file exists $readin_dir/readin_drc.rpt]} {
  set report [open $readin_dir/readin_drc.rpt]
  set type ""
  set sources ""
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $sources $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }
  close $report
}
set boundary_markers {}
set top_markers {}
set reach [expr {round($boundary_reach * $dbu)}]
foreach marker $markers {
  lassign $marker type sources layer x1 y1 x2 y2
  set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set text [format "%s on %s at (%s, %s) %s" $type $layer $x1 $y1 $sources]
  set at_boundary 0
  foreach instance $instance_names {
    lassign [box_rect [[$block findInst $instance] getBBox]] ox1 oy1 ox2 oy2
    set near [list [expr {$ox1 - $reach}] [expr {$oy1 - $reach}] [expr {$ox2 + $reach}] [expr {$oy2 + $reach}]]
    if {[touches $rect $near]} {
      set at_boundary 1
    }
  }
  if {$at_boundary} {
    lappend boundary_markers $text
  } else {
    lappend top_markers $text
  }
}
verdict boundary_drc [expr {[llength $boundary_markers] == 0 && [llength $unparsed] == 0}] \
  [expr {[llength $boundary_markers] || [llength $unparsed] \
     ? "[llength $boundary_markers] markers at the block boundary, [llength $unparsed] report lines not understood: [join [lrange [concat $boundary_markers $unparsed] 0 3] {; }]" \
     : "no rule marker at the block boundary"}]
verdict top_drc [expr {[llength $top_markers] == 0}] \
  [expr {[llength $top_markers] ? "[llength $top_markers] markers away from the blocks: [join [lrange $top_markers 0 3] {; }]" \
     : "no rule marker away from the blocks"}]

# ----------------------------------------------------------------------------
# Timing through the models, top wires extracted
# ----------------------------------------------------------------------------

# The routed top wires add their own delay, so these figures are the test
# floorplan's, not the block's, and are reported without a limit
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $extraction_rules -for_timing

set routed_table {}
foreach corner $readin_corners {
  apply_budgets $corner
  foreach instance $instance_names {
    set prefix bf[string range $instance 4 end]_
    set pin [pin_arrival [get_pins $instance/clk_core] ${prefix}clk_core $corner]
    dict for {group ports} $port_groups {
      set slacks [group_slacks [get_ports [lmap port $ports {string cat $prefix $port}]] \
        [dict get $budgets [lindex $ports 0] direction] $corner]
      lappend routed_table [list $corner $instance $group {*}$slacks [lindex $pin 1]]
    }
  }
}
write_sdc $readin_dir/$top_design.sdc

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

puts ""
puts [format "%-6s %-8s %-9s %9s %9s %9s %9s %9s %9s" clock corner pin \
  "model_e" "model_l" "top_e" "top_l" "block_e" "block_l"]
foreach row $clock_table {
  puts [format "%-6s %-8s %-9s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" clock {*}$row]
}
puts [format "%-6s %-8s %9s %9s" record corner recorded views]
foreach row $record_table {
  puts [format "%-6s %-8s %9.1f %9.1f" record {*}$row]
}
puts [format "%-6s %-8s %-9s %9s %9s %9s %9s %9s %9s" budget corner group \
  "top_s" "top_h" "block_s" "credit" "block_h" "credit"]
foreach row $budget_table {
  puts [format "%-6s %-8s %-9s %9s %9s %9s %9s %9s %9s" budget {*}[lrange $row 0 1] \
    {*}[lmap value [lrange $row 2 end] {figure $value}]]
}
puts [format "%-6s %-8s %-9s %-9s %9s %9s %9s" routed corner instance group setup hold clock_pin]
foreach row $routed_table {
  puts [format "%-6s %-8s %-9s %-9s %9.1f %9.1f %9.1f" routed {*}$row]
}

finish
