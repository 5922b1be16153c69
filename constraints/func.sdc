# ============================================================================
# func.sdc    Functional mode constraints of libourne_bf
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries. The flow
# sources this file again after clock tree synthesis with clock_tree_built
# set to 1, which propagates the clocks and moves the port budgets to the
# mean clock arrival at the registers.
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

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk     -period 4000 [get_ports pclk]

set_clock_uncertainty -setup 25  [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks {clk_core pclk}]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift is off, so every scan flop and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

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

# ----------------------------------------------------------------------------
# clk_core: sample and beam streams
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 360 [get_ports s_axis_*]
set_input_delay  {*}$core_outside -min 0   [get_ports s_axis_*]

set_output_delay {*}$core_outside -max 450 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0   [get_ports m_axis_*]

# ----------------------------------------------------------------------------
# pclk: APB and interrupt
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs

set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains load SI only with scan_en high, so scan_in carries no data here
# and has no budget. It is bounded like an asynchronous input, to one period
# of its chain's clock (chain 7 holds the pclk flops). scan_out is gated by
# scan_en and stays at 0, so it needs no constraint.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_max_delay $core_period -ignore_clock_latency -from $core_scan_inputs
set_false_path -hold -from $core_scan_inputs

# The pclk chain alike
set_max_delay 4000 -ignore_clock_latency -from [get_ports {scan_in[7]}]
set_false_path -hold -from [get_ports {scan_in[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and reach only the first stage of
# their own two-flop synchronizer, which resolves any arrival. The bound of
# one period of that clock keeps the reset net short, and the hold check
# is left out because no arrival can be too early.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# presetn enters the pclk synchronizer in the same way
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk_core and pclk
# ----------------------------------------------------------------------------

# Every transfer is a four-phase handshake whose request and acknowledge pass
# two-flop synchronizers, and whose payload is held from request to
# acknowledge. The destination reads the payload at least one of its own
# periods after the synchronized request, so every crossing path, request
# and payload alike, is bounded to one destination period. Hold does not
# apply between the unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Status, acknowledges and the window word into pclk, bounded alike
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
