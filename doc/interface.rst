Lichen-DSEQ interface specification
====================================

Lichen-DSEQ is the initiator-side iSCSI data sequencer of one adapter port.
It keeps the state of up to 256 tasks, takes commands from the host queue and
R2T, Data-In and SCSI Response headers from the PDU parser, and produces
Data-Out descriptors and SNACK requests for the transmit engine and
completions for the host. This document gives everything that is visible at
the ports and registers. It is the reference for the testbench and for the
reference model.

Speed grades
------------

The block is sold in two speed grades, made from one layout. They behave the
same at every port, cycle for cycle; only the period of ``core_clk`` differs.

.. list-table:: Speed grades
   :header-rows: 1

   * - 
     - 900 MHz grade
     - 1.0 GHz grade
   * - ``core_clk`` period in ``func``, ``mbist`` and ``tap``
     - 1.111 ns
     - 1.0 ns
   * - MBIST run, at the grade's ``core_clk``
     - at most 2,566 core cycles, 2.85 us
     - at most 2,566 core cycles, 2.57 us
   * - ``tck`` period (section Test access port)
     - 40 ns
     - 40 ns
   * - ``ring_clk``; scan shift and capture
     - 5 ns; 10 ns
     - 5 ns; 10 ns
   * - port budgets of the neighbouring blocks
     - as in the design plan, section Budgets
     - the same values in ns
   * - macro load for power and IR, each 128x64 or 256x64 macro, each 64x64 macro
     - 3 mW, 2 mW (27 mW for all 11)
     - 3.34 mW, 2.23 mW (30.1 mW for all 11)
   * - power at TT, sustained workload and all-macro MBIST run (run R13)
     - 40.6 mW, 34.1 mW
     - 45.2 mW, 37.9 mW

The power of each grade comes from its own sign-off runs of the sustained
workload and of the MBIST run at the grade's ``core_clk`` (see the
integration notes, section Power).

Ports
-----

All streams use a valid/ready handshake on ``core_clk``. A word transfers on a
rising edge at which both valid and ready are high. A sender holds valid and
the data stable until the transfer. Every ready and valid output of the block
is driven by a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 900 MHz or 1.0 GHz by speed grade
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, asynchronous at the pin
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - core_clk
     - new commands from the host queue
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - in, out, in
     - 1, 1, 128
     - core_clk
     - R2T, Data-In and SCSI Response headers from the PDU parser
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - out, in, out
     - 1, 1, 128
     - core_clk
     - Data-Out descriptors and SNACK requests to the transmit engine
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - core_clk
     - completions to the host
   * - ``ring_clk``
     - in
     - 1
     - 
     - register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring_clk
     - ring packets from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring_clk
     - ring packets to the next node
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - tck
     - IEEE 1149.1 test access port; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - 
     - scan test mode and shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 
     - scan chain inputs and outputs

Parameters are a few session lengths kept in registers, which the ring writes.
``BITMAP_W`` is the number of PDUs covered by one bitmap, and is 128 in this
implementation.

Commands
--------

.. list-table:: ``cmd_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``tag``, the Initiator Task Tag bits 7:0
   * - 31:8
     - ``itt_high``, the Initiator Task Tag bits 31:8, chosen by the host
   * - 34:32
     - ``op``: 0 no data, 1 read, 2 write, 3 bidirectional, 4 abort, 5 to 7 reserved
   * - 37:35
     - ``session``, 0 to 7
   * - 63:38
     - reserved, must be 0
   * - 87:64
     - ``edtl``, the expected data transfer length in bytes
   * - 127:88
     - reserved, must be 0

The host gives each new task a tag that has no outstanding completion, and
should give it a new ``itt_high`` (a counter is usual). Headers are matched to
the task by all 32 bits of the Initiator Task Tag, so headers of an earlier
task on the same tag are dropped.

Every command except an abort produces exactly one completion, in the order in
which the commands were accepted. Each such command takes the next sequence
number, and its completion carries it. An abort takes no sequence number.
After a core reset the first command takes sequence number 0.

