Lichen-DSEQ integration notes
=============================

Lichen-DSEQ is handed to chip integration as a hard block of 184.302 x
122.850 um, routed on M1 to M7, with its supplies on M8 and M9 straps that
take bumps directly. A portrait derivative of 122.850 x 184.302 um, with the
same function as metal revision 2, serves the portrait slot of the second
adapter die; its section is at the end. ``make handoff`` writes every view into
``build/handoff`` from the final layout, and ``make signoff`` builds them as
part of its run. The views are those of release 1.3.2, the metal revision 2
ECO on the base of R20, and the figures below come from its run R21. One
layout serves both speed grades, 900 MHz and 1.0 GHz; only the constraints,
the timing views and power differ between them (see the interface
specification, section Speed grades).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lichen_dseq.gds``
     - the merged layout; the 11 memory macros are empty cells of the platform's names
   * - ``lichen_dseq.lef``
     - abstract: signal pins on M4 and M5, VDD and VSS on their M9 straps, obstructions on every layer up to M9
   * - ``lichen_dseq.v``
     - the final netlist, scan chains and lockup latches included, without tap, fill and decap cells
   * - ``spef/lichen_dseq_slow.spef``, ``spef/lichen_dseq_fast.spef``
     - parasitics of the final layout at the slow and fast corners
   * - ``sdc/GRADE/lichen_dseq_MODE.sdc``
     - the constraints of each mode (``func``, ``mbist``, ``tap``, ``shift``, ``capture``) with port budgets resolved to numbers, for each grade (``grade_1ghz``, ``grade_900mhz``)
   * - ``lib/GRADE/lichen_dseq_slow.lib``, ``lib/GRADE/lichen_dseq_fast.lib``
     - timing views at SS and FF for each grade, with the constraints each was written from beside it
   * - ``scan_chains.txt``
     - the chains traced from the final netlist (see the test description)
   * - ``spare_cells.txt``
     - every spare group with its lower left corner and the cells still unused

Memory macros
-------------

The memory macros are the platform's ``fakeregfile_128x64``,
``fakeregfile_64x64`` and ``fakeram_256x64``, which have no layout and a
typical timing view only (TT, 0.7 V, 25 C). The chip's memory compiler views
replace them, and their layouts must be merged into the chip's GDS. Sign-off
checked them as their LEF pins and timed them with the typical view at both
corners, so every slack on a path to or from a macro is an estimate until the
compiler's corner views are read.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Size
     - Pins
   * - ``fakeregfile_128x64``, two-port
     - ``u_st0_lo``, ``u_st0_hi``, ``u_st1_lo``, ``u_st1_hi``
     - 8.36 x 33.6 um
     - ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]``, ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``
   * - ``fakeregfile_64x64``, two-port
     - ``u_bm0_lo``, ``u_bm0_hi``, ``u_bm1_lo``, ``u_bm1_hi``, ``u_rt_lo``, ``u_rt_hi``
     - 8.36 x 28.0 um
     - as above, with ``raddr_in[5:0]`` and ``waddr_in[5:0]``
   * - ``fakeram_256x64``, single-port
     - ``u_cring``
     - 16.72 x 42.0 um
     - ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``

In the netlist each macro is ``u_macro`` inside its wrapper, under
``g_macro`` for the two-port ones (``u_st0_lo.g_macro.u_macro``,
``u_cring.u_macro``). Every signal pin is on M4, and VDD and VSS are M4
straps across the macro. Both clocks of a two-port macro are ``core_clk``,
and ``wmask_in`` is tied high, so only whole words are written. Every input
comes through the BIST multiplexers, and the read data goes to the core and
to the macro's BIST comparator, both of which take it in the cycle after the
read. A compiler macro must keep these pins and that read latency, or the
wrappers change and the block is rebuilt.

Placement and pins
------------------

Commands and headers sit on the west edge on M4, with ``core_clk`` and
``core_rst_n`` at its southern end. Descriptors and completions are on the
east edge on M4. The register ring and the TAP are on the western part of the
north edge, and the scan ports on the western part of the south edge, both on
M5. Signals stay on M1 to M7; M8 and M9 carry the block's supply mesh, and
the abstract has obstructions on every layer up to M9, on M9 over the whole
core.

Timing
------

The block was signed off with each input driven by ``BUFx4_ASAP7_75t_R`` and
each output loaded with 10 fF, with the port budgets of the plan, at each
grade's core period: the budgets keep their values in ns at 1.0 GHz, so the
block's share of each core-clock interface is 111 ps smaller there. The port
budgets of ``sdc/`` are taken at the mean clock arrival of the registers
behind each interface, so they name one register clock pin each
(``-reference_pin``).

The timing views are nominal. They leave out the port drivers, which would be
counted into every arc, and the block's clock uncertainty and OCV derates,
which the chip applies on its own. They are written from the ``func``
constraints, with the clock tree's insertion of the table below inside the
arcs. Path exceptions that name ``-through`` or ``-to`` points are left out
of the views, so a view can be tighter than the block, never looser.

