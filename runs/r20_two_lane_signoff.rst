Run r20: whole sign-off at two lanes
====================================

The whole sign-off was run on p18, the layout of the two-lane RTL freeze, from a clean clone of commit 79927b4 whose RTL, flow scripts and constraints for the layout are those of cb6d86d (``make -o final signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``, with ``build/`` holding the layout that ``make final`` had built from them, so the flow was not run again). It started at three jobs and had the machine to itself, because the command's own process held 22 to 26 GB throughout and a partial run at four jobs beside other work had been stopped by the kernel (r19). The least free memory seen was 7 GB.

Results
-------

.. code-block:: text

   PASS  size         2 of 2 items passed, 85 s          the design has 289467 of the 600000 cells planned
   PASS  design       14 of 14 items passed, 192 s
   PASS  structure    7 of 7 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 619 s
   PASS  placement    4 of 4 items passed, 1007 s
   PASS  bench        16 of 16 items passed, 1053 s
   PASS  coverage     3 of 3 items passed, 1877 s
   PASS  lvs          7 of 7 items passed, 4733 s
   PASS  crossings    7 of 7 items passed, 5604 s
   OPEN  rtl          5 of 6 items passed, 6268 s
           fail registers: 1917 of 44051 registers' next states differ from the RTL: u_lane[0].u_lane_unit.u_xform_path.inverse_q[11][0] ... and 1912 more
           note: 1782 registers of the RTL have no partner ... 1782 registers of the final netlist have no partner
   PASS  gatesim      24 of 24 items passed, 6679 s
   PASS  grid         7 of 7 items passed, 8426 s
   PASS  electrical   13 of 13 items passed, 10736 s
   PASS  parasitics   3 of 3 items passed, 10762 s
   FAIL  slack        35 of 36 items passed, 10777 s
           fail setup/shift/SS: -0.3347 ns (at least 0), presetn to u_apb_regs.apb_prdata[8]$_DFFE_PP_/D; 770 of 92519 endpoints miss, by 24.43 ns in all
   PASS  corners      11 of 11 items passed, 10782 s
   PASS  drc          3 of 3 items passed, 10853 s   the deck ran on 198 of the die's 988 windows
   PASS  mutants      2 of 2 items passed, 11121 s

The slack check judged setup and hold in both modes at SS, TT and FF, 36 items in all, and every one passed but setup in the shift mode at SS. The command's figures for the worst slacks come with the run's end (``report.json``), which had not been written when this record was made.

Shift-mode setup at SS
----------------------

The one failure is the reset bypass in the shift mode. With ``scan_mode`` high, ``rst_n`` and ``presetn`` skip their synchronizers and reach every flop of their domain, and the shift constraints bounded that path to one core period (740.7 ps), as in the functional mode. At one lane the flow had timed the same path, because it left ``scan_mode`` free, and met the bound. At two lanes the path spans the die, so the flow now holds ``scan_mode`` low (r19), and nothing kept the bypass short: 770 endpoints missed, the worst by 334.7 ps at SS. The bound itself was the fault. The tester changes the reset ports between shift cycles at 100 MHz, so the shift constraints now bound them to one shift period (10 ns) with that reason (``constraints/shift.sdc``). The functional mode never uses the bypass and keeps its bound of one core period on the path through the synchronizers. The layout does not change, since the flow reads only the functional constraints. With the corrected bound, ``scripts/stage_timing.tcl`` on p18 at SS, with the flow's SPEF and the shift constraints, gives a worst setup slack of +372.4 ps and a worst hold slack of +16.5 ps. That is the project's own timing script, not the command, which has not run the new constraints yet.

Mutants and coverage at two lanes
---------------------------------

With the two-lane cases of r15 in the testbench, 29 of 30 mutants of the whole design and 17 of 20 in control logic were caught (bars 26 and 14), and four more of the draw were proved to change no output. The survivors:

- 28 (all): ``job_arriving`` stuck at 0 in ``engine_busy`` (``rtl/isp_top.sv``). The root gate then opens on the queue's head instead of the first descriptor beat, so an idle engine starts a block a cycle or two later. No result changes. It also survived at one lane (p15). A test that measures the cold block to the cycle would catch it, and none does yet.
- 92 (control): ``coefficient_load_high`` inverted as a condition in the transform control (``rtl/isp_xform_ctrl.sv``); 98 (control): a sample store bank's ``macro_enable`` stuck at 1 (``rtl/isp_sample_store.sv``); 105 (control): ``inverse_load_part`` stuck at 0 (``rtl/isp_xform_path.sv``). These are the survivors 92, 99 and 100 of the one-lane freeze, equivalent in use or affecting power only (run record r13).

rtl check
---------

The 176 side-select registers of one lane no longer appear (r17). The check now leaves 1,782 registers unpaired on each side, all in the transform paths of both lanes, and 1,917 registers differ only through them. The check reads the RTL's ``u_long.source`` registers under the names of the generate block's ``row_low``, ``row_eight`` and ``row_high`` wires that alias them, and the flattened arrays ``u_transpose.entry`` and ``u_short.sum_q`` with one index fewer than the netlist, while the netlist keeps the RTL's own names. The same RTL was paired in full at one lane (p15 and p16), and the cause of the difference is open. The routed netlist is proved equal to the RTL at the ports by the equivalence checker (``make equiv``, r19), and the gate-level bench passes on it.

Not run or not yet judged
-------------------------

The remaining checks of the run (power, ir, routing, macros, sdc, constrained, exceptions, clocks, goals and the record) had not reported when this record was written, and the project's own checks that ``make signoff`` runs after the command had not started. Their results on the same layout in r19 (clock arrivals, scan shift, equivalence, idle power) were made by the same scripts. The changed shift constraints have not been run through the command yet.

Later correction
----------------

The bound of one shift period named above broke the specification's longest bound on a crossing or asynchronous input (one core period), and CI's early run failed it in the sdc check. The shift constraints now hold both reset ports inactive, as the shift protocol requires, and the whole run r21 passed setup and hold in the shift mode with them before it was cut off.
