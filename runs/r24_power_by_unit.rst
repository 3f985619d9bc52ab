Run r24: power by unit and by kind at TT and SS
===============================================

The hand-off gives full-load power by unit and by kind at TT and at SS, and the idle standard-cell power against full load at both corners. ``make power-report`` measures them on p18, the routed layout of the two-lane RTL freeze. p18 is not the signed-off layout, so every figure here is to be renewed on that layout by the same target.

The measurement reads the routed netlist, its SPEF and its constraints, and the ``workload`` and ``idle`` dumps that ``make idle-power`` made on this netlist during r22. The dumps were not simulated again. Each corner is one timing session with the kit's libraries of that corner (TT at 0.7 V and 25 C, SS at 0.63 V and 100 C). Both read the same dumps, since a simulation without delays gives the same toggles at every corner. The dumps are windowed and standard-cell leakage is taken from each cell's input states exactly as in the idle power check (r18), so the SS figures repeat that check's.

Every SRAM macro is counted at 3 mW, the figure that the requirements set for the drop analysis, and the macros add no idle power to the ratio, which is of standard cells alone. Their typical-only model gives 29.7 mW for the eight at full load, which is not used.

Cells and units
---------------

Synthesis keeps hierarchical names only on registers and clock gates. Every other cell takes the unit that most of its neighbours on nets of up to 16 pins belong to, repeated until no cell changes, and a buffer that reaches no named cell that way takes the unit of most cells on its nets, whatever their size. This is the rule of the placement pictures, run on the routed DEF. The pictures used to stop after 12 steps and leave those buffers out, so ``make picture`` now counts the floorplan of p18 slightly differently from r19 (136,896 cells in lane 1 against 136,477, and 16 cells without a unit against 913). The clock tree is counted apart, as every cell whose outputs are all on clock nets: 7,103 buffers, inverters and clock gates, the cells that the timing engine puts in its clock group. Flip-flops stay in their units with the internal power of their clock pins.

The check fails when a cell of the netlist has no unit or has two, when the internal, switching or engine leakage power of the units differs from the engine's standard-cell total by more than 0.1%, when the clock tree differs from the engine's clock group by as much, when fewer than 95% of the signal pins have dumped activity, when idle is above 15% of full load at either corner, and when a table or report is missing or has a line that it cannot read. ``make test-power-report`` shows it failing on each of four inputs made from the TT measurement:

.. code-block:: text

   POWER REPORT FAIL: 1 cells of the TT netlist have no unit, _319483_ among them
   POWER REPORT FAIL: _319483_ is assigned twice in .../units_twice.txt (lane 1 predictor, selector and packer)
   POWER REPORT FAIL: TT full: internal power of the units sums to 75.6832 mW, the engine's standard-cell total is 74.6824 mW
   POWER REPORT FAIL: idle standard-cell power is 100.00% of full load at TT, above 15.00%

Results
-------

