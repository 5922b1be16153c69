..  ==========================================================================
..  checks.rst    Scan flush and four-state reset checks
..  ==========================================================================

==================================
Libourne-BF scan and reset checks
==================================

1. Scan flush
=============

1.1 Chains
----------

The layout stitches eight scan chains. Chains 0 to 6 hold the ``clk_core``
flops and chain 7 the ``pclk`` flops. Chain ``i`` runs from ``scan_in[i]``
through the SI and QN pins of its ``SDFHx*`` flops to an AND gate with
``scan_en``, which drives ``scan_out[i]``. The flops have only an inverted
output, so a chain inverts once for every flop and once for every inverter
that repair has put between two flops. A chain with an odd count of
inversions shows its input inverted at ``scan_out``.

1.2 Stimulus
------------

``make scan-flush`` reads the netlist named by ``SCAN_NETLIST``, which is
``build/flow/final.v`` once the routed netlist exists and
``build/flow/3_place.v`` until then. The chains are traced in the netlist
itself from ``scan_in[i]`` forward, through buffers and inverters, so the
check does not rely on the stitch report. The length and inversion count of
each chain are handed to the testbench ``tb/scan_flush_tb.sv``.

The testbench holds ``scan_en`` high and both resets inactive, ties the other
inputs to 0 and runs ``clk_core`` and ``pclk`` in phase at the shift period of
10 ns. Every flop starts unknown. At each falling edge it drives the same bit
into all eight ``scan_in`` pins: a single one at shift 0, zeros up to shift
15, then 0011 repeating. The run lasts for the longest chain plus 64 shifts.

The simulation uses the kit's cell models without timing. The kit models only
the RVT cells, so a copy in ``build/checks/scan`` adds the LVT and SLVT names.
The copy gives each flop a clock-to-output delay of 20 ps to avoid a race
between flops on clock tree branches of different depth.

1.3 Checks
----------

The check fails on any of the conditions in the following table.

=========  ==================================================================
Stage      Condition
=========  ==================================================================
Trace      ``scan_out[i]`` is not driven by an AND gate with ``scan_en`` on
           one input
Trace      the chain from ``scan_in[i]`` forks, stops, loops or ends at
           another ``scan_out``
Trace      a flop on a chain has SE on a net other than ``scan_en``
Trace      a chain holds flops of more than one clock
Trace      a scan flop of the netlist is on no chain
Shift      at shift ``t`` from the chain length ``L`` on, ``scan_out[i]``
           differs from pattern bit ``t - L`` (inverted for an odd count)
Shift      ``scan_out[i]`` is unknown at shift ``L`` or later
Shift      ``scan_out`` is not 0 after ``scan_en`` falls
Run        the netlist or a model is missing, the simulation ends without a
           verdict, or it runs longer than 600 s
=========  ==================================================================

A chain one flop longer than traced shows an unknown at shift ``L``, and one
shorter shows the leading zeros of the pattern in place of the single one.

1.4 Results
-----------

The run of ``make scan-flush`` on ``build/flow/3_place.v`` traced the chains
given in the following table and passed in 4 s (1.5 s of tracing and 2 s of
simulation on two threads). The lengths agree with the stitch report.

=====  ==========  =====  =========  ===============
Chain  Clock       Flops  Inverters  ``scan_out``
=====  ==========  =====  =========  ===============
0      clk_core    1,435        308  inverted
1      clk_core    1,436        110  as driven
2      clk_core    1,436         52  as driven
3      clk_core    1,435         92  inverted
4      clk_core    1,436         82  as driven
5      clk_core    1,436        314  as driven
6      clk_core    1,436        262  as driven
7      pclk        1,723          0  inverted
=====  ==========  =====  =========  ===============

Its verdict line was::

    SCAN FLUSH PASSED: 8 chains, 11773 flops, 1787 shifts (2 s)

2. Four-state reset
===================

2.1 Stimulus
------------

``make fourstate`` simulates the RTL of ``design.json`` with the register-file
models of ``rtl/macros`` and the clock-gate model ``tb/cells/icg_model.sv`` in
four states, so every flop and memory word starts unknown. The testbench
``tb/fourstate_tb.sv`` runs ``clk_core`` at 0.909 ns and ``pclk`` at 4 ns and
holds ``rst_core_n`` low for 64 ``clk_core`` cycles and ``presetn`` low for 16
``pclk`` cycles, the minimum lengths of the specification. Each reset pin is
released at a falling edge of its clock. The inputs stay idle throughout
(``s_axis_tvalid``, ``apb_psel`` and ``scan_en`` low, data inputs 0).

Forty ``pclk`` cycles after both resets have been released, one APB read of
``STATUS`` is made. The run ends about 300 ``pclk`` cycles after the later
release.

2.2 Checks
----------

Outputs are sampled at every falling edge of their own clock from the release
of their reset to the end of the run. The check fails on any of the
conditions in the following table.