.. list-table:: Command outcome
   :header-rows: 1

   * - Condition, checked in this order
     - Outcome
   * - ``op`` is 4 (abort) and the tag is active with the same ``itt_high``
     - the task ends at once with completion code ABORTED; the abort itself has no completion
   * - ``op`` is 4 and the tag is idle, or active with another ``itt_high``
     - dropped, counted in ``abort_miss``
   * - a reserved field is not 0, ``op`` is 3, 5, 6 or 7, or the session is not enabled
     - completed at once with code REFUSED
   * - the tag is already active
     - completed at once with code REFUSED; the active task is unchanged
   * - ``op`` is 1 or 2 and the pipeline has no free bitmap slot
     - completed at once with code BUSY
   * - otherwise
     - the task becomes active

A read or write task takes one of the 64 bitmap slots of its pipeline and
returns it when it ends. A no-data task takes none. The distributor judges
whether a slot is free when it admits the command. A read or write command
whose reserved fields are 0 takes a free slot when it is admitted. If it is
then refused because its tag is active or its session is not enabled, the slot
comes back 6 cycles later. A slot also comes back 6 cycles after the event that
ends its task is admitted, so a command admitted within those cycles while all
64 slots are in use is completed BUSY.

At most 256 completions are outstanding, counted from the admission of a
command to the transfer of its completion on ``cpl_data``. A command other
than an abort that finds 256 outstanding waits, and it can be admitted from the
second rising edge after the next completion transfer. The peer rules never
lead to this wait, because a new task's tag has no outstanding completion.
While such a command waits, headers of its pipeline that were taken after it
can be admitted ahead of it.

Headers
-------

.. list-table:: ``hdr_data``, common fields
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - ``type``: 0 R2T, 1 Data-In, 2 SCSI Response, 3 reserved
   * - 2
     - ``recovery``: 1 on a recovery R2T, 0 on every other header
   * - 3
     - reserved, must be 0
   * - 35:4
     - ``itt``, the Initiator Task Tag; bits 11:4 are the tag

.. list-table:: ``hdr_data``, fields by type
   :header-rows: 1

   * - Bits
     - R2T
     - Data-In
     - SCSI Response
   * - 67:36
     - ``ttt``, Target Transfer Tag
     - ``datasn``, bits 67:52 must be 0
     - ``exp_datasn``, bits 67:52 must be 0
   * - 91:68
     - ``offset``, buffer offset
     - ``offset``, buffer offset
     - bits 75:68 ``status``, bits 83:76 ``response``, bits 91:84 reserved
   * - 115:92
     - ``length``, desired data transfer length
     - ``length``, data segment length
     - reserved
   * - 127:116
     - reserved
     - reserved
     - reserved

Reserved bits must be 0. The block works with ErrorRecoveryLevel 1 or more,
InitialR2T=Yes, ImmediateData=No, MaxOutstandingR2T=1, DataPDUInOrder=Yes and
DataSequenceInOrder=Yes. A Data-In never carries status (no S bit); the target
sends a SCSI Response for every task. A task's transfers are at most
16,777,215 bytes, and DataSN and ExpDataSN stay below 65,536.

Each header is checked in the order below. The first failing check decides.
A dropped header changes no state and is counted in the named counter of the
task's pipeline.

.. list-table:: Header checks
   :header-rows: 1

   * - Check
     - Outcome on failure
   * - ``type`` is 0, 1 or 2 and every reserved bit is 0, counting bit 2 and bits 67:52 of a Data-In or SCSI Response as reserved
     - dropped, ``hdr_bad``
   * - the tag is active
     - dropped, ``hdr_idle``
   * - ``itt`` bits 35:12 equal the task's ``itt_high``
     - dropped, ``hdr_stale``
   * - R2T and Data-In match the task's direction (R2T for a write, Data-In for a read)
     - the task ends with completion code PROTOCOL
   * - the ranges below
     - dropped, ``hdr_range``

