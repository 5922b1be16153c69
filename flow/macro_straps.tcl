# ============================================================================
# macro_straps.tcl    Extra M9 straps and stacks over the register files
# ============================================================================

# The grid crosses each register file with one VDD-VSS pair of M9 straps,
# and every macro M4 stripe meets its net through one via stack, whose V5
# level holds a single cut. Each stack first gets more V5 cuts across its
# M5 landing. More straps of the same width and spacing are then drawn
# beside the pair, as far as the stripes reach, and each gets a copy of the
# stacks under the pair, so every stripe is fed at several points along its
# length. The copies keep the generator's via geometry.

set strap_layer [[ord::get_db_tech] findLayer M9]
set strap_gap   [expr {round($m9_spacing * $dbu)}]
set cut_pitch   [expr {round($stack_v5_pitch * $dbu)}]

proc m9_pin_boxes {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bpin]
        }
      }
    }
  }
  return $boxes
}

proc overlaps_any {x1 x2 boxes} {
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if {$x1 < $xmax && $x2 > $xmin} {
      return 1
    }
  }
  return 0
}

# Via boxes of one net centred on x within a vertical span, with the metal
# patches that the generator added to them, which share their centre
proc stack_shapes {net x y1 y2} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] shape_x shape_y
      } elseif {[[$sbox getTechLayer] getName] eq "M9"} {
        continue
      } else {
        set shape_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set shape_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
      if {abs($shape_x - $x) <= 1 && $shape_y >= $y1 && $shape_y <= $y2} {
        lappend shapes [list $sbox $shape_y]
      }
    }
  }
  return $shapes
}

proc copy_shape {sbox dx dy} {
  set swire [$sbox getSWire]
  if {![$sbox isVia]} {
    return [odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] \
      [expr {[$sbox yMin] + $dy}] [expr {[$sbox xMax] + $dx}] [expr {[$sbox yMax] + $dy}] [$sbox getWireShapeType]]
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  return [odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE]
}

# Centres of the M4 stripes of one supply pin, in the layout
proc stripe_centres {inst pin} {
  set box    [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set flip   [expr {[$inst getOrient] in {MX R180}}]
  set centres {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M4"} {
        continue
      }
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      lappend centres [expr {[$box yMin] + ($flip ? $height - $y : $y)}]
    }
  }
  return [lsort -integer $centres]
}

proc by_distance {target a b} {
  return [expr {abs($a - $target) - abs($b - $target)}]
}

