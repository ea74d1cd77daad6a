R07: power of the MBIST run, and IR per rail at 1.25 times the load
===================================================================

The specification sets the IR load by the heavier of the sustained workload
and the all-macro MBIST run. Until this run only the workload had been
measured, over the whole of its bench run. The bench now prints the window of
each run that power should read, and the sign-off configuration takes the
power run, window and mode from variables, so that ``make mbist_power`` runs
power and IR on the MBIST run beside the main run. ``scripts/ir_rails.tcl``
then solves each rail of the final layout at 1.25 times both loads.

The RTL is the frozen commit 5bbcb52 and the layout is bit for bit that of
R06 (the same ``6_final.def``). The whole run was ``make signoff
SIGNOFF_FLAGS=--record`` at commit b1c5a92, from an empty build folder:
synthesis, layout to GDS, the own checks, the full sign-off run (22 minutes
on 8 cores), the MBIST power run and the IR report.

Windows
-------

The workload window runs from the start of the saturated mix to the end of
the recovery traffic, 898 to 11,608 ns of a 12,684 ns run, so that set-up and
drain no longer dilute the sustained figure. The MBIST window is the
fault-free run started in traffic, 1,777 to 4,590 ns (2,532 core cycles of
the run's 2,561). It starts 8 cycles after the start bit is shifted in and
stops 20 cycles before the run's own count ends, because the start bit is
updated up to half a ``tck`` period before the shift returns.

Result
------

.. list-table:: Power and IR at 1.0 load (sign-off power and ir)
   :header-rows: 1

   * - Figure
     - Workload
     - MBIST
   * - power
     - 41.20 mW
     - 33.98 mW
   * - of which macros
     - 27.06 mW
     - 27.00 mW
   * - internal, switching, leakage
     - 9.25, 4.93, 0.02 mW
     - 4.28, 2.69, 0.02 mW
   * - clock network
     - 3.94 mW
     - 2.23 mW
   * - static IR drop, worst rail
     - 1.48% (10.4 mV)
     - 1.43% (10.0 mV)

The sustained workload is the heavier load by 7.2 mW, all of it in the
logic: in MBIST the pipelines carry no traffic and the clock network draws
1.7 mW less, while the SRAMs carry the specification's fixed 27 mW in both. The workload
therefore sets the load, and the main sign-off run keeps it. With the window,
the workload's power rose from 40.2 mW (R06, whole run) to 41.2 mW.

The project's IR report at 1.25 times each load::

   ir workload: 51.42 mW at 1.25 times the load, 17.67 mW in cells, 33.75 mW in the SRAMs
   ir workload VDD: worst drop 13.56 mV, 1.94% of 0.70 V
   ir workload VSS: worst drop 13.36 mV, 1.91% of 0.70 V
   ir mbist: 42.48 mW at 1.25 times the load, 8.73 mW in cells, 33.75 mW in the SRAMs
   ir mbist VDD: worst drop 13.24 mV, 1.89% of 0.70 V
   ir mbist VSS: worst drop 12.99 mV, 1.86% of 0.70 V

Both rails stay under the 3% limit with about a third to spare. The drop is
set mostly by the SRAMs, whose load is the same in both runs, which is why the
two loads differ by 17% in power and by 2.5% in drop. The report agrees with
sign-off's 1.48% at 1.0 load scaled by 1.25 (1.85%) to within 0.1 points;
the two solvers feed the bumps differently (the report over each 16 um pad,
sign-off at points on the M9 straps under it).

The report was seen to fail on bad input: with the workload table's cell
power doubled it failed both rails (3.29% and 3.24%) and exited 1, and with a
missing table it stopped with an error and exited 1.

The rest of the sign-off run repeated R06, since the layout is the same:
SIGNOFF PASS, 28 checks passed (lock included, as the run was made beside the
locked limits), setup +24.9 ps, hold +12.5 ps, 56,290 placed cells. Check
lines and notes are in ``r07_signoff_excerpt.txt``.

Repeat with the hand-off views
------------------------------

After the hand-off views joined ``make signoff``, the whole run was repeated
at commit 371bee5 in a fresh clone with an empty build folder, without
``--record``. It ended in SIGNOFF PASS with 29 checks passed, the record check
among them (23 figures within 2% of ``runs/signoff.csv``), wrote every view,
and gave the same power and IR figures to the last digit printed.

Found on the way
----------------

- A build folder kept from an earlier session held a trial netlist that was
  newer than the RTL, so make took it as current and the layout came out with
  a different outline (188.73 x 125.82 um). Synthesis now reruns whenever the
  content of its RTL, constraints or script changes, and rebuilt the frozen
  netlist bit for bit.
- OpenROAD's drop analysis gave 242 mV on VDD for the final layout with the
  floorplan's load, against 10.6 mV with only the tap cells and SRAMs placed,
  even though every other cell had zero power. Both IR scripts now run in the
  place-and-route tool, which gives 11.3 mV for the same case
  (``tools/README.rst`` holds the figures). The floorplan IR estimate moved
  from 1.52% to 1.61% with the change, and the bump feeds it writes for
  sign-off did not change.

Not run or not judged
---------------------

- Dynamic IR drop is not analysed; the specification limits static drop only.
- DRC ran on 50 of the die's 247 windows, as the sign-off command samples a
  die of this size.
