# ============================================================================
# scan_stitch.tcl    Stitch the scan chains by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk_core pclk}} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend flops $port $inst
}

set core_count [llength [dict get $flops clk_core]]
set apb_count  [llength [dict get $flops pclk]]

# The pclk flops take their own chains, in proportion to their count
set apb_chains  [expr {max(1, round(double($scan_chains) * $apb_count / ($apb_count + $core_count)))}]
set core_chains [expr {$scan_chains - $apb_chains}]
puts "scan: $core_count clk_core flops on $core_chains chains, $apb_count pclk flops on $apb_chains"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# The flops of one clock are cut into vertical stripes of equal count. Each
# chain runs down the west half of its stripe and back up the east half,
# so that both ends lie near the scan pins on the north edge.
proc order_chains {insts count} {
  set placed {}
  foreach inst $insts {
    lappend placed [concat [location $inst] [list $inst]]
  }
  set placed [lsort -integer -index 0 $placed]
  set total  [llength $placed]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first  [expr {$index * $total / $count}]
    set last   [expr {($index + 1) * $total / $count - 1}]
    set stripe [lrange $placed $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set down   [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set up     [lsort -integer -increasing -index 1 [lrange $stripe $middle end]]
    set chain  {}
    foreach entry [concat $down $up] {
      lappend chain [lindex $entry 2]
    }
    lappend chains $chain
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach scan_out unresolved
proc move_sync_from_end {chain} {
  global sync_first_stage
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain holds only synchronizer first stages"
  }
  if {$index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [concat $chain [list $keep]]
}

set chains {}
foreach chain [order_chains [dict get $flops clk_core] $core_chains] {
  lappend chains [list clk_core [move_sync_from_end $chain]]
}
foreach chain [order_chains [dict get $flops pclk] $apb_chains] {
  lappend chains [list pclk [move_sync_from_end $chain]]
}

# ----------------------------------------------------------------------------
# Connect
# ----------------------------------------------------------------------------

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan_out must stay at 0 in functional mode, so the chain end reaches the
# port through an AND with scan_en. Synthesis drives the port from a tie
# cell, directly or through a port buffer; the tie is taken off.
proc drive_scan_out {index source_net} {
  global block db scan_out_gate
  set net  [port_net "scan_out\[$index\]"]
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_gate_$index]
  [$gate findITerm A] connect $source_net
  [$gate findITerm B] connect [$block findNet scan_en]
  $gate setLocation {*}[location [[driver_of $source_net] getInst]]
  $gate setPlacementStatus PLACED

  set driver [driver_of $net]
  if {$driver eq ""} {
    [$gate findITerm Y] connect $net
    return
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    set gated [odb::dbNet_create $block scan_gated_$index]
    $input disconnect
    $input connect $gated
    [$gate findITerm Y] connect $gated
    remove_idle_ties $tie_net
  } elseif {[regexp {^TIE} $master]} {
    $driver disconnect
    remove_idle_ties $net
    [$gate findITerm Y] connect $net
  } else {
    error "scan_out\[$index\] is driven by [$inst getName] ($master)"
  }
}

proc remove_idle_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set index 0
set report {}
foreach entry $chains {
  lassign $entry clock chain
  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$output getNet]
  }
  drive_scan_out $index $previous
  lappend report [format "chain %d  %-8s  %5d flops  first %s  last %s" $index $clock \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

# The scan_out gates take their supply pins like every other cell
global_connect

set channel [open $build_dir/scan_chains.rpt w]
puts $channel [join $report "\n"]
puts $channel ""
set index 0
foreach entry $chains {
  lassign $entry clock chain
  foreach inst $chain {
    puts $channel "$index $clock [$inst getName]"
  }
  incr index
}
close $channel
puts [join $report "\n"]
