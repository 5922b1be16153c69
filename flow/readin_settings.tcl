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

set readin_corners  {slow typical fast}
set readin_clocks   {clk_core pclk}

# ----------------------------------------------------------------------------
# Test floorplan
# ----------------------------------------------------------------------------

# Four instances in one column, every second one mirrored about the x axis
# so that two instances share each channel of APB and scan pins
set top_instances   4
set top_orients     {R0 MX R0 MX}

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
set insertion_record  $views_dir/clk_core_func_%s.rpt
set record_tolerance  0.1

# ----------------------------------------------------------------------------
# Environment of the block's own constraints
# ----------------------------------------------------------------------------

set port_driver     BUFx4_ASAP7_75t_R
set port_load       5

# Port groups whose budgets the top must meet, for the reports
set budget_groups {
  s_axis   {s_axis_*}
  m_axis   {m_axis_*}
  apb_in   {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb_out  {apb_prdata* apb_pready apb_pslverr irq}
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
  set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp $pattern $line -> direction value clock side reference port]} {
      error "port delay line not understood: $line"
    }
    set direction [expr {$direction eq "input" ? "in" : "out"}]
    if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] ne $clock} {
      error "port $port has delays on two clocks"
    }
    dict set budgets $port direction $direction
    dict set budgets $port clock $clock
    dict set budgets $port $side $value
    dict set budgets $port reference [expr {$reference ne ""}]
  }
  if {[dict size $budgets] == 0} {
    error "no port delay in $sdc_path"
  }
  return $budgets
}

# Sorts the budgeted ports into the groups above; a port that no group
# names goes into the group other
proc group_ports {budgets} {
  global budget_groups
  set groups {}
  dict for {port budget} $budgets {
    set found other
    dict for {group patterns} $budget_groups {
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
