Run r16: the cold block at two lanes
====================================

With ``LANES = 2`` (commit ad5027a) a block of eight 16x16 candidates on an idle engine took 758 cycles from its second descriptor beat to its result header, six over its bound of ``4 * 176 + 48 = 752``. The testbench's ``apb`` run gave:

.. code-block:: text

   figures: ... bench_block_cycles=712 ... bench_cold_block_cycles=758

The first strip started in cycle 47. The store read the strip 0 band (16 reads) and then the references (21 reads) in cycles 4 to 40, and the strip waited for the done pulse of the references in cycle 45. At one lane the earlier attempt had taken single register stages out of this path and left the block six cycles over (design review R7), so the remaining stages were not the place to look.

The strip does not need everything at once, though. The predictor lays out its reference windows from strip cycle 2, but it reads the strip buffer only from strip cycle 7, one strip beat (two bus beats) a cycle. Commit 59dadce therefore asks for the staged job's references first on an idle engine, and starts the block's first strip 12 cycles after the store takes the strip 0 band request, with the references in (``FIRST_BAND_LEAD`` in the block controller). The store never stalls a request, so each band beat reaches the lanes at a fixed distance from that cycle. For a 16x16 block the last column beat pair is written in strip cycle 9 and read in strip cycle 10, which leaves no margin. Smaller bands are in two or more cycles early. The change adds six registers (a four-bit count and two flags).

The bench cannot be relied on to see a strip that starts too early. With the lead cut to 6 cycles, the ``apb`` run still passes bit-exact, because the strip buffer holds the samples of an earlier block at the same place in the image. An assertion now checks every strip buffer read against the last band request that the store took for its half (``tb/isp_band_check.sv``, bound into ``isp_top`` and run over all twelve testbench runs by ``make band-check``, commit fb50025). Over the twelve runs, 61 first strips start on the lead before their band is done, in blocks of every size but 8x4, whose band is in nine cycles before it is read. The check fails at a lead of 11:

.. code-block:: text

   FATAL: tb/isp_band_check.sv:47: BENCH FAIL at 10027.2 ns: lane 1 read half 1 band 1 bus beat 7 before it arrived

.. list-table::
   :header-rows: 1

   * - Figure
     - ad5027a (before)
     - 59dadce (after)
   * - cold_block_cycles (run ``apb``), bound 752
     - 758
     - 747
   * - block_cycles (run ``workload``), bound 752
     - 712
     - 712
   * - Largest interval, workload seeds 1 to 24
     - 751
     - 751
   * - Testbench, 12 runs (sign-off ``lock,design,bench``)
     - pass
     - pass, 16 of 16 items
   * - ``make band-check``
     - not run
     - pass (fails at a lead of 11)
   * - Synthesized cells, registers
     - 287,305, 44,247
     - 287,711, 44,253
   * - Clock miss by the synthesis estimate
     - 43 ps
     - 55 ps

The estimate's worst path is the same in both, from ``u_xform_path.u_ctrl.inverse_beat`` to ``u_recon.error_magnitude`` in lane 0, which the change does not touch. The 12 ps are taken to be synthesis landing differently on that cone (runs s03 and s04). On the changed paths a timing run on each netlist at the slow corner, with ideal clocks and no wires, gives the block controller's worst endpoint (``band_strip``) 118.6 ps of slack after and 126.3 ps before, and the sample store's 91.1 ps after and 85.5 ps before.

A further change was tried and not kept. After a last round that ends early, the next job's band went first and its references right after, and the references could also go first there. That took 4 of the 24 workload seeds from 750 or 751 cycles between results to 739 or 740. The largest interval stayed at 751, because it comes from a round that ends on the last cost beats of a strip, one cycle after the next strip has started. The next block's first strip then waits for the period after that start (r14), whatever order the gathers take. That worst case lies one cycle inside its bound and is unchanged by this run.

On the RTL of 59dadce the sign-off command's ``lock``, ``design``, ``bench`` and ``mutants`` checks pass, the mutants with 29 of 30 caught over all modules and 17 of 20 in control logic. None of the four survivors lies in the block controller. The coverage check passes too. It lists two new uncovered points in the block controller, the block's own reference request in the PREP phase (lines 504 and 662). The cold path used to ask for its references that way, and now asks for them as the staged job's in the cycle that loads it. The PREP request remains for a job that is loaded while its band request still waits for the store, which the runs do not reach. The four-state check (``make xcheck``) passes. Gate-level simulation, equivalence and the layout were not run on this RTL.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 1209 s
   figures: ... bench_block_cycles=712 ... bench_cold_block_cycles=747
