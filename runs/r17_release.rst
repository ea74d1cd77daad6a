R17: release 1.3.1, metal revision 2 on the base with branch lockups, at both grades
===================================================================================

Release 1.3.1 is metal revision 2, made by the same metal-only ECO stage as
releases 1.1 to 1.3, on the base of R16, and signed off as the 1.0 GHz and
the 900 MHz grade. This run is the ECO half of one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 8537c4a with an empty
build folder, followed by ``signoff run signoff/lichen_dseq_1ghz.toml
--release`` and ``signoff run signoff/lichen_dseq.toml --release`` on the
same build. R16 is the base half of the same run.

The change, re-targeted
-----------------------

The base's netlist comes from a new synthesis (one clock gate for each
enable of up to 8 bits), so ``eco/revision2.tcl`` names the new cells. Each
was found by simulating its cone over every value of the registers it reads
and matching the net of release 1.3's name: the Capture-DR decode and its
complement (``u_tap._191_``, ``u_tap._192_``; release 1.3: ``_196_``,
``_197_``), the complement of the STATUS address decode
(``u_session_params._2341_``; ``_2242_``) and that of the answer qualifier
(``u_session_params._2761_``; ``_2678_``). Each match was the only one.

.. list-table:: What the stage did (``eco_report.txt``)
   :header-rows: 1

   * - Action
     - Spare
     - Place
   * - complement of ``dr[28]``'s next state
     - ``spare_2_6_inv_1`` (INVx2)
     - (41.310, 112.050) um, 3.5 um from ``u_tap.dr[28]``
   * - ``dr[28]`` next state: NOR2 of that complement and the Capture-DR decode
     - ``spare_2_6_nor2_0`` (NOR2x1)
     - (42.444, 112.050) um, 3.2 um from ``u_tap.dr[28]``
   * - ``dr[29]`` next state: AO22 of the decode with the base's ``dr[28]`` next state, and of its complement with the base's ``dr[29]`` next state
     - ``spare_2_6_ao22_0`` (AO22x1)
     - (45.036, 112.050) um, 3.8 um from ``u_tap.dr[29]``
   * - ``answer_data[29]`` D from its tie to a NOR2 of the two complements
     - ``spare_1_6_nor2_1`` (NOR2x1)
     - (24.786, 112.050) um, 8.3 um from ``answer_data[29]``

Thirteen nets changed::

   net                                      pins before pins after  layers before -> after
   eco_net_0                                          0          2  - -> M2
   eco_net_1                                          0          2  - -> M2,M3
   eco_net_2                                          0          2  - -> M2,M3,M4
   eco_net_3                                          0          2  - -> M2,M3,M4,M5
   net123                                             2          1  M2,M3 -> -
   spare_1_6_tie                                     40         38  M2,M3,M4 -> M2,M3,M4
   spare_2_6_tie                                     40         33  M2,M3,M4 -> M2,M3
   u_session_params._0522_                            2          3  M2 -> M2,M3,M4,M5
   u_session_params._0942_                           23         24  M2,M3,M4,M5 -> M2,M3,M4,M5
   u_tap._052_                                       32         34  M2,M3,M4,M5 -> M2,M3,M4,M5
   u_tap._053_                                        7          8  M2,M3 -> M2,M3
   u_tap._073_                                        2          3  M2,M3 -> M2,M3
   u_tap._076_                                        2          2  M2,M3 -> M2,M3,M4

   4 actions, 13 nets changed, 0 components changed

Release 1.1's script (``tests/eco/stale_names.tcl``) still stops at its
first master check with no database written (``make eco_stale``: ``u_tap._203_``
is an inverter here, the change expects an AND2), and the refusal test still
passes (``make eco_refusal``).

Sign-off
--------

