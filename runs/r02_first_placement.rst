Run r02: first placements at one lane
=====================================

The one-lane netlist was placed on the planned floorplan (``make place``): a 3:2 core of 271.78 x 181.17 um at 62.0% starting utilization, the sample store as two facing pairs in the north-west, the lane store pair in the south-east, scan flip-flops swapped in after the floorplan and 16 chains stitched by location. Timing is at the slow corner with ideal clocks, 5% derates and the setup uncertainty of 22 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells placed
     - Utilization after placement
     - WNS (ps)
     - TNS (ns)
   * - p01
     - predictor before pipelining
     - 158,651
     - 64.6%
     - -287.4
     - -478.9
   * - p02
     - predictor pipelined, transform path shortened
     - 170,876
     - 64.3%
     - -189.0
     - -60.0
   * - p03
     - as p02, dequantizer and quantizer narrowed (commit 10fc0e1)
     - 169,723
     - 64.1%
     - -133.6
     - -26.8

In p01 the worst paths ran through the predictor's filter output (``s4_filtered`` to ``pred_sample``, -287 ps), the transposition array into both transform engines (-257 and -244 ps), the quantizer's product register (-206 ps) and the long engine's partial sums (-185 ps). The predictor was pipelined with its mode decode and reference set-up moved ahead of ``strip_go``, which the lane controller now issues three cycles after the strip start, and the transform path's quantizer and long engine were shortened.

In p02 and p03 the worst path runs from the predictor's output register into the long engine's input register (``u_predictor.pred_sample`` to ``u_xform_path.u_long.source``, -189 ps and -133.6 ps): the residual subtraction and the engine's pre-addition share one cycle. These lines from p03's report show it:

.. code-block:: text

   Startpoint: u_lane[0].u_lane_unit.u_predict_front.u_predictor.pred_sample[74]$_DFF_P_
   Endpoint: u_lane[0].u_lane_unit.u_xform_path.u_long.source[17][15]$_DFF_P_
     36.77  614.65 ^ _296915_/CON (FAx1_ASAP7_75t_SL)
     24.96  823.15 ^ _297342_/XOR2x2_ASAP7_75t_SL
                               -133.64   slack (VIOLATED)

p03 is the placement that the CI entry made on a clean checkout of commit 10fc0e1: core 282.69 x 188.46 um at 62.09% starting utilization, SLVT 22.5% of the placed standard cells, 16 scan chains. The next fix is a register stage for the residual inside the transform path, which the loop budget can afford (the loop closes in 39 of 44 cycles).

Run p04 tried a quantizer that sums its partial products in fewer rows and a long engine with a copy of its mode registers for each output. The transform path alone then met 740.7 ps with the project's synthesis settings, but the whole design placed worse: -236.4 ps worst slack and -35.2 ns total, with the new worst path from a copied mode register (``u_long.g_output[1].eight_q``) into the engine's partial sums, and 163,257 cells against 157,570. The change was backed out, and the RTL is the state of p03.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ns)
   * - p03
     - 157,570
     - -133.6
     - -26.8
   * - p04
     - 163,257
     - -236.4
     - -35.2

Not run: clock tree, routing, hold and any sign-off timing on these layouts.
