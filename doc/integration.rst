Lichen-DSEQ integration notes
=============================

Lichen-DSEQ is handed to chip integration as a hard block of 184.302 x
122.850 um, routed on M1 to M7, with its supplies on M8 and M9 straps that
take bumps directly. ``make handoff`` writes every view into
``build/handoff`` from the final layout, and ``make signoff`` builds them as
part of its run. The figures below come from run R07.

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
   * - ``sdc/lichen_dseq_MODE.sdc``
     - the constraints of each mode (``func``, ``mbist``, ``tap``, ``shift``, ``capture``) with port budgets resolved to numbers
   * - ``lib/lichen_dseq_slow.lib``, ``lib/lichen_dseq_fast.lib``
     - timing views at SS and FF, with the constraints each was written from beside it
   * - ``scan_chains.txt``
     - the chains traced from the final netlist (see the test description)

The memory macros are the platform's ``fakeregfile_128x64``,
``fakeregfile_64x64`` and ``fakeram_256x64``, which have no layout and a
typical timing view only. The chip's memory compiler views replace them, and
their layouts must be merged into the chip's GDS. Sign-off checked them as
their LEF pins.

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
each output loaded with 10 fF, with the port budgets of the plan. The port
budgets of ``sdc/`` are taken at the mean clock arrival of the registers
behind each interface, so they name one register clock pin each
(``-reference_pin``).

The timing views are nominal. They leave out the port drivers, which would be
counted into every arc, and the block's clock uncertainty and OCV derates,
which the chip applies on its own. They are written from the ``func``
constraints, with the clock tree's insertion inside the arcs (``core_clk``
277 ps at SS and 175 ps at FF). Path exceptions that name ``-through`` or
``-to`` points are left out of the views, so a view can be tighter than the
block, never looser. The smallest margin inside the block is hold at FF,
12.5 ps.

Power
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - Static drop, worst rail, at 1.25 times the load
   * - sustained workload
     - 41.2 mW, of which macros 27.1 mW
     - 1.94% (13.6 mV on VDD)
   * - all-macro MBIST
     - 34.0 mW, of which macros 27.0 mW
     - 1.89%

The drop is taken from bump pads on a 50 um checkerboard that starts at
(25, 25) um, VDD where the column and row indices add up to an even number.
Drops add between levels, so the bumps and the package must take no more than
the remaining 1.06% of the 3% budget at 1.25 times the load. The macro loads
are the specification's (3 mW for each 128x64 and 256x64 macro, 2 mW for each
64x64 macro).

Test
----

Scan, the test modes and the TAP are described in ``doc/test.rst``, and the
TAP and MBIST registers in ``doc/interface.rst``. The IDCODE manufacturer
field is a placeholder to be replaced at chip integration.
