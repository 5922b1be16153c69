..  ==========================================================================
..  checks.rst    Scan flush, reset, spare-cell and layout identity checks
..  ==========================================================================

==============================================================
Libourne-BF scan, reset, spare-cell and layout identity checks
==============================================================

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

Besides the outputs, the testbench samples by hierarchical name every register
that the RTL resets and both reset synchronizers, 200 registers in all, at
every falling edge of their own clock from the release of their reset pin to
the end of the run. A register that is unknown in any sample fails the check,
and so does a run that sampled any other number of registers. The registers are listed in the testbench
document, section 5, with the unreset ones that are left out and why.

A missing file, a simulation that ends without a verdict or one that runs
longer than 600 s also fails the check.

2.3 Results
-----------

The run of ``make fourstate`` on the RTL of release 1.0 passed in under a
second, with 1,334 ``clk_core`` and 302 ``pclk`` cycles checked. ``STATUS``
read 0x00000004 (``ENABLED`` set). Its verdict line was::

    FOURSTATE PASSED: no unknown or wrong output in 302 pclk cycles after reset, 196 registers known

The ``make signoff`` runs of releases 1.0, 1.0.1 and 1.1 (release-1,
release-1.0.1 and release-1.1) printed the same line. In release-1.1 it was
printed twice, once for the RTL of release 1.0.1 and once for the patched RTL
of ECO 1, which equals the RTL of release 1.2. The ``make signoff`` of
release 1.2 runs ``make fourstate`` on its own RTL, with the four
``AUTO_RESEED`` reset registers added to the list. In run release-1.2 it
checked the same cycles and printed::

    FOURSTATE PASSED: no unknown or wrong output in 302 pclk cycles after reset, 200 registers known

3. Four-state reset of a netlist
================================

3.1 Inputs
----------

``make fourstate-netlist`` runs the four-state reset check on the netlist
named by ``FOURSTATE_NETLIST``, which is ``build/flow/final.v`` by default.
The netlist is simulated with the kit's cell models and the register-file
models of ``rtl/macros``. The cell models are copied as for the scan flush
(section 1.2), so the LVT and SLVT cells have models and every flop has a
clock-to-output delay of 20 ps. The clock gates of the netlist
(``ICGx8DC`` and ``ICGx2``) run on the kit's own latch model. Every flop,
latch and memory word starts unknown.

The testbench ``tb/fourstate_netlist_tb.sv`` drives the stimulus of section
2.1 unchanged. ``rst_core_n`` is held low for 64 ``clk_core`` cycles and
``presetn`` for 16 ``pclk`` cycles, ``scan_en`` and ``scan_in`` are 0, the
other inputs are idle, and one ``STATUS`` read is made 40 ``pclk`` cycles
after both releases.

3.2 Registers
-------------

The netlist keeps the RTL register names in its flop instances, with the bit
index and a suffix that gives the kind of flop, as in
``u_apb_regs.irq_mask[0]$_SDFFE_PP0P_``. A suffix that starts with
``$_SDFF`` marks a flop with a synchronous reset. The check groups the flops
by register name and watches the following registers:

* every register of the list in ``tb/fourstate_tb.sv``, 200 in all, whose
  count must equal the ``REGISTERS`` constant of that testbench,
* every other register that has at least one flop with a synchronous reset.

``u_apb_regs.shadow_steer0`` and ``shadow_steer1`` of the list are ports of
the register file. In the netlist they are the word registers
``u_apb_regs.g_steer[i].beam0_word`` and ``beam1_word``, which are watched
together under the name of the port. The clock of each register is traced
from the CLK pins of its flops back to a clock port, through buffers,
inverters and clock gates.

The list of registers, with clock, flop count and origin, is written to
``registers.rpt`` in ``build/checks/fourstate_netlist``. The testbench
includes ``fourstate_registers.svh`` from the same folder, which samples the
QN pins of all flops of a register as one value at every falling edge of its
clock, from the release of its reset pin to the end of the run.

3.3 Checks
----------