# Single-cut V5 vias of a stack repeated along x, as far as the M5 and M6
# metal of the stack covers them
proc add_cuts {shapes} {
  global cut_pitch
  set cut_vias {}
  set left  -1e12
  set right  1e12
  foreach shape $shapes {
    set sbox [lindex $shape 0]
    if {[$sbox isVia]} {
      set via [$sbox getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5"} {
        lappend cut_vias $shape
      }
    } elseif {[[$sbox getTechLayer] getName] in {M5 M6}} {
      set left  [expr {max($left, [$sbox xMin])}]
      set right [expr {min($right, [$sbox xMax])}]
    }
  }
  set added {}
  foreach shape $cut_vias {
    lassign $shape sbox shape_y
    set width [expr {[$sbox xMax] - [$sbox xMin]}]
    foreach direction {-1 1} {
      for {set step 1} {1} {incr step} {
        set dx [expr {$direction * $step * $cut_pitch}]
        if {[$sbox xMin] + $dx < $left || [$sbox xMax] + $dx > $right} {
          break
        }
        lappend added [list [copy_shape $sbox $dx 0] $shape_y]
      }
    }
  }
  return $added
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
set grid_straps [dict create]
foreach net $nets {
  dict set grid_straps [$net getName] [m9_pin_boxes $net]
}
set added_straps 0
set added_vias   0

foreach inst $macros {
  set box [$inst getBBox]

  # M4 stripe span of the macro, from its supply pin
  set stripes [[$inst findITerm VDD] getBBox]
  set stripe_x1 [$stripes xMin]
  set stripe_x2 [$stripes xMax]

  # The pair that crosses the macro, and the stacks under each of its straps
  set pair {}
  foreach net $nets {
    foreach strap [dict get $grid_straps [$net getName]] {
      lassign $strap x1 y1 x2 y2 bpin
      if {$x1 >= $stripe_x1 && $x2 <= $stripe_x2} {
        set centre [expr {($x1 + $x2) / 2}]
        set vias [stack_shapes $net $centre [$box yMin] [$box yMax]]
        dict set pair [$net getName] [list $x1 $y1 $x2 $y2 $bpin $vias]
      }
    }
  }
  if {[dict size $pair] != 2} {
    error "[$inst getName]: expected one VDD and one VSS strap over the macro"
  }

  # A stripe that the generator left without a stack, as it does where two
  # macros abut, gets a copy of the nearest stack of its net
  foreach net_name {VDD VSS} {
    lassign [dict get $pair $net_name] ref_x1 ref_y1 ref_x2 ref_y2 bpin vias
    set fed {}
    foreach shape $vias {
      dict lappend fed [lindex $shape 1] [lindex $shape 0]
    }
    set added {}
    foreach stripe_y [stripe_centres $inst $net_name] {
      if {[dict exists $fed $stripe_y]} {
        continue
      }
      set nearest [lindex [lsort -integer -command [list by_distance $stripe_y] [dict keys $fed]] 0]
      foreach sbox [dict get $fed $nearest] {
        lappend added [list [copy_shape $sbox 0 [expr {$stripe_y - $nearest}]] $stripe_y]
        incr added_vias
      }
    }
    set stack [concat $vias $added]
    set cuts [add_cuts $stack]
    incr added_vias [llength $cuts]
    dict set pair $net_name [list $ref_x1 $ref_y1 $ref_x2 $ref_y2 $bpin [concat $stack $cuts]]
  }

  lassign [dict get $pair VDD] vdd_x1
  lassign [dict get $pair VSS] vss_x1
  set width [expr {[lindex [dict get $pair VDD] 2] - $vdd_x1}]
  set step  [expr {$width + $strap_gap}]

  # Widest via of the stacks, which must stay on the stripe
  set half_stack 0
  foreach net_name {VDD VSS} {
    foreach shape [lindex [dict get $pair $net_name] 5] {
      set sbox [lindex $shape 0]
      set half [expr {([$sbox xMax] - [$sbox xMin]) / 2}]
      set half_stack [expr {max($half_stack, $half)}]
    }
  }

  # Outwards from the pair, alternating nets, west of the western strap and
  # east of the eastern one
  set west_net [expr {$vdd_x1 < $vss_x1 ? "VDD" : "VSS"}]
  set east_net [expr {$west_net eq "VDD" ? "VSS" : "VDD"}]
  set west_x1  [expr {min($vdd_x1, $vss_x1)}]
  set east_x1  [expr {max($vdd_x1, $vss_x1)}]

  foreach {start direction last_net} [list $west_x1 -1 $west_net $east_x1 1 $east_net] {
    set net_name $last_net
    set x1 $start
    while 1 {
      set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      set x1 [expr {$x1 + $direction * $step}]
      set x2 [expr {$x1 + $width}]
      set centre [expr {$x1 + $width / 2}]
      if {$centre - $half_stack < $stripe_x1 || $centre + $half_stack > $stripe_x2} {
        break
      }

      set net [$block findNet $net_name]
      lassign [dict get $pair $net_name] ref_x1 ref_y1 ref_x2 ref_y2 bpin vias
      set shift [expr {$x1 - $ref_x1}]

      # A strap may already stand there for a macro in the same column
      set existing [concat [m9_pin_boxes [lindex $nets 0]] [m9_pin_boxes [lindex $nets 1]]]
      if {![overlaps_any $x1 $x2 $existing]} {
        set swire [lindex [$net getSWires] 0]
        odb::dbSBox_create $swire $strap_layer $x1 $ref_y1 $x2 $ref_y2 STRIPE
        odb::dbBox_create $bpin $strap_layer $x1 $ref_y1 $x2 $ref_y2
        incr added_straps
      }

      foreach shape $vias {
        copy_shape [lindex $shape 0] $shift 0
        incr added_vias
      }
    }
  }
}

puts "macro straps: $added_straps M9 straps and $added_vias stack shapes added over [llength $macros] register files"
