# ============================================================================
# shift.sdc    Scan shift mode constraints of libourne_bf
# ============================================================================

# Times in ps and loads in fF. Sourced again after clock tree synthesis
# with clock_tree_built set to 1, as func.sdc is.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Functional clk_core period of the speed grade, in ps: 909 for 1.1 GHz and
# 800 for 1.25 GHz. A sign-off mode sets CORE_PERIOD_PS as a Tcl or
# environment variable, and the layout is built at 800. The 1.25 GHz
# grade's sign-off sets 795 (signoff/libourne_bf_1g25.toml says why), and
# its hand-off views are written at 800.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 909
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk     -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25  [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks {clk_core pclk}]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have a typical view only, so their derate is doubled
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late  -cell_delay 1.10 $register_files

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 6 hold clk_core flops, chain 7 the pclk flops
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

set_input_delay  {*}$apb_outside  -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside  -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside  -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside  -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# While shifting, every flop loads SI, so no register captures the
# functional inputs and the functional outputs carry no data. These ports
# have no budget in this mode and are bounded like asynchronous ports, to
# one functional period of their clock, which functional timing already
# meets. The outputs get an output delay of 0 only so that the timer ends
# their paths at the pins.
set core_inputs  [get_ports s_axis_*]
set core_outputs [get_ports m_axis_*]
set_output_delay {*}$core_outside 0 $core_outputs
set_max_delay $core_period -ignore_clock_latency -from $core_inputs
set_max_delay $core_period -ignore_clock_latency -to   $core_outputs
set_false_path -hold -from $core_inputs
set_false_path -hold -to   $core_outputs

# APB and irq alike, on the pclk period
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside 0 $apb_outputs
set_max_delay 4000 -ignore_clock_latency -from $apb_inputs
set_max_delay 4000 -ignore_clock_latency -to   $apb_outputs
set_false_path -hold -from $apb_inputs
set_false_path -hold -to   $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Asynchronous at the pins and read only by the first synchronizer stage.
# The functional bounds are kept, so that both modes hold the same nets.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# presetn enters the pclk synchronizer in the same way
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk_core and pclk
# ----------------------------------------------------------------------------

# No chain mixes the clocks, so only the functional handshakes cross. They
# keep their functional bounds of one destination period, and hold does
# not apply between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Status, acknowledges and the window word into pclk, bounded alike
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