A first fresh-clone run, of commit 9262413, failed the ``electrical`` check
at both grades on three ports whose buffers the repair had removed (R16,
trial R16-I); it was stopped once that was read. This run's two sign-off
runs, side by side in ``make signoff`` (eight and six jobs), each ended in
SIGNOFF PASS with 29 checks passed; antenna, rebuilt, levels, faults and
record had nothing to judge (``--record`` wrote the figures to
``runs/signoff.csv``). Mutants of the revision 2 RTL stayed at 28 of 30 and
20 of 20, with release 1.0's two survivors, and coverage at 98.3% of lines
and 95.7% of branches. ``frozen`` passed its 8 items in both runs::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

The two ``--release`` runs that followed on the same build (``--out`` to
folders of their own beside it, so that ``make signoff``'s own steps kept
their inputs) passed the release bars: SIGNOFF PASS with 30 checks each, the
record check among them (23 figures within 2% of ``runs/signoff.csv``), and
no check left out. The open list holds one row, ``cell_area``, under a key of
the project's own, which the sign-off command does not judge.

Timing by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Setup and hold slack, ps (sign-off, 5% OCV, 35 ps setup and 8 ps hold uncertainty)
   :header-rows: 1

   * - Mode
     - 1.0 GHz setup SS, TT, FF
     - 900 MHz setup SS, TT, FF
     - hold SS, TT, FF (both grades)
     - R15 hold SS, TT, FF
   * - ``func``
     - +60.1, +157.6, +207.0
     - +171.1, +268.6, +318.0
     - +45.3, +27.9, +13.9
     - +45.4, +29.8, +17.5
   * - ``mbist``
     - +60.1, +177.3, +223.0
     - +171.1, +288.3, +334.0
     - +45.3, +27.6, +14.7
     - +45.8, +29.8, +17.3
   * - ``tap``
     - +60.1, +157.6, +207.0
     - +171.1, +268.6, +318.0
     - +45.3, +27.9, +13.9
     - +45.4, +29.8, +17.5
   * - ``shift``
     - +678.3, +760.7, +804.4
     - the same
     - +45.3, +27.9, +15.0
     - +45.4, +29.8, +17.5
   * - ``capture``
     - +702.6, +789.9, +840.1
     - the same
     - +45.3, +27.9, +13.9
     - +45.4, +29.8, +17.5

The worst setup path at SS is the same in every mission mode at both
grades: ``u_pipe1.e1_ev[68]`` to ``u_pipe1.e2_ahead_first_pdu[3]`` (+60.1 ps
at 1.0 GHz, +171.1 ps at 900 MHz). In ``shift`` it is ``scan_in[15]`` to the
TAP's falling-edge ``tdo_q`` (+678.3 ps). The worst hold path at FF is
``hdr_data[83]`` to ``u_hdr_skid.head[83]`` in every mode (+13.9 ps in
``func``, ``tap`` and ``capture``, +14.7 ps in ``mbist``, +15.0 ps in
``shift``): an input at its minimum delay of 0 into the skid's head
register. It is 0.2 ps above the plan's +13.7 ps, where R15 had 3.6 ps, at
the hold repair margin of 19 ps (R16). The scan paths into and out of the
250 lockup latches are timed in ``shift`` at every corner; none is among the
worst, and ``make latch_paths`` reads them on the final layout (R16).

Before and after
----------------

