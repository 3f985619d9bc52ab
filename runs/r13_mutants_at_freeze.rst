Run r13: mutant survivors at RTL freeze
=======================================

The sign-off mutant check passes within its bars on commit 3be6503, with five survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1318 s
     all      93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
     control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Four of the survivors are the ones of run r05 (Mutant survivors), under new numbers. The fifth, mutant 12, is new. It was applied by hand to a copy of the RTL, and the twelve testbench runs were made on it in Verilator with the sign-off command's own build and run options. All twelve pass, as they do on the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
     - Evidence
   * - 12
     - ``isp_xform_path``: write enable of ``inverse_q`` lane 15 inverted on the 8-point branch, so that the lane loads engine output 4 on every long load of a 16-wide strip and on the even rows of other strips, instead of output 0 on second halves and output 4 on odd rows
     - Equivalent in use. The lane is read only in strips 4 or 2 samples wide, and there every beat is loaded from the short engine in the cycle before it leaves. The one exception is a stale beat of an exited candidate, whose squared error the cost unit clears.
     - Formal, bounded: the transform path's inverse residual under ``inverse_valid`` is equal for 80 cycles while the shape holds for 32 cycles after each strip start, and differs at cycle 26 when the shape may change 20 cycles after a start. Simulation of all twelve runs, compared beat by beat: see below.
   * - 33
     - ``isp_xform_ctrl``: ``sixteen_tall`` inverted as the select of ``inverse_v_need``
     - Equivalent, as r05 found for its mutant 32
     - r05
   * - 92
     - ``isp_xform_ctrl``: ``coefficient_load_high`` inverted as the load condition of ``coefficient_beat``
     - Equivalent in use
     - r05
   * - 99
     - ``isp_sample_store``: bank 0 ``macro_enable`` stuck at 1
     - Power only
     - r05
   * - 100
     - ``isp_xform_path``: ``inverse_load_part`` stuck at 0
     - Equivalent in use
     - r05

Mutant 12
---------

The mutation sits in lane 15 of the inverse residual register, which takes engine output 0 on the second half of a 16-point row and output 4 on the odd row of an 8-point pair. In the mutant it takes output 4 on every long load of a 16-wide strip and on the even rows of narrower ones. The lane is read from the register only when the strip is 4 or 2 samples wide, because in 8- and 16-wide strips lane 15 comes straight from the engine's result register. Narrow strips never use the long engine for the inverse rows, and the short engine loads all 16 lanes in the cycle before each beat leaves. So with a steady strip shape the mutant cannot be seen.

The shape changes under a running strip in one case only. When the last candidate of a block exits in its last strip and the next job's samples are already gathered, the next block's first candidate starts before the exited strip's inverse rows are out. The original and the mutant were compared beat by beat over all twelve runs (every inverse residual beat with lane 15, every squared-error beat, every candidate start and cost clear). The runs differ in exactly one beat, in the partial run. There a 16x16 candidate with 16x4 strips exits, and the next block (16x8, vertical split, 4x8 strips) starts its candidate 38 cycles after the exited strip's start. Two long loads of the old strip land after the shape flags have switched, and one stale beat leaves three cycles after the candidate start:

.. code-block:: text

   cycle  event (original)                     mutant
   25480  candidate start
   25482  stale long load, part 1
   25483  stale beat 1, lane 15 = 0xffb4       lane 15 = 0xff91
   25486  cost clear, stale SSE beat 100107    SSE beat 105742

The stale squared error reaches the cost unit's increment register in the cycle of the clear and is dropped with it. Its reconstruction goes to the working lane store and its boundary samples to the reference buffer, where the next candidate rewrites both before it reads them. The stale beat can therefore change the ports only if its squared error arrives after the clear. It would then corrupt the next candidate's cost in the original design as well, so no test at the ports can tell the mutant from a design that keeps its rule that every late beat of an exited candidate is in before the clear (specification, Pipeline and timing).

The formal check compares lane 15 of the inverse residual of the original and the mutant behind one copy of the sequencer, with free engine results, free legal strip shapes, and residual beats in one burst per strip start, at least 44 cycles apart. With the shape held for 32 cycles after each strip start it found no difference in 80 cycles, and none in 100 cycles with 63. With the shape free to change 20 cycles after a start it gives a difference at cycle 26, on an 8x4 strip followed by a 2x8 one. These are bounded results, and the step from the transform path to the ports rests on the reasoning above.

No test was added. The testbench is unchanged, so the mutant check was not run again, and its figures stand as measured on 3be6503. Since then the block controller, job queue, selector and top have changed on main (5cc0111), while the transform path and its sequencer, where four of the five survivors sit, have not. Mutant numbers on 5cc0111 may differ.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All mutants caught
     - Control mutants caught
     - Proved equivalent by the check
     - Survivors
   * - r05
     - b943e60
     - 29 of 30
     - 17 of 20
     - 5
     - 4
   * - r13
     - 3be6503
     - 28 of 30 (93.3%, bar 85%)
     - 17 of 20 (85%, bar 70%)
     - 4
     - 5

Weaknesses and open points
--------------------------

The stale squared error of mutant 12's case reaches the cost unit in the very cycle of the clear, with no cycle to spare. The rule that every late beat of an exited candidate is in before the clear is argued in the specification for a round that starts on its period. A block that starts early after the last candidate of the block before exits in its last strip has no such argument, and its start depends on how fast the next job's samples are gathered.

That case was tried on a scratch copy of the testbench, in which the partial run follows each block whose last round exits with a one-candidate 4x8 or 8x4 block. The design fails it. One of the 53 results (tag 43, an 8x4 block) differs from the model in its cost (0x000e2a16 against 0x0000a9c2), its levels and its reconstruction, and the mutant gives the same errors. The RTL is frozen, so this was left to its owners with the scratch change above as the reproduction. It was not diagnosed further, and it was not added to the testbench, where it would fail on the design.

The unbounded proof of the transform path was not attempted, because induction needs a depth of more than a strip period. Mutant 12 is equivalent at the ports only while the design keeps the rule above, and that rests on reasoning and on the twelve runs, not on proof.

The case above, a block whose first strip starts before an exited strip has drained, turned out to be a fault of the design: a testbench variant with narrower blocks behind such an exit gave wrong results (r14). Since commit 3eba27c a block's first strip waits a full period, so the strip shape no longer changes under a running strip, and mutant 12 stays equivalent in use by the argument above without the exception.
