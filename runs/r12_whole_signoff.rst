Run r12: whole sign-off runs on one state
=========================================

After r09, two more whole runs of the sign-off command were made at seven jobs (``signoff run signoff/isp_top.toml -j 7``), each from a clean clone of its commit with the layout it was run on. The first one went to its DRC result on the layout of p07, the second one ran to its end on p15, where RTL, netlist and layout come from one state.

On p07 (RTL of 52d98e3 against the newer RTL of the clone, as in r09) the run was stopped after its DRC result. The deck ran on 116 of the die's 580 windows of 10 um in 58 minutes and found two rules that stock blocks do not break, both in the power grid's via stacks from M6 to M9:

.. code-block:: text

   fail rule/M7.W.2: 105 of 'Max. horizontal width of M7 : 640nm' at (204.66, 145.26) ...; stock blocks have none
   fail rule/V6.S.1-2-3: 1152 of 'Min. spacing between V6 : 45nm' at (204.82, 145.26) ...; stock blocks have none

The stacks left an M7 pad as wide as the 1.6 um M9 strap, and their V6 bars of 288 nm stood 34 nm apart. The grid now has M7 straps of 0.544 um, joined to M6 by square cuts 48 nm apart (commit 3099539, run p15). The 50,242 markers of the 14 rules that stock blocks also break are not judged by the command.

On p15 (started from commit 3099539, with the RTL of 54365a8) the whole run took 81 minutes. Every check passed except these:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/port_buffers: nothing fails under the pending row isp_top:electrical:port_buffers: remove the row
   OPEN  rtl          5 of 6 items passed
           fail registers: 176 of 23666 registers' next states differ from the RTL: u_lane[0].u_lane_unit.u_predict_front.u_predictor.b_use_side[0] ... and 171 more
   FAIL  ir           2 of 3 items passed
           fail pending/drop/VSS: nothing fails under the pending row isp_top:ir:drop/VSS: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row isp_top:drc: remove the row
   OPEN  goals        0 of 1 items passed
           fail bench_block_cycles: 1454 (at most 400)
   SIGNOFF FAIL isp_top (not signed off): 23 passed; failed: ir, drc, electrical; open: rtl, goals

The three failures are pending rows for misses that the run found closed. The command reads the pending list when it starts, and the rows were removed while it ran (commits 6e7fc47 to 6e50783). The rtl and goals items stand in the pending list with their causes.

A third whole run, on p16 (started from commit 8ba3dcc, with the frozen RTL of eea1c03 that fixes the block start of r14), took 83 minutes and ended open, with the same two items and no failure:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 2805 s
           fail registers: 176 of 23666 registers' next states differ from the RTL: u_lane[0].u_lane_unit.u_predict_front.u_predictor.b_use_side[0] ... and 171 more
   PASS  ir           2 of 2 items passed, 2908 s
   PASS  drc          3 of 3 items passed, 3416 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_block_cycles: 1454 (at most 400)
   SIGNOFF OPEN isp_top (not signed off): 26 passed; open: rtl, goals

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - p15
     - p16
   * - Setup slack, func, SS / TT / FF (ps)
     - +19.5 / +141.1 / +183.8
     - +7.1 / +127.0 / +187.1
   * - Hold slack, func, SS / TT / FF (ps)
     - +23.1 / +15.6 / +9.5
     - +13.0 / +14.3 / +5.3
   * - Port registers from the mean arrival, clk at SS / FF (ps, limit 37)
     - 8.0 / not recorded
     - 7.5 / 9.4
   * - Clock slew at TT (ps, limit 60)
     - 30.8
     - 30.1
   * - Static drop, VDD / VSS (limit 3%)
     - 1.09% / 1.23%
     - 1.13% / 1.23%
   * - DRC violations / markers of stock rules
     - 0 / 65,538
     - 0 / 74,760
   * - Power of the workload at TT, macros at 3 mW each included
     - 102.7 mW
     - 101.2 mW
   * - Coverage, lines / branches
     - 99.5% / 99.4%
     - 99.5% / 99.4%
   * - Mutants caught, all / control (bars 85% and 70%)
     - 90% / 80%
     - 93.3% / 80%
   * - Utilization of the core
     - 66.1%
     - 65.4%

The p16 run wrote its figures to ``runs/signoff.csv`` (``--record``), which later runs are compared with.
