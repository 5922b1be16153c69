..  ==========================================================================
..  testbench.rst    Test plan of the top-level testbench
..  ==========================================================================

==============================
Libourne-BF testbench
==============================

1. Testbench
============

The testbench ``lbf_tb`` drives the block ``libourne_bf`` through its pins and
checks every output in every cycle. It was written from the specification and
the interface document alone and never refers to signals inside the design.
The expected beams and most expected register values come from the cases in
``tests/cases``, which the reference model writes (``model/gen_cases.py``, and
``model/gen_auto_reseed_cases.py`` for the three cases of section 8). The
testbench adds checks of its own where a case file cannot express them: the
acceptance of each beat, the APB protocol, ``irq``, the covariance windows,
and everything around the two resets.

The files are listed in the following table.

=================================  ===============================================
File                               Contents
=================================  ===============================================
``tb/lbf_tb_pkg.sv``               register map, reset values, rounding and
                                   covariance products
``tb/lbf_tb.sv``                   the testbench module
``tb/lbf_tb_commit_order.svh``     commit order sweep (section 4.6.1), included
                                   in ``lbf_tb``
``tb/lbf_tb_window_round.svh``     window rounding probe (section 4.6.1),
                                   included in ``lbf_tb``
``tb/lbf_tb_status_resets.svh``    first-status-word sweep (section 2.4),
                                   included in ``lbf_tb``
``tb/lbf_tb_probes.svh``           gain check on the probe beats (section 10.1),
                                   included in ``lbf_tb``
``tb/lbf_tb_recip_unit.svh``       reciprocal unit check (section 10.2),
                                   included in ``lbf_tb``
``tb/cells/icg_model.sv``          model of the kit's clock-gate cell, for
                                   simulator runs outside sign-off only
=================================  ===============================================

The testbench imports ``lbf_pkg`` for the ``LANES`` figure. Besides the
block it instantiates one module of the design, the reciprocal ``lbf_recip``,
which it drives at the unit's own ports (section 10.2), and it uses nothing
else from the RTL. It reads the cases with ``$readmemh``, writes no file and
uses no DPI. It needs a time precision of 1 ps (timescale 1ns/1ps).

1.1 Clocks and timing
---------------------

``clk_core`` runs at ``+period_ns`` (0.909 ns by default) and ``pclk`` at
4.0 ns. The phase of ``pclk`` is derived from the run's name and spacing, so
it differs between runs, and ``+pclk_phase_ns`` can override it. Inputs are
driven at the falling edge and outputs are sampled at the falling edge. A
beat driven before rising edge ``c`` is accepted in cycle ``c``, and its
output must be valid in the cycle closed by rising edge ``c + 25``. Inputs
that are not valid carry changing values from a shift-register generator.

Both resets are held low from time 0 for 128 ``clk_core`` and 32 ``pclk``
rising edges. Outputs are not judged in the first 6 ``clk_core`` or 4
``pclk`` cycles of any reset, so that the random start states of the netlist
runs never count. A beat is accepted only when the core is out of reset and
it is the first since reset or at least 16 cycles after the last accepted
one. The two beats in the cycles after ``rst_core_n`` rises are not
accepted, because the synchronizer still holds the core. The testbench never
drives a beat in the cycles whose outcome is not defined, which are the 7
cycles from a core reset's falling edge and cycles 2 to 15 after its release.

1.2 Checks in every run
-----------------------

The checks of the following table run in every cycle of every run.

==========================  ==================================================
Output                      Check
==========================  ==================================================
``m_axis_*``                the expected beat exactly 25 cycles after each
                            accepted beat, all zero in every other cycle
``apb_pready``              high only in the cycle a transfer completes, and
                            in the first access cycle for every transfer that
                            needs nothing from the core
``apb_prdata``              zero except when a read completes without error
``apb_pslverr``             zero except when a transfer completes with error,
                            which must happen exactly where the register map
                            has no register or the register is read-only
``irq``                     low while ``IRQ_MASK`` is 0 and during ``pclk``
                            reset, and equal to the masked sticky flags while
                            the stream is stopped
==========================  ==================================================

A transfer that waits more than 64 ``pclk`` cycles fails. A write to a shadow
register, ``COMMIT`` or ``CONTROL`` may wait during the 24 ``pclk`` cycles
after the previous write of the same channel, and must complete at once
after that. The latency of every output beat is measured by matching it to
the oldest accepted beat still in flight.

Each run starts with a sweep of the registers. It reads the reset value of
every ``pclk`` register and mirror, writes every read-only and unmapped
address and reads every unmapped one, each of which must end with
``PSLVERR``, and then shows that nothing changed.

1.3 Model in the testbench
--------------------------

The testbench keeps a small model of its own, fed by the beats that it
judges accepted and by the writes that complete. It covers ``SAMPLES``,
``DROPS``, ``TICKS``, ``WINDOWS``, ``COMMIT_TICK``, ``COMMAND_TICK``, the
covariance accumulators of section 4 of the specification and ``TRACE``.
It keeps the last four closed windows word by word. A commit or command
written while the stream is stopped takes effect at the next tick in the
model. At the end of every case the mirrors are read and compared with the
model, which checks the case files and the testbench against each other as
well as the design. The model also follows the symbol edges, weight jobs and
swaps of sections 3.2 and 3.3 of the specification, so that the probe check
of section 10.1 knows from which sample on the weights are valid. A weight
job is taken to run at every tick with adaptation enabled and an edge
pending once a commanded reseed has made the inverse valid. Beam values, the
inverse and updates are not modelled.

1.4 Cases
---------

A case is played as its file format describes. Before each op group the
stream is stopped for 300 ``clk_core`` cycles, the ops run in file order and
the stream resumes 300 cycles later. The testbench reads ``STATUS`` at the
start of each group to learn the sticky flags for the ``irq`` check. A kind
1 op expects ``PSLVERR`` exactly where the register map has no writable
register. With ``+spacing=N`` every gap of 16 or more is scaled by N/16,
rounded down, and shorter gaps are kept.

2. Runs
=======

The runs are selected by plusargs as the following table shows. Each run
gets ``+period_ns=0.909`` appended, and ``+watchdog_us`` changes the
watchdog from its default of 3000 us of simulated time.

==================================  ===========  ==================================================
Plusargs                            Case         Content
==================================  ===========  ==================================================
``+test=workload``                  workload     the whole case, figures of section 2.1
``+test=swap_edges +spacing=16``    swap_edges   edges at tick + 14, 15 and 16 samples
``+test=swap_edges +spacing=18``    swap_edges   the same expected beams and ``LATE_SWAPS`` at
                                                 18-cycle spacing
``+test=window``                    window       the case, then window words read while samples
                                                 arrive and the swap sweep (section 2.2)
``+test=window_long``               window_long  one full window of 4096 snapshots
``+test=reseed``                    reseed       the case, with rounding ties of alpha and
                                                 ``k`` near its end and a reseed whose ``q``
                                                 ends the reciprocal's second Newton step near
                                                 a tie (section 4.5), then the ``irq`` mask
                                                 probe, then after both resets the reciprocal
                                                 unit (section 10.2) and case ``rounding``
``+test=silent``                    silent       from reset, 17 snapshots whose last update is
                                                 skipped (section 4.2), then after a reseed 400
                                                 updates of zero samples and the return of a
                                                 signal, then after both resets case
                                                 ``strong_user`` with its probe check (section
                                                 10.1)
``+test=saturation``                saturation   the case, the ``irq`` mask probe, beats at 15,
                                                 16 and 17 cycles, the probe again, then after
                                                 both resets case ``exponent`` (section 10.6)
``+test=commits``                   commits      readback of every RW register, the case, the
                                                 ``irq`` mask probe, the commit probe, the
                                                 handshake sweep (section 2.7), the register
                                                 sweep again
``+test=reset_core``                workload     ``rst_core_n`` alone (section 2.3)
``+test=reset_apb``                 workload     ``presetn`` alone (section 2.4)
``+test=reset_both``                workload     both resets together (section 2.5)
==================================  ===========  ==================================================

Five of these runs go on with the automatic reseed checks of section 8
after the content given here.

The ``irq`` mask probe stops the stream, reads the sticky flags and writes
each ``IRQ_MASK`` bit alone, all four and none, checking ``irq`` after each.
The commit probe writes ``CONFIG`` right behind a ``COMMIT``, which must not
reach the core, and then sends two commits before one tick, of which the
second stands. Both end with the mirrors compared against the model.

2.1 Workload figures
--------------------

The workload run prints the figures of the following table.

==========================  ==================================================
Figure                      Source
==========================  ==================================================
``sample_cycles``           smallest distance between accepted beats
``latency_min_cycles``      smallest measured input-to-output latency
``latency_max_cycles``      largest measured input-to-output latency
``update_cycles``           ``UPDATE_CYC`` read at the end, which must lie
                            from 1 to 110 once an update has happened
``lanes``                   ``lbf_pkg::LANES``
==========================  ==================================================

2.2 Window reads in traffic
---------------------------

After the window case, the core is reset, ``N = 1`` is committed and 160
beats of the workload's samples are sent while ``WIN_ADDR``, ``WIN_I``,
``WIN_Q`` and ``WIN_SEQ`` are read in a loop over changing words. With
``N = 1`` a window closes every 256 cycles, so many reads meet a swap. Each
``WIN_SEQ`` must lie between the model's window count at the start of the
read less one and its count at the end, and the word must equal the model's
word of the window that ``WIN_SEQ`` names. The reads cannot run inside the
case, because its groups rely on ``WIN_Q`` and ``WIN_SEQ`` holding from one
group to the next. A fresh core has no weights, so its beams are zero
whatever the samples.

The swap sweep follows on the same core. Each of its 256 steps sends 15
samples of a window and then the sample that closes it, while a ``WIN_I``
read starts at the 62nd ``pclk`` falling edge after a reference edge. The
closing beat is placed 16 + k ``clk_core`` cycles after the reference at
step k, so over the steps the distance between the beat and the read covers
a whole tick period one cycle at a time, and some step meets the swap of the
covariance banks in each cycle of the read. Every word is checked against
its ``WIN_SEQ`` as above, and the sweep fails unless it saw reads on both
sides of the swap. The run printed 61 reads before the swap and 195 after.

2.3 Core reset
--------------

The ``reset_core`` run plays the workload case up to the middle of its first
stretch of beats (at most beat 1200). It then holds ``rst_core_n`` low for
exactly 64 rising edges while beats keep arriving every 16 cycles. A shadow
write and a ``STATUS`` read take place during the reset, and ``STATUS`` must
show ``CORE_RESET`` with the reset values of the mirrors. Beats are driven
in both cycles after the release, and a ``COMMIT`` write starts in the first
``pclk`` cycle after it. That commit may be refused or taken, and the
mirrors afterwards must agree with the response.

Four sweeps follow, each with the reset at its minimum length. Each step ends
with the checks of a fresh core, which are ``STATUS`` at its reset value and
the mirrors equal to the model, and in the commit, window read and command
sweeps also ``CONTROL`` reading the ``ENABLE`` last written, and ``COMMIT``
not busy in the first two. Several checks use the edge R at which the
``pclk`` side sees the reset, which section 9.2 of the specification derives
from the pin's fall. The testbench computes R from the clock edges. Where a
``pclk`` edge falls at the same instant as the ``clk_core`` edge that R
counts from, both outcomes are accepted.

* Commit sweep, 24 steps. At step k the reset falls 4k + 2 ``clk_core``
  cycles after a ``COMMIT`` write is requested. One access during the reset
  checks a rotating choice of ``COMMIT`` and ``CONTROL`` writes (refused),
  ``WIN_I`` (refused with data 0), mirrors (0) and ``STATUS``. 48 beats
  after the reset then show that no commit survived, because a surviving
  ``N = 1`` would close three windows.
* Window read sweep. A window of one snapshot is closed, and the reset falls
  k + 2 ``clk_core`` cycles after a ``WIN_I`` read is requested, for k = 0,
  1, 2 and so on until the read ends before the reset. A read must end with
  ``PSLVERR`` and data 0 or with the right word, and ``WIN_Q`` and
  ``WIN_SEQ`` change only with a completed read. The read at k = 0 must
  fail, and once one offset completes, every later one must.
* Command sweep, 64 steps. The reset falls at each falling ``clk_core`` edge
  from 16 before the start of the setup phase of a ``CONTROL`` write
  (offset -16) to 47 after it, past the end of the command's handshake. The
  write clears ``ENABLE`` and asks for a reseed. It must end without a wait
  state, with ``PSLVERR`` when R is earlier than its decode edge and without
  it otherwise. After the release, 17 beats make one tick, and ``STATUS``
  must then read its reset value, because a command that survived would set
  ``INV_VALID`` and clear ``ENABLED``.
* Status sweep, 41 steps. Four beats are sent and ``presetn`` is held for
  16 cycles. At step k, ``rst_core_n`` falls at the k-th falling
  ``clk_core`` edge after the ``presetn`` pin rises, for k = 0 to 40. The
  first status request after that release rises about 10 ``clk_core``
  cycles after the pin, and its acknowledge falls about 36 cycles after it,
  so the steps cover the whole transfer. Twelve ``SAMPLES`` reads run back
  to back from the release of ``presetn``, the first held until the register
  file settles. A read decoded at R or earlier must show the count from
  before the core reset, and every later one 0, including those after the
  core's release, since no beat arrives after it.

The run ends with a replay of the workload case from beat 0 to the same
point on the reset core, with the same expected beams as the first pass.

2.4 Register reset
------------------

The ``reset_apb`` run plays the whole workload case and holds ``presetn`` low
for exactly 16 rising edges in the middle of its first stretch of beats. The
stream goes on and its beams must stay exact. A ``CONFIG`` read starts in
the first ``pclk`` cycle after the release and must complete with the reset
value after 1 to 8 wait states. Every ``pclk`` register must then read its
reset value, and ``SAMPLES`` must lie within one mirror age (120
``clk_core`` cycles) of the model. The shadow registers are then written
back, so that the case's later commits carry the same values.

After the case, ``presetn`` falls 2 to 17 ``pclk`` cycles after a ``COMMIT``
write completes. The two configurations used differ in D (16 or 32) and N (3
or 2). After 80 zero beats, ``TICKS``, ``WINDOWS`` and ``COMMIT_TICK`` must
fit the whole new set or the whole old one. A commit must be taken from 7
cycles on, when ``clk_core`` has seen the request, and must never be dropped
after an earlier offset let it through.

A second sweep lets ``presetn`` fall at each falling edge from two ``pclk``
cycles before the setup phase of a ``COMMIT`` write to two cycles after it,
which joins the first sweep. Each step starts from a core reset, writes one
of the two sets of section 2.7 and a ``CONTROL`` write with ``ENABLE`` and
``RESEED``, and then the ``COMMIT`` write under test. The sets alternate
from step to step. The outcomes follow from the reset timing in section 9.2
of the specification and from the commit path of the RTL. The reset
synchronizer samples the pin at the first rising edge after the fall,
and every other ``pclk`` flop is reset at the third. The register file decodes
the write at the rising edge S that ends the setup phase and answers at S + 1
without a wait state. The start pulse registered at S raises the request
(``commit_req_p``) at S + 1, unless the flops are in reset at that edge. A
request that rises stays high until the reset clears it, at least one ``pclk``
cycle (4.0 ns), which is longer than two ``clk_core`` cycles (1.82 ns), so
``clk_core`` samples it at any phase of the clocks and takes the commit. The
expected outcomes are given in the following table.

======  ===========================  ==================  ==========================
Offset  Flops first reset at edge    ``COMMIT`` write    Commit
======  ===========================  ==================  ==========================
-2      S                            held through the    the reset values are
                                     reset, then         committed and taken
                                     completes
-1      S + 1                        completes at once   dropped, the request never
                                                         rises
0       S + 2                        completes at once   taken, request high for 1
                                                         cycle
1       S + 3                        completes at once   taken, request high for 2
                                                         cycles
2       S + 4                        completes at once   taken, request high for 3
                                                         cycles
======  ===========================  ==================  ==========================

The offset counts ``pclk`` cycles from the falling edge at which the setup
phase starts. Each write must complete without ``PSLVERR``, at once or, at
offset -2, after 16 to 64 wait states. Thirty cycles after the release,
``COMMIT`` and the ``COMMIT_BUSY`` and ``CORE_RESET`` fields of ``STATUS``
must read 0. The commit is then judged with the beam probe of section 2.7
in place of zero beats. ``TICKS``, ``WINDOWS`` and ``COMMIT_TICK`` must fit
the committed set where the table says taken, and the core's reset set,
with its ``COMMIT_TICK``, at offset -1. A commit taken at offsets 0 to 2
must give the beams of its set. At offset -2 the reset values are committed
and at offset -1 the core keeps its reset set, and both have zero steering
vectors, so the beams must be zero. At offsets 0 and 1 the pin falls before
``clk_core`` has sampled the request and the commit is still taken, because
the synchronized reset asserts only after the request has risen. A dropped
commit therefore needs a fall in the cycle before the setup phase, and no
fall after a completed write can stop one.

Three more sweeps follow, with ``presetn`` held for 16 cycles and the offset
counted as in the setup-phase sweep. Their outcomes are those of the table
in section 9.2 of the specification.

* Command sweep, offsets -2 to 7, from before the setup phase of a
  ``CONTROL`` write to past the end of its handshake. Each step starts from
  a core reset, commits ``N = 2`` together with a command that gives
  ``ENABLE`` and ``AUTO_RESEED`` the opposite value of the command under
  test, plays one tick, and then drops one beat, which sets ``DROPS`` to 1
  and the flag ``BEAT_DROPPED``. The command under test is given in the
  following table.

  =============  =========================  ===========================
  Offsets        Command before             Command under test
  =============  =========================  ===========================
  -2, 0, 2, ...  ``AUTO_RESEED`` (0x8)      ``ENABLE``, ``RESEED`` (0x3)
  -1, 1, 3, ...  ``ENABLE`` (0x1)           ``CLEAR``, ``AUTO_RESEED``
                                            (0xC)
  =============  =========================  ===========================

  The write must complete without ``PSLVERR``, at once or, at offset -2,
  after 16 to 64 wait states. ``CONTROL`` must then read the written
  ``ENABLE`` and ``AUTO_RESEED`` at offset -2 and its reset value 1 at the
  others. After 80 zero beats, ``TICKS``, ``WINDOWS``, ``COMMIT_TICK``,
  ``COMMAND_TICK`` and ``ENABLED`` must fit either the new command or the
  old state, and the command must be dropped at offset -1 and taken at
  every other offset. The other fields must agree with that outcome:
  ``INV_VALID`` is set only by a reseed taken, ``AUTO_RESEED`` (``STATUS``
  bit 11) must show the active setting, and ``DROPS`` and ``BEAT_DROPPED``
  must be cleared exactly when a ``CLEAR`` was taken. A command taken in
  part fails.
* Window read sweep, offsets -2 to 9. ``N = 1`` is committed and three
  windows are closed with the workload's samples, so the model holds the
  last window word by word. At each offset a ``WIN_I`` read of a nonzero
  word starts. A read with w wait states raises ``apb_pready`` w cycles
  after its decode edge, and the reset acts offset + 2 cycles after it, so
  the read completed before the reset when w is at most offset + 1. Such a
  read must return its word, and ``WIN_Q`` and ``WIN_SEQ`` must then read 0.
  Any other read is held and must complete after 16 to 64 wait states with
  word 0 of the last closed window, and ``WIN_Q`` and ``WIN_SEQ`` must read
  that word's Q part and the window count. ``WIN_ADDR`` must read 0 in both
  cases. Offsets up to 3 must hold the read, and once an offset completes,
  every later one must.
* Status sweep, 8 steps, while zero beats arrive every 16 cycles.
  ``presetn`` is held for 16 cycles, released, and falls again 1 to 8
  ``pclk`` cycles later, over the first status transfer after the release.
  A ``SAMPLES`` read set up at the second release must complete after
  exactly 8 wait states with at least the count of beats accepted before
  the pin rose, which a word sampled before the reset cannot reach. Five
  more reads follow, which must not fall and must lie within one mirror age
  of the model.

After the status sweep, ``reset_apb`` runs a first-word sweep of 8 steps
with the stream stopped. At each step ``presetn`` is held for 16 cycles,
released, and asserted again 1 to 8 ``pclk`` cycles later for another 16
cycles. A ``SAMPLES`` read is set up at the second release, and a single
beat is accepted in the ``clk_core`` cycle after the edge at which the core
samples the first word, the third rising edge after the synchronized
release (specification, section 9.2). The read must complete after 8 wait
states without that beat, and a read after the next word must count it.
A first word sampled 3 or more cycles late counts the beat. The sweep adds
4 us of simulated time to the run.

The sweep was seen to fail on the copy ``ack_pclk`` of section 6.5, at steps 3 to 5,
and passed on the RTL at every step. Both outcomes were the same in the
simulator, in Verilator at ``+pclk_phase_ns`` of 0, 0.45, 1.3, 2.2, 3.1 and
3.95, and from random register states (``+verilator+rand+reset+2`` with
seeds 1 to 3). In Verilator ``reset_apb`` ended at 166 us of simulated
time on the RTL, against 162 us without the sweep, and took 1.5 s of CPU
time against 1.6 s, which is within the spread of the machine's load.

The run ends with a long ``presetn`` of 64 ``pclk`` cycles while zero beats
arrive every 16 cycles, followed by 16 back-to-back reads of ``SAMPLES``, the
first in the first ``pclk`` cycle after the release. A read may return 0
until the first status word lands, and from then on every value must lie
within one mirror age of the model and never fall. A status word sampled
before or during the reset would be older than the reset itself. In the
bench check of section 6 the first read returned 8430 against 8432 in the
model.

2.5 Both resets
---------------

The ``reset_both`` run plays the workload case to the same middle point,
drops both resets at the same instant and holds them for exactly 64
``clk_core`` and 16 ``pclk`` rising edges while beats keep arriving. An
``ID`` read starts in the first ``pclk`` cycle after ``presetn`` rises. All
registers and mirrors must then read their reset values, and the workload
case is replayed from beat 0.

Four sweeps follow. In each step both pins fall at the same falling ``pclk``
edge, offset as in section 2.4, and each reset is held for its minimum
length. The ``pclk`` reset then acts at the same edge as the ``pclk`` side's
view of the core reset, and the core is released first (specification,
section 9.2).

* Commit sweep, offsets -2 to 7. ``CONFIG`` with ``N = 1`` is written
  before each ``COMMIT`` write, which must complete without ``PSLVERR``, at
  once or, at offset -2, after 16 to 64 wait states. ``CONFIG``, ``COMMIT``
  and ``STATUS`` must then read their reset values, and after 48 beats the
  mirrors must equal the model of a fresh core, which a surviving ``N = 1``
  would not. The write held at offset -2 commits the reset values, which
  the core already runs, so this sweep cannot see that commit.
* Command sweep, offsets -2 to 7. A ``CONTROL`` write clears ``ENABLE`` and
  asks for a reseed, with the same responses as the commit sweep. After 17
  beats ``STATUS`` must read 0x001 at offset -2, where the held write sends
  its command to the fresh core, and its reset value 0x004 at every other
  offset. ``CONTROL`` must read 0 at offset -2 and 1 at the others.
* Window read sweep, offsets -2 to 9. Before each step, ``N = 1`` is
  committed and one window of the workload's samples is closed on the fresh
  core. A read that completed before the resets, judged by its wait states
  as in section 2.4, must return its word, and ``WIN_Q`` must read 0 after
  it. A held read must complete after 16 to 64 wait states, and its data is
  not checked, because the fresh core has closed no window. ``WIN_SEQ`` must
  read 0 in both cases. Offsets up to 3 must hold the read, and once an
  offset completes, every later one must.
* Status sweep, 8 steps. Four beats are sent, ``presetn`` alone is held for
  16 cycles, and both pins fall 1 to 8 ``pclk`` cycles after its release. A
  ``SAMPLES`` read set up at the release of ``presetn`` must complete after
  exactly 8 wait states with 0, ``STATUS`` must read its reset value with
  ``CORE_RESET`` clear, and the mirrors must equal the model of a fresh
  core.

2.6 Resets across the crossings
-------------------------------

The four channels of section 9.3 of the specification are covered under
each reset as the following table shows. Every cell can arise, and every
cell is run. A status transfer is always in flight, so each reset meets
one, and the status sweeps place the reset relative to the first status
transfer after a release of ``presetn``, whose place that release fixes.

=============  ========================  ========================  ========================
Channel        ``rst_core_n`` alone      ``presetn`` alone         Both together
=============  ========================  ========================  ========================
commit         ``reset_core``, commit    ``reset_apb``, commit     ``reset_both``, commit
               sweep                     sweep and setup-phase     sweep
                                         sweep
command        ``reset_core``, command   ``reset_apb``, command    ``reset_both``, command
               sweep                     sweep                     sweep
status         ``reset_core``, status    ``reset_apb``, status     ``reset_both``, status
               sweep                     sweep and long            sweep
                                         ``presetn``
window read    ``reset_core``, window    ``reset_apb``, window     ``reset_both``, window
               read sweep                read sweep                read sweep
=============  ========================  ========================  ========================

Under ``presetn`` alone and under both resets, the status sweeps start one
``pclk`` cycle after the earlier release, which is the earliest fall that
the pin allows. The status request has then already risen, because the
core raises it within 3 of its cycles of seeing that release, so these two
sweeps begin inside the transfer and not before it.

2.7 Writes during a handshake
-----------------------------

The ``commits`` run ends with a sweep in which software writes right behind
a ``COMMIT`` or ``CONTROL`` write, while the request is crossing and before
the core has taken the payload. The second write is set up at the falling
edge after the first completes, so it is decoded two ``pclk`` cycles after
the first, one cycle after the request rises. By section 5 of the
interface document, a write on the busy channel waits until the handshake
in flight has ended and then completes, and the core takes the set that
was committed.

