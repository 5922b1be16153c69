..  ==========================================================================
..  interface.rst    Ports, registers and visible behaviour
..  ==========================================================================

=================================
Libourne-BF interface
=================================

1. Ports
========

All ports are listed in the following table. Inputs are sampled and outputs
launched on the rising edge of the clock named.

========================  ====  =====  ========  ==========================================
Port                      Dir   Width  Clock     Function
========================  ====  =====  ========  ==========================================
``clk_core``              in    1      \-        core clock, 1.1 GHz or 1.25 GHz by grade
``rst_core_n``            in    1      \-        core reset, active low, asynchronous
``s_axis_tdata``          in    256    clk_core  antenna ``a`` in bits ``32a+31:32a``,
                                                 I in the low half, Q in the high half
``s_axis_tvalid``         in    1      clk_core  beat present
``s_axis_tuser``          in    1      clk_core  first sample of a symbol
``m_axis_tdata``          out   64     clk_core  beam ``b`` in bits ``32b+31:32b``,
                                                 I low, Q high
``m_axis_tvalid``         out   1      clk_core  beat present
``m_axis_tuser``          out   1      clk_core  copy of the input beat's ``s_axis_tuser``
``pclk``                  in    1      \-        register clock, 250 MHz
``presetn``               in    1      \-        register reset, active low, asynchronous
``apb_psel``              in    1      pclk      APB3 select
``apb_penable``           in    1      pclk      APB3 enable
``apb_pwrite``            in    1      pclk      APB3 write
``apb_paddr``             in    12     pclk      byte address, bits 1:0 ignored
``apb_pwdata``            in    32     pclk      write data
``apb_prdata``            out   32     pclk      read data
``apb_pready``            out   1      pclk      transfer complete
``apb_pslverr``           out   1      pclk      transfer error
``irq``                   out   1      pclk      interrupt, active high, level
``scan_en``               in    1      \-        scan shift enable
``scan_in``               in    8      \-        scan chain inputs
``scan_out``              out   8      \-        scan chain outputs
========================  ====  =====  ========  ==========================================

Neither stream has backpressure. The compressor must take every output beat.

2. Outputs while not valid
==========================

The value of each output outside its valid cycles is given in the following
table.

========================  ==================================================
Output                    Value
========================  ==================================================
``m_axis_tdata``          0 whenever ``m_axis_tvalid`` is low
``m_axis_tuser``          0 whenever ``m_axis_tvalid`` is low
``m_axis_tvalid``         low during core reset and until the first output
                          beat, high for exactly one cycle per accepted beat
``apb_prdata``            0 except in the cycle a read completes
``apb_pslverr``           0 except in the cycle a transfer completes with error
``apb_pready``            high only in the cycle a transfer completes; low in
                          the setup phase, in wait states and during reset
``irq``                   low during ``pclk`` reset
``scan_out``              0 in functional mode (chains are added in layout)
========================  ==================================================

3. Streams
==========

A beat is accepted when the core is out of reset and at least 16 cycles
have passed since the previous accepted beat, or it is the first since reset.
A closer beat is dropped: it is counted in ``DROPS``, sets ``BEAT_DROPPED``
and produces no output. Each accepted beat produces one output beat exactly
25 ``clk_core`` cycles after the cycle in which it was accepted. The beam
values follow section 7 of the specification. Before the first weight swap
after a core reset, both beams are 0.

A beat presented during core reset, or in the cycles before the synchronized
reset releases, is not accepted and is not counted. The synchronized core
reset releases at the second rising ``clk_core`` edge after ``rst_core_n``
rises, and the first beat that can be accepted is the one sampled at the
third.

4. Registers
============

4.1 Access
----------

Every transfer has a setup phase and at least one access cycle. The slave
registers its response, so a transfer that needs no data from the core
completes in its first access cycle (no wait state after setup). A transfer
that must wait for the core (a window read, or a write that finds its
channel busy) is extended with wait states until it completes.

A transfer completes with ``apb_pslverr`` high, and has no effect, when it

* addresses no register,
* writes a read-only register,
* needs the core (a window read, or a write to ``COMMIT`` or ``CONTROL``)
  while the ``pclk`` side sees the core in reset, or
* waits for a window word when the core enters reset.

