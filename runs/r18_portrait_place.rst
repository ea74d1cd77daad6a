R18: trial placement of the portrait derivative
===============================================

Release 1.4's derivative lays out metal revision 2's netlist (the patched
copy's synthesis, 44,573 cells, the one that the ECO layout is compared with)
in a 2:3 outline of the landscape layout's area (design plan, section
Portrait derivative). R18 judged its floorplan at placement and at global
route, before any detailed routing: the check of the floorplan, the picture,
setup at SS, the global route's congestion and the hold buffers that the
repairs after the tree and after global routing put in. Every trial ran in a
build folder of its own with the flow setting ``FLOW_OUTLINE=portrait``
(``make portrait_place``, ``make portrait_grt``) on eight threads.

The landscape layout was rebuilt at the same time from the same scripts
(``make eco``): every DEF of floorplan, placement, tree, global route,
routing, final layout and ECO equalled release 1.3.1's byte for byte, and both
GDS files equalled R17's in content (KLayout's layout comparison; the files
differ only in their time stamps).

R18-a: columns behind a corridor
--------------------------------

The first floorplan put each column behind a corridor of one grid step
(2.16 um) from its side edge and the south edge, as the landscape rows have
from theirs. Placement stopped in the spare cells (``FLW-0943``): after 40
groups filling gaps, a row point at (2.0, 89.8) um lay 17.4 um from a whole
group. The corridor's rows are 1.16 um wide inside the macro halo and take no
group of 5.08 um, and a corridor on a column's outer side carries nothing,
since the macro pins face the core and no port lies beside a column. Fix: the
columns stand flush with the side core edges and on the south one (their
foot at y = 4.32 um, the first point of the placement grid, 1.08 um above the
core's lower edge).

R18-b: columns flush with the edges
-----------------------------------

.. list-table:: The floorplan at placement and global route (1.0 GHz, flow constraints)
   :header-rows: 1

   * - Figure
     - Portrait (R18-b)
     - Landscape (R16 base)
   * - floorplan check (``make portrait_floorplan_check``)
     - pass at floorplan and placement: outline 0.667, 52.6% at the floorplan, every macro on its edges with its orientation and keep-out, every pin on its edge, stretch and layer, chains 790 to 797
     - pass
   * - setup at SS after placement (ideal clocks)
     - -7.7 ps, TNS -14.2 ps
     - +12.5 ps
   * - global placement overflow
     - 0.0996
     - 0.0998
   * - global route
     - no overflow; the tightest tile at 112% of what detailed routing can fill, 0.5% of the die above 100%; 559,094 um of wire
     - no overflow; 117%, 1.1%; 527,462 um
   * - setup at SS after global route
     - +49.9 ps (macro read of ``u_bm0_hi`` to ``u_pipe0.e3_ws[71]``)
     - +56.3 ps after the tree
   * - hold at FF after global route
     - +12.0 ps
     - 
   * - hold buffers after the tree and after global route
     - 1,499 and 948, 2,447 in all
     - 1,376 and 427, 1,803
   * - ``core_clk`` at SS after global route
     - insertion 328.1 ps, skew 63.8 ps
     - 295.9 ps, 49.1 ps (final)

The picture (the one in ``doc/layout_portrait.png`` is R19's, which places
the same way) shows both columns on their edges, the R2T pair and the
completion macro in the south band, the ring and TAP pins on the east edge
above pipeline 1's column and the scan pins on the west edge above pipeline
0's, and an empty strip beside each column's pins, which global placement
fills to 40% at most. The global route's congested tiles, counted in 10 um
windows (``scripts/congestion_map.py`` on the final report): one, at
(77.5, 137.4) um, among the session registers.

What the trial showed
---------------------

- The floorplan holds: no overflow, less of the die above 100% than the
  landscape layout, and setup met after the tree.
- Hold buffers are 36% above the landscape layout's, against the 3% of
  review item PD-2. Read by class (``make portrait_hold_causes`` on the
  first full layout, R19-a, against R16's classes): register paths 392
  against 175, input ports on ``core_clk`` 496 against 307, macro pins 620
  against 552, scan paths 526 against 482, buffers that no mode needs on the
  final layout 382 against 255.
- ``core_clk`` reaches the SRAMs late: 273.5 to 314.4 ps at SS against 251.6
  to 295.4 ps for the flip-flops, since each SRAM clock buffer hangs one level
  above the nearest leaf and the columns put the macros' clock pins far from
  it. Changed in R19.
- The pipelines, the R2T queue and the transmit arbiter spread over about
  130 um of height beside the columns (the R2T queue from y 38 to 167 um, the
  arbiter from 15 to 146 um), so their gated branches reach their flip-flops
  up to 15 ps apart at FF. The plan keeps the macros where they are (the
  columns on the edges, the R2T pair and the completion macro in the south
  band for the port registers), so this stays; R19 tried two ways round it.