Two sets are used, which differ in every field that the core can show. They
are given in the following table.

==================  ======================  ======================
Register            Set 0                   Set 1
==================  ======================  ======================
``CONFIG``          0x0001040F (D = 16,     0x00020517 (D = 24,
                    m = 4, N = 2)           m = 5, N = 3)
``LOAD_MIN``        0x00010000              0x01000000
``STEER0_a``        I = 0x1000 + 0x180 a,   I = 0x0E00 - 0x140 a,
                    Q = 0x0800 - 0x0C0 a    Q = 0xF900 + 0x110 a
``STEER1_a``        as ``STEER0`` with      as ``STEER0`` with
                    a + 8 in place of a     a + 8 in place of a
==================  ======================  ======================

The set that the core runs is seen with a beam probe. After a core reset, a
commit and a command with ``ENABLE`` and ``RESEED``, 64 beats are sent 16
cycles apart, each an edge, with the samples of the run's case from beat
40 on, and their beams are recorded rather than judged. The first tick
reseeds with ``LOAD_MIN``, because a fresh core has a zero trace, and runs
a weight job
with the steering vectors. The second tick runs an update with m and a
second weight job, so the beams after its swap depend on D, m, ``LOAD_MIN``
and both steering vectors. ``LOAD_SHIFT`` does not act on the probe, and
``LOAD`` is not written. Four references are recorded first with the
channel idle: set 0, set 1, set 0 with the ``LOAD_MIN`` of set 1, and set 0
with ``STEER1_7`` of set 1. Each must differ from set 0 in at least one
beam, or the sweep fails. The mirrors are compared with the model after
every probe, so D and N are also seen in ``TICKS``, ``WINDOWS`` and
``COMMIT_TICK``.

The sweep has 12 commit steps and 10 command steps, each on a fresh core.
The steps are listed in the following table.

===========  =================================  ==============================================
Request      Write right behind it              Checks
===========  =================================  ==============================================
``COMMIT``   ``CONFIG``, ``LOAD_MIN``, a        1 to 24 wait states, readback of the new value
             ``STEER0`` word, a ``STEER1``      right after it and of the whole new set after
             word, or ``COMMIT``                the rest of it is written, beams of the
                                                committed set
``COMMIT``   ``CONTROL`` with ``ENABLE`` and    no wait state, beams of the committed set
             ``RESEED``
``CONTROL``  ``CONTROL``                        1 to 24 wait states, both commands act at the
                                                next tick, the requests added up and the newer
                                                ``ENABLE`` and ``AUTO_RESEED`` standing
``CONTROL``  ``COMMIT``, ``CONFIG``,            no wait state, the first command alone acts at
             ``LOAD_MIN`` or ``STEER1_7``       the next tick, and a later ``CONTROL`` write
                                                acts at the tick after
===========  =================================  ==============================================

Each commit step commits one set and writes the other behind it, so the
next step commits the writes of the one before, and a last commit after the
sweep must give the beams of the set that the last step wrote. The command
steps use command X (``RESEED`` and ``AUTO_RESEED``, ``ENABLE`` 0) and
command Y (``ENABLE`` and ``CLEAR``) in both orders, after one dropped beat.
``INV_VALID``, ``ENABLED``, ``BEAT_DROPPED`` and ``AUTO_RESEED`` in
``STATUS`` and ``DROPS`` show every field that the core took.

The phase of a request is the delay from the ``pclk`` edge at which it
rises to the ``clk_core`` edge that first samples it, in eighths of a
``clk_core`` period. A ``pclk`` period is four ``clk_core`` periods plus
364 ps, so before each request the testbench waits up to eight cycles for
a phase that the channel has not met. The sweep prints the number of
phases met on each channel and fails unless each has met at least five.

3. Findings and review cases
============================

The findings and review cases of the design review are covered by the runs
of the following table.

=====  ==================================================================
Id     Run and check
=====  ==================================================================
R1     ``workload``: exact beams over more than 300 updates at m = 4
R2     ``swap_edges`` at 16 and 18 cycles, against the same expected beams
       and ``LATE_SWAPS``
R3     ``reseed``: a reseed before any window closes, a zero steering vector
       with ``BEAM1_QNONPOS``. The netlist runs from random starts cover the
       uninitialized SRAMs
R4     ``reset_both`` and the netlist runs from random starts
R5     ``reset_core``, window read sweep: a completed read returns the
       right word at every reset offset
R6     ``workload`` figures ``update_cycles`` and ``lanes``
R7     not a testbench item
R8     ``workload`` and ``silent``: exact beams over long runs
R9     ``commits``: ``COMMIT_TICK`` and ``COMMAND_TICK`` compared, and every
       case keeps commands away from ticks
R10    every run: latency exactly 25, figures from ``workload``
R11    not a testbench item
R12    ``window``: words read in traffic checked against ``WIN_SEQ``
C1     ``silent``
C2     ``reset_apb``: ``presetn`` at each cycle of a commit in flight, taken
       whole from the setup phase on and dropped at one cycle before it
C3     ``window``: the case reads the window with the stream stopped
C4     ``reseed``: a reseed on the window-closing tick
=====  ==================================================================

4. Mutation check
=================

The mutation check of the sign-off left seven survivors against the first
version of the testbench. Each is listed in the following table with the
test that now catches it, or the section that explains why no test can.

========  =======================================  =============================================
Survivor  Mutant                                   Outcome
========  =======================================  =============================================
11        ``lbf_sync2.sv:15`` in                   caught by ``reset_apb``, long ``presetn``: the
          ``u_cdc.u_sync_apb_rst``, the core's     first ``SAMPLES`` after the release is older
          view of ``presetn`` always released      than the reset