An access that starts while the ``pclk`` logic is still in reset, including
one in the first cycle after ``presetn`` rises, is held with ``apb_pready``
low until the synchronized reset releases, and then completes normally.

4.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses.
RW registers read back what was written. A shadow register is copied to the
core only by a commit.

======  ==================  ====  ===========  ===============================================
Offset  Name                Type  Reset        Contents
======  ==================  ====  ===========  ===============================================
0x000   ``ID``              RO    0x4C424601   block identifier, the same in every release
0x004   ``CONFIG``          RW    0x003F040F   shadow: ``DECIM_M1`` [7:0], ``FORGET_M``
                                               [11:8], ``WINDOW_M1`` [27:16]
0x008   ``LOAD``            RW    0x00000008   shadow: ``LOAD_SHIFT`` [4:0]
0x00C   ``LOAD_MIN``        RW    0x00010000   shadow: least reseed load, 8 fraction bits
0x010   ``COMMIT``          RW    0            write: start a commit. Read: [0] commit busy
0x014   ``CONTROL``         RW    0x00000001   [0] ``ENABLE``, [1] ``RESEED`` and [2]
                                               ``CLEAR`` (write 1, read 0), [3]
                                               ``AUTO_RESEED``. Each write sends one
                                               command with all the bits
0x018   ``IRQ_MASK``        RW    0            [3:0], one bit per sticky flag
0x01C   ``STATUS``          RO    see 4.4      mirror and ``pclk`` state
0x020   ``STEER0_0..7``     RW    0            shadow: beam 0 steering, antenna ``a`` at
                                               0x020 + 4a, I [15:0], Q [31:16]
0x040   ``STEER1_0..7``     RW    0            shadow: beam 1 steering, at 0x040 + 4a
0x060   ``SAMPLES``         RO    0            mirror: accepted samples
0x064   ``DROPS``           RO    0            mirror: dropped beats
0x068   ``TICKS``           RO    0            mirror: ticks
0x06C   ``UPDATES``         RO    0            mirror: completed updates
0x070   ``SKIPS``           RO    0            mirror: skipped updates
0x074   ``WINDOWS``         RO    0            mirror: closed windows (sequence number)
0x078   ``SWAPS``           RO    0            mirror: weight swaps
0x07C   ``LATE_SWAPS``      RO    0            mirror: late edges
0x080   ``TRACE_LO``        RO    0            mirror: trace of the last closed window, [31:0]
0x084   ``TRACE_HI``        RO    0            mirror: trace [35:32] in [3:0]
0x088   ``UPDATE_CYC``      RO    0            mirror: longest tick-to-last-write of any update
0x08C   ``COMMIT_TICK``     RO    0            mirror: tick index of the last commit
0x090   ``COMMAND_TICK``    RO    0            mirror: tick index of the last command
0x0A0   ``WIN_ADDR``        RW    0            [5:0] window word address ``8 i + j``
0x0A4   ``WIN_I``           RO    \-           window read: I part of the word, waits for the
                                               core
0x0A8   ``WIN_Q``           RO    0            Q part of the word of the last ``WIN_I`` read
0x0AC   ``WIN_SEQ``         RO    0            sequence number of the last ``WIN_I`` read
======  ==================  ====  ===========  ===============================================

Counters are 32 bits and wrap. Mirrors are refreshed continuously and are at
most 20 ``pclk`` cycles old. While the ``pclk`` side sees the core in reset,
the mirrors show the core's reset values.

4.3 Sticky flags
----------------

The sticky flags are listed in the following table. Each is set by its event
and cleared only by a ``CLEAR`` command or a core reset. ``irq`` is high when
any flag is set whose ``IRQ_MASK`` bit is 1, as seen through the mirror.

===  ===================  ==================================================
Bit  Flag                 Set when
===  ===================  ==================================================
0    ``UPDATE_SKIPPED``   an update is skipped because ``d < 2^11``
1    ``BEAM0_QNONPOS``    the weight job finds ``q <= 0`` for beam 0
2    ``BEAM1_QNONPOS``    the weight job finds ``q <= 0`` for beam 1
3    ``BEAT_DROPPED``     a beat is dropped
===  ===================  ==================================================

4.4 STATUS
----------

The ``STATUS`` fields are given in the following table.

