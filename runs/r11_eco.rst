R11: release 1.1, metal revision 2 by a metal-only ECO
=======================================================

Metal revision 2 sets the IDCODE version field to 0x2 (0x2D5E0001) and gives
the revision in bits 31:28 of the ring's STATUS register. The RTL and bench
change is ``eco/revision2.patch``, applied to a copy by ``make eco_source``.
The layout change is ``eco/revision2.tcl``, run by the ECO stage
(``flow/eco.tcl``, ``make eco``) on the routed base of R10. This run is the
ECO half of one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 8d32b6a with an empty build folder, followed by ``signoff run
signoff/lichen_dseq.toml --release``.

The change
----------

In the base, Capture-DR of IDCODE loads 1 into ``dr[28]`` and 0 into
``dr[29]``. Revision 2 clears ``dr[28]`` in Capture-DR and loads ``dr[29]``
there with what the base loads into ``dr[28]``, which is 1 for IDCODE and 0
for every other instruction. Shift paths are unchanged. In the base,
``answer_data[29]`` of the session registers has its own tie cell, since no
register returns a 1 there. Revision 2 drives it from the qualified select of
an answered STATUS read, which bits 25 to 17 already AND with the pipelines'
counts. The change script names these nets by the pins of the base's cells
and checks each cell's kind before anything changes.

.. list-table:: What the stage did
   :header-rows: 1

   * - Action
     - Cell
     - Place
   * - ``dr[28]`` next state: NOR2 of the complement of the base's next state and the Capture-DR decode
     - ``spare_2_5_nor2_1`` (NOR2x1)
     - (49.734, 110.430) um, 5.3 um from ``u_tap.dr[28]``
   * - ``dr[29]`` next state: AO22 of the Capture-DR decode with the base's ``dr[28]`` next state, and of its complement with the base's ``dr[29]`` next state
     - ``spare_2_5_ao22_0`` (AO22x1)
     - (52.002, 110.430) um, 3.5 um from ``u_tap.dr[29]``
   * - ``answer_data[29]`` D moved from its tie to the STATUS read select ``u_session_params._0985_``
     - none
     - 

The stage opens an incremental global route before the edits, closes it
after them, and runs ``detailed_route``, which took 3.3 s and ended with 0
violations. The session removed the wires of the two nets that lost pins and
routed them again; the others kept their wires and got branches.
``eco_report.txt`` compares the DEFs before and after:

::

   net                                      pins before pins after  layers before -> after
   eco_net_0                                          0          2  - -> M2,M3,M4
   eco_net_1                                          0          2  - -> M2,M3,M4,M5
   net17                                              2          1  M2,M3 -> -
   spare_2_5_tie                                     40         34  M2,M3,M4 -> M2,M3,M4
   u_session_params._0985_                            7          8  M2,M3,M4 -> M2,M3,M4,M5
   u_tap._052_                                       30         32  M2,M3,M4,M5 -> M2,M3,M4,M5
   u_tap._059_                                       19         20  M2,M3,M4 -> M2,M3,M4
   u_tap._074_                                        2          3  M2,M3 -> M2,M3,M4
   u_tap._075_                                        2          2  M2,M3,M4 -> M2,M3,M4
   u_tap._078_                                        2          2  M2,M3 -> M2,M3,M4

   3 actions, 10 nets changed, 0 components changed

The whole ECO, with the flow's final report and GDS merge, took under 30 s.
The tool facts that it rests on (the incremental session, the per-net layer
range, and the DRT-1231 stop of the same ECO in OpenROAD from DEF) are in
``tools/README.rst``.

Which layers stay
-----------------

ASAP7's cells have their pins on M1, so each new connection lands a V1 via on
an M1 pin. The first sign-off trial of the ECO kept M1 under ``[frozen]`` and
failed on exactly those landings (``layer/M1: 9 changes: eco_net_0 (VIA12
new at 50.031 110.511) ...``). The change is therefore wired on V1 to M5, and
``[frozen]`` keeps the cells and everything they draw (``base_layers``),
M6 to M9 with their vias, the pins, their order and the outline. Routing the
ECO by lowering the signal range of the whole routed database to M2-M5 left
896 violations after 825 s, so the range is set on the touched nets alone.

Refusal
-------

``make eco_refusal`` runs a copy of the change whose second gate asks for an
XNOR2, which no spare group holds. The stage stops after wiring the first
gate, and writes no database::

   [ERROR FLW-0954] ECO refused: no unused XNOR2x1_ASAP7_75t_R within 15.0 um of u_tap.dr[29]$_DFFE_PP_; unused spares there: INVx2_ASAP7_75t_R 2, BUFx2_ASAP7_75t_R 1, NAND2x1_ASAP7_75t_R 2, NOR2x1_ASAP7_75t_R 1, ...
   eco refusal PASS: the stage stopped and wrote no database

Given the real change, the same verdict fails, because the stage exits 0 and
writes its database (``eco refusal FAIL: exit 0``).

