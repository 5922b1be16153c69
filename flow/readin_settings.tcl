# ============================================================================
# readin_settings.tcl    Settings and timing queries of the top-level read-in
# ============================================================================

# ----------------------------------------------------------------------------
# Views and outputs
# ----------------------------------------------------------------------------

set views_dir       [flow_setting READIN_VIEWS   build/handoff]
set readin_dir      [flow_setting READIN_BUILD   build/readin]
set readin_threads  [flow_setting READIN_THREADS 4]
set block_lef       [flow_setting READIN_LEF     $views_dir/$design.lef]

# clk_core period of the grade under test, in ps
set core_period     [flow_setting CORE_PERIOD_PS 909]

set readin_corners  {slow typical fast}
set readin_clocks   {clk_core pclk}

# Shift is timed at the setup and hold corners only, with scan_en high
set mode_corners    {func {slow typical fast} shift {slow fast}}
set mode_scan_en    {func 0 shift 1}

proc liberty_view {mode corner} {
  global views_dir design
  if {$mode eq "func"} {
    return $views_dir/${design}_${corner}.lib
  }
  return $views_dir/${design}_${mode}_${corner}.lib
}

# The constraints of a mode as the timer wrote them for its models
proc timer_constraints {mode} {
  global views_dir design
  if {$mode eq "func"} {
    return $views_dir/$design.sdc
  }
  return $views_dir/${design}_${mode}_timer.sdc
}

# clk_core period of the functional views, as the timer wrote it; empty if
# not found
proc views_core_period {} {
  if {[catch {open [timer_constraints func]} sdc_file]} {
    return ""
  }
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp {create_clock -name clk_core -period ([0-9.]+) } $sdc_text -> period]} {
    return ""
  }
  return $period
}

proc figure_file {mode} {
  global readin_dir
  if {$mode eq "func"} {
    return $readin_dir/block_figures.tcl
  }
  return $readin_dir/block_figures_$mode.tcl
}

# ----------------------------------------------------------------------------
# Test floorplan
# ----------------------------------------------------------------------------

# Four instances in one column, every second one mirrored about the x axis
# so that two instances share each channel of APB and scan pins
set top_instances   4
set top_orients     {R0 MX R0 MX}

set instance_names {}
for {set index 0} {$index < $top_instances} {incr index} {
  lappend instance_names u_bf$index
}

# Origin grid of an instance: the least common multiple of the M4 and M5
# pitch (0.048), the M9 pitch (0.080), the site (0.054) and the row (0.270)
set block_grid      2.160

# Room west of the column (the DFE abuts there in the RU), the channel to
# the east edge, the margin south and north, and the least height of the
# channel above each instance but the last
set west_margin      4.320
set east_channel    17.280
set edge_margin      4.320
set channel_heights {17.280 8.640 17.280}

set top_signal_layers M2-M7

# M8 straps of the top grid, which lie in the channels and margins only,
# since the grid generator keeps them off the instances
set top_m8_width     0.600
set top_m8_spacing   0.600
set top_m8_pitch     5.400
set top_m8_offset    1.000

# Distance of the top's M8 from an instance: the spacing of a wide M8 shape
# (1.0 um from a width of 1.0 um on) to the block's own M8
set top_m8_clearance 1.000

# Reach of the M9 straps over an instance beyond its outline, past the
# strap ends that the grid generator leaves 0.5 um short of it
set top_strap_gap    1.000

# Room around a block pin, on every layer, for the wire and the vias that
# enter it: half the longest metal box of the vias from M3 to M6 and the
# M4 width
set pin_access_margin 0.060

# A block pin's edge is found within this distance of the instance outline,
# and a DRC marker this close to an outline lies at the block boundary
set boundary_reach   1.000

# ----------------------------------------------------------------------------
# Limits of the comparisons, in ps
# ----------------------------------------------------------------------------

# Model against the flat netlist and parasitics of the same views. The
# clock limit also covers the slew at the clock pin, where the driving cell
# sees the model's lumped pin load instead of the block's port wire.
set clock_tolerance   3.0
set budget_tolerance  1.5

# Insertion of the views against the hand-off clock report of each corner,
# whose figures carry one decimal
set insertion_record  $views_dir/clk_core_%s_%s.rpt
set record_tolerance  0.1

# ----------------------------------------------------------------------------
# Environment of the block's own constraints
# ----------------------------------------------------------------------------

set port_driver     BUFx4_ASAP7_75t_R
set port_load       5

