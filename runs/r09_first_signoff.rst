Run r09: first whole sign-off run
=================================

The whole sign-off command (``signoff run signoff/isp_top.toml -j 2``) was started on the routed layout of p07, at commit 4fb2f9c, with a watch that would have stopped it below 3 GB of free memory. It never came near: the least free memory seen was 10 GB, while a CI run and other work shared the machine. So at two jobs the command runs on this 170,000-cell layout, although synthesis gives more than the roughly 110,000 cells that it is said to fit. The run was stopped after 2 h 20 min, with the DRC deck at its 20th of 116 windows and the gate-level testbench runs still going.

Because the RTL and the sign-off configuration changed while it ran (the round sequencing of 469c0e2, the crossing and unread-input entries of da0bdf4), some of its failures describe a state that no longer stands. Each failure is listed with what was done about it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on p07
     - Cause and what followed
   * - lock, size, design, placement, grid, lvs, equiv, macros, parasitics, corners, slack, power, routing
     - pass
     - Slack passed all 36 items in both modes at SS and FF with extracted parasitics.
   * - structure
     - fail: 68 unread inputs not listed
     - The reserved write-data bits and the upper bits of the sample containers. Listed under ``[[allow]]`` in da0bdf4; ``--only structure,crossings`` then passed on the same layout.
   * - crossings
     - fail: 776 crossings with no entry
     - Commit synchronizers, reset synchronizers, the core reset state and the rate table copy. Listed in da0bdf4 and passed on the same layout.
   * - electrical
     - fail: ``res_ready`` meets logic with no buffer
     - Timing repair had moved a gate onto the port net. The flow now gives every port one buffer and keeps the port nets from later repairs (r08, p11). Not checked again by the command.
   * - rtl
     - fail: 420 registers differ
     - The layout of p07 is older than the RTL the command read (the block controller changed in 469c0e2). Not a fault of either; to be run again on one state.
   * - ir
     - fail: VSS drop 3.60% (25.2 mV) at a clock buffer near the north edge (33.9, 185.2 um), VDD within 3%
     - Static drop with the supplies fed over the 13 M9 pin shapes of each net. Open.
   * - drc, gatesim, clocks, sdc, constrained, exceptions, bench, coverage, mutants, goals
     - not finished when the run was stopped
     - The DRC windows done so far hold 600 to 1,000 markers each, most of them via enclosure and M4/M5 spacing classes, not yet compared with a stock block. The other checks were run on their own on the current commit (function checks and early timing in CI).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4128 s
   PASS  power        4 of 4 items passed, 6948 s
   FAIL  ir           1 of 2 items passed, 7627 s
           fail drop/VSS: 3.6007 % (at most 3), 25.2 mV at clkbuf_6_0__f__025195_ (33.858, 185.22)
   PASS  routing      6 of 6 items passed, 7983 s

Not run: a whole run on one consistent state of RTL and layout to its end. It takes longer than the time left, mostly in the DRC deck.