.. list-table:: Release 1.3 (R15) against release 1.3.1 (R17), both grades
   :header-rows: 1

   * - Figure
     - R15, 1.0 GHz
     - R17, 1.0 GHz
     - R15, 900 MHz
     - R17, 900 MHz
   * - cell power, workload (target at most 13.5 mW at 1.0 GHz, 13.59 mW at 900 MHz)
     - 13.01 mW
     - 13.11 mW
     - 11.74 mW
     - 11.83 mW
   * - cell power, MBIST run (target at most 7.84 and 7.06 mW)
     - 5.92 mW
     - 5.81 mW
     - 5.34 mW
     - 5.24 mW
   * - power, workload and MBIST (with macro loads)
     - 43.1, 36.0 mW
     - 43.2, 35.9 mW
     - 38.7, 32.3 mW
     - 38.8, 32.2 mW
   * - hold buffers (target at most 2,100)
     - 2,034
     - 1,803
     - the same layout
     - the same layout
   * - cell area (target at most 8,725 um2), utilization after routing
     - 8,719.1 um2, 57.3%
     - 8,803.6 um2 (open: ``cell_area``), 57.7%
     - the same layout
     - the same layout
   * - setup at SS, mission modes; shift and capture
     - +62.3 ps; +710.3 ps
     - +60.1 ps; +678.3 ps
     - +173.3 ps; +710.3 ps
     - +171.1 ps; +678.3 ps
   * - hold at FF, worst mode (target at least +13.7 ps); at SS
     - +17.3 ps (``mbist``); +45.4 ps
     - +13.9 ps (``func``, ``tap``, ``capture``); +45.3 ps
     - the same
     - the same
   * - SLVT share
     - 0%
     - 0%
     - 
     - 
   * - IR at 1.0 load, sign-off, worst rail (workload)
     - 1.61%
     - 1.54%
     - 1.45%
     - 1.39%
   * - IR at 1.25 times the heavier load, own report, VDD and VSS (workload)
     - 2.60%, 1.99%
     - 2.02%, 2.00%
     - 2.34%, 1.79%
     - 1.82%, 1.79%
   * - IR at 1.25 times the MBIST load, VDD and VSS
     - 2.53%, 1.94%
     - 1.98%, 1.95%
     - 2.27%, 1.75%
     - 1.78%, 1.75%
   * - ``core_clk`` insertion and skew, SS; FF
     - 309.6 ps, 58.3 ps; 182.9 ps, 33.6 ps
     - 295.9 ps, 49.1 ps; 174.9 ps, 31.5 ps
     - the same layout
     - the same layout
   * - ``ring_clk``, ``tck`` insertion at SS
     - 133.9 ps, 136.5 ps
     - 131.6 ps, 99.0 ps
     - 
     - 
   * - cells after synthesis (base; revision 2), final
     - 43,893; 43,986; 53,561
     - 44,347; 44,573; 54,381
     - 
     - 
   * - clock gates; flip-flops behind a gate
     - 335; 90.5%
     - 250; 90.5%
     - 
     - 
   * - chains: lengths, clock groups, crossings, lockup latches
     - 793 to 794; 338 groups (R16-A); 2 latches at 2 clock changes, none at branch crossings
     - 789 to 798; 253; 250; 250
     - 
     - 
   * - spare reach; cells added, removed, resized, moved; nets rerouted; spares used
     - 14.4 um; 0, 0, 0, 0; 13; 4
     - 14.4 um; 0, 0, 0, 0; 13; 4
     - 
     - 

The VDD drop at 1.25 times the load fell from 2.60% to 2.02% at 1.0 GHz.
Release 1.3's hotspot lay under the tree's top-level buffer and the SRAM
clock buffer of ``u_bm0_hi`` side by side; this tree is built anew, and
where its worst point lies was not read (the IR report gives each rail's
drop, not its place). The chain table is in the test document (section Chains), traced
on this layout.

Power and area by group
~~~~~~~~~~~~~~~~~~~~~~~