15        ``lbf_update_ctrl.sv:227``, bit 5 of     caught by ``reseed``: an update on a tie of
          ``Im(M' x)`` inverted before ``k`` is    ``k``, then beams from its weight job
          rounded
16        ``lbf_update_ctrl.sv:372``, bank 0 read  proved equivalent at the boundary of
                                                   ``lbf_update_ctrl``, section 4.1
          address 8 in place of 0 while its
          read enable is low
17        ``lbf_update_ctrl.sv:245``, bit 1 of     caught by ``reseed``: an update on a tie of
          ``Re(x^H k)`` stuck at 1 before alpha    alpha, then beams from its weight job
          is rounded
94        ``lbf_beam.sv:101``, the first stage     proved equivalent at the boundary of
                                                   ``lbf_beam``, section 4.1
          of the beam MAC held valid between
          samples
100       ``lbf_update_ctrl.sv:106``, the skip     caught by ``silent``: ``UPDATES``, ``SKIPS``
                                                   and ``STATUS`` after the skipped update,
                                                   section 4.2
          for ``d < 2^11`` never taken
104       ``lbf_cdc.sv:507``, the core side of     caught by ``window``, swap sweep: a read whose
          the window read never busy, so that a    word and ``WIN_SEQ`` come from different
          read restarts every second cycle         windows
========  =======================================  =============================================

The two ties are built by ``model/gen_cases.py`` from the model's inverse at
the tick. A sum whose low 16 bits are 0x4000 rounds down to an even quotient
in ``rne(., 15)``, and either mutant makes it round up, so that one part of
``k`` or alpha is one LSB too high. The alpha tie is the first update after a
reseed with the load at ``LOAD_MIN``, where ``k = 2 x`` and ``d`` is small
enough for one LSB of alpha to move the inverse. The ``k`` tie is the update
after it, with one part of the snapshot solved for the tie. Both samples are
symbol edges, so the weight job of the same slot carries the error into the
beams.

After these additions the mutation check (``signoff run
signoff/libourne_bf.toml --only bench,mutants``) caught 29 of 30 mutants
drawn over all modules, with one more proved equivalent, and 18 of 20 in
control logic, against 26 and 17 before. With the skip snapshots in
``silent`` (``--only design,bench,coverage,mutants``) it caught 29 of 30 and
19 of 20, and survivors 16 and 94 remain in its count, both proved
equivalent at their unit's boundary by the project's own proofs. Line and
branch coverage rose to 99.7% and 99.4%.

4.1 Survivors proved equivalent
-------------------------------

Survivor 16 changes the read address of inverse bank 0 only in cycles in
which its read enable is low. Survivor 94 holds the valid of the first beam
MAC stage high, so that between samples the pipeline runs on index 0. Both
are proved equivalent by SymbiYosys on a miter of their unit and a mutated
copy (``formal/``, ``make prove-mutants``): both copies have the same inputs
and the same arbitrary power-up state, the core reset is held for 64 cycles
and is free after, and every output is compared in every cycle, except that
the bank 0 read address of 16 is compared only while its read enable is
high. Survivor 16 was proved by k-induction (smtbmc with z3, 18 s) and 94 by
pdr (abc, 140 s). The same flow ends in counterexamples on the caught
mutants 0 and 3 (``make prove-mutants-check``). The record is
``runs/mutant_proofs.rst``.

The proofs hold at the unit boundary only. The step to the block rests on
the RTL: the bank 0 address reaches only a register-file pin that the macro
reads with its read enable high, and the outputs of ``lbf_beam`` drive only
the ports and the read port of ``u_wgt_mem``. That step was not proved.

4.2 Update skip
---------------

A skip needs ``d = s1 + 256 alpha`` below 2^11. An earlier search with the
reference model, which lowered the smallest eigenvalue of ``M'`` greedily,
did not reach it, and this document took the skip as unreachable. A search
that chooses snapshots against the rounding of step 8
(``formal/skip_search.py``) found 18 snapshots after a reseed at ``D = 16``,
``m = 4`` and ``LOAD_MIN`` of 0x10000 whose last update has ``d = -13,622``
in the model. With 400 updates a seed, ``LOAD_MIN`` of 0x10000 gave skips for
m = 4 (seeds 1 to 3) and m = 10 (seeds 2 and 3), and 0xFFFFFFFF gave none.
The snapshots are kept in ``formal/skip_snapshots.txt``, and the ``silent``
case plays them from reset before its own reseed. The RTL reads ``SKIPS`` 1,
``UPDATES`` 17 and ``UPDATE_SKIPPED`` set, and survivor 100 reads ``SKIPS``
0, ``UPDATES`` 0x12 and ``STATUS`` 0x05, so the run fails on it.

4.3 Review draws of release 1.2
-------------------------------

Two more draws were run on the release 1.2 sources, with ``--seed 2`` and
``--seed 3`` (``signoff run signoff/libourne_bf.toml --only mutants``, runs
mutants-1.2-s2 and mutants-1.2-s3). Both passed the bars, with 27 of 30
and 18 of 20 caught in the first and 27 of 30 and 17 of 20 in the second,
and left the eleven survivors of the following table. None has a better
test yet. The reading in the last column is a first one from the RTL, not a
proof.

========  ==============================================  =============================================
Survivor  Mutant                                          First reading
========  ==============================================  =============================================
s2-7      ``lbf_weight_ctrl.sv:332``, ``wgt_wen`` stuck   writes outside a job go to the idle half and
          at 1                                            are written over before a swap; no port may
                                                          see them
s2-8      ``lbf_recip.sv:161``, bit 14 of                 a low partial product of the second Newton
          ``g_step[1].partial_2_low`` inverted            step; whether rounding hides it is not known
s2-19     ``lbf_beam.sv:100``, ``data_valid`` stuck at 1  the beam MAC runs between samples, as in
                                                          survivor 94 of section 4.1
s2-90     ``lbf_lane.sv:83``, the reset term of the       the lane clock stays shut in reset while no
          lane clock gate's enable removed                valid is set; the four-state check of
                                                          section 5 also passes on it
s2-92     ``lbf_ingress.sv:126``, bit 22 of               needs 2^22 accepted samples, far beyond any
          ``st_samples`` stuck at 0                       run
s3-1      ``lbf_weight_ctrl.sv:402``, bit 27 of the       needs 2^27 swaps
          ``swaps`` count stuck at 0
s3-20     ``lbf_update_ctrl.sv:667``, bit 2 of the        not known
          sticky ``headroom_q`` stuck at 1
s3-29     ``lbf_sched.sv:287``, bit 25 of ``st_ticks``    needs 2^25 ticks
          stuck at 0
s3-100    ``lbf_cdc.sv:272``, the commit payload          the payload follows the shadow registers, which
          loaded in every ``pclk`` cycle                  differs only if software writes them before
                                                          the core takes the commit
s3-101    ``lbf_cdc.sv:359``, the command payload         as s3-100, for ``CONTROL``
          loaded in every cycle but the request's
s3-103    ``lbf_cdc.sv:272``, as s3-100 for               as s3-100
          ``hold_load_min``, loaded in every cycle but
          the request's
========  ==============================================  =============================================

The counter bits need a check that does not count up from reset, such as a
property on the counter's step. The payload mutants need a register write
that lands between a request and its capture by the core, which the APB
timing against ``clk_core`` may not allow. s2-8, s2-90 and s3-20 need a
closer look or a proof as in section 4.1. Section 4.5 gives the outcome of each
in release 1.3.1.

4.4 Release 1.3
---------------

Release 1.3 adds clock gates and changes neither the testbench nor the
cases, which the project's lock held in that release. The twelve runs
pass on the RTL and on both netlists (run release-1.3, checks ``bench`` and
``gatesim``), with the coverage of section 8.3. The mutation check drew 51
mutants, 48 of them the same as in release 1.2 and one (14) the same change
on a moved line, and its result is unchanged: 29 of 30 and 19 of 20
caught, with survivors 16 and 94 of section 4.1 and mutant 1, on the weight
engine's clock-gate enable, proved equivalent. The other two mutants fell
on the new register-file gates, and both were caught by the runs named in
the following table.

======  ===================================================  ================
Mutant  Change                                               Caught by
======  ===================================================  ================
12      ``lbf_sram_32x46.sv:40``, the gated ``wclk`` of      ``saturation``
        ``u_inv_mem0`` stuck at 1
13      ``lbf_clock_gate.sv:13``, the clock inverted at the  ``reset_both``
        ``rclk`` gate of ``u_cov_mem0``
======  ===================================================  ================

The gates that synthesis adds for register enables are not in the RTL, so
the mutation check does not reach them. The equivalence of the two
releases' netlists (run record of release 1.3) covers them instead, and it
failed on a netlist with one such gate's enable inverted. No mutant of a
new enable survived that only costs power, so no proof of that kind was
needed.

4.5 Release 1.3.1
-----------------

Release 1.3.1 answers the eleven survivors of section 4.3 with tests and
proofs, and draws the mutants again with seeds 2 to 5 on its own sources
(section 4.6). The testbench and its cases are no longer held by the lock
in this release. The outcome for each of the eleven is given in the
following table, and the sections after it give the runs.

========  =========================================  ==============================================
Survivor  Outcome                                    Section and run
========  =========================================  ==============================================
s2-7      proved equivalent at the boundary of       4.5.2, ``make prove-survivors``
          ``lbf_weight_ctrl``
s2-8      caught by the ``reseed`` run               4.5.2, ``make recip-case`` and the mutation
                                                     check of draw 2 (section 4.6)
s2-19     proved equivalent at the boundary of       4.5.2, ``make prove-survivors``
          ``lbf_beam``, with every core reset held
          for 64 cycles
s2-90     proved equivalent at the boundary of       4.5.2, ``make prove-survivors``
          ``lbf_lane``, multipliers abstracted
s2-92     caught by the step property of             4.5.1, ``make prove-counters-check``
          ``SAMPLES``
s3-1      caught by the step property of             4.5.1, ``make prove-counters-check``
          ``SWAPS``
s3-20     open: neither caught nor proved            4.5.4
s3-29     caught by the step property of             4.5.1, ``make prove-counters-check``
          ``TICKS``
s3-100    not caught by the handshake sweep,         4.5.3
          equivalent under the clocks of the
          specification by a reading of the RTL
s3-101    as s3-100                                  4.5.3
s3-103    as s3-100                                  4.5.3
========  =========================================  ==============================================

4.5.1 Counter steps
...................

Survivors s2-92, s3-1 and s3-29 of section 4.3 each hold one high bit of a
status counter, so a run would need 2^22 to 2^27 events to reach them. Each
counter is covered instead by a property on its step, which is proved from
any state of its unit.

In every cycle after the first, the counter must hold the value that the
following table gives for the cycle before, from the first row that applies.
The increment is 1 bit, so the table states every bit of the next value, and
the wrap at the top follows the interface document (section 4.2, counters
are 32 bits and wrap).

=============================================  ==============================
Cycle before                                   Counter
=============================================  ==============================
``rst_n`` low                                  0
clear high (``SWAPS`` only)                    0
no increment                                   unchanged
increment at 0xFFFFFFFF                        0
increment below 0xFFFFFFFF                     previous value plus 1
=============================================  ==============================

The counters, their units and the signals of the property are listed in the
following table. ``CLEAR`` leaves ``SAMPLES`` and ``TICKS`` alone
(specification, section 8.1), so for these two the clear inputs of the unit
stay free and the property must hold whatever they do.

============  ===================  ==============  ==============  ==============
Register      Unit                 Counter         Increment       Clear
============  ===================  ==============  ==============  ==============
``SAMPLES``   ``lbf_ingress``      ``st_samples``  ``accept``      none
``SWAPS``     ``lbf_weight_ctrl``  ``swaps``       ``swap_now``    ``clear``
``TICKS``     ``lbf_sched``        ``st_ticks``    ``tick``        none
============  ===================  ==============  ==============  ==============

The property is one checker (``formal/counter_step.sv``), which a bind
statement places inside each unit (``formal/samples_step.sv``,
``formal/swaps_step.sv`` and ``formal/ticks_step.sv``), so the RTL is read
unchanged. Only the checker's first-cycle flag has an initial value, so the
counter, every other register and every input start from any value. The
submodules of ``lbf_sched`` are black boxes with free outputs, because
``st_ticks`` depends only on the reset and the tick inputs. The clock gate of
``lbf_weight_ctrl`` is a black box as well, and the registers on its gated
clock are cut to free values, because none of them reaches the swap logic.

``make prove-counters`` runs SymbiYosys with read_slang, smtbmc and z3 by
k-induction of depth 2 (``formal/counter_proof.py``). On commit 9a46a96 it
proved all three properties in 0.8 s, 0.9 s and 1.0 s, 3.1 s for the target,
and printed ``COUNTER PROOFS PASSED`` (run in ``build/formal/counters``).

``make prove-counters-check`` writes a copy of the unit's file with the
survivor's change under ``build/formal/counters-check`` and must end each
proof in a counterexample. The changes and their counterexamples are listed
in the following table. Each counterexample is at step 1, the first cycle in
which the property is checked, and each proof took 1.0 s or less.

========  ========================================  ==================================
Survivor  Change in the copy                        Counterexample
========  ========================================  ==================================
s2-92     ``lbf_ingress.sv:126``, the register of   0x003FFFFF plus 1 reads 0x00000000
          ``st_samples`` read through a mask of
          bit 22 by every reader
s3-1      ``lbf_weight_ctrl.sv:402``, input A of    0x0A08D086 without a swap becomes
          the adder ``swaps & ~32'h0800_0000``      0x0208D086
s3-29     ``lbf_sched.sv:287``, the sum             0x7E0017FF plus 1 reads 0x7C001800
          ``(st_ticks + 32'd1) & ~32'h0200_0000``
========  ========================================  ==================================

The check printed ``COUNTER COUNTEREXAMPLE CHECK PASSED`` in 3.2 s. Two
failing runs were recorded as well. With the change of s3-29 in a copy of the
sources, ``formal/counter_proof.py`` ended in ``COUNTER PROOFS FAILED`` with
exit status 1. With an induction depth of 1 the copy of s2-92 gave no
counterexample and no proof, and the check ended in ``COUNTER
COUNTEREXAMPLE CHECK FAILED``, because an undecided proof counts as a
failure.

The proofs hold at the unit boundary. The step to the mirror registers,
which the status channel copies (specification, section 9.3), was not
proved.

The outcome for each survivor is given in the following table.

========  ===================================  ==========================================
Survivor  Proof                                Caught by
========  ===================================  ==========================================
s2-92     step of ``SAMPLES`` on               ``make prove-counters-check``, run in
          ``lbf_ingress``                      ``build/formal/counters-check/samples``
s3-1      step of ``SWAPS`` on                 ``make prove-counters-check``, run in
          ``lbf_weight_ctrl``                  ``build/formal/counters-check/swaps``
s3-29     step of ``TICKS`` on ``lbf_sched``   ``make prove-counters-check``, run in
                                               ``build/formal/counters-check/ticks``
========  ===================================  ==========================================

4.5.2 Weight enable, reciprocal, beam valid and lane gate
.........................................................

Four survivors of draw 2 (section 4.3) are settled as the following table
gives, three by proof at the boundary of their unit and one by a testbench
run. The figures come from the make targets named beside them, run on
commit 70c81af with the release 1.3 RTL. The machine ran other jobs at the
same time, so the times are wall times under load.

========  =============================  ================================  ===========  ======  ==========================
Survivor  Mutant                         Method                            Engine       Time    Result and run
========  =============================  ================================  ===========  ======  ==========================
s2-7      ``lbf_weight_ctrl.sv:336``,    miter of the unit with a weight   smtbmc z3,   95 s    proved,
          ``wgt_wen`` stuck at 1         memory in each copy,              multiclock           ``make prove-survivors``
                                         k-induction of depth 2
s2-8      ``lbf_recip.sv:163``, bit 14   sweep of all 2^18 input values    Verilator    8 s     differs at 162 divisors,
          of ``g_step[1].partial_2_``                                      5.046                ``make recip-sweep``
          ``low`` inverted               ``reseed`` run on one of them     Verilator    11 min  caught,
                                                                           5.046                ``make recip-case``
s2-19     ``lbf_beam.sv:100``,           beam miter with every core reset  abc pdr      223 s   proved,
          ``data_valid`` stuck at 1      held for 64 cycles                                     ``make prove-survivors``
s2-90     ``lbf_lane.sv:83``, reset      lane miter with the multipliers   smtbmc z3,   18 s    proved,
          term of the lane clock gate    as one uninterpreted function,    multiclock           ``make prove-survivors``
          enable stuck at 0              k-induction of depth 2
========  =============================  ================================  ===========  ======  ==========================

The proofs use the flow of section 4.1, with the same arbitrary and equal
power-up state of both copies, the core reset held for its first 64 cycles,
and every output compared in every cycle. The lane and the weight job sit
behind clock gates, so their miters run with multiclock through the model
of the kit's gate cell, and clk is a free input. The depth of 2 counts
multiclock steps.

s2-7, weight write enable
"""""""""""""""""""""""""

The mutant writes the weight memory in every cycle with the word held in
``wgt_waddr`` and ``wgt_wdata``. Between writes these registers hold the
last word written, so a repeated write changes nothing. Two words can still
change, and both were shown by counterexamples of the same flow with the
word comparison widened (``make prove-survivors-check``):

* After power-up, before the first write of a job, the registers hold their
  power-up values, and the word they name takes their data (step 1, word 0
  takes 0x10290 in the trace).
* A core reset whose first edge falls in the write phase of a job loads the
  registers with the next word while it clears ``wgt_wen``. The mutant then
  writes that weight into the idle half, where the original keeps the old
  word (step 3, word 3 at write step 3 in the trace).

The proof therefore compares every weight word that the original has
written since the last core reset, together with every other output of
``lbf_weight_ctrl``. Words outside that set have no value, because the
specification (section 7) holds the weights invalid until the first swap
after reset, and each half is written whole by a job before a swap makes it
active, because ``arm`` rises only with the ``weight_due`` that starts the
job and the job ends at most 222 cycles after its tick (specification,
section 11.4), before the 16-sample countdown. That last step rests on the
RTL of ``lbf_sched`` and was not proved.

s2-8, reciprocal
""""""""""""""""

``lbf_recip`` is a pipeline without feedback. Every register but
``stage_valid`` loads in every cycle, and ``out_y`` and ``out_e`` load only
from the result of an input taken 15 cycles earlier with ``in_valid``, so
the unit's results from any state are those of its inputs. The result
depends on ``in_value`` only through its normalized 18 bits and its
exponent, and the values 0 to 2^18 - 1 reach every normalized divisor. The
sweep (``formal/recip_sweep.py``) found ``y`` one LSB apart at 162
normalized divisors ``dm`` (322 of the values), from 0x27B7D to 0x2E4E1,
and ``e`` never apart. The update divisor ``d`` or the weight job's ``q`` meets one of
them when its top 18 bits equal ``dm``, so ``d`` lies in ``dm 2^k`` to
``(dm + 1) 2^k - 1`` for some k >= 0. ``make recip-sweep`` writes the list
to ``build/formal/recip/s2-8/differences.tsv``.

After a reseed, ``q = rne(|a|^2 2^-14)`` for steering vector ``a``.
``formal/recip_case.py`` searched the amplitude of beam 1 at 40 degrees for
the most changed weight parts and found 0.58455, with ``q`` = 179,148
(0x2BBCC), which is one of the 162. Five of the 16 weight parts of beam 1
change, and 41 of the 144 beams after it in the model. The section is
appended to the ``reseed`` case as a reseed with that vector and an edge on
the tick. The run passed on the RTL and failed on the mutant with 20
errors, the first at 46,144.476 ns, in beam 1 (expected
``fe36f97bfc5e048a``, got ``fe35f97cfc5e048a``). The run's simulated time
grew from 205 us to 208 us.

The sign-off mutation check of draw 2 (``signoff run
signoff/libourne_bf.toml --only mutants --seed 2``) was run on a copy of
commit 70c81af with the case regenerated (run signoff-s2, 352 s). It caught
s2-8 in the ``reseed`` run and caught 28 of 30 and 18 of 20, against 27 of
30 and 18 of 20 in run mut13-s2 on release 1.3. Survivors 7, 19, 90 and 92
remain in its count.

s2-19, beam data valid
""""""""""""""""""""""

With ``data_valid`` stuck at 1 the beam MAC runs between samples on index
0, as in survivor 94. It differs only after a core reset that lasts exactly
one cycle and falls on the last weight read of a sample. The mutant's weight
stage then restarts with index 15, and ``m_axis_tvalid`` rises 6 cycles
after the reset without a sample (counterexample at step 87, ``make
prove-survivors-check``). A reset of two cycles or more clears the index
first. Section 9.2 of the specification requires 64 cycles, so the proof
holds every core reset that long.

s2-90, lane clock gate in reset
"""""""""""""""""""""""""""""""

Without the reset term the lane clock stays shut in reset while no valid is
set, so the tags and operands keep their old values. Each is reloaded before
its valid rises, so no output changes. The proof replaces the eight
partial-product multipliers of both copies by inputs of the miter, equal in
both copies wherever the factors are equal. A proof over that uninterpreted
function holds for the real products. With the multipliers in place, pdr
had not finished after 15 minutes, nor k-induction with z3 after 5.

Runs on bad inputs
""""""""""""""""""

The same flows ended in counterexamples or failures on the inputs of the
following table (``make prove-survivors-check``, ``make recip-sweep`` and
``make recip-case-check``). A copy of ``lbf_recip`` with an edit that
changes nothing swept equal over all values in 8 s.

===============================  ===================================  ======  =================================
Input                            Flow                                 Time    Result
===============================  ===================================  ======  =================================
s2-16, caught, lane              proof of s2-90                       1 s     counterexample at step 1
s2-101, caught, weight job       proof of s2-7                        5 s     counterexample at step 1
s2-109, caught, lane             BMC of the outputs alone, depth 8    1 s     counterexample at step 1,
                                                                              ``round_im``
s2-7, every word compared        proof of s2-7 without lemmas         9 s     counterexample at step 1
s2-7, words kept through reset   BMC without lemmas, depth 10         43 s    counterexample at step 3
s2-19, short resets allowed      BMC from zero, depth 100, outputs    191 s   counterexample at step 87,
                                 after reset                                  ``m_axis_tvalid``
s3-8, caught, reciprocal         sweep                                8 s     130,048 values differ
mutant 16, equivalent            ``reseed`` run of ``recip-case``     11 min  run passes, reported as not
                                                                              caught
===============================  ===================================  ======  =================================

Limits of these proofs
""""""""""""""""""""""

The proofs hold at the unit boundary, for the RTL as the mutation check
reads it. The step from the unit to the block rests on the RTL as in
section 4.1 and was not proved. The section is now written by
``model/gen_cases.py`` into ``tests/cases/reseed`` (commit 3a4ff35), so
the sign-off mutation check sees it. Survivor 92, a counter bit, is
covered by section 4.5.1.

4.5.3 Payload survivors
.......................

The handshake sweep of section 2.7 was written for survivors s3-100,
s3-101 and s3-103 of section 4.3. None of them is caught, for the reasons
given in the following table. The reasons are a reading of the RTL
supported by the runs below, not a proof. The new testbench was built
twice for the mutants: with copies of ``lbf_cdc.sv`` in the build folder
that make the one change, and with the mutated design of the mutation
check of seed 3 on release 1.3, in which ``+signoff_mutant=N`` selects the
mutant. The ``commits`` and ``reset_apb`` runs passed with each mutant in
both builds, from random register states (``+verilator+rand+reset+1``) in
the second. The other ten runs are unchanged, and the three mutants
survived them in that mutation check.

========  ========================================  ===================================================
Survivor  Mutant                                    Reason
========  ========================================  ===================================================
s3-100    ``hold_decim_m1`` loaded in every         equivalent under the clocks of the specification.
          ``pclk`` cycle                            The register file holds every write to a shadow
                                                    register while the commit is busy, from the
                                                    decode edge of ``COMMIT`` until the acknowledge
                                                    falls, and the core copies the payload at the
                                                    edge at which it raises its acknowledge, so the
                                                    payload register keeps the value of the start
                                                    edge until the core has copied it. Only
                                                    ``presetn`` changes the shadows without waiting,
                                                    and the payload register then changes at the
                                                    second ``pclk`` edge after the request at the
                                                    earliest, after the core has copied it within
                                                    three ``clk_core`` edges
s3-103    ``hold_load_min`` loaded in every cycle   as s3-100. The register keeps the value loaded at
          but the request's                         the decode edge, which equals the shadow at the
                                                    start edge
s3-101    ``hold_enable`` inverted in every cycle   equivalent under the clocks of the specification.
          but the request's                         The core copies the command within three
                                                    ``clk_core`` edges of the request (2.73 ns at
                                                    0.909 ns), before the next ``pclk`` edge
                                                    (4.0 ns), so it never sees the inverted value
========  ========================================  ===================================================

With ``+period_ns=2.0``, outside the specification, the core copies the
command after the next ``pclk`` edge, and s3-101 fails the ``commits`` run
in both builds, in its case and in the handshake sweep (``command
handshake step 0, CONTROL behind CONTROL: STATUS 00000001, expected
00000005 in the bits 00000f85``). The copies of s3-100 and s3-103 pass the
handshake sweep at that period as well, which supports the reading above.
At 2.0 ns the phase check fails in every run, because a ``pclk`` period is
then exactly two ``clk_core`` periods.

4.5.4 Survivor s3-20
....................

Survivor s3-20 holds bit 2 of the sticky ``headroom_q`` of
``lbf_update_ctrl.sv:667`` at 1. The register is the OR of the folded
magnitudes of the words written in one update, so the mutant changes ``p`` of
step 9 (specification, section 5.3) only for an update whose written parts
all lie between -4 and 3. There ``p`` would be 14 in place of 15, 16 or 0.

At the boundary of ``lbf_update_ctrl`` the written words come from the lane
results, which are inputs of the unit, so the condition is reached trivially
there and no proof of equivalence at that boundary is possible. In the block
it needs an inverse for which the condition holds, and none was found.

Before an update the largest part of ``M'`` lies between 2^16 and 2^17. The
update subtracts a rank-one term and adds 1 to the diagonal. For a positive
definite ``M'``, with ``s1 >= 2^16`` and ``|x|^2 <= 2^34``, the subtraction
lowers the trace of ``M'`` by at most its largest eigenvalue less about 16,
so the trace of ``N`` before rounding is at least the sum of the seven
smaller eigenvalues of ``M'`` plus about 24. Written parts below 4 allow a
trace of at most 24 after rounding, so those seven eigenvalues must sum to
about 4 or less. In exact arithmetic each of them is above 1 after an
update, because the added LSB raises every eigenvalue by 1 and an update
lowers a positive eigenvalue ``l`` to no less than ``16 l / (16 + l)``. Only
the rounding of step 8, at most half an LSB in each part, can take them
lower, or an inverse that this rounding has already made indefinite. This is
an argument and not a proof.

``formal/headroom_search.py`` tries to build such an inverse with the
reference model. After a reseed it feeds the Hadamard rows orthogonal to the
all-ones direction at full scale in turn, with small changes of each snapshot
that steer the rounding of step 8, and after every update it tries a
full-scale closing snapshot along the all-ones direction. The runs are
listed in the following table, all with ``m = 4``. No update reached
``h < 4``. The seven other eigenvalues stayed at about 5 to 14, and only one
at a time was driven to about 0 or below. Driving it below zero only made it
fall further, until the next update along it was skipped.

==========================================  =======  =================  ======
Options                                     Updates  Lowest ``h``       Wall
==========================================  =======  =================  ======
``--seed 1 --steps 2000``                   2000     10, update 55      89 s
``--seed 2 --steps 2000``                   2000     9, update 1859     76 s
``--seed 3 --steps 2000``                   2000     9, update 1292     83 s
``--load 1048576 --seed 1 --steps 2000``    2000     10, update 127     82 s
``--signed --seed 1 --steps 2000``          52       10, update 48      2 s
``--signed --seed 2 --steps 2000``          55       10, update 52      3 s
==========================================  =======  =================  ======

The two ``--signed`` runs score the signed sum of the eigenvalues and ended
when every snapshot of the next row was skipped. s3-20 is therefore neither
caught nor proved unreachable, and it stays open. A search that drives the
seven eigenvalues below zero one at a time, holds them there and then lifts
them together with zero snapshots is the next step.

The second search holds the eigenvalues that fall below zero. Before the
closing update the seven eigenvalues of ``M'`` away from the all-ones
direction must all lie between about -8 and 0. The closing update then
leaves about 2 in each part from the all-ones direction, 1 more on the
diagonal, and the rest from those seven. A zero snapshot gives ``k = 0`` and
``t = 0``, so it adds exactly 1 to the diagonal and lifts all seven together.
Seven eigenvalues below zero and within 8 of each other would therefore be
enough.

Two limits of the update bound the search. First, ``d > 0`` keeps the number
of negative eigenvalues of the exact update, and the added LSB can only
raise them, so only the rounding of steps 3 and 8 can take an eigenvalue
below zero. Second, a snapshot along an eigenvalue ``-l`` takes it to
``-l / (1 - l |x|^2 / 2^22 s1)``, at most ``-16 l / (16 - l)`` at full scale
with ``s1 = 2^16``. After the added LSB such a push lowers it only for ``l``
above about 3.5, and the amplitude sets the push freely only for ``l`` above
16. Below that the steering of the rounding has to do the work.

``formal/headroom_hold.py`` settles as the first search does, after a first
snapshot of equal parts along the all-ones direction that places its parts
near 98,000 (``--lower 296``) or 114,000 (``--lower 200``) once ``p`` is 0.
Each update then does one of three things, in this order. An eigenvalue held
below ``-sustain`` that has risen above ``-hold-low`` is pushed towards
``-hold-high``. When the all-ones eigenvalue of ``M'`` has fallen below
600,000, a snapshot of equal parts lowers it until ``p`` becomes 1, which
doubles every part. Otherwise a full-scale snapshot along the largest free
eigenvalue, or the lowest one when none is above 20, is steered by small
changes so that the lowest free eigenvalue falls. A closing update is tried
every 10 updates, and after zero snapshots whenever all seven are below
zero and within 9 of each other. Trials that saturate a part, give
``d < s1 / 4`` or take an eigenvalue below -2000 are dropped.

The runs are listed in the following table, all with ``m = 4`` and 3000
steps at most. They ran the script of commit 0e72937, and ``sumstep3-1``
that of commit 9a9ba56, whose default ``--sum-step 33`` repeats
``defaults-1`` exactly. Held counts are read from the lines printed every 10
updates. Each log was written to ``build/headroom/runs/NAME.log`` of the
working build.

==============  ====================================  =======  ====  ============  ======
Run             Options                               Updates  Held  Lowest ``h``  Wall
==============  ====================================  =======  ====  ============  ======
``defaults-1``  ``--seed 1``                          493      3     11, update    20 s
                                                                     283
``defaults-2``  ``--seed 2``                          510      4     13, update    22 s
                                                                     263
``load0-1``     ``--seed 1 --load 0``                 493      3     11, update    22 s
                                                                     283
``tight-1``     ``--seed 1 --hold-high 80             248      2     11, update    10 s
                --hold-low 20 --lower 200``                          193
``tight-2``     as ``tight-1``, ``--seed 2``          289      2     12, update    13 s
                                                                     153
``schur-1``     as ``tight-1``, ``--schur``           348      2     13, update    17 s
                                                                     63
``schur-2``     as ``tight-2``, ``--schur``           401      2     13, update    20 s
                                                                     63
``pairs-1``     as ``tight-1``, ``--single 0          661      0     14, update    31 s
                --steps 600``                                        63
``sumstep3-1``  ``--seed 1 --sum-step 3``             3061     0     15, update    154 s
                                                                     63
==============  ====================================  =======  ====  ============  ======

No update reached ``h < 4``, and at most four of the seven eigenvalues were
below zero at once (``defaults-2``, update 492). Every run that held one
ended with every trial dropped, mostly for an eigenvalue below -2000.
``--schur`` scores the Schur complement of the all-ones direction, which the
closing update leaves, and held no more than the plain block.

An eigenvalue went below zero only with steering moves that change the sum
of the parts by 5 to 33 LSB, which give ``k`` a common offset through the
all-ones direction. With moves that keep the sum (``pairs-1``) or change it
by 3 LSB or less (``sumstep3-1``) none did, and the seven stayed at about 13
to 24. The larger moves and the pushes take from the all-ones eigenvalue,
so refills recur. Each refill doubles every eigenvalue, the held ones
included, so the deepest held one nears -2000 within 250 to 510 updates and
the free ones rise to 30 to 650.

The load does not help. A reseed sets ``M = 2^16 I`` and ``p = 0`` whatever
the load, and ``s1`` is at least 2^16, so ``LOAD_MIN`` of 0 with a zero trace
gives the same updates as ``LOAD_MIN`` of 0x10000 (``load0-1`` matches
``defaults-1``). After a reseed and one update seven eigenvalues stay near
2^16. With the model, in a script that was not kept, one update after a reseed at loads 0, 1 and 0x10000
gave ``h = 57347`` at the lowest over the eight full-scale Hadamard rows, a
zero snapshot and 2000 random snapshots. A skipped update writes no word and
leaves ``p``, and the automatic reseed that follows is the reseed above, so
the skip path gives no other start.

s3-20 stays open. The search reached neither the condition nor a bound that
rules it out.

4.6 Draws 2 to 5 of release 1.3.1
---------------------------------

The mutation check was drawn again on the sources of release 1.3.1 with
``--seed 2`` and ``--seed 3``, and for the first time with ``--seed 4`` and
``--seed 5`` (``signoff run signoff/libourne_bf.toml --only mutants --seed
N``, each with its own ``--out``, runs mut131-s2 and mut131-s3 on commit
e16cd05 and mut131-s4 and mut131-s5 on commit 96cf66a, which hold the RTL,
testbench and cases of the release). Every draw
passed the bars of the limits file, which are those of the default draw.
The results are given in the following table, with the draws of seeds 3,
4 and 5 on the release 1.3 sources (runs mut13-s3 to mut13-s5) beside them.

=====  ===================  ===================  =========  ============================
Seed   All, caught of 30    Control, of 20       Release    Survivors
=====  ===================  ===================  =========  ============================
2      28                   18                   1.3.1      7, 19, 90, 92
2      27                   18                   1.3        7, 8, 19, 90, 92
3      26                   17                   1.3.1      1, 12, 20, 29, 100, 101, 103
3      26                   17                   1.3        the same
4      29                   19                   1.3.1      26, 105
4      28                   19                   1.3        26, 27, 105
5      28                   18                   1.3.1      8, 27, 94, 102
5      28                   17                   1.3        8, 27, 94, 98, 102
=====  ===================  ===================  =========  ============================

The sign-off proved 2, 3, 1 and 2 further mutants of the four draws
equivalent and set one aside by its rule (draw 2, mutant 14, the test
enable of a register-file clock gate). The new checks of this release
catch s2-8, s4-27 and s5-98. Every survivor of the four draws is answered
in the following table.

========  ==============================================  =============================================
Survivor  Mutant                                          Outcome
========  ==============================================  =============================================
s2-7      ``wgt_wen`` stuck at 1                          proved equivalent, section 4.5.2
s2-19     beam ``data_valid`` stuck at 1                  proved equivalent with every core reset of
                                                          64 cycles, section 4.5.2
s2-90     lane 1 gate enable without its reset term       proved equivalent, multipliers abstracted,
                                                          section 4.5.2
s2-92     ``st_samples`` bit 22 stuck at 0                caught by the step property, section 4.5.1
s3-1      ``swaps`` bit 27 stuck at 0 at the adder        caught by the step property, section 4.5.1
s3-12     write-clock gate of ``u_wgt_mem`` always open   proved equivalent at the boundary of
                                                          ``lbf_sram_32x46``, section 4.6.2
s3-20     ``headroom_q`` bit 2 stuck at 1                 open, section 4.5.4
s3-29     ``st_ticks`` bit 25 stuck at 0                  caught by the step property, section 4.5.1
s3-100    ``hold_decim_m1`` loaded in every cycle         not caught, equivalent under the clocks of
                                                          the specification by reading, section 4.5.3
s3-101    ``hold_enable`` inverted but at the request     as s3-100
s3-103    ``hold_load_min`` loaded but at the request     as s3-100
s4-26     beam ``accumulate_valid`` stuck at 1            proved equivalent with every core reset of
                                                          64 cycles, section 4.6.2
s4-105    lane 1 ``operand_last`` loaded with 1           open, the proof is undecided, section 4.6.2
s5-8      bit 1 of ``U_SUM_FIRST + 1`` inverted in the    proved equivalent, section 4.6.1
          ``u`` row index
s5-27     ``read0_enable`` high outside the read phase    set aside by reading under the sign-off's
                                                          rule for reads that no output uses, not
                                                          proved, section 4.6.2
s5-94     ``wgt_wen`` loaded with 1 after reset           open, section 4.6.2
s5-102    lane 0 ``round_valid`` stuck at 0               proved equivalent, section 4.6.1
========  ==============================================  =============================================

Three survivors stay open: s3-20, s4-105 and s5-94. The payload survivors
s3-100, s3-101 and s3-103 and s5-27 rest on a reading of the RTL. Every
proof holds at the boundary of its unit, and the step to the block rests on
the RTL.

4.6.1 Covariance adder, weight row, lane 0 and commit order
...........................................................

The mutation check on the release 1.3 sources with ``--seed 4`` and
``--seed 5`` left four survivors in the covariance adder, the weight job,
lane 0 of the update engine and the commit payload. Two are now caught by
new testbench checks and two are proved equivalent, as the following table
states. Times are wall-clock times of one run on one thread.

========  ==============================================  ==============================  ===================================  ==============================
Survivor  Mutant                                          Test or proof                   Method and time                      Run
========  ==============================================  ==============================  ===================================  ==============================
s4-27     ``lbf_cov_acc.sv:212``, bit 4 of                caught by ``window``, window    testbench, run ``window``, 1.1 s     ``window`` on the RTL (pass)
          ``(a & b) | (a & c)`` stuck at 0 in the first   rounding probe: words 58 and    and 156 us simulated (1.2 s and      and on the draw 4 design with
          compressor of the ``qi`` product                59 read ``Q`` one LSB low       151 us before the probe)             ``+signoff_mutant=27`` (fail)
s5-8      ``lbf_weight_ctrl.sv:188``, bit 1 of the        proved equivalent at the        k-induction, depth 4 steps,          ``make prove-datapath``
          constant inverted in ``count - 11``, so the     boundary of                     smtbmc with z3, 49 s
          ``u`` row index uses ``count - 9``              ``lbf_weight_ctrl``
s5-102    ``lbf_lane.sv:287``, ``round_valid`` of         proved equivalent at the        k-induction, depth 4 steps,          ``make prove-datapath``
          ``u_sched.u_lane0`` stuck at 0                  boundary of ``lbf_lane``        smtbmc with z3, 11 s
s5-98     ``lbf_cdc.sv:317``, the core's copy of          caught by ``commits``, commit   testbench, run ``commits``, 0.7 s    ``commits`` on the RTL (pass)
          steering vector 1 loaded in every cycle but     order sweep: steps 9 and 10     and 67 us simulated (0.2 s and       and on the draw 5 design with
          the cycle of the commit's arrival                                               36 us before the sweep)              ``+signoff_mutant=98`` (fail)
========  ==============================================  ==============================  ===================================  ==============================

The twelve runs took 19.7 s in all with both checks and 18.9 s without
them, one after the other on the same hand-built testbench. ``make
prove-datapath`` took 60 s and ``make prove-datapath-check`` 4 min
49 s, and both run in ``make regression``.

Covariance adder
""""""""""""""""

The mutant drops the ``a & b`` and ``a & c`` terms of bit 4 in the carry of
``compress(rows[0], rows[1], rows[2])`` of ``booth_product(row_q,
qi_digits)``. The three inputs of that bit are bit 4 of the first partial
product, bit 2 of the second and bit 0 of the third, and none of them is
constant, so the bit is not redundant. A carry lost there lowers the 33-bit
product sum by 32, which changes the rounded product only when the sum lies
less than 32 above the rounding point. A bit-exact model of the multiplier
in Python found that for 158 of 200,000 random operand sets, and none of
the window words that the runs read held such a product.

The window rounding probe (``tb/lbf_tb_window_round.svh``) runs at the end
of run ``window``, on the core reset for the window reads, which has no
weights and so gives zero beams. It sends one snapshot as the tick of a
window of ``N = 1`` and reads all 64 words back, each compared with the
testbench's model. The snapshot was chosen with the same Python model, so
that the ``Q`` sums of words 58 and 59 are 4106 and 4122 modulo 2^13. With
the mutant the run ended with::

    ERROR at 155882.408 ns, clk_core cycle 171488, pclk cycle 38971: window 267 word 58: got I 000004c1 Q fffe8e20, expected I 000004c1 Q fffe8e21
    ERROR at 155954.408 ns, clk_core cycle 171567, pclk cycle 38989: window 267 word 59: got I 0001270f Q ffffae49, expected I 0001270f Q ffffae4a
    BENCH FAIL 2 errors

Weight row and lane 0
"""""""""""""""""""""

The ``u`` row index is used only in the cycles that round a row, where
``count`` is 11 + 4r for r from 0 to 15. There ``count - 11`` is 4r and
``count - 9`` is 4r + 2, and both give row r after the shift by 2. The
mutant changes the index only in cycles where it is not used.

``round_valid`` is read only by the enable of the lane's clock gate. It
keeps the gate open for one cycle after the last result is rounded. In that
cycle every valid bit loads 0 again, and the tag and data registers load
values that are written over before a valid bit reaches them, while the
output registers load only under their own valid bits. The mutant thus
saves one gated cycle and changes no output.

Both are proved equivalent by ``formal/datapath_proof.py`` on the miters
``formal/lane_clock_miter.sv`` and ``formal/weight_row_miter.sv`` in the manner of
section 4.1. Both copies have the same inputs and the same arbitrary
power-up state, the core reset is held for 64 cycles and is free after,
and every output is compared in every solver step. Both units have a
gated clock, so the proofs run with ``multiclock on``, a clock that toggles
at every solver step (``formal/clock_source.v``) and a model of the kit's
clock-gate cell with its latch (``formal/clock_gate_model.sv``). Two steps
make one clock cycle. The lemmas state that the valid bits and the
registers loaded only under them agree in every cycle, and that the tags and
data of a stage agree while the stage is valid.

The stage registers of the two lane copies agree only while their stage is
valid, so each multiplier pair is a miter of its own, and the first
induction step had not finished after ten minutes. The script therefore lets
each multiplier and shifter of the mutated copy take the original's result
whenever its operands equal the original's (11 operators in the lane). This
changes no value of the design, and the proof then took 12 s.

The proofs hold at the unit boundary only, and the lane's proof covers
``u_lane0`` as an instance of it. The step to the block rests on the RTL,
where ``lbf_sched`` connects the ports of both units directly. That step was
not proved.

Counterexamples
"""""""""""""""

``make prove-datapath-check`` runs the flow on two broken copies that the
testbench catches. ``weight-row`` moves the ``u`` row index by one row, and
the proof itself ends in a counterexample at step 1 (9 s), from a power-up
state with a job running inside the reset. ``lane-enable`` drops
``in_valid`` from the lane's gate enable, which shows only in an operation
after reset. It is searched by BMC from a zero start, with the outputs
judged after reset and without lemmas, and ends in a counterexample at step
135 (279 s). abc's BMC stalled at step 134 on the lane for seven minutes,
so the search uses z3. A BMC of ``weight-row`` after reset with abc did not
reach the Q operations, about step 265, within its budget of 1500 s, and
it is not part of the target.

Commit order
""""""""""""

The mutant loads the core's copy of steering vector 1 from the ``pclk``
payload in every cycle except the one in which a commit arrives. The copy
then differs only if the payload changes after a commit has arrived and
before it takes effect. A second ``COMMIT`` is held until the first is
acknowledged, but the first takes effect only at the next tick, which comes
with a sample, so while the stream is stopped the gap between the
acknowledge and the tick has no bound. The difference shows when the
second commit's payload is loaded before the tick and its request arrives
at the tick or after, since the gold design then takes the first commit's
vector and the mutant the second's. The request needs the two flops of its
synchronizer after the load, so the window is two ``clk_core`` cycles wide.

The commit order sweep (``tb/lbf_tb_commit_order.svh``) runs in run
``commits`` after the commit probe. The stream carries zero samples, so the
beams are zero, and only the tick beat is an edge, so each step has exactly
one weight job. Each of its 40 steps commits antenna 0 of steering vector 1
at 0x7FFF with the other antennas at zero, waits until the commit channel is
free, writes antenna 0 to zero and commits again, while the tick beat moves
one cycle later at each step. ``COMMIT_TICK`` then tells whether the second
commit took the same tick as the first or the next one. The zero vector
gives ``q = 0``, so ``BEAM1_QNONPOS`` must be set exactly where both took
the same tick. The sweep fails unless it saw both outcomes. On the RTL, 29
steps took the same tick and 11 the next one, at every ``pclk`` phase tried
from 0 to 3.95 ns. With the mutant the run ended with::

    ERROR at 43855.790 ns, clk_core cycle 48246, pclk cycle 10964: commit order 9: second commit taken at tick 95, but the weight job of tick 94 used its steering vector 1
    ERROR at 44611.790 ns, clk_core cycle 49078, pclk cycle 11153: commit order 10: second commit taken at tick 97, but the weight job of tick 96 used its steering vector 1
    BENCH FAIL 2 errors

4.6.2 Memories, beam pipeline and lane 1
........................................

Mutation draws 3, 4 and 5 of release 1.3 (``signoff run
signoff/libourne_bf.toml --only mutants --seed N``) left the five survivors
of the following table in the memories, the beam pipeline and lane 1. The
proofs are in ``formal/survivor_proof.py`` with the miters
``formal/sram_miter.sv``, ``formal/beam_reset_miter.sv`` (around
``formal/beam_miter.sv``), ``formal/lane_last_miter.sv`` and
``formal/sched_lane_check.sv``, and run by ``make prove-survivors2``. As in
section 4.1, both copies get the same inputs and power up in the same
arbitrary state, the core reset is held for 64 cycles, and every output is
compared in every cycle. Units with a clock gate run in multiclock mode with
the gate cell's simulation model, where the clock and every input may change
at any solver step.

========  ==================================  =============================  ========================  ===================
Survivor  Mutant                              Outcome                        Method and time           Run
========  ==================================  =============================  ========================  ===================
s3-12     ``ENA`` of                          proved equivalent at the       pdr after signal          survivors2-final
          ``u_wgt_mem.u_wclk_gate.u_icg``     boundary of                    correspondence,
          stuck at 1, so ``wclk`` of the      ``lbf_sram_32x46``             multiclock, 374 s
          weight register file runs in
          every cycle
s4-26     ``u_beam.accumulate_valid``         proved equivalent at the       pdr, 362 s                survivors2-final
          stuck at 1 for all its readers      boundary of ``lbf_beam``
                                              with every core reset of at
                                              least 64 cycles
s4-105    ``u_sched.u_lane1.operand_last``    not decided, an open point     pdr, budget of 1800 s     survivors2-final
          loaded with 1 in place of           (below)                spent
          ``in_last``
s5-27     ``read0_enable`` of                 set aside, reads that no       reasoning                 none
          ``u_update_ctrl`` high whenever     output uses
          ``read_used`` is, outside the
          read phase too
s5-94     ``wgt_wen`` loaded with 1 in        not decided, an open point     reasoning                 none
          every cycle after reset             (below)
========  ==================================  =============================  ========================  ===================

The runs of ``survivors2-final`` are the targets of ``make prove-survivors2``
and ``make prove-survivors2-check``, run one by one into
``build/formal/final`` with the miters and RTL of commit 81d1da5, up to three
side by side on a machine that ran other jobs. Each flow ends in a counterexample on a
broken copy, as the following table shows.

=====================  ======================================================  ==================
Copy                   Change                                                  Result
=====================  ======================================================  ==================
s3-12-wen              the gate of s3-12 and ``wen_in`` of the macro at 1      counterexample,
                                                                               step 3, 18 s
s4-26-tuser            reset value of ``m_axis_tuser`` at 1                    counterexample,
                                                                               step 1, 15 s
s4-26-short-reset      mutant s4-26 in ``beam_miter.sv`` with a reset of       ``m_axis_tdata``
                       4 cycles and without lemmas                             and ``tvalid`` at
                                                                               step 6, 11 s
sched-lane-broken      ``lane_last`` of the g phase at ``2'b01``               counterexample,
                                                                               step 0, 26 s
s4-105-free            mutant s4-105 without the context of lane 1, from       ``round_re`` and
                       a zero start, by random simulation                      ``round_im`` at
                                                                               step 34, 16 s
=====================  ======================================================  ==================

Write clock of the weight memory
""""""""""""""""""""""""""""""""

The mutant opens the write-clock gate of ``u_wgt_mem`` in every cycle. The
macro writes only on a ``wclk`` edge with ``wen_in`` high, and ``wen_in``
still comes from ``wgt_wen``, so the extra edges change no word (section 10
of the specification). The proof covers the wrapper for any waveform of the
clock and the inputs, glitches included. The read data is compared whenever
it holds a word read, because the model leaves it unknown after an ``rclk``
edge with ``ren`` low and the solver resolves that unknown apart in the two
copies. The same survivor also falls under the sign-off rule for a RAM's
pins while idle.

Beam accumulator between samples
""""""""""""""""""""""""""""""""

With ``accumulate_valid`` at 1 the accumulator loads the last product in
every idle cycle and ``beam0_done`` and ``beam1_done`` follow the index
alone. Between samples the stage indices are 0, so the accumulator is loaded
again at the start of each beam and no done flag rises. A core reset shorter
than five cycles leaves an index of 15 in the stage registers, which have no
reset, and the mutant then raises ``m_axis_tvalid`` with data (copy
s4-26-short-reset). The specification requires every core reset to last at
least 64 cycles, so ``beam_reset_miter.sv`` holds each reset for that long,
where ``beam_miter.sv`` leaves the reset free after power-up.

Last flag of lane 1
"""""""""""""""""""

The mutant marks every operation of lane 1 as the last of its sum. The sum
registers are not affected, and an extra sum is rounded only if the
operation rounds. In ``lbf_sched`` every lane 1 operation that rounds is
also the last of its sum, in any state (``sched_lane_check.sv``, pdr,
29 s), and the lane miter assumes exactly this. The extra ``sum_valid``
can hold the lane's clock gate open one more cycle after a burst that ends
without a last flag, and the operand, product and shift registers of the
mutant are then loaded again while the original's hold. They are read only
behind their stage's valid, so the outputs stay equal by this reading, but
neither pdr nor k-induction with the stage invariant of ``lane_last_miter.sv``
closed the proof, because each step must show two copies of the lane's
eight multipliers equal from equal operands. The proof is open.

Extra reads of inverse bank 0
"""""""""""""""""""""""""""""

The mutant raises ``read0_enable`` of ``u_update_ctrl`` whenever the slot
decode ``read_used`` is high, so outside the update's read phase as well.
Through the grant of ``lbf_sched`` this raises ``ren`` of ``u_inv_mem0`` one
cycle later in every cycle in which the weight job does not hold the grant,
the update is not in its first 32 cycles, and ``(count - 70) mod 16`` is one
of the slots 0, 1, 3, 5, 7, 8, 10, 12, 13 or 15. Idle, this is every cycle,
at address 0. The extra reads change ``rdata`` of ``u_inv_mem0``,
``read0_valid_q``, ``read0_data_q`` and ``mantissa0``. Every user of
``mantissa0`` takes it exactly three cycles after its own read. These are
lane 0 in phase a of the update (cycles 3 to 34 after reads in 0 to 31),
``element_re[0]`` and ``element_im[0]`` in the diagonal slots of phase e,
and lane 0 in the first phase of the weight job (cycles 3 to 66 after reads
in 0 to 63). The mutant makes every read of the original at the same cycle
and address, and the writes are unchanged, so each user sees the same word.
This is the sign-off rule for reads that no output uses. It was not proved.

Weight writes in every cycle
""""""""""""""""""""""""""""

The mutant holds ``wgt_wen`` at 1 from the cycle after reset on. The write
address and data registers change only during the write phase of a weight
job, so outside it the last pair is written again. After a job this is the
last word of the job, which the memory already holds. Before the first job
after a reset the pair is the one left in the registers, which can be any
word and any address. A word in half 1 is written again by the first job,
before the first swap makes half 1 active. A word in half 0 is written again
by the second job, before the second swap. Before the first swap the beams
are 0 whatever the memory holds. The outputs therefore stay equal as long as
every swap follows a complete job into the idle half, which rests on ticks
at least 256 cycles apart, an update of 107 cycles and a job of 114
(specification, section 11.4). No unit smaller than the block holds all of
these, and no sign-off rule covers writes, so the survivor is open.
The mutant also writes the active half's last word while the beam reads that
half, which the model answers with the old word but which the original never
does.

4.7 Release 1.4
---------------

Release 1.4 splits the second operand of every multiplier stage of the lane
and of the reciprocal's Newton steps into 6-bit pieces in place of 12-bit
halves. Stage 1 of ``lbf_lane`` holds ``part_3`` to ``part_0`` (30 and 31
bits) in place of ``part_high`` and ``part_low``, and each Newton step of
``lbf_recip`` holds ``partial_1_high``, ``_mid`` and ``_low`` and
``partial_2_high``, ``_mid`` and ``_low``. Every latency is unchanged.

The proofs of sections 4.5.2, 4.6.1 and 4.6.2 edit copies of
``lbf_lane.sv`` and ``lbf_recip.sv`` by line and text, and the lane miters
compare the stage 1 registers by name. On the release 1.4 RTL the nine
mutants and copies of section 4.7.1 and the two multiplier edits of the
lane abstraction stopped with their "not found once" message. ``make
ci-formal`` failed in ``prove-survivors`` (s2-90), and the targets
``prove-survivors-check`` (s2-16, then s2-109), ``recip-sweep`` (s2-8,
then recip-same), ``prove-datapath`` (s5-102), ``prove-datapath-check``
(lane-enable) and ``prove-survivors2-check`` (s4-105-free) failed when run
on their own, as did ``prove-survivor2-s4-105`` and ``recip-case``, which
CI does not run. Only s3-8, on ``lbf_recip.sv:86``, still applied. The
edits were moved to the new text and the miters take the four pieces, as
section 4.7.1 describes. No survivor had to be retired, because every
mutated register and operator still exists in the new RTL.

4.7.1 Mutants on the new text
.............................

Each mutant of the following table is the same change of the same register
or operator as in release 1.3.1, on the line where the construct now stands.
Only s2-8 and ``recip-same`` needed a new mask width, because
``partial_2_low`` is now 25 bits wide.

================  ========================  ========================  ==================================
Mutant or copy    Line in release 1.3.1     Line in release 1.4       Change
================  ========================  ========================  ==================================
s2-90             ``lbf_lane.sv:83``        ``lbf_lane.sv:85``        reset term of the gate enable at 0
s2-16             ``lbf_lane.sv:98``        ``lbf_lane.sv:100``       ``operand_valid`` set in reset
s2-109            ``lbf_lane.sv:298``       ``lbf_lane.sv:306``       ``round_im`` loaded without
                                                                      ``shifted_valid``
s5-102            ``lbf_lane.sv:83``        ``lbf_lane.sv:85``        ``round_valid`` at 0 in the gate
                                                                      enable
lane-enable       ``lbf_lane.sv:82``        ``lbf_lane.sv:84``        ``in_valid`` dropped from the gate
                                                                      enable
s4-105            ``lbf_lane.sv:107``       ``lbf_lane.sv:109``       ``operand_last`` loaded with 1
s4-105-free       ``lbf_lane.sv:107``       ``lbf_lane.sv:109``       as s4-105
s2-8              ``lbf_recip.sv:168``      ``lbf_recip.sv:176``      bit 14 of ``g_step[1].partial_2_``
                                                                      ``low`` inverted at its reader,
                                                                      mask ``25'h000_4000``
recip-same        ``lbf_recip.sv:168``      ``lbf_recip.sv:176``      ``partial_2_low ^ 25'h0``
================  ========================  ========================  ==================================

The lane proof of s2-90 cuts the multipliers of both copies. In release 1.4
the sixteen piece multipliers are replaced by the miter inputs ``formal_3``
to ``formal_0``, and the mutant takes the original's four pieces wherever
both copies have the same factors, else pieces of its own. The condition is
the one of release 1.3.1, so the proof still holds for the real products.
``lane_miter.sv``, ``lane_clock_miter.sv`` and ``lane_last_miter.sv``
compare ``part_3`` to ``part_0`` wherever they compared ``part_high`` and
``part_low``. The operator sharing of the datapath proofs now shares 19
operators of the lane (16 multipliers and 3 shifters) in place of 11.

4.7.2 Survivor s2-8 on the new Newton step
..........................................

In release 1.4 ``partial_2_low`` holds ``y`` times the low 6-bit piece of
the residual, where it held ``y`` times the low 12-bit half. The product of
the low half is no longer held in any register, so the fault of release
1.3.1 cannot be made by a change of one register. The mutant on the new
text inverts the same bit of the register of the same name, at the same
weight of 2^14 in ``product_2``, but that bit now has another value for a
given divisor. It is therefore another fault, and it was judged again.

The sweep of ``make recip-sweep`` found ``y`` one LSB apart at 154
normalized divisors (335 of the 2^18 values), from 0x27B73 to 0x2E473, and
``e`` never apart. The mutant of release 1.3.1 differs at 162 divisors. A
bit-exact model of both steps in Python, in a script that was not kept,
gave the same two counts and 93 divisors common to both. The ``q`` of the
``reseed`` case, 179,148 (0x2BBCC), is among the 154, and the mutant gives
``y`` 0x2ED32 there against 0x2ED33, as in release 1.3.1. The amplitude
search of ``formal/recip_case.py``, with the mutant modelled in 6-bit
pieces, still gives 0.58455 with 5 weight parts of beam 1 changed.

The ``reseed`` run catches the mutant. ``make recip-case`` (run
recip-case-1.4, 15 min) passed on the RTL and failed on s2-8 with 20 errors, the
first at 46,144.476 ns in beam 1 (expected ``fe36f97bfc5e048a``, got
``fe35f97cfc5e048a``), as in release 1.3.1. The same testbench build run on
the unchanged cases of ``tests/cases`` (run reseed-locked-1.4) passed on the
RTL and failed on s2-8 with the same 20 errors, so the ``reseed`` run that
the sign-off's mutation check uses still catches it. The draws of section 4.6
with seeds 4 and 5 were not run again on the release 1.4 sources; section
4.8 gives the draws that were.

4.7.3 Results
.............

``make ci-formal`` was run on commit 4bcca8c with the release 1.4 RTL (run
ci-formal-1.4), and on a copy of commit 5b71a14, whose proofs are those of
release 1.3.1, with ``lbf_lane.sv`` and ``lbf_recip.sv`` of release 1.3.1
in place of the new ones (run ci-formal-1.3.1). Both
ended without an error. The flows that the change touched gave the
results of the following table. The machine ran other jobs at the same
time, so the times are wall times under load.

===============  ===============================  ===============================  =====================
Survivor or      ci-formal-1.3.1                  ci-formal-1.4                    Target
copy
===============  ===============================  ===============================  =====================
s2-90            proved, 14 s                     proved, 27 s                     prove-survivors
s2-16            counterexample, step 1, 1 s      counterexample, step 1, 1 s      prove-survivors-check
s2-109           counterexample, step 1, 1 s      counterexample, step 1, 1 s      prove-survivors-check
s2-8             322 values differ, 6 s           335 values differ, 7 s           recip-sweep
recip-same       equal, 5 s                       equal, 7 s                       recip-sweep
s5-102           proved, 11 operators shared,     proved, 19 operators shared,     prove-datapath
                 7 s                              59 s
lane-enable      counterexample, step 135,        counterexample, step 135,        prove-datapath-check
                 226 s                            304 s
s4-105-free      counterexample, step 34, 13 s    counterexample, step 34, 14 s    prove-survivors2-check
===============  ===============================  ===============================  =====================

``make ci-formal`` took 18 min 30 s in ci-formal-1.3.1 and 20 min 35 s in
ci-formal-1.4. Most of the difference lies in s5-102 and lane-enable,
whose shared multipliers doubled in number.

The proof of s4-105 (``make prove-survivor2-s4-105``, run s4-105-1.4) spent
its budget of 1800 s in pdr without an answer, as in release 1.3.1. It is
undecided, which counts as a failure, and s4-105 stays open. ``make
regression`` still leaves it out.

``make prove-mutants`` proved mutants 16 and 94 in 28 s and 192 s, and
``make prove-mutants-check`` ended in counterexamples on mutants 0 and 3.
These units did not change in release 1.4. ``make recip-case-check``
passed, because its ``reseed`` run passed on the RTL and on mutant 16 and
the flow reported the mutant as not caught (15 min).

``make skip-test`` failed on the RTL, for a reason that the change of
release 1.4 does not touch. The ``silent`` run goes on to the
``auto_skip`` case, and ``formal/skip_test.py`` writes only its own case
into the folder of the run, so the RTL run ended with ``case auto_skip:
tests/cases/auto_skip/counts.hex is missing or short`` as its only error.
Mutant 100 still failed the ``silent`` case with the three errors of
section 4.2. ``make skip-test-check`` judges the same RTL run and was not
run.

4.7.4 Validity of the release 1.3.1 figures
...........................................

The line references, times and counts of sections 4.5.2, 4.6.1 and 4.6.2
describe the release 1.3.1 RTL and stay valid for it, as run
ci-formal-1.3.1 shows again. For release 1.4 the line references of the
following table replace them. The first two name the register of the
mutant, as the mutation check does, and the scripts edit its reader on the
lines of section 4.7.1.

==============================  ====================  ====================
Section and survivor            Release 1.3.1         Release 1.4
==============================  ====================  ====================
4.5.2, s2-8                     ``lbf_recip.sv:163``  ``lbf_recip.sv:170``
4.6.1, s5-102                   ``lbf_lane.sv:287``   ``lbf_lane.sv:295``
4.5.2, s2-90                    ``lbf_lane.sv:83``    ``lbf_lane.sv:85``
==============================  ====================  ====================

Three more figures change with the pieces. The lane proof of s2-90 in
section 4.5.2 replaces sixteen piece multipliers in release 1.4, where it
replaced eight. The operator sharing of section 4.6.1 shares 19 operators of
the lane in place of 11. The proof of s4-105 in section 4.6.2 must show two
copies of sixteen multipliers equal at each step, where it was eight. The
162 divisors of s2-8 and the range 0x27B7D to 0x2E4E1 hold for release
1.3.1 only.

4.8 Draws of release 1.4
------------------------

The mutation check of sign-off drew its mutants from the release 1.4 RTL in
the default draw of run release-1.4 and with seeds 2 and 3 (runs mut14-s2
and mut14-s3, ``signoff run signoff/libourne_bf.toml --only mutants --seed
N``, each with its own ``--out``). Each passed the bars, as the following
table gives.

=======  ===========  ===========  ========================================
Draw     All          Control      Survivors
=======  ===========  ===========  ========================================
default  29 of 30     19 of 20     16, 94
seed 2   28 of 30     18 of 20     s2-7, s2-18, s2-90, s2-92
seed 3   26 of 30     17 of 20     s3-1, s3-12, s3-20, s3-29, s3-100,
                                   s3-101, s3-103
=======  ===========  ===========  ========================================

Every survivor is a mutant of release 1.3.1 on the same register or
operator, in a unit that release 1.4 left unchanged or on a line that
section 4.7 moved, and keeps the outcome of sections 4.1, 4.5 and 4.6:

* 16 and 94 are proved equivalent at their unit boundary (``make
  prove-mutants``, section 4.1, run again in section 4.7.3).
* s2-7 and s2-90 are proved at their unit boundary (``make
  prove-survivors``). s2-18, ``u_beam.data_valid`` stuck at 1, is the mutant
  that release 1.3.1 drew as s2-19, proved there with every core reset of the
  specified 64 cycles.
* s2-92, s3-1 and s3-29 are caught by the step proofs of their counters
  (``make prove-counters``), and s3-12 is proved at its unit boundary (``make
  prove-survivor2-s3-12``).
* s3-100, s3-101 and s3-103 rest on the reading of section 4.5.3. At 0.800
  ns the core takes the payload within three of its cycles, 2.4 ns, still
  before the next ``pclk`` edge.
* s3-20 stays open (section 4.5.4).

No survivor of these draws is new, so no test was added for them. The
draws with seeds 4 and 5 were not run on the release 1.4 sources.

4.9 Release 2.0
---------------

Release 2.0 replaces the saturation of the weights by an exponent for each
beam and rounds three more narrowings half to even (specification, sections
5.2 to 5.4, 6 and 7). ``lbf_weight_ctrl`` finds the exponent and writes
46-bit weight words, ``lbf_beam`` rounds each beam by ``16 - E``,
``lbf_recip`` rounds its normalized divisor, and ``lbf_update_ctrl`` rounds
the forgetting term and the reseed load. The register-file wrapper takes its
data width as a parameter, 46 bits for ``u_wgt_mem`` and 36 for the inverse
banks. Every latency is unchanged.

The proof scripts edit copies of these files by line and text. On the
release 2.0 RTL, 27 of the 43 edits in ``formal/mutant_proof.py``,
``formal/survivor_proof.py``, ``formal/datapath_proof.py`` and
``formal/counter_proof.py`` no longer matched their line, in 18 mutants and
broken copies. The miters instantiate the four units at the port widths of
release 1.5 and name their registers, and the grade proof of section 9.6
compares the reciprocal with its release 1.3.1 form, whose normalisation
truncates.

4.9.1 Mutants on the new text
.............................

Each mutant of the following table makes the same change of the same signal
as in release 1.5, on the line where the construct now stands. Mutants on
lines that did not move (94, 100, the lane mutants and the lane copies) are
not listed.

=====================  ==============================  ==============================  ==================================
Mutant or copy         Line in release 1.5             Line in release 2.0             Change
=====================  ==============================  ==============================  ==================================
0                      ``lbf_update_ctrl.sv:476``      ``lbf_update_ctrl.sv:493``      bit 13 of the lane 1 ``k_im``
                                                                                       operand inverted in the e phase
3                      ``lbf_beam.sv:270``             ``lbf_beam.sv:289``             bit 14 of ``qi_carry`` inverted
16                     ``lbf_update_ctrl.sv:363``      ``lbf_update_ctrl.sv:380``      bank 0 default read address 8
s2-7                   ``lbf_weight_ctrl.sv:332``      ``lbf_weight_ctrl.sv:360``      ``wgt_wen`` stuck at 1
                       to 336                          to 364
s2-8                   ``lbf_recip.sv:176``            ``lbf_recip.sv:186``            bit 14 of ``g_step[1].partial_2_``
                                                                                       ``low`` inverted at its reader
s2-19                  ``lbf_beam.sv:108``, 165, 183   ``lbf_beam.sv:108``, 165,       ``data_valid`` stuck at 1 at every
                                                       183, 202                        reader
s2-97                  ``lbf_beam.sv:268``             ``lbf_beam.sv:287``             product stage loads while
                                                                                       ``multiply_valid`` is low
s2-101                 ``lbf_weight_ctrl.sv:343``      ``lbf_weight_ctrl.sv:372``      weight write registers load
                                                                                       outside the writes
s3-1                   ``lbf_weight_ctrl.sv:402``      ``lbf_weight_ctrl.sv:431``      bit 27 of ``swaps`` stuck at 0 at
                                                                                       the adder
s3-8                   ``lbf_recip.sv:86``             ``lbf_recip.sv:86``             bit 10 of ``value_1`` stuck at 1
                                                                                       at the shifter
recip-same             ``lbf_recip.sv:176``            ``lbf_recip.sv:186``            ``partial_2_low ^ 25'h0``
s3-12, s3-12-wen       ``lbf_sram_32x46.sv:32``        ``lbf_sram_32x46.sv:34``        write-clock gate enable at 1, and
                       and 46                          and 48                          ``wen_in`` at 1 in the copy
s4-26,                 ``lbf_beam.sv:285``, 302 to     ``lbf_beam.sv:304``, 321 to     ``accumulate_valid`` stuck at 1
s4-26-short-reset      304                             323
s4-26-tuser            ``lbf_beam.sv:357``             ``lbf_beam.sv:424``             reset value of ``m_axis_tuser``
                                                                                       at 1
s5-8, weight-row       ``lbf_weight_ctrl.sv:188``      ``lbf_weight_ctrl.sv:196``      ``u`` row index from ``count - 9``
                                                                                       (``count - 7`` in the copy)
sched-lane-broken      ``lbf_update_ctrl.sv:450``      ``lbf_update_ctrl.sv:467``      ``lane_last`` of the g phase at
                                                                                       ``2'b01``
=====================  ==============================  ==============================  ==================================

No mutant or copy had to be retired. Release 2.0 removes ``saturate_18``
from the weight write and the truncating shifts of the normalisation, the
forgetting term and the reseed load, and none of the scripts' mutants or
copies edited that code. Two mutants needed more than a new line. s2-19
holds ``data_valid`` at 1 for every reader, and release 2.0 adds a reader,
the capture of the beam exponent (``lbf_beam.sv:202``), which the mutant now
edits as well. s3-8 sets bit 10 of ``value_1`` where it enters the shifter,
which in release 2.0 feeds the rounding in place of the truncation.

The sweep of ``make recip-sweep`` still sends the values 0 to 2^18 - 1,
which reach every normalized divisor. None of them is rounded, because their
exponent is at most 17, so the sweep judges the mutants of the Newton steps
and leaves the rounding itself to the testbench.

4.9.2 Miters
............

The miters take the port widths of release 2.0: 46-bit weight words and read
data, and 18-bit round inputs of the weight job. The registers that release
2.0 adds are compared as the following table gives. Both copies still power
up with every register equal.

========================  ======================================  ==========================================
Miter                     Registers added                         Compared
========================  ======================================  ==========================================
``weight_miter.sv``,      ``u_spread``, ``exponent_q``            in every cycle
``weight_row_miter.sv``
``beam_miter.sv``         ``beam_exponent``                       for each beam, from the cycle after its
                                                                  first word until its last product is
                                                                  decoded
``beam_miter.sv``         ``window_select``, ``range_select``,    in the cycles of a beam's last
                          ``sticky_select``                       accumulation and its round
========================  ======================================  ==========================================

The beam exponent is compared only while it is in use, because a mutant with
``data_valid`` at 1 loads the exponent of beam 0 again between samples,
where the data index is 0 and the read data is undefined. The next sample
loads it again before its shift selects are decoded. ``update_miter.sv``
needs no new register, because release 2.0 keeps ``forget_term_q`` and only
widens it to 46 bits. ``sram_miter.sv`` takes the wrapper's data width as a
parameter. s3-12 opens the write-clock gate of ``u_wgt_mem``, so its proof
and s3-12-wen run the wrapper at 46 bits.

4.9.3 Results
.............

``make regression`` was run on commit 6a56202 with the release 2.0 RTL and
cases (run regression-2.0-1, 1309 s of wall time). The proof parts were run
before on commit 7afb583 with the release 1.5 RTL (run formal-1.5,
``make regression-proofs`` and ``make regression-survivors2``). The parts
ended as the following table gives. The machine ran other jobs at the same
time, so the times are wall times under load.

===========================  ================================  ================================
Part                         formal-1.5                        regression-2.0-1
===========================  ================================  ================================
``regression-proofs``        passed, 813 s                     passed, 1309 s
``regression-survivors2``    passed, 221 s                     passed, 635 s
``regression-grade-proofs``  not run                           passed, 483 s
``regression-grade``         not run                           failed after 64 s
===========================  ================================  ================================

The flows whose miter or edits changed gave the results of the following
table.

==================  ==========================================  =============================  =============================
Flow                Target                                      formal-1.5                     regression-2.0-1
==================  ==========================================  =============================  =============================
s2-7                ``prove-survivors``                         proved, 56 s                   proved, 104 s
s2-19               ``prove-survivors``                         proved, 182 s                  proved, 510 s
s2-101              ``prove-survivors-check``                   counterexample, step 1, 4 s    counterexample, step 1, 3 s
s2-7, every word    ``prove-survivors-check``                   counterexample, step 1, 6 s    counterexample, step 1, 8 s
s2-7, reset         ``prove-survivors-check``                   counterexample, step 3, 31 s   counterexample, step 3, 18 s
s2-19, short reset  ``prove-survivors-check``                   counterexample, step 87,       counterexample, step 87,
                                                                124 s                          207 s
s2-8                ``recip-sweep``                             335 values differ, 8 s         335 values differ, 9 s
s3-8                ``recip-sweep``                             130,048 values differ, 8 s     130,048 values differ, 8 s
recip-same          ``recip-sweep``                             equal, 8 s                     equal, 7 s
s3-1                ``prove-counters-check``                    counterexample, step 1, 0.7 s  counterexample, step 1, 0.6 s
s5-8                ``prove-datapath``                          proved, 25 s                   proved, 42 s
weight-row          ``prove-datapath-check``                    counterexample, step 1, 5 s    counterexample, step 1, 8 s
s3-12               ``prove-survivors2``                        proved, 197 s (36 bits)        proved, 326 s (46 bits)
s4-26               ``prove-survivors2``                        proved, 190 s                  proved, 609 s
s3-12-wen           ``prove-survivors2-check``                  counterexample, step 3, 10 s   counterexample, step 3, 12 s
s4-26-tuser         ``prove-survivors2-check``                  counterexample, step 1, 8 s    counterexample, step 1, 8 s
s4-26-short-reset   ``prove-survivors2-check``                  counterexample, step 6, 6 s    counterexample, step 6, 9 s
sched-lane-broken   ``prove-survivors2-check``                  counterexample, step 0, 16 s   counterexample, step 0, 16 s
==================  ==========================================  =============================  =============================

The beam proofs s2-19 and s4-26 took about three times as long as in
formal-1.5. ``make prove-grade`` and ``make prove-grade-check`` passed with the
reciprocal restated as section 9.6.5 gives.

``regression-grade`` failed in ``grade-bench`` and ``grade-sweeps``, and
``slot-bound`` and ``slot-bound-check`` passed. The testbench of this
commit has no run for the new cases ``strong_user`` and ``rounding``, which
``design.json`` lists, and ends them with ``unknown test``. Its loop checks
in ``reseed``, ``reset_apb`` and ``reset_both`` count 17 updates to a pass of
the skip snapshots, where the regenerated ``formal/skip_snapshots.txt`` gives
16, so they read ``UPDATES`` 0x10 where they expect 0x11. Every comparison
with the cases passed. The sign-off's own testbench runs of the grade
(``signoff run signoff/libourne_bf_1g25.toml --only lock,design,bench``),
which the part runs only after the others pass, were run on their own and
failed in the same three runs. ``design_1g25.json`` does not list the two new
cases.

The targets outside ``make regression`` that the change touches gave the
results of the following table (runs mutants-2.0, mutants-check-2.0,
skip-2.0 and recip-case-2.0). ``skip-test`` and ``recip-case`` fail in their runs on the
RTL, the first for the reason of section 4.7.3 and the second in the loop
checks of the testbench, and both still fail on their mutant.

============================  ==================================================
Target                        Result
============================  ==================================================
``make prove-mutants``        mutant 16 proved by k-induction in 20 s, after
                              the update miter was corrected in commit 85c2f68,
                              and mutant 94 by pdr in 521 s (192 s in release
                              1.4)
``make skip-test``            failed. The RTL run ends with ``case auto_skip:
                              tests/cases/auto_skip/counts.hex is missing or
                              short`` alone, as in section 4.7.3. Mutant 100
                              fails the ``silent`` case with ``UPDATES`` 0x11
                              against 0x10, ``SKIPS`` 0 against 1 and
                              ``STATUS`` 0x05 against 0x15. 12 min.
``make recip-case``           failed. The ``reseed`` run on the RTL ends with
                              the 20 loop-check errors named above. Mutant s2-8
                              fails it with 20 errors in the beams, the first at
                              46,144.476 ns in beam 1 (expected
                              ``fe36f97bfc5e048a``, got ``fe35f97cfc5e048a``),
                              as in section 4.7.2. The model gives 5 weight
                              parts and 82 beams that the mutant changes. 13 min.
``make prove-mutants-check``  failed. Mutant 0 ends in a counterexample at step
                              0 of the proof flow in 1 s, and mutant 3 at step
                              87 of the BMC after reset in 266 s. The BMC of
                              mutant 0 after reset spent its budget of 1800 s,
                              where ``runs/mutant_proofs.rst`` records step 132
                              in 189 s. The same search with smtbmc and z3
                              reached step 95 in 12 min and was stopped. The
                              cause was not established, and the check stays
                              failing.
============================  ==================================================

4.9.4 Validity of the earlier figures
.....................................

The line references, times and counts of sections 4.5 to 4.7 describe the
RTL of their releases and stay valid for it. For release 2.0 the lines of
section 4.9.1 replace them.

5. Four-state reset simulation
==============================

``make fourstate`` resets the RTL from an unknown state with idle inputs. Its
stimulus and its output checks are given in the scan and reset checks
document, section 2. Besides the outputs, ``tb/fourstate_tb.sv`` samples by
hierarchical name every register that the RTL resets and both reset
synchronizers, 200 registers in all, at every falling edge of their own clock from the release of their reset pin to
the end of the run. A register that is unknown in any sample fails the check
and is reported once, with its name and time. The block outputs are left to
the output checks. The check also fails unless exactly 200 registers were
sampled, so that a list cut short or never sampled cannot pass.

The registers are listed in the following table. A lane stands for both
``u_sched.u_lane0`` and ``u_sched.u_lane1``, and a synchronizer for its
``meta`` and ``q`` flops.

===========================  ========  ==============================================
Unit                         Clock     Registers
===========================  ========  ==============================================
``u_core_rst``               clk_core  ``meta``, ``rst_n``
``u_ingress``                clk_core  ``beat_valid``, ``gap``, ``ready``,
                                       ``decimation_count``, ``smp_valid``,
                                       ``smp_edge``, ``smp_tick``, ``st_samples``,
                                       ``st_drops``, ``st_flag_drop``
``u_cov_acc``                clk_core  ``run``, ``element``, ``stage_valid``,
                                       ``pass_first``, ``pass_bank1``,
                                       ``pass_done``, ``active_bank``,
                                       ``any_closed``, ``window_count``,
                                       ``st_windows``, ``closed_trace``,
                                       ``cov0_ren``, ``cov1_ren``, ``bank0_loaded``,
                                       ``bank1_loaded``, ``write_bank0``,
                                       ``write_bank1``, ``read_stage``,
                                       ``win_rd_done``
``u_sched``                  clk_core  the active configuration (``cfg_decim_m1``,
                                       ``forget_m``, ``cfg_window_m1``,
                                       ``load_shift``, ``load_min``, ``steer0``,
                                       ``steer1``), ``enabled_q``,
                                       ``inv_valid_q``, ``edge_pending_q``,
                                       ``update_start_q``, ``reseed_start_q``,
                                       ``weight_start_q``, ``weight_pending_q``,
                                       ``weight_running_q``, ``clear_q``,
                                       ``slot_cycle_q``, ``write_cycle_q``,
                                       ``st_ticks``, ``st_updates``,
                                       ``st_commit_tick``, ``st_command_tick``,
                                       ``st_skips``, ``st_flag_skip``,
                                       ``st_update_cycles``, ``inv0_ren``,
                                       ``inv1_ren``, ``read0_valid_q``,
                                       ``read1_valid_q``, ``auto_reseed_q``,
                                       ``auto_reseed_pending_q``
lane                         clk_core  ``valid``, ``first``, ``last``, ``conj``,
                             gated     ``round`` and ``shift`` of the
                                       ``operand_``, ``part_`` and ``product_``
                                       stages, ``sum_valid``, ``sum_round``,
                                       ``sum_shift``, ``shifted_valid``,
                                       ``round_valid``
``u_sched.u_recip``          clk_core  ``stage_valid``
``u_sched.u_update_ctrl``    clk_core  ``updating``, ``reseeding``, ``count``,
                                       ``inv0_wen``, ``inv1_wen``, ``s_q``, ``p_q``
``u_sched.u_weight_ctrl``    clk_core  ``busy``, ``count``, ``wgt_wen``,
                                       ``swap_pending``, ``countdown``,
                                       ``wgt_half``, ``wgt_valid``, ``swaps``,
                                       ``late_swaps``, ``flag_q0``, ``flag_q1``
``u_beam``                   clk_core  ``start``, ``start_edge``, ``read_active``,
                                       ``read_index``, ``data_valid``,
                                       ``weight_valid``, ``multiply_valid``,
                                       ``accumulate_valid``, ``beam0_done``,
                                       ``beam1_done``, ``beam1_edge``
``u_cdc``, core side         clk_core  ``status_req_c``, ``commit_ack_c``,
                                       ``commit_pending``, ``command_ack_c``,
                                       ``command_pending``, ``command_enable``,
                                       ``command_reseed``, ``command_clear``,
                                       ``command_auto_reseed``, ``win_busy_c``, ``win_ack_c``,
                                       ``win_rd_start``, synchronizers
                                       ``u_sync_apb_rst``, ``u_sync_status_ack``,
                                       ``u_sync_commit_req``,
                                       ``u_sync_command_req``, ``u_sync_win_req``
``u_apb_rst``                pclk      ``meta``, ``rst_n``
``u_apb_regs``               pclk      ``settle_count``, ``win_wait``,
                                       ``win_start_p``, ``win_loaded``, the shadow
                                       registers (``shadow_decim_m1``,
                                       ``shadow_forget_m``, ``shadow_window_m1``,
                                       ``shadow_load_shift``, ``shadow_load_min``,
                                       ``shadow_steer0``, ``shadow_steer1``),
                                       ``irq_mask``, ``win_addr_p``,
                                       ``commit_start_p``, ``command_start_p``,
                                       ``command_enable_p``, ``command_reseed_p``,
                                       ``command_clear_p``, ``command_auto_reseed_p``
``u_cdc``, pclk side         pclk      ``status_ack_p``, ``status_live_p``,
                                       ``status_mirror_p``, ``commit_req_p``,
                                       ``command_req_p``, ``win_wait_p``,
                                       ``win_req_p``, ``win_done_p``,
                                       ``win_error_p``, synchronizers
                                       ``u_sync_core_rst``, ``u_sync_status_req``,
                                       ``u_sync_commit_ack``,
                                       ``u_sync_command_ack``, ``u_sync_win_ack``
===========================  ========  ==============================================

The four registers with a reset that ``AUTO_RESEED`` adds
(``u_apb_regs.command_auto_reseed_p``, ``u_cdc.command_auto_reseed``,
``u_sched.auto_reseed_q`` and ``u_sched.auto_reseed_pending_q``) joined the
list in release 1.2. Until then only the netlist mode of the check watched
them (scan and reset checks, section 3.5).

Registers without a reset are left out. The data paths of every unit have
none, and the other unreset registers are listed with the reason in the
following table.

===================  ======================================  ========================================
Group                Registers                               Reason
===================  ======================================  ========================================
Handshake data       ``u_cdc``: the commit and command       loaded only with a request or an answer,
                     payloads (``hold_*`` and the core's     and kept without reset by section 9.2 of
                     ``commit_*`` copy), ``hold_win_addr``,  the specification, so that a reset of
                     ``win_rd_addr``, ``status_word_c``,     one side never changes a word that the
                     ``win_word_c``, ``win_data_p``,         other side is taking
                     ``win_seq_p``
Pipeline tags        ``u_beam``: ``read_half``,              carried beside a valid or enable bit
                     ``read_weights_valid``,                 that is reset, and used only with it
                     ``sample_edge``,
                     ``data_weights_valid`` and the index
                     and edge tags of its stages;
                     ``u_cov_acc``: ``stage_element``,
                     ``read_bank1``, ``read_defined``,
                     ``write_addr``, ``cov0_raddr``,
                     ``cov1_raddr``; ``u_ingress``:
                     ``beat_user``
Job registers        rows, beams, shifts and memory          written while a job runs, and read only
                     addresses of ``u_update_ctrl``,         under busy, valid or write-enable bits
                     ``u_weight_ctrl`` and ``u_recip``, and  of that job, which are reset
                     ``inv0_raddr``, ``inv1_raddr`` of
                     ``u_sched``
===================  ======================================  ========================================

5.1 Runs and failures seen
--------------------------

``make fourstate`` on the RTL of release 1.0 passed with 1,334 ``clk_core``
and 302 ``pclk`` cycles checked. Its verdict line was::

    FOURSTATE PASSED: no unknown or wrong output in 302 pclk cycles after reset, 196 registers known

On the RTL of release 1.2, with the four ``AUTO_RESEED`` registers on the
list, the same cycles were checked and the verdict ended in ``200 registers
known``. A copy of ``lbf_sched.sv`` in which ``auto_reseed_pending_q`` keeps
its value in reset failed with ``1 of 200 registers unknown after reset``
and ``u_sched.auto_reseed_pending_q unknown after reset`` at 58.240 ns, the
release of ``rst_core_n``, with no output error. The testbench of release
1.0, run by hand on the same copy, passed with 196 registers known.

The check was also run on the bad inputs of the following table. The changed
RTL files were copies in the build folder, given to ``FOURSTATE_REPLACE``,
and the changed testbench was a copy run by hand with the same simulator
command.

===========================  =======  ==========  ==========================================
Change                       Output   Registers   First error
                             errors   unknown
===========================  =======  ==========  ==========================================
``lbf_beam.sv`` without      0        5 of 196    ``u_beam.read_active`` at 58.240 ns, the
the reset of                                      release of ``rst_core_n``, then
``read_active``                                   ``data_valid``, ``weight_valid``,
                                                  ``multiply_valid`` and
                                                  ``accumulate_valid`` one cycle apart
``lbf_apb_regs.sv``          5        1 of 196    ``u_apb_regs.win_wait`` at 64.000 ns,
without the reset of                              before the ``STATUS`` read went wrong
``win_wait``
Both resets one cycle long   8        175 of 196  stream outputs and ``u_core_rst.rst_n``
(``+core_reset_cycles=1``,                        at 0.910 ns
``+pclk_reset_cycles=1``)
Testbench expecting 197      1        0 of 196    ``196 registers sampled, expected 197``,
registers                                         counted among the output errors
===========================  =======  ==========  ==========================================

Each failing run ended with a verdict line of the form
``FOURSTATE FAILED: 0 unknown or wrong output samples, 5 of 196 registers
unknown after reset``.

Before the registers were watched, the copy without the reset of
``read_active`` passed, because the unknown valid bits reach no output.

6. Results
==========

The run times of the following table come from the bench check of ``signoff
run signoff/libourne_bf.toml -j 4 --only design,bench --out
build/signoff-tb-resets``, which builds the bench in Verilator 5.046 at
``-O1``, on a machine with other runs on it. The runs were made on the sources
of release 1.0.1, before ``AUTO_RESEED`` was added: its RTL, the testbench
with the reset sweeps of sections 2.3 to 2.6 and the cases written by
``python3 model/gen_cases.py``. The CPU time is the one that Verilator reports
at the end of each run. The earlier figures are those of the bench check at
``-j 2`` with the testbench of the setup-phase sweep.

==================================  ==========  ==========  ==============  ==============  ========
Run                                 CPU time    Earlier     Simulated time  Earlier         Result
==================================  ==========  ==========  ==============  ==============  ========
``+test=workload``                  0.84 s      0.54 s      82 us           82 us           pass
``+test=swap_edges +spacing=16``    0.12 s      0.08 s      11 us           11 us           pass
``+test=swap_edges +spacing=18``    0.11 s      0.09 s      12 us           12 us           pass
``+test=window``                    1.28 s      1.08 s      151 us          151 us          pass
``+test=window_long``               9.26 s      6.20 s      957 us          957 us          pass
``+test=reseed``                    0.49 s      0.26 s      46 us           46 us           pass
``+test=silent``                    1.35 s      0.77 s      132 us          127 us          pass
``+test=saturation``                0.10 s      0.05 s      11 us           11 us           pass
``+test=commits``                   0.32 s      0.17 s      36 us           36 us           pass
``+test=reset_core``                1.03 s      0.61 s      181 us          117 us          pass
``+test=reset_apb``                 1.64 s      0.74 s      151 us          121 us          pass
``+test=reset_both``                0.55 s      0.27 s      72 us           38 us           pass
Total                               17.1 s      10.9 s
==================================  ==========  ==========  ==============  ==============  ========

The load of the machine raised most CPU times, as ``window_long``, whose
run is unchanged, shows. The reset sweeps added 128 us of simulated time to
the three reset runs, against 1,709 us for the twelve runs before. Run three
times back to back on the loaded machine, the bench of the earlier testbench
(built by hand in ``build/tb-resets/base``) and the bench of this check took
at least 0.86, 1.09 and 0.38 s for ``reset_core``, ``reset_apb`` and
``reset_both``, against 1.55, 1.53 and 0.59 s, so the sweeps cost about
1.3 s of CPU time in all.

After the skip snapshots were added to the ``silent`` case, the bench check
of ``signoff run signoff/libourne_bf.toml -j 8 --only
design,bench,coverage,mutants``, with other runs on the machine, gave 1.40 s
of CPU time for ``silent`` and 17.4 s for the twelve runs together, against
the limit of 40 s. Its simulated time was not read.

The workload run printed ``sample_cycles`` 16, ``latency_min_cycles`` and
``latency_max_cycles`` 25, ``update_cycles`` 107 and ``lanes`` 2. In the
window read sweep, 24 of 40 offsets completed without ``PSLVERR``. In the
first ``presetn`` sweep of ``reset_apb`` every commit was taken. In the
setup-phase sweep the write at offset -2 completed after 22 wait states and
its commit of the reset values was taken, the commit at offset -1 was
dropped, and those at offsets 0 to 2 were taken, as section 2.4 expects::

    presetn at setup offset -2: COMMIT write after 22 wait states, commit taken
    presetn at setup offset -1: COMMIT write after 0 wait states, commit dropped
    presetn at setup offset 0: COMMIT write after 0 wait states, commit taken
    presetn at setup offset 1: COMMIT write after 0 wait states, commit taken
    presetn at setup offset 2: COMMIT write after 0 wait states, commit taken

The ``reset_apb`` run gave the same outcome at every offset in the team
simulator, in Verilator from random register states (seeds 1 to 3) and from
all ones, and at ``+pclk_phase_ns`` of 0, 0.45, 1.3, 2.2, 3.1 and 3.95. The
other runs were repeated in those settings only with the testbench before
the setup-phase sweep, where they passed. The netlist runs are made by the
sign-off and are not reported here.

The setup-phase check was seen to fail on a copy of ``lbf_cdc.sv`` in the
build folder whose ``commit_req_p`` has no ``presetn`` reset, so that the
request is cleared only once the ``pclk`` side sees the core in reset. The
bench was built by hand in Verilator at ``-O1`` with the copy in place of the
RTL file. At offset -1 the commit was taken, and ``reset_apb`` ended with::

    ERROR at 114050.462 ns, clk_core cycle 125468, pclk cycle 28513: presetn at setup offset -1: commit taken, expected dropped
    BENCH FAIL 1 errors

The coverage check of the same testbench (``signoff run
signoff/libourne_bf.toml -j 2 --only coverage,mutants``) reached 99.5% of
lines and 99.3% of branches. With the reset sweeps, ``signoff run
signoff/libourne_bf.toml -j 4 --only design,bench,coverage --out
build/signoff-tb-resets-cov`` reached 99.71% of lines and 99.45% of
branches. Four lines of ``lbf_lane.sv`` and three branches, two of them in
``lbf_lane.sv`` and one in ``lbf_update_ctrl.sv``, were not reached.

6.1 Reset sweeps
----------------

The outcomes of the sweeps of sections 2.3 to 2.5 in the bench check above
are given in the following table. Every offset gave the outcome that section
9.2 of the specification derives.

==========================  ==================================================
Run and sweep               Outcome
==========================  ==================================================
``reset_core``, command     ``PSLVERR`` at offsets -16 to -13, completed at
                            once from -12 to 47. ``STATUS`` read its reset
                            value after a tick at every offset
``reset_core``, status      every read 0 for k = 0 to 22. From k = 23 the
                            first read showed the count of 4, from k = 36
                            the first two, and every later read 0
``reset_apb``, command      taken after 22 wait states at offset -2, dropped
                            at -1, taken at once from 0 to 7
``reset_apb``, window read  held at offsets -2 to 4, completing after 28 to
                            34 wait states with word 0, and completed with
                            its word after 6 wait states from 5 to 9
``reset_apb``, status       first read after 8 wait states at every step,
                            equal to the count before the release at 4 steps
                            and one above it at the other 4
``reset_both``, commit      held for 22 wait states at offset -2, completed
                            at once from -1 to 7, no commit of ``N = 1``
                            after the release
``reset_both``, command     taken after 22 wait states at offset -2
                            (``STATUS`` 0x001), lost from -1 to 7
``reset_both``, window      held at offsets -2 to 4, completing after 28 to
read                        34 wait states, and completed with its word after
                            6 wait states from 5 to 9
``reset_both``, status      first read 0 after 8 wait states at every step
==========================  ==================================================

The status sweep of ``reset_apb`` found one more beat than the count before
the release where a beat was accepted between the pin's rise and the
sampling of the first status word.

The three reset runs were repeated with the bench that the check above
built. They passed in Verilator from random register states
(``+verilator+rand+reset+2`` with seeds 1 to 3) and from all ones, and in the
simulator in four states and from random two-state starts of the block
(seeds 1 to 3), with the same outcome at every offset. At ``+pclk_phase_ns``
of 0, 0.45, 1.3, 2.2, 3.1 and 3.95 they passed as well, and only outcomes
that depend on the phase of the clocks moved. The command sweep of
``reset_core`` refused the writes at offsets -16 to -14 alone at 1.3, 2.2
and 3.1 ns, its status sweep showed the count from k = 22 at 1.3, 2.2 and
3.95 ns, and its window read sweep completed 25 reads at 0.45 and 1.3 ns. No
run met a ``pclk`` edge at the same instant as the ``clk_core`` edge that R
counts from.

6.2 Sweeps on broken copies
---------------------------

Each new sweep was seen to fail on a copy of one RTL file with one change,
kept in ``build/tb-resets/broken``. The bench was built by hand with the
Verilator command of the sign-off's bench build, the copy's path in place of
the RTL file's, and ``make`` at ``-O1``. Each run was started as
``obj/bench +verilator+seed+1 +test=RUN +period_ns=0.909`` from the
project's root. The copies and the first failing line of each sweep are given
in the following table. Every failing run ended with ``BENCH FAIL``.

===========================  ==========================================  ==============================================
Sweep                        Copy and change                             First failing line of the sweep
===========================  ==========================================  ==============================================
``reset_core``, command      ``lbf_cdc.sv``, the core's command          ``rst_core_n at command offset 6, after a
                             registers (``command_pending`` and its      tick: read of 01c gave 00000001, expected
                             payload) without the core reset             00000004``
``reset_core``, status       ``lbf_cdc.sv``, one more ``pclk`` flop      ``rst_core_n status sweep 23: SAMPLES read 0
                             between ``core_alive_p`` and the mirrors,   gave 0, expected 4``
                             so the ``pclk`` side sees the core reset
                             one cycle later
``reset_apb``, command       ``lbf_cdc.sv``, ``command_req_p`` without   ``presetn at command offset -1: command taken,
                             the ``presetn`` reset                       expected dropped``
``reset_apb``, window read   ``lbf_apb_regs.sv``, ``win_loaded``         ``presetn at window read offset 5: read of 0ac
                             without the ``presetn`` reset               gave 0000002f, expected 00000000``
``reset_apb``, status        ``lbf_cdc.sv``, the core's status request   ``presetn 1 pclk cycles after the last release:
                             not dropped while the core sees             SAMPLES read 0 gave 8060 (pslverr 0), beats
                             ``presetn``                                 before the release 8069, now 8071``
``reset_both``, commit       ``lbf_cdc.sv``, ``commit_pending`` without  ``both resets at commit offset 2: mirror 074
                             the core reset                              reads 3, model 0``
``reset_both``, command      as for ``reset_core``, command              ``both resets at command offset 2: STATUS
                                                                         00000001, expected 00000004``
``reset_both``, window read  as for ``reset_apb``, window read           ``both resets at window read offset 5: read of
                                                                         0ac gave 00000001, expected 00000000``
``reset_both``, status       ``lbf_apb_regs.sv``, ``SETTLE_CYCLES`` 5    ``both resets 1 pclk cycles after presetn rose:
                             in place of 6                               first SAMPLES 0 pslverr 0 after 7 wait
                                                                         states``
===========================  ==========================================  ==============================================

The copy with the later view of the core reset also failed the command
sweep of ``reset_core`` at offsets -16 to -13, where the write completed
instead of ending with ``PSLVERR``. Its mirrors dropped the first status word
after ``presetn``, because they are held at their reset values one cycle
longer, so the status sweep failed on a read of 0 where 4 was due. The copy
whose status request survives ``presetn`` gave a word from before the reset
at offsets 1, 2, 7 and 8. The copy with the shorter settling time also
failed the status sweep of ``reset_apb`` (``first read after 7 wait
states``).

6.3 Release 1.3.1
-----------------

The testbench of release 1.3.1 was built by hand with the Verilator command
of the sign-off's bench build (Verilator 5.046, ``make`` at ``-O1``), from
the RTL of release 1.3 and the testbench of commit ef1514c, with the
kit's clock-gate model from ``tb/cells/icg_model.sv``. Each run was started
as ``bench +verilator+seed+1 +test=RUN +period_ns=0.909`` from the
project's root, two at a time, on a machine with a load of about 15 from
other jobs. All twelve runs ended with ``BENCH PASS``. The run times are
given in the following table, from two passes of the new testbench and
one pass of the testbench of release 1.3 between them, built in the same
way.

==================================  ==========  ==========  ==========  ==============  ==============
Run                                 CPU time    Second      Release     Simulated time  Release 1.3
                                                pass        1.3
==================================  ==========  ==========  ==========  ==============  ==============
``+test=workload``                  0.81 s      0.82 s      0.84 s      82 us           82 us
``+test=swap_edges +spacing=16``    0.08 s      0.11 s      0.09 s      11 us           11 us
``+test=swap_edges +spacing=18``    0.09 s      0.11 s      0.10 s      12 us           12 us
``+test=window``                    0.74 s      1.05 s      0.80 s      151 us          151 us
``+test=window_long``               6.17 s      6.35 s      7.10 s      957 us          957 us
``+test=reseed``                    1.44 s      1.70 s      1.30 s      205 us          205 us
``+test=silent``                    0.93 s      1.54 s      0.89 s      154 us          154 us
``+test=saturation``                0.05 s      0.05 s      0.05 s      11 us           11 us
``+test=commits``                   0.68 s      0.52 s      0.17 s      90 us           36 us
``+test=reset_core``                1.19 s      1.48 s      0.90 s      200 us          200 us
``+test=reset_apb``                 0.98 s      1.62 s      0.89 s      175 us          162 us
``+test=reset_both``                0.74 s      0.82 s      0.43 s      78 us           78 us
Total                               13.9 s      16.2 s      13.6 s      2,126 us        2,059 us
==================================  ==========  ==========  ==========  ==============  ==============

The handshake sweep adds 54 us of simulated time to ``commits`` and the
changed presetn sweeps add 13 us to ``reset_apb``. The CPU times move with
the load by more than the new checks add, as the unchanged runs show.

The ``commits`` and ``reset_apb`` runs also passed from random register
states (``+verilator+rand+reset+2`` with ``+verilator+seed+`` 1, 2 and 3),
with the same outcomes.

In the handshake sweep at the ``commits`` run's ``pclk`` phase of
1.790 ns, every write on a busy channel completed after 5 wait states and
every other write at once, and every probe gave the beams of the set in
flight. The commit requests and the command requests each met all eight
phases::

    handshake sweep: commit requests met 8 of 8 clk_core phases, command requests 8

In ``reset_apb`` the setup-phase sweep gave the outcomes of section 2.4,
with the beams of the committed set where it was taken and zero beams at
offsets -2 and -1, and the command sweep took every field whole at every
offset but -1, where it dropped the command::

    presetn at setup offset -2: COMMIT write after 22 wait states, commit taken, 0 beams off
    presetn at setup offset -1: COMMIT write after 0 wait states, commit dropped, 0 beams off
    presetn at setup offset 0: COMMIT write after 0 wait states, commit taken, 0 beams off
    presetn at command offset -2: CONTROL write of 00000003 after 22 wait states, command taken
    presetn at command offset -1: CONTROL write of 0000000c after 0 wait states, command dropped
    presetn at command offset 0: CONTROL write of 00000003 after 0 wait states, command taken

No run on the RTL showed a mix of old and new fields in what the core took.

6.4 New checks on broken copies
-------------------------------

Each new check was seen to fail on a copy of ``lbf_cdc.sv`` or
``lbf_apb_regs.sv`` in the build folder with one change, or with a clock
outside the specification. The changes were made in one copy of each file,
where ``+broken=N`` selects one change. The bench was built as in section
6.3 with the copies in place of the RTL files, and each run was started with
``+error_limit=100000``, so that the run reached the new checks. The
copies and the first failing line of each check are given in the following
table. Every failing run ended with ``BENCH FAIL``.

=======================  ============================================  ==================================================
Check                    Copy and change                               First failing line of the check
=======================  ============================================  ==================================================
handshake, beams         ``lbf_cdc.sv``, ``LOAD_MIN`` and the          ``commit handshake step 0, CONFIG behind COMMIT:
                         steering held from the shadows in every       33 of 64 beams differ from those of set 0 (17
                         cycle and copied by the core until the        from set 1)``. The ``commits`` case and the commit
                         tick, ``CONFIG`` as in the RTL                probe pass on this copy
handshake, mirrors       ``lbf_cdc.sv``, every payload register        at commit step 0, ``mirror 068 reads 3, model
                         held from the shadows in every cycle and      4``, then 33 of 64 beams differ from those of
                         copied by the core until the tick             set 0 and none from set 1
handshake, wait states   ``lbf_cdc.sv``, ``commit_busy_p`` high        ``commit handshake step 0, CONFIG behind COMMIT:
                         only with the start pulse                     the write took 0 wait states, expected 1 to 24``
handshake, readback      ``lbf_apb_regs.sv``, a write that waited      ``commit handshake step 0, CONFIG behind COMMIT:
                         completes without storing its data            read of 004 gave 0001040f, expected 00020517``
handshake, two commands  ``lbf_cdc.sv``, a second command before the   ``command handshake step 0, CONTROL behind
                         tick replaces the first one's reseed and      CONTROL: STATUS 00000004, expected 00000005 in
                         clear                                         the bits 00000f85``
handshake, references    ``lbf_cdc.sv``, the core's ``LOAD_MIN``       ``handshake reference 2 gives the beams of set 0,
                         tied to 0x10000                               so the probe cannot tell them apart``
handshake, phases        the RTL, ``+period_ns=1.0``                   ``handshake sweep: requests met 1 and 1 clk_core
                                                                       phases, expected 5 or more``
``presetn``, setup       ``lbf_cdc.sv``, as the first row              at setup offset 0, 33 of 64 beams differ from
                                                                       those of set 0
``presetn``, command     ``lbf_cdc.sv``, ``hold_reseed`` loaded from   at command offset -2, ``STATUS 00000084``
                         ``command_clear_p``                           where ``00000085`` is expected
=======================  ============================================  ==================================================

The copy with every payload register following the shadows also failed
the ``commits`` case, its first error an output beat, and in ``reset_apb``
it dropped the commits at setup offsets 0 to 2, because under ``presetn``
the core then copies the reset values. The copy that ignores ``LOAD_MIN``
and the copy that loses a held write also failed the ``commits`` case. The
copy with ``hold_reseed`` from ``command_clear_p`` failed the command sweep
at every offset but -1, with ``STATUS 00000801, expected 00000800`` at the odd
ones, where the reseed followed ``CLEAR``.

6.5 Status channel without one reset
------------------------------------

The status channel of ``lbf_cdc.sv`` resets six registers and
synchronizers of its own. On the ``clk_core`` side these are
``u_sync_status_ack`` and ``status_req_c``, both on the core reset. On the
``pclk`` side they are ``u_sync_status_req``, ``status_ack_p``,
``status_live_p`` and ``status_mirror_p``, all on ``presetn``. The word
register ``status_word_c`` has no reset. Two more synchronizers are read by
the status channel alone: ``u_sync_apb_rst`` (the core's view of
``presetn``) and ``u_sync_core_rst`` (the ``pclk`` view of the core reset).

A copy of ``lbf_cdc.sv`` was made for each of these resets with that one
reset removed. A synchronizer lost its reset as a whole (its ``rst_n`` tied
high), and for the two status synchronizers each flop was also removed
alone. The copies are written by ``formal/status_reset_copies.py``, and
``formal/status_reset_bench.sh`` built the bench in Verilator at ``-O1`` as
the sign-off does, with the copy in place of the RTL file. Each run was
started as ``bench +verilator+seed+1 +test=RUN +period_ns=0.909`` from the
project root.

The edges named below are those of section 9.2 of the specification. P is
the first rising ``pclk`` edge at which the ``pclk`` flops see ``presetn``
asserted, and E the first at which they see it released. C is the first
rising ``clk_core`` edge at which the core flops see the core reset, and R
the edge at which the ``pclk`` side sees it. The arguments hold for any
order and overlap of the two resets, since each needs only a few cycles of
the 64 ``clk_core`` and 16 ``pclk`` cycles of the minimum lengths.

The six copies of the test plan are covered as the following table shows.
The last column gives the outcome of ``reset_core``, ``reset_apb`` and
``reset_both`` with the first-word sweep of section 2.4 in ``reset_apb``.
Before the sweep was added, all six passed all three runs. The test plan of
release 1.3 gave one of the earlier copies as failing ``reset_core`` or
``reset_apb``. Those copies were not kept, so the difference from the
rebuilt ones can't be traced.

==================  ===========================  ==================================================  =======================================
Copy                Register and removed reset   Covering reset, or the run that fails on it         Reset runs
==================  ===========================  ==================================================  =======================================
``ack_sync``        ``u_sync_status_ack``        The core reset clears ``status_req_c`` at C, so     pass, pass, pass
                    (both flops), core reset     ``status_req_p`` is 0 from the second ``pclk``
                                                 edge after C and ``status_ack_p`` from the
                                                 third. The synchronizer holds 0 at most 3
                                                 ``pclk`` and 2 ``clk_core`` cycles after C
                                                 (about 16 ``clk_core`` cycles) and keeps it to
                                                 the release. Until then its only readers,
                                                 ``status_send_c`` and the clear of
                                                 ``status_req_c``, are held, the first by
                                                 ``apb_alive_c``, which the core reset clears in
                                                 ``u_sync_apb_rst`` from C to the third edge after
                                                 the release, and the second by the core reset
``req_core``        ``status_req_c``, core       The ``apb_alive_c`` term clears it from C + 1,      pass, pass, pass
                    reset                        because the core reset clears ``u_sync_apb_rst``
                                                 at C. At C itself the copy can raise or hold the
                                                 request for one ``clk_core`` cycle. ``pclk``
                                                 samples that request no earlier than the edge at
                                                 which ``u_sync_core_rst`` samples the core reset,
                                                 so its word could land two edges later, at R or
                                                 after, where ``core_alive_p`` is 0 and clears
                                                 the mirrors first. Its acknowledge meets the
                                                 core's synchronizer in reset, and request and
                                                 acknowledge are 0 again long before the release
``req_sync``        ``u_sync_status_req``        The core clears ``status_req_c`` through            pass, pass, pass
                    (both flops), ``presetn``    ``apb_alive_c`` at its third edge after
                                                 ``presetn`` is asserted, 2.73 ns, which is before
                                                 P. The request stays 0 until the core sees the
                                                 release, so the synchronizer samples 0 from P
                                                 and holds 0 from P + 1 to E. Its output differs
                                                 only in the cycle after P, where its readers
                                                 (``status_ack_p`` and ``status_arrive_p``) are
                                                 held by ``presetn``
``ack_pclk``        ``status_ack_p``,            Not covered. It keeps its value through             pass, **fail**, pass
                    ``presetn``                  ``presetn`` and falls only at E. Where it was
                                                 high when ``presetn`` acted, the core sends
                                                 nothing after it sees the release until that
                                                 fall has passed ``u_sync_status_ack``, so the
                                                 first word is sampled 4 or 5 ``clk_core`` cycles
                                                 late. ``reset_apb``, first-word sweep, steps 3 to
                                                 5: ``presetn first word 3: SAMPLES read 8415,
                                                 expected 8414, so the word was sampled after
                                                 cycle 165654``
``live``            ``status_live_p``,           Not covered while ``presetn`` is asserted, when     pass, pass, pass
                    ``presetn``                  it keeps its value. ``presetn`` clears
                                                 ``u_sync_core_rst``, so ``core_alive_p`` is 0 at
                                                 E and clears the register there. Up to E every
                                                 reader of ``core_in_reset_p`` is held. The
                                                 commit, command and window request flops are in
                                                 reset, and at E their start inputs are 0. The
                                                 busy outputs are 0 because their requests and
                                                 acknowledges are reset, and the register file
                                                 decodes nothing until it has settled. No pin
                                                 can differ
``mirror``          ``status_mirror_p``,         As for ``live``. It is cleared to its reset value   pass, pass, pass
                    ``presetn``                  at E by ``core_alive_p``. Its readers are the
                                                 register file, which decodes nothing until it
                                                 has settled, and ``irq``, whose mask
                                                 ``presetn`` clears to 0
==================  ===========================  ==================================================  =======================================

The results of the further copies are given in the following table.

===================  ===========================================  =======================================
Copy                 Register and removed reset                   Reset runs
===================  ===========================================  =======================================
``ack_sync_meta``    ``u_sync_status_ack.meta``, core reset       pass, pass, pass
``ack_sync_q``       ``u_sync_status_ack.q``, core reset          pass, pass, pass
``req_sync_meta``    ``u_sync_status_req.meta``, ``presetn``      pass, pass, pass
``req_sync_q``       ``u_sync_status_req.q``, ``presetn``         pass, pass, pass
``core_view``        ``u_sync_core_rst``, ``presetn``             pass, pass, pass
``apb_view``         ``u_sync_apb_rst``, core reset               **fail**, pass, pass. ``reset_core``,
                                                                  status sweep: ``rst_core_n status
                                                                  sweep 36: SAMPLES read 1 gave 0,
                                                                  expected 4``
===================  ===========================================  =======================================

The single flops of the two status synchronizers are covered as their
synchronizer as a whole. ``u_sync_core_rst`` is read only by
``status_live_p`` and ``status_mirror_p``, which ``presetn`` holds up to E.
At E and E + 1 the copy can already show the core running where the RTL
shows it in reset, but no word can arrive before E + 2, because
``status_req_p`` is reset up to E, and from E + 2 both hold the same
samples of the core reset. Without its reset,
``u_sync_apb_rst`` lets the core load ``status_word_c`` in every cycle of
a core reset, so a word still in flight when the reset acts is overwritten
with the reset counts before it lands. The status sweep of ``reset_core``
catches this at steps 36 to 40, where a read decoded before R must show the
count from before the reset. These six copies were run only with the
testbench that carries the first-word sweep.

6.6 Formal comparison of the status copies
------------------------------------------

``formal/status_reset_proof.py`` compares ``lbf_cdc`` and ``lbf_apb_regs``
with the same pair built on a copy, by SymbiYosys with both clocks and both
resets free. ``clk_core`` rises at every second step and ``pclk`` after 4
or 5 ``clk_core`` edges, at any phase. Each synchronized reset changes
only at an edge of its own clock and is seen low for at least 20
``clk_core`` or 5 ``pclk`` edges, shorter than the minimum lengths, so every
order and overlap that the specification allows is included. After both
resets have been released once, the outputs of the register file and the
core outputs cleared by reset must agree in every step. The data inputs
repeat one nibble, so only the low nibble of ``apb_prdata`` is compared,
and the payloads, which have no reset, are left out.

The results are given in the following table, with resets of at least 20
and 5 edges.

===============  ===========  ==========  ==========================================
Copy             Engine       Budget      Outcome
===============  ===========  ==========  ==========================================
``ack_pclk``     abc bmc3     360 s       difference at step 89, after 118 s
``live``         abc pdr      480 s       not decided
``mirror``       abc pdr      480 s       not decided
``req_sync``     abc pdr      480 s       not decided
``live``         abc bmc3     360 s       no difference up to step 90
``mirror``       abc bmc3     360 s       no difference up to step 90
``req_sync``     abc bmc3     360 s       no difference up to step 91
``ack_sync``     abc bmc3     360 s       no difference up to step 91
``req_core``     abc bmc3     360 s       no difference up to step 91
===============  ===========  ==========  ==========================================

The check passes only on a proof, so it has passed for no copy. It is not
run by CI or by ``make signoff``.

7. Known limits
===============

The testbench and the four-state check do not cover the points of the
following table.

======================================  ======================================
Point                                   Reason
======================================  ======================================
``scan_out``                            not checked, because the netlist has
                                        its chains stitched and the same runs
                                        repeat on it
Beams of the testbench's own beats      zero data or a core without weights
                                        is used, so the values are zero
``UPDATES``, ``SKIPS``, ``SWAPS``,      checked only where a case reads them
``LATE_SWAPS``, sticky flags
Mirror age                              checked only for ``SAMPLES`` after
                                        each ``presetn`` in traffic
``irq`` while samples arrive            only its low level with
                                        ``IRQ_MASK`` 0
Payload of a commit under ``presetn``   the setup-phase sweep observes D, N,
                                        ``LOAD_MIN`` and the steering
                                        vectors. The first ``presetn``
                                        sweep still observes D and N only,
                                        and ``LOAD_SHIFT`` is observed by
                                        neither
Payload of a command under ``presetn``  every field is observed under
                                        ``presetn``. ``CLEAR`` is not
                                        observed under ``rst_core_n`` or
                                        both resets
Writes during a handshake               the writes of section 2.7 land one
                                        cycle after the request rises, at
                                        the earliest decode edge, and
                                        ``LOAD_SHIFT`` is not observed
``presetn`` more than two cycles        not swept, because the ``pclk`` side
before a ``COMMIT`` or ``CONTROL``      is then in reset at the setup phase,
setup phase                             and the write is held as at offset -2
A commit held through both resets       not seen, because it commits the
                                        reset values to a core that already
                                        runs them
Window read under ``rst_core_n``        the sweep checks that the outcome is
                                        consistent and changes once, not the
                                        offset at which it changes
Status transfer before its request      not run under ``presetn`` or both
under ``presetn``                       resets, because the first request
                                        after a release rises before the pin
                                        can fall again (section 2.6)
Status under both resets                each reset of the status channel
                                        was removed in a copy of
                                        ``lbf_cdc.sv`` (section 6.5). The
                                        copy without the ``presetn`` reset
                                        of ``status_ack_p`` fails the
                                        first-word sweep of ``reset_apb``.
                                        The other five pass every run,
                                        because another reset, or the same
                                        reset on another path, clears the
                                        register or holds every reader of
                                        it, as section 6.5 argues from the
                                        RTL. The argument is not proved: a
                                        bounded comparison (section 6.6)
                                        found no difference in 89 to 91
                                        steps, and pdr did not decide
Response of a ``COMMIT`` write under    not checked in the commit sweep, where
``rst_core_n``                          R always comes after the write's
                                        decode edge. The command sweep runs
                                        the same rule on both sides of R
A lost reset on a register that is      not seen by the four-state check,
loaded in every cycle                   because such a register (for example
                                        ``m_axis_tvalid``) is known before its
                                        reset releases
A beat dropped while a ``CLEAR`` takes  the model clears ``DROPS`` at the
effect                                  tick's beat, and no run places a drop
                                        there
======================================  ======================================

8. Automatic reseed checks
==========================

With ``AUTO_RESEED`` (``CONTROL`` bit 3) set, an update skipped for
``d < 2^11`` makes a reseed pending for step 2 of the next slot, and
``STATUS`` bit 11 mirrors the core's active setting (specification, section
5.5). The testbench checks this in five of the twelve runs of section 2.
Each of them first plays its base part, the run as section 2 gives it, in
which bit 3 is never set, and then the checks of this section. Their three
cases are kept in ``tests/cases`` with the others. The testbench reads that
folder by default, because sign-off runs the bench from the project root,
and ``+cases=DIR`` names another folder. ``+error_limit=N`` sets the error
count at which a run stops, 20 by default, and was used only for the runs on
wrong designs of section 8.4.

The checks were written for release 1.1, which kept them as a testbench patch
and ran them on a patched copy of the sources in ``build/eco1/src``. Every run
of sections 8.3 and 8.4 was made with the testbench and cases of that copy, on
its RTL or on the wrong designs of section 8.4. The copy's ``rtl/``, ``tb/``,
``model/`` and ``tests/cases`` equal the sources of release 1.2, except that
its testbench read its cases from ``build/eco1/src/tests/cases`` by default
(``runs/fold_diff.txt``). Since that comparison the case generator has moved
into ``model/``, and the header line of the cases' ``README.txt`` files has
changed with it.

8.1 Cases
---------

The cases of the following table are written into ``tests/cases`` by
``python3 model/gen_auto_reseed_cases.py`` from the reference model. Each
``README.txt`` starts with a line that names the generator, which
``model/tests/test_cases.py`` checks. ``--check`` compares the committed
files with a fresh generation and fails on any difference. The cycle count
is taken as in the case file format, at a spacing of 16 with 600 cycles for
each op group.

=============  =====  ===  =======  ===========  ===============================================
Case           Beats  Ops  Outputs  Cycles       Contents
=============  =====  ===  =======  ===========  ===============================================
auto_skip      1104   79   1104     22,464       the skip snapshots with ``AUTO_RESEED`` set, the
                                                 two-source scene between the ticks and an edge
                                                 after every second tick. Skip before any window
                                                 has closed, the snapshot that skipped played
                                                 again in the consuming slot and in the first
                                                 update after it, a second skip with
                                                 ``UPDATE_SKIPPED`` set and ``IRQ_MASK`` bit 0 at
                                                 1, and a third skip in whose slot the first
                                                 window closes, at ``LOAD_SHIFT`` 8
auto_requests  2576   158  2576     83,800       the skip snapshots at ``LOAD_SHIFT`` 31, so that
                                                 every reseed loads ``LOAD_MIN`` and the next pass
                                                 skips again, with a request in each consuming
                                                 slot: ``RESEED``, ``CLEAR``, a pause of 30,000
                                                 cycles with a command in it, ``ENABLE`` 0, a
                                                 commit of ``LOAD_MIN`` 0x20000 and ``LOAD_SHIFT``
                                                 2, ``AUTO_RESEED`` 0, and ``AUTO_RESEED`` set
                                                 after the skip's tick by the second of two
                                                 commands. Last, a ``CLEAR`` in the skip's own
                                                 slot, which acts before the skip
auto_loop      576    32   576      11,016       two passes of the skip snapshots at
                                                 ``LOAD_SHIFT`` 31, zero samples between the
                                                 ticks and no edge, the second pass started by
                                                 the automatic reseed
=============  =====  ===  =======  ===========  ===============================================

Each case is played from both resets together, so that the block starts as
the model's does. A pass of ``auto_loop`` is a tick of zero, which takes a
pending reseed, and the 17 snapshots, of which the last is skipped. It makes
16 updates and one skip. The testbench also plays these beats on its own
around resets and commands, with the expected counts taken from the rules of
section 5.5 of the specification: 16 updates and a skip for each pass, no
update in a slot that reseeds, and a reseed only where the setting was active
at the skip. The weights never become valid there, so the beams are zero. In
``auto_skip`` the weight job of the first skip's own slot and that of the
second skip's consuming slot reach the beams, and the third reseed takes the
trace of the window closed in its skip's slot (``T`` = 29,188,388, a load of
114,017 against ``LOAD_MIN`` 65,536).