.. list-table:: Clock trees of the final layout
   :header-rows: 1

   * - Clock
     - Insertion at SS
     - Skew at SS
     - Insertion at FF
     - Skew at FF
     - Run
   * - ``core_clk``
     - 307.7 ps
     - 50.6 ps
     - 178.8 ps
     - 27.2 ps
     - R21
   * - ``ring_clk``
     - 121.3 ps
     - 17.2 ps
     - 64.0 ps
     - 5.4 ps
     - R21
   * - ``tck``
     - 105.5 ps
     - 2.1 ps
     - 59.3 ps
     - 3.6 ps
     - R21

Insertion is the latest arrival at a flip-flop or macro clock pin, measured
from the clock port on the extracted final layout, and skew is the spread of
arrivals over those pins. The 249 lockup latches are left out of both; their
clock arrivals lie within a few picoseconds of the flip-flops' range on each
clock (``core_clk`` at FF: 148.8 to 167.9 ps, against 151.6 to 172.3 ps). The
specification holds insertion to 350 ps and skew to 80 ps, to match the
neighbouring blocks.

The smallest margin inside the block is hold at FF, +15.7 ps (R21) in
every mode, the worst with 5% OCV and the 8 ps hold uncertainty, the same at
both grades, on the ``ring_in_data[24]`` input at its minimum delay of 0. Timed flat across a hierarchy, hold inside a block can
read 4 to 6 ps worse than the block timed alone. A flat top must therefore
leave 6 ps of the margin for that, and can spend at most 9.7 ps (R21) on its
own uncertainty and derates on the block's paths; release 1.3.1 left 7.9 ps.
Setup has +50.8 ps at 1.0 GHz and +161.8 ps at 900 MHz (R21). In the ``capture`` and ``shift`` views, hold is not checked between
two clocks into the scan flip-flops' D pins, since capture pulses one clock
at a time. The 249 lockup latches of the chains are timed in ``shift``.
``scan_en`` and the reset pins have no hold check in any view, because the
tester changes them only from 1 ns to 4 ns after a rising edge of the test
cycle (test modes and scan chains document, section Shifting), and ``make
test_window`` times them against that window on the layout.

Power
-----

.. list-table::
   :header-rows: 1

   * - Grade and activity
     - Power
     - Static drop, worst rail, at the load (sign-off)
     - Static drop, worst rail, at 1.25 times the load
     - Run
   * - 1.0 GHz, sustained workload
     - 43.1 mW, of which macros 30.1 mW
     - 1.55% (10.8 mV)
     - 2.00% (14.0 mV on VSS)
     - R21
   * - 1.0 GHz, all-macro MBIST
     - 36.0 mW, of which macros 30.1 mW
     - 1.50% (10.5 mV)
     - 1.95% (13.6 mV on VSS)
     - R21
   * - 900 MHz, sustained workload
     - 38.8 mW, of which macros 27.1 mW
     - 1.39% (9.8 mV)
     - 1.79% (12.6 mV on VSS)
     - R21
   * - 900 MHz, all-macro MBIST
     - 32.3 mW, of which macros 27.0 mW
     - 1.35% (9.5 mV)
     - 1.75% (12.3 mV on VSS)
     - R21

The drop is taken from bump pads on a 50 um checkerboard that starts at
(25, 25) um, VDD where the column and row indices add up to an even number.
Drops add between levels. The specification allows 3% per rail at 1.25
times the heavier load, and the block takes 2.00% of it at 1.0 GHz and 1.79%
at 900 MHz (R21, on VSS; VDD 1.85% and 1.66%), so the bumps and the package
must take no more than the remaining 1.00% at 1.0 GHz, or 1.21% at 900 MHz,
at 1.25 times the load. The place of the worst point was not read (the IR
report gives each rail's drop). The
macro loads are the locked ones of each grade (3 and 2 mW at 900 MHz, 3.34
and 2.23 mW at 1.0 GHz, for each 128x64 or 256x64 and each 64x64 macro), so
power and drop are estimates.

Spare cells
-----------

The block holds 77 groups of spare cells for changes in the metal layers
after tapeout. The design plan gives their mix and grid. A group's cells are
named ``spare_G_CELL_N``, where ``G`` is the grid column and row
(``spare_4_2``) or ``extra_N`` for a group that fills a gap, and their tie net
is ``spare_G_tie``. ``spare_cells.txt`` lists every group's place and the
cells that no ECO has used yet. Release 1.3.2 uses four of them for metal
revision 2: an inverter, a NOR2 and an AO22 of group ``spare_2_6`` beside
the TAP, and a NOR2 of ``spare_1_6`` beside the session registers. A whole group lies within 14.4 um of every row point, in the
channels between macro pairs and the corridors along the core edges too
(``make spare_reach``).

A spare is brought into use by moving its inputs from the tie net to the new
logic and giving its output a new net, with no cell added or moved. The ECO
stage (``flow/eco.tcl``) does this from a short change script, such as
``eco/revision2.tcl``. It takes the nearest unused spare of each kind within
15 um of the cell that it names, and stops with the spares it found when none
is left. It then routes only the nets that it touched, on M2 to M5, so that
M6 to M9, the cells and their M1 stay as they are. A chip-level change that
needs a spare inside the block follows the same steps on the block's routed
database and hands over a new GDS, netlist and parasitics, with the same LEF.

Test
----

Scan and the test modes are described in Lichen-DSEQ test modes and scan
chains, and the TAP and MBIST registers in the Test access port section of
the Lichen-DSEQ interface specification. Capture pulses one clock at a time, so the
tester applies separate capture patterns for ``core_clk``, ``ring_clk`` and
``tck``, and the block's timing views of the ``capture`` and ``shift`` modes
carry no hold check between clocks into the flip-flops' functional D pins.
The IDCODE manufacturer field is a placeholder. The value is built into the netlist, so replacing it at chip
integration needs a rebuild of the block, or a metal-only ECO with spare
cells like the one that set the version field to the metal revision.

Portrait derivative
-------------------

Release 1.4 adds a second hard block for the portrait slot of the second
adapter die: the same function, metal revision 2's, laid out anew in a 2:3
outline of the same area (design plan, section Portrait derivative).
``make portrait`` builds it in ``build/portrait`` and ``make
portrait_handoff`` writes its views into ``build/portrait/handoff``, with the
same files as the landscape block's (GDS, LEF, netlist, SPEF, and constraints
and timing views for each grade). Its configurations are
``signoff/lichen_dseq_portrait.toml`` (900 MHz) and
``signoff/lichen_dseq_portrait_1ghz.toml`` (1.0 GHz); the figures below are
those of its run R22.