``make power_breakdown`` on each grade's sign-off power run of the workload
(mW) and the final netlist's cells (um2); the lockup latches are a group of
their own from this release (R15's were counted with the flip-flops):

.. list-table::
   :header-rows: 1

   * - Group
     - R15 power, 1.0 GHz
     - R17 power, 1.0 GHz
     - R17 power, 900 MHz
     - R17 power, MBIST at 1.0 GHz
     - R15 area
     - R17 area
   * - clock network
     - 3.754
     - 3.781
     - 3.409
     - 2.017
     - 149.8
     - 192.3
   * - flip-flops
     - 6.102 (with the 2 latches)
     - 6.102
     - 5.504
     - 1.713
     - 4,687.6 (with the 2 latches)
     - 4,692.2
   * - lockup latches
     - 
     - 0.037
     - 0.033
     - 0.005
     - 
     - 54.8
   * - clock gates
     - 0.174
     - 0.200
     - 0.180
     - 0.096
     - 87.9
     - 83.7
   * - combinational logic
     - 1.859
     - 1.841
     - 1.664
     - 1.012
     - 2,952.6
     - 2,977.8
   * - hold buffers
     - 0.120
     - 0.114
     - 0.103
     - 0.706
     - 139.5
     - 117.5
   * - repair and port buffers
     - 0.943
     - 0.971
     - 0.878
     - 0.263
     - 589.6
     - 573.1
   * - spare cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 112.3
     - 112.3
   * - macro pins
     - 0.057
     - 0.062
     - 0.055
     - 0.002
     - 
     - 
   * - total
     - 13.010
     - 13.108
     - 11.827
     - 5.814
     - 8,719.1
     - 8,803.6

The latches take 54.8 um2 and 0.037 mW at the 1.0 GHz workload. The
clock network grew by 42.5 um2 (1,268 cells against 875): the gates'
branches are deeper with a latch on each, even with ``ICGx2`` free. The
hold buffers gave back 22 um2 and the clock gates 4 um2, and the rest moved
within the flow's noise; the cell area stays 78.6 um2 above the plan's
target (``signoff/pending``, ``cell_area``).

DRC beyond the sample
---------------------

Release 1.3 used the delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform's stock list bars, and its DRC tally reached 130 of 247 windows.
On this layout the sign-off DRC sample (the same 50 windows in the record
and release runs of both grades) and 14 further seeds, 1 to 11 and 13 to
15, each 50 windows, ran clean; a fifteenth, seed 12, was
stopped unfinished once the bar was met, and is not counted. Run on the
working build of the same commit, whose layout equals the clone's
(``scripts/drc_windows.py``)::

   drc windows: 203 of 247 windows covered (82.2%)
   drc windows: not covered (column, row): 0,1 0,9 0,10 0,11 0,12 1,0 1,12 2,0 4,0 4,11 5,0 6,0 6,1 6,2 6,12 7,0 7,10 7,12 8,0 9,0 9,1 9,3 9,10 9,12 10,0 10,10 10,12 11,12 12,0 12,9 12,11 14,1 15,1 15,9 16,1 16,2 16,8 16,9 17,0 17,1 17,10 17,12 18,10 18,12
   drc windows: PASS

No DRC error was found, so no cell was barred.

Own checks
----------

All passed in ``make signoff`` (1 hour 48 minutes on this machine, with
DRC seeds and a hold-cause report beside it): the clock reports of the base
and the ECO at both corners, both spare checks, the spare reach (14.4 um),
the refusal and the stale-name test, the scan trace of all 16 chains (250
lockup latches, every crossing latched), shift simulation (862 bits on each
chain, no mismatch), the capture simulation (12,698 flip-flops compared in
each of three captures, none masked, no mismatch), the test document check,
the chain trace's failure on the bypassed latch (``make scan_lockup_test``:
``u_status_seq.g_window[0].data[23]`` to ``g_window[8].data[25]`` on chain 0,
the only fault), the Vt share (0 SLVT, utilization 57.68%), the hold buffer
report, and for each grade the four-state run at the grade's period (6
outputs, 0 unknown), the MBIST power run, the IR report of each rail and the
power breakdown, and the plan's figures (``make plan_figures``: 7 of 8 met,
the cell area open under its own key). ``runs/r17_signoff_excerpt.txt``
holds the check lines and the own checks' lines.

``make latch_paths`` was added to the own checks after the release commit
and run on this layout: every latch is timed into ``D`` and out of ``Q`` in
``shift`` at SS and FF (R16).