# Port groups whose budgets the top must meet in each mode
set budget_groups {
  func {
    s_axis   {s_axis_*}
    m_axis   {m_axis_*}
    apb_in   {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
    apb_out  {apb_prdata* apb_pready apb_pslverr irq}
  }
  shift {
    scan_in  {scan_in*}
    scan_out {scan_out*}
  }
}

# ----------------------------------------------------------------------------
# Timing queries
# ----------------------------------------------------------------------------

# Earliest early and latest late arrival of a clock at the register clock
# pins, in ps, and the pin of the latest; an empty list if not reported
proc clock_latency {clock corner args} {
  with_output_to_variable text \
    [list report_clock_latency -clock $clock -scene $corner -digits 3 {*}$args]
  set rising 0
  set latest ""
  foreach line [split $text \n] {
    if {[string match "rise -> rise*" $line]} {
      set rising 1
    } elseif {$rising && [regexp {^\s+[-0-9.]+\s+network latency (\S+)} $line -> pin]} {
      set latest $pin
    } elseif {$rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
      return [list $early $late $latest]
    }
  }
  return {}
}

# Early and late arrival of the rising clock edge at a pin
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Worst setup and hold slack of the paths from input ports or to output
# ports, in ps; an empty slot where no path is timed
proc group_slacks {ports direction corner} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths $side $ports -path_delay $delay -scenes $corner \
                    -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Port budgets of the hand-off constraints
# ----------------------------------------------------------------------------

# Reads every set_input_delay and set_output_delay of an SDC written by
# write_sdc. Returns a dict of port -> {direction clock max min reference},
# where reference is 1 for a delay that counts from a register pin. A port
# delay line of another form is an error, so that no budget is skipped.
proc read_port_budgets {sdc_path} {
  set budgets {}
  set sdc_file [open $sdc_path]
  set lines [split [read $sdc_file] \n]
  close $sdc_file
  set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\]( -(min|max))? -add_delay( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp $pattern $line -> direction value clock - side reference port]} {
      error "port delay line not understood: $line"
    }
    set direction [expr {$direction eq "input" ? "in" : "out"}]
    if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] ne $clock} {
      error "port $port has delays on two clocks"
    }
    dict set budgets $port direction $direction
    dict set budgets $port clock $clock
    foreach bound [expr {$side eq "" ? {min max} : $side}] {
      dict set budgets $port $bound $value
    }
    dict set budgets $port reference [expr {$reference ne ""}]
  }
  if {[dict size $budgets] == 0} {
    error "no port delay in $sdc_path"
  }
  return $budgets
}

# Sorts the budgeted ports into the groups of a mode; a port that no group
# names goes into the group other
proc group_ports {budgets mode} {
  global budget_groups
  set groups {}
  dict for {port budget} $budgets {
    set found other
    dict for {group patterns} [dict get $budget_groups $mode] {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set found $group
          break
        }
      }
      if {$found ne "other"} {
        break
      }
    }
    dict lappend groups $found $port
  }
  return $groups
}

# The budgets that a mode holds the top to. In shift the functional outputs
# carry an output delay of 0 only so that their paths end at the pins, and
# every functional port is bounded by a set_max_delay that a model leaves
# out, so only the scan ports are budgets there.
proc mode_budgets {budgets mode} {
  if {$mode eq "func"} {
    return $budgets
  }
  set groups [group_ports $budgets $mode]
  set kept {}
  dict for {group ports} $groups {
    if {$group ne "other"} {
      foreach port $ports {
        dict set kept $port [dict get $budgets $port]
      }
    }
  }
  return $kept
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures {}
set check_name "READIN CHECK"

proc verdict {check passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-12s %s" $check $detail]
  } else {
    puts [format "FAIL  %-12s %s" $check $detail]
    lappend failures $check
  }
}