Here ``T`` is the target's MaxRecvDataSegmentLength and ``I`` the initiator's,
both powers of two, from the session registers.

R2T
~~~

A new R2T (``recovery`` 0) is in range when ``length`` is at least 1,
``offset + length`` is at most ``edtl``, ``length`` is at most the session's
MaxBurstLength, and the burst has at most ``BITMAP_W`` PDUs, that is
``ceil(length / T) <= BITMAP_W``. It opens the task's burst, whose offset and
length are stored. A new R2T replaces an open burst,
because with MaxOutstandingR2T=1 the target sends it only after the previous
burst is done. The burst is handed to the segmenter.

A recovery R2T (``recovery`` 1) is in range when the task has an open burst,
``length`` is at least 1, ``offset - burst offset`` is a multiple of ``T``,
and ``offset`` to ``offset + length`` lies inside the burst. The same PDU can
be requested again as often as the target asks. The range is handed to the
segmenter as it stands, and its ``ttt`` is the one that the descriptors carry.
Ranges that are still queued are not trimmed. For example, an R2T asks for
PDUs 0 to 7, the descriptors of PDUs 0 to 3 have left, those of 4 to 7 wait
behind a low ``desc_ready``, and a recovery R2T asks for PDUs 2 to 6. The
descriptors of PDUs 4 to 7 leave with the first R2T's ``ttt``, then those of
PDUs 2 to 6 with the recovery R2T's ``ttt`` and ``recovery`` set, so PDUs 4
to 6 are sent twice and the target drops the repeats (see the peer rules).
Write tasks keep no per-PDU state, and their bitmap slot stays cleared.

The segmenter cuts each range handed to it into Data-Out descriptors of at most
``T`` bytes, in ascending offset, one a cycle. The first descriptor's DataSN is
``(offset - burst offset) / T``, and each next one adds 1, so that DataSN
counts PDUs from the start of the burst.

Data-In
~~~~~~~

A Data-In is in range when ``length`` is from 1 to ``I``, ``offset`` equals
``datasn * I``, and ``offset + length`` is at most ``edtl``.

Reads keep a window of ``BITMAP_W`` DataSNs that starts at ``base``, the lowest
DataSN not yet received. Bit ``datasn mod BITMAP_W`` stands for ``datasn``.
``next`` is one above the highest DataSN received. Both start at 0.

.. list-table:: Data-In in range
   :header-rows: 1

   * - Case
     - Outcome
   * - ``datasn < base``, or bit ``datasn mod BITMAP_W`` is set
     - dropped, ``dup``
   * - ``datasn >= base + BITMAP_W``
     - dropped, ``window``
   * - ``datasn > next``
     - bit set; one SNACK for DataSNs ``next`` to ``datasn - 1``; ``next`` becomes ``datasn + 1``
   * - otherwise
     - bit set; ``next`` becomes the larger of ``next`` and ``datasn + 1``

The bit test comes first, so a Data-In beyond the window whose bit position
holds a received PDU of the window is counted as ``dup``. Both are dropped.

After the bit is set, ``base`` moves up to the lowest DataSN whose bit is clear,
and the bits that it passes are cleared, in the same cycle. The next event of
the same task sees the new ``base``, even in the very next cycle. If a SCSI
Response is held and ``base`` reaches its ``exp_datasn``, the task ends with
the held status.

SCSI Response
~~~~~~~~~~~~~

.. list-table:: SCSI Response, by task direction
   :header-rows: 1

   * - Task
     - Outcome
   * - no data or write
     - the task ends with code GOOD and the Response's ``status`` and ``response``
   * - read, ``exp_datasn <= base``
     - the task ends with code GOOD and the Response's ``status`` and ``response``
   * - read, ``exp_datasn > base``
     - one SNACK for DataSNs ``base`` to ``exp_datasn - 1``; the status is held; ``next`` becomes the larger of ``next`` and ``exp_datasn``
   * - read, a Response already held
     - dropped, ``dup``

