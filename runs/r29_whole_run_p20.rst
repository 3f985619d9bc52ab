Run r29: whole sign-off on p20, stopped before the session's landing
====================================================================

This run is the whole run that the closure issue plans for the start of a session: ``make -o final signoff SIGNOFF_FLAGS=--record`` at three jobs, from a clean clone of commit a8d79e5, with ``build/`` linked to the built layout p20 (run record r28). ``make signoff`` rebuilt the views first (22:06 to 22:08 UTC), and the command ran from 22:08 with the machine to itself: nothing else ran beside it but a shell loop that logged the process table every minute. It started 33 minutes into the session, after a dry run of ``make signoff`` had started the command by mistake and been stopped: the recipe's line that called the own checks through ``$(MAKE)`` runs even under ``make -n``, and it held the command. The recipe now keeps the two on lines of their own (commit e712743).

The run was stopped at 02:14:52, 14,796 s into the command, with 15 checks reported. By then its chain of layout sessions (below) showed that it could not end before the session had to land, and a stop ends every run; the machine was then given to the power report and the pictures of p20 (run record r30). Its verdict, ``report.json`` and the ``--record`` row were not written, and ``runs/signoff.csv`` still holds the row of r12.

Results
-------

The command's output at the stop, in order of completion, with seconds from the start of the command:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  size         2 of 2 items passed, 179 s
           note: the design has 286032 of the 600000 cells planned
   PASS  design       14 of 14 items passed, 341 s
   PASS  structure    7 of 7 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 1696 s
   PASS  coverage     3 of 3 items passed, 4688 s
   PASS  bench        16 of 16 items passed, 6628 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          7 of 7 items passed, 9011 s
           note: not a full proof: 1732 of 134569 compare points rest on 20000 random cycles (...)
   PASS  power        4 of 4 items passed, 9890 s
   PASS  crossings    7 of 7 items passed, 10446 s
   PASS  gatesim      24 of 24 items passed, 11640 s
   PASS  placement    4 of 4 items passed, 12573 s

Thirteen of the 15 passed and two had nothing to judge. The rtl check passed in the whole run for the first time at two lanes, with the packed arrays of r26. The checks grid, macros, lvs, drc, mutants, ir, electrical, parasitics, corners, slack, sdc, constrained, exceptions, clocks, routing, goals, levels, faults and record had not reported in this run; goals, levels and faults were run alone after it (below). At the stop the command was in its fourth timing session (the functional mode at FF), the DRC deck had run 126 windows, and the mutants were still running.

The three timing sessions that had ended left their reports in the out folder, and they were read there. They are the command's own reports and not a verdict of its slack check, which reports only once every session has ended:

.. code-block:: text

   session      worst setup   worst hold   violated paths
   func  SS      +5.1 ps       +22.2 ps     0
   func  TT    +109.5 ps       +14.9 ps     0
   shift SS    +364.7 ps       +22.2 ps     0

The functional setup slack at SS, +5.1 ps, stands beside the own routed check's +0.45 ps on the same layout (r28); on p18 the command read +5.9 ps where the own check read +0.69 ps (r21, r22). The functional mode at FF and the shift mode at FF, which bound hold, had not ended.

Goals, levels and faults, after the stop
----------------------------------------

Three checks that had never reported at two lanes were then run on p20 with ``--only`` and an out folder of their own, at eight jobs with the machine to themselves. The first try with ``--only goals,levels,faults`` showed that the goals check takes its figures from the checks that measure them, and gave levels and faults:

.. code-block:: text

   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

``--only bench,placement,goals`` then took 8 minutes:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 146 s
   PASS  bench        16 of 16 items passed, 451 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... bench_block_cycles=712 ... bench_cold_block_cycles=747 die_area_um2=95058 core_area_um2=92359 cell_area_um2=49055

So the goals hold on p20: 712 and 747 cycles against 752, and a die of 95,058 um2 against at most 95,060. These are partial runs, not part of the whole run's verdict.

Where the time went
-------------------

``scripts/signoff_times.py`` pairs each tool's command line and log in the out folder by their file times. The layout sessions ran one after another, as r27 found, in this order (start, end, seconds, session):

