Lichen-DSEQ design review
=========================

The plan was reviewed twice before RTL, from the requirements and the plan
alone. Each finding below gives the failing case, its severity, the fix that
the plan and the specification now carry, and the test or run that covers it.
Bench runs are named by their plusargs.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Short tasks at one command and one Response a cycle each took a ring write and a ring read on the single-port completion ring, so the event rate fell to about 50%.
     - serious
     - The head and the next eight slots are held in flip-flops; in-order completions never touch the ring.
     - ``test=workload`` (event rate), ``test=slots`` (reordered completions, order and about half rate)
   * - DR-2
     - Read sequences after a lost PDU were dropped as outside the first burst and never requested again.
     - serious
     - Reads use a window of ``BITMAP_W`` DataSNs from the lowest missing one; bursts bound only R2T bitmaps.
     - ``test=reads``; protocol model, variant 1
   * - DR-3
     - A Response with two gaps open needed two SNACKs, the pipeline sent one, and the completion waited for ever.
     - serious
     - A Response sends one SNACK from the lowest missing DataSN to ExpDataSN minus 1; repeats are dropped as duplicates.
     - ``test=reads`` (a Response with two gaps open); protocol model, variant 5
   * - DR-4
     - A write waiting for a bitmap slot blocked the abort behind it that would have freed the ring head.
     - serious
     - A data command that finds no free slot is completed at once with BUSY.
     - ``test=slots`` (all 64 slots taken, then a data command and an abort behind it)
   * - DR-5
     - An abort left the task's R2T ranges queued, and a reissued tag could take their descriptors.
     - serious
     - Every queued range and SNACK of an ended tag is killed by a tag match in the cycle the task ends.
     - ``test=abort`` (abort in mid-burst with a recovery range and a SNACK queued, tag reused at once)
   * - DR-6
     - MBIST could start over live traffic, restart after the core reset from a start level left at 1, or run from a power-up value.
     - serious
     - A run starts only on a rising edge of the synchronized start seen after the core reset; the ports are held off until the next core reset.
     - ``test=mbist``
   * - DR-7
     - A synchronously applied ``trst_n`` could not reset the TAP with ``tck`` stopped.
     - serious
     - ``trst_n`` clears the TAP, instruction register and MBIST control asynchronously and is released through a synchronizer.
     - ``test=tap`` (``trst_n`` pulsed with ``tck`` stopped); every run in the four-state simulator
   * - DR-8
     - Macro power was counted twice, from the platform Liberty and from the specification's load.
     - serious
     - Power and IR runs use build-time copies of the macro Liberty without power tables.
     - sign-off power run on the macro views without power tables (R04)
   * - DR-9
     - At about 3 W/mm2 the scaled IR drop was over the 2.4% that the 1.0 load may take.
     - minor
     - The grid is sized by an IR run on the floorplan with bump-pad feeds on a 50 um checkerboard.
     - floorplan IR run (R02), sign-off IR (R04), sign-off power and IR of the workload and the MBIST run with the own IR report per rail at 1.25 times both loads (R07)
   * - DR-10
     - A fail bit set in the cycle that done rose could be read late.
     - minor
     - Fail bits settle a cycle before done; the TAP reads them after the synchronized done.
     - ``test=mbist`` (a stuck bit in each kind of macro)
   * - DR-11
     - A ceiling of 100,000 cells lets a netlist of 150,000 pass the size check.
     - minor
     - None: the ceiling is twice an estimate that synthesis settings alone move by half, and the die area fixed at RTL freeze bounds the area.
     - first synthesis (R01)

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Late PDUs of a finished task, or a late Response after an abort, were taken as those of the tag's next task, which then completed with good status and wrong data.
     - serious
     - Headers are matched by the full 32-bit Initiator Task Tag stored in task state; a stale one is dropped and counted.
     - ``test=reads`` (late headers before and after the tag's reuse); protocol model, variant 4
   * - R2-2
     - The read window's new base was found one stage after the merge, so a Data-In in the next cycle was dropped as outside the window.
     - serious
     - The base advance and the clearing of passed bits are part of the one-cycle loop in E2.
     - ``test=reads`` (Data-In 0 fills the window, Data-In 128 in the next cycle); pipeline model, variant 1
   * - R2-3
     - A second recovery R2T for the same PDU found its bit already clear, was dropped, and the write hung.
     - serious
     - A recovery R2T is checked against the open burst's stored offset and length, whatever its bits.
     - ``test=writes`` (one PDU asked for three times); protocol model, variant 2
   * - R2-4
     - The two-bit generation wrapped while an old R2T stayed queued behind a stalled ``desc_ready``, and the fourth reuse of the tag took its descriptors.
     - serious
     - Queued ranges and SNACKs carry a dead bit set by a tag match when the task ends.
     - ``test=abort`` (one tag aborted and reused five times with ``desc_ready`` low); protocol model, variant 3
   * - R2-5
     - A second ring write arriving while the first was crossing to the core had no ready to hold it off and could be lost.
     - serious
     - One access is in flight on the whole ring; the master waits for each answer. An answer waits for a free ring cycle.
     - ``test=ring`` (bench assertion on the master)
   * - R2-6
     - After a slow head, completions kept arriving outside the flip-flop window, and the single-port ring held the event rate at half.
     - serious
     - Ring reads go first while the head waits in the ring; far completions wait in their queues until they fall inside the window.
     - ``test=workload`` (a read held 30 cycles at the head, then the event rate)

.. list-table:: Review after RTL freeze
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - A write task's bitmap marked the PDUs of its burst and a recovery R2T cleared them, but since R2-3 no check reads those bits, so the marks were logic that no port depends on. With PDUs 4 to 7 of an 8-PDU burst still queued, a recovery R2T for PDUs 2 to 6 sends PDUs 4 to 6 twice either way.
     - minor
     - The marks and their masks are removed, and a write task's bitmap slot stays cleared. Queued ranges are not trimmed, and the target drops the repeats, as the specification's peer rules state. The four 64x64 bitmap macros keep their size, since reads use them.
     - ``test=writes`` (the recovery R2T of PDUs 2 to 6 over queued PDUs 4 to 7); sign-off of the changed RTL (R08)
   * - F-2
     - Descriptors waited behind SNACKs with no bound, and the turn order between the two pipelines' SNACKs was untested, so one pipeline could hold the other's SNACK off.
     - serious
     - After a SNACK leaves while a descriptor waits, the descriptor goes next. A SNACK then waits behind at most three words and leaves within 13 cycles of its header, and at most one SNACK leaves between two descriptors of one range.
     - ``test=reads`` (one pipeline offers a SNACK in every cycle while the other's SNACK and a write range wait)
   * - F-3
     - ``make sim`` ran the four-state simulation on the RTL only, and ``make signoff`` did not run it.
     - minor
     - A four-state run from reset on the final netlist fails on any unknown valid or ready output, ``ring_out_valid`` or ``tdo``.
     - ``make xprop`` in ``make signoff``; fails on a netlist copy whose ``desc_valid`` flip-flop has lost its reset (R08)
   * - F-4
     - The descriptor rate of the sustained workload was 99.85%. A short range that arrived while the segmenter held three cycles of work took the path through the R2T table (queue, table write, table read) and landed one cycle after the segmenter ran dry.
     - minor
     - A queue head goes straight to the segmenter when the R2T table is empty and no read is in flight, as an arriving range already could.
     - ``test=workload`` (descriptor rate 100%, 3,368 of 3,368 cycles); ``test=writes`` (ranges of 1 to 3 PDUs queued behind each other, a descriptor in every cycle)

.. list-table:: Review for release 1.1
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The layout of release 1.0 held no spare cells, so a fix of one gate after tapeout, such as a new value for the IDCODE version field, needed new base masks.
     - serious
     - 56 spare groups of 17 cells (inverters, a buffer, NAND2, NOR2, AOI, OAI, AO22 as the multiplexer, XOR2, two scan flip-flops and a tie of each kind) on a 9 by 6 grid with two groups filling gaps, so that a whole group lies within 16.4 um of every row point outside the blockages. In the channels and corridors it is 19.8 um, which misses the plan's about 15 um and stands open as ``spare_reach``. They are locked, their inputs tied low, and all but the flip-flops dont_touch.
     - spare check in ``make own_checks`` (every spare unchanged from placement to the final layout); the metal-only ECO of revision 2 (R11) and its refusal test
   * - S-2
     - The first base with spares left the clock pins of the 112 spare flip-flops open, because the insertion tied only pins of signal type, and the spare check, which then read only connected pins, passed it. Sign-off's structure check listed the open pins.
     - minor
     - Every input but the supplies is tied. The spare check reads each master's inputs from the cell LEF and fails on an open one.
     - spare check (fails with 112 faults on that base); structure check of both sign-off runs

Release 1.2 adds the 1.0 GHz speed grade on a new base. Its plan (the speed
grades section of the design plan, the interface specification's speed
grades and the sign-off configurations) was reviewed in the same way.

.. list-table:: Review for release 1.2
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - Both grades took their modes from one shared file whose ``func``, ``mbist`` and ``tap`` constraints set the core period to 1,111 ps. Kept so, the 1.0 GHz limits fail their constraint check; set to 1,000 ps, the 900 MHz run times at 1.0 GHz while its bench runs at 1.111 ns, its power check fails, and a miss at 1.0 GHz also fails the 900 MHz grade.
     - serious
     - ``constraints/grade.sdc`` takes the period from ``CORE_PERIOD_PS`` and stops without it. Each configuration passes its own (1,111 ps in ``signoff/lichen_dseq.toml`` and the base's, 1,000 ps in ``signoff/lichen_dseq_1ghz.toml``), and the 1.0 GHz configuration has its own design description with ``core_clk`` at 1.0 ns, so that its bench, gate simulation and power run at 1.0 GHz.
     - the ``sdc`` check of both sign-off runs of R13, each at its own period; the power report of each run, which names its period
   * - SG-2
     - The bench is held unchanged with an open-items row ``*``. Copied with its open list, it gives the block two open lists, and every sign-off run stops with an error.
     - serious
     - The locked files are copied without their open list (``rsync -rl --exclude pending``). The block keeps one list, ``signoff/pending``; release bars still refuse an open row.
     - the ``lock`` check of both configurations and in CI, with ``tb/pending`` absent
   * - SG-3
     - The IR check at 1.25 times the load took the macro loads of 3 and 2 mW as constants and read the 900 MHz power run. At 1.0 GHz the macros draw 37.6 mW at 1.25 times, where the check would count 33.75 mW, about 0.15 points of drop too low.
     - serious
     - The IR scripts read each macro's load from the ``[power]`` table of the locked limits of the configuration that they measure, and stop on a macro without one; ``make ir_rails`` takes that grade's own power runs.
     - ``make ir_rails GRADE=lichen_dseq_1ghz`` in ``make signoff`` (R13: 37.6 mW in the macros at 1.25 times the load); fails on a limits file without the 64x64 load
   * - SG-P
     - The plan for 1.0 GHz: release 1.1's layout misses setup at 1,000 ps by 60.3 ps over at least 410 endpoints in six units, so a fix of the worst path alone leaves about -50 ps elsewhere.
     - serious
     - Fixes in order of cost in the plan's speed grades section. Synthesis at 1.0 ns with high effort and repair margins of 60 ps (setup) and 20 ps (hold) closed the layout; SLVT in the repair was measured (+5 ps) and not adopted; the macro clock, a placement region and an RTL retime were not needed.
     - the layouts of the plan's table; sign-off of the 1.0 GHz grade in R13
   * - S-3
     - Release 1.1's spare placement measured its reach from group centres on every other row outside the channels and corridors. Measured from the farthest cell of the nearest whole group on every row, a point in the channel between two north macros lay 19.8 um from its group, against the plan's about 15 um (``spare_reach`` in the open list of release 1.1).
     - serious
     - An 11 by 7 grid, channels and corridors taking groups, and gap filling measured as the reach check on the final layout measures it, to 14.5 um.
     - ``make spare_reach`` in ``make own_checks`` (R12: 14.4 um; fails on release 1.1's layout at 19.8 um)

Release 1.3 recovers power and area on a new base at both speed grades. The
cases below were raised against its plan (the power and area section of the
design plan).

.. list-table:: Review for release 1.3
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Hold at FF is the margin that the integration notes give the chip top (6 ps for flat timing and 7.7 ps of its own). A recovery that trims hold buffers or the repair margin can shrink it below release 1.2's +13.7 ps in some mode.
     - serious
     - The hold repair margin stays at 20 ps, and no step of the recovery removes or resizes a hold buffer. Hold buffers fell by how the paths need them: one-clock capture, delay cells and the SRAM clock one level higher. Release 1.3.1 repairs to 19 ps (R16: 1,803 hold buffers, where 20 ps gave 2,140), and its sign-off hold at FF is held to the same +13.7 ps.
     - the ``slack`` check of both sign-off runs of R15 (hold at FF in every mode), and ``make plan_figures`` in ``make signoff``, which fails below +13.7 ps at either grade
   * - PR-2
     - Pulsing one clock at a time in capture removes the crossings' hold needs only if the flow's repair, which reads the flow's own constraints, and the shift mode, in which the scan cells keep a hold arc on D, carry the same exception; an exception wider than the functional D pins would leave scan paths or lockup latches untimed.
     - serious
     - ``constraints/test_crossings.sdc``, sourced alike by the capture, shift and flow constraints (the flow's once the clock tree is built), takes hold off the D pins of scan flip-flops only, for the four clock pairs that have paths, with its reason. The TAP's asynchronous-reset flip-flops, which take scan data through D, stay timed. The test document gives the new procedure and its cost in patterns.
     - the ``exceptions``, ``constrained`` and ``sdc`` checks of both sign-off runs (R15; the first two failed on earlier forms of the file: an exception for ``ring_clk`` and ``tck``, which share no path, and a hold cut on ``scan_in[15]``); ``make hold_causes`` on R14 (one crossing endpoint left below the margin: ``scan_out[0]``, a port path from the last flip-flop of chain 0); ``make capture_sim`` with one capture per clock
   * - PR-3
     - Metal revision 2 makes the worst hold path at FF, into ``answer_data[29]``, and a metal-only change cannot repair hold. A base accepted before revision 2 is replayed on it may miss the hold figure after the ECO.
     - serious
     - A base is accepted only after revision 2 has been replayed on it and signed off: the ECO stage runs in the same ``make signoff`` as the base, and both grades release the ECO's layout. The hold buffers on the fan-in of ``answer_data``, ``dr[28]`` and ``dr[29]`` are placed by the flow's repair at the unchanged margin, and no recovery step touches them.
     - R15: the ECO on the R14 base, ``frozen`` at 0 added, removed, moved and resized, hold at FF of both grades in every mode by the ``slack`` check
   * - PR-4
     - Clocking an input register earlier relieves its port's hold, but the header and command skid registers feed 128-bit selects into both pipelines, whose hold would lose the same offset, and an offset at FF grows by about half at SS beyond sign-off's window of 5% of the period for port registers.
     - serious
     - Not done. The plan weighs it against the 295 input buffers of R14 and leaves it out, since the targets are met without it; the port registers stay on the tree's mean arrival.
     - the ``clocks`` check of both sign-off runs (port registers near the mean arrival)
   * - PR-5
     - All hold buffers together are 349 um2 of release 1.2's 8,994.6 um2, so halving them alone cannot reach 8,725 um2.
     - serious
     - The area target is taken from the area breakdown by group. The recovery takes area from the clock network, the lockup latches and the setup repair's buffers as well as from the hold buffers.
     - ``make power_breakdown`` (area by group) in R13, R14 and R15

Release 1.3.1 restores the specification's lockup rule on the landscape
layout. The case below was raised against release 1.3.

.. list-table:: Review for release 1.3.1
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RL-1
     - The specification places a lockup latch wherever a chain crosses a clock domain or a clock-gate branch. Release 1.3 changed the design plan's Test section to crossings of clock domains only and kept 2 lockup latches, against about 318 branch crossings (run R14, measure R14-5). Every chain step from one gated branch to another then ran without a latch, and its shift hold rested on the tree's balance between branches alone.
     - serious
     - The stitch places a latch on the launching clock at every change of clock root or clock-gate branch, free-running to gated and back included, and keeps each branch's flip-flops together (250 branch and clock crossings, 250 latches, on the R16 base). The chain trace fails on any such crossing without a latch. The plan's Test section, the test document and the README's target row give the specification's words again.
     - ``make scan_chains`` on the final layouts of R16 and R17 (every crossing latched); ``make scan_lockup_test`` in ``make signoff``, which takes a copy of the final DEF with one latch between two branches of ``core_clk`` bypassed and requires the trace to fail on that crossing alone (it does; the release 1.3 trace passed the same copy); the ``shift`` mode of both sign-off runs, which times the paths through the latches at SS and FF

Release 1.4 adds a portrait derivative of the block (design plan, section
Portrait derivative). Its plan was read against the geometry, the budgets and
the locked limits; the two cases below were found and fixed in the plan
before any layout.

.. list-table:: Review of the portrait derivative
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PD-1
     - The first drawing put the completion macro with the status sequencer under pipeline 1's column on the east edge. In a column the macros' heights run along the edge: 2 x 33.6 + 2 x 28.0 + 42.0 = 165.2 um, the whole core of about 165 um before any halo, and 175.2 um with the halos. The 105 ring and TAP pins, which need about 10.1 um of edge at two M4 tracks, would get 9.1 um outside the core, and the ring node, TAP and MBIST controller no room.
     - serious
     - Both columns stand on the south edge with four macros each (136 um with the halos). The R2T pair and the completion macro stand between the columns, 14 um above the south core edge, which leaves the ``desc_*`` and ``cpl_*`` port registers a band of 13 um. The ring and TAP pins take 35 um of the east edge above pipeline 1's column (y 144 to 179 um), and the scan pins the west edge above pipeline 0's.
     - ``make portrait_floorplan_check`` on the floorplan and the placed design of R18 and R19 (macros on their edges, inside the core, with their orientation and keep-outs; every pin on its edge, stretch and layer), seen failing on a copy with ``tdo`` on the west edge (``make portrait_floorplan_pin_test``); the derivative's placement (R18) and full layout (R19), signed off at both grades
   * - PD-2
     - The derivative's own figures were first written as release 1.3's measured figures plus 3% for cell power and hold buffers, and for area. Against release 1.3's own targets (13.5 mW, 2,100 buffers, 8,725 um2) two were tighter and the area 255 um2 looser, which would give back nearly all of the recovery's 270 um2.
     - serious
     - Every figure takes the same rule against the same base: the landscape layout's measured figure at the release that the derivative derives from (release 1.3.1, R17), within 3%: cell power at the 1.0 GHz workload at most 13.50 mW (13.11 mW), hold buffers at most 1,857 (1,803), cell area at most 9,067.7 um2 (8,803.6 um2); and hold at FF at least +13.7 ps in every mode at both grades. These are the project's figures, not locked limits.
     - ``make portrait_plan_figures`` in ``make signoff``, which reads each figure of the derivative and of the landscape layout from the same build by the same scripts and prints them side by side; records R18 and R19

Release 1.3.2 repairs release 1.3.1 on a new layout. The cases below were
raised against release 1.3.1 at its ports and in its constraints.

.. list-table:: Review for release 1.3.2
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RP-1
     - The distributor recomputed a one-cycle command turn in every cycle. While credits kept a pipeline closed (R2T table, SNACK queues or completion queue full), the turn was lost, and when the pipeline reopened the header at the head of its buffer went first, whatever order the ports had taken the words in. A command taken before its task's first header was admitted after it, the header was dropped as ``hdr_idle``, and the task stayed active for good, which stops every later completion. An abort could pass a Data-In or a Response taken before it, which then counted as idle or ended ABORTED.
     - serious
     - Each buffered header counts the buffered commands taken before it, and each front word waits for any older word of its pipeline in either buffer, also one queued behind the other pipeline's word. Of a command and a header taken at one edge the header goes first. A command that waits only for completion room, which the peer rules never allow, lets later headers pass. The specification's Throughput and latency and Commands sections state the rule.
     - ``test=order`` (eleven cases, nine of which fail on release 1.3.1's RTL, and the two cases of a word queued behind the other pipeline's word, which also failed on a first version of the fix); ``test=random +seed=1`` and ``+seed=2`` with first headers from the cycle after their command and the output streams stopped (both fail on release 1.3.1's RTL); sign-off of the new layout at both grades (R20, R21)
   * - RP-2
     - The ring node built its answer from its current node ID, so an enumerate that passed while an access was in flight gave the answer the new ID, and a master that matches answers by node and address waited for ever.
     - minor
     - The request's node is kept with its address when the access is taken, and the answer carries it.
     - ``test=ring`` (an enumerate 1 to 5 ring cycles after a read, and once behind passing packets; all six fail on release 1.3.1's RTL)
   * - RP-3
     - The flow cut the hold of ``scan_en`` as static and the reset constraints cut the reset pins' hold in capture, and the capture crossing waiver said the tester held the reset pins static. The test document had ``scan_en`` change around every capture pulse and made the reset pins test data, so neither was timed against the capture edge.
     - minor
     - The test document gives the tester's window: ``scan_en``, ``core_rst_n`` and ``ring_rst_n`` change only from 1 ns to 4 ns after a rising edge of the 10 ns test cycle, with ``scan_mode`` held, which keeps them clear of the falling edge at 5 ns that the TAP's falling-edge flip-flops take (a window to 5 ns misses setup into the ``tdo`` register by 426 ps at SS on the R20 base). The exceptions' reasons and the waiver say so.
     - ``make test_window``, which times the three pins against the window with ``scan_en`` free at SS and FF on the final layouts, and ``make test_window_test``, which requires it to fail when the window opens 2 ns before the edge; both in ``make signoff``