A SNACK asks for every missing DataSN below ``exp_datasn``, including those that
were received since, so the target resends some PDUs twice, and the repeats
are dropped as duplicates.

A task ends by its SCSI Response, by an abort, or by a PROTOCOL error. At its
end the tag becomes idle, its bitmap slot is freed, its completion is posted in
its turn, and every R2T range and SNACK of the tag still queued inside the
block is discarded, however long the transmit stream has been stalled. The end
takes effect at the fifth rising edge after the event that ends the task is
admitted. Descriptors and SNACKs already on ``desc_data`` at that edge are
sent. With no back-pressure and no other event ahead of it, the event is
admitted at the first edge after its transfer. A word of the task can
then still be offered on ``desc_data`` for the first time up to 6 cycles after
the transfer of the event that ends it, and none later.

Peer rules
~~~~~~~~~~

The outcomes above hold when the host and the target keep to these rules,
which the protocol model assumes.

- The host sends a command's PDU to the target only after ``cmd_ready`` has
  taken the command, so that no R2T or Data-In reaches an idle tag.
- The target serves SNACKs also after its SCSI Response, resends in ascending
  DataSN order, and asks only for DataSNs that it has sent.
- A SNACK sent on a Response can reach DataSNs at or above ``base + BITMAP_W``.
  These are accepted as the resent PDUs arrive in order and move ``base`` up.
  A resent PDU that is lost again leaves the task waiting for an abort.
- A new R2T does not discard queued ranges of the task's earlier burst, so
  after a recovery R2T that the target sent on a timeout, the target can get
  one Data-Out twice, also after its Response. The target drops the second.
- A recovery R2T does not trim ranges of its burst that are still queued, so
  the target can get a Data-Out twice when it asks again for a PDU whose first
  descriptor has not yet left. The target drops the second.
- A descriptor already on ``desc_data`` when its task ends is still sent, and
  if ``desc_ready`` stays low it can follow the task's completion. It carries
  the old full Initiator Task Tag, so the target drops it.

Descriptors
-----------

.. list-table:: ``desc_data``
   :header-rows: 1

   * - Bits
     - Data-Out (``kind`` 0)
     - SNACK (``kind`` 1)
   * - 0
     - ``kind``
     - ``kind``
   * - 1
     - ``final``: last descriptor of the range
     - 0
   * - 2
     - ``recovery``: the range came from a recovery R2T
     - 0
   * - 34:3
     - ``itt``
     - ``itt``
   * - 66:35
     - ``ttt``
     - 0
   * - 82:67
     - ``datasn``
     - ``beg_run``
   * - 106:83
     - ``offset``
     - bits 98:83 ``run_length``, bits 106:99 0
   * - 127:107
     - ``length``
     - 0

SNACKs and Data-Out descriptors share the stream, and descriptors of one
range are never reordered. A SNACK goes ahead of a waiting descriptor, but
once a SNACK has left while a descriptor waited, that descriptor leaves next.
When both pipelines have a SNACK waiting, they take turns. The order between a
task's SNACK and another task's descriptors is otherwise free.

With ``desc_ready`` high in every cycle, these turns bound each wait:

- At most one SNACK leaves between two descriptors of one range, so a range of
  ``n`` PDUs leaves within ``2n - 1`` cycles of its first descriptor, however
  many SNACKs the pipelines offer.
- A SNACK at the head of its pipeline's queue waits behind at most three other
  words (two descriptors and one SNACK of the other pipeline). A header whose
  pipeline has no earlier SNACK queued yields its SNACK at most 13 cycles
  after its transfer, the 10 cycles of the uncontended path and these three,
  even while the other pipeline offers a SNACK in every cycle.

Completions
-----------

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``tag``
   * - 31:8
     - ``itt_high``
   * - 34:32
     - ``code``: 0 GOOD, 1 BUSY, 2 ABORTED, 3 REFUSED, 4 PROTOCOL
   * - 42:35
     - ``status``, SCSI status of the Response (0 unless GOOD)
   * - 50:43
     - ``response``, iSCSI response of the Response (0 unless GOOD)
   * - 62:51
     - ``seq``, the command's sequence number modulo 4096
   * - 63
     - ``read``: 1 when the command's ``op`` was 1 (read), whatever the code

