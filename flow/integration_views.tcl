# ============================================================================
# integration_views.tcl    Clock tree paths and scan_en load of the views
# ============================================================================

source flow/settings.tcl
source flow/readin_settings.tcl
set figures_dir [flow_setting FIGURES_DIR build/integration]

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set views [list $block_lef]
foreach corner $readin_corners {
  lappend views [liberty_view func $corner]
}
foreach view $views {
  if {![file exists $view]} {
    puts "FAILED: missing view $view"
    exit 1
  }
}

read_lef $tech_lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $block_lef

define_corners {*}$readin_corners
foreach corner $readin_corners {
  set code [dict get $corner_libraries $corner]
  read_liberty -corner $corner [liberty_view func $corner]
  read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
}

# ----------------------------------------------------------------------------
# One instance with its clock pins at top ports
# ----------------------------------------------------------------------------

file mkdir $figures_dir
set top_design ${design}_figures
set top_verilog $figures_dir/$top_design.v
set verilog_file [open $top_verilog w]
puts $verilog_file "// Written by flow/integration_views.tcl"
puts $verilog_file "module $top_design ([join $readin_clocks {, }]);"
foreach clock $readin_clocks {
  puts $verilog_file "  input $clock;"
}
puts $verilog_file "  $design u_block ([join [lmap clock $readin_clocks {string cat .$clock ($clock)}] {, }]);"
puts $verilog_file endmodule
close $verilog_file

read_verilog $top_verilog
link_design $top_design

# The clock tree path of a view is a table of the slew at the pin, which
# the top's BUFx4 sets. No derate is set, so the latency past the pin is
# the path exactly as the view gives it.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period 4000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set figures_file [open $figures_dir/views.txt w]
puts $figures_file "# Written by flow/integration_views.tcl from $views_dir"

proc figure {args} {
  global figures_file
  puts $figures_file [join $args " "]
  puts [join $args " "]
}

foreach corner $readin_corners {
  set code [dict get $corner_libraries $corner]
  foreach clock $readin_clocks {
    set pin      [pin_arrival [get_pins u_block/$clock] $clock $corner]
    set internal [clock_latency $clock $corner -include_internal_latency]
    if {$pin eq "" || $internal eq ""} {
      puts "FAILED: no clock tree path of $clock in the $code view"
      exit 1
    }
    figure tree_path $clock $code [format %.1f [expr {[lindex $internal 0] - [lindex $pin 0]}]] \
      [format %.1f [expr {[lindex $internal 1] - [lindex $pin 1]}]]
  }

  set enable [get_lib_pins -quiet ${design}_${corner}/$design/scan_en]
  if {[llength $enable] != 1} {
    puts "FAILED: no pin scan_en in the $code view"
    exit 1
  }
  figure scan_en_capacitance $code [format %.2f [get_property $enable capacitance]]
}

close $figures_file