======  =================  ===============================================
Bits    Field              Meaning
======  =================  ===============================================
0       ``INV_VALID``      the inverse is valid (mirror)
1       ``WGT_VALID``      the weights are valid (mirror)
2       ``ENABLED``        adaptation is enabled (mirror)
3       ``WGT_HALF``       the active weight half (mirror)
7:4     ``STICKY``         the sticky flags of 4.3 (mirror)
8       ``COMMIT_BUSY``    a commit is in flight (``pclk``)
9       ``COMMAND_BUSY``   a command is in flight (``pclk``)
10      ``CORE_RESET``     the ``pclk`` side sees the core in reset
11      ``AUTO_RESEED``    the core's active ``AUTO_RESEED`` (mirror)
======  =================  ===============================================

After a core reset the mirror fields read ``ENABLED`` = 1 and 0 otherwise.
Release 1.0 reads bit 11 as 0.

4.5 Commit and command
----------------------

A write to ``COMMIT`` starts a commit, which copies every shadow register
(``CONFIG``, ``LOAD``, ``LOAD_MIN``, ``STEER0``, ``STEER1``) to the core as
one set. A write to ``CONTROL`` stores ``ENABLE`` and ``AUTO_RESEED`` and
starts a command. The commit or command takes effect at the next tick that
follows its arrival in the core, and its tick index appears in
``COMMIT_TICK`` or ``COMMAND_TICK``.

4.6 Window readback
-------------------

A read of ``WIN_I`` sends ``WIN_ADDR`` to the core, which reads that word of
the closed window and returns it with the current ``WINDOWS`` count. The
transfer completes with the I part when the word returns, and ``WIN_Q`` and
``WIN_SEQ`` then hold the Q part and the sequence number. The read port is on
the ungated clock, so the read completes with the sample stream stopped.

4.7 Field rules
---------------

Address bits 11:2 are decoded in full, so no register has an alias. Bits
outside a register's fields are ignored on write and read as 0. ``LOAD_MIN``
and the steering registers keep all 32 bits. ``CONTROL`` reads back only
``ENABLE`` and ``AUTO_RESEED``, and ``COMMIT`` only its busy bit. Fields that
the core clamps (``DECIM_M1``, ``FORGET_M``) read back as written, because
the clamp acts in the core.

Release 1.0 ignores bit 3 of ``CONTROL`` and reads it as 0. The readback
of bit 3 is the value written, while the core acts on the value of the last
command that took effect, which ``STATUS`` bit 11 shows. The two differ from
a write until its command takes effect, and after a reset of one side. A
core reset alone clears the core's value and keeps the readback, and
``presetn`` alone clears the readback and keeps the core's value.

``COMMIT_BUSY`` and ``COMMAND_BUSY`` are 1 from the write until its
handshake has ended, at most 6 ``pclk`` plus 6 ``clk_core`` cycles later
(specification, section 9.3). They can still be 1 after the tick at which
the commit or command took effect, which ``COMMIT_TICK`` and
``COMMAND_TICK`` show. ``SKIPS`` counts only updates skipped for
``d < 2^11``, not ticks at which the inverse is invalid or adaptation is
disabled. ``UPDATE_CYC`` reads 0 until the first update after a core reset
or a ``CLEAR``. An edge with no swap pending is not a late edge. The
edge-pending flag stays set while adaptation is disabled or the inverse is
invalid, so the first enabled slot with a valid inverse runs the weight job.

4.8 Release probe
-----------------

``ID`` is the same in every release, so that a block with ``AUTO_RESEED`` 0
reads as release 1.0. Software tells a block with ``AUTO_RESEED`` from
release 1.0 by the readback of ``CONTROL`` bit 3, with the following
procedure. No update runs while the inverse is invalid, so none can skip,
and the probe has no effect on the inverse, the weights or the counters.

1. After a core reset, and before it writes the first ``RESEED``, software
   waits until ``STATUS`` reads ``CORE_RESET`` 0 and ``INV_VALID`` 0.
2. It writes ``CONTROL`` with bit 3 set and ``ENABLE`` at its wanted value,
   and checks that ``apb_pslverr`` is low. If it is high, the core is in
   reset and the probe starts again at step 1.
3. It reads ``CONTROL``. Bit 3 reads 1 in a block with ``AUTO_RESEED`` and
   0 in release 1.0.