On the release 1.2 sources at commit ``8789a96``, ``--check`` passed
(``CASES MATCH: 3 cases``), and a fresh generation into another folder
printed the counts of the table above and equalled ``tests/cases`` file for
file.

8.2 Checks
----------

The checks are listed in the following table. Each run plays its base part
first.

==============================  ===========  ======================================================
Check                           Run          Content
==============================  ===========  ======================================================
case ``auto_skip``              silent       beams and register reads against the model
case ``auto_requests``          reseed       beams and register reads against the model, one row
                                             of the table of section 5.5 of the specification
                                             after another
command sweep                   reseed       ``CLEAR`` with ``ENABLE`` and ``AUTO_RESEED`` written
                                             at offsets of -28, -24 and so on ``clk_core`` cycles
                                             from the beat of the tick after a skip, until two
                                             writes act one tick late. Where ``COMMAND_TICK``
                                             names the consuming tick, ``SKIPS`` reads 0 and
                                             ``STATUS`` 0x805 before the next tick. Otherwise the
                                             skip still shows (``STATUS`` 0x815). The reseed
                                             happens in both, and the next pass ends with one skip
setting sweep                   reseed       ``AUTO_RESEED`` set at the same offsets from the beat
                                             of the skip's own tick, with the setting off before.
                                             Where ``COMMAND_TICK`` names the skip's tick the next
                                             tick reseeds, and otherwise it runs an update
