Lichen-DSEQ design plan
=======================

Lichen-DSEQ is the initiator-side iSCSI data sequencer of one port of a
four-port storage offload adapter. It keeps the state of up to 256 tasks,
turns R2Ts into Data-Out descriptors, tracks received Data-In PDUs in per-task
bitmaps, asks for lost PDUs with SNACKs, and posts completions to the host in
command order. It is implemented flat in ASAP7 at 900 MHz with 11 SRAM macros.
The level, the top module and the sign-off configuration are all named
``lichen_dseq``. What is seen at the ports and registers is specified in the
interface specification. This document gives the structure, the clocking, the
floorplan and the budgets.

Data flow
---------

Events flow from west to east. The command and header ports each have a
two-entry skid buffer with a registered ready. The distributor sends each event
to the task pipeline of its tag's parity, so that a task lives in one pipeline
and same-task hazards never cross pipelines. The R2T queue, the segmenter, the
transmit arbiter and the status sequencer are shared by both pipelines.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - input buffers
     - ``dseq_skid``
     - core
     - two-entry skid buffer on ``cmd_*`` and ``hdr_*``
   * - distributor
     - ``dseq_distributor``
     - core
     - routes by ``tag[0]``, headers first on a collision, stamps completion and bitmap slots, admits an event only with a credit in each of its pipeline's output queues
   * - bitmap slot pool (x2)
     - ``dseq_slot_pool``
     - core
     - 64 bitmap slots per pipeline
   * - task pipeline (x2)
     - ``dseq_task_pipe``
     - core
     - reads task state and bitmap, checks, merges, advances the read window, writes back, and requests R2T ranges, SNACKs and completions
   * - R2T queue
     - ``dseq_r2t_queue``
     - core
     - merges both pipelines' R2T ranges into the 64-entry pending R2T table
   * - segmenter
     - ``dseq_segmenter``
     - core
     - cuts the head range into Data-Out descriptors, one a cycle, with a bypass when the table is empty
   * - transmit arbiter
     - ``dseq_tx_arbiter``
     - core
     - merges SNACKs and Data-Out descriptors onto ``desc_*``
   * - status sequencer
     - ``dseq_status_seq``
     - core
     - posts completions in command order from a flip-flop window or the completion ring
   * - session registers
     - ``dseq_session_params``
     - core
     - eight sessions of negotiated lengths, counters and status, behind the core side of the ring bridge
   * - register ring node
     - ``dseq_ring_node``
     - ring
     - forwards ring packets, answers its own, bridges accesses to the core by a four-phase handshake
   * - TAP
     - ``dseq_tap``
     - tck
     - IEEE 1149.1 controller with BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS
   * - MBIST controller
     - ``dseq_mbist``
     - core
     - March C- on all 11 macros in parallel
   * - memory wrappers
     - ``dseq_ram_2p``, ``dseq_ram_1p``
     - core
     - one macro each, with its BIST multiplexers and comparator
   * - cell wrappers
     - ``dseq_sync``, ``dseq_reset_sync``, ``dseq_clock_gate``
     - any
     - two-flop synchronizer, reset synchronizer, integrated clock gate

Task pipeline
-------------

Each pipeline accepts one event a cycle and never stalls once an event has
entered it. The distributor holds a credit for each of the pipeline's output
queues (R2T, SNACK and completion) for every event in flight, so that a full
queue holds the input ports and nothing inside the pipeline.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - event register after the distributor; drives the task state macros' read address
   * - E1
     - task state arrives; the bitmap slot from it drives the bitmap macros' read address; state forwarded from later stages
   * - E2
     - bitmap arrives; forwarding select; header checks; 128-bit merge; read window base advance; result registered as E3
   * - E3
     - write-back of task state and bitmap
   * - E4
     - R2T range, SNACK and completion requests into the output queues; task end broadcast

A same-task event in the next cycle sees its predecessor's full update. The
loop runs from the E3 register through the forwarding select, the checks, the
merge and the base advance back into E3 in one cycle. The base advance is part
of the loop because a Data-In in the very next cycle must see the new window
(a window found one stage later drops it). Forwarding also covers events two
and three cycles apart, because a write at the end of E3 and a read at the end
of E0 of a later event can fall on one edge, and the macros' read-during-write
data is never used.

