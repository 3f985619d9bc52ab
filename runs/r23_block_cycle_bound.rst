Run r23: the block bound for every block
========================================

The requirement bounds every block of eight candidates at ``ceil(8 / LANES) * 176 + 48`` cycles, 752 at two lanes. The workload's largest interval between results had reached 751 cycles over seeds 1 to 24 (r16), so a sample of seeds could not show that no input goes further. The schedule was worked through from the block controller, lane control, job queue and result packer, and the plan now derives the worst case (*Cacoxenite-ISP specification*, Worst case). The testbench checks every block of every run against the bound, and the workload was run over 100 seeds. Everything ran on the RTL of cb6d86d, which is unchanged since the two-lane freeze.

The derivation finds one arrival pattern that misses the bound by up to two cycles, three with a commit. No testbench run reaches it, and directed cases confirm it. The RTL was not changed.

The check
---------

The testbench counts a block from the latest of three port cycles (the header before it, its second descriptor beat, and the cycle after its region's last sample beat) to the cycle in which its header is taken. A block in whose span a result beat waited on ``res_ready``, or a core reset came, is not counted. The bound is computed from ``LANES`` (``BLOCK_BOUND`` in ``tb/isp_tb.sv``), and a later header fails the run with ``$error``. Every run ends with a line such as this one, from ``workload``:

.. code-block:: text

   INFO 18612.3 ns, cycle 25128: block bound 752: 30 results measured, largest 712 cycles from the header before and 747 from an idle start, 0 not measured

All twelve runs pass, in the simulator and in Verilator. They count 365 of their 644 results. The others lie in runs whose sink holds ``res_ready`` low at random or for long stretches, which are all but ``cost``, ``workload``, ``idle`` and ``apb``, or in spans with a core reset. ``make test-block-bound`` runs the workload with the bound cut by 41 cycles to 711, and passes when both kinds of start fail:

.. code-block:: text

   BENCH FAIL at 3255.4 ns, cycle 4395: job tag 0 (size 5, x0 0, y0 16, QpY 36, N 8, region 0): header taken 747 cycles after its region was loaded, later than the block bound of 711
   ERROR: tb/isp_tb.sv:469: block bound missed
   BENCH FAIL at 3782.8 ns, cycle 5107: job tag 1 (size 5, x0 16, y0 32, QpY 29, N 8, region 0): header taken 712 cycles after the header before, later than the block bound of 711

Seeds
-----

``make seed-sweep SEEDS=100 JOBS=1`` ran the workload at seeds 1 to 100, one simulation at a time, in 14 minutes 6 seconds. Each simulation compiles the design anew and uses about three and a half cores, so one at a time kept the sweep within four. Every run passed and counted all 30 of its results.

.. code-block:: text

   100 seeds, largest interval 751 cycles (seed 5), largest from an idle start 747 (seed 1), 0 failed or incomplete

.. list-table::
   :header-rows: 1

   * - Largest interval between results
     - Seeds
   * - 712
     - 14
   * - 715 to 743
     - 4
   * - 745 to 749
     - 39
   * - 750
     - 10
   * - 751
     - 33

The largest count from an idle start is the workload's first block, counted from its region's loading. It is 747 cycles in 53 seeds and less in the others.

The pattern that misses
-----------------------

A job staged by the cycle in which the last round of the block before is over has its band asked for by that cycle and its references right after. Its first strip then starts at most 45 cycles later, 40 cycles after the header before, which is the 751 of the seeds. A job staged in the three cycles after that, up to the hand-off of the result to the packer, has its band sent first as well, because the block controller sends the references first only once it is idle. Its first strip starts 45 cycles after it is staged, 41 to 43 cycles after the header, and the interval is 752 to 754 cycles.

This was shown with a copy of the testbench that adds one test, kept under ``build/block_bound/probe`` and not in the repository. Block A, eight alike 16x16 candidates, runs on an idle engine with its region loaded, and block B, the same kind of block, is sent so that its second descriptor beat is taken a set number of cycles before A's header. The sink is ready throughout. In the region cases B is queued early and its region is loaded last. In the commit case a commit request reaches the core in the cycle in which B's first strip would start.

.. list-table::
   :header-rows: 1

   * - B arrives before A's header
     - A to B (cycles)
   * - Second descriptor beat, 3 cycles before (B staged after the hand-off, references first)
     - 744
   * - Second descriptor beat, 4 cycles before
     - 754
   * - Second descriptor beat, 5 cycles before
     - 753
   * - Second descriptor beat, 6 cycles before
     - 752
   * - Second descriptor beat, 7 cycles before (B staged in the cycle that A's last round is over)
     - 751
   * - Second descriptor beat, 50 cycles before
     - 712
   * - Last sample beat of B's region, 5, 6 or 7 cycles before
     - 754, 753, 752
   * - Second descriptor beat, 7 cycles before, with the commit
     - 752
   * - Second descriptor beat, 4 cycles before, with the commit
     - 755

The check fails these cases, for example:

.. code-block:: text

   BENCH FAIL at 3890.2 ns, cycle 5252: job tag 1 (size 5, x0 32, y0 32, QpY 30, N 8, region 0): header taken 754 cycles after the header before, later than the block bound of 752

The case is not added to the testbench, because a run that reaches it fails until the design changes.

The same copy, with a monitor of the block controller and the packer, gave the other cycle counts that the plan uses. At 100% ready the drain of a 16x16 result ends 66 cycles after its hand-off. At seed 5 the last round is over in the cycle of its last strip start, the next job's band is asked for in that cycle and the first strip starts 45 cycles later (751). At seed 7 the round is over one cycle after that start, and the first strip starts 44 cycles after the round (750). A band is asked for in strip cycle 3 and its done pulse comes in strip cycle 25. The idle case after an early last round (at most 750 cycles) and the early end of a round other than the last were derived from the RTL and not run as directed cases.

A change was tried on a copy of the RTL and not applied. With the references sent first also while the block before is in its last selection or is handing over its result (``job_refs_first`` in the block controller, in the final and result phases as well as when idle), the cases at 4, 5 and 6 cycles gave 743, 742 and 741 cycles and the case at 7 cycles stayed at 751. The runs ``apb`` (cold block 747), ``workload`` at seed 5 (751), ``malformed``, ``partial`` and ``cost`` passed on it, and so did the strip buffer check on the cases at 4 and 5 cycles. The other runs, the strip buffer check over all runs, mutants, coverage and synthesis were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r23
   * - block_cycles (run ``workload``, seed 1), bound 752
     - 712
     - 712
   * - cold_block_cycles (run ``apb``)
     - 747
     - 747
   * - Largest interval over workload seeds
     - 751 (seeds 1 to 24)
     - 751 (seeds 1 to 100, first at seed 5)
   * - Blocks held to the bound
     - the ``apb`` run's cold block
     - every block of every run (365 of 644 results counted in the twelve runs, 3,000 in the sweep)
   * - Worst case between results
     - not derived
     - 754, 755 with a commit (a job staged after the last round before it is over); 751, 752 with a commit after the fix below

Run times and what was not run
------------------------------

The twelve runs took 1 to 1.6 minutes one after another in the simulator, and ``make test-block-bound`` took 6 to 13 seconds. The Verilator build of the testbench, built by hand with Verilator options like those of the sign-off command, took 14 to 19 minutes at four jobs beside other work, and its twelve runs took 41 to 51 seconds on a busy machine (load average 9 to 19). Run alternately with the testbench binary of r22, they took 41.7 seconds against 39.5 seconds, and r22's sign-off run had taken 30.3 seconds. Whether the runs stay within the sign-off command's 40 seconds was not measured by the command. With the bound cut to 711, the Verilator run stops at the first miss:

.. code-block:: text

   [3255.0 ns] %Error: isp_tb.sv:469: Assertion failed in isp_tb.check_block_bound: block bound missed
   %Error: tb/isp_tb.sv:469: Verilog $stop

The sign-off command was not run on this testbench, so its bench, mutant and coverage checks on it are open. The check may now catch mutants that only cost cycles, which r05 saw survive, but this was not measured. ``make band-check``, gate-level simulation and the four-state check were not run.

The fix
-------

The miss is fixed in the RTL for this reason (commit 21a0476). The block controller now sends the staged job's references ahead of its band from the cycle in which the last round of the block before is over, not only once it is idle. The first strip needs the references from its second cycle and the band only from its seventh, so it starts 34 cycles after the job is staged. The plan's worst case is amended to match (*Cacoxenite-ISP specification*, Worst case).

Run ``apb`` now ends with 26 late jobs: a second long block whose descriptor goes out at each of the 15 cycles before the first block's header would come, then 11 with a commit written 0 to 40 cycles after that descriptor. The bound check holds each of them. On the frozen RTL the run fails; on the fixed RTL it passes (the simulator, this session):

.. code-block:: text

   frozen RTL:  header taken 754 cycles after the header before, later than the block bound of 752
                block bound 752: 63 results measured, largest 754 cycles from the header before and 747 from an idle start
                BENCH FAIL: 13 errors
   fixed RTL:   block bound 752: 63 results measured, largest 751 cycles from the header before and 747 from an idle start
                BENCH PASS

The region variant of the table above (a queued job whose region is loaded last) was run only in the probe copy of the testbench, not in the committed runs.

On the fixed RTL the sign-off command's function checks passed (``make function``, this session): bench 16 of 16 with all twelve runs, coverage 3 of 3, mutants 2 of 2 with the survivors 92, 98 and 105 of r13 and r20, and the figures ``bench_block_cycles`` 712 and ``bench_cold_block_cycles`` 747. The runs took 54 seconds in all in the command's Verilator build, above its 40-second mark, since run ``apb`` now holds about 45,000 more cycles.

``make seed-sweep SEEDS=100 JOBS=2`` on the fixed RTL (this session, beside other work) gave the same figures as on the frozen RTL, since the workload never stages a job in that window:

.. code-block:: text

   100 seeds, largest interval 751 cycles (seed 5), largest from an idle start 747 (seed 1), 0 failed or incomplete