bound ``reseeds_apart``         silent,      while each case streams, ``SKIPS`` and ``UPDATES``
                                reseed,      are polled several times a tick period, and with
                                reset_core   ``AUTO_RESEED`` on ``SKIPS`` must never rise twice
                                             without ``UPDATES`` rising in between. The case fails
                                             unless the bound was checked at 2 (``auto_skip``), 3
                                             (``auto_requests``) or 1 (``auto_loop``) skips or more
case ``auto_loop``              reset_core   register reads against the model
``rst_core_n``, reseed pending  reset_core   ``STATUS`` 0x004 and ``CONTROL`` 0x009 after the
                                             reset, no reseed in the next two ticks, and
                                             ``STATUS`` 0x805 after ``CONTROL`` is written again
release probe                   reset_core   the procedure of section 4.8 of the interface
                                             document, first with its write while the ``pclk``
                                             side sees the core in reset, which must end with
                                             ``PSLVERR`` and leave ``CONTROL`` at 0x001. Then
                                             ``CONTROL`` reads 0x009, ``STATUS`` 0x804 after a
                                             tick, and after the write of step 4 a skip is not
                                             followed by a reseed
``presetn``, reseed pending     reset_apb    ``STATUS`` 0x815 and ``CONTROL`` 0x001 after the
                                             reset, the reseed at the next tick with
                                             ``UPDATE_CYC`` unchanged, and a second skip that
                                             reseeds with no ``CONTROL`` write
