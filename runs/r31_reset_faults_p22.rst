Run r31: reset faults at the commit handshake and the ports, layouts p21 and p22
==============================================================================

Three faults in the reset and crossing logic were mended in the RTL, and the block was laid out again from synthesis. Each fault has a directed case in the testbench that fails on the RTL before the mend and passes after it.

The faults and their mends
--------------------------

A core reset in the third phase of the commit handshake lost the commit. The APB side had already lowered its request and took the fall of the synchronized acknowledge as the end of the commit, so it could not tell an acknowledge cleared by the reset from one that fell normally. TABLE_VALID and TABLE_GEN then read 0, ``job_ready`` stayed low, and the documented poll of STATUS never ended. The APB side of ``isp_config_cdc`` is now a small state machine. Four ``pclk`` cycles after the acknowledge has fallen it reads the synchronized TABLE_VALID, and it raises the request once more if that is 0. An acknowledge that rises again in those four cycles, from a core that left its reset while it still saw the old request, sends it back to waiting for the fall, so the copy is made exactly once more.

The status synchronizer was reset by the APB reset, so the first STATUS read after ``presetn`` rose showed TABLE_VALID 0 and TABLE_GEN 0 for two cycles instead of the core's levels. The synchronizers of the other domain's levels (status, acknowledge and request) now have no reset.

The ports took a beat at the edge at which the logic behind them was reset. ``isp_clock_reset`` had one reset pipeline stage where the documents describe two, and the ready and valid registers were reset by the same stage as the rest. There are now two stages in each domain. ``smp_ready``, ``job_ready``, ``res_valid`` and ``apb_pready`` take the reset from the first, a cycle ahead of the logic behind them, and leave it with the second. The shortest reset pulse of 6 cycles still covers two synchronizer stages, two pipeline stages and two cycles of margin.

A core reset that acts within about three ``pclk`` cycles before COMMIT_PENDING falls has not passed the status synchronizer when the APB side reads TABLE_VALID, so it counts as a reset after the commit. STATUS then shows COMMIT_PENDING 0 and, up to three cycles later, TABLE_VALID 0. The interface states this, and the testbench allows for it.

Testbench
---------

Three checks were added to the testbench (``tb/isp_tb.sv``):

- The ``core_reset`` run ends with a core reset swept across a commit on an idle engine, from 0 to 140 ns after the CTRL write in steps of 1.5 ``clk`` cycles (127 offsets), with STATUS read back to back. Where a read after the reset still showed COMMIT_PENDING 1, the copy must be made again: TABLE_VALID 1, TABLE_GEN 1 and ``job_ready`` high once the poll has ended. Every poll must end with TABLE_VALID equal to TABLE_GEN, which catches a second copy. A reset is left out only when it acted more than three ``pclk`` cycles after the first read that showed the copy and no read more than three ``pclk`` cycles after it still showed the commit pending. That is the window described above.
- The ``apb_reset`` run reads STATUS in the first ``pclk`` cycle after ``presetn`` rises, after a pulse of 9 cycles with TABLE_GEN 1 (0x06 expected) and one of 6 cycles with TABLE_GEN 0 (0x02 expected).
- In every run, a model of the documented reset chain (two synchronizer flops and two pipeline stages in each domain, from the ports alone) holds ``smp_ready``, ``job_ready`` and ``res_valid`` at 0 in the cycles before and after every ``clk`` edge at which it resets the core logic, and ``apb_pready`` likewise at every such ``pclk`` edge. Scan mode is left out.

Verilator builds of the testbench against three RTL trees gave, for the two runs (the testbench stops a run at its 20th failure):