.. code-block:: text

   22:08:17 22:09:46     89  layout/export            the command's database from the DEF
   22:09:54 22:11:33     99  routing/shapes
   22:11:34 22:19:24    470  parasitics/SS            extraction, shared by all corners
   22:19:25 22:25:26    361  crossings/shift/sdc
   22:25:27 22:43:02   1055  routing/tile17           first strip of the routing check
   22:43:08 23:49:23   3975  timing/func/TT
   23:49:25 00:19:02   1777  power/clocks
   00:19:03 00:21:13    130  placement/survey
   00:21:14 00:24:47    212  routing/tile17-1
   00:24:54 00:52:57   1683  power/power
   00:52:58 01:01:24    505  crossings/func/sdc
   01:01:25 01:37:11   2147  timing/shift/SS
   01:37:34 01:42:25    291  grid
   01:42:31 02:12:57   1826  timing/func/SS
   02:13:45 (stopped)        timing/func/FF

Every other tool (the benches, coverage, mutants, the gate-level runs, the rtl proof, the DRC windows) shares the jobs left beside that chain. At three jobs that was two, and the work beside the chain ran long: bench reported at 6,628 s, coverage at 4,688 s and gatesim at 11,640 s, against 772, 1,329 and 6,044 s at five jobs in r22. At the stop the DRC deck had run 126 of its windows (198 of the die's 988 in r20 to r22).

The chain itself was not faster for the fewer jobs. Its first timing session (func at TT) took 3,975 s, against 2,255 s in r22, while the benches' simulators were being compiled beside it, and the power check's clock session took 1,777 s against 1,178. The chain also differs in order from r21's, where the five timing sessions came first and slack reported at 12,364 s: here the routing check's strips, the power sessions and the crossing sessions ran between them.

Memory
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Physical memory
     - 50.7 GB, so 40.5 GB at 80%
     - ``free -b``
   * - Layout database that the command writes
     - 457,008,907 bytes (``layout/final.odb``), so 10.1 GB for each session by the command's rule
     - out folder
   * - The command's resident memory at three jobs
     - 21.4 to 23.6 GB from its first half hour to the stop
     - process table, every minute
   * - One openroad session
     - up to 9.9 GB
     - process table, every minute
   * - Least available memory
     - 12.1 GB, and 13 to 23 GB while a timing session ran; no swap used
     - ``/proc/meminfo``, every minute

At three jobs the command holds more than the 20.4 GB under which a second layout session could start beside the first, which settles the question that r27 left open: the sessions run one at a time at any job count on this machine. A second session would have fitted in the memory that was free (13 to 23 GB against its 9.9 GB), but the command's rule counts 10.1 GB for each session and its own resident memory, not what is free.

The routing check's strips are the one part of the chain that takes the job count as its thread count (``-threads 3`` here, against ``-threads 1`` for every timing session).

Duration of a whole run
-----------------------

From the sessions of this run and of r22, the chain alone sums to about 6.5 hours when nothing slows it: the extraction (8 min), two crossing sessions (14 min), five timing sessions (about 2.8 h at r22's 1,830 to 2,255 s each), the power check's two sessions (about 50 min), the routing check's 20 strips (about 80 min at three or four threads, r27) and the clocks check's two audits (about 70 min, r21). The work beside it adds to that where it slows the chain, as in the first timing session here. A whole run at two lanes therefore takes about 6.5 to 7.5 hours on this machine. That is more than the five hours that the issue aims at, and more than the 5 to 6 hours that r27 estimated from r21's faster sessions.

The measures in reach each save a part:

- Five jobs or more in place of three, so that the work beside the chain ends within its first three hours, as in r22, and the routing strips get more threads. This is expected to save up to an hour, and the memory figures above leave room for it.
- The own checks after the command, as now, and nothing beside it.

Neither brings the run under six hours, and a session lands within six hours, with a stop that ends every run. A whole run can therefore end inside a session only if that session goes on with the run past its landing hour, or on a machine with at least 55 GB of physical memory. There the command's 23.6 GB and two sessions' 20.2 GB would fit within 80%, and it would run two layout sessions side by side. This record leaves that choice open.
