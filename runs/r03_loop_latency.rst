Run r03: strip loop latency of every strip shape
================================================

The loop was measured in a one-lane simulation against the reference model (design review DR11). The strip period was narrowed for each block size and split until the results stopped being bit-exact, and the shortest period that passed is the loop. It always equalled the cycle of the boundary line plus one. Cycle c0 is the strip's ``strip_go``.

This run was made before the predictor was pipelined, when its first beat came at c6. The pipelined predictor delivers its first beat at c4 and its last at c7, and ``strip_go`` now comes three cycles after the strip start instead of one, so every later step lands at the same cycle of the strip period as below or one earlier. All twelve testbench runs pass at the period of 44 on the current RTL.

.. list-table::
   :header-rows: 1

   * - Strip
     - Blocks
     - Prediction beats
     - Last level
     - Last inverse
     - Boundary
     - Done
     - Loop
   * - 4x4
     - 4x8 H, 8x4 V
     - c6 to c6
     - c14
     - c21
     - c22
     - c26
     - 23
   * - 2x8
     - 4x8 V, 8x8 V
     - c6 to c6
     - c16
     - c25
     - c26
     - c30
     - 27
   * - 8x2
     - 8x4 H, 8x8 H
     - c6 to c6
     - c16
     - c24
     - c25
     - c29
     - 26
   * - 8x4
     - 8x16 H
     - c6 to c7
     - c19
     - c29
     - c30
     - c34
     - 31
   * - 2x16
     - 8x16 V
     - c6 to c7
     - c19
     - c29
     - c30
     - c34
     - 31
   * - 16x2
     - 16x8 H
     - c6 to c7
     - c18
     - c28
     - c29
     - c33
     - 30
   * - 4x8
     - 16x8 V
     - c6 to c7
     - c19
     - c29
     - c30
     - c34
     - 31
   * - 16x4
     - 16x16 H
     - c6 to c9
     - c23
     - c37
     - c38
     - c42
     - 39
   * - 4x16
     - 16x16 V
     - c6 to c9
     - c25
     - c37
     - c38
     - c42
     - 39

The worst strips close in 39 cycles, the plan's figure, against the 44 allowed. The cost unit's done flag comes at c42, one cycle inside the period. Not measured again after the predictor change: the exact loop of each shape.

The residual register (commit 7234127 and its parents on the transform path) moved every step after prediction one cycle later. Measured again for the worst strips (16x4 and 4x16) in a simulation with a probe bound into the lane, counting from ``strip_go``: the last inverse beat went from c36 to c37, the boundary line from c37 to c38 and the cost unit's done flag from c41 to c42, so the loop is 40 cycles in the plan's count and the period of 44 holds. All twelve testbench runs pass at that period, and the workload's ``block_cycles`` went from 1469 to 1476. The other shapes were not measured again.
