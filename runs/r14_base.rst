R14: the base of release 1.3, power and area recovered
======================================================

The base is the RTL of commit bbdd330, release 1.0's with clock gates on the
session registers and event counters of ``u_session_params``, synthesized
at 1.0 ns with inferred clock gates and laid out anew with spare cells, at
the 1.0 GHz grade, as the base half of one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 777b7af with an empty
build folder; R15 is the ECO and the sign-off runs of both grades in the same
run. The plan behind it is the power and area section of the
design plan, which breaks release 1.2 (R13) down by group, unit, clock gate
and hold-buffer cause. This record gives the trial layouts that decided each
fix, and the base's own figures from the flow and the project's reports; its
sign-off figures are those of the ECO layout on it, in R15.

Trial layouts
-------------

Each trial ran from the netlist to the routed ECO in three to four minutes
on four threads, in a copy of the tree with one setting changed, and was
read at the flow's final report and by a sign-off power run of the ECO
layout (``signoff run signoff/lichen_dseq_1ghz.toml --only power``, the
1.0 GHz workload). Cell power is the run's power less the 30.08 mW of macro
loads; cell area and the hold-buffer count are those of the ECO netlist.

.. list-table:: Trial layouts at 1.0 GHz
   :header-rows: 1

   * - Layout
     - Change from the one before
     - Setup at SS (flow)
     - Hold buffers
     - Cell area
     - Cell power
   * - R13 (release 1.2)
     - 
     - +61.5 ps
     - 4,182
     - 8,994.6 um2
     - 15.07 mW
   * - R14-1
     - inferred clock gates, one-clock capture, delay cells free for hold repair
     - +54.0 ps
     - 2,774
     - 9,013.7 um2
     - 14.64 mW
   * - R14-2
     - hold repaired only on global routes
     - +54.1 ps
     - 3,159 (base)
     - 
     - 
   * - R14-3
     - clock tree of ``BUFx4f`` to ``BUFx16f`` (from R14-1)
     - +71.3 ps
     - 2,804
     - 9,016.4 um2
     - 14.19 mW
   * - R14-4
     - ``repair_timing -recover_power 100`` after the global-route repair (from R14-1)
     - +16.8 ps
     - 2,671 (base)
     - 50 um2 below R14-1 (base)
     - 
   * - R14-5
     - lockup latches only between clocks, SRAM clock one level higher (from R14-3)
     - +71.5 ps
     - 2,251
     - 8,734.1 um2
     - 13.84 mW
   * - R14-6
     - setup repair margin 35 ps
     - +54.7 ps
     - 2,037
     - 8,683.1 um2
     - 13.83 mW
   * - R14-7
     - setup repair margin 28 ps (from R14)
     - +39.8 ps
     - 2,310
     - 8,687.5 um2
     - 
   * - R14-8
     - sizing down after repair with the 35 ps margin kept (from R14)
     - +51.0 ps
     - 2,034
     - 8,710.4 um2
     - 
   * - R14
     - clock gates on the session registers and counters (RTL), from R14-6
     - +57.3 ps
     - 2,034
     - 8,719.1 um2
     - 13.01 mW

R14-1 met the hold target at sign-off (+16.6 ps at FF in every mode, 58.5 ps
setup in ``func``), so the hold repair margin of 20 ps stayed. Its power fell
by 0.43 mW, but the 212 inferred gates brought 383 more clock buffers, 212
more lockup latches (one for each gate branch that a chain crossed) and
area. The smaller tree buffers of R14-3 cut the clock network's power from
4.65 to 4.21 mW. Hanging the SRAM clocks one level higher and dropping the
lockup latches between branches of one clock (R14-5) took 553 hold buffers
and 282 um2; at SS the SRAMs then came 240 to 280 ps after the edge against
247 to 291 ps for the flip-flops (R14-6), where R13 had 265 to 294 ps against
253 to 273 ps. R14-7 and R14-8 were kept out: the smaller setup margin moved
the hold buffers above the target, and sizing down gave 9 um2 for 6 ps.

The session and counter gates took ``u_session_params`` from 0.63 to 0.05 mW
and the workload's cell power from 13.83 to 13.01 mW; the bench passed on the
changed RTL (``signoff run signoff/lichen_dseq_base.toml --only
lock,design,bench``, 16 of 16 runs), and the revision 2 patch applies with an
offset of 19 lines.

The base
--------

.. list-table:: R14 at the flow's final report and the project's reports
   :header-rows: 1

   * - Figure
     - R12 (release 1.2 base)
     - R14
   * - cells after synthesis
     - 44,980
     - 43,893
   * - inferred clock gates, RTL clock gates
     - 0, 106
     - 212, 123
   * - setup at SS, hold at FF (flow)
     - +61.5 ps, +17.0 ps
     - +57.3 ps, +18.0 ps
   * - hold buffers
     - 4,182
     - 2,034
   * - lockup latches
     - 108
     - 2
   * - ``core_clk`` insertion and skew at SS
     - 294.0 ps, 41.4 ps
     - 309.6 ps, 58.3 ps
   * - ``core_clk`` insertion and skew at FF
     - 188.3 ps, 38.5 ps
     - 182.9 ps, 33.6 ps
   * - spare reach
     - 14.4 um
     - 14.4 um

Hold buffers
------------

``make hold_causes`` on the base:

.. code-block:: text

   hold causes: 2034 hold buffers, margin 20 ps, 1780 endpoints below it in some mode
    count  class                                                      without buffers          worst mode
      559  macro pins                                                 misses hold              func fast
      518  scan path                                                  within the margin only   func fast
      237  no mode below the margin                                   -                        -
      211  register to register (data)                                within the margin only   func fast
      190  macro pins                                                 within the margin only   func fast
      174  input port on core_clk, minimum delay 0 at the mean arrival misses hold              mbist fast
      110  input port on core_clk, minimum delay 0 at the mean arrival within the margin only   mbist fast

``make hold_buffers`` finds them in 1,293 ``HB1xp67``, 279 ``HB2xp67``, 233
``HB3xp67`` and 229 ``HB4xp67`` cells. By the pins they finally drive, 749
serve macro pins, 612 scan inputs, 457 register data inputs and 215 gate
inputs. 744 sit in channels and corridors (575 of them in the middle third,
where the SRAM channels are) and 1,290 in open rows (684 in the west third),
where release 1.2 had 953 and 3,229.

The crossings of release 1.2's capture mode are gone (one endpoint between
clocks is left below the margin, ``scan_out[0]``, a port path). Macro pins
still take 749 buffers, 559 of them on inputs that miss hold without them.
The scan and register paths that need only the margin take 729.
