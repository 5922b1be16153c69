# ============================================================================
# readin_block.tcl    Block figures from the hand-off netlist and parasitics
# ============================================================================

source flow/settings.tcl
source flow/readin_settings.tcl
set readin_mode [flow_setting READIN_MODE func]
set constraints [timer_constraints $readin_mode]

set lib_corners [dict get $mode_corners $readin_mode]
set_thread_count $readin_threads
source flow/libraries.tcl

foreach view [list $views_dir/$design.v $constraints] {
  if {![file exists $view]} {
    puts "FAIL  block  missing view $view"
    exit 1
  }
}
read_verilog $views_dir/$design.v
link_design $design
read_sdc $constraints

# The views were written without the driving cells of the functional
# constraints. They are put back here and at the top alike, so that both
# sessions time the block in its own sign-off environment.
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

foreach corner $lib_corners {
  set spef $views_dir/${design}_${corner}.spef
  if {![file exists $spef]} {
    puts "FAIL  block  missing view $spef"
    exit 1
  }
  read_spef -corner $corner $spef
}

if {[catch {mode_budgets [read_port_budgets $constraints] $readin_mode} budgets]} {
  puts "FAIL  block  $budgets"
  exit 1
}
set port_groups [group_ports $budgets $readin_mode]

# ----------------------------------------------------------------------------
# Budget reference pins
# ----------------------------------------------------------------------------

