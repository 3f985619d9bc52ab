Run r17: the predictor's side-select registers in the rtl check
================================================================

The predictor takes the second operand of its stage B1 sum from the side reference instead of the main one where a planar or pure-direction lane has a non-zero second weight. The select of lane j is registered as ``b_use_side[j]`` at the end of stage A, from

.. code-block:: systemverilog

   weight_use_side[j] = (config_special || config_pure) && weight_second[j] != 6'd0;

The whole runs of r12 on p15 and p16 (one lane) ended with the rtl item open on these 16 registers and the 160 ``pred_sample`` bits behind them:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 2805 s
           fail registers: 176 of 23666 registers' next states differ from the RTL: u_lane[0].u_lane_unit.u_predict_front.u_predictor.b_use_side[0] ... and 171 more

The routed netlist was proved equal to the RTL at the ports, and the gate-level testbench passed on it, so the open question was whether synthesis had changed what the registers hold or the check compared them with something else.

Proof on the register cone
--------------------------

The next-state cone of the 16 registers was cut out of the flat netlist, from their D pins back to register outputs. In the synthesized netlist of p16 it holds 1,265 cells (1,453 in its final netlist) and reads 347 register bits and no port: ``config_special``, ``config_pure``, ``config_pdpc``, ``config_vertical``, ``config_scale``, ``control_row`` and, for every lane, ``lane_x``, ``lane_row``, ``control_phase`` and six bits of ``lane_planar_total``. Each of these register outputs was tied to the RTL register of the same name and lane, and Yosys (``sat -prove``, one step from a free state, the RTL read by read_slang) compared every D pin with the RTL's next state. As a test of the miter, lane 0's cone paired with lane 1's next state fails, as it must.

Paired with its own lane, each register's next state equals the RTL's, in the synthesized and in the final netlist of p16 and in the synthesized netlist at two lanes (both lanes). Synthesis used no don't-care of the second weight, and the layout kept the function.

Paired by name, the registers differ, as the 16 registers of r12 do. Flattened to bits, the unpacked array ``logic b_use_side [16]`` becomes a vector with its first element at the top, so lane 15 is bit 0 and lane 0 is bit 15. Bit j then carries the name ``b_use_side[j]``, which is also the name of lane j's flip-flop in the netlist, and the check compared lane j's register with the next state of lane 15 - j. A reachable counterexample is a planar strip four samples wide (``config_special`` = 1, ``lane_x[j]`` = j mod 4, ``lane_planar_total`` = 56, 48, 40 and 32 for x = 0 to 3). The second weights are 24, 16, 8 and 0, so the selects are set in the first three columns:

.. code-block:: text

   netlist next state, bit j = lane j        0111011101110111  (7777)
   RTL vector, bit j = lane 15 - j           1110111011101110  (eeee)

Lane 0's register takes 1, and the RTL bit of the same name (lane 15, in the last column, where the weight is 0) takes 0. The 160 ``pred_sample`` bits depend on these registers through stages B1 to C and went unmatched with them. Nothing differs at an output.

Across the RTL only this array collides. The other data arrays that are loaded as a whole have wider elements, so their flattened names have one index where the netlist's have two. The check's list of points of the p15 run names those on one side only (``c_filtered[0]`` to ``c_filtered[159]`` in the RTL, ``c_filtered[0][0]`` to ``c_filtered[15][9]`` in the netlist), not among the failing registers. The arrays of single bits that are written element by element (``config_clamp_one``, ``config_clamp_two``, and ``top_beyond`` and ``left_beyond`` of the reference buffer) do not appear in that list.

Fix
---

``weight_use_side`` and ``b_use_side`` are now packed 16-bit vectors (commit d8693a4). Bit j is lane j under every reader, and the logic is the same. Setting every select from ``config_special || config_pure`` alone, which was tried before, would change the registers' values where the weight is 0 and is not needed. Synthesis was not changed.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before (predictor of eea1c03, unchanged at ad5027a)
     - After (RTL of d8693a4)
   * - b_use_side next state, paired with its own lane
     - 16 of 16 equal (p16 synthesized and final, one lane; two lanes synthesized, lanes 0 and 1)
     - 16 of 16 equal (two lanes synthesized and final, lanes 0 and 1)
   * - b_use_side next state, paired by name
     - 16 of 16 differ (p16 synthesized; two lanes synthesized, lanes 0 and 1)
     - 16 of 16 equal, the same pairing
   * - rtl check
     - 176 of 23,666 registers differ (r12, p16, one lane)
     - none of the side selects or pred_sample bits among its points; 2108 of 42,840 registers of the transform paths fail (two lanes, layout of d8693a4)
   * - Synthesized cells, two lanes
     - 287,305 (44,247 registers)
     - 285,288 (44,247 registers)
   * - Clock estimate of synthesis, two lanes (ps)
     - missed by 43
     - missed by 74
   * - Testbench, 12 runs on the RTL
     - not run at two lanes here (one lane: pass, r14)
     - pass, block_cycles 712, cold_block_cycles 758

The synthesis figures come from ``make synth`` on ad5027a and on d8693a4, and the testbench figures from ``signoff run signoff/isp_top.toml --only lock,design,bench`` on d8693a4.

The netlist of the fixed RTL has 2,017 fewer cells, and its clock estimate is 31 ps worse. The worst path of the estimate moved to the reference buffer of lane 0 (``x0_zero`` to ``work_top[0][0]``), which this change does not touch, so it is taken as a different outcome of the same mapping. The routed layout below meets the clock.

Layout and rtl check
--------------------

The layout of d8693a4 at two lanes (``make final``, 16.5 minutes) closed in the flow's own finish report with a worst setup slack of +0.7 ps and a worst hold slack of +9.4 ps, with no violation left by the router, at 67% utilization. Its sign-off timing was not run.

``signoff run signoff/isp_top.toml --only rtl -j 2`` on that layout took 42 minutes and ended open. The side selects and the ``pred_sample`` bits are no longer among its points, 293 of 293 outputs are proved equal to the RTL, and the predictor's remaining points are left to the random runs.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 2447 s
           fail registers: 2108 of 42840 registers' next states differ from the RTL: u_lane[0].u_lane_unit.u_xform_path.inverse_q[11][0], ... and 2103 more
           note: 2168 registers of the RTL have no partner: u_lane[1].u_lane_unit.u_xform_path.u_short.sum_q[15][44], ...
           note: 2168 registers of the final netlist have no partner: u_lane[0].u_lane_unit.u_xform_path.u_long.source[0][0], ...

The 2108 registers are all in the transform paths of both lanes (``partial_q`` of the long transform, ``x`` of the short one, ``inverse_q`` and the quantizer's digit and sign registers), and each lane has 1,084 register bits without a partner on either side. In the netlist they are ``u_long.source`` (489 bits), ``u_transpose.entry`` (592) and three bits of ``u_short.sum_q``. In the RTL they are 29 bits of ``source`` and 460 bits named after the long transform's ``row_low``, ``row_eight`` and ``row_high``, the same ``entry`` and ``sum_q`` bits with one index fewer. The whole run on p15 (one lane) paired all of these. These modules are not touched by this change, and their RTL is the same as at p16, so this failure is new at two lanes. Its cause is not settled, and the rtl item stays in the pending list with the new figure.
