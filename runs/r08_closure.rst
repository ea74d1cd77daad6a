R08: closure after the freeze review
====================================

A review of the frozen design asked for the outline to be locked, coverage in
CI, a four-state run on the final netlist in ``make signoff``, an answer for
the write-bitmap marks and the SNACK turn order that two mutant survivors and
a free specification left open, the worst paths behind the slack figures, and
the cause of a descriptor rate that sat exactly at its goal. This run signs
off the result.

The run was ``make signoff SIGNOFF_FLAGS=--record`` at commit 1c6680f (RTL
commit 8527ea8), from a fresh clone with an empty build folder: synthesis,
layout to GDS, the own checks, the hand-off views, the full sign-off run
(27 minutes on 8 cores), the four-state run, the MBIST power run and the IR
report. It ended in SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record had nothing to judge), and every own check
passed. ``runs/r08_signoff_excerpt.txt`` holds the check lines.

Changes
-------

The outline is now a locked goal, 22,400 to 22,700 um2. The floorplan keeps
the die of RTL freeze (184.302 x 122.85 um) instead of sizing the core from
the netlist, and the floorplan check fails on any other die. The smaller
netlist starts at 53.0% utilization in that core.

A write task's bitmap no longer marks its PDUs (F-1). Since recovery R2Ts are
checked against the burst's stored offset and length, nothing read those
bits. The specification now works the case of a recovery R2T over queued
PDUs: with PDUs 4 to 7 of an 8-PDU burst waiting behind a low ``desc_ready``
and a recovery R2T for PDUs 2 to 6, the descriptors of 4 to 7 leave first and
then those of 2 to 6, so PDUs 4 to 6 (PDU 5 among them) are sent twice and
the target drops the repeats. ``test=writes`` checks all 13 descriptors in
order. The masks and their stage registers took 1,697 cells at synthesis, and with
the other changes the block has 45,916 cells after synthesis, against 47,390.
The four 64x64 bitmap macros keep their size for reads.

The transmit arbiter now bounds every wait (F-2). A descriptor that waited
behind a SNACK goes next, so at most one SNACK leaves between two descriptors
of a range, and a SNACK waits behind at most three words. The bench holds
``desc_ready`` high while pipeline 0 offers a SNACK in nearly every cycle: a
48-PDU range left in 95 cycles with 47 SNACKs between its descriptors, and
pipeline 1's SNACKs left 9 and 10 cycles after their Data-Ins, against 13.
The old strict priority fails the case (68 SNACKs between two descriptors),
and so does an arbiter that always favours pipeline 0 (114 cycles).

The R2T queue lets a queue head skip the empty table (F-4, below).

The flow repairs setup to a 25 ps margin (``SETUP_SLACK_MARGIN``). The first
layout of the changed RTL closed at +12.3 ps in the flow's report, against
+45.6 ps with the margin, and the layout repeats bit for bit.

Descriptor rate
---------------

Before the fix, with F-1 and F-2 already in the RTL, the workload measured
99.85% (3,369 descriptors over 3,374 counted cycles).
With the design's state sampled in each cycle that fed no descriptor, all 5
lost cycles had the same cause. A short range that arrived while the
segmenter held three cycles of work (two descriptors left of one range and a
1-PDU range prefetched) found ``seg_want`` low and went into the pipeline's
input queue. When the segmenter asked again, the head was still being written
into the R2T table, so the range took the table write and read and landed
one cycle after the segmenter ran dry.

.. list-table:: Cycles of the workload that sent no descriptor with work queued (RTL before the fix)
   :header-rows: 1

   * - Cause
     - Cycles
   * - no range in the segmenter, table read in flight after a range handover
     - 5
   * - no range in the segmenter, R2T queue empty
     - 0
   * - arbiter output or hold register busy, or a SNACK that the measure counts
     - 0
   * - descriptor killed, MBIST lock or reset
     - 0

The loss is structural, so it was fixed at its cause. A queue head now goes
straight to the segmenter when the table is empty and no read is in flight,
as an arriving range already could. The workload then sent 3,368 descriptors
in 3,368 cycles, and ``test=writes`` sends ranges of 1 to 3 PDUs from both
pipelines at one R2T and at one PDU a cycle and fails on any empty cycle; the
old queue fails it in each of its six groups.