proc finish {} {
  global failures block_lef check_name
  puts ""
  if {[llength $failures] > 0} {
    puts "$check_name FAILED: [llength $failures] checks ([join $failures {, }]) on $block_lef"
    exit 1
  }
  puts "$check_name PASSED: $block_lef"
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints of the test top
# ----------------------------------------------------------------------------

# Clocks, uncertainty, derates and port budgets of a mode as the hand-off
# constraints set them, with the functional clk_core at CORE_PERIOD_PS, on
# the ports of every instance. Each instance gets clocks of its own, so that
# the clock reports tell the instances apart. Returns 0 after a failed
# verdict.
proc constrain_instances {mode} {
  global readin_clocks instance_names mode_scan_en port_driver port_load
  global early_derate late_derate budgets port_groups core_period views_dir
  set sdc_path [timer_constraints $mode]
  set sdc_file [open $sdc_path]
  set sdc_text [read $sdc_file]
  close $sdc_file

  set block_clocks {}
  foreach clock $readin_clocks {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+) " $sdc_text -> period]
        || ![regexp "set_clock_uncertainty -setup (\[0-9.\]+) $clock\n" $sdc_text -> setup]
        || ![regexp "set_clock_uncertainty -hold (\[0-9.\]+) $clock\n" $sdc_text -> hold]} {
      verdict constraints 0 "no period or uncertainty of $clock in $sdc_path"
      return 0
    }
    dict set block_clocks $clock [list $period $setup $hold]
  }

  # The block figures come from the same views, so views of the other grade
  # would pass every comparison at their own period. Shift runs both clocks
  # at 10 ns, so its session checks the functional views of the same folder.
  set views_period [views_core_period]
  if {$views_period eq ""} {
    verdict constraints 0 "no clk_core period in [timer_constraints func]"
    return 0
  }
  if {$views_period != $core_period} {
    verdict constraints 0 [format "the views of %s time clk_core at %g ps, the read-in at %s ps (CORE_PERIOD_PS)" \
      $views_dir $views_period $core_period]
    return 0
  }
  if {$mode eq "func"} {
    dict set block_clocks clk_core [lreplace [dict get $block_clocks clk_core] 0 0 $core_period]
  }

  if {![regexp {set_timing_derate -early ([0-9.]+)\n} $sdc_text -> early_derate]
      || ![regexp {set_timing_derate -late ([0-9.]+)\n} $sdc_text -> late_derate]} {
    verdict constraints 0 "no derates in $sdc_path"
    return 0
  }

  if {[catch {mode_budgets [read_port_budgets $sdc_path] $mode} budgets]} {
    verdict constraints 0 $budgets
    return 0
  }
  set port_groups [group_ports $budgets $mode]
  verdict constraints [expr {[dict size $budgets] > 0}] \
    "[dict size $block_clocks] clocks and [dict size $budgets] port budgets read from $sdc_path, clk_core views at $core_period ps"
  if {[dict size $budgets] == 0} {
    return 0
  }

  foreach instance $instance_names {
    set prefix bf[string range $instance 4 end]_
    dict for {clock figures} $block_clocks {
      lassign $figures period setup hold
      create_clock -name $prefix$clock -period $period [get_ports $prefix$clock]
      set_clock_uncertainty -setup $setup [get_clocks $prefix$clock]
      set_clock_uncertainty -hold  $hold  [get_clocks $prefix$clock]
    }
    set_case_analysis [dict get $mode_scan_en $mode] [get_ports ${prefix}scan_en]
  }
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
  set_load $port_load [all_outputs]
  set_timing_derate -early $early_derate
  set_timing_derate -late  $late_derate
  return 1
}

# The budgets count from the clock arrival at the block's reference
# register. At the top that is the arrival at the instance pin plus the
# block's own latency from its pin to that register.
proc apply_budgets {corner} {
  global instance_names budgets block_figures
  foreach instance $instance_names {
    set prefix bf[string range $instance 4 end]_
    foreach clock [lsort -unique [lmap {port budget} $budgets {dict get $budget clock}]] {
      set pin [pin_arrival [get_pins $instance/$clock] $prefix$clock $corner]
      set reference [dict get $block_figures $corner $clock reference]
      set port [dict get $block_figures $corner $clock port]
      set tap($clock) [list \
        [expr {[lindex $pin 0] + [lindex $reference 0] - [lindex $port 0]}] \
        [expr {[lindex $pin 1] + [lindex $reference 1] - [lindex $port 1]}]]
      set wire($clock) [list \
        [expr {[lindex $pin 0] - [lindex $port 0]}] [expr {[lindex $pin 1] - [lindex $port 1]}]]
    }
    dict for {port budget} $budgets {
      dict with budget {
        set offset [expr {$reference ? $tap($clock) : $wire($clock)}]
        set top_port [get_ports $prefix$port]
        if {$direction eq "in"} {
          set_input_delay -max [expr {$max + [lindex $offset 1]}] -clock $prefix$clock $top_port
          set_input_delay -min [expr {$min + [lindex $offset 0]}] -clock $prefix$clock $top_port
        } else {
          set_output_delay -max [expr {$max - [lindex $offset 0]}] -clock $prefix$clock $top_port
          set_output_delay -min [expr {$min - [lindex $offset 1]}] -clock $prefix$clock $top_port
        }
      }
    }
  }
}

