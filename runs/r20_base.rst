R20: the base of release 1.3.2, the distributor's order and the ring answer repaired
====================================================================================

Release 1.3.1's distributor lost the order of a command and its task's first
header when credits held a pipeline closed, and its ring node built an answer
from the node's current ID (review items RP-1 and RP-2). Both mends change
the RTL, so release 1.3.2 is a new base, laid out from the repaired RTL (RTL
commits f04f12f and 486bcba) with release 1.3.1's flow and settings
unchanged, closed at 1,000 ps, with metal revision 2 replayed on it (R21).
R20 is the base half of one ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 0e6df59 with an empty build folder.

The RTL change
--------------

The distributor keeps, for the two words of the header buffer, how many
words of the command buffer were taken before each, and both buffers show
their second word. A front word waits for any older word of its pipeline in
either buffer; a header taken at the same edge as a command goes first. The
ring node keeps the request's node with its address. Registers: 12,706
against 12,698 (four order counters and five node bits, less the command
turn).

Synthesis gave 44,645 cells against R16's 44,347. The distributor grew by 22
cells and the ring node by 5; the rest, mostly the status sequencer (+237)
and the R2T queue (+94) against pipeline 0 (-74) and the top level (-67),
is synthesis placing its effort differently on a changed netlist, since the
units themselves are unchanged. The synthesized area grew by 15.3 um2
(0.15%).

A first version of the fix compared only the two buffers' front words. It
let a word pass an older word of its own pipeline that waited second behind
the other pipeline's word (two cases of ``+test=order`` failed on it); it was
replaced before any layout that counts here.

The base
--------

.. list-table:: R20 at the flow's final report and the project's reports
   :header-rows: 1

   * - Figure
     - R16 (release 1.3.1 base)
     - R20
   * - cells after synthesis, registers
     - 44,347, 12,698
     - 44,645, 12,706
   * - clock groups on the chains, crossings, lockup latches
     - 253, 250, 250
     - 253, 249, 249
   * - setup at SS, hold at FF (flow)
     - +53.5 ps, +16.3 ps
     - +48.9 ps, +16.5 ps
   * - hold buffers
     - 1,803
     - 1,968
   * - ``core_clk`` insertion and skew at SS
     - 295.9 ps, 49.1 ps
     - 307.7 ps, 50.6 ps
   * - ``core_clk`` insertion and skew at FF
     - 174.9 ps, 31.5 ps
     - 178.8 ps, 27.2 ps
   * - spare cells, reach
     - 1,309 in 77 groups, 14.4 um
     - 1,309 in 77 groups, 14.4 um
   * - chain lengths
     - 789 to 798
     - 793 to 796

The hold buffers stay within the plan's 2,100. ``make hold_causes`` on the
base, against R16 (margin 20 ps, the flow's 19 ps)::

   hold causes: 1968 hold buffers, margin 20 ps, 1957 endpoints below it in some mode
    count  class                                                      without buffers          worst mode
      458  scan path                                                  within the margin only   func fast
      309  macro pins                                                 within the margin only   func fast
      298  register to register (data)                                within the margin only   func fast
      285  no mode below the margin                                   -                        -
      216  macro pins                                                 misses hold              func fast
      140  input port on core_clk, minimum delay 0 at the mean arrival misses hold              func fast
      114  input port on core_clk, minimum delay 0 at the mean arrival misses hold              mbist fast
       58  input port on core_clk, minimum delay 0 at the mean arrival within the margin only   func fast
       29  input port on core_clk, minimum delay 0 at the mean arrival within the margin only   mbist fast
       23  input port on ring_clk, minimum delay 0 at the mean arrival within the margin only   func fast
       17  input port on core_clk, minimum delay 0 at the mean arrival misses hold              func slow
        8  flow's constraints only                                    -                        -
        4  scan path                                                  misses hold              func fast
        4  register to register (data)                                misses hold              func fast
        3  crossing ring_clk to core_clk, timed edge-aligned          misses hold              capture fast

Against R16, register paths within the margin take 298 buffers (175),
input ports 381 (317) and the macro pins 525 (552). The additions are paths
that meet hold by less than 20 ps without a buffer. The RTL added no path from a port to a
register, since the order counters read only the buffers' own registers, so
the difference is the placement's, as between R14 and R16. It was not
pursued, since the target holds.

The test window
---------------

``make test_window`` (review item RP-3) times ``scan_en`` and the two reset
pins against the tester's window on the final layout. With the window first
drawn, 1 ns to 5 ns after a rising edge, setup into the TAP's falling-edge
``tdo`` register missed by 426.2 ps at SS, because the test cycle falls at
5 ns. The window was moved to 1 ns to 4 ns; on the base, every endpoint
then passed::

   window: corner slow, 12848 scan flip-flops, test_window.sdc
   window: scan_en    setup 12955 endpoints, worst 573.8 ps at u_tap.tdo_q$_DFF_NP0_/D
   window: scan_en    hold  12955 endpoints, worst 852.0 ps at u_pipe1.e2_ev[133]$_DFF_P_/SE
   window: core_rst_n hold      1 endpoints, worst 734.7 ps at u_core_rst_sync.u_sync.meta$_DFF_P_/D
   window: corner fast, 12848 scan flip-flops, test_window.sdc
   window: scan_en    hold  12955 endpoints, worst 896.2 ps at u_pipe0.e2_ev[130]$_DFF_P_/SE

``make test_window_test`` opens the window 2 ns before the edge and requires
the hold of all three pins to fail, with no setup failure; it does (scan_en
by 2,103.8 ps, ``core_rst_n`` by 2,164.0 ps, ``ring_rst_n`` by 2,051.7 ps).