Four-state run
--------------

``make xprop`` runs the final netlist from an unknown state through each
reset at its minimum length, with a command, headers, a ring access and an
IDCODE scan, and fails on X or Z at any valid or ready output,
``ring_out_valid`` or ``tdo`` from the edge where the specification's resets
hold them::

   xprop: 6 outputs checked over 2054 core_clk, 455 ring_clk and 58 tck cycles, 0 unknown
   xprop PASS

On a copy of the final netlist made by ``tests/xprop/unreset_copy.py``, in
which the flip-flop behind ``desc_valid`` holds its own output instead of its
reset value, the run fails::

   xprop: desc_valid is x at 4.109 ns, core_clk cycle 1
   xprop: desc_valid checked 2054 times, 2054 unknown
   xprop FAIL: 2054 unknown values on the outputs above

Worst paths
-----------

``scripts/worst_paths.py`` reads the sign-off timing reports. The three
mission modes set the worst setup figure and share its path, because each
times ``core_clk`` at 1.111 ns. All five modes share the worst hold path.

.. list-table:: Worst slack by mode
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, FF
   * - func, mbist, tap
     - +50.2 ps, ``u_bm0_lo`` to ``u_pipe0.e3_push_cpl``
     - +12.2 ps, ``ring_in_data[30]`` to ``u_ring_node.out_data[30]``
   * - shift, capture
     - +667.8 ps, ``u_tap.tdo_q`` to ``tdo``
     - +12.2 ps, the same path

The worst setup path at SS::

   startpoint u_bm0_lo.g_macro.u_macro (core_clk)
   endpoint   u_pipe0.e3_push_cpl$_DFF_P_ (core_clk)
     launch clock insertion           298.4  7 buffers, to rclk
     macro clock to output            239.8  fakeregfile_64x64 rdata_out[0]
     3 buffers and inverters           38.4
     19 logic cells                   656.2  OR4x1 50, OA33x2 48, AND5x1 46, ...
     data arrival                    1232.5
     capture clock insertion          225.6  5 buffers, gate u_pipe0.e3_gate
     uncertainty                      -35.0
     reconvergence pessimism          +10.9
     setup time                       -29.7
     slack                             50.2

