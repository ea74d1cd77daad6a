R06: sign-off of the frozen RTL
===============================

RTL commit 5bbcb52 was declared frozen and taken from synthesis to GDS with
the layout scripts of commit 67b133f, then through the full sign-off run in
every mode at the slow, typical and fast corners (26 minutes on 8 cores), the
project's own clock report at both corners, the scan chain trace and shift
simulation, and the Vt share script.

Changes since R04
-----------------

- MBIST done comes from its own flop, not a decode of the state register,
  because it crosses to the TAP through a synchronizer.
- The reset synchronizers lost their scan-mode bypass. The crossing check had
  traced ``core_rst_n`` through the bypass multiplexer into the registered
  reset tree, so each tree flop looked like a fanned-out first synchronizer
  stage. The synchronizer and tree flops are scan flops, so test still
  controls reset through the chains.
- Input ports that stitching joins straight to logic get a buffer
  (``scan_in[15]`` on the TAP segment).
- Stitching keeps synchronizer first stages off the ends of clock groups,
  where a lockup latch would have taken their output beside the second
  stage. The first version of that fix missed the MBIST done synchronizer,
  whose data passes an inverter; the source search now steps over inverters.
- The lockup latches and the crossings are listed with their schemes.

Two intermediate layouts were taken through sign-off up to the crossing check
and stopped once it failed, each time on one of the faults above.

Result
------

The run ended in SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (record wrote
``runs/signoff.csv``). The check lines and notes are in ``r06_signoff_excerpt.txt``::

   PASS  crossings    16 of 16 items passed
   PASS  slack        108 of 108 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS lichen_dseq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner (mission modes, SS)
     - +24.9 ps
   * - hold slack, worst mode and corner (FF)
     - +12.5 ps
   * - core_clk insertion delay at the registers, SS
     - 252 ps
   * - clock skew
     - 28 ps
   * - clock-pin slew
     - 32.3 ps
   * - power at the workload (macros)
     - 40.2 mW (27.06 mW)
   * - static IR drop at that power
     - 1.47% (10.3 mV)
   * - placed cells, utilization
     - 56,290, 58.6%
   * - die
     - 184.30 x 122.85 um
   * - signal wire length
     - 439 mm

The project's own clock report on the extracted layout, without OCV derates:
core_clk insertion 277 ps and skew 33 ps at the slow corner, 175 ps and 29 ps
at the fast corner. The scan trace found 16 chains of 797 to 798 with 108
lockup latches, every flip-flop on a chain, and the shift simulation passed on
all 16. No cell is SLVT.

Not run or not judged
---------------------

- The lock check was not applicable in the scratch checkout where this run
  was made; it passes in CI.
- The power of the all-macro MBIST run was not measured, so the load that
  IR is judged at is the sustained workload's.
- DRC ran on 50 of the die's windows, as the sign-off command samples a die of
  this size.
