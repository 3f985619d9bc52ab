Run r14: a block started under the drain of an exited strip
===========================================================

A bounded formal check of a transform-path mutant (r13) showed that the strip shape could change while a strip's last inverse rows were still coming out. A variant of the testbench's ``partial`` run then failed on the frozen RTL of 54365a8: a 4x8 block queued behind a 16x16 block whose last round ended early got the wrong cost, levels and reconstruction.

.. code-block:: text

   BENCH FAIL at 21055.9 ns, cycle 28427: job tag 43 (size 1, x0 32, y0 12, QpY 36, N 1, region 1): header 000e2a162412602b, model 0000a9c22412602b
   BENCH FAIL at 21058.1 ns, cycle 28430: job tag 43 (...):          level beat 0 value 0 is 0000, model ffff

A probe of the block controller in a copy of that run gave the sequence below, counted in strip cycles of the last strip of block 42. Every lane exited on the last cost beat of strip 2, one cycle after strip 3 had started, so strip 3 still ran to its done flag in cycle 46. Block 43 was already queued and gathered, and its first strip started in cycle 33. Its strip shape was latched in cycle 35, under the old strip's last inverse rows, and the old strip's squared-error beats came in cycles 38, 40 and 42, the last one after the new candidate's cost clear in cycle 40.

A strip start within a block waits for the period timer, but a block's first strip did not. It now waits for the same timer, so every two strip starts are at least 44 cycles apart (commit 3eba27c, plan: block timing). The term is a compare that the other strip starts already use, and it adds no register.

The testbench's ``partial`` run now queues a block of every size (4x8, 8x4, 8x8, 8x16, 16x8, 16x16, with one and three candidates) behind a last round that exits on the last cost beat of strips 0 to 3 and early in strip 3, 35 pairs in all (commit 063c8e5).

.. list-table::
   :header-rows: 1

   * - RTL
     - ``partial`` run with the new case
     - Other eleven runs
     - block_cycles, cold_block_cycles
   * - 54365a8 (before)
     - fails: four follow-on blocks with wrong results, then no result for 30,000 cycles behind an exit in strip 0
     - pass
     - 1454, 1462
   * - eea1c03 (after)
     - passes, 119 results
     - pass
     - 1454, 1462

Blocks that follow a small block whose strips finish early now wait up to seven cycles longer for their first strip, because the rule holds whatever ended the round before. The throughput figures above do not change. The layout of the fixed RTL is run p16.