.. code-block:: text

   RTL before the mend      core_reset  stopped at 20 failures   apb_reset  16 failures
     BENCH FAIL at 103.7 ns, cycle 140: smp_ready 1 job_ready 0 res_valid 0 coming out of a clk edge at which the core logic is reset
     BENCH FAIL at 151.4 ns, cycle 204: apb_pready 1 coming out of a pclk edge at which the APB logic is reset
     BENCH FAIL at 24761.4 ns, cycle 33430: STATUS 00000000 in the first access after an APB reset, expected 00000006
     BENCH FAIL at 25161.4 ns, cycle 33970: STATUS 00000000 in the first access after an APB reset, expected 00000002
   mended RTL with the old commit handshake
                            core_reset  stopped at 20 failures   apb_reset   2 failures
     BENCH FAIL at 19444.9 ns, cycle 26252: STATUS 00000000, job_ready 0: commit pending at a core reset 20.00 ns after CTRL not copied again, reads 07 0b 00 00
     ...
     BENCH FAIL at 29235.4 ns, cycle 39470: STATUS 00000000, job_ready 0: commit pending at a core reset 41.11 ns after CTRL not copied again, reads 07 0b 0b 00 00
   mended RTL               core_reset  BENCH PASS               apb_reset  BENCH PASS
     INFO 79151.4 ns, cycle 106860: core reset swept over a commit: 70 offsets copied again, 8 too late for the APB side to see

On the RTL before the mend the reset-chain model fails first, at start-up, in every run, and the ``core_reset`` run reaches the failure limit before the sweep reports. The sweep was therefore also run on the mended RTL with the old ``isp_config_cdc``, where every offset from 20.00 ns on lost the commit until the limit stopped the run at 41.11 ns. A build with a higher limit, not kept, showed 25 of the 127 offsets (20.00 to 46.66 ns) failing, about one in five, as the fault's description has it. From the ports, the fault at the start of a reset does not show: the old ports closed at the same edge as the logic, which the model cannot tell from the documented timing. The model catches the fault where a reset ends, because the old ports then opened one edge before the logic left its reset. On the mended RTL the sweep left 8 or 9 of the 127 offsets to the window at seeds 1, 2, 3, 5, 8, 11, 13 and 17, all passing. The simulator named in ``tools/README.rst`` also passed ``core_reset`` and ``apb_reset`` on the mended RTL.

The first version of the reset-chain model failed the sign-off coverage check. Its build of the ``idle`` run stopped at 7,071.4 ns with ``apb_pready 1 coming out of a pclk edge at which the APB logic is reset``. The run clears ``scan_mode`` at a rising ``pclk`` edge, four edges after an APB reset ended in test mode, and in that build the design took the edge in scan mode while the model did not. The model now takes ``scan_mode`` at the falling edge before each rising one and counts no edge taken in scan mode. The ``idle``, ``apb_reset`` and ``core_reset`` runs then passed in a build with the coverage build's options, and the final testbench still failed on the RTL before the mend as above.

The sweep made the ``core_reset`` run about 0.8 s longer in Verilator. All twelve runs passed on the mended RTL in 18.9 s in one build, and in 26.0 and 26.8 s when repeated with other work running on the machine.

Layout p21: the placement repair stops early
--------------------------------------------

