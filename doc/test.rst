Lichen-DSEQ test modes and scan chains
======================================

Lichen-DSEQ has full scan. Every flip-flop is on one of 16 scan chains, and
each chain runs from ``scan_in[i]`` to ``scan_out[i]``. The layout flow swaps
each flip-flop for its scan twin (``SDFHx1``, whose only output is ``QN``)
after the floorplan and stitches the chains by placement after global
placement. Within a chain, flip-flops are grouped by clock and by clock-gate
branch. A lockup latch (``DLLx1``, transparent while its clock is low) is
placed on the launching clock wherever a chain crosses domains or clock-gate
branches, as the specification requires: from one clock to another, from one
clock-gate branch to another, and between a gated branch and the
free-running clock of the same domain in either direction. Release 1.3 kept
latches only between clocks, against that rule; release 1.3.1 restores them.
Every clock gate (``ICGx1``) takes ``scan_en`` on its test enable, the
RTL's own gates and those that synthesis infers alike, so all gated clocks
run while the chains shift. The TAP's twelve flip-flops with
asynchronous reset have no scan twin, so the TAP carries its own scan
multiplexers and forms a segment at the head of chain 15.

Memory BIST and TAP access are described in the Test access port section of
the Lichen-DSEQ interface specification.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - core 1.111 ns, ring 5 ns, tck 40 ns, asynchronous
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - as ``func``
     - March C- on all 11 macros, started and read through the TAP
   * - ``tap``
     - 0
     - 0
     - as ``func``
     - TAP access while the core runs
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns, one phase
     - load and unload the chains
   * - ``capture``
     - 1
     - 0
     - one of the three, one 10 ns pulse
     - flip-flops of the pulsed clock take their functional inputs

With ``scan_mode`` at 1 the TAP's asynchronous reset is held inactive
whatever ``trst_n`` is, so that the TAP's flip-flops shift. ``core_rst_n`` and
``ring_rst_n`` keep their two-flop synchronizers in every mode. The
synchronizer stages and the registered reset tree behind them are scan
flip-flops, so the internal resets are loaded through the chains like any
other state. The reset pins are don't care in shift. In capture they are test
data, taken only by the first synchronizer stage.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Shift
     - Capture
   * - ``scan_mode``
     - in
     - 1
     - 1
   * - ``scan_en``
     - in
     - 1
     - 0
   * - ``scan_in[15:0]``
     - in
     - chain data, changed after the rising edge
     - don't care
   * - ``scan_out[15:0]``
     - out
     - chain data, strobed before the next rising edge
     - not used
   * - ``core_clk``, ``ring_clk``, ``tck``
     - in
     - one 10 ns waveform on all three
     - one 10 ns pulse on one of them, the others held low
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - don't care
     - test data, changed from 1 ns to 4 ns after a rising edge
   * - ``trst_n``
     - in
     - don't care
     - don't care
   * - functional inputs
     - in
     - don't care
     - test data

The scan ports sit on the south edge.

Shifting
--------

Set ``scan_mode`` and ``scan_en`` to 1 and run the three clocks together at
10 ns. Change ``scan_in`` after each rising edge and strobe ``scan_out``
before the next one. A bit applied after rising edge ``k`` appears at
``scan_out`` after edge ``k + S``, where ``S`` is the chain's shift count in
the table below, true or complemented as its ``scan_out`` column gives. A
full load or unload takes 796 cycles, 7.96 us at 100 MHz, set by the longest
shift count.

To capture, set ``scan_en`` to 0 after the last shift edge, give one pulse on
one of the three clocks while the other two stay low, and set ``scan_en`` back
to 1 after the capture edge. ``scan_en``, ``core_rst_n`` and ``ring_rst_n``
may change only from 1 ns to 4 ns after a rising edge of the test cycle, which
keeps them clear of the falling edge at 5 ns that the TAP's falling-edge
flip-flops take, and
``scan_mode`` is set to 1 before the first shift edge and held. The modes of
the constraints fix ``scan_en`` and take hold off the reset pins on that
ground, and ``make test_window`` times all three against the window on the
final layout at SS and FF, with ``scan_en`` free. A pattern captures on one clock; patterns for ``core_clk``, ``ring_clk``
and ``tck`` are applied in turn. Because the launching flip-flops of a path
between two clocks hold their loaded values while the other clock captures,
such paths never race, and the capture, shift and layout constraints take
hold between the clocks off the flip-flops' functional D pins
(``constraints/test_crossings.sdc``). Scan inputs, lockup latches, clock-gate
enables and macro pins stay timed between the clocks, and setup in capture
stays timed as synchronous at 10 ns.

