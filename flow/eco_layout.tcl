# ============================================================================
# eco_layout.tcl    Database edits, placement and reports of an ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Brackets in a name are escaped in the database, as read_verilog does for
# the release names, so that the DEF keeps them apart from bus bits
proc database_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

# Resolved database net
proc resolved_net {net} {
  global resolution prefix
  set block [ord::get_db_block]
  if {![info exists resolution($net)]} {
    error "net $net of the new netlist was not resolved"
  }
  set value $resolution($net)
  switch -- [lindex $value 0] {
    net {
      set found [$block findNet [lindex $value 1]]
    }
    copy {
      set found [$block findNet [database_name $prefix[pin_net new [lindex $value 1] [lindex $value 2]]]]
    }
    register {
      lassign $value - instance pin
      set iterm [[$block findInst [database_name $instance]] findITerm $pin]
      set found [$iterm getNet]
      if {$found eq "NULL"} {
        set found [odb::dbNet_create $block [database_name $prefix${instance}_$pin]]
        $iterm connect $found
      }
    }
  }
  if {$found eq "NULL"} {
    error "net $net of the new netlist resolves to $value, which the layout lacks"
  }
  return $found
}

# New register by key
proc new_register_name {key} {
  global new_master
  foreach instance [array names new_master] {
    if {[is_register_cell $new_master($instance)] && [register_key $instance] eq $key} {
      return $instance
    }
  }
  error "no register $key in the new netlist"
}

# Touched nets are kept by name, because the sweep destroys some of them
proc add_touched {net} {
  global touched_nets touched_seen round_nets round_seen
  set name [$net getName]
  if {![info exists touched_seen($name)]} {
    set touched_seen($name) 1
    lappend touched_nets $name
  }
  if {![info exists round_seen($name)]} {
    set round_seen($name) 1
    lappend round_nets $name
  }
}

proc add_cell_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      add_touched $net
    }
  }
}