both resets, reseed pending     reset_both   ``CONTROL`` 0x001, ``STATUS`` 0x004 and no reseed in
                                             the next two ticks. Then ``CONTROL`` written with
                                             ones outside its fields reads 0x009
==============================  ===========  ======================================================

For each finding of the review of ``AUTO_RESEED``, the last column of the
design review, section 4, names the run and check that address it.

8.3 Results
-----------

In run release-1.2 (``make signoff`` on the sources of release 1.2) the
bench check passed all twelve runs (16 of 16 items) with the figures of
section 2.1, the coverage check gave 99.71% of lines (1,395 of 1,399) and
99.46% of branches (549 of 552), with the same four lines and three
branches uncovered as on the copy, and the mutation check caught 29 of 30
mutants and 19 of 20 control mutants. Its draw is the draw of release 1.1
and holds no mutant on the lines that ``AUTO_RESEED`` adds.

The runs of this section were made for release 1.1 on its patched copy.
``signoff run build/eco1/libourne_bf_eco1.toml --only design,bench -j 4 --out
build/eco1-bench-tb``, on the copy made by that release's ``make
eco1-source`` with the RTL, model and testbench patches, passed the design
check (14 of 14 items) and the bench check (16 of 16 items), with ``BENCH
PASS`` in all twelve runs. It printed the figures of section 2.1 unchanged:
``sample_cycles`` 16, ``latency_min_cycles`` and ``latency_max_cycles`` 25,
``update_cycles`` 107 and ``lanes`` 2. The machine carried other runs. The
run times are given in the following table, with the simulated time of each
base part from the bench check of section 6, which ran the same base parts.

