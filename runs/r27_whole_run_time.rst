Run r27: where the wall time of a whole sign-off run goes
=========================================================

No whole run of the sign-off command has ended at two lanes. r21 (three jobs, the machine to itself) was in the clocks check after 4.5 hours when the machine stopped, and r22 (five jobs, a swap area, and the idle-power run beside it for its first hour) had reached the slack check after 5 hours. This record takes the wall time of r22 apart by the command's own logs (each tool's command line and log under its out folder, by their file times), with the process table that was logged every minute beside the run, and sets out what the project controls.

The chain of layout sessions
----------------------------

The checks that read the layout do so in openroad sessions, one at a time, each on one thread, with the command's own script. At 290,000 cells every timing session takes half an hour. The sessions of r22 in order (start, end, seconds, session):

.. code-block:: text

   09:04:22 09:11:06    404  parasitics/SS           extraction, shared by all corners
   09:16:40 09:54:15   2255  timing/func/SS
   09:59:05 10:31:51   1966  timing/func/FF
   10:37:27 11:15:02   2255  timing/func/TT
   11:15:04 11:20:51    347  routing/tile17          router's rule check, first strip
   11:21:14 11:53:20   1926  timing/shift/SS
   11:53:21 12:12:59   1178  power/clocks
   12:13:01 12:43:31   1830  timing/shift/FF
   12:43:42 12:46:41    179  routing/tile17-1
   12:46:49 12:53:05    376  crossings/shift/sdc
   12:53:06 12:56:27    201  routing/tile17-2
   12:56:33 13:18:06   1293  power/power
   13:18:07 13:21:21    194  routing/tile17-3
   13:21:27 13:52:56   1889  timing/shift/TT
   13:52:58 13:59:32    388  routing/tile17-4 and -5
   14:00 on                  timing/shift/SS audit (clocks check), routing strips

Everything else (benches, mutants, coverage, gate-level runs, the DRC windows, LVS, the rtl proof) runs beside this chain in the jobs that the command allows, and had finished by 10:30. From then on the run's length was the chain's length: 4.7 hours from the first timing session to the last shift corner, with the clocks check's audits (one timing session each for func and shift at SS, more than 33 minutes each in r21) and the rest of the routing strips still to come.

Memory and the job count
------------------------

The command starts an openroad session beside another only while its own resident memory plus 22 times the layout database for each session fits within 80% of physical memory. Swap does not count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Physical memory
     - 50.7 GB, so 40.5 GB at 80%
     - ``free -b``
   * - Layout database the command writes from the DEF
     - 457 MB (``layout/final.odb``), so 10.1 GB for each session
     - r22 out folder
   * - The command's resident memory
     - 20 to 23 GB through the chain, 29.7 GB at its highest
     - process table of r22, every minute
   * - One openroad timing session
     - up to 13.3 GB resident
     - process table of r22

With 20 GB of its own, one session fits (30 GB) and two do not (40 GB), so the sessions run one after another at any job count. A second session would need the command to hold under 20.4 GB, which it does not under five jobs. More jobs only crowd the benches and the DRC windows into the first hour, where r22 also had the idle-power run beside it and went into swap (5.2 GB), and r22 reached the slack check 5,700 s later than r21 did.

Measures
--------

.. list-table::
   :header-rows: 1

   * - Measure
     - Saving
     - Basis
   * - The machine to the command alone, the project's own checks before or after it
     - r21 reached slack at 12,364 s, r22 with the idle-power run beside it at 18,045 s
     - r21, r22
   * - Three jobs: the work beside the chain ends within its first hour and the command stays near 20 GB
     - as above
     - r21 (three jobs), r22 (five)
   * - Shift timed at SS and FF alone (``corners`` of the shift mode), the typical corner kept in the functional mode for power and clock slew
     - one timing session, 1,889 s in r22, and its share of the audits
     - r22
   * - The routing check's strips
     - none: they are the command's own (below)
     - this record

Setup in shift is bounded at SS and hold at FF, and the corners check still needs one slow and one fast corner in each mode, which SS and FF give. The reason stands in the sign-off configuration.

The routing check
-----------------

``signoff run --only routing`` was run on p18 alone (this session, four threads, beside other work) to see its share of the chain. It checks the die in 10 strips at a tile of 17 um and again in 10 strips at 21.3 um, 20 openroad sessions of 3 to 6 minutes, 4,866 s of the check's 5,920 s. Each strip reported markers (708 at the first tile size), lined up on that tile size's edges, and the check drops those that the other tile size does not confirm:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5920 s
           pass opens: 0 of 364908 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts

So the routing check passes on p18, and its 20 sessions add about 80 minutes to the chain in a whole run.

Taken together, the chain at three jobs holds the extraction (7 minutes), five timing sessions (about 2.6 hours at r22's speed), the two power sessions (40 minutes), the shift crossings (6 minutes), the 20 routing strips (80 minutes) and the two clocks audits (about 70 minutes): near 6 hours at r22's speed, and some 5 to 5.5 hours at r21's, whose sessions ran faster with the machine to themselves. The aim of five hours is therefore not met by these measures alone. The one further saving in reach is a second session beside the first, which needs the command under 20.4 GB (below). This is an estimate from the runs' parts and has not been run end to end.

Not measured
------------

The command's resident memory at three jobs was not logged in r21. Whether it stays below 20.4 GB there, which would let two sessions run side by side, is to be read off the next whole run.
