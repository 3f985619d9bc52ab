Run r30: power by unit and by kind, and the hand-off pictures, on p20
=====================================================================

``make power-report`` and ``make picture`` were run on p20, the routed layout of commit 3c12768 and later that the whole run r29 judged in part. p20 is not yet signed off; if the whole run signs it off as it stands, these are the hand-off figures. They renew those of r24 and of the pictures of p18.

Power
-----

The measurement reads the routed netlist, its SPEF and its constraints, and the ``workload`` and ``idle`` dumps that ``make idle-power`` made on this netlist (run record r28). The dumps were not simulated again: the target ran as ``make -j2 power-report -o $PWD/build/power/workload.saif -o $PWD/build/power/idle.saif``. Each corner is one timing session with only that corner's libraries (TT at 0.7 V and 25 C, SS at 0.63 V and 100 C). Both ran side by side at three threads each, from 02:15 to 02:49 UTC, after r29 had been stopped.

The first pass failed on its own check: one AND2 cell at TT had an internal power of -5.0e-15 W, and the check took any negative figure as an unread one. Liberty's internal power tables may hold negative energies, so a cell's internal power can come out slightly below zero. The check now allows that for internal power alone, and still fails on negative switching power, leakage or total, and on any figure that is not finite. ``make test-power-report`` has a fifth bad input for this, a negative switching power, and fails on it as it does on the other four:

.. code-block:: text

   POWER REPORT FAIL: .../bad/negative/TT/full_instances.tsv line 10: switching power -3.66618e-08 is negative or not finite
   power report checks reject all five bad inputs

Every SRAM macro is counted at 3 mW, the figure that the requirements set for the drop analysis, and the macros add no idle power to the ratio, which is of standard cells alone. Their typical-only model gives 29.7 mW for the eight at full load, which is not used.

.. list-table:: Full-load power of p20 by unit (mW), from ``build/power_report/power_report.txt``
   :header-rows: 1

   * - Unit
     - Cells
     - SRAM
     - Cells at TT
     - Total at TT
     - Cells at SS
     - Total at SS
   * - Sample store and front end
     - 18,273
     - 12.0
     - 3.22
     - 15.22
     - 2.76
     - 14.76
   * - Lane 0 predictor
     - 66,240
     -
     - 12.87
     - 12.87
     - 11.13
     - 11.13
   * - Lane 0 transforms and transposition
     - 48,444
     -
     - 19.85
     - 19.85
     - 18.88
     - 18.88
   * - Lane 0 quantization
     - 21,154
     -
     - 2.85
     - 2.85
     - 3.03
     - 3.03
   * - Lane 0 reconstruction and cost
     - 14,426
     -
     - 1.87
     - 1.87
     - 1.94
     - 1.94
   * - Lane 0 control and store
     - 2,965
     - 6.0
     - 0.54
     - 6.54
     - 0.46
     - 6.46
   * - Lane 1 predictor
     - 65,922
     -
     - 13.01
     - 13.01
     - 11.25
     - 11.25
   * - Lane 1 transforms and transposition
     - 48,094
     -
     - 19.74
     - 19.74
     - 18.80
     - 18.80
   * - Lane 1 quantization
     - 21,255
     -
     - 2.85
     - 2.85
     - 3.03
     - 3.03
   * - Lane 1 reconstruction and cost
     - 14,364
     -
     - 1.92
     - 1.92
     - 2.03
     - 2.03
   * - Lane 1 control and store
     - 3,304
     - 6.0
     - 0.59
     - 6.59
     - 0.50
     - 6.50
   * - Selector and packer
     - 3,383
     -
     - 0.22
     - 0.22
     - 0.19
     - 0.19
   * - Clock tree
     - 6,439
     -
     - 38.52
     - 38.52
     - 30.89
     - 30.89
   * - Total
     - 334,263
     - 24.0
     - 118.05
     - 142.05
     - 104.88
     - 128.88

.. list-table:: Standard-cell power of p20 by kind (mW), the report's total rows
   :header-rows: 1

   * - Corner
     - Internal
     - Switching
     - Leakage
     - Full load
     - Idle
     - Idle against full load
   * - TT
     - 71.96
     - 44.83
     - 1.26
     - 118.05
     - 4.32
     - 3.66%
   * - SS
     - 61.77
     - 34.65
     - 8.46
     - 104.88
     - 11.12
     - 10.60%

Both corners pass the 15% limit, and the ratio is set by the slow corner, where leakage at 100 C is 6.7 times that at TT. The idle figure at SS equals that of ``make idle-power`` on the same layout (r28). Against p18 (r24), full load is 4.1 mW lower at TT and 3.5 mW lower at SS, most of it in the clock tree (38.5 mW against 41.9 at TT, with 6,439 cells against 7,103).

The report's own lines at SS:

.. code-block:: text

   clock tree                                6439    14.111    16.326     0.447    30.885    0.0    30.885    1.435
   total                                   334263    61.773    34.650     8.456   104.879   24.0   128.879   11.120
   every one of 334263 standard cells and 8 macros is counted in exactly one unit
   SRAM macros: 8 at 3 mW each, as the drop analysis assumes; their own model gives 29.695 mW at full load, which is not used
   pins with dumped activity: 99.83% full load, 99.83% idle
   idle standard-cell power at SS: 11.120 of 104.879 mW, ratio 10.60%, limit 15.00%

The limits of r24 hold here too: units of cells without a hierarchical name are a vote of their neighbours, glitch power is not counted, the macros' power is assumed, TT uses the dumps made at SS timing, and filler, decap and tap cells are not counted.

Pictures
--------

``make picture`` (``PICTURE_RUN`` is now p20) and ``make routed-picture`` drew the hand-off pictures of p20 into ``build/pictures/`` and ``build/layout/``, and they replace p18's in ``doc/images/``: the placement by unit and inside lane 1, the clock tree, the supply grid, the congestion map, the signal layers M2 to M7 apart, the placed views and the routed view. The congestion picture's own global route of the routed netlist used 35.9% of the tracks with no overflow (M2 58.5%, M3 53.3%, M7 5.4%). ``doc/images/README.rst`` says what each picture shows.
