Run r07: rounds on their period
===============================

The workload's block interval had grown to 1476 cycles at commit 52d98e3, 20 over the one-lane bound of ``8 * 176 + 48 = 1456``. A probe in the workload simulation showed why. A round's last strip raises its done flag 47 cycles after its start, and the block controller started the next round only once it had captured the costs, so 117 of 210 rounds started three cycles late, 25 two late and 32 one late. The worst interval followed a block whose last round ended early: the next block then started cold, 40 cycles after the early result (1476 = 40 + 1408 + 21 + 7). Other seeds showed a second cost of up to 1479, where the next job's gathers waited behind a band that an early exit had left unwanted in the store.

Commit 469c0e2 starts each round's first strip one period after the last strip of the round before, holds the old round's candidates and captures their costs when the done flags arrive (two to three cycles into the new round, before the cost units clear at eight). A strip's band is asked for only from the fourth cycle of the strip, and after a round that ends early the next job's strip 0 and references are asked for at once. While a drain is pending, rounds still wait for the capture, as before.

.. list-table::
   :header-rows: 1

   * - Commit
     - block_cycles, workload seed 7
     - Worst over workload seeds 1 to 24
   * - 52d98e3
     - 1476
     - 1479
   * - 469c0e2
     - 1454
     - 1455

All twelve testbench runs and the four-state check pass, and the mutant check passes within its bars (27 of 30, 17 of 20 in control logic). The margin to the bound is one or two cycles. The change was reviewed from the specification alone, and its findings stand in the design review table.

Run p08 took this RTL through the whole flow at 8 threads in 288 s: 156,153 synthesized cells (about 6,000 more than p06, most of it synthesis landing differently on an almost equal netlist), placed at +12.1 ps, routed at +7.4 ps setup (SS) and +7.9 ps hold (FF) by the flow's extraction, no router violation, SLVT 13.6% of logic cells, 65.68% of the core in cells and macros, die 286.20 x 192.24 um. The port registers lie within 16.7 ps of the mean clock arrival at both corners.

The tree reported a latency of 421.7 to 441.9 ps with 20.2 ps of skew, the repair on the extracted routes +7.6 ps of setup and +7.9 ps of hold, and 16 gcell edges of global routing were one track over the adjusted capacity, each with free tracks.