==================================  ==========  ==============  ==============
Run                                 CPU time    Simulated time  Base part
==================================  ==========  ==============  ==============
``+test=workload``                  0.51 s      82 us           82 us
``+test=swap_edges +spacing=16``    0.06 s      11 us           11 us
``+test=swap_edges +spacing=18``    0.06 s      12 us           12 us
``+test=window``                    0.65 s      151 us          151 us
``+test=window_long``               5.91 s      957 us          957 us
``+test=reseed``                    1.06 s      205 us          46 us
``+test=silent``                    0.91 s      154 us          132 us
``+test=saturation``                0.05 s      11 us           11 us
``+test=commits``                   0.18 s      36 us           36 us
``+test=reset_core``                0.93 s      200 us          181 us
``+test=reset_apb``                 0.89 s      162 us          151 us
``+test=reset_both``                0.42 s      78 us           72 us
Total                               11.6 s      2,059 us        1,842 us
==================================  ==========  ==============  ==============

The checks of this section added 217 us of simulated time, 12% of the base
parts' 1,842 us, and the five runs that carry them took 4.2 s of the 11.6 s
of CPU time. An earlier bench check of the same testbench, made before the
last part of ``auto_requests`` was added and with more load on the machine,
gave 18.1 s in all, so these CPU times move with the load by more than the
checks add.

The sweeps gave the outcomes of the following table in the bench check. The
offset of the boundary depends on the phase of the clocks at each step.

=============  ===================================  ===================================
Sweep          Acted at the named tick              Acted one tick later
=============  ===================================  ===================================
command        offsets -28 to -12 (5 writes),       offsets -8 and -4
               ``CLEAR`` in the consuming slot
setting        offsets -28 to -12 (5 writes), the   offsets -8 and -4, no reseed and an
               skip reseeded at the next tick       update at the next tick
=============  ===================================  ===================================

The release probe found ``CORE_RESET`` clear at the third ``STATUS`` read
after the release of the core reset that refused its first write.

The coverage check of the same copy (``signoff run
build/eco1/libourne_bf_eco1.toml --only design,bench,coverage -j 4 --out
build/eco1-bench-cov``) passed with 99.71% of lines (1,395 of 1,399) and
99.46% of branches (549 of 552). The points not reached are those of release
1.0.1 in section 6: four lines of ``lbf_lane.sv`` and three branches, two in
``lbf_lane.sv`` and one in ``lbf_update_ctrl.sv``. Every line and branch that
``AUTO_RESEED`` adds to the RTL was reached.

The five runs that carry the checks passed again in Verilator with the bench
built by hand from the copy, from random register states
(``+verilator+rand+reset+2`` with ``+verilator+seed+`` 1, 2 and 3), with the
same sweep outcomes at every seed. They passed in the simulator as well, with
the same sweep outcomes.

8.4 Checks seen failing
-----------------------

For release 1.1, each check was seen to fail on the RTL of release 1.0.1,
which has no ``AUTO_RESEED``, or on a copy of the patched RTL with one
change, kept in ``build/eco1-tb-work``. The bench was built by hand with
Verilator at ``-O1`` from the copy's testbench and the RTL in question, and
each run was started as ``bench +verilator+seed+1 +test=RUN
+error_limit=100000 +period_ns=0.909`` from the project root, so that every
check of the run was reached. The RTL of release 1.0.1 failed all five runs
and passed the other seven. Its first failing line of each check is given in
the following table.

==============================  ===========  ============================================================
Check                           Run          First failing line on the RTL of release 1.0.1
==============================  ===========  ============================================================
case ``auto_skip``              silent       ``case auto_skip op 21: read of 014 gave 00000001 pslverr
                                             0, expected 00000009``, then 190 output beats
bound ``reseeds_apart``         silent       ``AUTO_RESEED bound: SKIPS rose from 1 to 2 with UPDATES
                                             17, and 17 at the skip before``
case ``auto_requests``          reseed       ``case auto_requests op 25: read of 01c gave 0000001f
                                             pslverr 0, expected 0000081f``
command sweep                   reseed       ``CLEAR at offset -28 from the tick after a skip: read of
                                             06c gave 00000012, expected 00000011``
setting sweep                   reseed       ``AUTO_RESEED set at offset -28 from the skip's tick, next
                                             tick: read of 06c gave 00000012, expected 00000011``
case ``auto_loop``              reset_core   ``case auto_loop op 4: read of 014 gave 00000001 pslverr
                                             0, expected 00000009``
``rst_core_n``, reseed pending  reset_core   ``rst_core_n with a reseed pending: read of 014 gave
                                             00000001, expected 00000009``
release probe                   reset_core   ``release probe: CONTROL reads 00000001, expected
                                             00000009``
``presetn``, reseed pending     reset_apb    ``presetn with a reseed pending: read of 01c gave
                                             00000015, expected 00000815``
both resets, reseed pending     reset_both   ``CONTROL written with ones outside its fields: read of
                                             014 gave 00000001, expected 00000009``
==============================  ===========  ============================================================

On the RTL of release 1.0.1 the core reset and both resets find no reseed
pending, so those checks fail there only on ``CONTROL`` bit 3. The copies of
the following table, each with one change to ``lbf_sched.sv`` or
``lbf_apb_regs.sv`` of the copy, fail the checks on the pending reseed and the
setting themselves. Every failing run ended with ``BENCH FAIL``.

===========================  =============================================  =============================================
Copy                         Change                                         Failing checks, with a first failing line
===========================  =============================================  =============================================
``pending_kept``             the pending reseed not cleared at the tick     ``auto_skip``, ``auto_requests``,
                                                                            ``auto_loop``, both sweeps and ``presetn``:
                                                                            ``case auto_skip op 33: read of 06c gave
                                                                            00000011 pslverr 0, expected 00000012``
``pending_unreset``          the pending reseed without the core reset      ``rst_core_n`` and both resets: ``two ticks
                                                                            after rst_core_n with a reseed pending: read
                                                                            of 06c gave 00000001, expected 00000000``
``setting_unreset``          the core's ``AUTO_RESEED`` without the core    ``rst_core_n`` and both resets: ``rst_core_n
                             reset                                          with a reseed pending: read of 01c gave
                                                                            00000804, expected 00000004``
``status_from_control``      ``STATUS`` bit 11 from the ``CONTROL``         ``rst_core_n``, ``presetn`` and the setting
                             register of the ``pclk`` side                  sweep: ``presetn with a reseed pending: read
                                                                            of 01c gave 00000015, expected 00000815``
``clear_cancels``            a ``CLEAR`` in the consuming slot cancels      ``auto_requests`` and the command sweep:
                             the reseed                                     ``CLEAR at offset -28 from the tick after a
                                                                            skip: read of 06c gave 00000012, expected
                                                                            00000011``
``setting_off_cancels``      ``AUTO_RESEED`` 0 in the consuming slot        ``auto_requests``: ``case auto_requests op
                             cancels the reseed                             110: read of 06c gave 0000006b pslverr 0,
                                                                            expected 0000006a``
``disable_blocks``           ``ENABLE`` 0 in the consuming slot cancels     ``auto_requests``: ``case auto_requests op
                             the reseed                                     76: read of 06c gave 00000054 pslverr 0,
                                                                            expected 00000055``
``staged_setting``           the skip judged by a command that has          the setting sweep: ``AUTO_RESEED set at
                             arrived but not taken effect                   offset -8 from the skip's tick, next tick:
                                                                            read of 06c gave 00000066, expected
                                                                            00000067``
===========================  =============================================  =============================================

``pending_kept`` reseeds at every tick after the first skip, so no further
skip comes and the cases also failed for too few checks of the bound
(``the AUTO_RESEED bound was checked at 0 skips, expected 2 or more``).

In release 1.1 the generator, then kept with the patches, was seen to fail
on a copy of its cases with one digit of ``auto_skip/ops.hex`` changed (``FAILED: committed cases differ from the
model: .../auto_skip/ops.hex``, exit 1) and on the model of release 1.0.1,
which has no ``AUTO_RESEED`` (exit 1). The generator of release 1.2 reads the
model in ``model/`` and has no such model check. At commit ``8789a96`` its
``--check`` failed in the same way, with exit 1, on a copy of ``tests/cases``
in which the last digit of line 5 of ``auto_skip/ops.hex`` was changed.

8.5 Known limits
----------------

The checks of this section do not cover the points of the following table.

==================================  ==========================================
Point                               Reason
==================================  ==========================================
Reseed content in the passes        the passes keep the weights invalid, so
                                    around resets and timed commands only
                                    counts and ``STATUS`` are seen. The cases
                                    check the content through the beams
Setting between tick and skip       ``AUTO_RESEED`` arriving between the
                                    skip's tick and the skip itself is
                                    reached only where the boundary of the
                                    setting sweep falls, at offsets -8 and -4
                                    in the bench check
Weak window in the skip's slot      not run in the bench, because its load is
                                    ``LOAD_MIN`` either way. A model test of
                                    ``AUTO_RESEED`` checks it at
                                    ``LOAD_SHIFT`` 0 and 8
Resets at each offset from a skip   not swept. The resets fall with the
                                    stream stopped and a reseed pending
Mutants in the new logic            the sign-off mutation check of release
                                    1.1's ECO configuration (run
                                    release-1.1) drew the mutants of release
                                    1.0.1 at their new lines, with one
                                    exchanged for a mutant of the changed
                                    ``STATUS`` read (caught), and none in
                                    the new slot rule of ``u_sched``. Its
                                    gate-level runs of the patched bench
                                    passed
==================================  ==========================================

9. The 1.25 GHz grade
=====================

Release 1.4 runs the same block at a ``clk_core`` period of 0.800 ns beside
0.909 ns. The RTL keeps every latency and the schedule, so the testbench and
its cases are unchanged, and the grade is verified by running them at both
periods. At 0.800 ns a ``pclk`` period of 4.000 ns is exactly five
``clk_core`` periods, so the two clocks keep one relative phase for a whole
run. The phase sweeps of section 9.2 therefore step that phase from run to
run. A separate testbench checks the length of the slot at D = 16 against
the bounds of the specification (sections 3.3 and 11).

The runs were made with the targets of ``tools/grade.mk`` on commit
b0db26e, in the simulator, on a machine with other jobs on it. Each run
builds and runs the testbench on one thread, and two runs go side by side,
because a run takes close to two cores.
A run passes only when it exits with 0 and its last line is the pass line of
the testbench, so a crash, a build error, a missing last line and a time-out
(300 s by default) all fail. A run that section 9.5 lists as a miss passes
the target only where it ends with that one error and no other. The runs
are named in the following table.

==================  ======================  =========  ===========================
Run                 Command                 Wall time  Result
==================  ======================  =========  ===========================
grade-bench-3       ``make grade-bench``    9.9 s      23 of 24 runs passed, 1
                                                       listed miss
grade-sweeps-3      ``make grade-sweeps``   66.5 s     129 of 172 runs passed, 43
                                                       listed misses
slot-bound-3        ``make slot-bound``     under 1 s  passed at both periods
slot-bound-check-3  ``make                  under 2 s  passed, both copies failed
                    slot-bound-check``                 the bounds
==================  ======================  =========  ===========================

Every listed miss of grade-bench-3 and grade-sweeps-3 is a ``commits`` run
at 0.800 ns, which ends with ``BENCH FAIL 1 errors`` for the reason given in
section 9.5. The first runs of these targets (grade-bench-1, grade-sweeps-1),
made before the miss was listed, gave the same outcomes and failed.

9.1 Runs at both periods
------------------------

Target ``grade-bench`` runs the twelve sign-off runs (``bench`` plusargs of
``design.json``) at the default period of 0.909 ns and at
``+period_ns=0.8``, each at the ``pclk`` phase that the testbench derives
from its name. The outcomes of grade-bench-3 are given in the following
table.

================================  ==========  ==========  ==========  ==========
Plusargs                          ``pclk``    0.909 ns    0.800 ns    Longest
                                  phase (ns)                          run
================================  ==========  ==========  ==========  ==========
``+test=workload``                3.094       pass        pass        0.9 s
``+test=swap_edges +spacing=16``  2.200       pass        pass        0.5 s
``+test=swap_edges +spacing=18``  2.462       pass        pass        0.5 s
``+test=window``                  0.408       pass        pass        0.7 s
``+test=window_long``             0.331       pass        pass        2.0 s
``+test=reseed``                  0.058       pass        pass        1.0 s
``+test=silent``                  0.325       pass        pass        0.9 s
``+test=saturation``              2.712       pass        pass        0.5 s
``+test=commits``                 1.790       pass        miss        0.8 s
``+test=reset_core``              2.330       pass        pass        1.0 s
``+test=reset_apb``               0.462       pass        pass        0.9 s
``+test=reset_both``              2.395       pass        pass        0.8 s
================================  ==========  ==========  ==========  ==========

The workload run printed the same figures at both periods: ``sample_cycles``
16, ``latency_min_cycles`` and ``latency_max_cycles`` 25, ``update_cycles``
107 and ``lanes`` 2. The ``commits`` run at 0.800 ns ended with::

    handshake sweep: commit requests met 1 of 8 clk_core phases, command requests 1
    ERROR at 110795.790 ns, clk_core cycle 138495, pclk cycle 27699: handshake sweep: requests met 1 and 1 clk_core phases, expected 5 or more
    BENCH FAIL 1 errors

Every other check of that run passed. In run grade-verilator-1 the
testbench was built by hand from the sign-off's Verilator command line at
``-O1``, on the same sources with the project's register-file and
clock-gate models. It ended
the same run with the same line at the same time and cycle, and did the same
at ``+pclk_phase_ns=0.4`` as the simulator did in grade-sweeps-1. The
sign-off of the grade runs the same testbench in Verilator, and its
``commits`` run ended there with this error too at 0.800 ns (runs
release-1.4 and release-1.4-grade), where it stood as a pending row of the
grade's configuration. From release 1.4.1 the grade's sign-off runs at
0.795 ns, where the run passes (section 9.7).

9.2 Phase sweeps at 0.800 ns
----------------------------

The testbench starts ``clk_core`` with its first rising edge at 0.400 ns and
``pclk`` with a rising edge at ``+pclk_phase_ns``. Half a ``pclk`` period is
2.5 ``clk_core`` periods, so the falling ``pclk`` edges lie half a
``clk_core`` period from the rising ones, and the edges of the two clocks
meet only where the phase is a multiple of 0.400 ns. At 0.400 ns (modulo
0.800 ns) the rising edges meet, and at 0 the rising ``pclk`` edge meets the
falling ``clk_core`` edge and the falling ``pclk`` edge the rising one. The
RTL has no delays, so a run depends on the phase within the ``clk_core``
period only through the order of the edges. That order changes only at
these two points, which leaves four cases: the two points and the two
intervals between them.

Target ``grade-sweeps`` runs ``+test=reset_core``, ``reset_apb``,
``reset_both`` and ``commits`` at ``+period_ns=0.8`` over 43 phases. The
phases are given in the following table.

=============================  ==============================================
Phases (ns)                    Purpose
=============================  ==============================================
0 to 0.775 in steps of 0.025   every position within one ``clk_core`` period,
                               15 in each interval and both meeting points
0.001, 0.399, 0.401, 0.799     1 ps either side of each meeting point
0.95, 1.2, 1.75, 2.4, 2.9,     ``pclk`` later by one to four whole
3.45, 3.999                    ``clk_core`` periods against the sequence of
                               the run, with both meeting points (1.2 and 2.4)
                               and 1 ps before one (3.999)
=============================  ==============================================

The phase of the testbench is the time of the first ``pclk`` edge, not only
its place within a ``clk_core`` period. A phase one ``clk_core`` period later
gives the same order of edges but moves every step timed in ``pclk`` cycles
one cycle later against the steps timed in ``clk_core`` cycles, so the seven
spread phases cover that too.

The outcomes of grade-sweeps-3 are given in the following table. Two runs
are counted as one outcome where their logs are equal once times, cycle
numbers and the handshake phase labels are left out.

==============  ====  ======  ========  ===========  =========================================
Run             Runs  Passed  Outcomes  Longest run  Phases of each outcome (ns)
==============  ====  ======  ========  ===========  =========================================
``reset_core``  43    43      3         1.0 s        0 and 0.401 to 0.799, with 2.4, 2.9 and
                                                     3.999; 0.001 to 0.399, with 0.95, 1.75
                                                     and 3.45; 0.4 and 1.2
``reset_apb``   43    43      1         1.1 s        all
``reset_both``  43    43      1         0.8 s        all
``commits``     43    0       2         0.9 s        0 and 0.4 to 0.799, with 1.2, 2.4, 2.9
                                                     and 3.999; 0.001 to 0.399, with 0.95,
                                                     1.75 and 3.45
==============  ====  ======  ========  ===========  =========================================

Every ``commits`` run is a listed miss, with every check but the phase count
passing. The outcomes fall exactly into the cases above. In ``reset_core`` the window
read sweep completed 27 reads from 0.001 to 0.400 ns and 26 at the other
phases of the period. Where the rising edges meet (0.4 and 1.2 ns) the
command sweep met a ``pclk`` edge at the same instant as the ``clk_core``
edge that it counts from. There the write at offset -15 completed, which
the testbench allows at coinciding edges, and one write was refused instead
of two::

    rst_core_n at command offset -15: CONTROL write completed, no command after the release, edges coincide
    rst_core_n command sweep: 64 offsets, 1 writes refused

In ``commits`` the commit order sweep put the second commit at the same
tick in 28 steps from 0.001 to 0.399 ns and in 27 at the other phases. The
spread phases of ``reset_apb`` changed only cycle numbers in the log. Over
the 43 ``commits`` runs, the commit and the command requests of the
handshake sweep met all eight phase bins together.

9.3 Slot bound at D = 16
------------------------

The slot testbench ``tb/grade/lbf_slot_tb.sv`` plays the ``workload`` case
(D = 16, a beat every 16 cycles, so a tick every 256 cycles) through the
pins and reads the engine inside ``u_sched`` at the falling edge of every
cycle. It measures in ``clk_core`` cycles the update from its tick to its
last inverse write and from start to done of ``u_update_ctrl``, the weight
job from start to done of ``u_weight_ctrl``, and the slot from the tick to
the end of its weight job. A run fails where a figure exceeds its bound,
where a tick arrives while the slot before it runs, where two ticks are not
256 cycles apart, where a read of the case differs, or where the case ran no
update, no weight job or no slot with both. The bounds are plusargs
(``+update_bound``, ``+job_bound`` and ``+slot_bound``), by default those of
specification section 11.4: 107 cycles for the update (from its tick to its
last write, and from start to done), 114 for the weight job and 222 for the
slot.

The sequencers start in the cycle after the tick. The update writes its last
inverse word at count 106 of its sequence (``E_WRITE + 32``, one cycle after
the last write slot, since the write port is registered) and ends at ``UPDATE_DONE = E_WRITE + 33 = 107``. The
weight job starts in the cycle where the update ends, writes its last weight
and ends at ``JOB_DONE = W_WRITE + 16 = 114``. The bounds and the figures of
slot-bound-3, equal at 0.909 and 0.800 ns, are given in the following
table.

=====================================  ========  ==============
Figure                                 Measured  Specification
=====================================  ========  ==============
Update, tick to last inverse write     107       107
Update, start to done                  107       107
Update, tick to done                   108       \-
Weight job, start to done              114       114
Slot, tick to end of the weight job    222       222
=====================================  ========  ==============

The case ran 343 ticks, 342 updates, 1 reseed, no skip and 75 weight jobs,
74 of them in a slot with an update. Every tick was 256 cycles after the one
before, and ``UPDATE_CYC`` read 107.

9.4 Checks seen failing
-----------------------

Target ``slot-bound-check`` makes two copies under the build folder with
sed, one of ``lbf_update_ctrl.sv`` with ``UPDATE_DONE`` one larger and one of
``lbf_weight_ctrl.sv`` with ``JOB_DONE`` one larger, and fails unless each
differs from the RTL in exactly one line. It runs the slot testbench at the
bounds of the specification on the RTL, which must pass, and on each copy,
which must end with ``SLOT BOUND FAIL`` and a bound named. The outcomes of
slot-bound-check-3 are given in the following table.

==============================  ==================  =================  ========================
Copy                            Longest update,     Longest weight     Longest slot (cycles)
                                start to done       job (cycles)
                                (cycles)
==============================  ==================  =================  ========================
``UPDATE_DONE = E_WRITE + 34``  108                 114                223
``JOB_DONE = W_WRITE + 17``     107                 115                223
==============================  ==================  =================  ========================

The update copy failed every one of its 342 updates and 74 slots with an
update and a weight job (416 errors), and the weight copy every one of its
75 weight jobs and the same 74 slots (149 errors). The first failing line of
each figure and the last line of each run were::

    ERROR at clk_core cycle 1627: tick 1: update, start to done took 108 cycles, over its bound of 107
    ERROR at clk_core cycle 2798: tick 5: slot, tick to end of the weight job took 223 cycles, over its bound of 222
    SLOT BOUND FAIL 416 errors

    ERROR at clk_core cycle 1410: tick 0: weight job, start to done took 115 cycles, over its bound of 114
    ERROR at clk_core cycle 2798: tick 5: slot, tick to end of the weight job took 223 cycles, over its bound of 222
    SLOT BOUND FAIL 149 errors

The update copy still writes its last word 107 cycles after the tick, so it
is seen by the start-to-done and slot figures alone. Against the looser
bounds of release 1.3.1 (110, 124 and 256 cycles, run slot-bound-check-2)
the update copy passed with 108 and 223 cycles, and the target failed::

    SLOT BOUND CHECK FAILED: check_update_done ended with exit 0 and 'SLOT BOUND PASS', not a bound failure

The other checks were seen to fail as given in the following table.

==================  ======================================  ==================================================
Run                 Command                                 Outcome
==================  ======================================  ==================================================
grade-bench-1       ``make grade-bench``                    ``commits`` at 0.800 ns ended with
                                                            ``BENCH FAIL 1 errors`` before the miss
                                                            was listed, target failed
grade-missfail-1    ``make grade-bench`` with a listed      ``commits`` at 0.800 ns printed another
                    miss of other words                     error than the listed one, target failed
grade-bench-2       ``make grade-bench GRADE_TIMEOUT=1``    both ``window_long`` runs ended with
                                                            ``time-out after 1 s``, target failed
grade-sweeps-2      ``make grade-sweeps GRADE_MODELS=``     build error without the register-file and
                    with one test and six phases            clock-gate models, each run
                                                            ``exit 1, last line ''``, target failed
slot-bound-2        ``make slot-bound``                     ``SLOT BOUND FAIL 1 errors`` after
                    ``SLOT_BOUNDS=+watchdog_us=20``         ``the run did not end within 20 us``,
                                                            target failed
slot-bound-check-2  ``make slot-bound-check`` at 110, 124   update copy passed, target failed
                    and 256 cycles
==================  ======================================  ==================================================

9.5 Known limits
----------------

