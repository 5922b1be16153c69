# ============================================================================
# check_floorplan.tcl    Floorplan, scan, spare and kept-net rules on a DEF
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
set chain_of [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [follow_chain $index] closed flops
  set clocks {}
  foreach inst $flops {
    dict set chain_of [$inst getName] $index
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      set clock "no clock"
    }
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

# Spare flops are scan flops that stay off the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops} {
  lappend chain_faults "$on_chain of $scan_flops scan flops on chains"
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "$scan_chains chains, one clock each, $on_chain flops"}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Faults of the rules below, listed one a line after a failing verdict
set faults [dict create]

proc note {rule kind text} {
  global faults
  dict lappend faults $rule [list $kind $text]
}

proc judge {rule good} {
  global faults
  if {![dict exists $faults $rule]} {
    verdict 1 $rule $good
    return
  }
  set kinds [dict create]
  foreach entry [dict get $faults $rule] {
    lassign $entry kind text
    dict lappend kinds $kind $text
  }
  set parts {}
  dict for {kind texts} $kinds {
    lappend parts "[llength $texts] $kind ([lindex $texts 0])"
  }
  verdict 0 $rule [join $parts ", "]
  foreach entry [dict get $faults $rule] {
    puts "fault $rule [lindex $entry 1]"
  }
}

proc net_of {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# The plan written by the spare stage. Without it no spare rule can pass.
set spare_plan  [flow_setting SPARE_PLAN $build_dir/spares.tsv]
set spare_rules {spare_cells spare_places spare_ties spare_outputs spare_scan}
set plan [dict create]
if {[catch {open $spare_plan r} channel]} {
  foreach rule $spare_rules {
    note $rule "unusable plan" "no plan $spare_plan"
  }
} else {
  gets $channel header
  if {$header ne "cluster\tinstance\tmaster\tx_um\ty_um\torient\tnet"} {
    note spare_cells "unusable plan" "unknown header in $spare_plan"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      note spare_cells "unusable plan" "unreadable line in $spare_plan: $line"
      continue
    }
    dict set plan [lindex $fields 1] [lreplace $fields 1 1]
  }
  close $channel
  if {[dict size $plan] == 0} {
    foreach rule $spare_rules {
      note $rule "unusable plan" "$spare_plan lists no spares"
    }
  }
}

# Name, master, place, orientation and status
set clusters  [dict create]
set tie_nets  [dict create]
set tie_cells [dict create]
dict for {name entry} $plan {
  lassign $entry cluster master x y orient net
  dict set clusters $cluster 1
  if {$net ne "-"} {
    dict set tie_nets $net $cluster
  }
  if {[string match TIELO* $master]} {
    dict set tie_cells $net $name
  }

  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    note spare_cells missing $name
    continue
  }
  set found [[$inst getMaster] getName]
  if {$found ne $master} {
    note spare_cells "other masters" "$name $found, plan $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != round($x * $dbu) || $at_y != round($y * $dbu)} {
    note spare_places moved [format "%s at %.3f %.3f, plan %s %s" $name [um $at_x] [um $at_y] $x $y]
  }
  if {[$inst getOrient] ne $orient} {
    note spare_places turned "$name [$inst getOrient], plan $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    note spare_places "not fixed" "$name [$inst getPlacementStatus]"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $plan [$inst getName]]} {
    note spare_cells unplanned [$inst getName]
  }
}

# Inputs on their row's tie net, other outputs open. Clock pins count as
# inputs here although their use is CLOCK.
dict for {name entry} $plan {
  lassign $entry cluster master x y orient net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name [$mterm getName]"
    set on  [net_of $iterm]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$on eq ""} {
        note spare_ties "inputs open" $pin
      } elseif {$on ne $net} {
        note spare_ties "inputs on another net" "$pin on $on, plan $net"
      }
    } elseif {[string match TIELO* $master]} {
      if {$on ne $net} {
        note spare_ties "tie outputs off their net" "$pin on [expr {$on eq {} ? {no net} : $on}], plan $net"
      }
    } elseif {$on ne ""} {
      note spare_outputs "outputs connected" "$pin on $on"
    }
  }
}

# Each tie net driven by its own tie cell alone, within its cluster
dict for {net_name cluster} $tie_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    note spare_ties "tie nets missing" $net_name
    continue
  }
  foreach bterm [$net getBTerms] {
    note spare_ties "tie nets on ports" "$net_name reaches port [$bterm getName]"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst_name
    }
    if {![dict exists $plan $inst_name] || [lindex [dict get $plan $inst_name] 0] ne $cluster} {
      note spare_ties "pins outside the cluster" "$net_name reaches $inst_name [[$iterm getMTerm] getName]"
    }
  }
  set own [expr {[dict exists $tie_cells $net_name] ? [dict get $tie_cells $net_name] : "no tie cell"}]
  if {$drivers ne [list $own]} {
    note spare_ties "tie nets with other drivers" \
      "$net_name driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], plan $own"
  }
}

# Spare flops on the chains traced above
dict for {name index} $chain_of {
  if {[dict exists $plan $name] || [string match spare_* $name]} {
    note spare_scan "flops on chains" "$name on chain $index"
  }
}

judge spare_cells   "[dict size $clusters] clusters, [dict size $plan] cells, each by name with its master"
judge spare_places  "every spare fixed at its planned place and orientation"
judge spare_ties    "[dict size $tie_nets] tie nets, each with its row's inputs and its own tie cell alone"
judge spare_outputs "every other output open"
judge spare_scan    "no spare flop on a chain"

# ----------------------------------------------------------------------------
# Kept nets
# ----------------------------------------------------------------------------

# A name on a port bus must be a port with a net. Other names are looked up
# as the database spells them: a net of the flat netlist keeps its escaped
# brackets there (u_apb_regs.read_value\[13\]), where a port's net does not.
set kept_list [flow_setting KEPT_NETS flow/kept_nets.txt]
set kept {}
if {[catch {open $kept_list r} channel]} {
  note kept_nets "unusable list" "no list $kept_list"
} else {
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([^#\s]\S*)} $line -> name]} {
      continue
    }
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend kept "$base\[$bit\]"
      }
    } else {
      lappend kept $name
    }
  }
  close $channel
  if {[llength $kept] == 0} {
    note kept_nets "unusable list" "$kept_list names no net"
  }
}

set port_names [dict create]
set port_buses [dict create]
foreach bterm [$block getBTerms] {
  dict set port_names [$bterm getName] $bterm
  dict set port_buses [regsub {\[[0-9]+\]$} [$bterm getName] ""] 1
}
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}

set kept_ports 0
foreach name $kept {
  if {[dict exists $port_buses [regsub {\[[0-9]+\]$} $name ""]]} {
    incr kept_ports
    if {![dict exists $port_names $name]} {
      note kept_nets "ports missing" $name
    } elseif {[[dict get $port_names $name] getNet] eq "NULL"} {
      note kept_nets "ports without a net" $name
    }
  } elseif {![dict exists $net_names [string map {[ \\[ ] \\]} $name]]} {
    note kept_nets "nets missing" $name
  }
}
judge kept_nets "[llength $kept] names of $kept_list, $kept_ports of them ports, each found"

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
