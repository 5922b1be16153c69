# ============================================================================
# tree_timing.tcl    Constraints behind the clock tree
# ============================================================================

# With clock_tree_built set, the SDC propagates the clocks and moves the
# port budgets to the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc_func

# Shift paths are timed too, so that hold repair sees the scan paths from QN
# to SI that the functional case analysis turns off. Their setup is met
# easily at the functional period.
unset_case_analysis [get_ports scan_en]

# The scan inputs take their hold budget of shift mode (0 ps after the mean
# clock arrival of their chain) in place of the functional false path,
# because each port drives the SI pin of its first flop with hardly any
# wire between
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set apb_scan_input   [get_ports {scan_in[7]}]
unset_path_exceptions -hold -from $core_scan_inputs
unset_path_exceptions -hold -from $apb_scan_input
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_inputs
set_input_delay {*}[at_mean_arrival pclk]     -min 0 $apb_scan_input
