Run r18: idle leakage above full-load leakage
=============================================

On p16 the idle power check of r10 gave an idle ratio of 10.0%, but its standard-cell leakage was 3.37 mW at idle and 2.29 mW at full load. The ASAP7 leakage depends on the state of each cell's pins, but a rise of 47% for an engine that does nothing was too large to quote without a cause. The report split it by group as follows:

.. code-block:: text

   full load      Combinational  6.2562e-03 5.2335e-03 1.5642e-03 1.3054e-02
   idle           Combinational  1.9766e-04 7.7420e-05 2.5964e-03 2.8714e-03

Sequential cells went from 0.516 to 0.562 mW and the clock network stayed at 0.21 mW, so the rise sat in the combinational cells.

Measurement checks
------------------

The inputs of the check were ruled out first. Both windows match the dumps exactly (2321 to 34196 ns for the workload, 2491 to 6935 ns for idle). In both windowed copies every one of the 944,508 nets has low plus high time equal to the window, and none has unknown time. Both runs annotate the same 716,030 of 717,699 standard-cell signal pins (99.77%), with the same 917 pins left to the engine's default and 752 clock pins. No instance name holds a '/', and the 24,784 instances with escaped names (bus indices in their names) all have their pins in the dump. The windows, the coverage and the names are therefore alike in both runs.

Cause
-----

Per instance, the timing engine gave full-load leakage below the lowest leakage state of the cell. An SLVT full adder (``FAx1_ASAP7_75t_SL``) leaks between 93 and 155 nW in each of its eight states, yet ``_172302_`` was given 35.2 nW under load and 93.1 nW at idle:

.. code-block:: text

   _172302_  full  A 0.254  B 0.253  CI 0.259  CON 0.749  SN 0.736   35.2 nW
   _172302_  idle  A 0      B 0      CI 0      CON 1      SN 1       93.1 nW

The ASAP7 leakage conditions name the outputs as well as the inputs, for example ``(A * B * CI * !CON * !SN)``. The engine weighs each condition by the product of the duties of all its pins, as if the outputs were independent of the inputs, and these libraries have no ``cell_leakage_power`` to cover the rest. An inverter whose input is high half of the time gets a weight of 0.25 for ``(A * !Y)`` and 0.25 for ``(!A * Y)``, so half its leakage is lost. A net that is held still has a duty of exactly 0 or 1, and then the product is right. The engine's figure was reproduced for all but 556 of the 176,708 standard cells from the dumped duties with this product (the rest differ by 0.015 uW in total), so the full-load figure was too low and the idle one was right.

.. list-table:: Leakage of the cells that lost most under load (uW)
   :header-rows: 1

   * - Cell
     - Count
     - Full load, engine
     - Full load, input states
     - Idle, engine
     - Idle, input states
   * - FAx1_ASAP7_75t_SL
     - 2,675
     - 115.2
     - 333.7
     - 336.2
     - 336.2
   * - FAx1_ASAP7_75t_L
     - 7,500
     - 56.5
     - 146.3
     - 146.8
     - 146.8
   * - BUFx3_ASAP7_75t_SL
     - 1,548
     - 131.4
     - 190.8
     - 189.1
     - 189.4
   * - INVx1_ASAP7_75t_SL
     - 4,377
     - 86.4
     - 135.9
     - 131.8
     - 131.9

Fix
---

``scripts/idle_power.tcl`` now takes standard-cell leakage from the Liberty files itself. For each cell it tabulates the leakage of every combination of its inputs, with each output set by its function, and weighs the table by the input duties from the dump. The output of a stored state (``QN`` and ``Q`` of the flip-flops, ``GCLK`` of the clock gates) has no function of the inputs and keeps its own duty. Internal and switching power still come from the engine, and the engine's leakage stays in the report as a line of its own. The check fails when a cell of the netlist has no leakage states in the libraries. Nothing in it depends on the lane count.

Results
-------

Both rows use the same p16 dumps, netlist and parasitics at SS. The first is the p16 measurement of r10 (commit 5684044), the second is ``make idle-power`` with this fix on those files.

.. list-table:: Standard-cell power on p16 at SS (mW)
   :header-rows: 1

   * - Run
     - Leakage, full load
     - Leakage, idle
     - Total, full load
     - Total, idle
     - Ratio
   * - p16, engine leakage
     - 2.289
     - 3.366
     - 52.054
     - 5.230
     - 10.05%
   * - p16, leakage from input states
     - 3.323
     - 3.367
     - 53.088
     - 5.230
     - 9.85%

.. code-block:: text

   leakage power                         3.3230 mW      3.3668 mW
   total power                          53.0881 mW      5.2304 mW
   leakage as the engine gives it        2.2890 mW      3.3662 mW
   idle ratio 9.85%, limit 15.00%
   IDLE POWER PASS

Idle leakage is now 1.3% above full load, and that part is real. Most of it comes from the scan flip-flops. Closed gates hold the clock of 23,943 of the 24,182 low through the whole idle window, against 932 through the workload, and an ``SDFHx1`` leaks about 30% more with its clock low than with it high, whatever its other pins hold. That takes the sequential cells from 0.719 to 0.757 mW. The combinational cells hold whatever states the registers feeding them keep after reset. For example, of the SLVT full adders 418 sit with all inputs low (93 nW) and 487 with all inputs high (155 nW).

Not checked
-----------

The engine also weighs internal power by conditions that name outputs. Its source divides those weights by their sum, so the lost share should not lower internal power the same way, but internal power was not computed from input states to confirm it. The duties of the inputs of one cell are still taken as independent, which the dump cannot improve on. The idle run starts from reset with no job ever run, and an engine parked after a frame may hold other states. The fix was run on the p16 files only, without new simulations. ``make test-idle-power`` passed with it on the same files: the dump cut in half and the workload given as the idle run were both rejected. Reading the Liberty files adds about a minute to each measurement.
