Layout pictures
===============

Every picture here is generated, and the first part of its name gives the run whose layout it shows. ``make picture`` draws them again into ``build/pictures/`` from the layout in ``build/`` (``PICTURE_RUN`` names the run), and ``make routed-picture`` draws ``routed.png`` and ``routed_small.png``. Neither needs a display.

The hand-off pictures are drawn from the routed layout, 1,600 pixels across the 376.5 um die, with north at the top and the input pins on the west edge.

.. list-table::
   :header-rows: 1

   * - File
     - Shows
   * - ``p20_placement_units.png``
     - Every logic cell of the routed layout coloured by unit, with the SRAM macros in dark grey. Synthesis keeps names only on registers and clock gates, so every other cell takes the unit of most of its neighbours on small nets, and a buffer of a wide net that of most cells on its nets. The power report (run record r24) counts the cells by the same rule.
   * - ``p20_placement_lane1.png``
     - The units inside lane 1 in the same way, with the rest of the design in grey.
   * - ``p20_clock_tree.png``
     - The wires of the clock nets on all layers, with the outlines of the clock buffers, inverters and clock gates and of the macros.
   * - ``p20_supply_grid.png``
     - The supply straps from M5 up over the macro outlines: M5 and M7 vertical at 5.4 and 10.8 um, M6 horizontal at 10.8 um, and the M8 and M9 pairs at 21.6 um. The macros' own M4 supply bars, which the M5 straps cross, are pins of the macros and are not drawn. The M1 and M2 rails and all signal wires are hidden.
   * - ``p20_congestion.png``
     - Routing congestion by global routing cell, as the share of the cell's tracks that the global routes use, with the scale at the top right. The macros show as full because they block the lower layers. The routed netlist is routed again globally for this picture, with the flow's layers (M2 to M7) and its 25% track reduction, because the DEF does not carry the router's own grid. On p20 that route used 35.9% of the tracks with no overflow, against 90 edges over their adjusted capacity, none short of tracks, in the flow's own global route (run table, row p20).
   * - ``p20_signal_layers.png``
     - The signal and clock wires of M2 to M7, one layer a tile, with the macro outlines. Signal routing starts at M2, and M8 and M9 carry only the grid. At this scale every wire takes at least a pixel, so a sparse layer looks fuller than it is (the global route uses 5.4% of the M7 tracks on p20).

``placed.png`` and ``placed_lane1.png`` are the units of p20 after detailed placement, before the clock tree and the repairs. ``routed.png`` shows every layer of p23 at once, which hides the cells and most of the wiring, and ``routed_small.png`` is its copy for the README.