The bench on the base
---------------------

``make eco_bench_on_base`` runs the revision 2 bench on the base's routed
netlist. It fails in both tests tried, on the revision alone::

   BENCH FAIL IDCODE after power-up read 1d5e0001, expected 2d5e0001
   BENCH FAIL IDCODE by instruction read 1d5e0001, expected 2d5e0001
   BENCH FAIL STATUS revision after power-up read 0, expected 2
   BENCH FAIL ring read of 0x01: read 00000001, expected 20000001

Sign-off
--------

``signoff run signoff/lichen_dseq.toml`` ended in SIGNOFF PASS with 29 checks
passed; antenna, rebuilt, levels, faults and record had nothing to judge.
``frozen`` compared the ECO's DEF with the base's and passed all 8 items:
cells and their places (``base_layers``), M6, M7, M8 and M9, the pins, their
order and the outline. Its figures met the release's own goals::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

``equiv`` proved the ECO's netlist equal to the fresh synthesis of the
revision 2 RTL (45,602 cells), and ``rtl`` to that RTL. ``gatesim`` ran the
revision 2 bench on both netlists, from three random starts and from all
ones, so the IDCODE scans and STATUS reads in every reset state read
revision 2 on the final netlist. Timing closed in all five modes at both
corners. Mutants of the revision 2 RTL stayed at 28 of 30 and 20 of 20, with
release 1.0's two survivors. The own checks passed: the ECO report, clock
reports, both spare checks, the refusal, the scan trace and shift of all 16
chains, the test document check, the Vt share, the four-state run (IDCODE
read 0x2D5E0001), and the IR report of each rail.

``signoff run signoff/lichen_dseq.toml --release`` then applied the release
bars with nothing open and ended in SIGNOFF PASS with 30 checks passed, the
record check among them (all 23 figures within 2% of ``runs/signoff.csv``);
antenna, rebuilt, levels and faults had nothing to judge. Its report marks the
run as a release with no check left out. ``runs/r11_signoff_excerpt.txt``
holds the check lines of both runs and the own checks' lines.

.. list-table:: Release 1.0, the base and the ECO
   :header-rows: 1

   * - Figure
     - R09, release 1.0
     - R10, base
     - R11, release 1.1
   * - Setup at SS, mission modes; shift and capture
     - +50.2 ps; +667.8 ps
     - +57.2 ps; +678.7 ps
     - +57.2 ps; +678.7 ps
   * - Hold at FF, every mode; at SS
     - +12.2 ps; +37.4 ps
     - +12.5 ps; +37.2 ps
     - +12.5 ps; +37.2 ps
   * - Cells after synthesis, placed
     - 45,905, 54,352
     - 45,905, 55,511
     - 45,602 (revision 2 synthesis), 55,511
   * - Cell area, utilization after routing
     - 8,758.4 um2, 57.5%
     - 8,881.3 um2, 58.0%
     - 8,881.3 um2, 58.0%
   * - Wire length
     - 410,214 um
     - 410,603 um
     - 410,653 um
   * - Power, workload and MBIST
     - 40.5 mW, 33.9 mW
     - 40.4 mW
     - 40.4 mW, 33.8 mW
   * - IR drop at 1.25 times the load, worst rail
     - 1.93%
     - not run
     - 1.94% (VDD, workload)
   * - ``core_clk`` insertion and skew at SS
     - 287.0 ps, 36.6 ps
     - 272.5 ps, 30.3 ps
     - 272.5 ps, 30.3 ps
   * - Cells added, removed, resized, moved; nets rerouted
     - 
     - 
     - 0, 0, 0, 0; 10

The worst paths are the base's, since the ECO's new paths run in ``tck``'s
40 ns cycle and through a ring read select that the base already had. The
worst setup path at SS runs from bitmap macro ``u_bm0_lo`` to
``u_pipe0.e3_ws[0]`` (+57.2 ps in ``func``, ``mbist`` and ``tap``), and the
worst hold path at FF from ``ring_in_data[12]`` to
``u_ring_node.out_data[12]`` (+12.5 ps in every mode); R10 gives both path by
stage. Every endpoint of the change therefore meets setup and hold with at
least these margins.

DRC beyond the sample
---------------------

The sign-off run checks 50 of the die's 247 windows of 10 um. After the
release run the drc check ran on ten further seeds of the ECO's GDS (``make
drc_seeds``), and all ten passed with no marker in a judged rule.
``scripts/drc_windows.py`` counts 201 of the 247 windows covered (81.4%)::

   drc windows: 201 of 247 windows covered (81.4%)
   drc windows: not covered (column, row): 0,0 0,1 0,8 0,10 0,11 0,12 1,0 4,0 6,0 6,1 6,2 ...
   drc windows: PASS

The route points of the ten changed nets in the ECO's DEF fall in seven
windows of that grid (columns 2 to 5, rows 10 to 12), and every one of them was
sampled. The other 46 windows were reached by no sample, as with release 1.0.