=====================================  ===========================================
Output                                 Condition
=====================================  ===========================================
``m_axis_tvalid``, ``m_axis_tuser``    unknown, or high with no input beat
``m_axis_tdata``                       not 0 while ``m_axis_tvalid`` is low
``apb_pready``, ``apb_pslverr``        unknown, or not 0 outside the cycle in
                                       which the read completes
``apb_prdata``                         not 0 outside the cycle in which the read
                                       completes
``irq``                                unknown or high
``scan_out``                           not 0
``STATUS`` read                        no ``apb_pready`` within 64 cycles, an
                                       unknown bit, ``apb_pslverr`` high, or a
                                       value other than 0x00000004
=====================================  ===========================================

Besides the outputs, the testbench samples by hierarchical name every
register that the RTL resets and both reset synchronizers, 196 registers in
all, at every falling edge of their own clock from the release of their
reset pin to the end of the run. A register that is unknown in any sample
fails the check, and so does a run that sampled any other number of
registers. The registers are listed in the testbench document, section 5,
with the unreset ones that are left out and why.

A missing file, a simulation that ends without a verdict or one that runs
longer than 600 s also fails the check.

2.3 Results
-----------

The run of ``make fourstate`` on the RTL passed in under a second, with 1,334
``clk_core`` and 302 ``pclk`` cycles checked. ``STATUS`` read 0x00000004
(``ENABLED`` set). Its verdict line was::

    FOURSTATE PASSED: no unknown or wrong output in 302 pclk cycles after reset, 196 registers known

3. Failures seen
================

Both checks were run on broken inputs, made as copies in ``build/checks``.
The changes and the verdicts are given in the following table.

==========  ================================================  =======================================
Check       Change                                            Verdict and cause
==========  ================================================  =======================================
Scan flush  SI nets of the 200th and 1,000th flops of chain   ``800 of 11773 scan flops are on no
            3 swapped in ``3_place.v``                        chain``. Chain 3 was traced at 635
            (``u_cdc.commit_steer0[130]`` and                 flops, and the 800 flops between the
            ``u_sched.u_weight_ctrl.u_re[279]``)              two formed a loop.
Scan flush  SE of ``u_sched.u_lane0.u_clock_gate.u_icg``      ``1761 wrong or unknown scan_out
            tied to 0 in ``3_place.v``                        samples``. Chains 1 to 5 hold flops
                                                              of lane 0 and were unknown from their
                                                              length on. Chains 0, 6 and 7 passed.
Four-state  both resets one cycle long                        ``8 unknown or wrong output
            (``+core_reset_cycles=1``,                        samples``. The stream outputs were
            ``+pclk_reset_cycles=1``)                         unknown at 0.910 ns and 1.820 ns,
                                                              ``apb_pready`` and ``irq`` at 4 ns
                                                              and 8 ns, before the synchronized
                                                              resets had acted.
Four-state  reset of ``win_wait`` taken out of a copy of      ``5 unknown or wrong output
            ``lbf_apb_regs.sv``                               samples``. The idle outputs stayed
                                                              known, but the ``STATUS`` read gave
                                                              an unknown ``apb_pready``.
==========  ================================================  =======================================

Before the registers were sampled, a copy of ``lbf_beam.sv`` without the
reset of ``read_active`` passed the four-state check, because every term
that reaches an output also compares the pipeline index, which follows the
reset ``read_index`` and stays false. With the register samples the same
copy fails with ``u_beam.read_active unknown after reset`` and four more
unknown valids of the beam pipeline (testbench document, section 5.1). A lost
reset on a register that is loaded in every cycle, such as the output valid,
is known again before its reset ends, so the check cannot see it.

4. Running the checks
=====================

The targets and variables are defined in ``tools/checks.mk``. They are listed
in the following table.

=======================  ====================================  ==================================
Name                     Default                               Meaning
=======================  ====================================  ==================================
``scan-flush``           target                                traces and flushes the chains
``fourstate``            target                                resets the RTL from unknown state
``SCAN_NETLIST``         ``build/flow/final.v``, else          netlist to flush
                         ``build/flow/3_place.v``
``SCAN_MARGIN``          64                                    shifts beyond the longest chain
``FOURSTATE_REPLACE``    empty                                 files that replace the RTL files
                                                               of the same name
``FOURSTATE_ARGS``       empty                                 plusargs of the testbench
``CHECKS_DIR``           ``build/checks``                      reports and logs
``CHECKS_THREADS``       2                                     simulation threads
``CHECKS_SEED``          1                                     simulation seed
=======================  ====================================  ==================================

The four-state testbench takes ``+core_reset_cycles``, ``+pclk_reset_cycles``
and ``+check_cycles``. The scan flush writes its traced chains to
``build/checks/scan/chains.rpt`` and its log to
``build/checks/scan/scan_flush.log``. The four-state log is
``build/checks/fourstate/fourstate.log``.

Both checks run without timing. The scan flush proves the order and
connection of every chain, not shift timing, which the shift-mode
constraints cover. Capture is not simulated.