The handshake sweep of ``commits`` requires its requests to meet at least
five of eight ``clk_core`` phase bins within one run. At 0.800 ns every
request of a run meets the same bin, so ``commits`` fails at 0.800 ns at
every ``pclk`` phase, while each of its other checks passes and the 43 runs
of grade-sweeps-3 meet all eight bins together. The testbench is locked in
this release. ``grade-bench`` and ``grade-sweeps`` list these runs as misses
and fail on any other end of them. In release 1.4 the sign-off of the grade
kept the run as a pending row and ended OPEN on it. From release 1.4.1 the
grade is signed off at 0.795 ns instead, where the clocks drift in phase and
the run passes (section 9.7), and the runs at 0.800 ns stay listed misses of
these two targets.

The sweeps run the RTL without delays, where only the order of edges
matters. Netlist runs at 0.800 ns and Verilator runs of the sweeps were not
made. The slot testbench runs the ``workload`` case alone, which has no
skipped update and one reseed.

9.6 Proofs of the rebalanced units
----------------------------------

To meet 0.800 ns, release 1.4 splits the second operand of two multiplier
stages into 6-bit pieces in place of 12-bit halves (commit 3735d37). The
stage behind each multiplier sums the extra terms, and no latency changes.
Both units are proved equal to their release 1.3.1 form (commit 96cf66a) at
the unit boundary. Every output is compared in every cycle, both forms in
the same cycle, under any input sequence, with the reset and the scan enable
free at every step.

The changed registers are listed in the following table. Every other
register is common to both forms.

==============================  ===============================  ===============================  ==================
Unit                            Stage 1, release 1.3.1           Stage 1, release 1.4             Stage 2
==============================  ===============================  ===============================  ==================
``lbf_lane``, four products     ``part_high``, ``part_low``,     ``part_3`` (30 bits),            ``product``,
                                36 bits each                     ``part_2``, ``part_1``,          4 x 48 bits
                                                                 ``part_0`` (31 bits)
``lbf_recip``, each Newton      ``partial_1_high`` (25 bits),    ``partial_1_high`` (25 bits),    ``product_1``,
step, first multiplier          ``partial_1_low`` (30 bits)      ``partial_1_mid``,               37 bits
                                                                 ``partial_1_low`` (24 bits)
``lbf_recip``, each Newton      ``partial_2_high`` (25 bits),    ``partial_2_high``,              ``product_2``,
step, second multiplier         ``partial_2_low`` (31 bits)      ``partial_2_mid``,               36 bits
                                                                 ``partial_2_low`` (25 bits)
==============================  ===============================  ===============================  ==================

9.6.1 Method
............

``formal/grade_proof.py`` proves each unit in two parts (``make
prove-grade``). The release form is written from git into the build folder
at run time, with its module renamed (``lbf_lane_r131``, ``lbf_recip_r131``).

Stage lemma
  The input of each stage 2 register is cut out of both forms with Yosys
  as a function of the registers that feed stage 1, the stage 1 registers
  being passed through. The equivalence check of the flow
  (``tools/equiv/stage.py``) proves the two functions equal for every
  operand value, with the release form read in word-level cells.

Miter
  Both forms, unchanged, are instantiated side by side with the same
  inputs (``formal/lane_grade_miter.sv``, ``formal/recip_grade_miter.sv``).
  The script feeds each stage 2 register of the new form from the input of
  the same register in the release form while a flag of the miter is set.
  The flag is set when both copies loaded their stage 1 registers at the
  last edge from equal operands (for the lane, both clock gates open and
  ``factor_a`` and ``factor_b`` equal), and cleared when they did not. By
  the stage lemma the fed value equals the register's own input, so the
  feed changes no value, and the solver never compares the two multiplier
  forms. The script stops if a stage 2 register reads a register outside
  the operands that its flag compares.

The miter asserts every output in every step, and as induction lemmas every
common register equal and every flag set. It is proved by k-induction of
depth 4 with SymbiYosys and z3. The lane runs with multiclock, a clock that
toggles at every solver step and the latch model of the kit's clock-gate
cell, as in section 4.5.2, so a step is half a cycle.

The proof rests on the following assumptions:

* Both copies power up with every common register equal and with arbitrary
  stage 1 registers. The flags start set, because the stage 1 registers of
  either form can hold any sum that the other's hold (for the lane,
  ``{part_high, 12'b0}`` plus ``part_low`` reaches every 48-bit value, and
  ``part_0`` with ``part_3`` does so in the new form). Each power-up state
  of one form therefore acts as a power-up state of the other.
* No reset length is assumed. ``rst_n``, ``scan_en``, the valids, the tags
  and the operands are free at every solver step.
* Yosys reads both forms for the lemma and the miter, and the equivalence
  check reads the release form in word-level cells, an assumption that the
  check names on its pass line (flow tools README, section 4).

The stage lemma goes to the equivalence check because bit-level solvers did
not decide it. In trial runs on one lane product, written by hand in both
forms, Yosys's SAT solver did not finish in 300 s (trial-sat), z3 on bit
vectors in 590 s (trial-z3-bv) and z3 on integers with explicit wrap in
290 s (trial-z3-int). The equivalence check proved the same product equal in
44 s with the release form in word-level cells (trial-stage-words). Read as
gate cells in both forms, 38 of its 48 bits were undecided after 240 s
(trial-stage-gates). On the whole lane, without the lemma, the check found
no relation between the stage 1 registers of the two forms and gave no
answer within its budget of 900 s (trial-unit-settled).

9.6.2 Results
.............

The proofs ended as the following table gives (run prove-grade-1, ``make
prove-grade`` on commit 56e11d6, 3 threads for the equivalence check).

=============  ============  ========================  ========================  =========
Unit           Result        Stage lemma               Miter                     Time
=============  ============  ========================  ========================  =========
``lbf_lane``   PASSED        1 register, 288 against   k-induction, depth 4,     278 s
                             492 stage 1 bits, 267 s   9 s
``lbf_recip``  PASSED        4 registers, 222 against  k-induction, depth 4,     23 s
                             296 stage 1 bits, 21 s    1 s
=============  ============  ========================  ========================  =========

The whole target took 302 s of wall time and 876 s of CPU time, and its
largest process used 1.5 GB of memory.

9.6.3 Checks seen failing
.........................

``make prove-grade-check`` runs the same flow on six broken copies of the new
form, which the script writes into the build folder, and then shows each
fault at the unit outputs by BMC of depth 16 with the outputs alone
asserted. For a fault in the stage arithmetic the output run leaves the new
form on its own multipliers and starts both copies at zero, so that their
stage 1 registers agree. For a fault elsewhere the stage lemma still holds,
so the output run keeps the feed of the proof and any common power-up
state. The outcomes are listed in the following table (run
prove-grade-check-2, commit ed75b63).

===============  ================================================  ==========================  ================
Copy             Change                                            Proof flow                  Outputs (BMC)
===============  ================================================  ==========================  ================
``lane-shift``   ``part_1`` shifted left by 7 bits, not 6          lemma unequal, 3 s          step 7, 6 s
``lane-sign``    ``part_2`` extended with the sign of ``part_1``   lemma unequal, 3 s          step 7, 11 s
``lane-tag``     ``product_first`` from ``operand_first``          lemma equal in 252 s,       step 3, 2 s
                                                                   miter fails at step 1
``recip-shift``  ``partial_1_mid`` shifted left by 7 bits, not 6   lemma unequal, 3 s          step 15, 5 s
``recip-piece``  ``partial_2_low`` from ``residual[6:1]``          lemma unequal, 3 s          step 15, 4 s
``recip-delay``  ``estimate_residual`` from ``estimate_partial``   lemma equal in 19 s,        step 4, 2 s
                                                                   miter fails at step 1
===============  ================================================  ==========================  ================

The lemma of ``lane-shift`` differs first at bit 6 of the third product
(``a_re`` times ``b_im``) for ``operand_a_re`` 0x21e655 and ``operand_b_im``
0xc78a4d. Evaluated from that witness, the release form gives
0xf886076f1991 and the broken copy 0xf88762e800d1. The miter failures of ``lane-tag`` and ``recip-delay`` are
the common-register lemma. The target took 328 s of wall time.

An earlier run of the target (prove-grade-check-1, commit 56e11d6) failed.
Its output run of ``lane-tag`` had no feed and started at zero, so BMC had to
prove the two multiplier forms equal at each step, and it reached its budget
of 900 s without an answer. Every other copy ended in a counterexample as
above. The output run of ``lane-tag`` and ``recip-delay`` has kept the feed
since commit ed75b63.

A proof that does not decide fails the target. ``lbf_lane`` was reported
FAILED with the budget of each part cut to 10 s, where the stage lemma had
177 bits undecided (run undecided-1), and ``lbf_recip`` was reported FAILED
with the equivalence check missing from the path, which also stopped the
miter (run missing-1).

9.6.4 Limits
............

The proof compares the RTL of both releases. That the netlist and layout of
release 1.4 match this RTL is left to the equivalence check of the netlist.
The lane's clock gate is covered through the latch model of the kit's cell
only. The stage lemma holds for every operand value, including values that
the pipeline never presents (such as a divisor below 2^17), so it asks more
than the units need.

9.6.5 Release 2.0
.................

Release 2.0 rounds the reciprocal's normalized divisor half to even, and a
rounding that reaches 2^18 gives 2^17 with the exponent one higher
(specification, section 5.4). The reciprocal therefore no longer equals its
release 1.3.1 form. The Newton steps are unchanged, so the script gives the
release form the normalisation of release 2.0 by the four edits of the
following table, and the proof then shows the release 2.0 reciprocal equal to
release 1.3.1 with that normalisation. This still covers the Newton steps
that release 1.4 rebalanced, and no edit reaches them. The lane is unchanged.

====  ================================================  ====================================================
Edit  Release 1.3.1                                     Release form in the proof
====  ================================================  ====================================================
1     ``stage_exponent`` loads ``exponent`` at stage 1  the register moves below the normalisation, edit 4
2     declarations of stage 1 to 3                      ``aligned``, ``aligned_up`` and ``rounded`` added
3     ``normalized`` is bits 39:22 of ``value_1 <<      ``rounded`` is ``rne`` of the shifted value at bit
      zeros_1``                                         22, and ``normalized`` folds its carry into bit 17
4     no carry                                          ``stage_exponent[2]`` takes ``stage_exponent[1]``
                                                        plus the carry of ``rounded``
====  ================================================  ====================================================

The runs are listed in the following table (commit 7dcf078 and later, 3
threads for the equivalence check in regression-2.0-1 and 2 in the others). Without the edits the miter fails, which
shows that the normalisation differs and that the edits are needed.

==========================  ===========================================  ===========================================
Run                         Flow                                         Result
==========================  ===========================================  ===========================================
regression-2.0-1            ``make prove-grade``, with the edits         passed, lemma 20 s, miter 1 s
grade-unedited-1            the same flow without the edits              lemma equal in 16 s, the miter fails at
                                                                         step 1 on ``divisor_2``
grade-unedited-outputs-1    BMC of the outputs alone from zero, depth    ``in_value`` 0x3FFFFF88: release 1.3.1
                            18, without the edits                        gives ``y`` 0x20000, ``e`` 29, release 2.0
                                                                         ``y`` 0x40000, ``e`` 30 (step 15)
==========================  ===========================================  ===========================================

Both results of the last run stand for 2^-30, the first truncated and the
second rounded. The six broken copies of section 9.6.3 still end in
counterexamples on the release 2.0 RTL (run regression-2.0-1).

9.7 Sign-off of the grade at 0.795 ns
-------------------------------------

From release 1.4.1 the configuration of the grade
(``signoff/libourne_bf_1g25.toml`` with ``design_1g25.json``) sets
``clk_core`` to 0.795 ns, 5 ps under the grade's period, and the sign-off
runs the twelve runs of the testbench, the gate-level runs, coverage and
mutants at that period. A ``pclk`` cycle is then five ``clk_core`` cycles
and 25 ps, so the phase at which a request meets ``clk_core`` moves by a
quarter of a phase bin each ``pclk`` cycle, as between clocks that are
asynchronous. Timing, power and the bounds of one ``clk_core`` period are
no easier there than at 0.800 ns (timing constraints document, section 1).

In run grade-period-1 the testbench that the sign-off built in run
release-1.4-grade ran ``+test=commits`` at the periods of the following
table, with its own ``pclk`` phase of 1.790 ns.

=========  ==================  ====================  ===================
Period     Phase step each     Phase bins met,       End of the run
(ns)       ``pclk`` cycle      commit and command
           (ps)                requests
=========  ==================  ====================  ===================
0.800      0                   1 and 1               ``BENCH FAIL``
0.799      5                   4 and 7               ``BENCH FAIL``
0.798      10                  8 and 6               ``BENCH PASS``
0.797      15                  8 and 6               ``BENCH PASS``
0.795      25                  8 and 8               ``BENCH PASS``
0.790      50                  8 and 8               ``BENCH PASS``
0.785      75                  8 and 8               ``BENCH PASS``
0.780      100                 8 and 8               ``BENCH PASS``
=========  ==================  ====================  ===================

0.795 ns is the longest of these periods at which both channels meet all
eight bins. In the sign-off of release-1.4.1 at that period every run
passed, ``commits`` with both channels at eight of eight bins, on the RTL
and on the synthesized and the routed netlist from each of the check's starts (``bench``
16 items, ``gatesim`` 24 items). Coverage was 99.72% of lines and 99.46%
of branches, and the mutation draw caught 29 of 30 and 19 of 20, with the
same two survivors as at 0.909 ns (16 and 94, section 4.1).

The phase-locked case of 0.800 ns is left to ``make grade-sweeps`` and
``make grade-bench`` (sections 9.1 and 9.2), where the ``commits`` runs
stay listed misses on the phase count alone. The gate-level runs of
sign-off, like the sweeps, run without cell delays.

10. Weight exponent and rounding checks
=======================================

Release 2.0 gives the weights of each beam an exponent of their own in place
of saturation, and rounds half to even at the reciprocal's normalisation,
the forgetting term and the reseed load (specification, sections 5 to 7).
Three cases cover the change, each played after both resets at the end of a
run of section 2, because sign-off allows twelve runs. Run ``silent`` ends
with case ``strong_user``, played bit for bit with the gain of both beams
checked on probe beats (section 10.1). Run ``reseed`` ends with the
reciprocal unit checked at its own ports (section 10.2) and case
``rounding``, played bit for bit. Run ``saturation`` ends with case
``exponent`` (section 10.6). ``+test=strong_user``, ``+test=rounding`` and
``+test=exponent`` run each part alone. The case file description (Testbench
case files, sections 6 to 8) gives the cases.

10.1 Probe beats
----------------

In case ``strong_user`` beat 16k + 5 is a probe along ``STEER0`` and beat
16k + 6 a probe along ``STEER1``. A probe along steering vector ``a`` is
``x = round(a / 2)`` on each part, so beam b of the probe along ``a_b`` is
``w^H a_b / 2``, which distortionless weights make 16384 (specification,
section 6). The testbench takes the steering vectors from the last ``COMMIT``
write and fails on a probe beat that differs from half its vector by more
than 1/2 on any part. It judges the probes from the first weight swap on
(section 1.3), which the case reaches at beat 31, and fails if no probe of a
beam was judged.

Each part of the beam must lie within a tolerance of its ideal value, 16384
for I and 0 for Q. The tolerance is the sum of the bounds of the following
table, in LSBs of the output. E is the beam's weight exponent, q the ``q``
of its weight job, S the sum of ``|I(a_i)| + |Q(a_i)|`` over the antennas
and n the number of odd parts of ``a``.

===============================================  ===============  ===============
Rounding                                         I part           Q part
===============================================  ===============  ===============
output, ``rne(., 16 - E)``                       1/2              1/2
weight mantissas, ``rne(u_i y, e + 2 + E)``      2^(E-18) S       2^(E-18) S
probe, 1/2 on each odd part of ``a``             2^(E-1) n        2^(E-1) n
reciprocal, relative error below 1.1 x 10^-5     1/4              none
``q``, ``rne(., 15)``                            8192 / q         none
``u``, ``rne(M' a, 15)``                         none             S / (4 q)
===============================================  ===============  ===============

The bounds follow from the beam before its rounding, the sum of
``conj(w_i) x_i 2^(E-16)`` over the antennas with the 18-bit mantissas
``w_i``. With ``x = a / 2 + d`` and ``w_i = u_i y 2^-(e+2+E) + r_i`` the sum
splits into three terms. The mantissa errors ``r_i``, at most 1/2 a part,
meet ``a / 2``. The probe errors ``d``, 1/2 on the odd parts, meet mantissas
of at most 2^16. The main term is ``y 2^-(18+e)`` times half the sum of
``conj(u_i) a_i``. Its real part is ``2^15 q`` before the rounding of ``q``,
and its imaginary part, at most ``S / 2``, comes from the rounding of ``u``
alone, because ``M'`` is Hermitian. ``y q 2^-(18+e)`` differs from 1 by the
error of the Newton steps, at most 6.9 x 10^-6 over all 2^17 mantissas, and
by the rounding of the mantissa, at most 2^-18.

The testbench takes E at its largest and q at its least over the case's
weight jobs, for each beam, as the case file description gives them. With
the steering vectors of the case the tolerances are those of the following
table.

====  ===  ======  ======  ===  ===============  ===============
Beam  E    q       S       n    Tolerance, I     Tolerance, Q
====  ===  ======  ======  ===  ===============  ===============
0     0    184935  328949  7    5.5              5.7
1     3    341     324931  7    62.7             276.6
====  ===  ======  ======  ===  ===============  ===============

For beam 1 the output, mantissa and probe terms alone give 38.4. The
rounding of ``u`` adds up to 238.2 on the Q part, because the inverse gives
the strong user's direction little weight and q is small, and the case
reaches an error of 97 there (section 10.4).

10.2 Reciprocal unit
--------------------

Run ``rounding`` first drives a second instance of ``lbf_recip``, placed in
the testbench beside the block, clocked by ``clk_core`` and with a reset of
its own. It is the one place where the testbench instantiates a module of
the design other than the top. The rounding of the normalised mantissa
(specification, section 5.4) reaches the pins only through a ``d`` or ``q``
that falls on a tie or on the carry to 2^18, and the inverse cannot be
steered onto chosen divisors from the samples. The unit is therefore checked
over its whole range at its ports, which the following table gives. The
module is the one inside the block, so a fault in it shows in both.

============  ===  =====  ==============================================
Port          Dir  Width  Drive or check
============  ===  =====  ==============================================
``clk``       in   1      ``clk_core``
``rst_n``     in   1      low from the start, released 2 cycles before
                          the first request
``in_valid``  in   1      high for one cycle with each request
``in_value``  in   40     divisor, held until its result
``out_y``     out  19     mantissa ``y``
``out_e``     out  6      exponent ``e``
============  ===  =====  ==============================================

The divisors of the following table, 392 in all, are requested one after
the other.

===================================================  =====  =========================================
Divisor                                              Count  Purpose
===================================================  =====  =========================================
1048583                                              1      e = 20, mantissa 131073 where truncation
                                                            gives 131072
2^19 - 1                                             1      tie that carries, mantissa 2^17 and
                                                            e = 19
2^17, 2^18 - 1, 2^11 and 1                           4      mantissa taken whole or shifted up
2^(e+1) - 1, e from 18 to 39                         22     carry at each exponent
(2^17 + 1) 2^(e-17) + 2^(e-18), e from 18 to 39      22     tie that rounds up to an even mantissa
(2^17 + 2) 2^(e-17) + 2^(e-18), e from 18 to 39      22     tie that stays at an even mantissa
random, of 1 to 40 bits                              320    the whole range, lengths drawn uniformly
===================================================  =====  =========================================

Each result must appear exactly 15 cycles after its request, with the result
before held until then, and ``y`` and ``e`` must equal the testbench's own
reciprocal (``recip`` in ``tb/lbf_tb_pkg.sv``), written from section 5.4 of
the specification. The first eight differences fail one by one, and the
rest fail as one count. The gate-level runs of sign-off build the block
from the netlist and take this unit from the RTL. In run release-2.0 they
passed with these checks, 24 of 24 at each period.

10.3 Checks seen failing
------------------------

The new checks were run on the RTL of release 1.5 with the testbench and the
regenerated cases, in the simulator with ``+error_limit=1000000`` so that
every check was reached (runs strong-user-1.5 and rounding-1.5). Both runs
ended with ``BENCH FAIL``. The first failing line of each check is given in
the following table.

====================  ================  ================================================  ================
Check                 Run               First failing line                                Failures
====================  ================  ================================================  ================
probe gain            strong-user-1.5   ``probe beat 646: beam 1 is (16910, 1148),        72 of 440 probes
                                        expected (16384, 0) within (62.7, 276.6)``        of beam 1
``strong_user`` case  strong-user-1.5   ``output beat: expected tvalid 1 tuser 0 tdata    6962 of 7072
                                        dd86e768ffe6ff4d, got tvalid 1 tuser 0 tdata      beats
                                        dd86e767ffe6ff4d``
reciprocal unit       rounding-1.5      ``reciprocal of 1048583: y 262144 e 20, expected  106 of 392
                                        y 262142 e 20``                                   divisors
``rounding`` case     rounding-1.5      ``output beat: expected tvalid 1 tuser 1 tdata    331 of 496
                                        046bcad3e4c2ee51, got tvalid 1 tuser 1 tdata      beats
                                        046ccad3e4c2ee51``
====================  ================  ================================================  ================

The saturated weights of release 1.5 gave beam 1 errors of up to 13667 on
the I part and 11398 on the Q part, a gain error of up to 0.83, while every
probe of beam 0 stayed within 1. Before the regenerated cases existed, the
sign-off bench check on release 1.5 (run bench-arith-0) ended ``rounding``
with the same first line and ``strong_user`` with ``case strong_user:
tests/cases/strong_user/counts.hex is missing or short``.

The probe positions, the count of judged probes and the unit's latency were
each seen to fail on a copy of the testbench's include file in the build
folder, run on the RTL of the change, as the following table gives.

=========================================  ======================================================
Copy                                       First failing line
=========================================  ======================================================
probes at beats 16k + 4 and 16k + 5        ``beat 36 is no probe along STEER0: antenna 0 holds
                                           0315f6de``
weights never taken as valid               ``strong user probes: no probe of beam 0 was judged``
reciprocal expected after 14 cycles        ``reciprocal of 1048583: y x e x, expected y 262142 e
                                           20``, then ``reciprocal of 524287: the output changed
                                           in cycle 1 of 14 after the request``
reciprocal expected after 16 cycles        ``reciprocal of 1048583: the output changed in cycle
                                           15 of 16 after the request``
=========================================  ======================================================

10.4 Results
------------

With the RTL of the change (reciprocal, update, weight job and beam apply)
and the regenerated cases, the sign-off bench check ``signoff run
signoff/libourne_bf.toml -j 4 --only lock,design,bench --out
build/signoff-bench`` passed all 14 runs in Verilator (run bench-arith-1),
and all 14 passed in the simulator. The two new runs printed::

    strong user probes: 4 before the first swap
    strong user probes: beam 0, 440 judged, largest error (1, 1) against (5.5, 5.7)
    strong user probes: beam 1, 440 judged, largest error (22, 97) against (62.7, 276.6)
    reciprocal unit: 392 divisors, 0 results differ

``strong_user`` took 0.78 s of CPU time and ``rounding`` 0.08 s, and the 14
runs took 14.8 s together against the limit of 40 s, which stays unchanged.
The regenerated skip snapshots shorten a pass of ``auto_loop`` to 18 ticks
with 16 updates, and the testbench counts were changed to match (section
8.1). With the earlier counts ``reseed``, ``reset_apb`` and ``reset_both``
failed on the new cases, the first with ``command sweep start: read of 06c
gave 00000010, expected 00000011``.

The design check of the same run failed on ``bench/runs: 14 runs (at most
12)``, because sign-off allows twelve runs of the bench. With both cases
moved to the end of runs ``reseed`` and ``silent``, the same check passed
the design (14 of 14 items) and all twelve runs (16 of 16 items) at
0.909 ns and at 0.795 ns (runs bench-2.0 and bench-2.0-1g25), and printed
the same four lines.

10.5 Known limits
-----------------

The checks of this section leave the points of the following table open.

====================================  ===============================================
Point                                 Reason
====================================  ===============================================
Tolerance of the probe check          E and q come from the model's figures for this
                                      case, and a regenerated case needs them again.
                                      The testbench cannot see the weights
Beams of other beats                  judged bit for bit against the model only
Reciprocal unit in gate-level runs    taken from the RTL, because the netlist is
                                      flat
====================================  ===============================================

10.6 Beam exponents of 8 and above
----------------------------------

The other cases give the beams exponents of 0 to 4 only. The mutation run
of sign-off therefore left a mutant alive in the round stage of
``lbf_beam.sv``, bit 3 of the beam exponent held at 0 where the sticky
selects are decoded, and the branch where the round-up carries 0x7FFF into
saturation was never reached. Case ``exponent`` closes both. Its weight
jobs have every exponent from 0 to 19, with ties of both parities at
exponents of 8 to 15 and one round-up from 0x7FFF at each exponent from 0
to 15 (Testbench case files, section 8). The testbench plays it bit for bit
like any case and adds no check of its own.

The mutant and the branch were run on copies of ``lbf_beam.sv`` in the build
folder, with run ``saturation`` at 0.909 ns, as the following table gives.

=====================================  ==================================================
Copy                                   Result
=====================================  ==================================================
RTL unchanged                          ``BENCH PASS``
sticky selects decoded from            ``BENCH FAIL 17 errors``, all in case ``exponent``,
``{E[4], 0, E[2:0]}``                  the first ``output beat: expected tvalid 1 tuser 0
                                       tdata e3b30c89f4340532, got tvalid 1 tuser 0 tdata
                                       e3b30c89f4340533``
``$display`` in the carry branch       ``BENCH PASS``, the branch reached 18 times, all
                                       in case ``exponent``, 16 of them on the sums built
                                       for one round-up at each exponent from 0 to 15
=====================================  ==================================================