Completions are posted in sequence order, one per cycle at most. A completion
for the head of the order, or one of the next eight, is posted from flip-flops;
one further ahead is written to the completion ring and read back when its turn
comes. While the head's completion waits in the ring, ring reads go first and
new completions further ahead wait in their queues.

Throughput and latency
----------------------

Events of one pipeline are admitted in the order in which the ports took
them, and of a command and a header taken at one edge the header goes first.
This holds in every condition except the wait for completion room under
Commands, which the peer rules never lead to. With ``desc_ready`` and ``cpl_ready`` high and the ring
idle:

- Each pipeline accepts one event a cycle. Events go to pipeline ``tag[0]``, so
  a command and a header of opposite tag parity are accepted in one cycle. Two
  events for one pipeline take two cycles, and neither stream can hold the
  other off.
- The segmenter sends one Data-Out descriptor a cycle while R2T ranges are
  queued.
- A header yields its descriptor or SNACK on ``desc_data`` at most 10 cycles
  after its transfer, with no other traffic.

An event is admitted only when its pipeline has room in its R2T, SNACK and
completion queues. While ``desc_ready`` or ``cpl_ready`` is low, or while the
completion ring drains, any event, aborts included, can therefore wait inside
the block for any number of cycles. Its outcome, and its effect on STATUS and
the counters, follow its admission and not its transfer. The command and
header inputs each hold two words, shared by both pipelines, and a word that
waits holds back the words behind it on its input.

Register ring
-------------

The ring carries 48-bit packets, one per ``ring_clk`` cycle at most, with no
back pressure. The node registers each packet and passes it on one cycle later,
unless it answers it.

.. list-table:: Ring packet
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - ``op``: 0 enumerate, 1 read, 2 write, 3 answer
   * - 45
     - ``error``
   * - 44:40
     - ``node``
   * - 39:32
     - ``address``, a 32-bit word address
   * - 31:0
     - ``data``

An enumerate packet sets the node's ID to its ``node`` field and leaves with
``node`` plus 1, modulo 32. Until the first enumerate after a ring reset the
node answers nothing. A read or write whose ``node`` equals the node's ID is
taken off the ring, and an answer (``op`` 3, the request's node and address,
``data`` the read value or the written value) leaves in its place. The answer
carries the request's node also when an enumerate passes while the access is in
flight. The ``error`` bit of a read or write request is ignored. The ``error``
bit is set on an answer to an unmapped address, to a write of a read-only
register, and to any access while the core is in reset or MBIST has been
started. An answer with the error bit set carries ``data`` 0 for a read and the
written value for a write. STATUS bits 0 and 1 therefore read 1 and 0 in every
answer without error. No register keeps the value of a write that is answered
with an error. Other packets pass unchanged.

Only one access is in flight on the whole ring: the master waits for each
answer before it sends the next read or write. An answer waits while a packet
passes through the node, and leaves in the next free cycle. A core register
access takes up to 16 ring cycles.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x4C445351
   * - 0x01
     - ``STATUS``
     - R
     - core state, active tasks and revision, in the STATUS table below
   * - 0x10 + 2s
     - ``SESSION_s_LEN``
     - RW
     - bits 4:0 log2 of ``T`` (9 to 20), bits 12:8 log2 of ``I`` (9 to 20), bit 31 enable, other bits read 0
   * - 0x11 + 2s
     - ``SESSION_s_BURST``
     - RW
     - bits 19:0 MaxBurstLength in bytes, other bits read 0
   * - 0x20 + 8p + c
     - counter ``c`` of pipeline ``p``
     - RW
     - 16-bit saturating count; a write clears it

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - core out of reset
   * - 1
     - MBIST locked
   * - 16:8
     - active tasks of pipeline 0
   * - 25:17
     - active tasks of pipeline 1
   * - 31:28
     - ``REVISION``, the metal revision, 2 in releases 1.1 and later, and in the portrait derivative

