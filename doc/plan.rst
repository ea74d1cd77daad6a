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

Portrait derivative
-------------------

A second adapter die gives the sequencer a portrait slot of the same area,
with its neighbours on other sides. Release 1.4 adds a new layout of the
block in that slot, built from scratch and not by an ECO. Its function is
metal revision 2's (IDCODE ``0x2D5E0001``, ``STATUS[31:28]`` = 2): it is
synthesized from ``rtl/`` with ``eco/revision2.patch`` applied to a copy, the
netlist that the ECO's layout is already compared with, and its bench is the
bench with the same patch. Macros, clocks, modes, port names, resets, scan
with a lockup latch at every domain and clock-gate branch crossing, MBIST,
both speed grades from one layout closed at 1,000 ps, the spare groups and
every target of the specification stay as in release 1.3.1. The outline is a
setting of the flow (``FLOW_OUTLINE``, ``flow/outline_settings.tcl``): the
same scripts place pins, macros, bumps, grid, spares and chains from the
outline's edges, and the landscape layout is unchanged by it.

Outline
~~~~~~~

The landscape outline turned by 90 degrees: core 118.53 by 177.82 um (the
rows give 177.66 um), die 122.85 by 184.30 um, 22,642 um2 and aspect 0.667,
with margins of 2.16 um west and east and 3.24 um south and north. The
utilization is the parent's: 52.6% at the floorplan, with every flip-flop at
its scan twin's area.

::

    north   core_clk (NW)  cmd_* (x 7 to 60 um)   hdr_* (x 63 to 120 um)
    +-----------------------------------------------+
    | scan_* | cmd and hdr skids, distributor        | ring_*, TAP
    | (west, |                ring node, TAP, MBIST  | (east, y 144
    | y 144  |                session registers      |  to 179 um)
    | to 159)|                                       |
    |--------+                              +--------|
    | st0/bm0|  pipeline 0     pipeline 1   | st1/bm1|
    | column |  logic          logic        | column |
    | (MY)   |  R2T queue      status seq.  | (R0)   |
    |        |  tx arbiter                  |        |
    |        |  [R2T pair]   [completion]   |        |
    +-----------------------------------------------+
    south   desc_* (x 15 to 60 um)    cpl_* (x 63 to 108 um)

Pins
~~~~

.. list-table:: Pins of the portrait outline (R19)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Stretch
     - Pins and pitch
   * - north
     - ``core_clk``, ``core_rst_n`` at the northwest corner; ``cmd_*``; ``hdr_*``
     - M5
     - x 3 to 5 um; 7 to 60 um; 63 to 120 um
     - 262: 2, 130 at 0.41 um, 130 at 0.44 um
   * - south
     - ``desc_*`` on the west half, ``cpl_*`` on the east half, between the macro columns
     - M5
     - x 15 to 60 um; 63 to 108 um
     - 196: 130 at 0.35 um, 66 at 0.68 um
   * - east
     - ring ports, then the TAP (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``), above pipeline 1's column
     - M4
     - y 144 to 179 um
     - 105 at 0.34 um
   * - west
     - ``scan_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``, above pipeline 0's column
     - M4
     - y 144 to 159 um
     - 34 at 0.44 um

Every pin sits on a routing track, at two tracks (0.096 um) or more from its
neighbours, and each bus keeps its bit order along its edge.

Macros, channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipeline's four macros stand in one column against its own edge, on the
south edge, unrotated, their M4 pins facing the core: pipeline 0's column on
the west edge mirrored (MY), pipeline 1's on the east edge in R0. From the
south: the state pair (128x64, 33.6 um high), then the bitmap pair (64x64,
28.0 um), with the 1 um halos between them, so that a column reaches 136 um.
A column stands flush with the core edges: no bus passes it on its outer
side, and a corridor there would hold rows too narrow for a spare group (the
first trial left a row point 17.4 um from a whole group there). The two R2T
macros face a 12 um channel between the columns (MY and R0), and the
completion macro (256x64, R0) stands with its centre at x = 75 um, under the
bump column there; all three stand 14 um above the south core edge, which
leaves the ``desc_*`` and ``cpl_*`` port registers a band of 13 um below them
(review item PD-1).