A header yields its descriptor or SNACK in at most 8 cycles with no
contention: input register 1, E0 2, E1 3, E2 4, E3 5, E4 6, segmenter or SNACK
bypass 7, output register 8. The specification allows 10.

The credit loop from admission to the return of an unused credit is about 7
cycles, so queues of 8 R2T ranges and 8 SNACKs per pipeline keep one event a
cycle, and the completion queues hold 16 because every short task produces a
completion.

The task valid flip-flops are written at the end of E2 and read in E2, so
they need no forwarding. The bitmap slot read from the macro in E1 can be
stale when a same-task event is one to three cycles ahead; E2 then takes the
whole state and bitmap from the later stages and discards the bitmap read, so
the E1 bitmap address itself needs no forwarding. Task state is written back
for every event of an active task, the bitmap only while the task stays active,
and an event on an idle tag writes nothing. A new command clears its slot's
bitmap by its own write-back, so nothing is cleared when a task ends. The
distributor takes a slot when it admits a data command, and the pipeline
returns it in E4, for a refused command and for an ended task alike.

Ending a task
-------------

A task ends by its SCSI Response, by an abort, or by a protocol error. The
pipeline then clears the task's valid bit, frees its bitmap slot and
broadcasts the tag. Every queue entry and working register that holds an R2T
range or a SNACK of that tag is marked dead in the same cycle and dropped.
A tag match is used rather than a generation count, because a count wraps when
a tag is aborted and reused several times while ``desc_ready`` is held low.
Headers are matched by the full 32-bit Initiator Task Tag, so late headers of
an ended task never touch the tag's next task.

Memories
--------

All macros are ASAP7 platform SRAMs, each in a wrapper that holds its BIST
multiplexers and read comparator. Read data is registered in the stage that
uses it.

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - task state, 128 tasks a pipeline
     - ``fakeregfile_128x64``
     - 4
     - two per pipeline, bits 63:0 and 127:64
   * - read and write bitmaps, 64 slots a pipeline
     - ``fakeregfile_64x64``
     - 4
     - two per pipeline, bits 63:0 and 127:64
   * - pending R2T table
     - ``fakeregfile_64x64``
     - 2
     - 64 entries of 128 bits
   * - completion ring
     - ``fakeram_256x64``
     - 1
     - 256 entries of 64 bits, single port

The macros cover 4 x 280.9 + 6 x 234.1 + 702.2 = 3,230 um2. Task valid bits,
the slot pools, the completion ready bits and the flip-flop window of the
status sequencer are flip-flops, so that a core reset clears every task in one
cycle and the macros are never swept.

Completions that arrive in command order never touch the single-port ring,
because the head and the next eight slots are held in flip-flops. A completion
further ahead costs a ring write and later a ring read. When the head waits in
the ring, reads go first and new far completions wait in their queues, so that
the backlog after a slow head drains and the rate returns to one a cycle.

``BITMAP_W`` is 128, the planned width. The first synthesis of the full design
gave 47,102 cells, 6% below the 50,000 estimate, so the width stays at the top
of the accepted range of 64 to 128.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 1.111 ns (900 MHz grade), 1.0 ns (1.0 GHz grade)
     - pipelines, queues, segmenter, status sequencer, session registers, MBIST
   * - ``ring_clk``
     - 5.0 ns
     - register ring node
   * - ``tck``
     - 40 ns
     - TAP

The three clocks are mutually asynchronous. ``core_rst_n`` and ``ring_rst_n``
pass through two-flop reset synchronizers and are then applied synchronously
through a registered tree. ``trst_n`` clears the TAP asynchronously, as IEEE
1149.1 requires with ``tck`` stopped, and is released through a synchronizer
on ``tck``. Crossings use two-flop synchronizers: ring accesses to the core by
a four-phase handshake whose data registers have no reset, and MBIST start and
done between ``tck`` and ``core_clk`` as levels, with the fail bits and cycle
count held stable before done rises.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - core 1.111 ns or 1.0 ns by grade, ring 5 ns, tck 40 ns, asynchronous
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``mbist``
     - as ``func``
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select 1
   * - ``tap``
     - as ``func``
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select free
   * - ``shift``
     - all three at 10 ns, one phase
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - all three at 10 ns, one phase
     - ``scan_mode`` 1, ``scan_en`` 0

Speed grades
------------

