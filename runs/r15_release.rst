R15: release 1.3, metal revision 2 on the recovered base at both grades
=======================================================================

Release 1.3 is metal revision 2, made by the same metal-only ECO stage as
releases 1.1 and 1.2, on the base of R14, and signed off as the 1.0 GHz and
the 900 MHz grade. This run is the ECO half of one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 777b7af with an empty
build folder, followed by ``signoff run signoff/lichen_dseq_1ghz.toml
--release`` and ``signoff run signoff/lichen_dseq.toml --release``. R14 is the
base half of the same run.

The change, re-targeted
-----------------------

The base's netlist comes from a new synthesis, so ``eco/revision2.tcl``
names the new cells. They were found by computing, over the registers of
each cone, the function of every net of the new netlist and matching it with
the nets that release 1.2's change used: the Capture-DR decode and its
complement (``u_tap._196_``, ``u_tap._197_``), the complement of the STATUS
address decode (``u_session_params._2242_``) and that of the answer
qualifier (``u_session_params._2678_``). As in release 1.2, this base has no
complement of ``dr[28]``'s next state, so a spare inverter makes it.

.. list-table:: What the stage did (``eco_report.txt``)
   :header-rows: 1

   * - Action
     - Spare
     - Place
   * - complement of ``dr[28]``'s next state (``u_tap._090_``)
     - ``spare_2_3_inv_1`` (INVx2)
     - (41.310, 61.020) um, 7.7 um from ``u_tap.dr[28]``
   * - ``dr[28]`` next state: NOR2 of that complement and the Capture-DR decode
     - ``spare_2_3_nor2_1`` (NOR2x1)
     - (42.768, 61.020) um, 7.2 um from ``u_tap.dr[28]``
   * - ``dr[29]`` next state: AO22 of the decode with the base's ``dr[28]`` next state, and of its complement with the base's ``dr[29]`` next state
     - ``spare_2_3_ao22_0`` (AO22x1)
     - (45.036, 61.020) um, 7.0 um from ``u_tap.dr[29]``
   * - ``answer_data[29]`` D from its tie to a NOR2 of the two complements
     - ``spare_1_6_nor2_0`` (NOR2x1)
     - (24.462, 112.050) um, 6.3 um from ``answer_data[29]``

Thirteen nets changed::

   net                                      pins before pins after  layers before -> after
   eco_net_0                                          0          2  - -> M2
   eco_net_1                                          0          2  - -> M2,M3
   eco_net_2                                          0          2  - -> M2,M3,M4,M5
   eco_net_3                                          0          2  - -> M2,M3,M4
   net198                                             2          1  M2,M3 -> -
   spare_1_6_tie                                     40         38  M2,M3,M4 -> M2,M3,M4
   spare_2_3_tie                                     40         33  M2,M3 -> M2,M3
   u_session_params._0416_                            2          3  M2,M3 -> M2,M3,M4
   u_session_params._0852_                           23         24  M2,M3,M4,M5 -> M2,M3,M4,M5
   u_tap._054_                                       31         33  M2,M3,M4,M5 -> M2,M3,M4,M5
   u_tap._055_                                        7          8  M2,M3,M4,M5 -> M2,M3,M4,M5
   u_tap._090_                                        2          3  M2,M3 -> M2,M3
   u_tap._092_                                        2          2  M2,M3 -> M2,M3,M4,M5

   4 actions, 13 nets changed, 0 components changed

Release 1.1's script (``tests/eco/stale_names.tcl``) still stops at its
first master check with no database written (``make eco_stale``), and the
refusal test still passes (``make eco_refusal``).

Sign-off
--------

``signoff run signoff/lichen_dseq_1ghz.toml`` and ``signoff run
signoff/lichen_dseq.toml``, side by side in ``make signoff`` (eight and six
jobs), each ended in SIGNOFF PASS with 29 checks passed; antenna, rebuilt,
levels, faults and record had nothing to judge (``--record`` wrote the
figures to ``runs/signoff.csv``). Mutants of the revision 2 RTL stayed at 28
of 30 and 20 of 20, with release 1.0's two survivors, and coverage at 98.3% of
lines and 95.7% of branches, with the session gates in the RTL. ``frozen``
passed its 8 items in both runs::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

