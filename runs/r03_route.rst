R03: clock tree, routing and GDS
================================

The placed design of R02 went through the clock tree, global and detailed
routing, fill and the GDS merge, at both corners. Layout scripts at commit
6d1201a, netlist of R01.

Clock tree
----------

SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree afterwards. Hung straight on leaves, one SRAM saw
406 ps of insertion delay; each SRAM now gets its own buffer beside its pins,
driven from the net above the nearest ungated leaf. Clock wires are estimated
on M5, and the tree uses BUFx12, BUFx16f and BUFx24.

.. list-table:: Core clock, extracted, final layout
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew (flops and SRAMs)
   * - slow
     - 297 ps
     - 43 ps
   * - fast
     - 186 ps
     - 36 ps

Routing
-------

The first detailed route left 659 markers, all at the pin edges of the R0
128x64 macros: every M5 track over those pins ended on a pin, so the router
stacked vias on one track. Moving the R0 macros three sites east cleared all
of them. After routing, hold in the router's session was 7 ps, under the
10 ps margin, so a post-route step reads the constraints again on extracted
parasitics and repairs hold; it inserted 465 buffers for 2 failing endpoints.

.. list-table:: By stage
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Worst hold (slow / fast)
     - Overflow or DRC
     - Utilization
   * - placed
     - +52.3 ps
     - not repaired yet
     - GP 0.0998
     - 56.0%
   * - clock tree
     - +10.4 ps
     - +12.3 / +10.2 ps
     -
     - 58.2%
   * - global route
     - +15.8 ps
     - +34.0 / +10.0 ps
     - 0 overflow
     - 58.7%
   * - final, extracted
     - +18.4 ps
     - +38.8 / +13.0 ps
     - 0 router markers
     - 58.8%

The final layout has 55,972 cells and no SLVT cell. A trial of sign-off's
slack, clocks and electrical checks on this layout passed, with 26.5 ps of
setup slack and 13.5 ps of hold slack.
