# ============================================================================
# settings.tcl    Stage settings of the libourne_bf layout
# ============================================================================

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Design, inputs and outputs
# ----------------------------------------------------------------------------

set design          libourne_bf
set netlist         [flow_setting NETLIST     build/synth/libourne_bf.v]
set sdc_func        [flow_setting SDC_FUNC    constraints/func.sdc]
set build_dir       [flow_setting FLOW_BUILD  build/flow]
set thread_count    [flow_setting PNR_THREADS 6]

set platform_dir    $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# All three Vt flavours are read, since synthesis may mix them
set vt_flavours     {R L SL}
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters   {fakeregfile_64x64 fakeregfile_32x46}

set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054
set tap_master      TAPCELL_ASAP7_75t_R

# Flops without a scan twin, latches and the platform's weak cells
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4_*     DFFLQ*      DFFASRHQN*  DHL*  DLL*  SDFL*
}

# Repair may use every flavour. It works on failing cones alone, so its SLVT
# cells stay in the lanes and the reciprocal, as synthesis put its own.
set repair_dont_use {}

# Library corner of each timing corner. The register files have a typical
# view only, which every corner reads.
set corner_libraries {slow SS typical TT fast FF}
set repair_corners   {slow fast}

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------

# 3:2 die of 444 rows, long side east-west, derived in doc/floorplan.rst
set die_width       179.820
set die_height      119.880
set core_margin       0.540

set core_left       $core_margin
set core_bottom     $core_margin
set core_right      [expr {$die_width - $core_margin}]
set core_top        [expr {$die_height - $core_margin}]

set util_target      54.0
set util_window       3.0

# Share of placed cell area still to come from the clock tree and timing
# repair, used to project the final utilization from a placed database
set growth_after_place 0.08

# ----------------------------------------------------------------------------
# Floorplan: macros
# ----------------------------------------------------------------------------

# Keep-out around every macro; tapcell cuts the rows inside it
set macro_halo_x      1.080
set macro_halo_y      0.540

# Each macro origin snaps to this grid, which puts the M4 pins of every
# orientation used here on M4 tracks and the macro edge on a row boundary
set macro_grid_x      0.054
set macro_grid_y      2.160

# Room kept beside the pin edge for hold buffers, as a soft blockage
set pin_room_width    3.240

# Inset of the covariance column from the west core edge, so that the rows
# west of it stay long enough for taps
set cov_inset        15.120

# Gap between the pin edges of the two inverse banks, which holds the lanes
set lane_gap         48.000

# Centre of the bank band, and of the weight bank, as shares of the die
set bank_centre_y     0.50
set wgt_centre_x      0.77

# ----------------------------------------------------------------------------
# Floorplan: pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal  M4
set pin_layer_vertical    M5

# Span of each pin group along its edge, as shares of the edge counted from
# the south or west end
set west_span       {0.02 0.98}
set east_span       {0.30 0.70}
set north_span      {0.25 0.75}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018

# M9 straps run north-south in VDD-VSS pairs that fit over one macro; the
# floorplan sets their offset from the macro positions
set m9_width          0.600
set m9_spacing        0.600
set m9_pitch          5.400

# M8 straps lie midway between two rails, narrow enough that no rail runs
# under one, because a stack from a rail to M9 cannot pass an M8 strap
set m8_width          0.080
set m8_spacing        5.320
set m8_pitch         10.800
set m8_offset         2.835

# Cut pitch of every via array in the stacks, wide enough for the V6 and
# V8 spacing rules. At 0.114 um the five cuts of V4 left M5 landings of
# 0.480 um, an even multiple of the M5 width, which rule M5.W.3 forbids;
# 0.116 um gives 0.488 um, and M7 stays clear of M7.W.3 at 0.496 um.
set stack_cut_pitch   0.116

# Pitch of the V5 cuts added across the M5 landing of each register-file
# stack, which the grid generator leaves with one cut; the kit asks for
# 33 nm between V5 cuts
set stack_v5_pitch    0.064