The cost is in patterns, not in stuck-at coverage. A fault on a path between
two clocks is still launched from the loaded state and observed at the
receiving clock's capture. The 113 ``ring_clk`` and 50 ``tck`` flip-flops
capture only in their own patterns, so a test set needs separate captures for
them. Release 1.2 captured on all three clocks together, which timed 529
crossing endpoints for hold and took 572 of its 4,182 hold buffers (design
plan, section Power and area).

Chains
------

.. list-table:: Scan chains of the final layout
   :header-rows: 1

   * - Chain
     - Length
     - Shift count
     - ``scan_out``
     - Lockup latches
     - Clocks, in shift order
   * - 0
     - 793
     - 793
     - inverted
     - 29
     - ``core_clk`` (680 flip-flops), ``ring_clk`` (113)
   * - 1
     - 796
     - 796
     - true
     - 20
     - ``core_clk``
   * - 2
     - 794
     - 794
     - true
     - 19
     - ``core_clk``
   * - 3
     - 794
     - 794
     - true
     - 6
     - ``core_clk``
   * - 4
     - 794
     - 794
     - true
     - 8
     - ``core_clk``
   * - 5
     - 794
     - 794
     - true
     - 11
     - ``core_clk``
   * - 6
     - 794
     - 794
     - true
     - 1
     - ``core_clk``
   * - 7
     - 794
     - 794
     - true
     - 5
     - ``core_clk``
   * - 8
     - 795
     - 795
     - inverted
     - 12
     - ``core_clk``
   * - 9
     - 794
     - 794
     - true
     - 13
     - ``core_clk``
   * - 10
     - 794
     - 794
     - true
     - 17
     - ``core_clk``
   * - 11
     - 794
     - 794
     - true
     - 72
     - ``core_clk``
   * - 12
     - 794
     - 794
     - true
     - 9
     - ``core_clk``
   * - 13
     - 794
     - 794
     - true
     - 6
     - ``core_clk``
   * - 14
     - 794
     - 794
     - true
     - 7
     - ``core_clk``
   * - 15
     - 794
     - 793
     - true
     - 14
     - ``tck`` (50 flip-flops, the TAP segment first), ``core_clk`` (744)

The chains hold 12,706 flip-flops: 12,694 scan flip-flops and the 12 of the
TAP segment. Their lengths differ by 3 flip-flops, inside the 2% that the
specification allows: each cut between chains moves by up to 5 flip-flops
onto a boundary between clock groups where one lies that near, since a
chain's end and the next chain's start need no latch. The chains pass 253
clock groups (the three free-running clocks and 250 clock-gate branches) and
cross from one to another 249 times, each time through a lockup latch. Of
the 249 lockup latches, 247 sit where a chain passes from one clock-gate branch to another on the same clock, the free-running clock counted as a branch, one between the gated
``core_clk`` branch of the status sequencer's output register and ``ring_clk`` on chain 0, and one between the gated ``tck``
branch of the TAP's data register and ``core_clk`` on chain 15. The flow's
repair has resized 14 of them to ``DLLx2``; the others are ``DLLx1``. No
chain ends on the first stage of a synchronizer.

TAP segment
-----------

The TAP's flip-flops are reset by ``trst_n`` with ``tck`` stopped, as IEEE
1149.1 requires, and the library has no scan flip-flop with an asynchronous
reset. The RTL gives each of them a multiplexer on ``scan_en`` instead, and
joins them into a fixed segment from ``scan_in[15]``:

.. list-table::
   :header-rows: 1

   * - Position
     - Flip-flop
     - Edge of ``tck``
   * - 1
     - ``tdo_q``
     - falling
   * - 2, 3
     - ``trst_sync[0]``, ``trst_sync[1]``
     - rising
   * - 4 to 7
     - ``state[0]`` to ``state[3]``
     - rising
   * - 8 to 11
     - ``ir[0]`` to ``ir[3]``
     - rising
   * - 12
     - ``start``
     - rising

The stitched part of chain 15 goes on from ``start``. Because ``tdo_q`` takes
its bit on the falling edge that follows the change on ``scan_in[15]``, it
adds no shift cycle, and chain 15 shifts in 793 cycles for its 794
flip-flops.

Chain description
-----------------

``make scan_chains`` traces the chains on the final DEF and writes the
hand-off description, ``build/handoff/scan_chains.txt``. It lists the test
modes and ports, and for each chain a line with its length, shift count,
output polarity and lockup count, the clock groups in shift order, each lockup
latch with the groups it joins, and every cell in shift order with its
master, the phase in which it takes data and its clock group. A clock group
is the clock port, followed by the clock gate that drives the cell where
there is one.

