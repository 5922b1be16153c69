# ============================================================================
# check_floorplan.tcl    Floorplan and scan rules on a placed DEF
# ============================================================================

source flow/settings.tcl
set check_def [flow_setting CHECK_DEF $build_dir/2_gplace.def]

read_lef $tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $check_def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {$width / $height}]
verdict [expr {abs($ratio - 1.5) < 0.015}] outline \
  [format "%.3f x %.3f um, width over height %.3f" $width $height $ratio]

# Fill is no part of the utilization. Behind the clock tree nothing is
# left to come, so the measured figure is judged.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set tree_built 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
  }
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$tree_built} {
  verdict [expr {abs($placed - $util_target) <= $util_window}] utilization \
    [format "%.1f%% measured, target %.1f%% +- %.1f" $placed $util_target $util_window]
} else {
  set projected [expr {100.0 * ($cell_area * (1.0 + $growth_after_place) + $macro_area) / $core_area}]
  verdict [expr {abs($projected - $util_target) <= $util_window}] utilization \
    [format "%.1f%% placed, %.1f%% projected, target %.1f%% +- %.1f" \
      $placed $projected $util_target $util_window]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc expected_edge {name} {
  switch -glob -- $name {
    s_axis_*   { return west }
    m_axis_*   { return east }
    apb_*      -
    irq        -
    pclk       -
    presetn    -
    scan_*     { return north }
    clk_core   -
    rst_core_n { return south }
  }
  return ""
}

set wrong {}
set high  {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $bterm] x1 y1 x2 y2 layer
  set edge ""
  if {$x1 <= [$die xMin]} { set edge west }
  if {$x2 >= [$die xMax]} { set edge east }
  if {$y1 <= [$die yMin]} { set edge south }
  if {$y2 >= [$die yMax]} { set edge north }
  if {$edge ne [expected_edge $name]} {
    lappend wrong "$name ($edge)"
  }
  if {[scan $layer M%d level] == 1 && $level > 7} {
    lappend high "$name ($layer)"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set along [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
    dict lappend buses $bus [list $bit $along]
  }
}
verdict [expr {[llength $wrong] == 0}] pin_edges \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "every port on its edge"}]
verdict [expr {[llength $high] == 0}] pin_layers \
  [expr {[llength $high] ? [join [lrange $high 0 4] ", "] : "every pin on M7 or below"}]

set disorder {}
dict for {bus bits} $buses {
  set previous ""
  foreach entry [lsort -integer -index 0 $bits] {
    set along [lindex $entry 1]
    if {$previous ne "" && $along <= $previous} {
      lappend disorder $bus
      break
    }
    set previous $along
  }
}
verdict [expr {[llength $disorder] == 0}] pin_order \
  [expr {[llength $disorder] ? [join $disorder ", "] : "[dict size $buses] buses in bit order"}]

lassign [pin_box [$block findBTerm clk_core]] x1 y1 x2 y2
set offset [expr {[um [expr {($x1 + $x2) / 2}]] - $width / 2}]
verdict [expr {abs($offset) < 0.5}] clock_pin [format "clk_core %.3f um from the south midpoint" $offset]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Orientation and region of each macro, thirds counted from the west
set third [expr {$width / 3.0}]
foreach {pattern orient region} {
  *u_cov_mem0* MY north-west
  *u_cov_mem1* MY north-west
  *u_inv_mem0* MY centre
  *u_inv_mem1* R0 centre
  *u_wgt_mem*  MY east
} {
  set inst [macro $pattern]
  if {$inst eq ""} {
    verdict 0 macro "no macro matches $pattern"
    continue
  }
  lassign [centre $inst] x y
  switch $region {
    north-west { set inside [expr {$x < $third && $y > $height / 2}] }
    centre     { set inside [expr {$x > $third && $x < 2 * $third}] }
    east       { set inside [expr {$x > 2 * $third}] }
  }
  set box [$inst getBBox]
  set grid [$block getTech]
  set on_grid [expr {[$box xMin] % [$grid getManufacturingGrid] == 0 && [$box yMin] % [$grid getManufacturingGrid] == 0}]
  verdict [expr {[$inst getOrient] eq $orient && $inside && $on_grid}] macro \
    [format "%s %s at %.3f %.3f, wants %s in the %s" [$inst getName] [$inst getOrient] $x $y $orient $region]
}

