Run r10: idle power
===================

The specification limits idle standard-cell power to 15% of full load. ``make idle-power`` measures it on a routed netlist: the testbench's ``workload`` run (16x16 blocks of eight candidates, back to back) and its ``idle`` run (clocks running, table committed, no jobs) are simulated on the routed netlist with cell models without delays, each dumped to SAIF over exactly the window that the run prints, and the timing engine reports power at SS with the extracted parasitics. The macros' typical-only power is left out of both figures. The check fails above 15%, when fewer than 95% of the standard-cell pins get activity from the dump, and when a log or dump does not match its window; it was seen to fail on an idle dump cut in half and on the workload run given as the idle one.

.. list-table::
   :header-rows: 1

   * - Run
     - Full load (mW)
     - Idle (mW)
     - Of which leakage at idle (mW)
     - Clock network, full load and idle (mW)
     - Ratio
   * - p08
     - 53.99
     - 5.45
     - 3.52
     - 18.28, 1.34
     - 10.1%
   * - p11
     - 53.86
     - 6.01
     - 4.12
     - 16.87, 1.20
     - 11.2%
   * - p15 (RTL of 54365a8)
     - 54.62
     - 6.41
     - 4.59
     - 16.39, 1.14
     - 11.7%
   * - p16 (RTL freeze at eea1c03)
     - 52.05
     - 5.23
     - 3.37
     - 15.93, 1.08
     - 10.0%

The root and lane gates take the clock network from 17 mW to 1.2 mW when the engine is idle, so leakage at the hot slow corner is most of what is left. 99.8% of the standard-cell signal pins took their activity from the dump. Glitch power is not counted, which lowers full load more than idle, and the macros' read data outputs are not annotated. SS was chosen as the only operating point that the specification names; at TT a trial route gave 4.9%. Each measurement takes about 21 minutes, so it runs in ``make signoff`` and not in CI.