proc is_load {iterm} {
  expr {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"}
}

# Dead logic sweep
proc sweep_dead_logic {nets} {
  set block [ord::get_db_block]
  set removed {}
  set stack [lmap net $nets {$net getName}]
  while {[llength $stack]} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_load $iterm]} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register_cell $master] || [$inst isBlock] || [regexp {^(clkbuf|clkload|scan_gate)} [$inst getName]]} {
      continue
    }

    # Second output in use
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[is_load $other]} {
            set used 1
          }
        }
      }
    }
    if {$used} {
      continue
    }

    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$pin_net getName]
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    lappend removed [list [$inst getName] $master {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      set dead [$block findNet $output]
      if {$dead ne "NULL" && [llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
        odb::dbNet_destroy $dead
      }
    }
    foreach input $inputs {
      set input_net [$block findNet $input]
      if {$input_net ne "NULL"} {
        add_touched $input_net
        lappend stack $input
      }
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean place of connected cells. Nets of over 24 pins are left out, since
# their cells spread over the die.
proc initial_places {insts} {
  set block [ord::get_db_block]
  foreach inst $insts {
    set new([$inst getName]) 1
  }
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_name eq [$inst getName]} {
            continue
          }
          if {[info exists new($other_name)]} {
            if {![info exists place($other_name)]} {
              continue
            }
            lassign $place($other_name) x y
          } else {
            lassign [centre $other_inst] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        set place([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }

  set targets [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if {![info exists place($name)]} {
      error "new cell $name connects to no placed cell"
    }
    lassign $place($name) x y
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set targets $name $place($name)
  }
  return $targets
}

# Fillers by row and stretch
proc index_fillers {} {
  global filler_index filler_bucket
  array unset filler_index
  set filler_bucket 2000
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    for {set bucket [expr {[$box xMin] / $filler_bucket}]} {$bucket <= [$box xMax] / $filler_bucket} {incr bucket} {
      lappend filler_index([$box yMin],$bucket) [$inst getName]
    }
  }
}

# Filler windows around the targets
proc open_sites {targets} {
  global filler_index filler_bucket eco_window_x eco_window_rows row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half_width [expr {round($eco_window_x * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  index_fillers
  set opened {}
  dict for {name place} $targets {
    lassign $place x y
    set bottom [expr {($y / $row - $eco_window_rows) * $row}]
    set top    [expr {($y / $row + $eco_window_rows + 1) * $row}]
    for {set row_y $bottom} {$row_y < $top} {incr row_y $row} {
      for {set bucket [expr {($x - $half_width) / $filler_bucket}]} {$bucket <= ($x + $half_width) / $filler_bucket} {incr bucket} {
        if {![info exists filler_index($row_y,$bucket)]} {
          continue
        }
        foreach filler $filler_index($row_y,$bucket) {
          set inst [$block findInst $filler]
          if {$inst eq "NULL"} {
            continue
          }
          set box [$inst getBBox]
          if {[$box xMax] <= $x - $half_width || [$box xMin] >= $x + $half_width} {
            continue
          }
          lappend opened [list $filler [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  return $opened
}

# Fillers back where free
proc restore_fillers {opened added} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst $added {
    set box [$inst getBBox]
    lappend cells([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  set gave_way {}
  foreach filler $opened {
    lassign $filler name master x y orient x_min y_min x_max y_max
    set overlapped 0
    if {[info exists cells($y_min)]} {
      foreach span $cells($y_min) {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x_min} {
          set overlapped 1
          break
        }
      }
    }
    if {$overlapped} {
      lappend gave_way $filler
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $gave_way
}

# Every cell but the new ones is locked while the placer runs, so only the
# new cells move, into the sites freed from fillers
proc place_new_cells {insts} {
  global start_cells
  set block [ord::get_db_block]
  set opened [open_sites [initial_places $insts]]
  foreach inst $insts {
    set moving([$inst getName]) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moving([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set gave_way {}
  foreach filler [restore_fillers $opened $insts] {
    if {[dict exists $start_cells [lindex $filler 0]]} {
      lappend gave_way $filler
    }
  }
  puts "eco: [llength $insts] cells placed, [llength $opened] fillers taken out, [llength $gave_way] start fillers gave way"
  check_placement
  foreach inst $insts {
    add_cell_nets $inst
  }
  return $gave_way
}

# Touched nets routed again
proc route_touched {} {
  global round_nets round_seen build_dir route_iterations
  set block [ord::get_db_block]
  set count 0
  foreach name $round_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: [llength $round_nets] nets of the round routed again"
  set round_nets {}
  array unset round_seen

  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  detailed_route \
    -output_drc      $build_dir/eco_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose         1
}

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

# Release registers by clock
proc registers_by_clock {} {
  global old_master clock_groups
  if {[info exists clock_groups]} {
    return
  }
  set clock_groups [dict create]
  foreach instance [array names old_master] {
    if {[string match DFF* $old_master($instance)]} {
      dict lappend clock_groups [clock_source old $instance] $instance
    }
  }
}

# Nearest leaf of the same clock source
proc nearest_clock_leaf {inst source} {
  global clock_groups db_register
  registers_by_clock
  if {![dict exists $clock_groups $source]} {
    error "no release register is clocked from $source"
  }
  set block [ord::get_db_block]
  set leaves {}
  foreach instance [dict get $clock_groups $source] {
    set leaf [pin_net db $db_register([register_key $instance]) CLK]
    if {$leaf ne "" && $leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
  lassign [centre $inst] x y
  set best ""
  foreach name $leaves {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Clock port above a net
proc clock_port_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port above [$net getName]"
}

# Release chain report
proc read_scan_report {path} {
  global scan_chain_of scan_chain_clock
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+)\s+(\S+)\s+(\d+) flops} $line -> index clock count]} {
      set scan_chain_clock($index) $clock
    } elseif {[regexp {^(\d+) (\S+) (\S+)$} $line -> index clock name]} {
      set scan_chain_of($name) $index
    }
  }
  close $channel
  if {[array size scan_chain_clock] != $::scan_chains || [array size scan_chain_of] == 0} {
    error "$path holds no chain report"
  }
}

# Nearest scan flop of a clock
proc nearest_scan_flop {inst port} {
  global scan_chain_of scan_chain_clock scan_report
  if {![info exists scan_chain_of]} {
    read_scan_report $scan_report
  }
  set block [ord::get_db_block]
  lassign [centre $inst] x y
  set best ""
  foreach name [array names scan_chain_of] {
    if {$scan_chain_clock($scan_chain_of($name)) ne $port} {
      continue
    }
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      continue
    }
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop of $port near [$inst getName]"
  }
  return $best
}

# Chain trace and report
proc write_scan_report {release_report path} {
  global scan_chain_clock scan_chains
  if {![info exists scan_chain_clock]} {
    read_scan_report $release_report
  }
  set block [ord::get_db_block]
  set chains {}
  set traced 0
  for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while 1 {
      set next {}
      set pending [list $net]
      while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$current getITerms] {
          if {![is_load $iterm]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend next $load
          } elseif {[$load getName] eq "scan_gate_$index"} {
            lappend next end
          } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend pending [[$load findITerm Y] getNet]
          }
        }
      }
      if {[llength $next] != 1} {
        error "scan chain $index has [llength $next] successors after [llength $chain] flops"
      }
      if {$next eq "end"} {
        break
      }
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $chain
    incr traced [llength $chain]
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$traced != $flops} {
    error "scan chains hold $traced of $flops scan flops"
  }

  set lines {}
  set index 0
  foreach chain $chains {
    lappend lines [format "chain %d  %-8s  %5d flops  first %s  last %s" $index $scan_chain_clock($index) \
      [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  puts $channel ""
  set index 0
  foreach chain $chains {
    foreach inst $chain {
      puts $channel "$index $scan_chain_clock($index) [$inst getName]"
    }
    incr index
  }
  close $channel
  puts [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# End slack at one corner
proc end_slack {pin delay corner} {
  with_output_to_variable text [list report_checks -to $pin -path_delay $delay -scene $corner -format end]
  if {[regexp {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

# Hold buffers or upsized copies
proc repair_touched_timing {pins} {
  global repair_corners hold_margin eco_hold_margin eco_hold_step eco_hold_buffer prefix
  set block [ord::get_db_block]
  set changed {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set hold ""
    set setup ""
    foreach corner $repair_corners {
      set slack [end_slack $pin min $corner]
      if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
      set slack [end_slack $pin max $corner]
      if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
        set setup_corner $corner
      }
    }
    if {$setup ne "" && $setup < 0} {
      with_output_to_variable text [list report_checks -to $pin -path_delay max -scene $setup_corner]
      foreach {- cell} [regexp -all -inline "\\s($prefix\\S+)/\\S+ \\(" $text] {
        set inst [$block findInst $cell]
        if {$inst ne "NULL" && [upsize $inst] && $inst ni $changed} {
          lappend changed $inst
        }
      }
      puts "eco: $name misses setup by [expr {-$setup}] ps"
    } elseif {$hold ne "" && $hold < $eco_hold_margin} {
      set count [expr {max(1, int(ceil(($hold_margin - $hold) / $eco_hold_step)))}]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $name] \
          -buffer_name ${prefix}hold -net_name ${prefix}hold_net]
        lappend changed [$block findInst [get_full_name $buffer]]
      }
      puts "eco: $name misses the hold margin with $hold ps, $count buffers added"
    }
  }
  return $changed
}

# Next size, same Vt
proc upsize {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    return 0
  }
  set function [cell_function $name]
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set candidate_name [$candidate getName]
      if {[cell_function $candidate_name] ne $function || ![string match *_ASAP7_75t_$flavour $candidate_name]
          || [regexp {x1p|xp} $candidate_name] || [$candidate getWidth] <= [$master getWidth]} {
        continue
      }
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  $inst swapMaster $best
  return 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Worst end slack
proc worst_end_slack {pins delay corner} {
  with_output_to_variable text [list report_checks -to $pins -path_delay $delay -scene $corner \
    -format end -group_path_count 10000 -endpoint_path_count 1]
  set worst ""
  foreach {- slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Nearest release register
proc nearest_register {x y} {
  global register_places new_registers
  if {![info exists register_places]} {
    set register_places {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]
          && [$inst getName] ni [lmap register $new_registers {database_name $register}]} {
        lappend register_places [list [$inst getName] {*}[centre $inst]]
      }
    }
  }
  set best ""
  foreach entry $register_places {
    lassign $entry name register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# ECO report
proc write_eco_report {path} {
  global added_cells removed_cells gave_way touched_nets timing_pins repair_corners prefix new_registers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]

  set types [dict create]
  set fillers 0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}FILLER_* [$inst getName]]} {
      incr fillers
    }
  }
  foreach inst $added_cells {
    dict incr types [[$inst getMaster] getName]
  }
  puts $channel "cells added: [llength $added_cells], and $fillers fillers in the gaps they left"
  foreach type [lsort [dict keys $types]] {
    puts $channel [format "  %-24s %4d" $type [dict get $types $type]]
  }
  puts $channel ""
  puts $channel [format "  %-44s %-24s %9s %9s  %s" cell type x_um y_um beside]
  foreach inst $added_cells {
    lassign [centre $inst] x y
    puts $channel [format "  %-44s %-24s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [nearest_register $x $y]]
  }

  puts $channel ""
  puts $channel "dead cells removed: [llength $removed_cells]"
  foreach entry $removed_cells {
    lassign $entry name master x y
    puts $channel [format "  %-44s %-24s %9.3f %9.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  puts $channel ""
  puts $channel "fillers removed: [llength $gave_way]"
  foreach entry $gave_way {
    lassign $entry name master x y
    puts $channel [format "  %-44s %-24s %9.3f %9.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  puts $channel ""
  puts $channel "nets routed again: [llength $touched_nets]"
  foreach name $touched_nets {
    puts $channel "  $name"
  }

  puts $channel ""
  puts $channel "touched end points: [llength $timing_pins]"
  puts $channel [format "  %-8s %10s %10s" corner setup_ps hold_ps]
  foreach corner $repair_corners {
    puts $channel [format "  %-8s %10s %10s" $corner [worst_end_slack $timing_pins max $corner] \
      [worst_end_slack $timing_pins min $corner]]
  }
  foreach corner $repair_corners {
    foreach delay {max min} {
      puts $channel ""
      puts $channel "$corner $delay"
      with_output_to_variable text [list report_checks -to $timing_pins -path_delay $delay -scene $corner \
        -format end -group_path_count 10000 -endpoint_path_count 1]
      puts $channel $text
    }
  }
  close $channel
}
