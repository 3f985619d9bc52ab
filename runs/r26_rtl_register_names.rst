Run r26: register names of the transform arrays in the rtl check
=================================================================

The whole runs r20 to r22 on p18 left the rtl check open on 1,917 registers of the transform paths, all of which differ only through 1,782 registers per side that the check could not pair. On the RTL side it named ``u_transpose.entry`` and ``u_short.sum_q`` with the inner unpacked dimension folded into the bit index (``entry[10][26]``), and the registered ``u_long.source`` under the names of the ``row_low``, ``row_eight`` and ``row_high`` wires that alias it. The netlist kept every index (``entry[10][1][10]``, ``source[0][0]``). At one lane, in r12, the same RTL was paired in full.

The question was whether the second lane changes the names on either side. It was settled on cases of increasing size before the block was touched, each taken through synthesis with the block's own synthesis script, a layout by the stock flow, and ``signoff run --only rtl`` on a configuration of its own (``make rtl-names-case CASE=...``, sources and configurations in ``tests/cases/rtl_names``). The two larger cases stop at the floorplan, whose DEF the check reads; the names do not change after it.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Copies in a generate loop
     - rtl check
     - Time of the check
   * - one, two
     - a small module with arrays of two unpacked dimensions, written by constant and by variable index, and a whole-array stage read through alias wires
     - 1, 2
     - PASS, 240 of 240 and 552 of 552 registers
     - 37 s, 47 s
   * - short_one, short_two
     - the short transform engine (``sum_q [16][2]``)
     - 1, 2
     - PASS, 1,135 of 1,135 and 2,270 of 2,270 registers
     - 100 s, 172 s
   * - path_one, path_two
     - the transform path (short and long engines, transposition array, quantizer and dequantizer), frozen RTL of cb6d86d
     - 1, 2
     - FAIL, 999 of 5,252 and 1,854 of 11,185 registers
     - 849 s, 1,722 s
   * - path_one, packed
     - the transform path with the inner dimensions packed
     - 1
     - PASS, 5,610 of 6,122 registers proved, the rest by random runs
     - 1,354 s

The transform path fails with one copy exactly as the block does with two:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 849 s
           fail registers: 999 of 5252 registers' next states differ from the RTL: u_copy[0].u_xform_path.inverse_q[13][0], ...
           note: 938 registers of the RTL have no partner: u_copy[0].u_xform_path.u_transpose.entry[14][63], ...
           note: 939 registers of the final netlist have no partner: u_copy[0].u_xform_path.u_long.source[0][0], ...

Cause
-----

Neither side's names change with the second instance: the small module and the short engine pair in full at one and at two copies, and the transform path fails at one copy as well. The difference lies in how the two readings name these arrays inside the transform path. The check's RTL reading turns ``entry [16][4]`` and ``sum_q [16][2]`` into memories of 16 words and names each register by word and flat bit, and names the bits of ``source`` by the alias wires that read them. Synthesis names every element with all its indices. Why the one-lane run r12 paired the same RTL is not settled by the cases, which all ran with the present command (1.6d) and synthesis (0.19.0); r12 ran with earlier versions of both.

Fix
---

The inner dimensions are declared packed: ``logic [1:0][SUM_BITS-1:0] sum_q [16]``, ``logic [3:0][15:0] entry [16]``, and ``source`` and ``source_next`` as packed vectors of ``SOURCES`` words. Synthesis then names them by word and flat bit (``sum_q[0][24]``, ``entry[14][63]``, ``source[100]``), as the RTL reading does, and the check pairs every register of the packed transform path. Nothing is listed under ``[[retimed]]``, since nothing moved them.

The change follows the freeze, for this reason alone. Before anything else was run on it, each changed module was proved equal to its frozen version (``make rtl-equiv``, ``FROZEN_RTL = cb6d86d``). The frozen module is the reference, and the changed one is synthesized on its own, flat, and compared with free registers after four clocks:

.. code-block:: text

   isp_xform_short   EQUIVALENT (exit 0), mode settled, registers free, 4 ticks of clk
   isp_transpose     EQUIVALENT (exit 0), mode settled, registers free, 4 ticks of clk
   isp_xform_long    EQUIVALENT (exit 0), mode settled, registers free, 4 ticks of clk

The target first checks that the RTL files changed since the freeze are these three and the block control, whose change of function is the fix of the block bound (r23) and has its own tests. ``make test-rtl-equiv`` feeds it a short engine whose second partial sum takes the first one's value, and the proof fails, as it must. The block-level proof of the layout netlist against the changed RTL is ``make equiv``, which passed on the new layouts p19 and p20 (run record r28), and the sign-off rtl check then paired every register of the block (r28).

Not settled
-----------

Whether the one-lane pairing of r12 came from an earlier command or synthesis version was not tested, since neither older version is installed. The transform path cases ran without scan and without the clock gates of the block's other units.
