# ============================================================================
# path_slack.tcl    Setup slack of named paths on the final layout
# ============================================================================

source flow/settings.tcl
set paths_def  [flow_setting PATH_DEF   $build_dir/final.def]
set paths_spef [flow_setting PATH_SPEF  $build_dir/final.spef]
set path_list  [flow_setting PATH_LIST  {}]

set lib_corners {slow}
source flow/libraries.tcl
read_def  $paths_def
read_spef $paths_spef

set ::clock_tree_built 1
read_sdc $sdc_func

# PATH_LIST holds pairs of start and end pins, one pair a line
foreach line [split [string trim $path_list] "\n"] {
  lassign $line from to
  set ends [get_pins -quiet $to]
  set starts [concat [get_ports -quiet $from] [get_pins -quiet $from]]
  if {[llength $ends] != 1 || [llength $starts] != 1} {
    puts "PATH FAILED: $from to $to matches no single start and end"
    exit 1
  }
  with_output_to_variable text {report_checks -from $starts -to $ends -path_delay max -digits 1 -format end}
  if {![regexp {(-?[0-9.]+)\s+\(?(MET|VIOLATED)} $text -> slack]} {
    foreach row [split $text "\n"] {
      if {[regexp {\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $row -> required arrival slack]} {
        break
      }
    }
  }
  if {![info exists slack]} {
    puts "PATH FAILED: no slack read for $from to $to"
    exit 1
  }
  puts "path slack $from to $to: $slack ps"
  unset slack
}