The changed RTL synthesized to 289,792 cells and 44,259 registers (p20: 287,257 and 44,253). The six new registers are the two first reset stages, the two state bits and the two counter bits of the commit check. The new draw of the netlist missed the clock by far more before placement repair, with -364.8 ps and 10,847 failing ends. The single repair call at placement judged the target out of reach and stopped after a few steps, with the worst path from ``u_recon.error_magnitude[3]`` to ``u_recon.quarter[0][21]`` in lane 0 at -317.8 ps (the repair's log lines are in ``tools/README.rst``). Its first step, sizing, resized no cell. The placed design kept -316.0 ps. The clock-tree repair sized 158,116 cells in its first step and the routing repairs closed the rest, to +6.0 ps routed.

Layout p22: staged repair at placement
--------------------------------------

``flow/place_repair.tcl`` now brings the target in from the worst slack in steps of 4 % of the period (29.6 ps), using ``-setup_margin``, and the last call aims at the period itself. Each call then starts within reach of its target:

.. code-block:: text

   Setup repair: target -325.9 ps, worst slack -264.2 ps
   Setup repair: target -296.3 ps, worst slack -249.4 ps
   ...
   Setup repair: target -59.3 ps, worst slack -46.6 ps
   Setup repair: target -29.6 ps, worst slack -17.0 ps

The same netlist placed at -23.3 ps after legalization. That is within the -37 ps aimed for before the clock tree, so the row ``placed_setup_slack`` stays in ``signoff/pending`` with the new figure. The staged calls made placement a few minutes longer.

.. list-table::
   :header-rows: 1

   * - Figure
     - p20 (RTL before the mend)
     - p21 (one repair call)
     - p22 (staged repair)
   * - Setup at SS after detailed placement
     - +8.3 ps
     - -316.0 ps
     - -23.3 ps
   * - Setup at SS after global routing (flow's repair)
     - +2.2 ps
     - not read
     - +5.5 ps
   * - Routed setup at SS / hold at FF (routed checks)
     - +0.45 / +5.75 ps
     - +6.0 ps / 0 violations
     - +0.35 / +9.14 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Global-route overflow
     - 90 edges, none short of tracks
     - not read
     - 108 edges by 109 tracks, none short of tracks
   * - Cells by Vt: RVT / LVT / SLVT
     - SLVT 18.8%
     - 43.6 / 35.8 / 20.6%
     - 43.4 / 34.3 / 22.3%
   * - Utilization after routing
     - 65.93%
     - 65.29%
     - 67.02%
   * - Port registers from the mean, clk at SS / FF (limit 30 ps)
     - -10.5 / -18.2 ps
     - -10.4 / -20.4 ps
     - -10.4 / -16.4 ps

The floorplan check first failed on p22 with chain 6 broken after 1,156 flops. The setup repair had put a clock inverter (``CKINVDCx16_ASAP7_75t_L``) on the data net from one flop to the next flop's scan input, and the check followed only buffers and inverters whose names begin with BUF, HB or INV. It now follows CKINVDC cells too, and it passes with 15 chains of 2,895 or 2,896 flops on ``clk`` and one of 830 on ``pclk``. The scan shift through every chain had passed on the same netlist.

On p22 the floorplan check, the cell figures, the clock check by branch, the scan shift, the equivalence of the routed netlist to the RTL (``make equiv``, EQUIVALENT) and the views with their manifest passed. The views were rebuilt and committed. The command's early run on the placed design passed (5 checks).

Sign-off checks on p22
----------------------

The command's checks were run on p22 in groups with ``--only``, each with its own out folder. The groups ran beside one another and beside the project's own checks, not as one whole run.

.. code-block:: text

   --only lock,design,bench,mutants,coverage (make function)
   PASS  bench        16 of 16 items passed, 611 s
   PASS  coverage     3 of 3 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 1018 s
           note: survivor 92 (control): rtl/isp_xform_ctrl.sv:479: ...coefficient_load_high inverted ...
           note: survivor 97 (control): rtl/isp_sample_store.sv:276: u_sample_store.u_bank[0].macro_enable stuck at 1
           note: survivor 104 (control): rtl/isp_xform_path.sv:346: ...inverse_load_part stuck at 0 ...
   --only rtl
   PASS  rtl          7 of 7 items passed, 2836 s
           note: not a full proof: 1713 of 134587 compare points rest on 20000 random cycles (...)
   --only crossings,structure
   PASS  structure    7 of 7 items passed, 117 s
   FAIL  crossings    6 of 7 items passed, 442 s
           fail unlisted/func: 1488 crossings with no [[crossing]] entry: rst_n (asynchronous) to
                u_config_cdc.u_status_sync.sync_stage1[3] (pclk), rst_n (asynchronous) to u_selector.swap[1] (clk).
   --only slack,clocks,electrical,parasitics,corners,sdc,constrained,exceptions
   PASS  electrical   11 of 11 items passed, 5931 s
   PASS  parasitics   3 of 3 items passed, 5940 s
   PASS  slack        30 of 30 items passed, 5944 s
   PASS  corners      11 of 11 items passed, 5947 s
   PASS  placement    2 of 2 items passed, 37 s
           (clocks, sdc, constrained and exceptions had not reported when the run was stopped)
   --only gatesim
   PASS  gatesim      24 of 24 items passed, 2696 s
   --only size,rebuilt,goals,levels,faults,frozen,equiv
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 173 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        0 of 3 items passed, 0 s
           error bench_block_cycles: this run measured no figure bench_block_cycles; ...
   N/A   faults       no [[fault]] is listed for this run
   --only goals,bench,placement
   PASS  placement    4 of 4 items passed, 104 s
   PASS  bench        16 of 16 items passed, 620 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... bench_block_cycles=746 ... bench_cold_block_cycles=747 die_area_um2=95058 core_area_um2=92359 cell_area_um2=50054
   --early build/layout/placed.def (make early)
   PASS  placement    2 of 2 items passed, 60 s
   PASS  exceptions   3 of 3 items passed, 539 s
   PASS  constrained  19 of 19 items passed, 540 s
   PASS  sdc          23 of 23 items passed, 540 s

Coverage was 99.3% of lines (2,410 of 2,427) and 99.3% of branches (937 of 944). The mutant check caught 30 of 30 mutants, and 17 of 20 control mutants. The three survivors are those of run record r13, and none of them is in the reset or commit logic. The bench's workload block took 746 cycles at the default seed, against 712 on the RTL before the mend. The seed sweep (``make seed-sweep``, with the testbench of b82cbbd) gave at most 751 cycles over seeds 1 to 100 and 747 from an idle start, as before. The four-state check, the strip buffer check and the block bound check also passed.

The timing sessions' own reports, read in the out folder, give these worst slacks:

.. code-block:: text

   session      worst setup   worst hold   violated paths
   func  SS      +6.2 ps       +20.7 ps     0
   func  TT    +123.6 ps       +14.9 ps     0
   func  FF    +174.2 ps        +5.0 ps     0
   shift SS    +437.1 ps       +20.7 ps     0
   shift FF    +596.1 ps        +5.0 ps     0

The crossings check found the reset port ``rst_n`` reaching 1,488 ``clk`` registers and bit 3 of the status synchronizer without passing the reset synchronizer. In the synthesized netlist the core reset comes from one cell, ``OA222x2`` with Y = (~scan_mode | rst_n) & (scan_mode | ~core_reset_pipe) & (rst_n | ~core_reset_pipe). That is the scan bypass ``scan_mode ? ~rst_n : core_reset_pipe``, inverted, with the consensus term (rst_n | ~core_reset_pipe) added. With ``scan_mode`` at 0 the output is ~core_reset_pipe whatever ``rst_n`` is, because the second term is 0 whenever the third one could be. The check holds ``scan_mode`` at 0 by the SDC's case analysis, but it follows the structure, and the third term still joins ``rst_n`` to the reset net. p20 had passed the same check, so this is the new draw of the netlist, not a new path in the RTL. The routed netlist is proved equal to the RTL with ``scan_mode`` held at 0 (``make equiv``), and so ``rst_n`` reaches these registers only through the synchronizer. The finding is listed in ``signoff/pending``, and a second ``--only crossings`` run with the row in place reported ``OPEN  crossings    6 of 7 items passed, 492 s``. The mend is a reset select built from instantiated cells that synthesis and the repairs keep, and it was not made in this run.

What was not run
----------------

- The whole sign-off run. Its chain of layout sessions takes longer than a working session (run records r27 and r29).
- The checks clocks, sdc, constrained and exceptions of the timing group, which had not reported after more than three hours when that run was stopped before the landing. After its timing sessions the group ran the clocks audit of each mode on one thread: the functional mode's took 92 minutes (22:50 to 00:22 UTC), and the shift mode's was still running at the stop. sdc, constrained and exceptions passed in the early run on the placed design, and the own clock-arrival check passed on the routed one.
- The checks macros, grid, routing, antenna, power, ir, drc, lvs and record on p22.
- The idle power report and the layout pictures other than ``routed.png`` on p22. The committed power figures and the pictures named p20 are p20's.
- ``make seed-sweep`` with the final testbench. The last change to the testbench, to the reset-chain model's handling of scan mode, came after the sweep and leaves the design's stimulus as it was.
- The sweep of the core reset covers one seed per run in the sign-off bench (seed 1, and seed 7 for the random run). Seeds 1, 2, 3, 5, 8, 11, 13 and 17 were run by hand on the mended RTL.
