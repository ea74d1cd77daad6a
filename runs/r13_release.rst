R13: release 1.2, both speed grades of metal revision 2 on the new base
=======================================================================

Release 1.2 is metal revision 2, made by the same metal-only ECO stage as
release 1.1, on the base of R12, and signed off twice: as the 1.0 GHz grade
(``signoff/lichen_dseq_1ghz.toml``, the grade's locked limits) and as the
900 MHz grade (``signoff/lichen_dseq.toml``, the specification's limits).
This run is the ECO half of one ``make signoff SIGNOFF_FLAGS=--record`` from
a fresh clone of commit 1e7de13 with an empty build folder, followed by
``signoff run signoff/lichen_dseq_1ghz.toml --release`` and ``signoff run
signoff/lichen_dseq.toml --release``. R12 is the base half of the same run.

The change, re-targeted
-----------------------

The change is that of release 1.1: IDCODE 0x2D5E0001 and STATUS[31:28] = 2
(``eco/revision2.patch``, applied to a copy by ``make eco_source``, which
still applies to ``rtl/`` unchanged). The base's netlist comes from a new
synthesis, so its cell names moved, and ``eco/revision2.tcl`` names the new
ones, found by tracing the fan-in of ``dr[28]``, ``dr[29]`` and
``answer_data[25]``. This base has no complement of ``dr[28]``'s next state
and no single net for the answered STATUS read, so the change takes a spare
inverter for the first and a spare NOR2 of two existing complements for the
second.

.. list-table:: What the stage did (``eco_report.txt``)
   :header-rows: 1

   * - Action
     - Spare
     - Place
   * - complement of ``dr[28]``'s next state (``u_tap._078_``)
     - ``spare_3_6_inv_0`` (INVx2)
     - (55.512, 112.050) um, 2.1 um from ``u_tap.dr[28]``
   * - ``dr[28]`` next state: NOR2 of that complement and the Capture-DR decode (``u_tap._054_``)
     - ``spare_3_6_nor2_0`` (NOR2x1)
     - (56.862, 112.050) um, 3.4 um from ``u_tap.dr[28]``
   * - ``dr[29]`` next state: AO22 of the Capture-DR decode with the base's ``dr[28]`` next state, and of its complement with the base's ``dr[29]`` next state
     - ``spare_2_6_ao22_0`` (AO22x1)
     - (45.036, 112.050) um, 7.3 um from ``u_tap.dr[29]``
   * - ``answer_data[29]`` D from its tie to a NOR2 of the complements of the STATUS address decode (``u_session_params._2836_``) and of the answer qualifier (``u_session_params._2625_``)
     - ``spare_1_6_nor2_1`` (NOR2x1)
     - (24.786, 112.050) um, 3.6 um from ``answer_data[29]``

Four spares were used, against two in release 1.1, and 14 nets changed,
against 10::

   net                                      pins before pins after  layers before -> after
   eco_net_0                                          0          2  - -> M2
   eco_net_1                                          0          2  - -> M2,M3,M4
   eco_net_2                                          0          2  - -> M2,M3,M4
   eco_net_3                                          0          2  - -> M2,M3,M4
   net17                                              2          1  M2,M3 -> -
   spare_1_6_tie                                     40         38  M2,M3,M4 -> M2,M3,M4
   spare_2_6_tie                                     40         36  M2,M3,M4 -> M2,M3,M4
   spare_3_6_tie                                     40         37  M2,M3,M4 -> M2,M3,M4
   u_session_params._0805_                            2          3  M2,M3 -> M2,M3,M4,M5
   u_session_params._1016_                           10         11  M2,M3,M4 -> M2,M3,M4
   u_tap._054_                                       32         34  M2,M3,M4,M5 -> M2,M3,M4,M5
   u_tap._055_                                        7          8  M2,M3 -> M2,M3,M4,M5
   u_tap._078_                                        2          3  M2,M3 -> M2,M3,M4,M5
   u_tap._080_                                        2          2  M2 -> M2,M3,M4

   4 actions, 14 nets changed, 0 components changed

Release 1.1's script, kept as ``tests/eco/stale_names.tcl``, stops on this
base at its first master check, before any edit, and writes no database
(``make eco_stale``)::

   [ERROR FLW-0952] ECO: u_tap._203_ is OR4x2_ASAP7_75t_L, the change expects AND2x*
   eco stale names PASS: the master checks stopped the old change and no database was written

The refusal test still passes (``make eco_refusal``: no unused XNOR2x1
within 15.0 um of ``u_tap.dr[29]``), and the revision 2 bench fails on the
base's routed netlist on the revision alone (``make eco_bench_on_base``:
IDCODE read 1d5e0001, STATUS revision 0).

Sign-off
--------

``signoff run signoff/lichen_dseq_1ghz.toml`` and ``signoff run
signoff/lichen_dseq.toml``, side by side in ``make signoff`` (eight and six
jobs), each ended in SIGNOFF PASS with 29 checks passed; antenna, rebuilt,
levels, faults and record had nothing to judge (``--record`` wrote the
figures to ``runs/signoff.csv``). Mutants of the revision 2 RTL stayed at 28
of 30 and 20 of 20 in both runs, with release 1.0's two survivors, and
coverage at 98.3% of lines and 95.7% of branches. The two ``--release`` runs
that followed passed the release bars with nothing open: SIGNOFF PASS with
30 checks each, the record check among them (23 figures within 2% of
``runs/signoff.csv``), and no check left out.

``frozen`` compared the ECO's DEF with the base's in both runs and passed all
8 items (cells and their places and masters, M6 to M9, the pins, their order,
the outline)::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

Each configuration's ``sdc`` check passed at its own period: 49 items, among
them ``period/func``, ``period/mbist`` and ``period/tap`` at 1.0 ns in the
1.0 GHz run and at 1.111 ns in the 900 MHz run. Each power report names its
period::

   1.0 GHz: the workload test=workload runs core_clk at 1 ns, and the mode func signs it off at 1 ns
   900 MHz: the workload test=workload runs core_clk at 1.112 ns, and the mode func signs it off at 1.111 ns

The ``crossings`` check of both grades first failed on the entry for ring
accesses in ``mbist`` mode: in the new netlist the ring address reaches no
core register in that mode, so the entry's ``u_ring_node.access_addr``
matched nothing. The entry now names the ring data alone, and both grades
pass.

Timing by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Setup and hold slack, ps (sign-off, 5% OCV, 35 ps setup and 8 ps hold uncertainty)
   :header-rows: 1

   * - Mode
     - 1.0 GHz setup SS, TT, FF
     - 900 MHz setup SS, TT, FF
     - R11 (900 MHz) setup SS, TT, FF
     - hold SS, TT, FF (both grades)
     - R11 hold SS, TT, FF
   * - ``func``
     - +64.9, +156.6, +206.6
     - +175.9, +267.6, +317.6
     - +57.2, +202.9, +272.1
     - +46.5, +28.9, +16.2
     - +37.2, +21.1, +12.5
   * - ``mbist``
     - +79.6, +173.8, +220.8
     - +184.6, +284.8, +331.8
     - +57.2, +273.2, +322.4
     - +46.5, +28.9, +16.2
     - +37.2, +21.1, +12.5
   * - ``tap``
     - +64.9, +156.6, +206.6
     - +175.9, +267.6, +317.6
     - +57.2, +202.9, +272.1
     - +46.5, +28.9, +16.2
     - +37.2, +21.1, +12.5
   * - ``shift``
     - +674.7, +769.3, +816.0
     - +674.7, +769.3, +816.0
     - +678.7, +769.0, +819.7
     - +46.5, +28.9, +13.7
     - +37.2, +21.1, +12.5
   * - ``capture``
     - +674.7, +769.3, +822.0
     - +674.7, +769.3, +822.0
     - +678.7, +769.0, +819.7
     - +46.5, +28.9, +13.7
     - +37.2, +21.1, +12.5

Release 1.1's layout was timed at 1.0 GHz by sign-off too, for the column
"R11 timed at 1.0 GHz" below: ``signoff run signoff/lichen_dseq_1ghz.toml
--only slack,power,ir`` on the build folder of R10 and R11, with release
1.1's revision 2 netlist. It misses setup at SS by 53.8 ps in ``func``,
``mbist`` and ``tap`` (186 of 26,423 endpoints of ``func``, 3.56 ns in all),
on the macro read advance from ``u_bm0_lo`` to ``u_pipe0.e3_ws[0]``, and
passes at TT (+91.9 ps) and FF (+161.1 ps); hold does not change (+12.5 ps
at FF).

Worst paths
~~~~~~~~~~~

``scripts/worst_paths.py`` reads each run's timing reports. The worst setup
path at SS is the same at both grades, in ``func`` and ``tap``: from the
``cpl_ready`` input to ``u_status_seq.spare_count[1]`` (+64.9 ps at 1.0 GHz,
+175.9 ps at 900 MHz). In ``mbist`` it is ``u_bm1_lo`` to
``u_pipe1.e3_free`` at 1.0 GHz (+79.6 ps)::

   startpoint cpl_ready (core_clk)
   endpoint   u_status_seq.spare_count[1]$_DFF_P_ (core_clk)
     launch clock insertion           275.1  reference u_r2t_queue.u_queue1.g_entry[2].data[104] (the interface's mean arrival)
     input delay                      610.0
     input port                         3.3
     2 buffers and inverters           39.7
     1 hold buffer                     38.0
     4 logic cells                    136.2  FAx1 57, FAx1 36, AO21x1 25, NOR2xp67 18
     data arrival                    1102.3
     capture clock insertion          232.9  7 buffers
     uncertainty                      -35.0
     setup time                       -30.8
     slack (1.0 GHz)                   64.9

The completion budget of 610 ps leaves 390 ps in the block at 1.0 GHz, and
the capture register is clocked 42 ps before the interface's mean arrival,
from which the budget counts. The path spends 38 ps in a hold buffer that the
repair put on the input. The macro read advance, release 1.1's
worst path, now has +74.9 ps and more in the flow's report.

The worst hold path at FF is in ``shift`` and ``capture`` (+13.7 ps), and is
new with this ECO: from the ring's ``access_addr[5]`` through the answer
qualifier and the ECO's NOR2 to ``u_session_params.answer_data[29]``, which
the base tied low. The clocks run edge-aligned in the scan modes::

   startpoint u_ring_node.access_addr[5]$_DFFE_PP_ (ring_clk)
   endpoint   u_session_params.answer_data[29]$_DFF_P_ (core_clk)
     launch clock insertion            50.4  2 buffers, gate u_ring_node.u_access_gate
     clock to output                   36.6  SDFHx1 QN
     1 buffer or inverter               7.4
     2 hold buffers                    24.9
     5 logic cells                     70.8  OA331x1 20, OR2x2 17, AND3x1 13, AND3x1 11, NOR2x1 9
     data arrival                     190.5
     capture clock insertion          167.4  6 buffers, gate u_session_params.u_answer_gate
     uncertainty                       +8.0
     hold time                         +1.4
     slack                             13.7

In ``func``, ``mbist`` and ``tap`` the worst hold path is
``hdr_data[10]`` to ``u_hdr_skid.tail[10]`` (+16.2 ps).

Before and after
----------------

.. list-table:: Release 1.1 (R11) against release 1.2 (R13)
   :header-rows: 1

   * - Figure
     - R11, 900 MHz
     - R11 timed at 1.0 GHz
     - R13, 900 MHz grade
     - R13, 1.0 GHz grade
   * - Setup at SS, mission modes (worst); shift and capture
     - +57.2 ps; +678.7 ps
     - -53.8 ps; +678.7 ps
     - +175.9 ps; +674.7 ps
     - +64.9 ps; +674.7 ps
   * - Hold at FF, worst mode; mission modes; at SS
     - +12.5 ps; +12.5 ps; +37.2 ps
     - the same
     - +13.7 ps (shift, capture); +16.2 ps; +46.5 ps
     - the same
   * - Worst setup path at SS
     - ``u_bm0_lo`` to ``u_pipe0.e3_ws[0]``
     - the same
     - ``cpl_ready`` to ``u_status_seq.spare_count[1]``
     - the same
   * - Worst hold path at FF
     - ``ring_in_data[12]`` to ``u_ring_node.out_data[12]``
     - the same
     - ``u_ring_node.access_addr[5]`` to ``u_session_params.answer_data[29]`` (scan modes); ``hdr_data[10]`` to ``u_hdr_skid.tail[10]`` (mission modes)
     - the same
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%
   * - Cells after synthesis (base; revision 2), placed
     - 45,905; 45,602; 55,511
     - the same
     - 44,980; 45,252; 56,382
     - the same
   * - Cell area, utilization after routing
     - 8,881.3 um2, 58.0%
     - the same
     - 8,994.6 um2, 58.6%
     - the same
   * - Power, workload and MBIST (TT)
     - 40.4 mW, 33.8 mW
     - 44.9 mW (workload)
     - 40.6 mW, 34.1 mW
     - 45.2 mW, 37.9 mW
   * - IR at 1.0 load, sign-off, VDD and VSS (workload)
     - 1.40%, 1.47%
     - 1.56%, 1.64%
     - 1.41%, 1.36%
     - 1.57%, 1.51%
   * - IR at 1.25 times the load, own report, VDD and VSS (heavier load, the workload)
     - 1.94%, 1.90%
     - not run
     - 1.90%, 1.74%
     - 2.11%, 1.94%
   * - Macro load in the IR report at 1.25 times
     - 33.75 mW
     - 
     - 33.75 mW
     - 37.60 mW
   * - ``core_clk`` insertion and skew, SS; FF
     - 272.5 ps, 30.3 ps; 168.5 ps, 24.3 ps
     - the same
     - 294.0 ps, 41.4 ps; 188.3 ps, 38.5 ps
     - the same
   * - Spare reach, whole group
     - 19.8 um (open)
     - 
     - 14.4 um
     - the same
   * - Cells added, removed, resized, moved; nets rerouted; spares used
     - 0, 0, 0, 0; 10; 2
     - 
     - 0, 0, 0, 0; 14; 4
     - the same
   * - Hold buffers of the base
     - 3,844
     - 
     - 4,182
     - the same

Own checks
----------

All passed in ``make signoff``: the clock reports of the base and the ECO at
both corners, both spare checks, the spare reach (14.4 um), the refusal and
the stale-name test, the scan trace and shift simulation of all 16 chains,
the test document check, the Vt share (0 SLVT, utilization 58.58%), the hold
buffer report, and for each grade the four-state run at the grade's period,
the MBIST power run and the IR report of each rail. ``runs/r13_signoff_excerpt.txt``
holds the check lines and the own checks' lines.

::

   ir: macro loads from signoff/lichen_dseq_1ghz.limits.toml: fakeram_256x64 3.34 fakeregfile_128x64 3.34 fakeregfile_64x64 2.23 mW
   ir workload: 56.36 mW at 1.25 times the load, 18.76 mW in cells, 37.60 mW in the SRAMs
   ir mbist: 47.40 mW at 1.25 times the load, 9.80 mW in cells, 37.60 mW in the SRAMs
   ir: pass VDD, heavier load, 2.11% against 3.0% at 1.25 times the load
   ir: pass VSS, heavier load, 1.94% against 3.0% at 1.25 times the load
   ir: macro loads from signoff/lichen_dseq.limits.toml: fakeram_256x64 3.0 fakeregfile_128x64 3.0 fakeregfile_64x64 2.0 mW
   ir workload: 50.67 mW at 1.25 times the load, 16.92 mW in cells, 33.75 mW in the SRAMs
   ir: pass VDD, heavier load, 1.90% against 3.0% at 1.25 times the load
   ir: pass VSS, heavier load, 1.74% against 3.0% at 1.25 times the load
   xprop: core_clk period 1.000 ns
   xprop: 2 commands, 4 headers, 5 descriptors and 2 completions taken; 3 ring answers, 0 with error; IDCODE read 2d5e0001
   xprop: 6 outputs checked over 2285 core_clk, 455 ring_clk and 58 tck cycles, 0 unknown
   xprop: core_clk period 1.111 ns
   xprop: 6 outputs checked over 2054 core_clk, 455 ring_clk and 58 tck cycles, 0 unknown

The IR table of the 1.0 GHz grade gives 37.6 mW in the macros at 1.25 times
the load, as review finding SG-3 asks. Given a copy of the 1.0 GHz limits
without the 64x64 macro's load, the IR script stops before solving::

   ir: /tmp/lichen/no_64x64.limits.toml gives no load for the macro fakeregfile_64x64

Both grades' MBIST power runs (``make mbist_power``) ran the all-macro MBIST
bench at the grade's clock: 37.9 mW at 1.0 GHz and 34.1 mW at 900 MHz, below
the workload's 45.2 and 40.6 mW, so the workload sets the IR load of both.

DRC beyond the sample
---------------------

Each sign-off run checks 50 of the die's 247 windows of about 10 um. After
the release runs the drc check ran on further seeds of the ECO's GDS
(``make drc_seeds``), and every seed passed with no marker in a judged rule.
With the default ten seeds, ``scripts/drc_windows.py`` counted 196 of the 247
windows covered (79.4%) and failed its bar of 80%::

   drc windows: 196 of 247 windows covered (79.4%)
   drc windows: FAIL 79.4% of the windows covered, below 80%

Nine more seeds (``make drc_seeds DRC_SEEDS="$(seq -s ' ' 1 19)"``) brought
it to 215 windows::

   drc windows: 215 of 247 windows covered (87.0%)
   drc windows: not covered (column, row): 0,10 0,11 0,12 1,0 1,12 5,0 6,0 6,1 6,2 6,3 6,12 7,0 7,2 7,10 7,12 8,0 8,6 9,0 9,1 9,10 9,12 10,0 10,10 10,12 11,12 12,9 16,8 16,9 17,12 18,10 18,11 18,12
   drc windows: PASS

The wiring that the ECO added, found by comparing each changed net's route
segments in the base's and the ECO's DEF, lies in windows (2, 11), (2, 12),
(4, 11), (5, 11), (5, 12) and (6, 11), and every one of them was sampled.
Window (6, 12) holds only base wiring of the Capture-DR decode net, which
the ECO left in place, and was reached by no sample. The other 31 windows
were reached by no sample either.