One layout is sold in two speed grades, which differ only in the period of
``core_clk`` in the ``func``, ``mbist`` and ``tap`` modes (see the interface
specification, section Speed grades). The 900 MHz grade keeps the
specification's limits; the 1.0 GHz grade has its own locked limits with
``core_clk`` at 1.0 ns, the port budgets kept in ns and the macro loads scaled
to 3.34 and 2.23 mW. The constraints are one set: ``constraints/grade.sdc``
takes the period from ``CORE_PERIOD_PS``, which each sign-off configuration
passes (1,111 or 1,000 ps) and which the Makefile sets to 1,000 ps for
synthesis and layout. The layout is closed at 1.0 GHz and signed off at both
periods.

Release 1.1's layout timed at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed base of release 1.1 (run R10), timed at SS with the layout flow's
extraction and ``constraints/func.sdc`` at 1,000 ps, misses setup by 60.3 ps
with a total negative slack of 6.94 ns over at least 410 endpoints. Sign-off's
own timing of release 1.1's layout at 1.0 GHz (run R13) reads -53.8 ps, with
186 of 26,423 endpoints missing by 3.56 ns in all. The
``mbist`` and ``tap`` modes give the same worst path; ``mbist`` has 230
failing endpoints, all of them paths that ``func`` shares (the MBIST
controller's own paths do not fail). The failing path groups, worst first:

.. list-table:: Path groups of release 1.1's layout at 1,000 ps (SS, ``func``)
   :header-rows: 1

   * - Group
     - Worst slack
     - Cause
   * - macro read advance: ``u_bm0_lo``, ``u_bm0_hi``, ``u_bm1_lo``, ``u_bm1_hi`` to ``e3_ws``, ``e3_push_cpl``, ``e3_free``, ``e3_end``, ``e3_bm`` of both pipelines (about 110 endpoints)
     - -60.3 ps
     - the bitmap read (about 240 ps in the typical-only view under the doubled derate), then the search for the first clear bit and the window advance in 22 cells; run R08 found the macro clocked 73 ps after its capture register
   * - pipeline 0 forwarding: ``u_pipe0.e4_tag`` to ``e2_read_r2t``, ``e2_read_datain``, ``e2_read_first_pdu``
     - -59.7 ps
     - the tag compare of the write-back stage (XOR2, NOR2, AND4), then a chain of 20 majority cells of a compare, into the read select: 34 cells
   * - ring register decode: ``u_ring_node.access_addr`` to ``u_session_params`` counters and ``answer_data`` (about 60 endpoints)
     - -53.4 ps
     - a crossing from ``ring_clk``, bounded by one core period in the crossing constraints: the held address is decoded into the counter's update in 13 cells and 8 buffers
   * - pipeline range checks: ``u_pipe1.e1_ev`` and ``u_pipe0.e1_ev`` to ``e2_ahead_first_pdu``, ``e2_ahead_in_burst``, ``e2_open_r2t``
     - -49.6 ps
     - a full adder and a chain of 13 majority cells of an offset compare, then the burst select: 25 cells
   * - R2T queue and segmenter: ``u_r2t_queue`` head and ``u_queue0.rd_ptr`` to ``u_segmenter.cur_last_length``; ``u_segmenter.cur_tlog`` to ``cur_offset``
     - -48.1 ps
     - the end-tag compare and head select in 22 cells; the queue read and the segmenter's length select in 19
   * - ``cpl_ready`` input to ``u_status_seq.spare_count``
     - -45.4 ps
     - the port budget of 610 ps leaves 355 ps in the block at 1.0 GHz, ahead of a count update
   * - state macro read: ``u_st1_hi`` to ``u_pipe1.e2_read_first_pdu``
     - -37.4 ps
     - a state read and the read-stage merge
   * - status sequencer: queue read pointers to ``in_ring``, the completion ring's enable and the window clock-gate enables (about 100 endpoints)
     - -35.0 ps
     - the queue select and window compare in 15 cells, into a clock gate's enable
   * - others: ``u_pool1.free_mask``, ``u_tx_arbiter`` output
     - -10.1 ps
     - find-first and arbitration

Fixes in order of cost
~~~~~~~~~~~~~~~~~~~~~~

Since the failing groups span six units, a fix has to act on all of them; a
local change to the worst path alone would leave -50 ps elsewhere.

.. list-table:: Fixes for the 1.0 GHz grade, cheapest first
   :header-rows: 1

   * - Fix
     - Cost
     - Expected gain
     - Outcome
   * - synthesis against the 1.0 ns clock at high effort (release 1.1 was synthesized at 1.111 ns, medium effort)
     - none in the RTL; one synthesis
     - the estimate of synthesis moved from 245 ps short (1.0 ns, medium) to 25 ps short (1.0 ns, high), with 936 fewer cells than at 1.111 ns
     - adopted: with the flow's old margins the first layout routed to +42.9 ps setup at SS in the flow's report
   * - repair margins of 60 ps for setup and 20 ps for hold
     - hold buffers, a few hundred upsized cells
     - about 20 ps of setup, and hold up from 9.6 ps at FF
     - adopted: +61.5 ps setup at SS and +17.0 ps hold at FF in the flow's report
   * - SLVT cells available to the repair, within the 28% allowed
     - the leakage of each SLVT cell, above that of LVT
     - faster cells on the repaired paths, without moving any cell
     - measured, not adopted: +66.5 ps setup with 2,169 SLVT cells (3.8%), 5 ps more than without, and hold at FF 3 ps lower
   * - an earlier clock for the bitmap macros: their clock buffer driven one tree level higher, with hold buffers on their inputs
     - hold buffers on the macro inputs, whose hold is about +27 ps at FF (R08)
     - about 45 ps on the macro read advance only (R08), none on the other groups
     - not needed
   * - a placement region for the advance logic near the bitmap channel
     - a fence and its legalisation
     - part of the wire delay of the macro read advance only
     - not needed
   * - an RTL retime of the window advance (a register after the bitmap read)
     - a cycle of the pipeline, which the bench's cycle counts forbid unless hidden
     - the whole read in a cycle of its own
     - not needed; no RTL change

The layout of release 1.2 therefore uses the release 1.0 RTL unchanged, a
fresh synthesis at 1.0 ns and the repair margins above. Its sign-off figures
are in run R13.

Power and area
--------------

Release 1.2 (run R13) spends 15.07 mW in cells at the 1.0 GHz workload: 45.15
mW of sign-off power less the 30.08 mW of macro loads that the locked limits
set. The tables below come from the sign-off power run's own per-instance
power (``make power_breakdown``, ``scripts/power_breakdown.py``), which
groups the cells by what they are in the final netlist: the clock network
traced from the clock ports through buffers and gates, the flip-flops and
lockup latches, the clock gates, the hold buffers (``holdNNNN``), the
buffers of timing repair and port buffering, the spare cells and the rest.
The macros' own load is outside the cells' figure; their row holds only the
switching of their pins. Areas are those of sign-off's cell area (typical
Liberty, fill, decap and taps left out).

