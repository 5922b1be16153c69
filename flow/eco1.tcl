# ============================================================================
# eco1.tcl    ECO 1 on the routed release database
# ============================================================================

source flow/settings.tcl
set start_db        [flow_setting ECO_START_DB        build/flow/final.odb]
set release_netlist [flow_setting ECO_RELEASE_NETLIST build/synth/libourne_bf.v]
set eco_netlist     [flow_setting ECO_NETLIST         build/eco1/synth/libourne_bf.v]
set scan_report     [flow_setting ECO_SCAN_REPORT     build/flow/scan_chains.rpt]

set stage_input $start_db
set lib_corners $repair_corners
set ::clock_tree_built 1
source flow/load.tcl
source flow/timing.tcl
source flow/eco1_netlist.tcl
source flow/eco1_layout.tcl

set db [ord::get_db]

# New registers keep the names of synthesis, so that the equivalence check
# pairs them. Every other new cell and net takes the prefix.
set prefix eco1_

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Routed netlist
set physical_masters {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/eco1_start.v

# Comparison
read_flat_netlist old $release_netlist
read_flat_netlist new $eco_netlist
read_flat_netlist db  $build_dir/eco1_start.v
index_database_registers

set diff [compare_netlists]
if {[llength [dict get $diff removed]]} {
  error "the new netlist lacks end points of the release: [dict get $diff removed]"
}
set faults [check_routed_netlist $diff]
if {[llength $faults]} {
  error "routed netlist and release synthesis differ: [join [lrange $faults 0 9] {; }]"
}

# New registers need a scan twin
set new_registers [dict get $diff registers]
foreach register $new_registers {
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(R|L|SL)$} $new_master($register)]} {
    error "new register $register is a $new_master($register), which has no scan twin"
  }
}

# Patch plan
index_database_nets
set end_nets {}
foreach point [concat [dict get $diff added] [lmap entry [dict get $diff changed] {lindex $entry 0}]] {
  lappend end_nets [dict get [dict get $diff new_points] $point]
}
set copies [plan_patch $end_nets]

# Netlist report
set matched 0
foreach net [array names resolution] {
  if {[lindex $resolution($net) 0] eq "net" && [info exists new_driver($net)]
      && ![is_register_cell $new_master([lindex $new_driver($net) 0])]} {
    incr matched
  }
}
puts [format "eco: %d new registers, %d changed end points, %d gates to copy, %d nets found in the layout" \
  [llength $new_registers] [llength [dict get $diff changed]] [llength $copies] $matched]

set channel [open $build_dir/eco1_netlist.rpt w]
puts $channel "release synthesis  $release_netlist"
puts $channel "new synthesis      $eco_netlist"
puts $channel "routed start       $start_db"
puts $channel ""
puts $channel "new registers: [llength $new_registers]"
foreach register $new_registers {
  puts $channel "  $register  $new_master($register)  [clock_source new $register]"
}
puts $channel "changed end points: [llength [dict get $diff changed]]"
foreach entry [dict get $diff changed] {
  puts $channel "  [lindex $entry 0]  ([lindex $entry 1])"
}
puts $channel "gates copied: [llength $copies]"
puts $channel "nets of the new cones found in the layout: $matched"
close $channel

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

set added_cells {}
set touched_nets {}

# New registers as scan flops
foreach register $new_registers {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $new_master($register) -> drive flavour
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [database_name $register]]
  lappend added_cells $inst
}

# Copied gates
foreach instance $copies {
  set master [$db findMaster $new_master($instance)]
  if {$master eq "NULL"} {
    error "no library cell $new_master($instance)"
  }
  lappend added_cells [odb::dbInst_create $block $master [database_name $prefix$instance]]
}

# Output nets
foreach instance [concat $copies $new_registers] {
  set inst [$block findInst [database_name [expr {$instance in $new_registers ? $instance : "$prefix$instance"}]]]
  foreach {pin net} $new_pins($instance) {
    if {[output_pin $new_master($instance) $pin]} {
      [$inst findITerm $pin] connect [odb::dbNet_create $block [database_name $prefix$net]]
    }
  }
}