The output and ``STATUS`` conditions are those of section 2.2. The check
fails on any of the conditions in the following table.

==========  =================================================================
Stage       Condition
==========  =================================================================
Netlist     the netlist, a model or the register list is missing, or a cell
            has no model
Registers   a register of the RTL list has no flop in the netlist
Registers   the flops of a register are clocked from more than one clock
            port, or from none
Simulation  an output condition of section 2.2 is not met
Simulation  a watched register is unknown in any sample, or a watched
            register is never sampled
Run         the simulation ends without a verdict or runs longer than 600 s
==========  =================================================================

3.4 Limits
----------

The check cannot see the following:

* Registers without a reset are not watched, as in the RTL check. A lost
  reset on a register that is loaded in every cycle is known again before
  its reset ends.
* A register is found only by its name. A flop whose name lost the RTL name
  is counted in ``registers.rpt`` but not watched, and a register removed by
  synthesis (21 unused bits in the release record) does not exist.
* A reset that synthesis built into the data logic of a flop without the
  ``$_SDFF`` suffix is watched only when the register is on the RTL list.
  The four reset synchronizer flops are such flops and are on the list.
* The models run without timing. Setup and hold, glitches on the reset
  nets and the skew of the clock trees are not simulated.
* The inputs stay idle and ``scan_en`` stays 0, so only the reset state is
  checked. Scan shift is checked by the scan flush, and capture is not
  simulated.
* The gate models are more pessimistic than the RTL. An unknown select or
  compare gives an unknown output, where an RTL ``if`` takes one branch, so
  a netlist can fail on an unknown that the RTL masks.

3.5 Results
-----------

The check was first run during the work on release 1.1, on the netlist of
release 1.0.1 and on the ECO 1 netlist. The ECO 1 run used ``make
eco1-fourstate``, a target of release 1.1 that release 1.2 no longer has.
The runs are given in the following table. In both, 1,334 ``clk_core`` and
302 ``pclk`` cycles were checked and ``STATUS`` read 0x00000004. Every flop
of both netlists was named after the RTL. Each run took about 6 s, of which
4 to 5 s read the netlist and wrote the models and 1 s simulated on two
threads.

=========================  ===========================  ==============================  ==========  ========
Run                        Command                      Netlist                         Registers   Flops
=========================  ===========================  ==============================  ==========  ========
fourstate-netlist-release  ``make fourstate-netlist``   ``build/flow/final.v``          205         2,431
fourstate-netlist-eco1     ``make eco1-fourstate``      ``build/eco1/flow/final.v``     209         2,436
=========================  ===========================  ==============================  ==========  ========

The ECO 1 run wrote its reports to
``build/eco1/flow/checks/fourstate_netlist``, a folder that release 1.2 no
longer builds. Its verdict line was as follows, and that of the run on release
1.0.1 differed only in its count of 205 registers::

    FOURSTATE NETLIST PASSED: no unknown or wrong output in 302 pclk cycles after reset, 209 registers known (1 s)

The ``make signoff`` of release 1.1 (run release-1.1) ran ``make
eco1-fourstate`` again and printed the same count of 209 registers.

Besides the 196 registers of the RTL list, the runs watched the registers
with a reset of the following table, in which "both" stands for the netlists
of release 1.0.1 and ECO 1. The block output registers are left out of the
RTL list because the output checks cover them. ``inv0_wdata`` and
``inv1_wdata`` have no reset in the RTL, but synthesis gave part of their
flops one, and both were known in every sample.

=====================================  ========  ====  ==============
Register                               Clock     Bits  Netlist
=====================================  ========  ====  ==============
``u_apb_regs.apb_prdata``              pclk        32  both
``u_apb_regs.apb_pready``              pclk         1  both
``u_apb_regs.apb_pslverr``             pclk         1  both
``u_apb_regs.irq``                     pclk         1  both
``u_beam.m_axis_tdata``                clk_core    64  both
``u_beam.m_axis_tuser``                clk_core     1  both
``u_beam.m_axis_tvalid``               clk_core     1  both
``u_sched.u_update_ctrl.inv0_wdata``   clk_core    36  both
``u_sched.u_update_ctrl.inv1_wdata``   clk_core    36  both
``u_apb_regs.command_auto_reseed_p``   pclk         1  ECO 1
``u_cdc.command_auto_reseed``          clk_core     1  ECO 1
``u_sched.auto_reseed_q``              clk_core     1  ECO 1
``u_sched.auto_reseed_pending_q``      clk_core     1  ECO 1
=====================================  ========  ====  ==============