The path is the read window's base advance: the bitmap read, the forwarding
select, the search for the first clear bit, whether it passes a held
Response's ``exp_datasn``, the task end and the completion request. Three
things limit it. The macro is clocked 73 ps after the capture register,
because its clock pin hangs on the register tree below two further levels and
its own buffer (62 ps driving 50 fF of ``rclk`` and ``wclk``). The read takes
240 ps, which comes from the typical-only view under the doubled derate and
is an estimate. The advance logic then takes 656 ps in 19 cells, all of them
LVT already. The next paths are close behind (``u_status_seq.spare_count``
from ``cpl_ready`` +51.4 ps, the pipeline 1 range checks about +54 ps in the
flow's report), so a fix must cover several groups. Not tried, in order of
cost: an SLVT swap of the cells on these paths (the layout holds no SLVT cell
against the 28% allowed); driving each low bitmap macro's clock buffer from
one level higher in the tree, about 45 ps earlier, which then needs hold
buffers on the macro's inputs (their worst hold is about +27 ps at FF); and a
placement region that keeps the advance logic nearer the bitmap channel.

The worst hold path at FF::

   startpoint ring_in_data[30] (ring_clk)
   endpoint   u_ring_node.out_data[30]$_DFF_P_ (ring_clk)
     launch clock insertion            51.6  reference register on the u_out_gate branch
     input delay                        0.0
     input buffer and AO32x1           29.6
     data arrival                      82.5
     capture clock insertion           61.0  2 buffers, gate u_ring_node.u_out_gate
     uncertainty                       +8.0
     hold time                         +1.3
     slack                             12.3

The minimum input delay of 0 counts from the ring registers' mean clock
arrival, and the capture register sits 9.4 ps later than the reference. With
the 8 ps uncertainty and 1.3 ps of hold time the path must take 18.6 ps
after the reference edge, and takes 30.9 ps. Its slack
is above the flow's hold aim of 10 ps, so the post-route repair left it, while
it buffered 43 other ring inputs. Margin here is cheap, because the ring
inputs have about 2 ns of setup slack at SS: a hold buffer behind each
``ring_in_data`` input, or balancing the two clock-gate branches of the ring
node, would each add about 10 ps. Neither was tried, because the block keeps
the margin that a flat top needs (see the integration notes).

Hold buffers after routing
--------------------------

``scripts/hold_buffers.tcl`` finds the buffers of the final layout that the
global-route database does not have: 378, all HB1xp67, from the repair that
follows detailed routing on extracted parasitics (465 in R03, 318 in R07).
For each it takes the worst min path through it at FF, with the flow's
constraints and the fast extraction.

.. list-table:: Post-route hold buffers by endpoint (FF)
   :header-rows: 1

   * - Endpoints
     - Buffers
     - Median skew
     - Hold time
     - Slack without the buffer
   * - pipeline data (``u_pipe0`` 73, ``u_pipe1`` 114), segmenter (15), header skid (3)
     - 205
     - 16 to 24 ps
     - 7 ps
     - 18 to 24 ps
   * - scan shift inputs, in 11 units
     - 116
     - 7 to 17 ps
     - 8 to 10 ps
     - 11 to 19 ps
   * - ring node data, from ``ring_in_data``
     - 43
     - 10 ps
     - 2 ps
     - 12 ps
   * - bitmap and state macro pins (``u_bm*``, ``u_st0*``)
     - 12
     - 25 to 41 ps
     - 50 ps
     - 14 to 24 ps
   * - TAP inputs (``tdi``, ``tms``)
     - 2
     - 10 ps
     - 5 ps
     - 23 ps

They sit where launch and capture registers hang on different clock-gate
branches of one clock: the pipelines' stage gates, the scan paths between neighbouring flip-flops on different
leaves, and the ring node's two gated branches against inputs with a minimum
delay of 0. The macro pins need 50 ps of hold in the typical-only view, and
the macros are clocked late by their own buffers. Without its buffer, each
path would still hold at FF by the flow's extraction, 14 of them by less than
the flow's 10 ps aim, so the buffers keep margin for the
sign-off extraction rather than mend failures. None serves a crossing.

Results
-------

.. list-table:: Before and after (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - Setup at SS, worst mode
     - +24.9 ps
     - +50.2 ps
   * - Hold at FF, worst mode
     - +12.5 ps
     - +12.2 ps
   * - Cells after synthesis (sign-off count)
     - 47,379
     - 45,905
   * - Placed cells, taps and fill aside
     - 56,290
     - 54,352
   * - Cell area, utilization after routing
     - 9,004 um2, 58.6%
     - 8,758 um2, 57.5%
   * - Die
     - 184.30 x 122.85 um
     - 184.30 x 122.85 um (locked)
   * - core_clk insertion and skew, SS
     - 277 ps, 33 ps
     - 287 ps, 37 ps
   * - core_clk insertion and skew, FF
     - 175 ps, 29 ps
     - 176 ps, 30 ps
   * - Power, workload and MBIST
     - 41.2 mW, 34.0 mW
     - 40.5 mW, 33.9 mW
   * - Sign-off IR at 1.0 load, worst rail
     - 1.48%
     - 1.47%
   * - Own IR at 1.25 load, VDD and VSS (workload)
     - 1.94%, 1.91%
     - 1.93%, 1.90%
   * - desc_rate_pct, event_rate_pct, hdr_latency_cycles
     - 99, 100, 8
     - 100, 100, 8
   * - Mutants, all and control
     - 26 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 98.3%, 95.7%
     - 98.3%, 95.7%
   * - Scan chains
     - 797 to 798, 108 lockups
     - 793 to 794, 108 lockups
   * - Post-route hold buffers
     - 318
     - 378

Unchecked and listed
--------------------

The two mutant survivors of this draw show at no port: a state macro's read
enable stuck at 1 (as before), and the task state written for every event,
which rewrites unchanged state (``tb/README.rst``). The SNACK pressure case
reaches waits of 10 cycles, not the 13 allowed, so its bound rests on the
turn between the pipelines. DRC ran on the sign-off sample of 50 of the 247
windows. Paths into and out of the macros are estimates from typical-only
views, and power and IR take the specification's macro loads. The bench in
this run is that of commit 1c6680f; the short-range case of ``test=writes``
landed after it.
