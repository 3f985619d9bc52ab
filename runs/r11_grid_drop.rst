Run r11: supply drop at the top rows and in the macro channels
===============================================================

The whole sign-off run r09 on p07 failed the static drop limit on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.6007 % (at most 3), 25.2 mV at clkbuf_6_0__f__025195_ (33.858, 185.22)

Its voltage file shows two causes. The top band of rows, from y = 178 um to the core's top edge at 188.7 um, reads 10 to 16 mV across the whole width, against 5 to 7 mV a little lower. The M6 straps come in pairs every 10.8 um, and the last VSS strap of the pattern (at 188.84 um) did not fit under the core's top edge, so pdngen left it out. VDD kept its strap at 188.46 um. The top rows therefore took their ground current down the M5 straps from the M6 strap at 178 um. The worst cells sit at the east end of the rows in the 16 um channel between the first two sample-store macros. That channel had one M5 strap pair, 8 um from either end of its rows, and the 18 nm rails are about 28 ohm per um with M1 and M2 together. The SRAM clock buffers and read registers at that end draw the most current of the channel.

The grid now has M5 straps every 5.4 um instead of 10.8, and the M6 and M8 patterns start 1 um lower, so that both M6 straps of the top pair fit and the M8 pairs stay halfway between the M6 pairs. M5 carried 23% of its routing capacity at global route, so the extra straps cost little there.

Run p12 took this grid on the netlist of p07, so that only the grid differs. The sign-off drop check needs the power check's activity and was not run on p12. The flow's own drop analysis at the end of the flow is vectorless, with far more power than the workload gives (0.51 W against 0.10 W) and the supply pins as sources, so its figures only compare the two grids:

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Worst drop VDD (mV)
     - Worst drop VSS (mV)
     - Average VSS (mV)
     - Overflow at global route
     - Routed setup at SS (ps)
   * - p07
     - M5 every 10.8 um
     - 169
     - 350
     - 32.5
     - 20 edges
     - +8.6
   * - p12
     - M5 every 5.4 um, top M6 pair
     - 83
     - 88
     - 16.3
     - 24 edges
     - +7.1

The sign-off drop figure on the new grid comes with the next whole run.
