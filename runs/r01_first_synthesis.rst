R01: first synthesis of the full design
=======================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with
RVT and LVT cells, scan-ready flip-flops, the instantiated clock gates kept
and registers kept by name, against the flow constraints at 1,111 ps. RTL at
commit c481c1d.

``BITMAP_W`` is the sizing parameter, with 64 to 128 accepted. At 128, the
top of the range, the design gave 47,102 cells (12,752 flip-flops, 10,311 um2
including 3,230 um2 of macros), 6% below the 50,000 estimate. A smaller width
would move the count further from the estimate, so the width stays at 128.
Nothing was padded.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - task pipelines (two)
     - 18,584
     - 3,908
   * - status sequencer
     - 6,413
     - 3,070
   * - R2T queue
     - 6,484
     - 2,713
   * - transmit arbiter
     - 2,820
     - 1,329
   * - session registers
     - 2,324
     - 542
   * - segmenter
     - 955
     - 259
   * - skid buffers (two)
     - 1,317
     - 518
   * - memory wrappers (eleven, with macros)
     - about 2,600
     - 33
   * - logic merged across unit borders
     - 4,319
     - 14

The queue flip-flops behind the credit loop (R2T, SNACK and completion queues
of both pipelines) are about a third of all flip-flops.

Synthesis's layout estimate missed the core clock by 35 ps, all inside the
task pipelines: the E1 last-PDU arithmetic (``e1_ev`` to ``e2_read_datain``)
and the fan-out of the forwarding select into the 128-bit merge
(``fwd1`` to ``e3_bm``). Allowing SLVT cells improved the miss only to 32 ps
(5.8% SLVT), and high effort gave nothing more, so the fix belongs in the
task pipeline's RTL, not in the cell mix.
