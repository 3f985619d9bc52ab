Run r22: whole sign-off at two lanes, on p18 rebuilt from the repository
========================================================================

The machine that held r21 was replaced, and ``build/`` came back empty. ``make final`` on commit cf3238e rebuilt synthesis and the layout from the committed files in 858 s at eight threads. The RTL, flow scripts and functional constraints are those of the two-lane RTL freeze (cb6d86d), so this is p18 again. The rebuilt layout gave the figures that p18 gave: routed worst setup slack +0.69 ps and TNS 0 by the flow's extraction, 0 router violations, SLVT 20.1% of cells and 66.31% utilization (``make cell-figures``), and port registers within +11.5 ps of the mean clock arrival at SS and -12.3 ps at FF (``make clock-skew``).

The whole sign-off ran from a clean clone of cf3238e beside that build, with ``make -o final signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``. It started at 08:53. Before it, a 32 GB swap file was added to the machine's 47 GB, so that five jobs could run beside the command's own process, which held 19 to 30 GB. The project's own checks ran on the same build during the first hour of the run (below). While the idle-power check's timing engine ran beside the command, free memory fell to 0.2 GB and 2.8 GB went to swap, and no process was stopped. Afterwards free memory stayed above 9 GB.

Results
-------

The command's output, in order of completion, with seconds from the start:

.. code-block:: text

   PASS  lock        2 of 2 items passed, 0 s
   N/A   rebuilt     no [[rebuilt]] view is listed
   N/A   frozen      the configuration freezes nothing
   N/A   antenna     the kit has no antenna rules
   PASS  size        2 of 2 items passed, 161 s
   PASS  design      14 of 14 items passed, 333 s
   PASS  structure   7 of 7 items passed, 339 s
   PASS  placement   4 of 4 items passed, 357 s
   PASS  grid        7 of 7 items passed, 668 s
   PASS  bench       16 of 16 items passed, 772 s
   PASS  equiv       6 of 6 items passed, 1240 s
   PASS  coverage    3 of 3 items passed, 1329 s
   PASS  gatesim     24 of 24 items passed, 6044 s
   PASS  lvs         7 of 7 items passed, 6253 s
   OPEN  rtl         5 of 6 items passed, 8307 s
   PASS  mutants     2 of 2 items passed, 9915 s
   PASS  drc         3 of 3 items passed, 9930 s
   PASS  macros      11 of 11 items passed, 13828 s
   PASS  crossings   7 of 7 items passed, 14474 s
   PASS  power       4 of 4 items passed, 15901 s
   PASS  electrical  13 of 13 items passed, 17986 s
   PASS  parasitics  3 of 3 items passed, 18025 s
   PASS  slack       36 of 36 items passed, 18045 s
   PASS  corners     11 of 11 items passed, 18054 s

When this record was committed, 5.2 hours into the run, 24 checks had reported: 20 passed, rtl is open and three had nothing to judge. The checks ir, sdc, constrained, exceptions, clocks, routing, goals, levels, faults and record had not reported, and the command was running the routing check's tiles. The run could not go on past the end of the working session, so its verdict, ``report.json`` and the ``--record`` row were not written, and ``runs/signoff.csv`` still holds r12's row. The project's own checks that ``make signoff`` runs after the command had not started in this run, and their results on the same build are given below.

The slack check passed all 36 items. Its reports give, in picoseconds:

.. code-block:: text

   mode   corner  setup   hold
   func   SS      +5.9    +17.3
   func   TT    +105.6    +15.4
   func   FF    +153.5     +9.4
   shift  SS    +381.6    +17.3
   shift  TT    +509.3    +15.4
   shift  FF    +580.0     +9.4

These equal r21's figures.

Duration
--------

The command ran its timing jobs one after another, each on one thread, at three jobs (r21) as at five: the functional mode at SS from 09:16 to 09:54, at FF from 09:59 to 10:31 and at TT from 10:37 to 11:15, the shift mode at SS from 11:21 to 11:53, the power check's clock job from 11:53 to 12:13, the shift mode at FF from 12:13 to 12:43, the power analysis from 12:56, and the shift mode at TT from about 13:21. Five jobs at once therefore shortened only the other checks: r21 at three jobs had reported the slack check after 12,364 s, and this run after 18,045 s, with the idle-power check of the project beside it for its first hour. The clocks check audits the built tree in further timing jobs of the same kind, and in r21 its first audit had run for over 33 minutes when that run was stopped. A whole run at two lanes thus takes longer than a working session allows, even with the layout rebuilt in 15 minutes at its start. Two runs of the command with ``--only`` beside it, for the clocks check and for sdc, constrained, exceptions and goals, each began with the same chain of timing jobs and were stopped, since they could not end before the session.


rtl check
---------

The rtl check is open as in r20 and r21, with the same figures: 1,917 of 44,051 registers differ, and every difference comes through 1,782 registers on each side that the check cannot pair. The check's own note says so ("every difference comes through those registers"). Its list of points (``points.txt``) holds 7,290 lines: 3,564 names found on one side only, 1,917 registers that differ and 1,809 left undecided (multiplier products and rate terms of the cost units, which the check leaves to its random runs). The unpaired RTL names fold the inner unpacked dimension into the bit index, as ``u_short.sum_q[14][44]`` for the netlist's ``sum_q[14][1][19]`` (16 x 2 words of 25 bits), and the netlist's ``u_long.source[0][0]`` has no partner. The item stays in ``signoff/pending``. Its cause is not settled.

The project's own checks on the same build
------------------------------------------

These ran from the main checkout on the rebuilt layout while the command ran. They are the targets that ``make signoff`` runs after the command, with the floorplan, placed-slack and routed checks of CI:

.. code-block:: text

   check-floorplan   22 s   floorplan check: PASS
   placed-slack       0 s   -15.2 ps at SS after detailed placement, listed in signoff/pending
   routed-checks      1 s   0 router violations, worst setup +0.7 ps, 0 hold violations
   cell-figures      32 s   SLVT 67,503 cells, 20.1%; utilization 66.31%
   clock-skew        16 s   clk port registers worst +11.5 ps (SS), -12.3 ps (FF), limit 30
   scan-sim          41 s   16 chains shift on the routed netlist (15 of 2,895 or 2,896 flops, one of 825)
   equiv            250 s   routed netlist equal to the RTL, scan held off
   idle-power      3052 s   idle 11.35 mW against 108.41 mW at full load, 10.47% (limit 15%)

With the 1,826 s that CI's last run took up to its early sign-off run, and the 858 s of this layout, CI through the GDS and these checks comes to about 50 minutes, against its limit of 180.
