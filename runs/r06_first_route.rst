Run r06: first routed layout
============================

Run p07 took the RTL of p06 (commit 52d98e3) through the whole flow at commit 4fb2f9c: floorplan, placement with setup repair, clock tree, global and detailed routing on M2 to M7, fill, and the GDS merge. At 8 threads the flow took 273 s from floorplan to GDS (clock tree 54 s, global route 33 s, detailed route 28 s) and at most 3.3 GB.

The clock tree takes the SRAM clock pins off their nets before it is built and hangs them on the register tree afterwards, estimates clock wires on M5 and bounds skew at 40 ps. Timing repair then runs at SS and FF together with the port delays placed against the built tree. After detailed routing one round of repair on the extracted routes held setup and hold. The router's final check first reported 1,048 violations on the M1 and M2 rails where rows ran up to the macros. Rows now stop one site short of a macro, and the check is clean.

The tree reported a latency of 418.0 to 446.6 ps and 28.5 ps of skew, and 4,727 hold buffers went in at the clock tree stage. After detailed routing the repair on the extracted routes measured +8.7 ps of setup and +8.0 ps of hold, and the router and the antenna check counted no violation. Excerpts of the tools' logs are in tools/README.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - p07
   * - Worst setup slack at SS (flow's extraction)
     - +8.6 ps, TNS 0
   * - Worst hold slack at FF
     - +8.0 ps, no violations
   * - Router violations, antenna violations
     - 0, 0
   * - Global route
     - 20 gcell edges over the adjusted capacity, none short of tracks
   * - Die
     - 284.20 x 190.89 um (core 279.88 x 186.57 um)
   * - Utilization, cells and macros over the core
     - 65.87% (fill, decaps and taps left out)
   * - SLVT share
     - 18.4% of 172,291 logic cells
   * - ``clk`` at SS: insertion, skew, port registers
     - 413.7 to 436.0 ps at the port registers, worst +15.1 ps from the mean (limit 30)
   * - ``pclk`` at SS
     - insertion 188.8 to 194.3 ps, skew 5.5 ps

On the routed design the scan shift passes through all 16 chains, the routed netlist is proved equal to the RTL (1 min 39 s), and the clock check passes at SS and FF. These slacks are the flow's own; the sign-off command's timing with its extraction was not part of this run.
