R19: full layout of the portrait derivative
==========================================

R19 takes R18-b's floorplan to GDS, closed at 1,000 ps with spare cells, and
signs it off at both grades. The trials below ran to the routed layout in
about five minutes each, in build folders of their own, and were read at the
flow's final report (setup at SS and hold at FF under the flow's
constraints), by ``make portrait_layout_report REPORT_STAGE=final`` (the
clock trees at both corners, one corner loaded at a time) and by ``make
portrait_hold_buffers``; R19-a and R19-d were also read by sign-off at
1.0 GHz. R19 itself is the derivative half of one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 328d8d0 with an empty
build folder; its figures are given below, after the trials.

Trial layouts
-------------

.. list-table:: Trial layouts of the derivative at 1.0 GHz
   :header-rows: 1

   * - Layout
     - Change
     - Setup, hold (flow)
     - ``core_clk`` at SS: insertion, skew
     - Hold buffers
     - Outcome
   * - R19-a
     - R18-b routed
     - +45.3 ps, +16.3 ps
     - 314.4 ps, 62.8 ps
     - 2,900 (1,499 after the tree, 948 after global route, 453 after detailed routing)
     - sign-off at 1.0 GHz passed every check but ``record`` (no row yet): setup +49.9 ps, hold +15.3 ps, 43.72 mW (13.64 mW in cells), 9,003.2 um2 of cells, IR 1.58% VDD and 1.26% VSS at the load
   * - R19-b
     - the command and header skid registers' four clock gates hung one level above their leaf buffer (review item PR-4)
     - +50.0 ps, +17.5 ps (hold by the routed repair's extraction)
     - 308.5 ps, 81.6 ps
     - 2,260
     - rejected: skew over the 80 ps limit (the skid registers at 226.9 ps against SRAMs at 308.5 ps); the skids' input buffers fell from 582 to 230, but the pipelines' took 200 more, as review item PR-4 foresaw
   * - R19-c
     - slew, capacitance and fanout repaired on the global routes after the hold repair (``flow/route_post.tcl``, portrait only)
     - +44.9 ps, +16.6 ps (the routed repair's extraction)
     - as R19-a
     - 2,447
     - adopted: in R19-a one delay cell drove the read enable that ``u_bm0_lo`` and ``u_bm0_hi`` share 30 um apart in their column, the repair after detailed routing started on its slew and then padded 459 endpoints that met hold narrowly (453 buffers); here it finds nothing to mend and does not start
   * - R19-d
     - R19-c, with each SRAM clock buffer hung two tree levels above its leaf, not one (``sram_clock_levels``, portrait only)
     - +48.9 ps, +15.2 ps
     - 283.6 ps, 54.5 ps
     - 1,986 (1,254 and 732)
     - adopted: the SRAMs' clocks now arrive 229 to 269 ps at SS, within the flip-flops' 252 to 284 ps, and the macro pins take 329 buffers against 620; sign-off's slack and power at 1.0 GHz: setup +51.0 ps, hold +15.7 ps, 43.59 mW (13.51 mW in cells)
   * - R19-e
     - R19-d with the skid registers' gates one level up as in R19-b
     - +55.2 ps, +16.0 ps
     - 281.5 ps, 55.8 ps
     - 2,007
     - rejected: no fewer buffers, the skid registers 26 ps before the flip-flops' earliest at SS
   * - R19-f
     - R19-d with larger clock-leaf clusters (``CTS_CLUSTER_SIZE`` 30, ``CTS_CLUSTER_DIAMETER`` 60 um), so that fewer leaf buffers drive the gated groups
     - +50.9 ps, not read (the report stopped at the skew limit)
     - 308.8 ps, 80.5 ps
     - 2,319
     - rejected: skew over the limit, and more hold buffers; the tree had 1,283 buffers against 1,376, and 8,794.5 um2 of cells against 8,827.8

R19-d was the derivative's layout of the first release run: one ``make
signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit ac35974 with an
empty build folder. Its landscape pair gave R17's figures to the last digit
and SIGNOFF PASS at both grades, but the derivative's 1.0 GHz run failed
sign-off's ``electrical`` check on one item, 27 of 28 other checks passing:
``port_buffers``, ``scan_out[5]`` meets logic with no buffer between. A scan
chain's last flop drives its ``scan_out`` port and logic alike; the repairs
had split the two on every port of the landscape layout and of R19-a, but
on R19-d ``scan_out[2]`` and ``scan_out[5]`` still shared their nets with
logic inputs (``scan_out[2]``'s with a buffer's input only, which sign-off
does not count). The run was stopped there.

.. list-table:: The fix
   :header-rows: 1

   * - Layout
     - Change
     - Setup, hold (flow)
     - ``core_clk`` at SS: insertion, skew
     - Hold buffers
     - Outcome
   * - R19-g
     - R19-d, with a ``BUFx2`` of its own for every output port that still shares its net with logic inputs after global routing (``flow/route_post.tcl``): two on the derivative, none on the landscape layout
     - +46.8 ps, +15.4 ps
     - 284.5 ps, 54.8 ps
     - 1,986
     - the derivative's layout of release 1.4; no output port shares its net

R19-g is the derivative's layout. Against the landscape layout (R17) its hold
buffers are 10.1% more (1,986 against 1,803) and its cell power at the
1.0 GHz workload 3.1% more (13.52 mW against 13.11 mW), both over review item
PD-2's 3%; both are open in ``signoff/pending`` with the attempts above. By
``make power_breakdown`` the extra power lies in the clock network (+0.11 mW,
1,434 tree buffers against 1,268, 929 of them ``BUFx4f`` leaves against 553),
in repair and port buffers (+0.18 mW) and logic (+0.11 mW), all wire: the
derivative's global route has 6% more wire than the landscape layout's, in
the north-to-south data flow and the columns' macro nets. Its cell area is
0.3% more (8,827.9 um2 against 8,803.6 um2).

Sign-off of R19
---------------

One ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
328d8d0 with an empty build folder rebuilt both layouts: the landscape base
and ECO byte-equal to R17's, the derivative byte-equal to R19-g. Every own
check passed on both layouts (the landscape's as in R17; the derivative's:
floorplan check and its failing copy, clock report, spare check and reach,
chain trace and its failing copy, shift and capture simulation, the test
document's section, Vt share, hold buffers, latch paths). That build ran the
four sign-off runs side by side, and the machine's 47 GB ran out: the kernel
killed the landscape 900 MHz run (``lichen_dseq``) after 9 checks, so ``make
signoff`` stopped after the sign-off step (commit 3f60e73 runs them in two
pairs again, as before). The other three passed; the derivative's four-state
runs, MBIST power runs, IR reports and power breakdowns were then run by
hand on the same build (``make portrait_xprop``, ``portrait_mbist_power``,
``portrait_ir_rails``, ``portrait_power_breakdown`` for each grade), and all
passed. The landscape 900 MHz configuration passed on the identical layout
in the first run of the session (fresh clone of commit ac35974) and in R17.
The release bars (``--release``) were not run on this build.

.. list-table:: The derivative's sign-off (R19)
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 900 MHz
   * - verdict
     - SIGNOFF PASS, 28 checks (frozen not applicable: a new layout)
     - SIGNOFF PASS, 28 checks
   * - setup, worst mode at SS
     - +51.8 ps
     - +162.8 ps
   * - hold, worst mode at FF
     - +14.8 ps
     - +14.8 ps
   * - power, sustained workload (cells)
     - 43.60 mW (13.52 mW)
     - 39.20 mW (12.20 mW)
   * - power, MBIST run (cells)
     - 35.94 mW (5.86 mW)
     - 32.28 mW (5.28 mW)
   * - static IR at the load, sign-off, VDD and VSS
     - 1.62%, 0.94%
     - 1.46%, 0.84%
   * - static IR at 1.25 times the heavier load (``make portrait_ir_rails``)
     - 2.32%, 1.41%
     - 2.09%, 1.27%
   * - cell area, wire
     - 8,827.9 um2, 436.3 mm (landscape 411.8 mm)
     - the same layout
   * - ``core_clk`` insertion and skew (own clock report)
     - 284.5 ps and 54.8 ps at SS, 179.1 ps and 38.8 ps at FF
     - the same layout
   * - four-state run from reset
     - pass at 1.0 ns
     - pass at 1.111 ns

``make portrait_plan_figures`` could not run as the last step of that build,
since the landscape 900 MHz run was missing; run by hand with the landscape
figures of the identical layout (the 1.0 GHz report of this build, the
900 MHz report of the first run and R17's power breakdown), it read: cell
power 13.52 mW against at most 13.50 mW (open, ``portrait_cell_power``),
hold buffers 1,986 against at most 1,857 (open, ``portrait_hold_buffers``),
cell area 8,827.9 um2 against at most 9,067.7 um2 (met), hold at FF +14.8 ps
at both grades against +13.7 ps (met). Excerpts of the three runs are in
``runs/r19_signoff_excerpt.txt``.

DRC beyond the sample was not tallied for the derivative: seven seeds ran
clean on R19-d's GDS, which the output-port buffers then changed, so they do
not count, and the seeds on R19-g were stopped when memory ran short.