.. list-table:: Macro placement (lower left corner, um)
   :header-rows: 1

   * - Macros
     - Orientation
     - x
     - y
   * - ``u_st0_lo``, ``u_st0_hi``, ``u_bm0_lo``, ``u_bm0_hi``
     - MY
     - 2.16
     - 4.32, 41.04, 77.76, 108.00
   * - ``u_st1_lo``, ``u_st1_hi``, ``u_bm1_lo``, ``u_bm1_hi``
     - R0
     - 112.05
     - 4.32, 41.04, 77.76, 108.00
   * - ``u_rt_lo``, ``u_rt_hi``
     - MY, R0
     - 25.92, 46.82
     - 17.28
   * - ``u_cring``
     - R0
     - 67.12
     - 17.28

Every macro has a hard keep-out of 1 um around it. Global placement fills a
strip of 6 um beside each column's pins, and the R2T pair's channel, to 40%
at most, so that the BIST multiplexers sit at the pins and hold buffers still
find room; from detailed placement on these are soft. ``make
portrait_floorplan_check`` holds the derivative to its own outline, pin
edges, stretches and layers, macro edges, orientation and keep-outs, and to
the chains; ``make portrait_floorplan_pin_test`` shows it failing on a copy
of the floorplan with ``tdo`` moved to the west edge, on that pin alone.

Bumps and power grid
~~~~~~~~~~~~~~~~~~~~

The bumps keep the 50 um array from (25, 25) um, now two columns by four
rows: VDD at (25, 25), (75, 75), (25, 125) and (75, 175) um, VSS at (75, 25),
(25, 75), (75, 125) and (25, 175) um, each fed over a 16 um pad on the M9
straps (``signoff/lichen_dseq_portrait.bumps.toml``, written by ``make
portrait_floorplan_ir``). The grid is the landscape's: M1 and M2 rails, M5
and M6 straps at 5.4 um, M7 at 2.7 um, an M8 and M9 mesh at 6 um, and M5
straps over each macro's M4 supply pins. Four VDD bumps carry the load, about
19 mA each at 1.25 times the 1.0 GHz load.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the northwest corner, 153.6 um of spine from the
core's centre, and the farthest macro clock pin (``u_st1_lo``, southeast) is
about 272 um of Manhattan wire from the pin, as in the parent. The tree's
top buffer stands at the pin, 51 um from the nearest SRAM clock buffer, so
that no two strong clock buffers stand side by side.

Spare cells
~~~~~~~~~~~

The grid of group centres turns with the outline: 7 by 11 cells of 16.93 by
16.15 um over the core, 77 groups on it and 3 more where macros pushed
groups off, 80 groups and 1,360 cells in all; the farthest row point lies
14.4 um from a whole group.

Budgets
~~~~~~~

The new wire lengths move five budgets. ``make budgets`` reads the first four
on a final layout at each corner under the ``func`` constraints at 1,000 ps
(``make portrait_budgets`` on the derivative), with the flow's extraction;
sign-off checks the same paths with its own. Both columns come from the
layouts of release 1.4's build: the landscape layout is R17's, unchanged.

.. list-table:: Budgets that the outline moves, 1.0 GHz, SS (hold at FF)
   :header-rows: 1

   * - Budget
     - Paper figure for the portrait
     - Landscape (R17)
     - Portrait (R19)
   * - pin to port register: ``cmd_*``, ``hdr_*`` inputs (500 and 550 ps less uncertainty)
     - pins and skids both at the north edge, wires of 10 to 50 um
     - setup +81.0 and +123.3 ps; hold +17.5 and +17.0 ps
     - setup +70.6 and +79.8 ps; hold +15.4 and +15.5 ps
   * - port register to pin: ``desc_*``, ``cpl_*`` outputs (500 and 390 ps less uncertainty)
     - registers in the 13 um band under the inner macros, south pins
     - setup +131.2 and +116.5 ps
     - setup +94.0 and +150.3 ps
   * - the distributor to both pipelines
     - about 60 um from the north middle to each pipeline's centre, as in the parent
     - setup +204.6 ps to pipeline 0, +199.9 ps to pipeline 1
     - setup +187.4 and +185.5 ps
   * - the far corner's insertion (350 ps)
     - the farthest macro clock pin about 272 um of wire from ``core_clk``
     - 311.4 ps at ``u_bm1_lo`` (report of the tree: 295.9 ps over flip-flops and SRAM read clocks)
     - 284.4 ps at ``u_bm0_hi``; 284.5 ps over flip-flops and SRAM read clocks
   * - the port-register window, 5% of the period (50 ps at 1.0 GHz)
     - port registers on the tree's mean arrival
     - 712 registers within -13.8 to +9.8 ps of the flip-flops' mean at SS, -8.1 to +9.4 ps at FF
     - within -14.7 to +11.8 ps at SS, -8.6 to +12.5 ps at FF
   * - IR at 1.25 times the load (3% per rail)
     - 4 VDD bumps, about 19 mA each; the east column's foot 40 um from the x = 75 um bumps
     - 2.02% VDD, 2.00% VSS (``make ir_rails``)
     - 2.32% VDD, 1.41% VSS (``make portrait_ir_rails``, R19)