The other bits of STATUS read 0. From metal revision 2 on, ``REVISION`` and
the version field of IDCODE carry the same metal revision, and both change only
by a metal-only ECO. The base layout, metal revision 1, predates the field. It
reads IDCODE 0x1D5E0001 and 0 in bits 31:28 of STATUS. The portrait derivative
of release 1.4 is built from revision 2's RTL, so it reads revision 2's
values, IDCODE 0x2D5E0001 and 2 in bits 31:28 of STATUS, like the landscape
layout's metal revision 2; its own metal changes would count on from there.

Counters, ``c`` from 0: ``hdr_bad``, ``hdr_idle``, ``hdr_stale``, ``hdr_range``,
``dup``, ``window``, ``abort_miss``, ``busy``. Session registers reset to 0
(disabled) with the core. A log2 value outside 9 to 20 is stored as written and
read back so, and the pipelines use 9 for anything below and 20 for anything
above.

A ring write to a session with active tasks is legal. Each event uses the
session values that its pipeline read a few cycles after admission, so events
admitted after the core register is written use the new values, those in flight
may use either, and which one is free. An R2T range carries its ``T`` with it to the
segmenter.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and has no
boundary-scan register, with one difference from the standard. Update-IR and
Update-DR take effect at the rising edge of ``tck`` that leaves the Update
state, where the standard updates at the falling edge of ``tck`` in that state.
This delays ``start`` by half a ``tck`` cycle and cannot be seen at ``tdo``.
Every register shifts least significant bit first, from ``tdi`` into its top
bit and out of bit 0 on ``tdo``. ``tdo`` changes on the falling edge of
``tck``. It carries bit 0 of the shifting register in Shift-IR and Shift-DR and
is driven to 0 in every other state, as it has no output enable.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0x1
     - IDCODE (after reset and in Test-Logic-Reset)
     - IDCODE, 32 bits
   * - 0x8
     - MBIST_CTRL
     - MBIST_CTRL, 1 bit
   * - 0x9
     - MBIST_STATUS
     - MBIST_STATUS, 28 bits
   * - 0x0, 0x2 to 0x7, 0xA to 0xF
     - BYPASS
     - BYPASS, 1 bit

Capture-IR loads 0b0001, so the first four bits out of Shift-IR are 1, 0, 0,
0.

.. list-table:: Data registers
   :header-rows: 1

   * - Register
     - Width
     - Capture-DR loads
     - Update-DR
   * - IDCODE
     - 32
     - 0x2D5E0001
     - no effect
   * - MBIST_CTRL
     - 1
     - bit 0 ``start``, its present value
     - ``start`` takes bit 0
   * - MBIST_STATUS
     - 28
     - the run's status, or all zeros until ``done`` has passed the TAP's synchronizer
     - no effect
   * - BYPASS
     - 1
     - 0
     - no effect

.. list-table:: IDCODE
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x2, the metal revision
   * - 27:12
     - part number
     - 0xD5E0
   * - 11:1
     - manufacturer
     - 0x000, a placeholder
   * - 0
     - fixed
     - 1

The IDCODE value is the default of the ``IDCODE`` parameter of the TAP. It is
built into the netlist, so another manufacturer code needs a rebuild of the
block or a metal-only ECO. Both layouts of release 1.4, the landscape ECO
layout and the portrait derivative, read 0x2D5E0001.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``done``, 1 once the run has finished
   * - 1
     - ``fail``, OR of bits 12:2
   * - 12:2
     - fail bit of each macro, in the order of the table below
   * - 27:13
     - ``cycles``, core cycles from the first March operation through the check of the last read, 2,561 for a complete run, saturating at 32,767

A macro has passed when ``done`` is 1 and its fail bit is 0. A complete run
with no fault reads 0x1402001 (``cycles`` 2,561, ``done`` 1).

