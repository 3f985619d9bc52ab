Run r28: layouts p19 and p20 of the RTL after the freeze
========================================================

The RTL of commit 21a0476 differs from the freeze (cb6d86d) in the packed inner dimensions of three transform arrays, which change register names only (r26), and in the block controller's fix of the block bound (r23). It was laid out twice with the flow of the freeze. p19 showed that the floorplan rule sized the outline from each netlist, and p20 keeps the frozen outline.

Synthesis
---------

The same flow on the changed RTL gave a different draw of the netlist. Synthesis picks its cells in the order in which it meets the gates, and any change of the source text draws them anew, so the estimate moved even in units whose RTL did not change:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Area (um2)
     - Synthesis estimate
   * - p18 (cb6d86d)
     - 290,921
     - 44,253
     - 53,723
     - clock missed by 16 ps (2.1%)
   * - p19, p20 (21a0476)
     - 287,257
     - 44,253
     - 53,245
     - clock missed by 63 ps (8.5%)

The layout repairs close the difference (below), so the netlist was kept.

p19: the outline drifts
-----------------------

``flow/floorplan.tcl`` sized the core from the netlist's cell area at 62%. With 478 um2 less cell area, p19's die came out 374.922 x 251.370 um, 1.62 um narrower and 1.08 um lower than the die fixed at the freeze (376.542 x 252.450 um). It met the die-area goal (94,244 of at most 95,060 um2), but a parent plans with the frozen outline, and the macros and the top M8 strap moved with it. p19's figures by the flow: placed -57.1 ps at SS, global route +7.6 ps, routed +5.0 ps setup and +8.7 ps hold, 0 router violations, SLVT 20.9%, port registers -10.8 ps at SS and -14.7 ps at FF from the mean. Equivalence (``make equiv``), scan shift, the floorplan check, band check, four-state check and views passed on it.

The floorplan now keeps the frozen core of 919 rows by 6,893 sites for every netlist, and the floorplan check fails a die that is not the frozen one (commit 3c12768). At this netlist the rule alone would give 915 rows and 6,863 sites, and the frozen core holds it at 61.43%.

p20
---

p20 is the same netlist in the frozen outline (commit 3c12768 and later, flow of the freeze otherwise). The die is 376.542 x 252.450 um (95,058 um2 against the goal of at most 95,060), the core 372.222 x 248.130 um, and the utilization 61.44% at the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - p18 (freeze)
     - p19 (drifted outline)
     - p20 (frozen outline)
   * - Setup at SS after detailed placement
     - -15.2 ps
     - -57.1 ps
     - +8.3 ps
   * - Setup at SS after global routing (flow's repair)
     - -13.0 ps
     - +7.6 ps
     - +2.2 ps
   * - Routed setup at SS / hold at FF
     - +0.7 / +9.7 ps (flow's report)
     - +5.0 / +8.7 ps (flow's report)
     - +0.45 / +5.75 ps (constraints read afresh, SPEF on both corners)
   * - Router violations
     - 0
     - 0
     - 0
   * - Global-route overflow
     - 55 edges, none short of tracks
     - 62 edges, none short
     - 90 edges, none short
   * - SLVT share
     - 20.1%
     - 20.9%
     - 18.8% (62,826 cells)
   * - Utilization after routing
     - 66.31%
     - 65.67%
     - 65.93%
   * - clk: mean insertion, skew at SS / FF
     - 516.5, 60.7 / 283.2, 36.3 ps
     - 350.3, 38.2 / 224.4, 25.7 ps
     - 512.5, 39.8 / 282.0, 33.9 ps
   * - Port registers from the mean, SS / FF (limit 30 ps)
     - +11.5 / -12.3 ps
     - -10.8 / -14.7 ps
     - -10.5 / -18.2 ps (clk), +5.4 / +3.7 ps (pclk)

On p20 the flow's own final report gave -3.18 ps of setup at SS on ``scan_in[14]`` into the first flop of its chain, where the fresh reading gives +0.45 ps. The report times the constraints that the flow wrote at the clock-tree stage, whose port delays stand at that stage's mean arrival. The routed checks now read the committed constraints afresh on the routed tree, with the SPEF on both corners, as the sign-off command reads them (``scripts/routed_timing.tcl``):

.. code-block:: text

   routed checks: 0 router violations left
   routed checks: worst setup slack 0.5 ps, 0 setup violations
   routed checks: 0 hold violations

On p20 the floorplan check, the routed checks' failing case, scan shift through all 16 chains (``make scan-sim``), the equivalence of the routed netlist to the RTL (``make equiv``, 275 s) and the views (``make views``, Liberty models within 3.53 ps at SS and 3.55 ps at FF of the flat block, manifest check) passed. The sign-off command's slack, clocks and power checks were not run on p20; its setup margin at SS is thin, and the whole run will show it.

The rtl check
-------------

``signoff run --only rtl`` with its own ``--out`` on p19 (same netlist as p20 but for the layout's buffers and sizes; 5,976 s beside other work) paired every register of the packed transform arrays:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 5976 s
           pass outputs: 293 of 293 outputs proved equal to the RTL
           pass registers: 43140 of 44870 registers' next states proved equal to the RTL
           pass clocks: 43895 of 43895 registers' clocks and edges proved equal to the RTL
           pass resets: 43895 of 43895 registers' resets and sets proved equal to the RTL
           pass macros: 1616 of 1616 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           fail pending/registers: nothing fails under the pending row isp_top:rtl:registers: remove the row
           note: not a full proof: 1730 of 134569 compare points rest on 20000 random cycles (u_lane[0].u_lane_unit.u_cost.pair_rate[0][10], ...)

The one failing item is the pending row of r20 to r22, which the run found closed, so the row was removed and the pending list is empty. The registers left to the random runs are products and sums that the proof does not decide: the quantizer's products and scaled levels (992 on p20), the predictor's samples and DC sums, the reconstruction's quarter and squared-error values and the cost unit's products (from the check's points.txt). On p20, started before the row was removed, the same items passed (5,687 s):

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 5687 s
           pass registers: 43138 of 44870 registers' next states proved equal to the RTL
           pass macros: 1616 of 1616 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           fail pending/registers: nothing fails under the pending row isp_top:rtl:registers: remove the row

A third run on p20 with the pending list empty passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4717 s
           pass registers: 43138 of 44870 registers' next states proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