The trace starts at ``scan_in[i]`` and follows each net to the scan input of
the next element, through any cell that shift mode leaves sensitized.
``scan_mode``, ``scan_en`` and the tie cells are propagated as constants
first, so the trace passes through the TAP's multiplexers and the buffers and
inverters that repair added, and counts the inversions on the way. The target
fails if a chain is broken, branches or loops, if a flip-flop is on no chain,
if lengths differ by more than 2%, if a chain passes between clock groups
without a lockup latch on the launching clock, if a chain ends on a
synchronizer's first stage, or if a scan enable or clock gate is not held
enabled in shift.

``make scan_sim`` shifts a random pattern 64 bits longer than the longest
chain through every chain of the final netlist in four-state simulation, with
the clocks and settings of shift mode. It reads the shift counts and
polarities from the chain description, and fails unless every ``scan_out``
returns its pattern, or the complement, after exactly that many cycles. Cell
models are made from the slow Liberty at build time. The simulation has no
delays, so it checks the connections and the lockup latch and clock gate
behaviour, not shift hold timing, which sign-off checks in the ``shift`` mode.

Results
-------

The figures above come from ``make scan_chains``, ``make scan_sim`` and
``make capture_sim`` on the final layout of run R21
(RTL commit 486bcba, 12,706 flip-flops, 249 lockup latches), release 1.3.2:
the metal revision 2 ECO on the base of R20. Release 1.3 (R15) had 2 lockup
latches, one at each change of clock, and none at its branch crossings,
against the specification; release 1.2 had 108 for its 106 gates. The 154 spare flip-flops are on no chain (see the design plan). The damaged copies below were made from the layout of run R04.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - chains traced
     - 16 of 16, every flip-flop on a chain
   * - lengths
     - 793 to 796
   * - shift count
     - as the length, and 793 on chain 15
   * - ``scan_out`` polarity
     - inverted on chains 0 and 8, true on the others
   * - crossings without a lockup latch
     - none
   * - chain ending on a synchronizer first stage
     - none
   * - shift simulation
     - pass, 860 bits on each chain, no mismatch
   * - capture simulation
     - pass, 12,706 flip-flops compared in each of three captures, none masked, no mismatch

Each check was also run on a damaged copy of that layout. A DEF with the scan
input of one flip-flop of chain 7 cut off failed with chain 7 broken after
403 elements. A DEF with the lockup latch between ``tck`` and ``core_clk`` on
chain 15 bypassed failed with a crossing without a lockup latch. ``make
scan_lockup_test``, part of ``make signoff``, takes the final DEF, bypasses
the first latch of the chain description that joins two branches of one
clock, and requires the trace to fail on that crossing and nothing else; on
R21 it bypassed ``scan_lockup_0_220`` between the ``e4`` branch of
``u_pipe1`` and a read-pointer branch of ``u_status_seq``'s queue on chain 0,
and the trace failed there alone. Release 1.3's trace, which asked for a latch only at a change of
clock, passed the same copy. A DEF whose
``scan_out[15]`` was moved to the first stage of the TAP's done synchronizer
failed on the chain end. A netlist with the scan inputs of two neighbouring
flip-flops of chain 5 swapped failed the shift simulation on chain 5, with
416 of 861 bits wrong.

Capture simulation
------------------

``make capture_sim`` checks capture mode on the final netlist. Every chain is
loaded with a seeded pseudo-random state, one clock gives one capture pulse as
described above, and the chains are unloaded, once for each of ``core_clk``,
``ring_clk`` and ``tck``. ``tests/capture/capture.py`` traces the chains on
the final netlist itself and must find them as the chain description gives
them. It then computes every flip-flop's next state from the synthesized
netlist of the same RTL at the loaded state: each cell's Liberty function is
evaluated with 0, 1 and X, the port values of the capture are applied, a
gated flip-flop takes its next state only if its clock gate's ``ENA`` or
``SE`` is 1, and the falling-edge ``tdo_q`` is evaluated after the rising
edge. Flip-flops on the clocks that did not pulse must keep their loaded
values. The macro outputs are taken from the simulation, whose memories are
filled with random words at the start; a flip-flop whose next state is still
unknown is counted as masked. The check fails on any mismatch, on a capture
that compares nothing, on a missing file or a line it can't read, and on a
simulation that stops early.

On the final layout of R21, with seed 1:

.. code-block:: text

   capture 0 (core_clk): 12706 compared (12543 on the pulsed clock, 1480 changed by the pulse), 0 masked, 0 mismatches
   capture 1 (ring_clk): 12706 compared (113 on the pulsed clock, 35 changed by the pulse), 0 masked, 0 mismatches
   capture 2 (tck): 12706 compared (50 on the pulsed clock, 4 changed by the pulse), 0 masked, 0 mismatches
   capture PASS