.. list-table:: Memory order in MBIST_STATUS
   :header-rows: 1

   * - Bit
     - Memory
     - Instances
     - Macro
   * - 2, 3
     - pipeline 0 task state, low and high word
     - ``u_st0_lo``, ``u_st0_hi``
     - ``fakeregfile_128x64``
   * - 4, 5
     - pipeline 1 task state, low and high word
     - ``u_st1_lo``, ``u_st1_hi``
     - ``fakeregfile_128x64``
   * - 6, 7
     - pipeline 0 bitmap, bits 63:0 and 127:64
     - ``u_bm0_lo``, ``u_bm0_hi``
     - ``fakeregfile_64x64``
   * - 8, 9
     - pipeline 1 bitmap, bits 63:0 and 127:64
     - ``u_bm1_lo``, ``u_bm1_hi``
     - ``fakeregfile_64x64``
   * - 10, 11
     - pending R2T table, low and high word
     - ``u_rt_lo``, ``u_rt_hi``
     - ``fakeregfile_64x64``
   * - 12
     - completion ring
     - ``u_cring``
     - ``fakeram_256x64``

Memory BIST
~~~~~~~~~~~

MBIST runs March C- on all 11 macros at once, one operation a core cycle:
write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0 and write 1
down, read 1 and write 0 down, read 0 up. Words are all zeros or all ones.
The sequencer steps through 256 addresses, the depth of the completion ring.
A macro of 128 or 64 words takes no operation at addresses beyond its depth,
so it sees its own complete March C- within the same run. Every read is
compared over all 64 bits in the following cycle, and a wrong word sets the
macro's fail bit, which stays set until the next core reset.

The run takes 10 operations for each of the 256 addresses (1, 2, 2, 2, 2 and
1 for the six elements), 2,560 cycles, and one more cycle to check the last
read, so ``cycles`` reads 2,561. ``done`` rises one cycle later.

A run starts when the core sees ``start`` rise after its own reset. A
``start`` that is already 1 when the core reset ends is not taken as a rise.
From the start until the next core reset the block is locked:
``cmd_ready``, ``hdr_ready``, ``desc_valid`` and ``cpl_valid`` are low,
nothing is admitted, and ring accesses to core registers are answered with an
error, because the macros no longer hold task state. There is one run per
core reset. A second rise of ``start`` during or after a run has no effect,
and neither ``start`` falling nor a TAP reset stops a run. The fail bits are
set at least one core cycle before ``done``. The TAP passes ``done`` through
a synchronizer and shows the fail bits and ``cycles`` only once it sees
``done``, so a read that sees ``done`` also sees the final figures.

The sequence below gives ``tck`` edges at 25 MHz and ``core_clk`` edges at
900 MHz; at 1.0 GHz the counts of edges are the same. Core edges are counted from the first rising edge of ``core_clk``
that samples ``start`` high (edge 1), which comes within two core cycles of
the rise of ``start``.

#. Release the core reset and reset the TAP, with ``start`` at 0.
#. From Run-Test/Idle, load MBIST_CTRL (0x8) into the instruction register
   in 10 ``tck`` cycles: ``tms`` 1, 1, 0, 0, then four cycles of Shift-IR
   with ``tdi`` 0, 0, 0, 1 and ``tms`` 1 on the last, then ``tms`` 1, 0.
#. Scan a 1 into MBIST_CTRL in 6 ``tck`` cycles: ``tms`` 1, 0, 0, 1, 1, 0,
   with ``tdi`` 1 on the fourth. ``start`` rises at the sixth rising edge,
   which leaves Update-DR.
#. The core's two-flop synchronizer passes ``start`` at core edge 2. At edge
   3 the lock is set, the macros move to the BIST inputs and the run
   begins. Core registers answer ring accesses with an error from edge 3.
   The last transfer on a core stream can happen at edge 4, after which the
   four stream signals above are low. The ring node refuses accesses from
   the second or third ``ring_clk`` edge after the lock, through its own
   synchronizer.
