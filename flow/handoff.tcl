# ============================================================================
# handoff.tcl    Timing views, parasitics, abstract and netlists
# ============================================================================

source flow/settings.tcl
set handoff_dir  [flow_setting HANDOFF_DIR    build/handoff]
set work_dir     [flow_setting HANDOFF_WORK   $handoff_dir/work]
set corner       [flow_setting HANDOFF_CORNER slow]
set mode         [flow_setting HANDOFF_MODE   func]
set view_sdc     [flow_setting HANDOFF_SDC    $sdc_func]
set view_name    [expr {$mode eq "func" ? "${design}_${corner}" : "${design}_${mode}_${corner}"}]
set first_corner [expr {$corner eq [lindex $repair_corners 0]}]

# One corner a session, because a model written with several corners
# loaded can take the clock-to-output delay of another corner. The loader
# reads sdc_func, which here holds the view constraints of the mode.
set stage_input $build_dir/final.odb
set lib_corners [list $corner]
set sdc_func    $view_sdc
source flow/load.tcl

# The constraints are read again as they stand behind the tree, without
# the shift paths that the flow adds for hold repair
set ::clock_tree_built 1
read_sdc $view_sdc

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the layout is extracted once
# and every corner reads and hands off the same parasitics
set extracted $work_dir/$design.spef
if {![file exists $extracted]} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $extracted
}
read_spef $extracted
if {$mode eq "func"} {
  file copy -force $extracted $handoff_dir/${design}_${corner}.spef
}

# A timing model can count a driving cell or an input slew at the clock
# port into every arc, which the top then counts again with its own
# driver. The constraints as the session holds them must set neither.
set session_sdc $work_dir/session_${mode}_${corner}.sdc
write_sdc $session_sdc
set channel [open $session_sdc]
set port_drives [regexp -all -inline -line {^\s*set_(?:driving_cell|drive|input_transition)\s.*$} [read $channel]]
close $channel
if {[llength $port_drives]} {
  error "[llength $port_drives] port drives reach the view session of $mode at $corner, such as [lindex $port_drives 0]"
}

write_timing_model -library_name $view_name -cell_name $design $handoff_dir/$view_name.lib
if {$first_corner} {
  set timer_sdc [expr {$mode eq "func" ? "$design.sdc" : "${design}_${mode}_timer.sdc"}]
  file copy -force $session_sdc $handoff_dir/$timer_sdc
}

# The register files and the views common to both modes come from the
# functional session
if {$mode ne "func"} {
  exit 0
}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Every corner reads the typical view of the register files, so a figure
# of the model whose worst path starts or ends at one is an estimate
set register_files {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend register_files [$inst getName]
  }
}

proc on_register_file {name} {
  global register_files
  return [expr {[lindex [split $name /] 0] in $register_files}]
}

proc worst_setup {args} {
  with_output_to_variable text [list report_checks -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  set start ""
  set end   ""
  set slack ""
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  regexp {(-?[0-9.]+)\s+slack \(} $text -> slack
  return [list $start $end $slack]
}

set code  [dict get $corner_libraries $corner]
set notes [list]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  lassign [worst_setup -from [all_registers -clock $name -clock_pins] \
    -to [all_registers -clock $name -data_pins]] start end slack
  if {$slack eq ""} {
    error "no register-to-register path of $name"
  }
  set touches [expr {[on_register_file $start] || [on_register_file $end] ? "a register file" : "no register file"}]
  lappend notes [format "%s  %-8s  worst register-to-register setup slack %+.1f ps, %s to %s (%s)" \
    $code $name $slack $start $end $touches]
}

set clock_pins {}
set data_pins  {}
foreach name $register_files {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
}
lassign [worst_setup -from $clock_pins] start end from_slack
lassign [worst_setup -to $data_pins] start end to_slack
if {$from_slack eq "" || $to_slack eq ""} {
  error "no setup path from or into the register files"
}
lappend notes [format "%s  %-8s  worst setup slack %+.1f ps from a register file, %+.1f ps into one" \
  $code clk_core $from_slack $to_slack]

# The port arcs of the model rest on a register file only where a port
# reaches one through logic
if {$first_corner} {
  set reached {}
  foreach pin [get_fanin -to $data_pins -startpoints_only] {
    if {[get_property $pin is_port]} {
      lappend reached [get_full_name $pin]
    }
  }
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $register_files] -filter "direction == output"] {
    lappend outputs $pin
  }
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    if {[get_property $pin is_port]} {
      lappend reached [get_full_name $pin]
    }
  }
  if {[llength $reached]} {
    lappend notes "ports whose arcs pass a register file: [lsort -unique $reached]"
  } else {
    lappend notes "no port reaches a register file through logic, so no port arc rests on their view"
  }
}

set channel [open $work_dir/register_files_${corner}.txt w]
puts $channel [join $notes \n]
close $channel

# ----------------------------------------------------------------------------
# Views common to all corners
# ----------------------------------------------------------------------------

if {$first_corner} {
  # Cover obstructions on every layer in use, because the block was timed
  # without wires of the top level over it
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef

  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog $handoff_dir/$design.v
  write_verilog -remove_cells $physical_masters $handoff_dir/${design}_logical.v

  file mkdir $handoff_dir/slice
  set slice_report $handoff_dir/slice/slice_final.rpt
  source flow/slice_check.tcl
}
