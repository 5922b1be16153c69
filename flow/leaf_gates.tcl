# ============================================================================
# leaf_gates.tcl    Clock gates as the last stage of every clk_core leaf
# ============================================================================

# Every clk_core flop ends behind a clock gate that drives at most
# leaf_group_size sinks within leaf_group_span um. A gate that serves more,
# or spread registers, is copied by region, each copy with the gate's own
# enable. Copies are named after the gate with every character other than a
# letter, digit or underscore replaced, since the extraction of sign-off
# leaves nets with a dollar sign in a new name without parasitics. Ungated
# flops get a gate of the synthesis gates' cell with its enable tied high. Gated and ungated leaves then pass the same kind of
# stage, and their delays track across corners.

set clock_net   [$block findNet clk_core]
set scan_enable [$block findNet scan_en]
set sink_regexp {^(DFF|SDF|fakeregfile)}

proc leaf_span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Groups by bisection at the median, across the longer side of each group
proc leaf_groups {iterms size span} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  lassign [leaf_span $points] width height
  if {[llength $iterms] <= $size && $width + $height <= $span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low  [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [leaf_groups $low $size $span] [leaf_groups $high $size $span]]
}

proc leaf_centre {inst group} {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

set span_dbu [expr {round($leaf_group_span * $dbu)}]

# ----------------------------------------------------------------------------
# Gates copied by region
# ----------------------------------------------------------------------------

set copies 0
set gates_split 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal] && [regexp $sink_regexp [[[$sink getInst] getMaster] getName]]} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] != [llength [$gated getITerms]] - 1} {
    continue
  }
  set groups [leaf_groups $sinks $leaf_group_size $span_dbu]
  if {[llength $groups] == 1} {
    continue
  }
  leaf_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [regsub -all {[^A-Za-z0-9_]} "[$gate getName]_region_$index" _]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_clock]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    leaf_centre $copy $group
    incr copies
  }
  incr gates_split
}

# ----------------------------------------------------------------------------
# Always-enabled gates
# ----------------------------------------------------------------------------

set leaf_master [[ord::get_db] findMaster $leaf_gate_cell]
set tie_master  [[ord::get_db] findMaster $leaf_tie_cell]

set ungated {}
foreach iterm [$clock_net getITerms] {
  if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated $iterm
  }
}

set index 0
foreach group [leaf_groups $ungated $leaf_group_size $span_dbu] {
  set name leafgate_$index
  set gate [odb::dbInst_create $block $leaf_master $name]
  set tie  [odb::dbInst_create $block $tie_master ${name}_tie]
  set enable [odb::dbNet_create $block ${name}_enable]
  set gated  [odb::dbNet_create $block ${name}_clock]

  [$tie  findITerm H]    connect $enable
  [$gate findITerm ENA]  connect $enable
  [$gate findITerm SE]   connect $scan_enable
  [$gate findITerm CLK]  connect $clock_net
  [$gate findITerm GCLK] connect $gated

  foreach iterm $group {
    $iterm disconnect
    $iterm connect $gated
  }
  leaf_centre $gate $group
  leaf_centre $tie $group
  incr index
}

detailed_placement
puts "leaf gates: $gates_split gates copied $copies times by region, [llength $ungated] ungated clk_core flops behind $index always-enabled gates"