set inv0 [macro *u_inv_mem0*]
set inv1 [macro *u_inv_mem1*]
set wgt  [macro *u_wgt_mem*]
if {$inv0 ne "" && $inv1 ne "" && $wgt ne ""} {
  set facing [expr {[[$inv0 getBBox] xMax] < [[$inv1 getBBox] xMin]}]
  set level  [expr {[[$inv0 getBBox] yMin] == [[$inv1 getBBox] yMin] && [[$wgt getBBox] yMin] == [[$inv0 getBBox] yMin]}]
  verdict [expr {$facing && $level}] banks "inverse banks face each other, weight bank level with them"
}

# Keep-out: no cell centre inside a macro or its halo, which also holds
# before legalization
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach other [$block getInsts] {
    if {[$other isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
      lappend intruders "[$other getName] at [$inst getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_out \
  [expr {[llength $intruders] ? "[llength $intruders] cells, [lindex $intruders 0]" : "no cell within the halos"}]

# Straps of both nets over the M4 supply stripes of every macro
set uncovered {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set stripes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M4"} {
        lappend stripes [list [$rect xMin] [$rect xMax]]
      }
    }
  }
  lassign [lindex $stripes 0] left right
  foreach net {VDD VSS} {
    set crossed 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" \
            && [$wire xMin] >= $left && [$wire xMax] <= $right \
            && [$wire yMin] <= [[$inst getBBox] yMin] && [$wire yMax] >= [[$inst getBBox] yMax]} {
          set crossed 1
        }
      }
    }
    if {!$crossed} {
      lappend uncovered "[$inst getName] $net"
    }
  }
}
verdict [expr {[llength $uncovered] == 0}] macro_straps \
  [expr {[llength $uncovered] ? [join $uncovered ", "] : "M9 straps of VDD and VSS cross every macro"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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

# The next stop of a chain from a net: an SI pin or the scan_out port,
# searched through the buffers and inverters that repair puts on nets and
# through the scan_en gate in front of scan_out
proc next_stop {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set through [expr {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] \
        || [string match scan_gate_* [$inst getName]]}]
      if {[$iterm isInputSignal] && $through} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Follows one chain from scan_in through SI and QN to its scan_out port
proc follow_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set port "scan_out\[$index\]"
  set flops {}
  while {[llength $flops] < 100000} {
    lassign [next_stop $net $port] kind stop
    if {$kind eq "port"} {
      return [list 1 $flops]
    }
    if {$kind ne "flop" || $stop in $flops} {
      return [list 0 $flops]
    }
    lappend flops $stop
    set net [[$stop findITerm QN] getNet]
  }
  return [list 0 $flops]
}

set on_chain 0
set chain_faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [follow_chain $index] closed flops
  set clocks {}
  foreach inst $flops {
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  incr on_chain [llength $flops]
  if {!$closed} {
    lappend chain_faults "chain $index open after [llength $flops] flops"
  } elseif {[llength $clocks] != 1} {
    lappend chain_faults "chain $index mixes [join $clocks { and }]"
  } elseif {[string match $sync_first_stage [[lindex $flops end] getName]]} {
    lappend chain_faults "chain $index ends on [[lindex $flops end] getName]"
  }
  puts [format "      chain %d  %-8s %5d flops" $index [join $clocks /] [llength $flops]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  lappend chain_faults "$on_chain of $scan_flops scan flops on chains"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "$scan_chains chains, one clock each, $on_chain flops"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_faults {}
foreach setting [list $signal_layers $clock_layers] {
  lassign [split $setting -] low top
  if {[scan $top M%d level] != 1 || $level > 7} {
    lappend layer_faults "setting $setting"
  }
}
# Signal wires above M7, read from the NETS section of the DEF
set routed_high 0
set channel [open $check_def r]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW) +M(8|9) } $line]} {
    incr routed_high
  }
}
close $channel
if {$routed_high > 0} {
  lappend layer_faults "$routed_high signal wires above M7"
}
verdict [expr {[llength $layer_faults] == 0}] routing_layers \
  [expr {[llength $layer_faults] ? [join $layer_faults ", "] : "signals $signal_layers, clocks $clock_layers"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures rules on $check_def"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $check_def"