.. list-table:: Full-load power of p18 by unit (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - SRAM
     - Cells at TT
     - Total at TT
     - Cells at SS
     - Total at SS
   * - Sample store and front end
     - 18,031
     - 12.0
     - 3.18
     - 15.18
     - 2.71
     - 14.71
   * - Lane 0 predictor
     - 65,939
     -
     - 12.80
     - 12.80
     - 11.08
     - 11.08
   * - Lane 0 transforms and transposition
     - 48,416
     -
     - 19.90
     - 19.90
     - 18.94
     - 18.94
   * - Lane 0 quantization
     - 21,290
     -
     - 2.89
     - 2.89
     - 3.07
     - 3.07
   * - Lane 0 reconstruction and cost
     - 15,188
     -
     - 1.88
     - 1.88
     - 2.02
     - 2.02
   * - Lane 0 control and store
     - 3,174
     - 6.0
     - 0.61
     - 6.61
     - 0.51
     - 6.51
   * - Lane 1 predictor
     - 65,318
     -
     - 12.92
     - 12.92
     - 11.19
     - 11.19
   * - Lane 1 transforms and transposition
     - 48,743
     -
     - 20.33
     - 20.33
     - 19.41
     - 19.41
   * - Lane 1 quantization
     - 21,005
     -
     - 2.77
     - 2.77
     - 2.97
     - 2.97
   * - Lane 1 reconstruction and cost
     - 14,910
     -
     - 1.94
     - 1.94
     - 2.03
     - 2.03
   * - Lane 1 control and store
     - 3,506
     - 6.0
     - 0.75
     - 6.75
     - 0.63
     - 6.63
   * - Selector and packer
     - 3,185
     -
     - 0.22
     - 0.22
     - 0.20
     - 0.20
   * - Clock tree
     - 7,103
     -
     - 41.94
     - 41.94
     - 33.67
     - 33.67
   * - Total
     - 335,808
     - 24.0
     - 122.13
     - 146.13
     - 108.42
     - 132.42

A lane takes 38.1 to 38.7 mW of cell power at TT and 35.6 to 36.2 mW at SS, or 44 and 42 mW with its two macros. Half of it is in the transform engines and transposition arrays, and a third in the predictor with its strip and reference buffers, nearly all of it internal power (11.5 of 12.8 mW at TT). The clock tree is 34% of the cell power at TT and 31% at SS.

.. list-table:: Standard-cell power of p18 by kind (mW)
   :header-rows: 1

   * - Corner and run
     - Internal
     - Switching
     - Leakage
     - Total
     - Idle against full load
   * - TT, full load
     - 74.68
     - 46.14
     - 1.31
     - 122.13
     -
   * - TT, idle
     - 1.53
     - 1.44
     - 1.33
     - 4.30
     - 3.52%
   * - SS, full load
     - 63.98
     - 35.67
     - 8.77
     - 108.42
     -
   * - SS, idle
     - 1.26
     - 1.13
     - 8.96
     - 11.35
     - 10.47%

Full load is higher at TT than at SS, because the dynamic power follows the square of the supply (0.7 V against 0.63 V) and the dumps give the same toggles at both corners. Leakage at SS (100 C) is 6.7 times that at TT (25 C), and it is 79% of the idle power at SS, so the idle ratio is set by the slow corner. Both corners pass the 15% limit. At TT the idle power is mostly in the sample store and front end (1.68 mW) and the clock tree (1.37 mW).

The report's own lines at SS:

.. code-block:: text

   clock tree                                7103    16.168    16.981     0.523    33.672    0.0    33.672    1.546
   total                                   335808    63.979    35.671     8.771   108.420   24.0   132.420   11.347
   every one of 335808 standard cells and 8 macros is counted in exactly one unit
   SRAM macros: 8 at 3 mW each, as the drop analysis assumes; their own model gives 29.695 mW at full load, which is not used
   pins with dumped activity: 99.83% full load, 99.83% idle
   idle standard-cell power at SS: 11.347 of 108.420 mW, ratio 10.47%, limit 15.00%

The SS session took 43 minutes and 8.6 GB, and the TT session 51 minutes on a machine shared with other layout runs. The unit table takes a minute and the sums and checks about 15 seconds a corner. ``make power-report`` lists the SAIF files as inputs, so where their simulation's inputs are newer, as in a new checkout beside an old ``build/``, it simulates again (about 45 minutes). Here it ran as ``make power-report -o $PWD/build/power/workload.saif -o $PWD/build/power/idle.saif``, which keeps the dumps as they are.

Not checked
-----------

The unit of a cell without a hierarchical name is a vote of its neighbours, so logic between two units can land in either. The unit totals match the engine's totals, but the split between neighbouring units was not compared with a netlist that keeps its hierarchy. Glitch power is not counted, since the dumps come from a netlist simulation without delays. The macros' own power is an assumption. The figures at TT use the same dumps as at SS and were not compared with a simulation at TT timing. The idle run starts from reset with no job ever run, as in r10 and r18. Filler, decap and tap cells are not in the netlist and are not counted.
