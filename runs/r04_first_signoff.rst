R04: first full sign-off
========================

The whole sign-off run was made on the routed layout of RTL commit 0501842
(the flow of R03, repeated on that commit's netlist), in every mode at the
slow, typical and fast corners, with extracted parasitics and 5% OCV. It took
25 minutes on 8 cores.

Result: 23 checks passed and 5 failed. Lock was not applicable because the run
was made in a scratch checkout, and was judged in CI.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (func, SS)
     - +31.3 ps
   * - hold slack, worst mode and corner (FF)
     - +13.4 ps
   * - core_clk insertion delay, slow corner
     - 248 ps
   * - clock skew
     - 39 ps
   * - clock-pin slew
     - 32 ps
   * - power at the workload (macros 27.05 mW)
     - 40.2 mW
   * - static IR drop at that power
     - 1.47% (10.3 mV)
   * - placed cells, utilization
     - 55,511, 58.3%
   * - die
     - 183.87 x 122.58 um

The macro power is 27.05 mW against the specification's 27 mW, so the macro
views without power tables count the macro load once (review finding DR-8).

Failures by class
-----------------

``structure``: 108 latches not listed. These are the scan lockup latches,
which the project had not yet listed as allowed. Listed since.

``crossings``: 26 crossings with no entry, in func, mbist, tap and capture.
Most were the reset pins, the handshake and level synchronizers and the words
held across them, which had no entry yet. One was a design fault: MBIST done
reached the TAP's synchronizer from a decode of the state register, which can
glitch. Done now comes from its own flop, and entries with their reasons were
added.

``electrical``: ``scan_in[15] meets logic with no buffer``. The stitching step
moves ``scan_in[15]`` onto the TAP's scan segment after the port buffers are
placed. The global placement hook now buffers every input port that meets
logic directly.

``mutants``: 21 of 30 mutants of the draw over all modules caught (bar 26),
and the control draw passed. The survivors get better tests.

``record``: no ``runs/signoff.csv`` yet; the next run records it.
