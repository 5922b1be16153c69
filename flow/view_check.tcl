# ============================================================================
# view_check.tcl    Liberty port arcs against the block timed flat
# ============================================================================

source flow/settings.tcl
set handoff_dir [flow_setting HANDOFF_DIR       build/handoff]
set views_dir   [flow_setting VIEW_CHECK_VIEWS  $handoff_dir]
set check_dir   [flow_setting VIEW_CHECK_DIR    $handoff_dir/work/view_check]
set mode        [flow_setting VIEW_CHECK_MODE   func]
set corner      [flow_setting VIEW_CHECK_CORNER slow]

set view_name   [expr {$mode eq "func" ? "${design}_${corner}" : "${design}_${mode}_${corner}"}]
set view_file   $views_dir/$view_name.lib
set report_file $check_dir/view_check_${mode}_${corner}.rpt

# ----------------------------------------------------------------------------
# Sample ports and limit
# ----------------------------------------------------------------------------

# Group, clock of its budget, and the ports compared in each mode
set sample_ports {
  func {
    {s_axis   clk_core {s_axis_tvalid s_axis_tuser s_axis_tdata[0] s_axis_tdata[255]}}
    {m_axis   clk_core {m_axis_tvalid m_axis_tuser m_axis_tdata[0] m_axis_tdata[63]}}
    {apb_in   pclk     {apb_psel apb_pwrite apb_paddr[11] apb_pwdata[31]}}
    {apb_out  pclk     {apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr}}
    {irq      pclk     {irq}}
  }
  shift {
    {scan_in  clk_core {scan_in[0] scan_in[3] scan_in[6]}}
    {scan_in  pclk     {scan_in[7]}}
    {scan_out clk_core {scan_out[0] scan_out[3] scan_out[6]}}
    {scan_out pclk     {scan_out[7]}}
  }
}

# Table points compared, as positions in the two indices of each table
set table_points {{0 0} {2 2}}

# A BUFx4 at the clock port moves the flat clock-to-output of m_axis_tvalid
# by 19 to 22 ps at SS and 8 to 9 ps at FF. The views print two decimals,
# and their late arcs read up to 0.7 ps later than flat timing, so 1.0 ps
# passes those and fails such a shift.
set view_tolerance 1.0

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

# Groups of a Liberty file as nested lists {type name attributes children},
# where attributes is a dict of simple and complex attributes. A line of
# any other form is an error.
proc read_liberty_groups {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set stack [list [list file "" {} {}]]
  set pending ""
  set comment 0
  set number 0
  foreach line $lines {
    incr number
    if {$comment} {
      if {[string first */ $line] >= 0} {
        set comment 0
      }
      continue
    }
    if {$pending ne ""} {
      append pending " " [string trim $line]
      if {![regexp {\);\s*$} $line]} {
        continue
      }
      set line $pending
      set pending ""
    }
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      continue
    }
    if {[regexp {^/\*.*\*/$} $trimmed]} {
      continue
    }
    if {[string match /\** $trimmed]} {
      set comment 1
      continue
    }
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $trimmed -> type name]} {
      lappend stack [list $type [string trim $name \"] {} {}]
    } elseif {$trimmed eq "\}"} {
      if {[llength $stack] < 2} {
        error "$path:$number: unbalanced brace"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end]
      lset parent 3 [concat [lindex $parent 3] [list $group]]
      lset stack end $parent
    } elseif {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $trimmed -> key value]} {
      set group [lindex $stack end]
      lset group 2 [dict replace [lindex $group 2] $key [string trim $value \"]]
      lset stack end $group
    } elseif {[regexp {^(\w+)\s*\((.*)$} $trimmed -> key value]} {
      if {![regexp {\);$} $trimmed]} {
        set pending $trimmed
        continue
      }
      regexp {^(.*)\);$} $value -> value
      set group [lindex $stack end]
      lset group 2 [dict replace [lindex $group 2] $key $value]
      lset stack end $group
    } else {
      error "$path:$number: line not understood: $trimmed"
    }
  }
  if {[llength $stack] != 1 || $pending ne "" || $comment} {
    error "$path: file ends inside a group"
  }
  return [lindex $stack 0 3]
}