# Load of the drop estimate: each register file at its Liberty power of the
# workload plus the 2 mW of the drop limit, and the block's total power, from
# the sign-off power analysis of run signoff-4
set ir_supply         0.700
set ir_macro_mw       8.05
set ir_block_mw      63.4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cells of one cluster, in placement order over two rows. Gates take the
# LVT flavour of the logic around them, flops the block's own scan flop.
set spare_cells {
  SDFHx1_ASAP7_75t_R    flop
  NAND2xp5_ASAP7_75t_L  nand
  NOR2xp33_ASAP7_75t_L  nor
  INVx1_ASAP7_75t_L     inv
  AOI22xp5_ASAP7_75t_L  aoi
  BUFx2_ASAP7_75t_L     buf
  TIELOx1_ASAP7_75t_L   low
  AO22x1_ASAP7_75t_L    ao
  XOR2xp5_ASAP7_75t_L   xor
  SDFHx1_ASAP7_75t_R    flop
  NAND2xp5_ASAP7_75t_L  nand
  NOR2xp33_ASAP7_75t_L  nor
  INVx1_ASAP7_75t_L     inv
  OAI22xp5_ASAP7_75t_L  oai
  BUFx2_ASAP7_75t_L     buf
  TIELOx1_ASAP7_75t_L   low
  AO22x1_ASAP7_75t_L    ao
  HB1xp67_ASAP7_75t_L   hold
  TIEHIx1_ASAP7_75t_L   high
}

# Cluster grid over the core, 9 by 6 points about 20 um apart. A point that
# falls on a macro, a slice region or a clock corridor moves to the nearest
# free place within spare_reach, or is dropped.
set spare_columns       9
set spare_rows          6
set spare_reach        10.0
set spare_clearance     1.0

# Clock corridors: a strip of this half-width from each clock pin to the
# middle of the die, where the trunk runs
set spare_corridor      3.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_distance     25

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M5-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, for a shorter tree than RVT gives without adding SLVT cells
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Buffer beside each clock pin, ahead of the root buffer
set clock_pin_buffer   BUFx12_ASAP7_75t_L

set clock_rc_layer     M5
set clock_max_skew     30

# Every leaf gate serves at most as many flops as a synthesis gate, within a
# span (width plus height, um) that needs no buffer below the gate. Ungated
# flops get an always-enabled gate of the synthesis gates' cell.
set leaf_gate_cell     ICGx2_ASAP7_75t_R
set leaf_tie_cell      TIEHIx1_ASAP7_75t_R
set leaf_group_size    12
set leaf_group_span    20

set trunk_rule         clock_trunk
set trunk_rule_layers  M5:M7

# Limits of the clock measurement, in ps
set insertion_limit    350
set skew_limit          80

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Slack kept in hand, in ps, for the wires still to come and for the
# difference between the flow's timing and the sign-off extraction
set setup_margin       10
set hold_margin        10

# The ECO on the routed layout runs where setup fails or hold comes closer
# than this
set eco_hold_margin     3

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set route_iterations  64

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each gap takes the flavour of its neighbours.
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

set extraction_rules  $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains       8
set scan_out_gate     AND2x2_ASAP7_75t_R
set sync_first_stage  {*.meta$*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.62
set place_seed        1

# ----------------------------------------------------------------------------
# Bit slices
# ----------------------------------------------------------------------------

# Register groups of fewer bits stay where the placer put them
set slice_min_bits       8

# The partial-product, carry-save and product registers lie inside the
# multiplier trees, where bit k depends on every lower operand bit, so the
# placer keeps them
set slice_exclude        {*.part_* *.product* *_sum* *_carry*}

set slice_max_rows      48
set slice_rows_per_bit   5
set slice_column_pitch   5.400
set slice_flop_width     1.350
set slice_tolerance      1.0
