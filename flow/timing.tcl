# ============================================================================
# timing.tcl    Per-corner slack summary of a stage
# ============================================================================

# Prints and writes one line a corner: setup WNS and TNS, hold WNS and TNS,
# and the late clk_core insertion delay and skew over its register and
# macro clock pins, in ps
proc corner_summary {stage corners} {
  global build_dir
  set lines [list [format "%-10s %-8s %9s %11s %9s %11s %9s %7s" \
    stage corner setup_wns setup_tns hold_wns hold_tns insertion skew]]
  set sinks {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach corner $corners {
    set latest   -1e9
    set earliest  1e9
    foreach pin $sinks {
      with_output_to_variable output [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $output -> late]} {
        set latest   [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $late)}]
      }
    }
    lappend lines [format "%-10s %-8s %9.1f %11.1f %9.1f %11.1f %9.1f %7.1f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] \
      $latest [expr {$latest - $earliest}]]
  }
  set channel [open $build_dir/${stage}_timing.rpt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}
