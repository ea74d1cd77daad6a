R05: task pipeline restructure for synthesis margin (not adopted)
=================================================================

Synthesis's layout estimate missed the core clock by 35 ps in the task
pipelines (R01). A restructure moved the E1 range arithmetic into E0,
duplicated the high-fan-out forwarding selects, decoded the session lookup per
source, wrote the merge as keep and set masks, and registered the BIST read
comparison per byte, with one more MBIST state so that the fail bits still
settle before done.

.. list-table:: Synthesis at 1,111 ps, layout estimate
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst slack
     - -35 ps
     - -31 ps
   * - cells
     - 47,102
     - 52,244
   * - area
     - 10,311 um2
     - 10,907 um2

At 1,050 ps the pipeline paths moved from about -100 ps to within a few tens
of picoseconds, but seeds moved single results by 20 to 40 ps, and at the
official target the gain was 4 ps for 5.8% more area. The four helper modules
and the memory wrappers were proved equal to the old logic, and a 1.6 million
cycle differential simulation of the pipeline found no difference, but the
equivalence run of the whole pipeline ended undecided after 27 minutes.

Meanwhile the routed layout of the unchanged RTL met setup with 31 ps and hold
with 13 ps in sign-off (R04), because placement repair and the clock tree
recover what synthesis's estimate counts as missed. The restructure was
therefore not adopted: it would have added area and an unproved change for no
margin that sign-off needs.