.. list-table:: Release 1.2 at the 1.0 GHz workload, by group (R13, mW and um2)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Area
   * - clock network
     - 749
     - 1.773
     - 2.565
     - 0.004
     - 4.343
     - 181.2
   * - flip-flops and lockup latches
     - 12,960
     - 7.105
     - 0.353
     - 0.004
     - 7.463
     - 4,710.5
   * - clock gates
     - 106
     - 0.049
     - 0.011
     - 0.000
     - 0.060
     - 27.8
   * - combinational logic
     - 31,389
     - 0.815
     - 1.129
     - 0.011
     - 1.955
     - 3,106.6
   * - hold buffers
     - 4,182
     - 0.169
     - 0.065
     - 0.001
     - 0.234
     - 349.3
   * - repair and port buffers
     - 5,841
     - 0.173
     - 0.774
     - 0.004
     - 0.952
     - 506.9
   * - spare cells
     - 1,155
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 112.3
   * - macros (pins only)
     - 11
     - 0.000
     - 0.065
     - 0.000
     - 0.065
     - 
   * - total
     - 56,393
     - 10.085
     - 4.962
     - 0.025
     - 15.072
     - 8,994.6

Nearly four fifths of the power is clock: the internal power of the
flip-flops, almost all of it at their clock pins, and the tree. A flip-flop
whose clock runs on every edge costs about 1.2 uW at 1.0 GHz whatever its
data does. Leakage is under 0.2% at the typical corner of the power run.

