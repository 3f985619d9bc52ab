Run r01: first synthesis and the lane count
===========================================

The first synthesis of the complete RTL at two lanes (``make synth``, slow corner, three Vt flavours, register names kept) gave 245,751 cells with 34,277 registers. That is three times the requirement's estimate of 80,000 cells and more than twice the roughly 110,000 cells that the sign-off command fits on this machine at ASAP7.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Area incl. macros (um2)
     - Clock estimate
   * - 2
     - 245,751
     - 34,277
     - 47,006
     - missed by 1,537 ps
   * - 1
     - 134,841
     - 19,130
     - 27,846
     - missed by 640 ps

A hierarchical run showed where a lane's 110,000 to 127,000 cells go: the predictor about 35,000 (the plan allowed 8,000 for predictor and reference buffer), the long transform engine about 22,600 (plan 14,000), quantizer, dequantizer and reconstruction about 27,000 (plan 6,000), short engine and transposition array about 16,400 (plan 5,500). The plan's 43,000 cells a lane assumed far cheaper arithmetic than a 16-sample beat a cycle needs.

Decision: ``LANES`` is 1, the rule of design review DR10 for a design where two lanes do not fit. One lane still does not fit the capacity either, so the lane has to shrink before the full sign-off run. The block-cycle bound at one lane is ``8 * 176 + 48 = 1456`` cycles for eight 16x16 candidates, and the locked goal of 400 cycles, which is stated for four lanes, stays open.

Not run: the equivalence checker and any layout on these netlists.
