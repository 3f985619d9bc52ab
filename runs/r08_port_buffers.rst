Run r08: port buffers kept through repair
=========================================

The whole sign-off run on p07 failed its electrical check on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

Timing repair had moved an OR gate onto the net between ``res_ready`` and its port buffer. In p08 ``res_ready`` was clean, but ``rst_n`` had lost its port buffer altogether and drove an AND gate and a flip-flop directly. The flow buffers every port at global placement, and its later repairs are free to undo that.

``flow/place_repair.tcl`` now gives every port net other than the clocks and the unread reserved inputs exactly one buffer once the setup repair at placement is done, and marks these nets so that no later repair touches them. Three runs led there:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Ports on more than a buffer
   * - p09
     - port nets marked only
     - +12.2
     - +6.3
     - 1 (``rst_n``, no buffer)
   * - p10
     - buffers inserted, then the repair
     - -43.5
     - +13.7
     - 0
   * - p11
     - the repair, then the buffers
     - +13.1
     - +10.8
     - 0

In p10 the first version inserted the buffers before the repair, which then resized no cell at all and ended at -51.6 ps, so the order was turned round. An earlier try of p10 also buffered the supply nets and the unread inputs, and failed at global routing with no pin access on the supply pins; both are left out now.

p11 (commit cbe0a33, RTL of 469c0e2) took 272 s from floorplan to GDS. It has 0 router violations, setup +10.8 ps at SS and hold +7.2 ps at FF by the flow's extraction, 41 gcell edges one track over the adjusted capacity with free tracks, SLVT 17.1% of logic cells, 65.60% of the core in cells and macros, and the port registers within 11.6 ps of the mean clock arrival. Its scan shift passes through all 16 chains and its routed netlist is proved equal to the RTL. The sign-off command's electrical check was not run on p11.