.. list-table:: Release 1.2 at the 1.0 GHz workload, by unit (R13, mW and um2)
   :header-rows: 1

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Total
     - Area
   * - clock network
     - 1.773
     - 2.565
     - 0.004
     - 4.343
     - 181.2
   * - ``u_pipe0``, ``u_pipe1`` (each)
     - 2.20
     - 0.46
     - 0.004
     - 2.66
     - 1,276
   * - ``u_r2t_queue``
     - 0.934
     - 0.070
     - 0.002
     - 1.006
     - 1,370.7
   * - repair and port buffers
     - 0.173
     - 0.774
     - 0.004
     - 0.952
     - 506.9
   * - ``u_status_seq``
     - 0.761
     - 0.062
     - 0.002
     - 0.824
     - 1,444.2
   * - ``u_session_params``
     - 0.618
     - 0.009
     - 0.000
     - 0.628
     - 368.9
   * - ``u_tx_arbiter``
     - 0.419
     - 0.025
     - 0.001
     - 0.445
     - 642.7
   * - top-level logic
     - 0.130
     - 0.267
     - 0.002
     - 0.399
     - 596.5
   * - hold buffers
     - 0.169
     - 0.065
     - 0.001
     - 0.234
     - 349.3
   * - ``u_hdr_skid``, ``u_cmd_skid``
     - 0.310
     - 0.039
     - 0.000
     - 0.349
     - 252.3
   * - all others
     - 0.797
     - 0.174
     - 0.002
     - 0.973
     - 1,082.4

Clock gating
~~~~~~~~~~~~

In release 1.2, 10,401 of the 12,852 flip-flops (80.9%) sit behind one of
the RTL's 106 clock gates. The pipelines' stage gates (148 to 515
flip-flops each) are open in 81% of the workload's cycles, the header skid's
head register in 92% and the command skid's in 71%, the tail registers in
about 1%, and the 48 entry gates of the R2T and status queues in 0.9% or less.
The gates of the transmit arbiter's output and skid registers and of the
status sequencer's output are open on every cycle. Of the 2,451 flip-flops
without a gate, 1,827 load under an enable through a multiplexer and took 2.15
mW: 564 in ``u_r2t_queue``, 506 in ``u_session_params`` (the session
registers and event counters, clocked on 94% of the cycles, whose outputs
change in under 0.3% of them), 408 in ``u_status_seq``, 274 in the
pipelines, 32 in ``u_mbist`` and 31 in ``u_tx_arbiter``.
``make power_breakdown`` lists every gate with its flip-flops and the share of
cycles in which its clock runs.

Hold buffers by cause
~~~~~~~~~~~~~~~~~~~~~

``make hold_causes`` reads the base's final DEF, takes the hold buffers out,
estimates the wires from placement, and lists every endpoint whose hold
slack then falls below the repair margin of 20 ps, for each sign-off mode
and the flow's own constraints at both corners. Each buffer is then given
the endpoint of the worst hold path through it under the flow's constraints
at FF, and that endpoint's cause.

.. list-table:: Release 1.2's 4,182 hold buffers by cause (R13 base)
   :header-rows: 1

   * - Class
     - Buffers
     - Without the buffers
     - Modes and corner that need them
   * - macro input pins
     - 1,537
     - 1,223 miss hold, 314 only the margin
     - ``func``, ``capture``, ``tap`` at FF
   * - inputs with a minimum delay of 0 at the mean arrival (``core_clk`` 904, ``ring_clk`` 48, ``tck`` 1)
     - 953
     - 893 miss hold
     - every mode at FF, ten at SS
   * - crossings timed edge-aligned (``ring_clk`` to ``core_clk`` 561, ``tck`` to ``core_clk`` 11)
     - 572
     - 513 miss hold, by up to 118 ps
     - ``capture`` only (21 also ``shift``)
   * - scan paths
     - 562
     - only the margin (mean slack 17 ps)
     - FF
   * - register-to-register data
     - 255
     - only the margin
     - ``func``, ``capture``, ``tap`` at FF
   * - endpoints that no sign-off mode puts below the margin on placement estimates
     - 303
     - 
     - 10 only under the flow's constraints; the others' cause was not traced further

The repair margin of 20 ps alone accounts for 1,250 of them. The SRAM clock
pins came 265 to 294 ps after the clock edge at SS, against 253 to 273 ps
for the flip-flops, so nearly every macro input needed delay. 2,226 of the
buffers sit in the west third's open rows, 953 in channels and corridors
(``make hold_buffers``).

Fixes in order of cost
~~~~~~~~~~~~~~~~~~~~~~

