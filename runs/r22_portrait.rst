R22: the portrait derivative with the distributor's order and the ring answer repaired
======================================================================================

The portrait derivative of release 1.4's candidate (R19) is laid out from
revision 2's RTL, which carries the distributor and ring node of release
1.3.1, so it had the faults of review items RP-1 and RP-2 as well. R22 lays
it out again from the repaired RTL with R19's floorplan and flow settings
unchanged, in the same ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone of commit 0e6df59 as R20 and R21. The derivative otherwise waits: no
trial was run for it, and its open items stand as R19 left them.

.. list-table:: R22 against R19, at the flow's final report and the project's reports
   :header-rows: 1

   * - Figure
     - R19
     - R22
   * - cells after synthesis of revision 2
     - 44,573
     - 44,589
   * - setup at SS, hold at FF (flow)
     - +46.8 ps, +15.4 ps
     - +48.5 ps, +17.0 ps
   * - hold buffers
     - 1,986
     - 2,255
   * - ``core_clk`` insertion and skew at SS
     - 284.5 ps, 54.8 ps
     - 291.2 ps, 62.3 ps
   * - ``core_clk`` insertion and skew at FF
     - 179.1 ps, 38.8 ps
     - 175.7 ps, 32.0 ps
   * - top clock buffer to the nearest SRAM clock buffer
     - 51.0 um
     - 53.2 um
   * - output ports given a buffer of their own after global routing
     - 2
     - 2
   * - spare cells, reach
     - 1,360 in 80 groups, 14.4 um
     - 1,360 in 80 groups, 14.4 um
   * - chain lengths, lockup latches
     - 790 to 797, 251
     - 791 to 797, 251

Every own check of the derivative passed in the record run: floorplan check
and its failing copy, clock insertion and skew at both corners, spare check
and reach, chain trace and its failing copy, shift and capture simulation
(12,706 flip-flops compared in each capture, none masked), the test
document's section, the SLVT share (0%), the lockup latches' paths and the
test window with its failing test.

Sign-off
--------

Both sign-off runs of the derivative failed the crossings check in the record
run: the last flop of scan chain 0 is now the ring node's ``access_write``,
one of the ring's held words, and the first crossing entry that matches takes
a crossing, so the qualified entry of those words took its path to
``scan_out[0]`` and failed it, and the scan output's entry matched nothing.
Both were stopped once that was read. Commit 727278b puts the scan output's
entry first; at that commit both runs were repeated with ``--record`` on the
same build and gave SIGNOFF PASS with 28 checks each (frozen, antenna,
rebuilt, levels, faults and record not applicable). Crossings then passed 16
of 16 items.

.. list-table:: The derivative at sign-off, R22 against R19
   :header-rows: 1

   * - Figure
     - R19
     - R22
   * - setup at SS, worst mode, 1.0 GHz and 900 MHz
     - +51.8 ps, +162.8 ps
     - +58.0 ps (``cpl_ready`` to ``u_status_seq.spare_wr``), +169.0 ps
   * - hold at FF, worst mode, both grades
     - +14.8 ps
     - +15.5 ps (a scan path into ``u_tx_arbiter.hold_data[26]``)
   * - power, workload and MBIST, 1.0 GHz (cells)
     - 43.60 mW (13.52 mW), 35.94 mW (5.86 mW)
     - 43.67 mW (13.59 mW), 36.30 mW (6.22 mW)
   * - cell area
     - 8,827.9 um2
     - 8,801.1 um2
   * - IR at 1.0 load (sign-off), 1.0 GHz and 900 MHz
     - 1.62%, 1.46%
     - 1.62%, 1.46%
   * - IR at 1.25 times the load, VDD and VSS, 1.0 GHz workload
     - 2.32%, 1.41%
     - 2.31%, 1.46%
   * - wire length
     - 436.3 mm
     - 436.8 mm

The hold buffers grew by 269 to 2,255 and the cell power by 0.07 mW to
13.59 mW, both further above their PD-2 bounds, which stay open under
``portrait_hold_buffers`` and ``portrait_cell_power``; the landscape base
grew by 165 buffers in the same run (R20), where the cause is placement
noise on paths within the margin. The derivative's causes were not broken
down. The four-state run from reset, the MBIST power run, the IR report and
the power breakdown passed at both grades on the same build; ``make
portrait_plan_figures`` read 3 of the 5 PD-2 figures met.