proc numbers {text} {
  return [lmap word [split [string map {\" "" \\ "" " " ""} $text] ,] {
    if {$word eq ""} continue
    expr {double($word)}
  }]
}

# A table of a timing group as {variables indices rows}, from its own
# template: two indices give a row of values for each point of the first,
# one index or none a single row
proc table_of {group templates} {
  lassign $group type name attributes
  set variables {}
  set indices {}
  if {$name ne "scalar"} {
    if {![dict exists $templates $name]} {
      error "table $type uses the unknown template $name"
    }
    set template [dict get $templates $name]
    foreach position {1 2 3} {
      if {![dict exists $template variable_$position]} {
        break
      }
      lappend variables [dict get $template variable_$position]
      set key index_$position
      set index [expr {[dict exists $attributes $key] ? [dict get $attributes $key] : [dict get $template $key]}]
      lappend indices [numbers $index]
    }
  }
  set rows [lmap row [regexp -all -inline {"[^"]*"} [dict get $attributes values]] {numbers $row}]
  switch [llength $variables] {
    0 { set shape {1 1} }
    1 { set shape [list 1 [llength [lindex $indices 0]]] }
    2 { set shape [list [llength [lindex $indices 0]] [llength [lindex $indices 1]]] }
    default { error "table $type of template $name has more than two indices" }
  }
  if {[llength $rows] != [lindex $shape 0] || [lsort -unique [lmap row $rows {llength $row}]] != [lindex $shape 1]} {
    error "table $type of template $name does not match its indices"
  }
  return [list $variables $indices $rows]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $check_dir
set flat_sdc    $handoff_dir/${design}_${mode}.sdc
set flat_spef   $handoff_dir/${design}_${corner}.spef
set flat_netlist $handoff_dir/$design.v
foreach view [list $view_file $flat_sdc $flat_spef $flat_netlist] {
  if {![file exists $view]} {
    puts "VIEW CHECK FAILED: missing $view"
    exit 1
  }
}

set library [lindex [read_liberty_groups $view_file] 0]
lassign $library type name attributes groups
if {$type ne "library" || [dict get $attributes time_unit] ne "1ps"
    || [string map {" " ""} [dict get $attributes capacitive_load_unit]] ne "1,fF"} {
  puts "VIEW CHECK FAILED: $view_file is not a library in ps and fF"
  exit 1
}
set templates {}
set view_pins {}
foreach group $groups {
  lassign $group type name attributes children
  if {$type eq "lu_table_template"} {
    dict set templates $name $attributes
  } elseif {$type eq "cell" && $name eq $design} {
    foreach child $children {
      if {[lindex $child 0] eq "pin"} {
        dict set view_pins [lindex $child 1] $child
      } elseif {[lindex $child 0] eq "bus"} {
        foreach bit [lindex $child 3] {
          if {[lindex $bit 0] eq "pin"} {
            dict set view_pins [lindex $bit 1] $bit
          }
        }
      }
    }
  }
}
if {[dict size $view_pins] == 0} {
  puts "VIEW CHECK FAILED: no cell $design in $view_file"
  exit 1
}

# ----------------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------------

set lib_corners [list $corner]
set_thread_count $thread_count
source flow/libraries.tcl
read_verilog $flat_netlist
link_design $design
read_spef $flat_spef

# The block is timed as a top sees it through the views: no driving cell,
# and the slews and loads of each table point set on the ports
set channel [open $flat_sdc]
set sdc_text [read $channel]
close $channel
set session_sdc $check_dir/flat_${mode}_${corner}.sdc
set channel [open $session_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $sdc_text \n] {set_driving_cell}] \n]
close $channel
read_sdc $session_sdc

write_sdc $check_dir/flat_${mode}_${corner}_written.sdc
set channel [open $check_dir/flat_${mode}_${corner}_written.sdc]
set drives [regexp -all -inline -line {^\s*set_(?:driving_cell|drive)\s.*$} [read $channel]]
close $channel
if {[llength $drives]} {
  puts "VIEW CHECK FAILED: a driving cell reaches the flat session: [lindex $drives 0]"
  exit 1
}

# A model holds no uncertainty, and its delay arcs carry no derate, which
# the top applies. Its setup and hold values carry the derates, since a top
# derates no timing check. The delays of the views are therefore scaled by
# the derates of the constraints, which must be equal on cells and nets.
set_clock_uncertainty 0 [all_clocks]
foreach side {early late} {
  foreach kind {cell net} {
    if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+-${kind}_delay\\s+(\[0-9.\]+)\\s*$" $sdc_text -> value]} {
      puts "VIEW CHECK FAILED: no $side $kind derate in $flat_sdc"
      exit 1
    }
    dict set derates $side $kind $value
  }
  if {[dict get $derates $side cell] != [dict get $derates $side net]} {
    puts "VIEW CHECK FAILED: $side cell and net derates differ in $flat_sdc"
    exit 1
  }
}
set early_derate [dict get $derates early cell]
set late_derate  [dict get $derates late cell]

# Arrival at an output from a clock edge at the clock port, and the setup
# or hold value of an input (the period less the setup slack, or the hold
# slack negated, with an input delay of 0); empty where no path is timed
proc flat_arrival {port clock delay edge} {
  set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] arrival]
}

