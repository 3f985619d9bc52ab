Run r19: two lanes, synthesis and layout
========================================

``LANES`` went from 1 to 2 at commit ad5027a, the accepted count nearest the estimate (plan, *Lane count and size*). All twelve testbench runs passed against the model at once, with 712 cycles between results and 758 for a cold block (run record r16 takes the cold block to 747). Synthesis gave 287,305 cells, 44,247 of them flip-flops, and 53,257 um2 with the macros, and the clock estimate was missed by 43 ps.

The two layouts below ran the unchanged flow scripts from the same outline rule. p17 is the RTL of ad5027a, p18 the RTL that adds the cold-block change (r16) and the packed side selects (r17), which is the RTL that the whole two-lane sign-off run reads.

Cells by unit
-------------

Figures from ``make picture`` on the floorplan of p18, after the scan swap and before any repair. Synthesis keeps names only on registers and clock gates, so every other cell is counted with the unit that most of its neighbours on nets of up to 16 pins belong to. Tie and filler cells of the floorplan are under "other".

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - Lane 0
     - 136,874
     - 19,995
     - 21,147
   * - Lane 1
     - 136,477
     - 19,995
     - 21,123
   * - Sample store, loader, job queue, block controller, APB and rate table
     - 14,558
     - 3,545
     - 2,575
   * - Selector and result packer
     - 2,225
     - 718
     - 409
   * - Other
     - 913
     - 0
     - 80
   * - Total
     - 291,047
     - 44,253
     - 45,333

Inside lane 0 the predictor with its strip and reference buffers has 59,165 cells (9,512 um2), the transform engines with the transposition array 42,707 (6,364 um2), quantization and dequantization 19,536 (2,731 um2), reconstruction 10,392 (1,647 um2), cost 2,949 (507 um2), and lane control and the lane store wrapper 2,049 (377 um2).

Placement
---------

The first placement of p17 ended 221 ps short at SS. The repair after global placement started 336 ps short, judged the target out of reach at its default price of area (1.2% of area for 1% of period) and stopped after removing buffers, with no gate resized:

::

   [INFO RSZ-9933] Room was not short (32016 um^2 free, 67.8 % of the cells): further steps gained less than they cost
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.

At one lane (p16) the same repair had started 135 ps short and gone on to size 70,000 cells. A repair of the p17 placement at a price of 10% of area for 1% of period reached -41.8 ps for 0.3% more area, so every repair of the flow now uses that price (``tools/tools.mk``). The worst path of p17 also showed a second fault. The flow had left ``scan_mode`` free, so the reset bypass from ``rst_n`` to every flop was timed against one core period and spanned the die. That path exists only in the scan modes, where it has ten nanoseconds and no hold check, so the flow now holds ``scan_mode`` low as sign-off's functional mode does (``constraints/func.sdc``).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS at SS
     - Routed setup at SS
     - Routed hold at FF
     - Overflow at global route
     - Router violations
   * - p17, first placement
     - -221.4 ps
     - not run
     - not run
     - 119 edges
     - not run
   * - p17, price and ``scan_mode`` fixed
     - +4.5 ps
     - +0.6 ps
     - +9.2 ps
     - 60 edges
     - 0
   * - p18
     - -15.2 ps
     - +0.7 ps
     - +9.7 ps
     - 55 edges
     - 0

Slacks are the flow's own, with its extraction. Overflow counts gcell edges over their adjusted capacity, all of which had free tracks. The placed slack of p18 lies within the -37 ps aimed for before the clock tree and is listed in ``signoff/pending`` (``placed_setup_slack``).

The placement follows the plan without region constraints (``doc/images/placed.png``, blue lane 0, red lane 1, green sample store and front end, yellow selector and packer). Lane 1 fills the north half between the sample store and its store in the north-east corner, and lane 0 the south half and the area under the sample store. The selector and packer sit between the two lane stores by the ``res_`` pins. Inside lane 1 (``doc/images/placed_lane1.png``) the predictor lies west, then reconstruction, the transform engines next to the lane store, and quantization and cost to the south-east. Reconstruction sits between predictor and transforms because it sends the boundary line back to the predictor every strip.

Checks on p18
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan check (utilization, keep-outs, pin sides, macro orientation, chains, layers)
     - pass; core 372.222 x 248.130 um at 61.95%
   * - SLVT share and utilization
     - 20.1% of logic cells, 66.31% of the core after routing
   * - Clock arrivals of port registers against the mean
     - worst +11.5 ps at SS and -12.3 ps at FF on ``clk``, -3.2 ps on ``pclk`` (limit 30)
   * - Scan shift on the routed netlist
     - all 16 chains, 15 of 2,895 or 2,896 flops on ``clk`` and one of 825 on ``pclk``
   * - Equivalence of the routed netlist to the RTL
     - equivalent, scan held off, in about 3 minutes

A partial sign-off run on p17 with four jobs (lock, design, size, structure, equiv and the layout and timing checks) was stopped by the kernel after 12 minutes. The sign-off command's own process held 26 GB when the machine ran out of memory, with other jobs holding about 17 GB. The design, size, structure and equiv checks had passed by then. The whole run on p18 therefore has the machine to itself.

Worst paths and congestion on p18
---------------------------------

The paths that now span the die all have slack at SS on the routed database with its SPEF (``scripts/stage_timing.tcl`` and a report to each group of registers):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst setup slack at SS
   * - Broadcast registers at the lanes (``bc_data_q``)
     - +484.6 ps
   * - Best-cost copies in both lanes (``best_cost_q``)
     - +196.1 ps
   * - Strip start registers at the lanes (``st_valid_q``)
     - +318.9 ps
   * - Block controller
     - +65.4 ps
   * - Selector (``round_cost``, from the lanes' cost units)
     - +25.1 ps
   * - Result packer (``res_data``)
     - +14.9 ps

The 400 worst endpoints of ``clk`` all lie inside the lanes: quantization 83, predictor 62, short engine 54, reconstruction 54, long engine 69, transposition array 34, cost 28 and the lane stores' read registers 14. The worst is +0.7 ps. Hold is +16.5 ps at SS and +9.7 ps at FF.

Global routing left 55 gcell edges over their adjusted capacity, each by one track and all with free tracks. Of the 53 that its congestion report places, 37 lie in the north-east corner around lane 1's store, where the lane's write and drain buses enter the channel between its two macros, 4 around lane 0's store, 11 in lane 0's logic south of the sample store and one in lane 1's logic. Detailed routing ended with no violations.

Idle power on p18
-----------------

``make idle-power`` on p18 (workload and idle runs of the testbench on the routed netlist, SAIF windows from the runs' own markers, SS corner, leakage from each cell's input states as run record r18 describes):

::

   standard cells                        full load           idle
   window                           2321 to 18575 ns 2491 to 6935 ns
   internal power                       63.9756 mW      1.2603 mW
   switching power                      35.6675 mW      1.1313 mW
   leakage power                         8.7707 mW      8.9549 mW
   total power                         108.4139 mW     11.3466 mW
   leakage as the engine gives it        6.1151 mW      8.9463 mW
   idle ratio 10.47%, limit 15.00%

Idle leakage still lies slightly above full-load leakage, by 0.18 mW. That is the real part that r18 found at one lane: with the clock gates closed, almost every scan flip-flop holds its clock low through the idle window, and an SDFHx1 leaks about 30% more in that state. The engine's own leakage figure for full load (6.12 mW) is low for the reason r18 gives.