Each pin-to-register budget holds with margin at both grades, the distributor
reaches both pipelines as before, insertion at the far corner stays under
the specification's 350 ps, and the port registers stay well inside the
window. The floorplan's own IR estimate (``make portrait_floorplan_ir``:
56 mW spread evenly over the tap cells, macros at the locked loads) reads
17.1 mV on VDD, 2.44% at 1.0 load and 3.05% at 1.25 times, over its bar of
2.4%: the east column's foot stands 40 um from the nearest VDD bump column,
against about 25 um for any macro of the landscape layout. The final
layout's drop at 1.25 times the real load passes, with 0.68 points of the 3%
left to the bumps and package, against 0.98 points in the landscape layout;
the estimate's miss stays listed in the README.

Trial placement and full layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R18 judged the floorplan at placement and global route, and run R19 took
it to GDS; the records give each trial. The columns first stood behind a
2.16 um corridor on their outer sides like the landscape rows, and spare
placement stopped: the corridor's rows, 1.16 um wide inside the halo, took no
group. Flush with the edges, the placement and the global route had no
overflow (the tightest tile at 112% of what detailed routing can fill, 0.5%
of the die above 100%), setup +49.9 ps at SS and 2,447 hold buffers, 36%
above the landscape layout's 1,803. Two causes were read from the paths. The
repair after detailed routing started on one slew violation, a delay cell
driving the read enable that two macros of a column share 30 um apart, and
then padded 459 endpoints that met hold narrowly (453 buffers): slew is now
repaired on the global routes after the hold repair. The SRAM clocks, hung
one level above their leaf, came 20 ps after the flip-flops at SS, and
macro inputs took 620 buffers: in the portrait outline each SRAM clock
buffer hangs two levels above its leaf, which brought them within the
flip-flops' range and the hold buffers to 1,986. The first release run of
that layout then failed sign-off's ``electrical`` check on ``scan_out[5]``,
which still shared its net with logic: since then every output port that
shares its net with logic inputs after global routing gets a buffer of its
own (two on the derivative, none on the landscape layout). The rest of the excess lies
in register paths between gated branches: the columns spread each pipeline,
the R2T queue and the transmit arbiter over 130 um of height, so their gated
branches reach their flip-flops up to 15 ps apart. Clocking the skid
registers one level earlier and larger clock-leaf clusters both broke the
80 ps skew limit at SS and were not taken.

Figures against the landscape layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review item PD-2 holds the derivative's cell power at the 1.0 GHz workload,
hold buffers and cell area within 3% of the landscape layout's figures of
release 1.3.1 (R17), each measured by the same scripts, and hold at FF to at
least +13.7 ps in every mode. ``make portrait_plan_figures`` reads both
layouts' figures from the same build and prints them side by side. The
table gives R19's figures; the derivative's layout with release 1.3.2's
repairs (R22) and the landscape layout of release 1.3.2 (R21) are compared
the same way in the README and in run record R22.

.. list-table:: The derivative's figures (R19) beside the landscape layout's (R17)
   :header-rows: 1

   * - Figure
     - Landscape (R17)
     - Bound
     - Portrait (R19)
     - Verdict
   * - cell power, 1.0 GHz workload
     - 13.11 mW
     - 13.50 mW
     - 13.52 mW
     - missed by 0.02 mW; open (``portrait_cell_power``)
   * - hold buffers
     - 1,803
     - 1,857
     - 1,986
     - missed; open (``portrait_hold_buffers``)
   * - cell area
     - 8,803.6 um2
     - 9,067.7 um2
     - 8,827.9 um2
     - met
   * - hold at FF, 1.0 GHz and 900 MHz
     - +13.9 ps
     - +13.7 ps
     - +14.8 ps at both grades
     - met

The extra power is wire: the derivative's global route has 6% more wire
than the landscape layout's, in the north-to-south data flow and in the columns' macro nets, which
adds 0.18 mW in repair and port buffers, 0.11 mW in logic and 0.11 mW in the
clock network (166 more tree buffers, since the taller gated groups split
into smaller leaf clusters).