proc flat_constraint {port clock delay edge} {
  set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
  if {[llength $paths] == 0} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$delay eq "max"} {
    return [expr {[get_property [get_clocks $clock] period] - $slack}]
  }
  return [expr {-$slack}]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set arc_kinds {
  rising_edge  {cell_rise rise cell_fall fall}
  setup_rising {rise_constraint rise fall_constraint fall}
  hold_rising  {rise_constraint rise fall_constraint fall}
}

set rows {}
set faults {}
set worst {}
foreach {group clock ports} [concat {*}[dict get $sample_ports $mode]] {
  foreach port $ports {
    if {![dict exists $view_pins $port]} {
      lappend faults "$port is not a pin of the view"
      continue
    }
    set pin [dict get $view_pins $port]
    set direction [dict get [lindex $pin 2] direction]
    set pin_capacitance [dict get [lindex $pin 2] capacitance]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      set expected {setup_rising hold_rising}
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set expected {rising_edge}
    }

    # Arcs of the view to this clock, each with the side of the timing it
    # stands for
    set arcs {}
    foreach timing [lindex $pin 3] {
      lassign $timing type name attributes tables
      if {$type ne "timing" || ![dict exists $attributes related_pin]
          || [dict get $attributes related_pin] ne $clock} {
        continue
      }
      set timing_type [dict get $attributes timing_type]
      if {$timing_type ni $expected} {
        lappend faults "$port has a $timing_type arc to $clock"
        continue
      }
      switch $timing_type {
        rising_edge  { set side [expr {[dict exists $attributes sdf_cond] ? "min" : "max"}] }
        setup_rising { set side max }
        hold_rising  { set side min }
      }
      foreach table $tables {
        foreach {table_type edge} [dict get $arc_kinds $timing_type] {
          if {[lindex $table 0] eq $table_type} {
            lappend arcs [list $timing_type $side $edge [table_of $table $templates]]
          }
        }
      }
    }

    foreach arc $arcs {
      lassign $arc timing_type side edge table
      lassign $table variables indices values
      foreach point $table_points {
        # A variable that the table leaves out takes its least value
        if {$timing_type eq "rising_edge"} {
          set conditions [dict create input_net_transition 0.0 total_output_net_capacitance $pin_capacitance]
        } else {
          set conditions [dict create related_pin_transition 0.0 constrained_pin_transition 0.0]
        }
        set known [dict keys $conditions]
        set positions {}
        foreach variable $variables index $indices position [lrange $point 0 [expr {[llength $variables] - 1}]] {
          set position [expr {min($position, [llength $index] - 1)}]
          lappend positions $position
          dict set conditions $variable [lindex $index $position]
        }
        if {[llength [dict keys $conditions]] != [llength $known]} {
          lappend faults "$port: table variables $variables not understood"
          continue
        }
        switch [llength $positions] {
          0 { set view_value [lindex $values 0 0] }
          1 { set view_value [lindex $values 0 [lindex $positions 0]] }
          2 { set view_value [lindex $values {*}$positions] }
        }

        if {$timing_type eq "rising_edge"} {
          # The load index counts the block's own port wire, which the view
          # gives as the pin capacitance and a top adds to its own load
          set load [expr {[dict get $conditions total_output_net_capacitance] - $pin_capacitance}]
          if {$load < -0.001} {
            lappend faults "$port: load index below the pin capacitance"
            continue
          }
          set_input_transition [dict get $conditions input_net_transition] [get_ports $clock]
          set_load [expr {max(0.0, $load)}] [get_ports $port]
          set flat [flat_arrival $port $clock $side $edge]
          set top [expr {$view_value * ($side eq "max" ? $late_derate : $early_derate)}]
          set other [format "%.2f fF" [expr {max(0.0, $load)}]]
          set kind [expr {$side eq "max" ? "late" : "early"}]
        } else {
          set_input_transition [dict get $conditions related_pin_transition] [get_ports $clock]
          set_input_transition [dict get $conditions constrained_pin_transition] [get_ports $port]
          set flat [flat_constraint $port $clock $side $edge]
          set top $view_value
          set other [format "%.1f ps" [dict get $conditions constrained_pin_transition]]
          set kind [expr {$side eq "max" ? "setup" : "hold"}]
        }
        set clock_slew [expr {$timing_type eq "rising_edge"
          ? [dict get $conditions input_net_transition] : [dict get $conditions related_pin_transition]}]

        if {$flat eq ""} {
          lappend faults "$port $kind $edge: the view has an arc, the flat block no path"
          continue
        }
        set difference [expr {$top - $flat}]
        lappend rows [list $group $port $kind $edge $clock_slew $other $top $flat $difference]
        if {![dict exists $worst $group] || abs($difference) > abs([dict get $worst $group])} {
          dict set worst $group $difference
        }
        if {abs($difference) > $view_tolerance} {
          lappend faults [format "%s %s %s at %.1f ps, %s: view %.2f ps, flat %.2f ps" \
            $port $kind $edge $clock_slew $other $top $flat]
        }
      }
    }

    # A path of the flat block that the view has no arc for
    set timing_types [lsort -unique [lmap arc $arcs {lindex $arc 0}]]
    set sides [lsort -unique [lmap arc $arcs {lindex $arc 1}]]
    if {$direction ne "input" && [llength $arcs] && $sides ne {max min}} {
      lappend faults "$port: the view has clock-to-output arcs of one side only ($sides)"
    }
    set_input_transition 0 [get_ports $clock]
    foreach timing_type $expected {
      if {$timing_type in $timing_types} {
        continue
      }
      if {$timing_type eq "rising_edge"} {
        set flat [flat_arrival $port $clock max rise]
      } else {
        set flat [flat_constraint $port $clock [expr {$timing_type eq "setup_rising" ? "max" : "min"}] rise]
      }
      if {$flat ne ""} {
        lappend faults "$port: the flat block times a $timing_type path to $clock, the view has no arc"
      } else {
        lappend faults "$port: no $timing_type arc to $clock in the view and no path in the flat block"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set code [dict get $corner_libraries $corner]
set lines [list \
  "view check of [file tail $view_file]" \
  "" \
  [format "%-12s %s" view $view_file] \
  [format "%-12s %s, %s, %s" flat [file tail $flat_netlist] [file tail $flat_spef] [file tail $flat_sdc]] \
  [format "%-12s %s (%s), %s mode" corner $code $corner $mode] \
  [format "%-12s delay arcs x %.2f late and %.2f early, setup and hold as written" scaling $late_derate $early_derate] \
  [format "%-12s %.1f ps" tolerance $view_tolerance] \
  "" \
  [format "%-9s %-18s %-6s %-5s %8s %9s %9s %9s %9s" group port arc edge clock load/slew view flat difference]]
foreach row $rows {
  lassign $row group port kind edge clock_slew other top flat difference
  lappend lines [format "%-9s %-18s %-6s %-5s %8.1f %9s %9.2f %9.2f %+9.2f" \
    $group $port $kind $edge $clock_slew $other $top $flat $difference]
}
lappend lines ""
dict for {group difference} $worst {
  lappend lines [format "worst %-9s %+6.2f ps" $group $difference]
}
lappend lines ""
if {[llength $rows] == 0} {
  lappend faults "no arc compared"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    lappend lines "FAIL  $fault"
  }
  lappend lines "VIEW CHECK FAILED: [llength $faults] faults in $mode at $code, [file tail $view_file]"
} else {
  lappend lines [format "VIEW CHECK PASSED: %d arcs of %s mode at %s within %.1f ps of flat timing, worst %.2f ps" \
    [llength $rows] $mode $code $view_tolerance \
    [tcl::mathfunc::max {*}[lmap row $rows {expr {abs([lindex $row end])}}]]]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $faults]} {
  exit 1
}