In the ECO 1 netlist ``u_cdc.status_mirror_p`` has 397 flops. Bit 396, the
mirror of ``STATUS`` bit 11, is watched with the rest of the register.

Release 1.2 is synthesized from RTL that holds ``AUTO_RESEED``, so the four
registers marked ECO 1 in the table belong to its own netlist
(``build/flow/final.v``, the default of ``make fourstate-netlist``). Their
reset is synchronous in the RTL, as it was in ECO 1, so the netlist mode
watches them beside the RTL list. From release 1.2 they are also on the
RTL list. ``make signoff`` of release 1.2 runs ``make fourstate-netlist`` on
its routed netlist. In run release-1.2 it watched 209 registers in 2,436
flops (200 of the RTL list and 9 more with a reset in the netlist), found
every flop named after the RTL, and printed::

    FOURSTATE NETLIST PASSED: no unknown or wrong output in 302 pclk cycles after reset, 209 registers known (1 s)

3.6 Failures seen
-----------------

During the work on release 1.1 the check was run on broken copies of the
netlists of release 1.0.1 (the release netlist of the table) and ECO 1 in
``build/checks/broken``, and with shortened resets. Each run ended with make
exit 2. The changes and the verdicts are given in the following table.

========================================  ================================================
Change                                    Verdict and cause
========================================  ================================================
``final_read_active.v``, D of             2,644 output samples and 12 of 205 registers
``u_beam.read_active`` tied to its own    unknown. ``read_active`` was unknown at 58.240
QN in the release netlist                 ns, the release of ``rst_core_n``, then
                                          ``read_index``, the valids and done flags of the
                                          beam pipeline and the stream output registers.
                                          ``m_axis_tvalid`` and ``m_axis_tuser`` were
                                          unknown from 69.160 ns.
``final_irq.v``, D of ``u_apb_regs.irq``  302 output samples and 1 of 205 registers
tied to its own QN in the release         unknown. ``irq`` was unknown in every ``pclk``
netlist                                   sample from 64.000 ns.
``eco1_final_pending.v``, D of            0 output samples and 1 of 209 registers unknown,
``u_sched.auto_reseed_pending_q`` tied    ``u_sched.auto_reseed_pending_q`` at 58.240 ns.
to its own QN in the ECO 1 netlist        Only the register samples saw it.
``final_renamed.v``, flop of              stopped before simulation, because
``u_beam.read_active`` renamed to         ``u_beam.read_active`` of the RTL list had no
``u_beam.read_busy``                      flop in the netlist
release netlist, both resets one cycle    8 output samples and 198 of 205 registers
long (``FOURSTATE_ARGS``)                 unknown
``make eco1-fourstate``, both resets one  both simulations failed, and ``FAILED: fourstate``
cycle long                                and ``FAILED: fourstate-netlist`` were printed
``FOURSTATE_NETLIST`` naming a missing    ``no netlist at`` the path given
file
========================================  ================================================

The lost reset of ``read_active`` reached the outputs of the netlist, while
the same change in the RTL was seen only in the register samples (section
4). In the netlist ``read_index`` became unknown as well, and with it the
index compares that keep the outputs of the RTL known. The lost reset of the
pending flag of ``AUTO_RESEED`` reached no output within the run. It was seen
only because the netlist shows the flag as a register with a reset.

4. Failures seen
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
Scan flush  SE of the synthesis gate ``clockgate$_7``         ``63 wrong or unknown scan_out
            (12 ``pclk`` registers of ``u_cdc``) tied to      samples``. Chain 7 was unknown from
            0 in ``final.v`` of release 1.3                   its length on. The layout's scan swap
                                                              joins that pin to ``scan_en``.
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

