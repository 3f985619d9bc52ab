Run r05: mutant survivors
=========================

The sign-off mutant check passes within its bars on commit b943e60 (29 of 30 mutants caught over all modules, with 5 more proved equivalent by the check itself, and 17 of 20 in control logic), but four mutants survive. Each was applied by hand to a copy of the RTL and the twelve testbench runs were made on it in Verilator with the sign-off command's options: all twelve pass with every one of the four, as on the unmutated design. The survivors were then examined one by one.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Finding
     - Evidence
   * - 32
     - ``isp_xform_ctrl``: ``sixteen_tall`` inverted as the select of ``inverse_v_need``
     - Equivalent. The term matters only when the inverse vertical count reaches 8 or more, and the longest legal strip (4x16) has 8 items, where the count check already holds the issue.
     - Formal check of the original against the mutant controller with free strip starts, beats and reset over legal shapes, shape allowed to change every cycle: proved equal for all time. The same check fails on a deliberately wrong version at step 20.
   * - 92
     - ``isp_xform_ctrl``: ``coefficient_load_high`` inverted as the load condition of ``coefficient_beat``
     - Equivalent in use. Every strip with long columns issues the low and high halves of a forward vertical pass in back-to-back cycles, so the earlier cycle holds the same beat.
     - Formal: proved equal wherever the quantizer reads the beat, for any fixed legal shape. A shape change in mid-strip, which only the stale tail of an exited candidate can see, is covered by reasoning, not by proof.
   * - 99
     - ``isp_sample_store``: bank 0 ``macro_enable`` stuck at 1
     - Power only. The extra reads update bank 0's read register only in cycles where no slot uses it. In the idle run the root gate is closed and the store has no clock.
     - A check in the testbench would have to reach inside the design, which the sign-off design check refuses (``bench/inside``), and the path does not exist in the flat netlist.
   * - 100
     - ``isp_xform_path``: ``inverse_load_part`` stuck at 0
     - Equivalent in use. The lanes that stop loading are never read, and the extra write to the other lanes is overwritten by the next row's first half before it is used.
     - Bounded formal check with fixed legal shapes and strip starts at least 44 cycles apart: clean for 51 cycles, longer than one strip. The unbounded proof did not finish in 15 minutes and was stopped.

No test was added, because no test at the ports can tell these mutants from the design. Two findings are listed as weaknesses. Mutants 92 and 100 are equivalent only while the transform path issues its halves back to back, so a later change of its schedule can make them real. And the bench does not compare the workload's ``block_cycles`` with the throughput bound, so mutants that only cost cycles survive; with a draw of ``--seed 2`` the check passed with five survivors, two of them of that kind (``band_strip`` refetch and ``job_refs_requested`` in ``isp_block_ctrl``), one an equivalent digit recoding in the quantizer, and one an APB read-data register that is not cleared between transfers, which the interface specification now defines (read data and PSLVERR are 0 outside the access phase). These seed-2 survivors were not worked on.