4. It sets bit 3 to its wanted value in the ``CONTROL`` write that commands
   the first reseed.

Once the command of step 4 has taken effect, the block is in the state that
the same writes with bit 3 at 0 in step 2 would give.

5. Requests that meet
=====================

The outcome of each case in which two requests meet on one register,
memory or event is given in the following table.

+-------------------------------------------------+----------------------------------------------+
| Case                                            | Outcome                                      |
+=================================================+==============================================+
| APB write to a shadow register, ``COMMIT`` or   | the write waits (``apb_pready`` low) until   |
| ``CONTROL`` while its channel is busy           | the handshake in flight has ended, then      |
|                                                 | completes. The set in flight is the one that |
|                                                 | was committed                                |
+-------------------------------------------------+----------------------------------------------+
| Two commits before one tick                     | the second waits until the handshake of the  |
|                                                 | first has ended. Both take effect in order;  |
|                                                 | if both arrive before the same tick, the     |
|                                                 | second one's values stand                    |
+-------------------------------------------------+----------------------------------------------+
| Commit and command before one tick              | both take effect at that tick                |
+-------------------------------------------------+----------------------------------------------+
| Two commands before one tick                    | both take effect at that tick: reseed and    |
|                                                 | clear requests add up, the newer ``ENABLE``  |
|                                                 | and ``AUTO_RESEED`` stand                    |
+-------------------------------------------------+----------------------------------------------+
| Reseed and update in one slot                   | the reseed replaces the update               |
+-------------------------------------------------+----------------------------------------------+
| Skipped update with ``AUTO_RESEED`` 1 and any   | as section 5.5 of the specification gives    |
| request before the next tick                    |                                              |
+-------------------------------------------------+----------------------------------------------+
| Reseed in the slot of a window-closing tick     | the load uses the window closed before       |
|                                                 | that tick                                    |
+-------------------------------------------------+----------------------------------------------+
| Edge and tick on one sample                     | the edge is handled first: a due swap        |
|                                                 | happens, and the edge starts a weight job    |
|                                                 | in the slot of that tick                     |
+-------------------------------------------------+----------------------------------------------+
| Edge before the pending swap is due             | the current half stays, ``LATE_SWAPS``       |
|                                                 | counts it; the swap stays pending            |
+-------------------------------------------------+----------------------------------------------+
| New weight job while a swap is pending          | the new job's swap replaces the old one      |
+-------------------------------------------------+----------------------------------------------+
| Window read across a window swap                | the word returned is from the window that    |
|                                                 | was closed when the core read it, and        |
|                                                 | ``WIN_SEQ`` tells which                      |
+-------------------------------------------------+----------------------------------------------+
| Window read while the core is in reset          | ``PSLVERR``, data 0                          |
+-------------------------------------------------+----------------------------------------------+
| Core reset during a window read                 | the read completes with ``PSLVERR``,         |
|                                                 | unless the word was acknowledged first       |
+-------------------------------------------------+----------------------------------------------+
| Commit or command while the core is in reset    | ``PSLVERR``, no effect                       |
+-------------------------------------------------+----------------------------------------------+
| ``presetn`` while a commit is in flight         | taken whole if ``clk_core`` has seen the     |
|                                                 | request, else dropped; never partial         |
+-------------------------------------------------+----------------------------------------------+
| Beat fewer than 16 cycles after an accepted     | dropped and counted; the next beat is        |
| beat                                            | measured from the last accepted beat         |
+-------------------------------------------------+----------------------------------------------+
| Beat during core reset                          | not accepted, not counted                    |
+-------------------------------------------------+----------------------------------------------+

6. Revision history
===================

The releases of the block are listed in the following table.

=======  ===============================================================
Release  Change
=======  ===============================================================
1.0      first release
1.0.1    same layout as 1.0, no change of interface
1.1      ``AUTO_RESEED`` added (``CONTROL`` bit 3, ``STATUS`` bit 11) by
         an ECO (ECO 1) on the layout of 1.0.1, ``ID`` unchanged
1.2      ECO 1 folded into the sources and the block rebuilt from RTL on
         the same floorplan, no change of function
1.3      clock gating of the SRAM clocks and of seldom-loaded registers,
         no change of interface
1.4      1.25 GHz grade added with the same pins, no change of interface
=======  ===============================================================