Such lost resets are left to the reset sweeps of the testbench (testbench
document, sections 2.3 to 2.6), which observe what each channel delivers
under each reset. In release 1.3.1 the ``presetn`` command sweep observes
every field of the command that the core takes, not ``ENABLE`` alone, and
it failed on a copy of ``lbf_cdc.sv`` whose ``hold_reseed`` was loaded from
the clear request (testbench document, section 6.4). Each reset of the
status channel was removed in a copy as well. The copy without the
``presetn`` reset of ``status_ack_p`` fails the new first-word sweep, and
the other five rest on the covering resets that section 6.5 of the
testbench document gives. Those copies were not run through the four-state
check.

5. Running the checks
=====================

The targets and variables are defined in ``tools/checks.mk``. They are listed
in the following table.

=======================  ====================================  ==================================
Name                     Default                               Meaning
=======================  ====================================  ==================================
``scan-flush``           target                                traces and flushes the chains
``fourstate``            target                                resets the RTL from unknown state
``fourstate-netlist``    target                                resets a netlist from unknown state
``SCAN_NETLIST``         ``build/flow/final.v``, else          netlist to flush
                         ``build/flow/3_place.v``
``SCAN_MARGIN``          64                                    shifts beyond the longest chain
``FOURSTATE_REPLACE``    empty                                 files that replace the RTL files
                                                               of the same name
``FOURSTATE_NETLIST``    ``build/flow/final.v``                netlist to reset
``FOURSTATE_ARGS``       empty                                 plusargs of both four-state
                                                               testbenches
``CHECKS_DIR``           ``build/checks``                      reports and logs
``CHECKS_THREADS``       2                                     simulation threads
``CHECKS_SEED``          1                                     simulation seed
=======================  ====================================  ==================================

Both four-state testbenches take ``+core_reset_cycles``,
``+pclk_reset_cycles`` and ``+check_cycles``. The scan flush writes its
traced chains to ``build/checks/scan/chains.rpt`` and its log to
``build/checks/scan/scan_flush.log``. The four-state log is
``build/checks/fourstate/fourstate.log``. The netlist mode writes its
register list, its include and its log ``fourstate_netlist.log`` to
``build/checks/fourstate_netlist``.

The checks run without timing. The scan flush proves the order and
connection of every chain, not shift timing, which the shift-mode
constraints cover. Capture is not simulated.

6. Layout identity
==================

A clean build of a release must give the layout that the release records.
``make signoff`` runs ``make layout-identity``, which hashes four files of
the build with SHA-256 and compares them with a list written by the same
script (``flow/layout_identity.py --write``). Release 1.3.1 compared its
build with ``runs/layout_identity_release-1.3.txt`` from the build of run
release-1.3, because it released that layout again. Release 1.4 compares
with ``runs/layout_identity_release-1.4.txt``, written from the build of
run grade-g7, its layout at 800 ps. The files are given in the
following table.

=========================  ===========================  ==========================
File                       Contents                     Hashed
=========================  ===========================  ==========================
``synth/libourne_bf.v``    synthesized netlist          as written
``flow/final.v``           routed netlist               as written
``flow/final.def``         routed DEF                   as written
``flow/libourne_bf.gds``   GDS of the block             with the dates of every
                                                        BGNLIB and BGNSTR record
                                                        set to zero
=========================  ===========================  ==========================

The GDS writer stamps the library and each of its 211 structures with the
time of writing. Two builds of the release 1.3 layout (runs release-1.3-a
and release-1.3) differed in those 212 records alone, and their hashes
with the dates zeroed were equal. The check fails on a missing file, an
unreadable record and any difference, and it failed on a copy of the
release 1.3 build with one placement of the DEF changed and on one with a
single shape byte of the GDS changed (``LAYOUT IDENTITY FAILED: 1 of 4
files differ``).


7. Spare cells and kept nets
============================

7.1 Rules
---------