The two ``--release`` runs that followed (``--out build/signoff/release_1ghz``
and ``build/signoff/release_900``) passed the release bars with nothing open:
SIGNOFF PASS with 30 checks each, the record check among them (23 figures
within 2% of ``runs/signoff.csv``), and no check left out.

Three sign-off runs before this one failed on the constraints of one-clock
capture, each fixed before the release commit. With the hold exception
written as ``-through`` every functional D pin, the timing of the ``shift``
and ``capture`` modes ran for over 40 minutes without ending and was
stopped; written as ``-to`` each clock's D pins it takes about 7 minutes.
The ``exceptions`` check then found an exception between ``ring_clk`` and
``tck``, which share no path, so the file names the four pairs that do. The
``constrained`` check then found ``scan_in[15]`` timed for setup with its
hold cut: the TAP's asynchronous-reset flip-flops take scan data through D,
so only the scan flip-flops' D pins are named now. Synthesis, given the same
exceptions, inferred no clock gate at all, so the flow's constraints read
them only once the clock tree is built.

Timing by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Setup and hold slack, ps (sign-off, 5% OCV, 35 ps setup and 8 ps hold uncertainty)
   :header-rows: 1

   * - Mode
     - 1.0 GHz setup SS, TT, FF
     - 900 MHz setup SS, TT, FF
     - hold SS, TT, FF (both grades)
     - R13 hold SS, TT, FF
   * - ``func``
     - +62.3, +157.8, +206.6
     - +173.3, +268.8, +317.6
     - +45.4, +29.8, +17.5
     - +46.5, +28.9, +16.2
   * - ``mbist``
     - +62.6, +166.7, +215.9
     - +173.6, +277.7, +326.9
     - +45.8, +29.8, +17.3
     - +46.5, +28.9, +16.2
   * - ``tap``
     - +62.3, +157.8, +206.6
     - +173.3, +268.8, +317.6
     - +45.4, +29.8, +17.5
     - +46.5, +28.9, +16.2
   * - ``shift``
     - +710.3, +781.2, +819.1
     - the same
     - +45.4, +29.8, +17.5
     - +46.5, +28.9, +13.7
   * - ``capture``
     - +748.3, +822.2, +862.2
     - the same
     - +45.4, +29.8, +17.5
     - +46.5, +28.9, +13.7

The worst setup path at SS is the same at both grades, in ``func`` and
``tap``: from the ``cpl_ready`` input to ``u_status_seq.spare_count[0]``
(+62.3 ps at 1.0 GHz, +173.3 ps at 900 MHz), with the 610 ps budget of the
port, 31.7 ps in a hold buffer on the input and four logic cells. In
``mbist`` it is the bitmap read from ``u_bm1_lo`` to ``u_pipe1.e3_free``
(+62.6 ps). The worst hold path at FF is ``hdr_data[49]`` to
``u_hdr_skid.tail[49]`` in every mode (+17.3 ps in ``mbist``, +17.5 ps in the
others), an input at its minimum delay of 0 into the skid's tail register
behind its clock gate. Revision 2's path into ``answer_data[29]``, the worst
of release 1.2 (+13.7 ps in the scan modes), is no longer among each clock
group's worst in any mode, so it has at least +17.5 ps.

Before and after
----------------

