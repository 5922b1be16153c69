# ============================================================================
# ir_estimate.tcl    Static drop estimate of the power grid
# ============================================================================

source flow/settings.tcl
set stage_input [flow_setting IR_INPUT $build_dir/1_floorplan.odb]
set report      [flow_setting IR_REPORT $build_dir/ir_estimate.rpt]
source flow/load.tcl

# ----------------------------------------------------------------------------
# Resistance of the grid
# ----------------------------------------------------------------------------

# Sheet resistance from the platform's wire resistance at minimum width, in
# ohms a square, and cut resistance in ohms (the platform's values are in
# kilohms). The platform gives M8 and M9 no value, so they take that of M7.
set tech [ord::get_db_tech]
set file [open $platform_dir/setRC.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer per_um]} {
    set tech_layer [$tech findLayer $layer]
    $tech_layer setResistance [expr {$per_um * 1e3 * [ord::dbu_to_microns [$tech_layer getWidth]]}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via ohms]} {
    [$tech findLayer $via] setResistance [expr {$ohms * 1e3}]
  }
}
close $file
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach layer {M1 M4 M5 V4 V5 M9} {
  puts [format "resistance %s: %.3f" $layer [[$tech findLayer $layer] getResistance]]
}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

# Each register file draws the power of the drop limit, its Liberty power
# at the workload plus the 2 mW that the limit adds. Placed standard cells
# share the rest of the block's power by area.
set macro_watts [expr {$ir_macro_mw * 1e-3}]
set macro_count 0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $macro_masters} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
    incr macro_count
  } elseif {[$inst isPlaced] && ![$master isFiller] && [$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_watts [expr {$ir_block_mw * 1e-3 - $macro_count * $macro_watts}]
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr {[$master getWidth] * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_watts * $share}]
}
puts [format "load: %d register files at %.2f mW, %d cells sharing %.2f mW" \
  $macro_count $ir_macro_mw [llength $cells] [expr {$cell_watts * 1e3}]]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0
set output [open $report w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file [file rootname $report]_$net.csv
  set worst 0.0
  set worst_line {}
  set file [open [file rootname $report]_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $ir_supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_line $line
    }
  }
  close $file
  set line [format "ir estimate %s: %.2f %% (%.1f mV) at %s" $net \
    [expr {100.0 * $worst / $ir_supply}] [expr {1e3 * $worst}] $worst_line]
  puts $line
  puts $output $line
}
close $output
