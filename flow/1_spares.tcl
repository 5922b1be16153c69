# ============================================================================
# 1_spares.tcl    Spare-cell clusters, fixed before global placement
# ============================================================================

source flow/settings.tcl
set stage_input $build_dir/1_floorplan.odb
source flow/load.tcl

set db   [ord::get_db]
set tech [$db getTech]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      return 1
    }
  }
  return 0
}

proc grow {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# ----------------------------------------------------------------------------
# Keep-out regions
# ----------------------------------------------------------------------------

# Macros with their halos, and the soft room for hold buffers, are already
# blockages of the floorplan
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}

# Slice regions: the band of rows that the slice script fills, from the
# pin edge of each inverse and weight bank to the middle of the lanes or to
# the core edge
proc pin_centre_y {macro} {
  set low  [[$macro findITerm "rdata_out\[0\]"] getBBox]
  set high [[$macro findITerm "wdata_in\[35\]"] getBBox]
  return [expr {([$low yMin] + [$high yMax]) / 2}]
}

proc find_bank {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

set band_half [um [expr {$slice_max_rows * $slice_rows_per_bit * $row_height / 2.0}]]
set inv_mem0  [find_bank *u_inv_mem0*]
set inv_mem1  [find_bank *u_inv_mem1*]
set wgt_mem   [find_bank *u_wgt_mem*]
set middle    [expr {([[$inv_mem0 getBBox] xMax] + [[$inv_mem1 getBBox] xMin]) / 2}]

set slice_regions {}
foreach {macro far_edge} [list $inv_mem0 $middle $inv_mem1 $middle $wgt_mem [um $core_right]] {
  set box    [$macro getBBox]
  set centre [pin_centre_y $macro]
  set near   [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend slice_regions [list [expr {min($near, $far_edge)}] [expr {$centre - $band_half}] \
    [expr {max($near, $far_edge)}] [expr {$centre + $band_half}]]
}

# Clock corridors from each clock pin to the middle of the die
set corridors {}
set die_middle_y [um [expr {$die_height / 2}]]
foreach clock {clk_core pclk} {
  set pin [lindex [[$block findBTerm $clock] getBPins] 0]
  set box [[lindex [$pin getBoxes] 0] getBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend corridors [list [expr {$x - [um $spare_corridor]}] [expr {min($y, $die_middle_y)}] \
    [expr {$x + [um $spare_corridor]}] [expr {max($y, $die_middle_y)}]]
}

set forbidden [concat $keepouts $slice_regions $corridors]
set core_box  [list [um $core_left] [um $core_bottom] [um $core_right] [um $core_top]]

# ----------------------------------------------------------------------------
# Rows and occupied sites
# ----------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows       [lsort -integer -index 0 $rows]
set row_pitch  [um $row_height]
set site_step  [um $site_width]
set row_origin [lindex $rows 0 0]

# Placed cells (taps and end caps) by row
set occupied [dict create]
proc occupy {box} {
  global occupied row_origin row_pitch
  lassign $box x1 y1 x2 y2
  for {set y $y1} {$y < $y2} {incr y $row_pitch} {
    dict lappend occupied [expr {($y - $row_origin) / $row_pitch}] $box
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    set box [$inst getBBox]
    occupy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ----------------------------------------------------------------------------
# Cluster layout
# ----------------------------------------------------------------------------

# Two rows, the second starting at the cluster's second flop
set layout {}
set row 0
set offset 0
set count [dict create]
set flops 0
foreach {master_name kind} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no spare master $master_name"
  }
  if {$kind eq "flop" && [incr flops] == 2} {
    set row 1
    set offset 0
  }
  set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  dict set count $kind [expr {$index + 1}]
  lappend layout [list $kind$index $master $row $offset]
  incr offset [$master getWidth]
}
set cluster_width 0
foreach cell $layout {
  lassign $cell name master row offset
  set cluster_width [expr {max($cluster_width, $offset + [$master getWidth])}]
}

# The cluster's box with its lower left corner on a site of a row
proc cluster_box {x row_y} {
  global cluster_width row_pitch
  return [list $x $row_y [expr {$x + $cluster_width}] [expr {$row_y + 2 * $row_pitch}]]
}

proc fits {box} {
  global forbidden occupied core_box spare_clearance row_origin row_pitch
  lassign $core_box c1 d1 c2 d2
  set margin [um $spare_clearance]
  lassign [grow $box $margin] x1 y1 x2 y2
  if {$x1 < $c1 || $y1 < $d1 || $x2 > $c2 || $y2 > $d2} {
    return 0
  }
  if {[overlaps [grow $box $margin] $forbidden]} {
    return 0
  }
  set first [expr {([lindex $box 1] - $row_origin) / $row_pitch}]
  foreach index [list $first [expr {$first + 1}]] {
    if {[dict exists $occupied $index] && [overlaps $box [dict get $occupied $index]]} {
      return 0
    }
  }
  return 1
}

# Nearest free place to a grid point, searched over sites and row pairs
proc free_place {target_x target_y} {
  global row_origin row_pitch site_step spare_reach cluster_width
  set reach [um $spare_reach]
  set best {}
  set best_distance 1e30
  set first_row [expr {int(($target_y - $reach - $row_origin) / $row_pitch)}]
  set last_row  [expr {int(($target_y + $reach - $row_origin) / $row_pitch)}]
  for {set index [expr {max(0, $first_row)}]} {$index <= $last_row} {incr index 2} {
    set row_y [expr {$row_origin + $index * $row_pitch}]
    set dy    [expr {$row_y + $row_pitch - $target_y}]
    if {abs($dy) > $reach} {
      continue
    }
    set start [expr {$target_x - $cluster_width / 2 - $reach}]
    set start [expr {$start - ($start % $site_step)}]
    for {set x $start} {$x <= $target_x + $reach} {incr x [expr {4 * $site_step}]} {
      set dx [expr {$x + $cluster_width / 2 - $target_x}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $reach || $distance >= $best_distance} {
        continue
      }
      if {[fits [cluster_box $x $row_y]]} {
        set best [list $x $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set pitch_x [expr {($core_right - $core_left) / $spare_columns}]
set pitch_y [expr {($core_top - $core_bottom) / $spare_rows}]
set plan    [open $build_dir/spares.tsv w]
puts $plan "cluster\tinstance\tmaster\tx_um\ty_um\torient\tnet"
set placed  0
set dropped {}

for {set column 0} {$column < $spare_columns} {incr column} {
  for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    set cluster "spare_${column}_${grid_row}"
    set target_x [um [expr {$core_left + ($column + 0.5) * $pitch_x}]]
    set target_y [um [expr {$core_bottom + ($grid_row + 0.5) * $pitch_y}]]
    set place [free_place $target_x $target_y]
    if {$place eq ""} {
      lappend dropped $cluster
      continue
    }
    lassign $place x row_y

    set ties {}
    foreach cell $layout {
      lassign $cell name master row offset
      if {[$master getName] eq "TIELOx1_ASAP7_75t_L"} {
        lappend ties ${cluster}_$name
      }
    }

    foreach cell $layout {
      lassign $cell name master row offset
      set inst_name ${cluster}_$name
      set inst [odb::dbInst_create $block $master $inst_name]
      set y    [expr {$row_y + $row * $row_pitch}]
      set orient [lindex [lsearch -inline -integer -index 0 $rows $y] 3]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus FIRM

      # Every input of row r hangs on net tie<r>, driven by that row's tie-low cell
      set tie_net ""
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
          set tie_name ${cluster}_tie${row}
          set tie_net [$block findNet $tie_name]
          if {$tie_net eq "NULL"} {
            set tie_net [odb::dbNet_create $block $tie_name]
          }
          $iterm connect $tie_net
        } elseif {[string match TIELO* [$master getName]]} {
          set tie_name ${cluster}_tie${row}
          set tie_net [$block findNet $tie_name]
          if {$tie_net eq "NULL"} {
            set tie_net [odb::dbNet_create $block $tie_name]
          }
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      puts $plan [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $cluster $inst_name [$master getName] \
        [ord::dbu_to_microns [expr {$x + $offset}]] [ord::dbu_to_microns $y] $orient \
        [expr {$tie_net eq "" ? "-" : [$tie_net getName]}]]
    }
    occupy [cluster_box $x $row_y]
    incr placed
  }
}
close $plan
global_connect

# Each tie net needs its driver: a cluster whose tie cell sits in one row and
# whose inputs sit in the other would leave a net without one
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "spare net [$net getName] has $drivers drivers"
  }
}

puts "spares: $placed clusters of [llength $layout] cells, dropped [llength $dropped] ([join $dropped { }])"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area

write_db      $build_dir/1_spares.odb
write_def     $build_dir/1_spares.def
write_verilog $build_dir/1_spares.v