# Worst slack of every budgeted port of every instance, or none where no
# path passes
proc top_port_slacks {corner} {
  global instance_names budgets
  set slacks {}
  foreach instance $instance_names {
    set prefix bf[string range $instance 4 end]_
    dict for {port budget} $budgets {
      set found [group_slacks [get_ports $prefix$port] [dict get $budget direction] $corner]
      if {$found eq {{} {}}} {
        set found none
      }
      dict set slacks $instance $port $found
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Comparisons with the block's own figures, top wires ideal
# ----------------------------------------------------------------------------

# The clock tree paths of the models, derated, against the block's earliest
# and latest register arrival. Returns the differences over the limit, a
# table of the first instance and the worst difference.
proc compare_clock_model {corners} {
  global instance_names readin_clocks block_figures early_derate late_derate clock_tolerance
  set differences {}
  set table {}
  set worst 0.0
  foreach corner $corners {
    foreach instance $instance_names {
      set prefix bf[string range $instance 4 end]_
      foreach clock $readin_clocks {
        set pin      [pin_arrival [get_pins $instance/$clock] $prefix$clock $corner]
        set internal [clock_latency $prefix$clock $corner -include_internal_latency]
        set flat     [dict get $block_figures $corner $clock latency]
        if {$pin eq "" || $internal eq ""} {
          lappend differences "no clock latency of $instance/$clock at $corner"
          continue
        }
        # The timer adds the models' clock tree paths without derate
        set model_early [expr {[lindex $internal 0] - [lindex $pin 0]}]
        set model_late  [expr {[lindex $internal 1] - [lindex $pin 1]}]
        set top_early [expr {[lindex $pin 0] + $model_early * $early_derate}]
        set top_late  [expr {[lindex $pin 1] + $model_late * $late_derate}]
        set difference [expr {max(abs($top_early - [lindex $flat 0]), abs($top_late - [lindex $flat 1]))}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $clock_tolerance} {
          lappend differences [format "%s/%s at %s: %.1f to %.1f ps, block %.1f to %.1f ps" \
            $instance $clock $corner $top_early $top_late {*}$flat]
        }
        if {$instance eq [lindex $instance_names 0]} {
          lappend table [list $corner $clock $model_early $model_late $top_early $top_late {*}$flat]
        }
      }
    }
  }
  return [list $differences $table $worst]
}

# Insertion delay in the clock reports that come with the views of a mode,
# which the hand-off measured on the routed layout
proc compare_clock_record {mode corners} {
  global insertion_record corner_libraries block_figures record_tolerance
  set differences {}
  set table {}
  foreach corner $corners {
    set code   [dict get $corner_libraries $corner]
    set report [format $insertion_record $mode $corner]
    if {[catch {open $report} record_file]} {
      lappend differences "cannot read $report"
      continue
    }
    set record_text [read $record_file]
    close $record_file
    if {![regexp -line {^insertion delay\s+([0-9.]+)\s} $record_text -> recorded]} {
      lappend differences "no insertion delay in $report"
      continue
    }
    set flat [dict get $block_figures $corner clk_core insertion]
    lappend table [list $corner $recorded $flat]
    if {abs($flat - $recorded) > $record_tolerance} {
      lappend differences [format "%s: views %.1f ps, reported %.1f ps" $code $flat $recorded]
    }
  }
  return [list $differences $table]
}

# A figure of the tables, or a dash where no path is timed
proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Every budgeted port's slack through the models against the block's own
# less its reconvergence credit, and the worst of each group on the first
# instance
proc compare_budgets {corners} {
  global instance_names block_figures port_groups budget_tolerance
  set differences {}
  set table {}
  set worst_difference 0.0
  foreach corner $corners {
    apply_budgets $corner
    set top_slacks [top_port_slacks $corner]
    dict for {instance ports} $top_slacks {
      dict for {port top} $ports {
        set flat [dict get $block_figures $corner port $port]
        if {$top eq "none" || $flat eq "none"} {
          if {$top ne $flat} {
            lappend differences "$instance/$port at $corner: paths in only one of model and netlist"
          }
          continue
        }
        lassign $flat setup setup_credit hold hold_credit
        set expected [list [expr {$setup - $setup_credit}] [expr {$hold - $hold_credit}]]
        foreach value $top want $expected check {setup hold} {
          if {$value eq ""} {
            lappend differences "$instance/$port at $corner: no $check path through the model"
            continue
          }
          set difference [expr {abs($value - $want)}]
          set worst_difference [expr {max($worst_difference, $difference)}]
          if {$difference > $budget_tolerance} {
            lappend differences [format "%s/%s at %s: %.1f ps, block %.1f ps" \
              $instance $port $corner $value $want]
          }
        }
      }
    }
    dict for {group ports} $port_groups {
      set worst [list "" ""]
      foreach port $ports {
        set top [dict get $top_slacks [lindex $instance_names 0] $port]
        if {$top eq "none"} {
          continue
        }
        foreach index {0 1} {
          set value [lindex $top $index]
          if {$value ne "" && ([lindex $worst $index] eq "" || $value < [lindex $worst $index])} {
            lset worst $index $value
          }
        }
      }
      lappend table [list $corner $group {*}$worst {*}[dict get $block_figures $corner group $group]]
    }
  }
  return [list $differences $table $worst_difference]
}
