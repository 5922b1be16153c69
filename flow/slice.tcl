# ============================================================================
# slice.tcl    Bit-slice placement of the lane, bank and beam registers
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows and occupied sites
# ----------------------------------------------------------------------------

# Row pieces by origin y, each {xmin xmax orient}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]

# Intervals already taken in each row: taps, end caps and placed slices
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_pitch} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc slot_free {x y width} {
  global rows taken
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $rows $y] {
    lassign $piece xmin xmax
    if {$x >= $xmin && $x + $width <= $xmax} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y} {
  global rows
  return [lindex [dict get $rows $y] 0 2]
}

# Puts one register on the first free site at or beyond x in row y, moving
# away from the macro, and records its planned site
proc place_slice {inst x y direction group bit} {
  global block site_pitch core_left core_right dbu taken plan
  set width [[$inst getMaster] getWidth]
  set origin [expr {round($core_left * $dbu)}]
  if {$direction < 0} {
    set x [expr {$x - $width}]
  }
  set x [expr {$origin + (($x - $origin) / $site_pitch) * $site_pitch}]
  set limit [expr {round($core_right * $dbu)}]
  while {![slot_free $x $y $width]} {
    set x [expr {$x + $direction * $site_pitch}]
    if {$x < $origin || $x + $width > $limit} {
      error "no free site for [$inst getName] in row at [ord::dbu_to_microns $y]"
    }
  }
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  lappend plan [list [$inst getName] $group $bit $x $y]
  return [expr {$direction > 0 ? $x + $width : $x}]
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

# The via stacks under each VDD-VSS pair of M9 straps block the vertical
# tracks of M3 there. A column of registers under a pair leaves its clock
# net no way north or south, which overflowed global routing, so every
# column stands between two pairs. Straps without stacks to the rails, such
# as the extra ones over the register files, block nothing.
set stack_columns {}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M3"} {
          dict set stack_columns [lindex [$wire getViaXY] 0] 1
        }
      } elseif {[[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set strap_bands {}
foreach strap $straps {
  lassign $strap left right
  foreach x [dict keys $stack_columns] {
    if {$x > $left && $x < $right} {
      lappend strap_bands $strap
      break
    }
  }
}
set strap_bands [lsort -integer -index 0 [lsort -unique $strap_bands]]

# x is the west edge of a column that grows east, or the east edge of one
# that grows west, as in place_slice
proc clear_of_straps {x direction} {
  global strap_bands slice_flop_width dbu
  set width [expr {round($slice_flop_width * $dbu)}]
  set bands [expr {$direction > 0 ? $strap_bands : [lreverse $strap_bands]}]
  foreach band $bands {
    lassign $band left right
    set west [expr {$direction > 0 ? $x : $x - $width}]
    if {$west < $right && $west + $width > $left} {
      set x [expr {$direction > 0 ? $right : $left}]
    }
  }
  return $x
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Splits a register name into its vector and bit, as u_beam.acc_q\[12\]$_DFF_P_
proc vector_bit {name} {
  if {[regexp {^(.*)\\?\[([0-9]+)\\?\](.*)$} $name -> head bit tail]} {
    return [list "$head$tail" $bit]
  }
  return [list $name -1]
}

# Vectors of registers under an instance path, each {name {bit inst ...}}
proc register_vectors {prefix} {
  global block slice_min_bits slice_exclude
  set vectors [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_register $inst] || ![string match "$prefix.*" $name] || [$inst isFixed]} {
      continue
    }
    lassign [vector_bit $name] vector bit
    set excluded 0
    foreach pattern $slice_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$bit >= 0 && !$excluded} {
      dict lappend vectors $vector $bit $inst
    }
  }
  set kept [dict create]
  dict for {vector members} $vectors {
    if {[llength $members] / 2 >= $slice_min_bits} {
      dict set kept $vector [lsort -integer -stride 2 -index 0 $members]
    }
  }
  return $kept
}

proc mean_x {members} {
  set sum 0
  set count 0
  foreach {bit inst} $members {
    set box [$inst getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Macro pins
# ----------------------------------------------------------------------------

proc pin_y {macro pin} {
  set box [[$macro findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_edge {macro} {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    return [list [$box xMax] 1]
  }
  return [list [$box xMin] -1]
}

proc row_of {y} {
  global core_bottom row_pitch dbu
  set origin [expr {round($core_bottom * $dbu)}]
  return [expr {$origin + (($y - $origin) / $row_pitch) * $row_pitch}]
}

# The register on a data pin: the one whose D the pin drives, or whose QN
# drives the pin, through buffers, inverters or the one enable gate that
# synthesis puts before a register with an enable
proc pin_register {macro pin} {
  set net [[$macro findITerm $pin] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isBlock]} {
        continue
      }
      if {[is_register $inst] && [[$iterm getMTerm] getName] in {D QN}} {
        return $inst
      }
      lappend others $iterm
    }
    set driver ""
    foreach iterm $others {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[llength $others] == 1} {
      set net [[[[lindex $others 0] getInst] getFirstOutput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc find_bank {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# ----------------------------------------------------------------------------
# Columns of one region
# ----------------------------------------------------------------------------

# Registers on the data pins go first, each in the row of its own pin and
# packed outward from the macro. The vectors of the units follow in
# columns in bit order, ordered by their distance from the pins after
# global placement; vectors wider than slice_max_rows take several columns.
proc slice_region {region macro prefixes far_edge} {
  global dbu row_pitch slice_column_pitch slice_max_rows slice_rows_per_bit macro_halo_x
  global slice_flop_width
  lassign [pin_edge $macro] edge direction
  set start [expr {$edge + $direction * round($macro_halo_x * $dbu)}]
  set reach $start

  foreach kind {rdata_out wdata_in} {
    for {set bit 0} {$bit < 64} {incr bit} {
      set mterm [[$macro getMaster] findMTerm "$kind\[$bit\]"]
      if {$mterm eq "NULL"} {
        break
      }
      set inst [pin_register $macro "$kind\[$bit\]"]
      if {$inst eq "" || [$inst isFixed]} {
        continue
      }
      set end [place_slice $inst $start [row_of [pin_y $macro "$kind\[$bit\]"]] \
        $direction "$region.$kind" $bit]
      if {($end - $reach) * $direction > 0} {
        set reach $end
      }
    }
  }

  set vectors [dict create]
  foreach prefix $prefixes {
    set vectors [dict merge $vectors [register_vectors $prefix]]
  }
  set order {}
  dict for {vector members} $vectors {
    lappend order [list [expr {abs([mean_x $members] - $edge)}] $vector]
  }
  set order [lsort -integer -index 0 $order]

  # Bit b of a column lies on row band + b * slice_rows_per_bit + offset,
  # with the band centred on the data pins and up to slice_rows_per_bit
  # columns sharing one x at different offsets
  set centre [expr {([pin_y $macro "rdata_out\[0\]"] + [pin_y $macro "wdata_in\[35\]"]) / 2}]
  set height [expr {$slice_max_rows * $slice_rows_per_bit * $row_pitch}]
  set band   [row_of [expr {$centre - $height / 2}]]
  # Columns spread evenly over the region, at most slice_column_pitch apart
  set slots 0
  foreach entry $order {
    set bits [expr {[llength [dict get $vectors [lindex $entry 1]]] / 2}]
    incr slots [expr {($bits + $slice_max_rows - 1) / $slice_max_rows}]
  }
  set columns [expr {($slots + $slice_rows_per_bit - 1) / $slice_rows_per_bit}]
  set pitch   [expr {min(round($slice_column_pitch * $dbu), abs($far_edge - $reach) / max(1, $columns))}]
  if {$pitch < round(2 * $slice_flop_width * $dbu)} {
    error "slice region $region needs $columns columns and has room for fewer"
  }
  set first  [expr {$reach + $direction * $pitch / 2}]
  set slot   0
  foreach entry $order {
    set vector  [lindex $entry 1]
    set members [dict get $vectors $vector]
    set chunks  [expr {(([llength $members] / 2) + $slice_max_rows - 1) / $slice_max_rows}]
    for {set chunk 0} {$chunk < $chunks} {incr chunk} {
      set column [expr {$slot / $slice_rows_per_bit}]
      set offset [expr {$slot % $slice_rows_per_bit}]
      set x [clear_of_straps [expr {$first + $direction * $column * $pitch}] $direction]
      set part [lrange $members [expr {$chunk * 2 * $slice_max_rows}] \
        [expr {($chunk + 1) * 2 * $slice_max_rows - 1}]]
      set row 0
      foreach {bit inst} $part {
        set y [expr {$band + ($row * $slice_rows_per_bit + $offset) * $row_pitch}]
        place_slice $inst $x $y $direction $vector $bit
        incr row
      }
      incr slot
    }
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set plan {}
set inv_mem0 [find_bank *u_inv_mem0*]
set inv_mem1 [find_bank *u_inv_mem1*]
set wgt_mem  [find_bank *u_wgt_mem*]

# The lanes meet halfway between the two inverse banks
set middle [expr {([[$inv_mem0 getBBox] xMax] + [[$inv_mem1 getBBox] xMin]) / 2}]
slice_region bank0 $inv_mem0 {u_sched.u_lane0} $middle
slice_region bank1 $inv_mem1 {u_sched.u_lane1} $middle
slice_region beam  $wgt_mem  {u_beam} [expr {round($core_right * $dbu)}]

set channel [open $build_dir/slice_plan.tsv w]
puts $channel "register\tgroup\tbit\tx_um\ty_um"
foreach entry $plan {
  lassign $entry name group bit x y
  puts $channel [format "%s\t%s\t%d\t%.3f\t%.3f" $name $group $bit \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $channel
puts "slice: [llength $plan] registers placed"
