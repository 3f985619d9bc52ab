Run r04: setup repair at placement
==================================

Run p05 placed commit cdab961: the RTL of p03 with four timing changes outside the transform path (quantizer input recoding, one-hot rate-table index in the cost unit, band origins summed ahead of the shift decode in the sample store, one-hot PDPC weights in the predictor's last stage), and a new flow step that repairs setup on the global placement before legalization (``flow/place_repair.tcl``, hooked in after the flow's own design repair).

Before this, the flow repaired only slew, capacitance and fanout at placement, so placed timing showed the netlist as synthesis left it. The RTL changes alone moved the profile of their own paths but not the worst slack: over four placements of them the same unchanged paths varied by up to 100 ps from one placement to the next (the predictor's last stage from -68 to -170 ps), which is larger than the changes themselves.

The repair step was first tried on the saved p03 placement. It took the worst slack from -133.6 to -39.2 ps and TNS from -26.8 to -4.4 ns in 48 seconds, by resizing and Vt swaps of 52,000 cells and a net 300 buffers, and SLVT fell from 22.5% to 16.6% of the cells. In p05 the step is part of the placement stage:

The repair's own summary counted 28,708 cells resized (24,029 of them Vt swaps), 3,495 buffers inserted and 4,333 removed, ending at +10.2 ps by its own estimate; the report after detailed placement gives the figures below. Excerpts of the tool's log are in tools/README.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - Utilization after placement
     - SLVT share
     - WNS (ps)
     - TNS (ns)
   * - p03
     - 157,570
     - 169,723
     - 64.1%
     - 22.5%
     - -133.6
     - -26.8
   * - p05
     - 156,668
     - 168,385
     - 64.0%
     - 18.6%
     - +8.7
     - 0
   * - p06
     - 149,924
     - 161,627
     - 64.0%
     - 16.1%
     - +14.1
     - 0

Timing is at SS with ideal clocks, scan flip-flops and clock gates in, 5% derates and 22 ps of setup uncertainty. Core 282.69 x 188.46 um at 61.96% starting utilization. The floorplan check and the scan shift through all 16 chains pass on p05's placed design, and its placed netlist was proved equal to the RTL.

Run p06 added the transform path's changes (commit 52d98e3): the residual registered before the engines, the long engine's adder rows selected by mode (27 rows an output instead of 35), its clip tested on offset sums, and one-hot read words in the transposition array. Without the repair step these took the worst slack from -133.6 to -85.1 ps in a placement of their own; the long engine's adder tree and the array's read into it were then the worst paths. With the repair step p06 placed at +14.1 ps on a core of 279.88 x 186.57 um at 61.99%, and the design is 7,646 cells smaller than p03. The loop grew by one cycle (runs/r03).

Not run on p05 and p06: the clock tree, hold, routing and sign-off timing with parasitics. The step has no hold repair, which waits for the clock tree.
