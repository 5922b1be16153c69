# ============================================================================
# integration_block.tcl    Clock arrivals and scan_en tree of the hand-off
# ============================================================================

source flow/settings.tcl
source flow/readin_settings.tcl
set figures_dir  [flow_setting FIGURES_DIR  build/integration]
set figures_mode [flow_setting FIGURES_MODE func]
set constraints  [timer_constraints $figures_mode]

set lib_corners [dict get $mode_corners $figures_mode]
set_thread_count $thread_count
source flow/libraries.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set views [list $views_dir/$design.v $constraints]
foreach corner $lib_corners {
  lappend views $views_dir/${design}_${corner}.spef
}
foreach view $views {
  if {![file exists $view]} {
    puts "FAILED: missing view $view"
    exit 1
  }
}

read_verilog $views_dir/$design.v
link_design $design
read_sdc $constraints

# The views carry no driving cell, so the one of the block's own
# constraints is put back, as the read-in does
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

foreach corner $lib_corners {
  read_spef -corner $corner $views_dir/${design}_${corner}.spef
}

file mkdir $figures_dir
set figures_file [open $figures_dir/block_$figures_mode.txt w]
puts $figures_file "# Written by flow/integration_block.tcl from $views_dir, $figures_mode mode"

proc figure {args} {
  global figures_file
  puts $figures_file [join $args " "]
  puts [join $args " "]
}

if {$figures_mode eq "func"} {

  # --------------------------------------------------------------------------
  # Register clock pins
  # --------------------------------------------------------------------------

  # Clock gates are branch points of the tree, not registers. Both clock
  # pins of each register file count for the insertion, as in the hand-off
  # clock report, but only the flops count for the mean, which is the
  # budget reference of the constraints.
  set register_files {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      dict set register_files [$inst getName] [lmap name {rclk wclk} {get_pins [$inst getName]/$name}]
    }
  }

  foreach clock $readin_clocks {
    set flops($clock) {}
    set macros($clock) {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_property $pin instance]
      set name [get_full_name $cell]
      if {[dict exists $register_files $name]} {
        lappend macros($clock) {*}[dict get $register_files $name]
      } elseif {![string match ICG* [get_property $cell ref_name]]} {
        lappend flops($clock) $pin
      }
    }
    set macros($clock) [lsort -unique $macros($clock)]
    if {[llength $flops($clock)] == 0} {
      puts "FAILED: no flop of $clock"
      exit 1
    }
  }

  # --------------------------------------------------------------------------
  # Arrivals of each corner
  # --------------------------------------------------------------------------

  foreach corner $lib_corners {
    set code [dict get $corner_libraries $corner]
    foreach clock $readin_clocks {
      set latency [clock_latency $clock $corner]
      if {$latency eq ""} {
        puts "FAILED: no clock latency of $clock at $code"
        exit 1
      }
      figure arrivals $clock $code {*}[lmap value [lrange $latency 0 1] {format %.1f $value}]

      foreach group {flops macros} {
        set midpoints($group) {}
        foreach pin [set ${group}($clock)] {
          set arrival [pin_arrival $pin $clock $corner]
          if {$arrival eq ""} {
            puts "FAILED: no rising $clock edge at [get_full_name $pin] at $code"
            exit 1
          }
          lappend midpoints($group) [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        }
      }
      set tap    [expr {[tcl::mathop::+ {*}$midpoints(flops)] / [llength $midpoints(flops)]}]
      set latest [tcl::mathfunc::max {*}$midpoints(flops) {*}$midpoints(macros)]
      figure tap $clock $code [format %.1f $tap] [llength $midpoints(flops)]
      figure latest $clock $code [format %.1f $latest] [llength $midpoints(macros)]
    }
  }

  close $figures_file
  exit 0
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

set enable_net [[ord::get_db_block] findNet scan_en]
if {$enable_net eq "NULL" || [llength [get_ports -quiet scan_en]] != 1} {
  puts "FAILED: no port scan_en in $views_dir/$design.v"
  exit 1
}

# buffer, inverter or an empty string
proc repeater_kind {master} {
  set lib_cell [lindex [get_lib_cells */$master] 0]
  if {[get_property $lib_cell is_buffer]} {
    return buffer
  }
  if {[get_property $lib_cell is_inverter]} {
    return inverter
  }
  return ""
}

# Whether a net reaches a scan_out port, directly or through buffers and
# inverters
proc reaches_scan_out {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater_kind [[$inst getMaster] getName]] ne ""} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_scan_out [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every buffer and inverter behind the port is followed to the pins that
# end the tree. An SE pin is a clock gate's or a scan flop's, and any
# other pin must belong to a gate in front of a scan_out port.
set repeaters {buffer 0 inverter 0}
set sinks {scan_flop 0 clock_gate 0 scan_out_gate 0}
set others {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst     [$iterm getInst]
    set master   [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set kind     [repeater_kind $master]
    set outputs  {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }

    if {$kind ne ""} {
      dict incr repeaters $kind
      lappend nets {*}$outputs
    } elseif {$pin_name eq "SE" && [string match ICG* $master]} {
      dict incr sinks clock_gate
    } elseif {$pin_name eq "SE"} {
      dict incr sinks scan_flop
    } elseif {[llength $outputs] == 1 && [reaches_scan_out [lindex $outputs 0]]} {
      dict incr sinks scan_out_gate
    } else {
      lappend others "[$inst getName]/$pin_name ($master)"
    }
  }
}

figure scan_en_repeaters {*}[dict values $repeaters]
figure scan_en_pins {*}[dict values $sinks] [llength $others]
foreach name [lrange $others 0 9] {
  puts "other pin on scan_en: $name"
}
if {[dict get $sinks scan_flop] == 0} {
  puts "FAILED: scan_en reaches no scan flop"
  exit 1
}

# ----------------------------------------------------------------------------
# scan_en setup and hold at the pin
# ----------------------------------------------------------------------------

# Both modes hold scan_en by case analysis, so its change is timed here as
# a data input of each clock in turn, from an input delay of 0. Its paths
# through the scan_out gates end at ports and are left out.
set enable [get_ports scan_en]
unset_case_analysis $enable
set_false_path -from $enable -to [all_outputs]

foreach clock $readin_clocks {
  set_input_delay 0 -clock $clock $enable
  set period [get_property [get_clocks $clock] period]
  foreach corner $lib_corners {
    set code  [dict get $corner_libraries $corner]
    set setup [find_timing_paths -from $enable -to [get_clocks $clock] -path_delay max -scenes $corner]
    set hold  [find_timing_paths -from $enable -to [get_clocks $clock] -path_delay min -scenes $corner]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      puts "FAILED: no path from scan_en to $clock at $code"
      exit 1
    }
    figure scan_en_timing $clock $code [format %.1f [expr {$period - [get_property $setup slack]}]] \
      [format %.1f [expr {-[get_property $hold slack]}]] \
      [get_full_name [get_property $setup endpoint]] [get_full_name [get_property $hold endpoint]]
  }
  unset_input_delay -clock $clock $enable
}

close $figures_file