The floorplan check (layout document, section 12.1) also checks the spare
cells and the nets that synthesis keeps by name for metal-only changes. The
spares are compared with the plan that the spare stage writes
(``build/flow/spares.tsv``), which gives the cluster, master, place,
orientation and tie net of every spare cell. The kept nets are the names of
``flow/kept_nets.txt``, each range expanded to its bits. The rules are given
in the following table.

=============  ===============================================================
Rule           Fails when
=============  ===============================================================
spare_cells    a spare of the plan is missing or has another master, an
               instance named ``spare_*`` is not in the plan, or the plan
               can't be read
spare_places   a spare is off its planned place or orientation, or is not
               fixed
spare_ties     an input of a spare is open or not on its row's tie net, a
               tie net is driven by anything but its own tie-low cell, or it
               reaches a pin or port outside its cluster
spare_outputs  an output of a spare other than a tie-low output is connected
spare_scan     a spare flop is on a scan chain
kept_nets      a kept name is not found in the design
=============  ===============================================================

Clock pins count as inputs, so the ``CLK`` pin of a spare flop must be on
its tie net like ``D``, ``SE`` and ``SI``. A missing or empty plan fails
every spare rule. The ``scan_chains`` rule leaves the spare flops out of
the scan flops that it counts against the flops on chains.

A name on a port bus (``apb_paddr``) must be a port with a net. Every other
name is looked up exactly as the database spells it. A net of the flat
netlist keeps its escaped brackets there, so ``u_apb_regs.read_value[13]``
is found as ``u_apb_regs.read_value\[13\]``, while the net of a port keeps
the port's plain name.

A failing rule gives the count and first example of each kind of fault on
its verdict line. The log ``build/flow/check_floorplan.log`` lists every
fault on a line of its own that starts with ``fault`` and the rule.

The spare stage marks the spares do-not-touch, but DEF does not carry that
mark, so the check cannot see it. The plan is trusted. A layout and a plan
that are wrong in the same way pass.

The check takes the variables in the following table.

========================  =================================  ==========================
Variable                  Default                            Meaning
========================  =================================  ==========================
``CHECK_DEF``             ``build/flow/2_gplace.def``        DEF that is checked
``SPARE_PLAN``            ``build/flow/spares.tsv``          plan of the spare stage
``KEPT_NETS``             ``flow/kept_nets.txt``             kept names
``FLOORPLAN_BROKEN_DIR``  ``build/checks/broken_floorplan``  broken copies and logs
========================  =================================  ==========================

7.2 Broken copies
-----------------

``make check-floorplan-broken`` runs ``flow/broken_floorplan.py`` on
``CHECK_DEF``, and ``make check-floorplan-broken-final`` runs it on the
final DEF. The script writes copies of the DEF into a folder named after
it under ``FLOORPLAN_BROKEN_DIR``, each with one fault in the first cluster
of the plan, and runs the floorplan check on the unbroken DEF and on each
copy. The target passes only if the unbroken DEF passes and every copy
fails on its rule with a fault line that names the change and that the
unbroken run does not have. A copy may fail other rules as well.
``ci-flow`` runs the target on the ``gplace`` DEF.

The copies are given in the following table. The names are those of the
runs in section 7.3, where the first cluster is ``spare_0_0``.

=================  ====================================================  =============
Copy               Change                                                Rule
=================  ====================================================  =============
spare_removed      ``spare_0_0_nand0`` and its pins deleted              spare_cells
spare_moved        ``spare_0_0_inv0`` moved east by one site (0.054 um)  spare_places
spare_unfixed      ``spare_0_0_buf0`` placed but not fixed               spare_places
spare_master       ``spare_0_0_nand0`` made ``NAND2xp67``                spare_cells
spare_unplanned    a copy of ``spare_0_0_inv0`` added as                 spare_cells
                   ``spare_9_9_inv0``
input_moved        pin A of ``spare_0_0_nand0`` moved to the kept net    spare_ties
                   ``u_apb_regs.read_value[13]``