#. The March takes the 2,560 cycles from edge 3 to edge 2,563. The last
   read is checked at edge 2,564, when ``cycles`` stops at 2,561, and
   ``done`` rises at edge 2,565. ``done`` therefore comes at most 2,566 core cycles
   (2.85 us at 900 MHz, 2.57 us at 1.0 GHz) after ``start`` rises.
#. The TAP's two-flop synchronizer on ``tck`` passes ``done`` within four
   ``tck`` cycles. A Capture-DR of MBIST_STATUS at least 76 rising ``tck``
   edges after the edge that set ``start`` therefore sees ``done``. For
   example, stay at least 64 cycles in Run-Test/Idle, then load
   MBIST_STATUS (0x9) in 10 cycles as in step 2, and scan it in 33 cycles:
   ``tms`` 1, 0, 0, 28 cycles of Shift-DR with ``tms`` 1 on the last, then
   1, 0. Capture-DR falls on the third of these edges and ``done`` is the
   first bit out. With other clock periods, wait 2,566 core cycles and 4
   ``tck`` cycles between the rise of ``start`` and Capture-DR.
#. If ``done`` reads 0, the word is all zeros. Scan MBIST_STATUS again
   without reloading the instruction.
#. Scan a 0 into MBIST_CTRL, then assert ``core_rst_n`` for its minimum
   length to leave MBIST. Counting the edges of ``core_clk`` from the first
   one that samples ``core_rst_n`` low, the lock, ``done``, the fail bits
   and ``cycles`` clear at edge 4, and the macros return to the core.
   MBIST_STATUS reads all zeros again once the TAP's synchronizer has passed
   the cleared ``done``.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, with the clock running
     - every task, queue, completion, counter, session register and MBIST run; the core side of ring accesses
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, with the clock running
     - the ring node, its ID and an access in progress
   * - ``trst_n``
     - 10 ns, with ``tck`` running or stopped
     - the TAP controller (Test-Logic-Reset), the instruction register (IDCODE) and ``start``

Each reset acts alone. ``core_rst_n`` reaches the core logic through a
two-flop synchronizer and a registered tree. Count the rising edges of
``core_clk`` from the first one at which ``core_rst_n`` is sampled low as
edge 1. Words transferred at edges 1 to 3 are lost with the reset. From edge
4 on, ``cmd_ready``, ``hdr_ready``, ``desc_valid`` and ``cpl_valid`` are low,
so no transfer happens on any core stream, until the reset ends. Count again
from the first edge at which ``core_rst_n`` is sampled high as edge 1. The
four signals stay low through edge 4, and ``cmd_ready`` and ``hdr_ready`` are
high at edge 5, where the first transfer can happen. A core
reset does not change the ring node or the TAP. A ring access in progress
during a core reset is answered with an error. The ring node learns that the
core is out of reset through a synchronizer, so an access that arrives in the
first 4 ``ring_clk`` cycles after the core reset ends may still be answered
with an error.

A ring reset alone loses the node's ID and any access in progress, and changes
nothing in the core. A write that had already been handed to the core is
either done in full or not done. ``ring_out_valid`` is driven low at the third
rising edge of ``ring_clk`` after ``ring_rst_n`` falls and stays low until the
reset ends. ``ring_rst_n`` passes a two-flop synchronizer. Counting the rising
edges of ``ring_clk`` from the first one at which ``ring_rst_n`` is sampled
high as edge 1, the node takes packets again from edge 3, and a packet that
arrives at edge 1 or 2 is lost.

``trst_n`` resets the TAP at once, also with ``tck`` stopped, and sets
``tdo`` to 0. Its release passes a two-flop synchronizer on ``tck``, so the
controller first follows ``tms`` on the third rising edge of ``tck`` after
``trst_n`` rises. Entering Test-Logic-Reset through ``tms`` also loads IDCODE
and clears ``start``. It does not stop an MBIST run that
has started. ``scan_mode`` high holds the TAP's reset inactive so that its
flip-flops shift.

While ``scan_mode`` is 1 the block is in test and none of the above applies.