A copy of release 1.2's final netlist with the ``D`` inputs of two
flip-flops of ``u_cmd_skid.count`` swapped passes the shift simulation and
fails here with two mismatches, both on chain 15. The simulation has no
delays, so it checks the capture function, the clock gates and the chain
order, not capture timing, which sign-off checks in the ``capture`` mode. At a
random state most clock gates are closed, so one capture changes few of the
flip-flops behind them, and three captures reach few of the design's
functions: the base's synthesized netlist, which differs from revision 2 only
in the IDCODE value and the STATUS revision bits, passes in place of the
ECO's for seeds 1 to 8.

Not checked here: ATPG and fault coverage.

Portrait derivative
-------------------

The portrait derivative (design plan, section Portrait derivative) is
stitched by the same flow on its own placement, so its chains differ from the
landscape layout's in their order and cuts, not in their rules: 16 chains,
ordered by placement within each clock group, a lockup latch on the launching
clock at every change of clock or clock-gate branch, and the same modes,
ports and TAP segment as above. Its scan ports sit on the west edge, above
pipeline 0's macro column. The figures below are traced from its final
layout (run R22) by ``make portrait_scan_chains``, which writes
``build/portrait/handoff/scan_chains.txt``, and ``make portrait_test_doc``
holds this section to that file.

.. list-table:: Scan chains of the portrait derivative
   :header-rows: 1

   * - Chain
     - Length
     - Shift count
     - ``scan_out``
     - Lockup latches
     - Clocks, in shift order
   * - 0
     - 792
     - 792
     - true
     - 26
     - ``core_clk`` (679 flip-flops), ``ring_clk`` (113)
   * - 1
     - 797
     - 797
     - inverted
     - 73
     - ``core_clk``
   * - 2
     - 794
     - 794
     - true
     - 19
     - ``core_clk``
   * - 3
     - 794
     - 794
     - true
     - 6
     - ``core_clk``
   * - 4
     - 794
     - 794
     - true
     - 5
     - ``core_clk``
   * - 5
     - 791
     - 791
     - inverted
     - 1
     - ``core_clk``
   * - 6
     - 797
     - 797
     - inverted
     - 12
     - ``core_clk``
   * - 7
     - 794
     - 794
     - true
     - 9
     - ``core_clk``
   * - 8
     - 795
     - 795
     - inverted
     - 6
     - ``core_clk``
   * - 9
     - 794
     - 794
     - true
     - 6
     - ``core_clk``
   * - 10
     - 794
     - 794
     - true
     - 6
     - ``core_clk``
   * - 11
     - 794
     - 794
     - true
     - 6
     - ``core_clk``
   * - 12
     - 794
     - 794
     - true
     - 12
     - ``core_clk``
   * - 13
     - 794
     - 794
     - true
     - 14
     - ``core_clk``
   * - 14
     - 794
     - 794
     - true
     - 13
     - ``core_clk``
   * - 15
     - 794
     - 793
     - true
     - 37
     - ``tck`` (50 flip-flops, the TAP segment first), ``core_clk`` (744)

The chains hold 12,706 flip-flops: 12,694 scan flip-flops and the 12 of the
TAP segment. Their lengths differ by 6 flip-flops, inside the 2% that the
specification allows, and a full load or unload takes 797 cycles, 7.97 us at 100 MHz. The chains pass 253 clock groups (the three
free-running clocks and 250 clock-gate branches) and cross from one to
another 251 times, each time through a lockup latch. Of the 251 lockup
latches, 249 sit where a chain passes from one clock-gate branch to another on the same clock, the free-running clock counted as a branch, one between the gated
``core_clk`` branch of a session event counter and ``ring_clk`` on chain 0, and one between the free-running
``tck`` and ``core_clk`` on chain 15. The flow's repair has resized 19 of
them to ``DLLx2``; the others are ``DLLx1``. As in the landscape layout,
chain 15 shifts in 793 cycles for its 794 flip-flops, since ``tdo_q`` takes
its bit on the falling edge.

On the derivative's final layout (R22) ``make portrait_scan_sim`` returned
every chain's pattern after its shift count, ``make portrait_capture_sim``
compared 12,706 flip-flops after each pulse of ``core_clk``,
``ring_clk`` and ``tck`` with no mismatch and none masked, and ``make
portrait_scan_lockup_test`` saw the trace fail on a copy with one branch
lockup bypassed, on that crossing alone.