# Input nets
foreach instance $copies {
  set inst [$block findInst [database_name $prefix$instance]]
  foreach {pin net} $new_pins($instance) {
    if {![output_pin $new_master($instance) $pin]} {
      [$inst findITerm $pin] connect [resolved_net $net]
    }
  }
}

# End points onto their new cones
set old_nets {}
set timing_pins {}
foreach point [concat [dict get $diff added] [lmap entry [dict get $diff changed] {lindex $entry 0}]] {
  set net [resolved_net [dict get [dict get $diff new_points] $point]]
  lassign [split $point /] owner pin
  if {$owner eq "port"} {
    set port_net [[$block findBTerm $pin] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        lappend old_nets $port_net
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${prefix}port_[llength $added_cells]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend added_cells $buffer
    lappend timing_pins [get_ports $pin]
    continue
  }
  set name [expr {[info exists db_register($owner)] ? $db_register($owner) : [new_register_name $owner]}]
  set name [[$block findInst [database_name $name]] getName]
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old_net
  }
  $iterm connect $net
  lappend timing_pins [get_pins $name/$pin]
}

foreach net $old_nets {
  add_touched $net
}

# Dead gates
set removed_cells [sweep_dead_logic $old_nets]
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] dead cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Window of fillers opened around each new cell, in um and rows
set eco_window_x    3.0
set eco_window_rows 2

set gave_way [place_new_cells $added_cells]

# ----------------------------------------------------------------------------
# Clock and scan
# ----------------------------------------------------------------------------

# Nearest leaf of the same clock and gate, and a place in the chain just
# before the nearest scan flop of that clock
foreach register $new_registers {
  set inst [$block findInst [database_name $register]]
  set leaf [nearest_clock_leaf $inst [clock_source new $register]]
  [$inst findITerm CLK] connect $leaf
  add_touched $leaf

  set neighbour [nearest_scan_flop $inst [clock_port_of $leaf]]
  set enable [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  add_touched $enable

  set input [$neighbour findITerm SI]
  set previous [$input getNet]
  $input disconnect
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [database_name ${prefix}scan_$register]]
  }
  $input connect [$output getNet]
  add_touched $previous
  add_touched [$output getNet]
  lappend timing_pins [get_pins [$inst getName]/SI] [get_pins [$neighbour getName]/SI]
  puts "eco: [$inst getName] on [$leaf getName], scan before [$neighbour getName]"
}

# Chain report
write_scan_report $scan_report $build_dir/scan_chains.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

route_touched
filler_placement -prefix ${prefix}FILLER_1_ $fill_cells
extract_parasitics -ext_model_file $extraction_rules -for_timing

# ----------------------------------------------------------------------------
# Repair of the touched paths
# ----------------------------------------------------------------------------

# As in the release ECO, a touched end that fails setup or comes within the
# ECO margin of hold is repaired, toward the hold margin. The step is the
# least delay of one hold buffer at the fast corner.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step   8.0
set eco_rounds      4

for {set round 2} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  set repaired [repair_touched_timing $timing_pins]
  if {![llength $repaired]} {
    global_route -end_incremental
    break
  }
  foreach inst $repaired {
    if {$inst ni $added_cells} {
      lappend added_cells $inst
    }
  }
  lappend gave_way {*}[place_new_cells $repaired]
  route_touched
  filler_placement -prefix ${prefix}FILLER_${round}_ $fill_cells
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

global_connect
check_placement

# Start cells in place
set missing 0
set moved {}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
  } elseif {[list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved] || $missing != [llength $gave_way] + [llength $removed_cells]} {
  error "start cells moved: [llength $moved] ([lrange $moved 0 4]), missing: $missing"
}

# Design rules
drt::check_drc -output_file $build_dir/eco1_drc.rpt
set channel [open $build_dir/eco1_drc.rpt r]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
puts "design rules: $drc_count violations"

# Antennas
set antenna_faults [check_antennas -report_file $build_dir/eco1_antenna.rpt]

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

if {$drc_count > 0 || $antenna_faults > 0} {
  error "ECO layout has $drc_count rule violations and $antenna_faults antenna faults"
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

# Reports
corner_summary eco1 $repair_corners
write_eco_report $build_dir/eco1.rpt
