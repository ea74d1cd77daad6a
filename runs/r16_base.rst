R16: the base of release 1.3.1, lockup latches at every branch crossing
=======================================================================

Release 1.3 (R14, R15) kept lockup latches only where a scan chain changed
clock, 2 in all, against the specification's rule of a latch wherever a
chain crosses domains or clock-gate branches (review item RL-1). R16 is the
base that restores the rule: the RTL of commit bbdd330, unchanged, laid out
with a latch at every crossing of a clock or a branch, with spare cells and
release 1.3's settings otherwise, closed at 1,000 ps. It is the base half of
one ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
8537c4a with an empty build folder; R17 is the ECO and the sign-off runs of
both grades in the same run. This record gives the trial layouts that
decided the settings and the base's own figures from the flow and the
project's reports.

Trial layouts
-------------

Each trial ran from the netlist to the routed base in about two and a half
minutes on eight threads, in a copy of the tree with the change named, and
was read at the flow's final report (setup at SS and hold at FF under the
flow's constraints), by ``make hold_buffers`` and by the cell area of the
final DEF (the sum of the cells' LEF areas without fillers, tap cells and
macros, which gives sign-off's 8,719.1 um2 on R16-C). The machine was new
this session, so R16-C first rebuilt release 1.3's base from its own commit:
it gave R14's figures to the last digit.

.. list-table:: Trial layouts of the base at 1.0 GHz
   :header-rows: 1

   * - Layout
     - Change
     - Latches
     - Clock buffers
     - Setup, hold (flow)
     - Hold buffers
     - Cell area
   * - R16-C
     - release 1.3's base rebuilt (commit 53190df)
     - 2
     - 816
     - +57.3 ps, +18.0 ps
     - 2,034
     - 8,719.1 um2
   * - R16-A
     - a latch at every clock or branch crossing; groups of one clock ordered by placement, each cut moved onto a group boundary within 5 flip-flops
     - 336
     - 1,365
     - +51.1 ps, +14.0 ps
     - 2,530
     - 8,849.4 um2
   * - R16-B
     - R16-A, and synthesis with one inferred gate for each enable of up to 8 bits (127 gates where 212 stood)
     - 252
     - 1,506
     - +47.0 ps, +18.6 ps
     - 2,366
     - 8,835.5 um2
   * - R16-D
     - R16-A, and ``ICGx2_ASAP7_75t_R`` freed for the tree builder
     - 334
     - 1,025
     - +52.4 ps, +17.7 ps
     - 2,436
     - 8,848.2 um2
   * - R16-E
     - R16-B and R16-D together
     - 250
     - 1,210
     - +50.8 ps, +10.0 ps
     - 1,984
     - 8,793.8 um2
   * - R16-F
     - R16-D with the hold repair margin at 17 ps in place of 20 ps
     - 334
     - 1,025
     - +48.9 ps, +16.1 ps
     - 2,006
     - 8,832.0 um2
   * - R16-G
     - R16-E with the hold margin of the repair after detailed routing at 14 ps in place of 10 ps (17 ps gave 2,567 hold buffers)
     - 250
     - 1,210
     - +51.6 ps, +19.4 ps
     - 2,208
     - 8,806.8 um2
   * - R16-H
     - R16-E with the scan inputs' minimum delay at -10 ps in the flow's constraints once the tree is built
     - 250
     - 1,210
     - +47.1 ps, +14.0 ps (the scan inputs read 10 ps low here by that setting)
     - 1,993
     - 8,785.4 um2
   * - R16-I
     - R16-H with every port buffer kept from repair (``dont_touch``)
     - 250
     - 
     - +51.8 ps, +15.0 ps
     - 2,140
     - 8,802.3 um2
   * - R16
     - R16-I with hold repaired to 19 ps in place of 20 ps
     - 250
     - 
     - +53.5 ps, +16.3 ps
     - 1,803
     - 8,803.6 um2

What each trial showed:

- R16-A. The latches alone cost 73.7 um2, but the base grew by 130 um2 and
  496 hold buffers. The tree builder drives a gate of four flip-flops
  without a buffer, and with the branch's latch as a fifth sink it put two
  buffers under 139 of the 157 four-bit gates (clock buffers 816 to 1,365,
  clock buffer area 149.7 to 216.7 um2). The deeper branches moved the tree's
  balance: the core clock's insertion at SS rose from 309.6 to 328.9 ps and
  its skew from 58.3 to 62.6 ps. ``make hold_causes`` on R16-A read 2,095
  endpoints below the margin in some mode, against 1,780 on R14, and the new
  ones are register to register between gated branches of the pipelines
  (``u_pipe1.e3_gate`` to ``u_pipe1.r2t_gate``, 40 of them below 0 without
  buffers), not the scan paths through the latches.
- R16-D. Freed, ``ICGx2`` took 310 of the gates, and each then drove its
  flip-flops and latch alone (fanout 5 on 158 gates): 1,025 clock buffers.
  Area stayed at 8,848.2 um2, because the logic and repair area moved by
  flow noise of about 50 um2 either way.
- R16-B and R16-E. Synthesis had split each 8-bit enable into two 4-bit
  gates (74 of its 100 inferred enables have 8 bits). One gate for each
  enable of up to 8 bits gives 127 inferred gates for the same 903 bits and
  85 fewer branches, so 85 fewer latches and gates. With ``ICGx2`` (R16-E)
  the base came to 1,984 hold buffers and 8,793.8 um2, with the core
  clock's insertion at SS at 300.5 ps and skew 53.1 ps. A sign-off run of
  its ECO layout (``--only slack,power`` at 1.0 GHz) read setup +52.1 ps,
  43.19 mW (13.11 mW in cells) and hold +10.3 ps at FF, on one path:
  ``scan_in[1]`` to the scan input of ``u_pipe1.e4_bm[110]``, in the
  ``shift`` and ``capture`` modes and the modes that time scan paths with
  ``scan_en`` free. The next worst endpoint had +16.5 ps.
- R16-F and R16-G. A smaller hold margin (R16-F) met the hold-buffer count
  but not the area; a larger margin for the repair after detailed routing
  (R16-G) mended the scan input but added 224 buffers, since that repair
  reads its own extraction, on which many more paths lie just under the
  margin than on the final one.
- R16-H. The scan inputs' wires are the longest from a pin to a flip-flop,
  and their hold, repaired on estimates, fell once routed. The flow's
  constraints alone now give them 10 ps more to repair to; sign-off keeps
  the minimum delay of 0.
- R16-I. The first release run of R16-H (a fresh clone of commit 9262413)
  failed sign-off's ``electrical`` check at both grades: the timing repair
  after the clock tree had removed the port buffers of ``core_rst_n``,
  ``ring_rst_n`` and ``scan_in[15]`` (1,562 buffers removed in that repair),
  so those ports met logic directly. Every other check that had run by then
  passed (23 of 29 at 900 MHz). The 579 port buffers are now ``dont_touch``
  from global placement on. With them the hold buffers rose to 2,140, above
  the plan's 2,100.
- R16. Hold repaired to 19 ps took 1,803 buffers. Sign-off's hold at FF,
  which the plan holds at +13.7 ps (review item PR-1), read +13.9 ps on
  this layout (R17), on ``hdr_data[83]`` into ``u_hdr_skid.head[83]``.

The cell area stays above the plan's 8,725 um2 after these three attempts
(R16-A, R16-D, R16-E), and is listed as open under ``cell_area`` in
``signoff/pending``: the 250 latches take 54.9 um2, and the rest lies within
the flow's noise of release 1.3's base.

The base
--------

.. list-table:: R16 at the flow's final report and the project's reports
   :header-rows: 1

   * - Figure
     - R14 (release 1.3 base)
     - R16
   * - cells after synthesis
     - 43,893
     - 44,347
   * - inferred clock gates, RTL clock gates
     - 212, 123
     - 127, 123 (157 sized to ``ICGx2``, 34 to ``ICGx2p67DC``)
   * - clock groups on the chains, crossings, lockup latches
     - 338, 336 (measured on R16-A), 2
     - 253, 250, 250
   * - setup at SS, hold at FF (flow)
     - +57.3 ps, +18.0 ps
     - +53.5 ps, +16.3 ps
   * - hold buffers
     - 2,034
     - 1,803
   * - cell area
     - 8,719.1 um2
     - 8,803.6 um2
   * - ``core_clk`` insertion and skew at SS
     - 309.6 ps, 58.3 ps
     - 295.9 ps, 49.1 ps
   * - ``core_clk`` insertion and skew at FF
     - 182.9 ps, 33.6 ps
     - 174.9 ps, 31.5 ps
   * - spare reach
     - 14.4 um
     - 14.4 um

Hold buffers by cause
---------------------

``make hold_causes`` on the base (the report's margin is still written as
20 ps, the flow's margin until this release; the flow repaired to 19 ps):

.. code-block:: text

   hold causes: 1803 hold buffers, margin 20 ps, 1791 endpoints below it in some mode
    count  class                                                      without buffers          worst mode
      439  scan path                                                  within the margin only   func fast
      289  macro pins                                                 within the margin only   func fast
      263  macro pins                                                 misses hold              func fast
      255  no mode below the margin                                   -                        -
      175  register to register (data)                                within the margin only   func fast
      158  input port on core_clk, minimum delay 0 at the mean arrival within the margin only   mbist fast
      130  input port on core_clk, minimum delay 0 at the mean arrival misses hold              mbist fast
       43  scan path                                                  misses hold              func fast
       19  input port on core_clk, minimum delay 0 at the mean arrival misses hold              func slow
       10  input port on ring_clk, minimum delay 0 at the mean arrival within the margin only   func fast
        7  flow's constraints only                                    -                        -
        5  register to register (data)                                misses hold              func fast

Against R14 (559 macro-pin buffers on misses, 518 scan paths within the
margin, 211 register paths within the margin), the macro pins take 554 and
the scan paths 482, and the register paths between gated branches that
R16-A needed are back to 180. The ``shift`` mode has 155 endpoints below 20
ps at FF and 18 below 0 without the buffers; none of the latches' own paths
is among them.

The paths through the 250 latches, read on the final layout in the ``shift``
mode with the flow's extraction (``make latch_paths``, added after the
release commit: every path into a latch's ``D`` and every path through its
``Q``, at SS and FF, with one corner loaded; it fails unless each latch is
timed on both sides with no negative slack): into the latches, setup +4,790 ps and hold +54.6 ps at SS, and
+4,886 ps and +25.1 ps at FF (worst: ``u_tx_arbiter.u_queue1.rd_ptr[1]`` to
``scan_lockup_10_109``); out of them, setup +4,505 ps at SS and +4,715 ps at
FF, and hold above +4,980 ps, since a latch on the launching clock hands its
data on half a cycle later. Sign-off times the same paths in its ``shift``
mode at both corners (R17).
Given the ``func`` constraints instead, the same target failed: two latches'
outputs had no timed hold path there (248 of 250).
