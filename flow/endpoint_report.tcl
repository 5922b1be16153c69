# ============================================================================
# endpoint_report.tcl    Setup endpoints of a layout near or over the clock
# ============================================================================

source flow/settings.tcl
set report_def   [flow_setting REPORT_DEF    $build_dir/final.def]
set report_spef  [flow_setting REPORT_SPEF   $build_dir/final.spef]
set report_out   [flow_setting REPORT_OUT    $build_dir/endpoints.tsv]
set report_slack [flow_setting REPORT_SLACK  150]

set lib_corners {slow}
source flow/libraries.tcl
read_def  $report_def
read_spef $report_spef

set ::clock_tree_built 1
read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Worst path to each endpoint within the slack bound
# ----------------------------------------------------------------------------

# Logic depth counts the cell arcs between the launching register's output
# and the capture pin, buffers and inverters included
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $report_slack]

set out [open $report_out w]
puts $out "slack_ps\tdepth\tbuffers\tlaunch_ps\tarrival_ps\trequired_ps\tstart\tend"
foreach path $paths {
  set points [get_property $path points]
  set depth 0
  set buffers 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set instance [get_full_name [$pin instance]]
    if {$previous ne "" && $instance eq $previous && [get_property $pin direction] eq "output"} {
      incr depth
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells $instance] ref_name]]} {
        incr buffers
      }
    }
    set previous $instance
  }
  set first [lindex $points 0]
  set last  [lindex $points end]
  puts $out [format "%.1f\t%d\t%d\t%.1f\t%.1f\t%.1f\t%s\t%s" \
    [get_property $path slack] $depth $buffers \
    [get_property $first arrival] [get_property $last arrival] \
    [get_property $path required] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
puts "endpoint report: [llength $paths] endpoints within $report_slack ps written to $report_out"