Each fix was judged on a complete layout to the routed ECO (the flow reaches
it in three minutes) and a sign-off power run; the trial layouts are run
R14's.

.. list-table:: Power and area fixes, cheapest first (1.0 GHz workload)
   :header-rows: 1

   * - Fix
     - Cost
     - Expected gain
     - Outcome
   * - capture on one clock at a time: hold between clocks off the functional D pins in the capture, shift and flow constraints (review item PR-2)
     - more capture patterns; test document
     - the 572 crossing buffers
     - adopted; no crossing endpoint is left below the margin
   * - delay cells ``HB1xp67`` to ``HB4xp67`` freed for hold repair; the platform bars every ``xp`` cell
     - pin access and DRC of ``xp`` cells at detailed routing
     - fewer cells for the same delay
     - adopted. Release 1.2 already held 2,116 ``xp`` logic cells (``INVxp33``, ``NOR2xp67``, ``NAND2xp67``) from the floorplan stage's repair, which does not apply the don't-use list, and routed DRC-clean; with the delay cells and one-clock capture, 2,774 hold buffers and hold at FF +16.6 ps at sign-off (R14-1)
   * - clock gates inferred by synthesis for registers with an enable
     - about 0.26 um2 a gate, a deeper tree behind it, and a lockup latch for every branch that a chain crosses
     - most of the 2.1 mW of enable flip-flops without a gate
     - adopted: 212 gates for 903 bits; 14.64 mW, but the clock tree grew by 383 buffers and the chains by 212 lockup latches, for 9,013.7 um2 (R14-1). The session registers and counters got none, since their enables come from the ring crossing, which the constraints bound by an exception
   * - repair hold once, on global routes, instead of after the tree and again after global routing
     - none
     - fewer buffers placed on estimates that later change
     - measured, not adopted: 3,159 hold buffers (R14-2)
   * - clock tree of ``BUFx4f`` to ``BUFx16f`` in place of ``BUFx12`` to ``BUFx24``
     - more levels, insertion and skew to be kept within 350 and 80 ps
     - a third of the buffers' internal power at the leaves
     - adopted: 14.19 mW, 0.45 mW less than R14-1 (R14-3)
   * - sizing down after repair (``repair_timing -recover_power``)
     - setup slack
     - area and switching power of cells off the critical paths
     - measured, not adopted: it gave away the setup slack, to +16.8 ps in the flow's report, for 50 um2 (R14-4); with a setup margin of 35 ps kept, 9 um2 for 6 ps (R14-8)
   * - lockup latches only where a chain changes clock, not between clock-gate branches of one clock
     - scan paths between branches timed and repaired as any other
     - 318 latches, 64 um2
     - adopted with the next fix in release 1.3, against the specification, and withdrawn in release 1.3.1 (review item RL-1): the latches stand at every branch crossing again
   * - SRAM clock buffers hung one tree level higher
     - setup on the macro inputs, whose worst path had 63 ps
     - the SRAMs' 40 ps lag, and most of the macro-pin hold buffers
     - adopted: with the lockup change, 2,251 hold buffers, 13.84 mW and 8,734.1 um2 (R14-5); the SRAMs' latency at SS, 240 to 280 ps, now lies within the flip-flops' 247 to 291 ps (R14-6)
   * - setup repair margin of 35 ps in place of 60 ps
     - about 15 ps of setup at sign-off
     - buffers and upsized cells of the last 25 ps
     - adopted: 2,037 hold buffers, 13.83 mW, 8,683.1 um2 (R14-6); a margin of 28 ps gave 2,310 hold buffers (R14-7), and was not taken
   * - clock gates in the RTL for the session registers and event counters of ``u_session_params`` (enable: reset, a served ring access, or the counter's event)
     - 17 gates, an RTL change; every register's value cycle for cycle as before, revision 2's patch applies with an offset
     - 0.6 mW of the 509 flip-flops clocked on every edge
     - adopted: 13.01 mW, 2,034 hold buffers, 8,719.1 um2 (R14, the base of release 1.3)
   * - an earlier clock for the input registers (review item PR-4)
     - hold on every path that they launch, within 5% of the period
     - the input buffers, 295 in R14
     - not needed: the targets are met without it, and the skid registers feed 128-bit selects into both pipelines, whose hold would carry the offset
   * - release 1.3.1: one inferred gate for each enable of up to 8 bits (synthesis ``-max_bits 8``), so that fewer branches need latches
     - a gate of 8 flip-flops and a latch needs ``ICGx2`` or a tree buffer
     - 85 gates and 85 latches, about 41 um2
     - adopted: 127 inferred gates, 250 latches; see the release 1.3.1 figures below
   * - release 1.3.1: ``ICGx2_ASAP7_75t_R`` freed for the tree builder
     - 0.015 um2 a gate over ``ICGx1``
     - the two tree buffers that a 4-bit gate with its latch got under it (1,365 clock buffers against release 1.3's 816)
     - adopted: 1,025 clock buffers with 212 gates (R16-D), and with the 127 gates above, 1,984 hold buffers and 8,793.8 um2 (R16-E)
   * - RVT in place of LVT on paths with slack at both grades
     - setup at SS
     - leakage, which is 0.02 mW at the typical corner
     - not pursued: no gain on the figures of this release

The hold repair margin stayed at 20 ps in release 1.3: the base's hold at FF
reads about 3.4 ps below the flow's margin at sign-off (R14-1: +16.6 ps), and
review item PR-1 asks for at least +13.7 ps. Release 1.3.1 repairs to 19 ps:
with the branch latches and the port buffers kept, 20 ps took 2,140 hold
buffers and 19 ps 1,803 (R16), and sign-off read +13.9 ps at FF (R17), 5.1
ps below the margin, on an input port path.

Test
----

Every flip-flop is a scan flip-flop, the TAP's included, on 16 chains whose
lengths are within 2% of each other, ordered by placement within each clock
domain and clock-gate branch. A lockup latch (``DLLx1``) is placed wherever a
chain crosses domains or clock-gate branches, as the specification requires:
from one clock to another, from one clock-gate branch to another, and between
a gated branch and the free-running clock of the same domain in either
direction. Release 1.3 kept latches only between domains and missed this
rule; release 1.3.1 restores it (review item RL-1). Every clock gate takes ``scan_en`` on its test
enable. MBIST runs March C- (10 operations a word) on all 11 macros at once,
one operation a core cycle, so the 256-word ring bounds a run at about 2,560
cycles, well inside the 10,000 allowed.

Floorplan
---------

The outline is a landscape 3:2 rectangle at 54% utilization after synthesis
with scan flip-flops. It is computed from the synthesized netlist, with every
flip-flop counted at its scan twin's area, and was fixed at RTL freeze
(commit 5bbcb52): the core is 177.82 by 118.53 um and the die 184.30 by
122.85 um, with 3.24 um margins left and right and 2.16 um top and bottom.
Taps, the clock tree and repair bring the routed utilization to about 58%.

::

   north   ring_* and TAP ports (x 10 to 60 um)
   +------------------------------------------------------------------+
   | ring node, TAP,  | P1 state and bitmap macros, north edge | cpl    |
   | MBIST controller |          pipeline 1 logic              | ring   |
   | hdr_*  distributor                                        | status | cpl_*
   | cmd_*            |          pipeline 0 logic              | seg    | desc_*
   |                  | P0 state and bitmap macros, south edge | R2T    |
   | core_clk (SW)    |                                        | tx arb |
   +------------------------------------------------------------------+
   south   scan_* ports

Each pipeline's four macros sit in a row against its own edge in mirrored
pairs (R0 and MY), whose M4 pins face a shared channel wide enough for hold
buffers. No macro is turned by 90 degrees. Input and output registers of every
port stay near their pins.

The ``core_clk`` spine enters at the southwest corner. Macro clock pins are
hung on the register tree after it is built. Insertion delay is at most
350 ps and skew at most 80 ps at every corner.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, M7 straps and an M8 and M9 mesh fed from bumps on a 50 um pitch,
aligned to the die's lower left corner at (25, 25) um, VDD and VSS alternating
in a checkerboard. Each bump is a feed over a 16 um pad on the M9 straps.
Macros get their own M5 straps over their M4 supply pins.

Spare cells
-----------

Spare cells let a fix after tapeout be made in the metal layers alone. They
are placed in 77 groups of 17 cells, 1,309 cells in all, which is 2.4% of the
53,561 cells of release 1.3's final layout (taps, fill and macros aside; 2.3%
of release 1.2's 56,382). The reach sets their number, so a smaller design
holds a larger share. Each group is
two rows high and 5.08 um wide.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - ``INVx2``
     - 2
     - inversions, and the complement of a select
   * - ``BUFx2``
     - 1
     - a delay for a hold fix, or a repeater on a new long net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function with the inverters
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a gated term or a qualified enable in one cell
   * - ``AO22x1``
     - 1
     - a two-way multiplexer from a select and its complement (the library has no MUX2)
   * - ``XOR2x1``
     - 1
     - a polarity change, a compare or a parity bit
   * - ``SDFHx1``
     - 2
     - a new state bit, scan-capable like every other flip-flop
   * - ``TIELOx1``
     - 1
     - ties every input of the group low
   * - ``TIEHIx1``
     - 1
     - an open constant 1 for a change that needs one

All spare cells are RVT, because they leak for the life of the part and a
metal fix rarely lies on a critical path. The group centres lie on a grid of
11 by 7 cells of 16.17 by 16.93 um over the core. Where a centre falls on a
macro or its halo, the group goes on the nearest free pair of rows; the
channels between macro pairs and the corridors along the core edges take
groups like any other row. The reach of a group from a row point is the
distance to the group's farthest cell. Every row is sampled every 1 um, and
further groups go at the row point farthest from its nearest group until
every point lies within 14.5 um, the plan's reach of about 15 um less the
sampling step of the check on the final layout. On the grid of release 1.2
no further group was needed: the farthest row point is 14.4 um from a whole
group, and ``make spare_reach`` measures the same on the final layout, every
row every 0.5 um, channels and corridors included.

Release 1.1 had 56 groups on a 9 by 6 grid, measured from group centres on
every other row outside the channels and corridors. A whole group lay within
16.4 um of every row point outside them and within 19.8 um in them, which
missed the reach.

The groups go in after global placement, once the scan chains are stitched.
Every cell is locked in place, and every input is on the group's tie net. The
tie nets and all cells but the flip-flops are dont_touch, so that no repair,
resize or buffer removal reaches them. A dont_touch flip-flop stops the clock
tree builder, so the flip-flops are left free. Their clock, data and scan
inputs are on the dont_touch tie net, no step has reason to touch them, and
the spare check compares every spare cell of the final layout with the placed
one. Sign-off's structure check needs no entry for them, because their
outputs are open and their inputs are on driven tie nets.

The spare flip-flops stay off the scan chains. The chains are stitched before
the spares go in, so their balance is unchanged, and a tied flip-flop would add
a stage that captures only a constant. A flip-flop brought into use takes its
clock from the nearest leaf net of its domain's tree. Its reset is synchronous,
like every other reset of the core, through a spare gate on its data input
(for example a NOR2 of the synchronized reset and the inverted next state). It
joins the nearest chain by metal: ``SE`` to ``scan_en``, ``SI`` from the chain
and its output to the next element, which lengthens that chain by one of about
794 flip-flops, within the 2% balance.

Budgets
-------

.. list-table:: Timing budgets at SS, 0.63 V, 100 C
   :header-rows: 1

   * - Path
     - Budget
   * - register to register
     - 1,111 ps less 35 ps uncertainty and 5% OCV, about 900 ps of logic and wire; at 1.0 GHz 1,000 ps, about 800 ps
   * - macro read to register
     - about 230 ps clock-to-output plus 10% for a typical-only view, so about 700 ps left
   * - register to macro
     - about 850 ps through the BIST multiplexer, with 55 ps macro setup
   * - command and header inputs
     - 611 and 661 ps from pin to first flip-flop, less uncertainty; 500 and 550 ps at 1.0 GHz
   * - descriptor and completion outputs
     - 611 and 501 ps from clock to pin, less uncertainty; 500 and 390 ps at 1.0 GHz

Hold uses 8 ps of uncertainty at SS and FF. SLVT cells are at most 28% of all
cells.

The IR limit is 3% of the supply at 1.25 times the heavier of the sustained
workload and the all-macro MBIST run. Static drop is linear in load, so the
1.0 load is held to 2.4%. Macro loads are 3 mW for each 128x64 and 256x64
macro and 2 mW for each 64x64 macro, 27 mW in all; at 1.0 GHz they are 3.34
and 2.23 mW, 30.1 mW in all, and 37.6 mW at 1.25 times. The IR scripts read
them from the locked limits of the grade that they measure. Power and IR runs use
copies of the macros' Liberty without power tables, made at build time, so
that the macro load is exactly the specification's and not counted twice.