# Every port delay of the hand-off constraints counts from the clock arrival
# at one register pin, the one at the mean arrival of its clock
set reference_pins {}
set sdc_file [open $constraints]
set sdc_text [read $sdc_file]
close $sdc_file
foreach {match clock pin} [regexp -all -inline -- \
    {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set reference_pins $clock $pin
}

# Early and late arrival at a clock port, which holds the delay of its
# driving cell. report_arrival reads 0 there, so the launch clock of the
# paths from a register of that clock is read instead.
proc port_arrival {port register_pin corner} {
  set times {}
  foreach delay {min max} {
    with_output_to_variable text [list report_checks -from $register_pin -path_delay $delay \
      -scenes $corner -format full_clock_expanded -digits 3]
    if {![regexp "\\s(\[-0-9.\]+) \\^ $port \\(in\\)" $text -> time]} {
      return {}
    }
    lappend times $time
  }
  return $times
}

# The largest midpoint of the early and late arrival over the clock pins of
# the registers and register files of a clock, clock gates left out, which
# is how the hand-off clock report measures insertion. The register with
# the latest late arrival is not taken instead, because behind the leaf
# gates it can have an earlier midpoint (0.9 ps at SS on release 1.4).
set register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend register_file_clocks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

proc insertion {clock corner} {
  global register_file_clocks
  set names {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend names [get_full_name $pin]
    }
  }
  set latest {}
  foreach name [lsort -unique [concat $names $register_file_clocks]] {
    set arrival [pin_arrival [get_pins $name] $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    set midpoint [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
    if {$latest eq "" || $midpoint > $latest} {
      set latest $midpoint
    }
  }
  return $latest
}

# Worst setup and hold slack of the paths through a port, each with the
# clock reconvergence credit of its path, which a timing model cannot carry.
# A port that reaches no register (apb_paddr[1:0]) gives none.
proc port_credits {port direction corner} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set result {}
  foreach delay {max min} {
    with_output_to_variable text [list report_checks $side [get_ports $port] -path_delay $delay \
      -scenes $corner -format full_clock_expanded -digits 3]
    if {[string match "*No paths found.*" $text]} {
      return none
    }
    if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> pessimism]
        || ![regexp {([-0-9.]+)\s+slack \(} $text -> slack]} {
      return {}
    }
    lappend result $slack [expr {abs($pessimism)}]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Figures of each corner
# ----------------------------------------------------------------------------

set figures {}
foreach corner $lib_corners {
  foreach clock $readin_clocks {
    set latency [lrange [clock_latency $clock $corner] 0 1]
    set latest  [insertion $clock $corner]
    if {$latency eq "" || $latest eq ""} {
      puts "FAIL  block  no latency of $clock at $corner"
      exit 1
    }
    dict set figures $corner $clock latency $latency
    dict set figures $corner $clock insertion $latest

    if {![dict exists $reference_pins $clock]} {
      puts "FAIL  block  no budget reference pin of $clock in $constraints"
      exit 1
    }
    set reference_pin [get_pins [dict get $reference_pins $clock]]
    set reference [pin_arrival $reference_pin $clock $corner]
    set port      [port_arrival $clock $reference_pin $corner]
    if {$reference eq "" || $port eq ""} {
      puts "FAIL  block  no arrival of $clock at its reference pin at $corner"
      exit 1
    }
    dict set figures $corner $clock reference $reference
    dict set figures $corner $clock port $port
  }

  dict for {group ports} $port_groups {
    set worst {}
    foreach port $ports {
      set direction [dict get $budgets $port direction]
      set credits [port_credits $port $direction $corner]
      dict set figures $corner port $port $credits
      if {$credits eq "none"} {
        continue
      }
      if {[llength $credits] != 4} {
        puts "FAIL  block  timing of $port at $corner not understood"
        exit 1
      }
      lassign $credits setup setup_credit hold hold_credit
      if {$worst eq ""} {
        set worst $credits
      }
      if {$setup < [lindex $worst 0]} {
        lset worst 0 $setup
        lset worst 1 $setup_credit
      }
      if {$hold < [lindex $worst 2]} {
        lset worst 2 $hold
        lset worst 3 $hold_credit
      }
    }
    if {$worst eq ""} {
      puts "FAIL  block  no timed path through the ports of $group at $corner"
      exit 1
    }
    dict set figures $corner group $group $worst
  }
}

set channel [open [figure_file $readin_mode] w]
puts $channel "# Written by flow/readin_block.tcl from $views_dir, $readin_mode mode"
puts $channel [list set block_figures $figures]
close $channel

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "block figures of the $readin_mode mode"
puts [format "%-6s %-8s %-9s %9s %9s %9s" block corner clock early late insertion]
foreach corner $lib_corners {
  foreach clock $readin_clocks {
    lassign [dict get $figures $corner $clock latency] early late
    puts [format "%-6s %-8s %-9s %9.1f %9.1f %9.1f" block $corner $clock $early $late \
      [dict get $figures $corner $clock insertion]]
  }
}
puts [format "%-6s %-8s %-9s %9s %9s %9s %9s" block corner group setup credit hold credit]
foreach corner $lib_corners {
  foreach group [dict keys $port_groups] {
    puts [format "%-6s %-8s %-9s %9.1f %9.1f %9.1f %9.1f" block $corner $group \
      {*}[dict get $figures $corner group $group]]
  }
}

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------

# scan_en is a constant in both modes, so the views carry no arc for it. In
# shift its own tree is timed here against each clock from an input delay
# of 0, with the uncertainty and derates of the constraints, for the
# integration notes. Its paths through the scan_out gates are left out.
if {$readin_mode ne "shift"} {
  exit 0
}
set enable [get_ports scan_en]
unset_case_analysis $enable
set_false_path -from $enable -to [all_outputs]

set buffers 0
set sinks {}
set nets [list [[ord::get_db_block] findNet scan_en]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      dict incr sinks [regsub {_ASAP7_75t_\w+$} $master {}]/[[$iterm getMTerm] getName]
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "FAIL  block  scan_en reaches no pin"
  exit 1
}
puts [format "%-7s %d buffers and inverters, %d pins: %s" scan_en $buffers \
  [tcl::mathop::+ {*}[dict values $sinks]] [join [lmap {pin count} $sinks {string cat "$count $pin"}] {, }]]

puts [format "%-7s %-8s %-9s %9s %9s" scan_en corner clock setup hold]
foreach clock $readin_clocks {
  set_input_delay 0 -clock $clock $enable
  set period [get_property [get_clocks $clock] period]
  foreach corner $lib_corners {
    set setup [find_timing_paths -from $enable -to [get_clocks $clock] -path_delay max -scenes $corner]
    set hold  [find_timing_paths -from $enable -to [get_clocks $clock] -path_delay min -scenes $corner]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
      puts "FAIL  block  no path from scan_en to $clock at $corner"
      exit 1
    }
    puts [format "%-7s %-8s %-9s %9.1f %9.1f" scan_en $corner $clock \
      [expr {$period - [get_property $setup slack]}] [expr {-[get_property $hold slack]}]]
  }
}