.. list-table::
   :header-rows: 1

   * - Item
     - Portrait derivative
   * - outline
     - die 122.850 x 184.302 um (22,642 um2, aspect 0.667), core 118.53 x 177.66 um from (2.16, 3.24) um
   * - pins, north (M5)
     - ``core_clk`` and ``core_rst_n`` at x 3.5 and 4.5 um, the northwest corner; ``cmd_*`` x 7.2 to 60.2 um; ``hdr_*`` x 62.7 to 119.6 um
   * - pins, south (M5)
     - ``desc_*`` x 15.2 to 60.3 um; ``cpl_*`` x 62.7 to 107.5 um
   * - pins, east (M4)
     - ring ports, then ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, y 144.2 to 179.1 um, above pipeline 1's macro column
   * - pins, west (M4)
     - ``scan_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``, y 144.2 to 159.1 um, above pipeline 0's macro column
   * - bumps
     - two columns by four rows on the 50 um array from (25, 25) um: VDD at (25, 25), (75, 75), (25, 125), (75, 175) um; VSS at (75, 25), (25, 75), (75, 125), (25, 175) um; ``signoff/lichen_dseq_portrait.bumps.toml``
   * - clock entry
     - ``core_clk`` at the northwest corner of the north edge; the tree's top buffer beside the pin, 53.2 um from the nearest SRAM clock buffer
   * - IDCODE
     - 0x2D5E0001, STATUS[31:28] = 2 (revision 2's)
   * - scan
     - 16 chains of 791 to 797 flip-flops, 251 lockup latches (test description, section Portrait derivative)
   * - spare cells
     - 80 groups on a 7 by 11 grid, a whole group within 14.4 um of every row point

.. list-table:: The derivative's timing, clock and power (R22)
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 900 MHz
   * - setup, worst mode at SS
     - +58.0 ps
     - +169.0 ps
   * - hold at FF, worst mode (the block's smallest margin; leave 6 ps of it to flat timing at the top)
     - +15.5 ps, so a flat top can spend at most 9.5 ps on its own uncertainty and derates on the block's paths
     - +15.5 ps
   * - ``core_clk`` insertion and skew over flip-flops and SRAMs
     - 291.2 ps and 62.3 ps at SS, 175.7 ps and 32.0 ps at FF
     - the same layout
   * - power, sustained workload (cells), and MBIST run (cells)
     - 43.67 mW (13.59 mW); 36.30 mW (6.22 mW)
     - 39.28 mW (12.28 mW); 32.59 mW (5.59 mW)
   * - static drop at the load (sign-off), worst rail
     - 1.62%
     - 1.46%
   * - static drop at 1.25 times the heavier load, VDD and VSS
     - 2.31%, 1.46%: the bumps and package may take the remaining 0.69%
     - 2.07%, 1.31%: the remaining 0.93%

In the floorplan's estimate (``make portrait_floorplan_ir``, load spread
evenly) the worst VDD drop lies at the foot of pipeline 1's column in the
southeast, 40 um from the nearest VDD bump column; the place of the final
layout's worst point was not read. Its VSS drop is lower than the landscape
layout's (1.46% against 2.00% at 1.25 times the load at 1.0 GHz), with a VSS
bump at (75, 25) um beside the completion macro.
