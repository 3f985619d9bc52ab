Run r25: hand-off views of p18 and the check of its timing models
=================================================================

The hand-off views were built from p18, the routed two-lane layout, with ``make views VIEWS_LAYOUT= FLOW_THREADS=4``, so the flow was not run again. The small views were then copied into ``views/`` with ``make views-commit``, which also wrote ``views/MANIFEST``, and the Liberty models were held to the flat block with ``make check-views``. Other jobs ran on the machine throughout (load average 13 to 14 on 15 cores), and every session ran alone with four threads.

Views
-----

The GDS and the netlist without supply pins are the flow's own files. The SPEF is the flow's one extraction, given under each corner's name (as hard links), since ASAP7 has one set of RC rules for every corner. The abstract and the netlist with supply pins were written in one session on the routed database, and each Liberty model in a session of its own with only that corner's libraries loaded, from the functional constraints without ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
     - Committed
   * - GDS
     - ``isp_top.gds``
     - 472,494,824
     - no
   * - Netlist without supply pins
     - ``isp_top.v``
     - 43,863,026
     - no
   * - Netlist with supply pins, physical-only cells included
     - ``isp_top_pg.v``
     - 76,768,751
     - no
   * - SPEF at SS, TT and FF (one extraction)
     - ``isp_top_ss.spef``, ``isp_top_tt.spef``, ``isp_top_ff.spef``
     - 433,008,411 each
     - no
   * - Abstract
     - ``isp_top.lef``
     - 90,642
     - yes
   * - Liberty models at SS, TT and FF
     - ``isp_top_ss.lib``, ``isp_top_tt.lib``, ``isp_top_ff.lib``
     - 1,360,880, 1,369,281 and 1,348,485
     - yes
   * - Constraints of the functional and scan shift modes
     - ``isp_top_func.sdc``, ``isp_top_shift.sdc``
     - 5,019 and 3,550
     - yes

``make views`` took 261 s and at most 2.8 GB. The abstract and the netlist with supply pins took 8 s, and the models took 80 s (SS), 82 s (TT) and 91 s (FF). A first run gave the same SS model, byte for byte. Each model session warned that path exceptions with ``-to`` are left out of the model. The only such exceptions in the functional constraints are the bounds and hold exceptions between ``clk`` and ``pclk``, and no port arc of the models crosses between the clocks. The committed views are listed under ``[[rebuilt]]`` in ``signoff/isp_top.toml``, which ``signoff validate`` read without fault.

The manifest gives each view's size and sha256. The GDS carries the date of the GDS merge in its BGNLIB record and in every BGNSTR record (335 structures), so its checksum is taken with those date words set to zero. The SPEF's ``*DATE`` line (empty here) is left out of its checksum. ``make check-views-manifest`` found every view equal in 27 s (70 s in its first form, which split the SPEF files into lines). ``make test-check-views-manifest`` failed the abstract with its size changed and the GDS with one byte changed, and passed the GDS with only its library date changed:

.. code-block:: text

   isp_top.lef: 90631 bytes, manifest 90642
   isp_top.lef: checksum differs (whole file)
   views manifest: FAIL

Timing models against the flat block
------------------------------------

For every port, the check compares the model's setup, hold and clock-to-output with the flat timing of the routed database with the flow's SPEF, under the constraints that the model was written from, at SS and at FF. The flat figures are taken from the port's own arrival, so that the input and output delays drop out: setup is the data delay plus the register's setup time less the capture clock's latency, hold the reverse, and clock-to-output the arrival at the port after the launching edge. The models are read at two points of their tables, with input transitions of 0 ps (as the constraints leave the ports) and 40 ps on data and clock ports alike, and with the constraints' 10 fF on each output. Differences in picoseconds, model minus flat:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input transition
     - Setup (380 arcs)
     - Hold (380)
     - Clock-to-output late (618)
     - Clock-to-output early (618)
   * - SS
     - 0 ps
     - +0.09
     - -0.01
     - +1.14
     - -0.60
   * - SS
     - 40 ps
     - -3.96
     - +0.01
     - +1.13
     - -0.61
   * - FF
     - 0 ps
     - +0.04
     - +0.01
     - +0.44
     - -0.33
   * - FF
     - 40 ps
     - -3.94
     - +0.02
     - +0.43
     - -0.33

The largest difference is 3.96 ps at SS and 3.94 ps at FF, both on the setup of ``job_data[34]`` at 40 ps, so both models pass the tolerance of 5 ps. At 40 ps the model's setup lies up to 4 ps below the flat one on inputs with long nets inside the block (72 of 380 arcs at SS differ by more than 2 ps, all on pins of 7 fF and more, ``job_data[34]`` has 23.5 fF), while inputs below 4.7 fF agree within 0.6 ps. The clock-to-output residue of about 1 ps comes from linear interpolation along the load axis. ``make check-views`` took 65 s for both corners, at most 2.5 GB. ``make test-check-views`` raised the setup of ``job_valid`` in a copy of the SS model by 40 ps at the table's first point, and the check failed it:

.. code-block:: text

   at 0 ps: job_valid setup rise to clk: model -223.1, flat -263.1, differs by +40.0
   largest difference at SS: 40.00 ps, tolerance 5 ps
   liberty check SS: FAIL

No compared path starts or ends at an SRAM pin at either corner, since the ports' paths begin and end at registers, so no port arc of the models rests on the SRAMs' typical-only views. The clocks' ``minimum_period`` (740.0 ps for ``clk`` at SS) counts the paths to and from the SRAMs among the rest, and is an estimate where they bind. The setup arcs of ``rst_n`` and ``presetn`` were not compared, because the constraints bound those inputs with ``set_max_delay -ignore_clock_latency``, and a Liberty setup arc counts from the clock pin with the tree's latency. Neither has a hold arc, as the constraints cut hold from both.

Reading the models
------------------

The first form of the check read the clock-to-output tables at the 10 fF outside the block alone, and found the models up to 35 ps short:

.. list-table::
   :header-rows: 1

   * - Check at SS, 0 ps
     - Late, largest difference
     - Early, largest difference
   * - Tables read at 10 fF
     - -35.11 (``scan_out[14]`` rise)
     - -32.21 (``scan_out[14]`` rise)
   * - Tables read at 10 fF plus the pin's own capacitance
     - +1.14 (``res_data[52]`` rise)
     - -0.60 (``res_data[96]`` fall)

The model gives each output pin the capacitance of its net inside the block (8.2 fF on ``res_data[108]``, whose table starts at that value) and indexes its tables by the total load, as a timer sums them. The check now adds the pin's capacitance to the load, and the models themselves were right.

The clock-to-output arcs carry no derate, while the setup and hold arcs include the constraints' 5%. A flat session at SS with the derates taken out gave ``apb_pready`` rising 342.8 ps late and 326.5 ps early, against 343.0 and 326.3 ps in the model. A timer derates a model's delay arcs itself, so the check multiplies the clock-to-output arcs by 1.05 late and 0.95 early, as read from the constraints, and the manifest tells the reader to use the same derates.

Not run or not checked
----------------------

The TT model was written but not compared with the flat block. The models were checked at two input transitions and one load, not over their whole tables, and their minimum period, pulse width and clock tree arcs were not compared. The models are of the functional mode only. The abstract was not checked against the layout, and the sign-off command's rebuilt check, which holds ``views/`` to ``build/views/``, was not run.