tie_reaches_out    the first A pin outside the spares (``_070873_``)     spare_ties
                   moved onto ``spare_0_0_tie0``
tie_swapped        the tie-low cells of the two rows drive each other's  spare_ties
                   tie net
output_connected   pin Y of ``spare_0_0_inv0`` added to                  spare_outputs
                   ``u_apb_regs.read_value[13]``
flop_in_chain      ``spare_0_0_flop0`` spliced into chain 7 between      spare_scan
                   ``u_apb_regs.apb_prdata[0]`` and ``[1]``, SI on the
                   first flop's QN and QN on the second flop's SI
kept_net_renamed   net ``u_apb_regs.read_value[13]`` renamed             kept_nets
kept_port_renamed  port ``apb_paddr[5]`` renamed, its net kept           kept_nets
plan_missing       the unbroken DEF with a plan that does not exist      spare_cells
=================  ====================================================  =============

7.3 Results
-----------

The runs are given in the following table. All ran on four threads.

========================  ==============================================  ==================================
Run                       Input                                           Verdict
========================  ==============================================  ==================================
floorplan-spares-1        ``2_gplace.def`` of the first build with        FAIL on spare_ties alone, 94
                          spares (spare stage of commit ``5643276``)      inputs open
floorplan-spares-1-final  ``final.def`` of a build of commit ``75dcf7d``  FAIL on spare_ties alone, 94
                                                                          inputs open
floorplan-spares-2        ``2_gplace.def`` and ``final.def`` of a later   PASS on both, in 1.0 s and 2.7 s
                          build whose spare stage also ties the clock
                          pins
floorplan-broken-1        broken copies of the ``2_gplace.def`` of        BROKEN FLOORPLAN PASSED, 13
                          floorplan-spares-2                              copies, 15 s
floorplan-broken-2        broken copies of its ``final.def``              BROKEN FLOORPLAN PASSED, 13
                                                                          copies, 44 s
floorplan-broken-3        as floorplan-broken-1, with a copy of the       BROKEN FLOORPLAN FAILED, copy
                          check that does not compare places              spare_moved passed the check
floorplan-broken-4        as floorplan-broken-1, with the clock pins of   BROKEN FLOORPLAN FAILED, the
                          the 94 spare flops taken off their tie nets     unbroken DEF fails on spare_ties
========================  ==============================================  ==================================

In floorplan-spares-1 every input of the spares but the clock pins of the
94 spare flops was tied, and the check printed::

    FAIL  spare_ties             94 inputs open (spare_0_0_flop0 CLK)
    FLOORPLAN CHECK FAILED: 1 rules on build/flow/2_gplace.def

The spare stage of that build skips pins whose use is not ``SIGNAL``, and
the flops' clock pins have the use ``CLOCK``. Without the spare rules the
same DEF failed only ``scan_chains`` (``12262 of 12356 scan flops on
chains``), because the 94 spare flops were counted as scan flops.

In floorplan-spares-2 the check found 47 clusters of 893 cells, 94 tie
nets and the 52 kept names, 10 of them ports, and 12,262 flops on the
eight chains. Both broken-copy runs gave the same table. Some of its lines
from floorplan-broken-1 are::

    input_moved        spare_ties     fails              fault spare_ties spare_0_0_nand0 A on u_apb_regs.read_value\[13\], plan spare_0_0_tie0
    tie_swapped        spare_ties     fails              fault spare_ties spare_0_0_tie0 driven by spare_0_0_low1, plan spare_0_0_low0
    flop_in_chain      spare_scan     fails              fault spare_scan spare_0_0_flop0 on chain 7  (also scan_chains, spare_outputs, spare_ties)
    kept_net_renamed   kept_nets      fails              fault kept_nets u_apb_regs.read_value[13]
    BROKEN FLOORPLAN PASSED: 13 copies fail on their rule, the unbroken DEF passes

In floorplan-broken-4 every copy still failed on its own rule with its own
fault named, besides the 94 open clock pins, and the target failed on the
unbroken DEF alone. Only the first cluster of the plan was broken in any
copy.
