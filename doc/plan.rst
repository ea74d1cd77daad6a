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

Test
----

Every flip-flop is a scan flip-flop, the TAP's included, on 16 chains whose
lengths are within 2% of each other, ordered by placement within each clock
domain and clock-gate branch. A lockup latch is placed wherever a chain
crosses a domain or a branch. Every clock gate takes ``scan_en`` on its test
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
are placed in 77 groups of 17 cells, 1,309 cells in all, which is 2.3% of the
56,382 cells of the final layout (taps, fill and macros aside). Each group is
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
