# ============================================================================
# synth.tcl    Synthesis of libourne_bf at the slow corner
# ============================================================================

# Words: output folder, SDC, platform folder, threads, Vt flavours, build, RTL files
lassign $argv out_dir sdc_file platform_dir threads flavours build
set rtl_files [lrange $argv 6 end]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF)
set lib_dir $platform_dir/lib/NLDM
foreach flavour $flavours {
  read_liberty \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_32x46.lib

# Weak cells, as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops only where a scan twin exists (DFFHQNx1 to x3), and no latches
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top libourne_bf {*}$rtl_files
set_reset_inputs {rst_core_n presetn}
set_thread_count $threads

# Registers keep their names, polarity and count, so that the RTL comparison
# of sign-off can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The unit build keeps module borders for the cell count alone. It is a few
# percent larger than the flat netlist and is never laid out.
if {$build eq "units"} {
  set_keep_hierarchy lbf_*
}

read_sdc -read_dir /opt/signoff $sdc_file

# Nets that a metal-only change taps stay by name in the flat build: the
# list names each net, or a range of bits, and ports need nothing
set kept_nets {}
set kept_list [open flow/kept_nets.txt]
if {$build eq "units"} {
  close $kept_list
  set kept_list [open /dev/null]
}
foreach line [split [read $kept_list] \n] {
  set net [lindex [regsub {#.*} $line {}] 0]
  if {$net eq ""} {
    continue
  }
  set names $net
  if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $net -> base high low]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$base\[$bit\]"
    }
  }
  foreach name $names {
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set found [get_nets -quiet $name]
    if {[llength $found] != 1} {
      error "kept net $name: [llength $found] nets found"
    }
    lappend kept_nets $found
  }
}
close $kept_list
if {[llength $kept_nets]} {
  set_dont_touch $kept_nets
}
puts "kept nets: [llength $kept_nets]"

# Room for what layout loses: the late cell derate is 5% over the layout's
set_timing_derate -late -cell_delay 1.10

# Clock gates in place of the enable multiplexers of the units whose
# registers are seldom loaded at the workload. The gate is the kit's, and
# the layout joins its test pin to scan_en. Registers behind the gates that
# the RTL writes (lanes, covariance accumulator, weight engine) get none,
# nor does the weight engine's own control, whose gates would cost more
# than they save. An enable that synthesis finds late keeps its multiplexer.
set gated_units {u_sched.* u_cdc.* u_ingress.* u_cov_acc.* u_beam.*}
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -not_behind_gates \
  -except {u_sched.u_weight_ctrl.*} {*}$gated_units

# An always-enabled gate would otherwise be removed
set clock_gates [get_cells -hierarchical *u_icg]
if {![llength $clock_gates]} {
  error "no clock gate found"
}
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if {$build eq "units"} {
  synthesize
} else {
  synthesize -stages $out_dir/stages
}

# All five register files must remain, since the floorplan places each one
set macros [get_cells -filter {ref_name =~ fakeregfile*} *]
if {[llength $macros] != 5} {
  error "[llength $macros] register files in the netlist, 5 expected"
}

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Each unit counts the cells of the units below it
if {$build eq "units"} {
  set cells {}
  set registers {}
  set areas {}
  foreach cell [get_cells *] {
    set levels [lrange [split [get_full_name $cell] /] 0 end-1]
    set register [string match DFF* [get_property $cell ref_name]]
    set area [get_property $cell area]
    for {set depth 0} {$depth <= [llength $levels]} {incr depth} {
      set unit [join [linsert [lrange $levels 0 [expr {$depth - 1}]] 0 libourne_bf] /]
      if {![dict exists $cells $unit]} {
        dict set cells $unit 0
        dict set registers $unit 0
        dict set areas $unit 0.0
      }
      dict incr cells $unit
      dict incr registers $unit $register
      dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    }
  }

  set report [open $out_dir/cells_by_unit.rpt w]
  puts $report [format "%-48s %8s %10s %12s" unit cells registers "area (um2)"]
  foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-48s %8d %10d %12.1f" $unit [dict get $cells $unit] [dict get $registers $unit] [dict get $areas $unit]]
  }
  close $report
  report_cell_usage > $out_dir/cells_by_module.rpt
  exit 0
}

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                  > $out_dir/results.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_checks -path_count 20    > $out_dir/timing.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_design_area              > $out_dir/area.rpt
write_register_record $out_dir/registers.tsv

write_netlist -flat $out_dir/libourne_bf.v