.. list-table:: Release 1.2 (R13) against release 1.3 (R15), both grades
   :header-rows: 1

   * - Figure
     - R13, 1.0 GHz
     - R15, 1.0 GHz
     - R13, 900 MHz
     - R15, 900 MHz
   * - cell power, workload
     - 15.07 mW
     - 13.01 mW
     - 13.59 mW
     - 11.74 mW
   * - cell power, MBIST run
     - 7.84 mW
     - 5.92 mW
     - 7.06 mW
     - 5.34 mW
   * - power, workload and MBIST (with macro loads)
     - 45.2, 37.9 mW
     - 43.1, 36.0 mW
     - 40.6, 34.1 mW
     - 38.7, 32.3 mW
   * - hold buffers
     - 4,182
     - 2,034
     - the same layout
     - the same layout
   * - cell area, utilization after routing
     - 8,994.6 um2, 58.6%
     - 8,719.1 um2, 57.3%
     - the same layout
     - the same layout
   * - setup at SS, mission modes; shift and capture
     - +64.9 ps; +674.7 ps
     - +62.3 ps; +710.3 ps
     - +175.9 ps; +674.7 ps
     - +173.3 ps; +710.3 ps
   * - hold at FF, worst mode; at SS
     - +13.7 ps (shift, capture); +46.5 ps
     - +17.3 ps (``mbist``); +45.4 ps
     - the same
     - the same
   * - SLVT share
     - 0%
     - 0%
     - 
     - 
   * - IR at 1.0 load, sign-off, worst rail (workload)
     - 1.57%
     - 1.61%
     - 1.41%
     - 1.45%
   * - IR at 1.25 times the heavier load, own report, VDD and VSS
     - 2.11%, 1.94%
     - 2.60%, 1.99%
     - 1.90%, 1.74%
     - 2.34%, 1.79%
   * - ``core_clk`` insertion and skew, SS; FF
     - 294.0 ps, 41.4 ps; 188.3 ps, 38.5 ps
     - 309.6 ps, 58.3 ps; 182.9 ps, 33.6 ps
     - the same layout
     - the same layout
   * - cells after synthesis (base; revision 2), placed
     - 44,980; 45,252; 56,382
     - 43,893; 43,986; 53,561
     - 
     - 
   * - clock gates; flip-flops behind a gate
     - 106; 80.9%
     - 335; 90.5%
     - 
     - 
   * - lockup latches
     - 108
     - 2
     - 
     - 
   * - spare reach; cells added, removed, resized, moved; nets rerouted; spares used
     - 14.4 um; 0, 0, 0, 0; 14; 4
     - 14.4 um; 0, 0, 0, 0; 13; 4
     - 
     - 

Power and area by group
~~~~~~~~~~~~~~~~~~~~~~~

``make power_breakdown`` on the 1.0 GHz workload's sign-off power run (mW)
and the final netlist's cells (um2):

.. list-table::
   :header-rows: 1

   * - Group
     - R13 power
     - R15 power
     - R13 area
     - R15 area
   * - clock network
     - 4.343
     - 3.754
     - 181.2
     - 149.8
   * - flip-flops and lockup latches
     - 7.463
     - 6.102
     - 4,710.5
     - 4,687.6
   * - clock gates
     - 0.060
     - 0.174
     - 27.8
     - 87.9
   * - combinational logic
     - 1.955
     - 1.859
     - 3,106.6
     - 2,952.6
   * - hold buffers
     - 0.234
     - 0.120
     - 349.3
     - 139.5
   * - repair and port buffers
     - 0.952
     - 0.943
     - 506.9
     - 589.6
   * - spare cells
     - 0.000
     - 0.000
     - 112.3
     - 112.3
   * - macro pins
     - 0.065
     - 0.057
     - 
     - 
   * - total
     - 15.072
     - 13.010
     - 8,994.6
     - 8,719.1

The flip-flops gave 1.36 mW, the clock network 0.59 mW, and the
hold buffers 210 um2 and the combinational logic 154 um2 of area; the clock
gates cost 60 um2 and the repair's buffers 83 um2 more. ``u_session_params``
fell from 0.63 to 0.05 mW and ``u_r2t_queue`` from 1.01 to 0.44 mW.

Own checks
----------

All passed in ``make signoff``: the clock reports of the base and the ECO at
both corners, both spare checks, the spare reach (14.4 um), the refusal and
the stale-name test, the scan trace and shift simulation of all 16 chains,
the capture simulation (12,698 flip-flops compared in each of three
captures, none masked, no mismatch), the test document check, the Vt share
(0 SLVT, utilization 57.27%), the hold buffer report, and for each grade the
four-state run at the grade's period, the MBIST power run, the IR report of
each rail and the power breakdown, and the plan's figures (``make plan_figures``: 8 of 8 met).
``runs/r15_signoff_excerpt.txt`` holds the check lines and the own checks'
lines.

The capture simulation's failing run on a bad input was made on release
1.2's final netlist, with the ``D`` inputs of ``u_cmd_skid.count[0]`` and
``count[1]`` swapped (``sed`` on ``build/layout/eco.v``, exchanging the nets
``net13484`` and ``net11137`` on their ``.D`` pins, then ``make capture_sim
CAPTURE_NETLIST=`` that copy): two mismatches on chain 15 and ``capture
FAIL``, where the shift simulation passed. ``scripts/power_breakdown.py``
stops on a limits file without the macros' loads, and
``scripts/plan_figures.py`` on a missing report.

