Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack
and hold are at the slow and fast corners with the flow constraints, after
the stage named, except where the stage is sign-off. The records beside this
table give the paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - R01
     - c481c1d
     - synthesis (layout estimate)
     - -35 ps
     - -3,711 ps (before repair)
     - not timed
     - 
     - 
     - 7,081 um2 and 3,230 um2 of macros
   * - R02, first floorplan
     - c481c1d
     - placement
     - -25.9 ps
     - -25.9 ps
     - not repaired
     - 0.099 (placement), 204 edges (global route)
     - 
     - 
   * - R02, final floorplan
     - c481c1d
     - placement
     - +52.3 ps
     - 0
     - not repaired
     - 0.0998 (placement)
     - 
     - 8,523 um2
   * - R03
     - c481c1d
     - GDS
     - +18.4 ps
     - 0
     - +13.0 ps
     - 0
     - 0 (router)
     - 9,108 um2
   * - R04
     - 0501842
     - full sign-off
     - +31.3 ps
     - 0
     - +13.4 ps
     - 0
     - 0 (deck, 50 windows)
     - 8,884 um2
   * - R05
     - not adopted
     - synthesis (layout estimate)
     - -31 ps
     - 
     - 
     - 
     - 
     - 7,677 um2 and 3,230 um2 of macros
   * - R06
     - 5bbcb52
     - full sign-off, SIGNOFF PASS
     - +24.9 ps
     - 0
     - +12.5 ps
     - 0
     - 0 (deck, 50 windows)
     - 9,004 um2
   * - R07
     - 5bbcb52
     - full sign-off, SIGNOFF PASS; power and IR of the MBIST run
     - +24.9 ps
     - 0
     - +12.5 ps
     - 0
     - 0 (deck, 50 windows)
     - 9,004 um2
   * - R08
     - 8527ea8
     - full sign-off, SIGNOFF PASS, after the freeze review; own checks, four-state run, MBIST power
     - +50.2 ps
     - 0
     - +12.2 ps
     - 0
     - 0 (deck, 50 windows)
     - 8,758 um2
   * - R09, release 1.0
     - 8527ea8
     - full sign-off from a fresh clone of c01fa0c, SIGNOFF PASS; release bars SIGNOFF PASS; DRC on ten further seeds
     - +50.2 ps
     - 0
     - +12.2 ps
     - 0
     - 0 (deck, 200 of 247 windows over eleven samples)
     - 8,758 um2
   * - R10, base of release 1.1
     - 8527ea8
     - full sign-off of the base with 952 spare cells (``lichen_dseq_base``), from a fresh clone of 8d32b6a, SIGNOFF PASS; release bars SIGNOFF PASS
     - +57.2 ps
     - 0
     - +12.5 ps
     - 0
     - 0 (deck, 50 windows)
     - 8,881 um2
   * - R11, release 1.1
     - 8527ea8 and ``eco/revision2.patch``
     - metal-only ECO on R10 (2 spare cells, 10 nets), full sign-off with ``[frozen]`` in the same run, SIGNOFF PASS; release bars SIGNOFF PASS
     - +57.2 ps
     - 0
     - +12.5 ps
     - 0
     - 0 (deck, 201 of 247 windows over eleven samples)
     - 8,881 um2
   * - R12, base of release 1.2
     - 8527ea8
     - the base synthesized at 1.0 ns and laid out anew with 1,309 spare cells, from a fresh clone of 1e7de13; the flow's final report at 1.0 GHz (no sign-off run of its own)
     - +61.5 ps
     - 0
     - +17.0 ps
     - 0
     - 0 (router)
     - 8,995 um2
   * - R13, release 1.2
     - 8527ea8 and ``eco/revision2.patch``
     - metal-only ECO on R12 (4 spare cells, 14 nets), full sign-off of the 1.0 GHz and the 900 MHz grade in the same run, SIGNOFF PASS both; release bars SIGNOFF PASS for both
     - +64.9 ps at 1.0 GHz, +175.9 ps at 900 MHz
     - 0
     - +13.7 ps
     - 0
     - 0 (deck, 215 of 247 windows over twenty samples)
     - 8,995 um2
   * - R14-1 to R14-8, trials for release 1.3
     - 8527ea8 (R14-1 to R14-6), bbdd330 (R14-7, R14-8)
     - trial layouts to the routed ECO, each judged at the flow's report and a sign-off power run (``runs/r14_base.rst``)
     - +16.8 to +71.5 ps
     - 0
     - 
     - 0
     - 
     - 8,683 to 9,016 um2
   * - R14, base of release 1.3
     - bbdd330
     - the base with inferred and RTL clock gates, one-clock capture, delay cells, a lean clock tree, laid out anew from a fresh clone of 777b7af; the flow's final report at 1.0 GHz (no sign-off run of its own)
     - +57.3 ps
     - 0
     - +18.0 ps
     - 0
     - 0 (router)
     - 8,719 um2
   * - R15, release 1.3
     - bbdd330 and ``eco/revision2.patch``
     - metal-only ECO on R14 (4 spare cells, 13 nets), full sign-off of the 1.0 GHz and the 900 MHz grade in the same run, SIGNOFF PASS both; release bars SIGNOFF PASS for both
     - +62.3 ps at 1.0 GHz, +173.3 ps at 900 MHz
     - 0
     - +17.3 ps
     - 0
     - 0 (deck, 50 of 247 windows)
     - 8,719 um2
   * - R16-C to R16-I, trials for release 1.3.1
     - bbdd330
     - trial layouts of the base with lockup latches at every branch crossing, each judged at the flow's final report, the hold-buffer report and the cell area (``runs/r16_base.rst``); R16-C rebuilt release 1.3's base on a new machine, equal to R14
     - +47.0 to +57.3 ps
     - 0
     - +10.0 to +19.4 ps (flow)
     - 0
     - 0 (router)
     - 8,719 to 8,849 um2
   * - R16, base of release 1.3.1
     - bbdd330
     - the base with 250 lockup latches at the 250 crossings of clocks and clock-gate branches, one gate per enable of up to 8 bits, ``ICGx2`` free, port buffers kept, hold repaired to 19 ps, from a fresh clone of 8537c4a; the flow's final report at 1.0 GHz (no sign-off run of its own)
     - +53.5 ps
     - 0
     - +16.3 ps
     - 0
     - 0 (router)
     - 8,804 um2
   * - R17, release 1.3.1
     - bbdd330 and ``eco/revision2.patch``
     - metal-only ECO on R16 (4 spare cells, 13 nets), full sign-off of the 1.0 GHz and the 900 MHz grade in the same run, SIGNOFF PASS both; release bars SIGNOFF PASS for both; cell area open (``cell_area``)
     - +60.1 ps at 1.0 GHz, +171.1 ps at 900 MHz
     - 0
     - +13.9 ps
     - 0
     - 0 (deck, 203 of 247 windows over fifteen samples)
     - 8,804 um2
   * - R18-a, R18-b, portrait floorplan trials
     - bbdd330 and ``eco/revision2.patch``
     - the portrait derivative at placement and global route (``runs/r18_portrait_place.rst``): columns behind a corridor stopped the spare placement; flush columns placed and routed globally with no overflow
     - +49.9 ps after global route (-7.7 ps after placement, ideal clocks)
     - 0
     - +12.0 ps (flow, global route)
     - 0.0996 (placement), 0 (global route)
     - 
     - 
   * - R19-a to R19-g, portrait layout trials
     - bbdd330 and ``eco/revision2.patch``
     - full layouts of the derivative (``runs/r19_portrait.rst``): R19-c, R19-d and R19-g adopted; R19-b, R19-e and R19-f rejected for skew over 80 ps or more hold buffers; R19-d failed sign-off's electrical check on ``scan_out[5]`` in the first record run
     - +44.9 to +55.2 ps (flow)
     - 0
     - +15.2 to +17.5 ps (flow)
     - 0
     - 0 (router)
     - 8,794 to 9,003 um2
   * - R19, the portrait derivative of release 1.4's candidate
     - bbdd330 and ``eco/revision2.patch``
     - ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 328d8d0: SIGNOFF PASS at 1.0 GHz and 900 MHz (28 checks each) and every own check; the landscape 1.0 GHz grade SIGNOFF PASS with R17's figures; the landscape 900 MHz run killed for memory; release bars not run; hold buffers and cell power open (``portrait_hold_buffers``, ``portrait_cell_power``)
     - +51.8 ps at 1.0 GHz, +162.8 ps at 900 MHz
     - 0
     - +14.8 ps
     - 0
     - 0 (deck, 50 of 247 windows)
     - 8,828 um2
   * - R20, base of release 1.3.2
     - f04f12f and 486bcba
     - the base from the repaired RTL (the distributor's admission order, the ring answer's node), release 1.3.1's flow and settings, from a fresh clone of 0e6df59 (``runs/r20_base.rst``); the flow's final report at 1.0 GHz
     - +48.9 ps
     - 0
     - +16.5 ps
     - 0
     - 0 (router)
     - 8,844 um2
   * - R21, release 1.3.2
     - f04f12f and 486bcba, and ``eco/revision2.patch``
     - metal-only ECO on R20 with the change script re-targeted (4 spare cells, 13 nets), full sign-off of both grades in the same run, SIGNOFF PASS both (``runs/r21_release.rst``); cell area open (``cell_area``)
     - +50.8 ps at 1.0 GHz, +161.8 ps at 900 MHz
     - 0
     - +15.7 ps
     - 0
     - 0 (deck, 50 of 247 windows)
     - 8,844 um2
   * - R22, the portrait derivative with the repairs
     - f04f12f and 486bcba, and ``eco/revision2.patch``
     - R19's floorplan and settings on the repaired RTL, in the same run as R20 and R21 (``runs/r22_portrait.rst``); both sign-off runs failed crossings on a chain end that the entries' order misjudged, and passed (SIGNOFF PASS, 28 checks each) on the same build with commit 727278b; hold buffers and cell power open (``portrait_hold_buffers``, ``portrait_cell_power``)
     - +58.0 ps at 1.0 GHz, +169.0 ps at 900 MHz
     - 0
     - +15.5 ps
     - 0
     - 0 (deck, 50 of 247 windows)
     - 8,801 um2
