R12: the base of release 1.2, closed at 1.0 GHz
===============================================

The base is release 1.0's RTL, unchanged in ``rtl/`` since commit 8527ea8
(metal revision 1), synthesized again against ``core_clk`` at 1.0 ns and laid
out anew with spare cells. It is closed at 1.0 GHz so that one layout serves
both speed grades. This run is the base half of one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 1e7de13 with an empty
build folder; R13 is the ECO and the sign-off runs of both grades in the same
run. The figures of this record are the flow's and the project's own reports
on the base; the sign-off figures, which are those of the ECO layout on this
base, are in R13.

The base has no sign-off run of its own in release 1.2. Both grades release
the ECO layout, and their ``frozen`` check holds its cells, their places and
masters, M6 to M9, the pins and the outline to this base's DEF. The base
configuration ``signoff/lichen_dseq_base.toml`` is kept for the revision 1
function checks and the early check of the placed base in CI.

What changed
------------

.. list-table:: From the base of release 1.1 (R10) to this base
   :header-rows: 1

   * - Step
     - Release 1.1 base (R10)
     - Release 1.2 base (R12)
   * - Synthesis
     - ``core_clk`` at 1.111 ns, medium effort: 45,905 cells
     - ``core_clk`` at 1.0 ns, high effort: 44,980 cells
   * - Repair margins of the flow
     - setup 25 ps, hold 10 ps
     - setup 60 ps, hold 20 ps
   * - Spare cells
     - 56 groups on a 9 by 6 grid, 952 cells
     - 77 groups on an 11 by 7 grid, 1,309 cells, channels and corridors included
   * - Floorplan, macros, grid, clock tree scripts, scan
     - 
     - unchanged

Layouts behind the choice
-------------------------

Each layout below ran from the netlist to GDS in about four minutes on seven
threads, from the same floorplan and scripts, and was read at the flow's
final report (SS for setup, FF for hold, flow constraints at 1,000 ps). The
three new layouts held the new spare grid.

.. list-table:: Layouts of the 1.0 GHz netlist
   :header-rows: 1

   * - Layout
     - Synthesis
     - Threshold flavours in the repair
     - Repair margins, setup and hold
     - Setup at SS
     - Hold at FF
     - SLVT cells
   * - release 1.1's base (R10)
     - 1.111 ns, medium
     - LVT, RVT
     - 25 ps, 10 ps
     - -60.3 ps (TNS -6.95 ns)
     - +12.7 ps
     - 0
   * - first
     - 1.0 ns, high
     - LVT, RVT
     - 25 ps, 10 ps
     - +42.9 ps
     - +9.6 ps
     - 0
   * - with SLVT
     - 1.0 ns, high
     - LVT, RVT, SLVT
     - 60 ps, 20 ps
     - +66.5 ps
     - +14.0 ps
     - 2,169 (3.8%)
   * - chosen
     - 1.0 ns, high
     - LVT, RVT
     - 60 ps, 20 ps
     - +61.5 ps
     - +17.0 ps
     - 0

SLVT bought 5 ps of setup for 2,169 leakier cells and 3 ps less hold, so the
chosen base has none. The synthesis at medium effort against 1.0 ns was not
laid out: its estimate missed the clock by 245 ps, against 25 ps at high
effort.

The base
--------

The layout of this run equals the chosen one above cell for cell. Its figures
from the flow's final report, with each corner loaded alone
(``flow/report_stage.tcl`` on the final database and its extraction):

.. list-table:: The flow's final report of the base, before (R10) and after
   :header-rows: 1

   * - Figure
     - R10 at 900 MHz
     - R10 at 1.0 GHz
     - R12 at 900 MHz
     - R12 at 1.0 GHz
   * - Setup at SS, flow constraints
     - +50.7 ps
     - -60.3 ps
     - +172.5 ps
     - +61.5 ps
   * - Hold at SS; at FF
     - +37.6 ps; +12.7 ps
     - +37.6 ps; +12.7 ps
     - +47.3 ps; +17.0 ps
     - +47.3 ps; +17.0 ps

Hold does not depend on the core period, so each layout reads the same hold
at both periods.

Spare cells
-----------

``flow/spare_cells.tcl`` placed 77 groups on the grid and needed none to fill
gaps::

   [INFO FLW-0942] spare cells: 77 groups (77 on the grid, 0 filling gaps), 1309 cells, group 5.08 x 0.54 um, pitch 16.17 x 16.93 um, farthest row point 14.4 um from a whole group

``make spare_reach`` measures the final layout, every row every 0.5 um,
channels and corridors included, and passes; ``spare_reach`` leaves
``signoff/pending``::

   spare reach: all rows, whole group: 14.4 um at (67.2, 34.2)
   spare reach: outside blockages, whole group: 14.4 um at (67.2, 34.2)
   spare reach: PASS a whole group within 14.4 um of every row point, limit 15.0 um

The spare check found all 1,309 spares of the placed layout unchanged in the
final one, and the scan trace leaves the 154 spare flip-flops off the 16
chains (793 to 794 flip-flops, 108 lockup latches, as in R08 to R11).

Hold buffers
------------

``make hold_buffers`` counts the repair's hold buffers in the final layout
and follows each through further buffers and inverters to the pin that it
serves. R10 had 3,844 (repair margin 10 ps); this base has 4,182 (20 ps),
7.4% of its 56,382 cells::

   hold buffers: 4182 in build/layout/final.def; BUFx2_ASAP7_75t_L 6, BUFx2_ASAP7_75t_R 2653, BUFx4_ASAP7_75t_R 1523
   hold buffers: serve register inputs 1070
   hold buffers: serve scan inputs 682
   hold buffers: serve macro pins 428
   hold buffers: serve output ports 6
   hold buffers: serve gate inputs 1996

.. list-table:: Hold buffers by the unit they serve (most first)
   :header-rows: 1

   * - Unit
     - Buffers
     - Of which
   * - ``u_session_params``
     - 577
     - register inputs 200, scan inputs 48, gate inputs 329
   * - ``u_cmd_skid``
     - 558
     - register inputs 381, scan inputs 49, gate inputs 128
   * - ``u_hdr_skid``
     - 420
     - register inputs 91, scan inputs 46, gate inputs 283
   * - ``u_pipe0``, ``u_pipe1``
     - 405, 297
     - register inputs 352, scan inputs 247, gate inputs 103
   * - the eleven macro wrappers
     - 1,125
     - macro pins 428, gate inputs 691, register and scan inputs 6
   * - the rest
     - 800
     - 

By place, 3,229 sit in the open rows (2,226 in the west third, where the
command and header ports and the ring node lie, 719 in the middle and 284 in
the east third) and 953 in the channels between macro pairs and the
corridors along the core edges (287, 540 and 126).
