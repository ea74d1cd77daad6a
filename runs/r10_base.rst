R10: the base of release 1.1, with spare cells
==============================================

The base is release 1.0's RTL, unchanged in ``rtl/`` since commit 8527ea8,
laid out again with 56 groups of spare cells. It is metal revision 1: IDCODE
0x1D5E0001 and STATUS[31:28] reading 0. This run is the base half of one
``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 8d32b6a
with an empty build folder; R11 is the ECO half of the same run. The base is
signed off by ``signoff/lichen_dseq_base.toml``, which shares modes, macros,
ports and crossings with the release configuration.

Spare cells
-----------

``flow/spare_cells.tcl`` runs at the end of global placement, after the scan
chains are stitched. It placed 56 groups (54 on the 9 by 6 grid, 2 filling
gaps next to macros), 952 cells, 1.7% of the 55,511 placed cells. Sampling
every other row outside the placement blockages, no point lay farther than
13.9 um from a group centre (``FLW-0942`` in the global placement log). A
later measurement on every row of the final layout (``make spare_reach``,
after the release runs) found the reach short of the plan's about 15 um in
the blockages, which the gap filling skipped::

   spare reach: all rows, centre: 18.5 um at (81.6, 101.1)
   spare reach: all rows, whole group: 19.8 um at (81.6, 101.1)
   spare reach: outside blockages, centre: 14.3 um at (160.7, 61.4)
   spare reach: outside blockages, whole group: 16.4 um at (160.7, 61.4)
   spare reach: FAIL a whole group within 19.8 um of every row point, limit 15.0 um

The worst point lies in the channel between two north macros, where hold
buffers for the macro inputs go. It stands in ``signoff/pending`` as
``spare_reach``. A next base would put groups in the corridors and at the
channel mouths. Detailed placement
legalised the other cells around the locked groups, and the spare check found
every spare of the placed layout unchanged in the final one::

   spare: 952 cells in the placed layout, 952 in the final one, 0 used; AO22x1_ASAP7_75t_R 56, ...
   spare PASS: 0 faults

Sign-off's structure check needed no entry for the spares: their outputs are
open and their inputs are on driven tie nets. The scan trace leaves the 112
unused spare flip-flops off the chains and finds the 16 chains as in R09::

   scan: lengths 793 to 794, every flip-flop on a chain, 112 unused spare flip-flops off them

The first layout with spares, built before this run, tied only pins of
signal type, so the clock pins of all 112 spare flip-flops stayed open.
Sign-off's structure check failed on them (``undriven: 112 undriven nets and
pins``), and the spare check, which then read only the pins that had nets,
passed. Every input but the supplies is now tied, and the spare check reads
each master's inputs from the cell LEF; on that layout it reports 112 faults.
That layout also routed to +35.0 ps of setup in the flow's report, against
+50.8 ps here, with the same spare places: the only difference was the 112
tie connections, so about 15 ps of the flow's slack at this stage moves with
small changes of the netlist.

Sign-off
--------

``signoff run signoff/lichen_dseq_base.toml`` ended in SIGNOFF PASS with 28
checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. Mutants stayed at 28 of 30 and 20 of 20, with the two survivors of
release 1.0, and coverage at 98.3% of lines and 95.7% of branches. The
project's own checks all passed: clock reports of the base at both corners,
the spare check, and the checks that R11 lists for the ECO, whose cells,
places and clock trees are the base's.

``signoff run signoff/lichen_dseq_base.toml --release`` then passed the
release bars with nothing open: SIGNOFF PASS with 29 checks, the record check
among them. ``runs/r10_signoff_excerpt.txt`` holds the check lines of both
runs and the base's own check lines.

.. list-table:: Release 1.0 against the base with spare cells
   :header-rows: 1

   * - Figure
     - R09, release 1.0
     - R10, base
   * - Setup at SS, sign-off, mission modes
     - +50.2 ps
     - +57.2 ps
   * - Setup at SS, sign-off, shift and capture
     - +667.8 ps
     - +678.7 ps
   * - Hold at FF, sign-off, every mode
     - +12.2 ps
     - +12.5 ps
   * - Setup at SS and hold at FF, the flow's final report
     - +45.6 ps, +12.4 ps
     - +50.7 ps, +12.7 ps
   * - Cells after synthesis, placed
     - 45,905, 54,352
     - 45,905, 55,511
   * - Cell area
     - 8,758.4 um2
     - 8,881.3 um2
   * - Utilization after routing
     - 57.5%
     - 58.0%
   * - ``core_clk`` insertion, SS and FF
     - 287.0 ps, 176.4 ps
     - 272.5 ps, 168.5 ps
   * - ``core_clk`` skew, SS and FF
     - 36.6 ps, 30.0 ps
     - 30.3 ps, 24.3 ps
   * - Power, sustained workload
     - 40.5 mW
     - 40.4 mW
   * - Static IR drop at 1.0 load, worst rail
     - 1.47%
     - 1.47%
   * - Wire length
     - 410,214 um
     - 410,603 um

Worst paths
-----------

``scripts/worst_paths.py`` reads the sign-off timing reports. Before the spare
cells (R09) the worst setup path at SS ran from bitmap macro ``u_bm0_lo`` to
``u_pipe0.e3_push_cpl`` (+50.2 ps), and the worst hold path at FF from
``ring_in_data[30]`` to ``u_ring_node.out_data[30]`` (+12.2 ps). With them,
the same macro read sets setup, now into the next state of pipeline 0's
working set, and a neighbouring bit of the same ring input path sets hold::

   worst setup path at SS, the same in func, mbist, tap
     startpoint u_bm0_lo.g_macro.u_macro (core_clk)
     endpoint   u_pipe0.e3_ws[0]$_DFF_P_ (core_clk)
     group core_clk, slack +57.2 ps
       launch clock insertion           284.1  6 buffers, to rclk
       macro clock to output            239.8  fakeregfile_64x64 rdata_out[20]
       6 buffers and inverters          114.8
       16 logic cells                   583.8
       capture clock insertion          225.4  5 buffers, gate u_pipe0.e3_gate
       uncertainty                      -35.0
       reconvergence pessimism          +11.1
       setup time                       -32.7

   worst hold path at FF, the same in all five modes
     startpoint ring_in_data[12] (ring_clk)
     endpoint   u_ring_node.out_data[12]$_DFF_P_ (ring_clk)
     group ring_clk, slack +12.5 ps
       launch clock insertion            50.7  2 buffers, gate u_ring_node.u_out_gate
       input port, 1 buffer, 1 AO32      32.3
       capture clock insertion           60.5
       uncertainty                       +8.0
       hold time                         +2.2

Not checked here: DRC beyond the sign-off run's own sample of windows, which
R11 extends for the ECO's layout.
