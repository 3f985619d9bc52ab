Runs
====

``signoff.csv`` beside this table is written by the sign-off command (``signoff run --record``). Its bench, size, area, slack and power figures are p23's, renewed by a group run with ``--only`` and ``--record`` (r32). Its exception, endpoint and wire-length figures are still those of the whole run on p16 (r12), since no whole run at two lanes has reached its end (r20, r21 and r22 on p18, r29 on p20). One row per run that decided something. Timing is at the slow corner, with ideal clocks up to placement and the built tree after it; hold is at the fast corner. Cells are the synthesized standard cells; area is the synthesized area with the macros included, by their Liberty areas (8,538 um2 at one lane, 11,573 um2 at two).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s01
     - before 1da4802 (two lanes)
     - synthesis
     - 245,751
     - -1,537 (estimate)
     -
     - not run
     - not run
     - not run
     - 47,006
     - r01
   * - s02
     - before 1da4802 (one lane)
     - synthesis
     - 134,841
     - -640 (estimate)
     -
     - not run
     - not run
     - not run
     - 27,846
     - r01
   * - p01
     - 35bab32 flow, RTL before c20e41f
     - detailed placement
     - 144,168
     - -287.4
     - -478.9
     - not run
     - not run
     - not run
     - 28,853
     - r02
   * - p02
     - RTL between 46891fe and 07c8cfc
     - detailed placement
     - 168,283
     - -189.0
     - -60.0
     - not run
     - not run
     - not run
     - 32,209
     - r02
   * - p03
     - 10fc0e1 (CI entry on a clean checkout)
     - detailed placement, early sign-off
     - 157,570
     - -133.6
     - -26.8
     - not run
     - not run
     - not run
     - 31,112
     - r02
   * - p04
     - c7c5320 (backed out in 64aa95a)
     - detailed placement
     - 163,257
     - -236.4
     - -35.2
     - not run
     - not run
     - not run
     - 31,652
     - r02
   * - p05
     - cdab961
     - detailed placement with setup repair
     - 156,668
     - +8.7
     - 0
     - not run
     - not run
     - not run
     - 31,039
     - r04
   * - p06
     - 52d98e3
     - detailed placement with setup repair
     - 149,924
     - +14.1
     - 0
     - not run
     - not run
     - not run
     - 30,418
     - r04
   * - p07
     - 4fb2f9c (RTL of 52d98e3)
     - detailed routing, GDS
     - 149,924
     - +8.6
     - 0
     - +8.0 ps
     - 20 edges over adjusted capacity, none short of tracks
     - 0
     - 30,418
     - r06
   * - p08
     - 469c0e2
     - detailed routing, GDS
     - 156,153
     - +7.4
     - 0
     - +7.9 ps
     - 16 edges over adjusted capacity, none short of tracks
     - 0
     - 30,932
     - r07
   * - p09
     - flow of cbe0a33 in its first form
     - detailed routing, GDS
     - 156,153
     - +6.3
     - 0
     - not recorded
     - not recorded
     - 0
     - 30,932
     - r08
   * - p10
     - flow of cbe0a33 in its second form
     - detailed routing, GDS
     - 156,153
     - +13.7 (placed -43.5)
     - 0
     - no violations
     - not recorded
     - 0
     - 30,932
     - r08
   * - p11
     - cbe0a33
     - detailed routing, GDS
     - 156,153
     - +10.8
     - 0
     - +7.2 ps
     - 41 edges over adjusted capacity, none short of tracks
     - 0
     - 30,932
     - r08
   * - p12
     - 7328128 flow on the netlist of p07 (RTL 52d98e3)
     - detailed routing, GDS
     - 149,924
     - +7.1
     - 0
     - +9.4 ps
     - 24 edges over adjusted capacity, none short of tracks
     - 0
     - 30,418
     - r11
   * - p13
     - 7328128 flow, RTL 469c0e2
     - detailed routing, GDS
     - 156,153
     - +4.5
     - 0
     - +8.7 ps
     - 75 edges over adjusted capacity, none short of tracks
     - 0
     - 30,932
     - r11, r12
   * - p14
     - 54365a8 (RTL freeze)
     - detailed routing, GDS
     - 155,556
     - +11.8
     - 0
     - +6.7 ps
     - 64 edges over adjusted capacity, none short of tracks
     - 0
     - 30,880
     - r12
   * - p15
     - 3099539 (RTL of 54365a8)
     - detailed routing, GDS, whole sign-off
     - 155,556
     - +14.8
     - 0
     - +9.7 ps
     - 68 edges over adjusted capacity, none short of tracks
     - 0
     - 30,880
     - r12
   * - p16
     - eea1c03 (RTL freeze, block-start fix of r14)
     - detailed routing, GDS, whole sign-off
     - 158,805
     - +3.4
     - 0
     - +6.1 ps
     - 12 edges over adjusted capacity, none short of tracks
     - 0
     - 31,154
     - r12, r14
   * - s03
     - ad5027a (two lanes)
     - synthesis
     - 287,305
     - -43 (estimate)
     -
     - not run
     - not run
     - not run
     - 53,257
     - r16
   * - s04
     - 59dadce (two lanes, cold block start)
     - synthesis
     - 287,711
     - -55 (estimate)
     -
     - not run
     - not run
     - not run
     - 53,325
     - r16
   * - p17
     - 976d61d (RTL of ad5027a, two lanes)
     - detailed routing, GDS; partial sign-off stopped for memory
     - 287,305
     - +0.6 (placed +4.5)
     - 0
     - +9.2 ps
     - 60 edges over adjusted capacity, none short of tracks
     - 0
     - 53,257
     - r19
   * - p18
     - cb6d86d (two lanes, RTL of r16 and r17)
     - detailed routing, GDS, whole sign-off (r20, r21 and r22, none run to its end); rebuilt from the repository for r22 with the same figures
     - 290,921
     - +0.7 (placed -15.2)
     - 0
     - +9.7 ps
     - 55 edges over adjusted capacity, none short of tracks
     - 0
     - 53,723
     - r19, r20, r21, r22
   * - t01
     - 036d172 (RTL of cb6d86d), testbench with the block bound check
     - RTL simulation: the twelve testbench runs, workload seeds 1 to 100
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r23
   * - p18 power
     - power of p18 (layout of cb6d86d)
     - power by unit and by kind at TT and SS on the routed netlist, idle 3.52% of full load at TT and 10.47% at SS
     - 290,921
     - as p18
     - as p18
     - as p18
     - as p18
     - as p18
     - 53,723
     - r24
   * - v01
     - views of p18 (layout of cb6d86d)
     - hand-off views, Liberty models held to the flat block at SS and FF
     - 290,921
     - +0.7 (p18)
     - 0
     - +9.7 ps
     - as p18
     - 0
     - 53,723
     - r25
   * - c01
     - 5e8b95d (tools), cases in tests/cases/rtl_names
     - register-naming cases through synthesis, the stock layout and the rtl check: small module, short engine and transform path, once and twice
     - up to 115,025
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 (small cases)
     - not judged
     - r26
   * - p19
     - 21a0476 (RTL of r26 and the block-bound fix of r23), flow of cb6d86d
     - detailed routing, GDS, views; rtl check alone; outline drifted from the freeze
     - 287,257
     - +5.0 (placed -57.1, global route +7.6)
     - 0
     - +8.7 ps
     - 62 edges over adjusted capacity, none short of tracks
     - 0
     - 53,245
     - r23, r26, r28
   * - p20
     - 3c12768 and later (RTL of 21a0476, the frozen outline)
     - detailed routing, GDS, views, the project's own checks; rtl check alone; whole sign-off r29 stopped after 15 checks (13 passed, 2 with nothing to judge); power report and pictures (r30)
     - 287,257
     - +0.45 (placed +8.3, global route +2.2)
     - 0
     - +5.75 ps
     - 90 edges over adjusted capacity, none short of tracks
     - 0
     - 53,245
     - r28, r29, r30
   * - p21
     - b82cbbd (RTL of the reset mend, flow of p20)
     - detailed routing, GDS, views, the project's own checks
     - 289,792
     - +6.0 (placed -316.0)
     - 0
     - 0 violations
     - not read
     - 0
     - 53,544
     - r31
   * - p22
     - 8e79288 (staged setup repair at placement)
     - detailed routing, GDS, views, the project's own checks; 18 of the sign-off command's checks in groups with ``--only``, all passed but crossings (r31)
     - 289,792
     - +0.35 (placed -23.3, global route +5.5)
     - 0
     - +9.14 ps
     - 108 edges over adjusted capacity, none short of tracks
     - 0
     - 53,544
     - r31
   * - p23
     - 9dc4fee (reset selects of kept cells)
     - detailed routing, GDS, views, the project's own checks; every check of the sign-off command in groups with ``--only`` (r32)
     - 279,795
     - +12.5 (placed -75.4, global route -68.4)
     - 0
     - +5.68 ps
     - 116 edges over adjusted capacity, none short of tracks
     - 0
     - 52,587
     - r32
