R02: floorplan and placement of the full netlist
================================================

The netlist of R01 was taken through the floorplan, the scan swap, global
placement with chain stitching, and the placement-stage repair, at 900 MHz
with the flow constraints, slow corner. Layout scripts at commit 6d1201a.

First floorplan
---------------

The first run placed at 55.4% utilization with a global placement overflow of
0.099 and a worst setup slack of -25.9 ps (TNS -25.9 ps), within the 55 ps
that the trial allows. The one failing path ran through the BIST read
comparator of a bitmap macro::

   u_bm0_hi.expected -> u_bm0_hi.fail    slack -25.9 ps

Its length is logic depth, not distance, and repair after the clock tree
cleared it. Global routing of that floorplan then overflowed on 204 edges.
The picture and the congestion map showed why: each mirrored pair's west
macro had its wrapper multiplexers behind it, so every pin net crossed the
macro on M6, the only free horizontal layer there.

Fixes
-----

- The south macro row starts at 18% of the core width and the north row at
  33%, east of the ring and TAP pins, so that the wrappers sit beside their
  macros' pin edges.
- A 2.16 um routing corridor runs between each macro row and the core edge.
- Channel blockages let placement fill the pin channels to 40%.
- Both R2T macros are R0.
- Global routing reserves less of M4 to M7 (0.15 and 0.10).

.. list-table:: Before and after, slow corner, after placement repair
   :header-rows: 1

   * - Figure
     - First floorplan
     - Final floorplan
   * - utilization
     - 55.4%
     - 56.0%
   * - worst setup slack (ideal clocks)
     - -25.9 ps
     - +52.3 ps
   * - global placement overflow
     - 0.099
     - 0.0998
   * - global route overflow
     - 204 edges
     - 0

The placed design passes the floorplan check (utilization, aspect, pin edges,
macro orientation and keep-outs) and the placed-design check (no
unconstrained endpoint, no constraint that matches nothing, no illegal macro
and no unconnected supply pin). The placed-design check first failed on the
lockup latches, whose supply pins the stitching script had left unconnected;
the script now connects them.
