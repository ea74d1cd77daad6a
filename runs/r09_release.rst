R09: release 1.0
================

Release 1.0 is the design at commit c01fa0c (RTL commit 8527ea8), the one
that R08 signed off, with the R08 record added. This run repeats the whole
build from a fresh clone of that commit with an empty build folder, so that
every figure of the release comes from one run that anyone can repeat:
``make signoff SIGNOFF_FLAGS=--record``, then ``signoff run
signoff/lichen_dseq.toml --release``. ``runs/r09_release_excerpt.txt`` holds
the check lines of both and the own checks' lines.

Sign-off
--------

``make signoff`` ended in SIGNOFF PASS with 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Every own
check passed: the clock reports at both corners, the scan trace and shift
simulation of all 16 chains, the test document check, the SLVT share, the
four-state run from reset, and the IR report of each rail. ``--record`` left
``runs/signoff.csv`` unchanged, since every figure equals R08's.

``signoff run --release`` applied the release bars with nothing open and
ended in SIGNOFF PASS with 29 checks passed, the record check among them (all
23 figures within 2% of ``runs/signoff.csv``), and frozen, antenna, rebuilt,
levels and faults had nothing to judge. Its report marks the run as a
release with no check left out. It found nothing to fix.

The synthesized netlist, the final DEF and every sign-off figure equal R08's.
The GDS differs from R08's only in its time stamps: KLayout's layout
comparison finds the two identical, and finds R07's different.

DRC beyond the sample
---------------------

Each sign-off run checks 50 of the die's 247 windows of 10 um. Before the
release the drc check ran on ten further seeds of the same layout (the R08
build, whose DEF is bit for bit this run's and whose GDS has the same
geometry), each as ``signoff run signoff/lichen_dseq.toml -j 4 --only drc
--seed N`` with its own output folder (``make drc_seeds``).
``scripts/drc_windows.py`` places each window file on the grid of 19 x 13
windows and counts the windows covered.

.. list-table:: DRC samples of the release layout
   :header-rows: 1

   * - Sample
     - Result
     - New windows
     - Covered so far
     - Stock-rule markers, not judged
   * - sign-off run (no seed)
     - PASS, 0 markers
     - 50
     - 50
     - 135,016 in 14 rules
   * - seed 1
     - PASS, 0 markers
     - 35
     - 85
     - 135,047 in 16 rules
   * - seed 2
     - PASS, 0 markers
     - 29
     - 114
     - 140,394 in 16 rules
   * - seed 3
     - PASS, 0 markers
     - 21
     - 135
     - 139,207 in 15 rules
   * - seed 4
     - PASS, 0 markers
     - 15
     - 150
     - 137,137 in 16 rules
   * - seed 5
     - PASS, 0 markers
     - 15
     - 165
     - 140,032 in 13 rules
   * - seed 6
     - PASS, 0 markers
     - 12
     - 177
     - 137,344 in 14 rules
   * - seed 7
     - PASS, 0 markers
     - 11
     - 188
     - 134,443 in 16 rules
   * - seed 8
     - PASS, 0 markers
     - 5
     - 193
     - 136,741 in 14 rules
   * - seed 9
     - PASS, 0 markers
     - 7
     - 200
     - 138,968 in 16 rules
   * - seed 10
     - PASS, 0 markers
     - 0
     - 200
     - 140,074 in 16 rules

200 of the 247 windows (81.0%) were checked, and no run found a marker in a
rule that stock blocks don't break, so there was nothing to fix. Of the 47
windows left, 18 lie on the die's bottom and top rows of windows, and the
tally's output lists them all. Seed 10 drew no window that the others had
not.

Hand-off
--------

``make handoff`` wrote the GDS, the LEF abstract, the final netlist, the SPEF
of both corners, the resolved constraints of all five modes and the timing
views at SS and FF, each view in a session of its own. The documents were
held against this layout:

- The test description's chain table and figures match the chains traced from
  the final netlist (``make test_doc``: 16 chains, 793 to 794 flip-flops, 108
  lockup latches), and the shift simulation passes on every chain.
- The TAP and MBIST map of the interface specification gives the instruction
  codes, the IDCODE value and fields, every data register with its width and
  bits, the pass and fail bits of each macro, the run's 2,561 core cycles and
  the start, done and lock sequence in ``tck`` and core cycles. Its timing was
  checked in a simulation of the TAP and MBIST RTL, and the bench's MBIST run
  on the final netlist in sign-off reads status 0x1402001 and 2,561 cycles
  (``MBIST in traffic: status 1402001, done 1, fail 0``), and sets the fail
  bits of each macro kind when a fault is planted there.
- The integration notes give hold at FF (+12.2 ps, of which a flat top can
  spend 6.2 ps), the insertion and skew of each clock at both corners, the IR
  share left to bumps and package (1.07% at 1.25 times the load), and the
  macro views that the chip's memory compiler views replace.

Results
-------

.. list-table:: Closure and release runs
   :header-rows: 1

   * - Figure
     - R08 (closure)
     - R09 (release)
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks; release bars SIGNOFF PASS, 29 checks
   * - Setup at SS, hold at FF
     - +50.2 ps, +12.2 ps
     - +50.2 ps, +12.2 ps
   * - Cells after synthesis, placed
     - 45,905, 54,352
     - 45,905, 54,352
   * - Power, workload and MBIST
     - 40.5 mW, 33.9 mW
     - 40.5 mW, 33.9 mW
   * - IR at 1.0 load (sign-off), at 1.25 load (own, VDD)
     - 1.47%, 1.93%
     - 1.47%, 1.93%
   * - desc_rate_pct, event_rate_pct, hdr_latency_cycles
     - 100, 100, 8
     - 100, 100, 8
   * - Mutants, coverage (lines, branches)
     - 28 of 30, 20 of 20; 98.3%, 95.7%
     - 28 of 30, 20 of 20; 98.3%, 95.7%
   * - DRC windows checked
     - 50 of 247
     - 200 of 247, over eleven samples
   * - Bench
     - 11 runs, without the short-range case
     - 11 runs, with the short-range case of ``test=writes``

Unchecked and listed
--------------------

The same weaknesses as R08 stand: the two mutant survivors that show at no
port, SNACK waits that reach 10 of the 13 cycles allowed, 47 windows of the
die that no DRC sample reached, and macro timing, power and IR that rest on
typical-only platform views and the specification's macro loads.
