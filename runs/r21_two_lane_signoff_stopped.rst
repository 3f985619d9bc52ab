Run r21: whole sign-off at two lanes, cut off by a machine stop
===============================================================

The whole sign-off was run again on p18, the layout of the two-lane RTL freeze, to be run to its end. It ran from a clean clone of commit 1e69548, whose RTL, flow scripts and functional constraints are those of cb6d86d, with ``make -o final signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``. ``build/`` held the layout that ``make final`` had built from those files (r19), so the flow was not run again. The run had the machine to itself at three jobs, for the memory reason given in r20. The least free memory seen was 7 GB. It started at 04:08. The machine was stopped 4 hours 31 minutes into the run, which ended it with every other process, and the machine was replaced. The run's folder and log went with it, so this record rests on the lines that the run had printed and the slack reports that had been read before the stop. The command's ``report.json`` and ``--record`` row were never written.

What changed since r20
----------------------

Three commits separate this run from r20, and none of them touches the RTL or the layout.

- **Shift constraints.** r20 failed setup in the shift mode at SS, on the reset bypass (``rst_n`` and ``presetn`` to every flop of their domain with ``scan_mode`` high), under a bound of one core period. Two corrections were tried before this run:

  - A bound of one shift period (10 ns, commit c9f9c45) broke the specification's longest bound on a crossing or asynchronous input, one core period. CI's early run failed it in the sdc check (``limits/shift: set_max_delay: 10 (at most 0.7407)``).
  - A port budget against the domain's clock, as for every other port in the shift mode, made ``rst_n`` a clk-launched input. Its path through the bypass into the APB status synchronizer then fell under the crossing bound from ``clk`` to ``pclk``, with the 4 ns budget counted into it. ``scripts/stage_timing.tcl`` gave -4,247.7 ps of setup at SS on p18. This was not committed.

  The shift protocol holds both reset ports inactive, and a reset during shift would reach the flops through the bypass. The shift constraints now state that by case analysis (commit 536846a), and the interface specification states the protocol (*Ports*). With them the own stage-timing script gave +372.4 ps of setup at SS and +9.7 ps of hold at FF in the shift mode on p18. The command's early run on p18's placement passed sdc (23 of 23), constrained and exceptions with them.

- **Testbench.** Mutant 28 of r20 (``job_arriving`` stuck at 0 in the idle detector) survived. It opens the root gate a cycle later and costs an idle engine's block two cycles, which stay within the bound. The apb run now fails when its cold block of eight alike 16x16 candidates differs from the plan's 747 cycles (commit 38be2e4). All eight candidates are the same, so no lane exits and the count does not depend on the draw. The check was seen to fail on that mutant, applied by hand (749 cycles). The run passes on the design at seeds 1, 2, 3 and 11.

- **Stage stamps.** The netlist and route stamps summed absolute paths, so a clone beside the same ``build/`` would have cleared the layout. They now sum paths relative to the checkout (commit 1e69548). The stamps of the existing build were rewritten to the new sums, since their inputs' content had not changed.

Results
-------

The checks that had reported, in order of completion, with the seconds from the start of the run:

.. code-block:: text

   PASS  lock           0 s
   N/A   frozen, rebuilt
   PASS  size         104 s    289,467 of the 600,000 cells
   N/A   antenna
   PASS  design       236 s
   PASS  structure    269 s
   PASS  equiv        790 s
   PASS  grid        1164 s
   PASS  lvs         2879 s
   PASS  coverage    3750 s
   PASS  bench       3811 s    with the cold-block check of commit 38be2e4
   OPEN  rtl         5412 s    1,917 of 44,051 registers differ; 1,782 unpaired on each side
   PASS  placement   6728 s
   PASS  gatesim     7449 s
   PASS  crossings  10198 s
   PASS  drc        11424 s    on 198 of the die's 988 windows
   PASS  mutants    11694 s
   PASS  electrical 12328 s
   PASS  parasitics 12352 s
   PASS  slack      12364 s    36 of 36 items
   PASS  corners    12370 s
   PASS  power      13017 s    4 of 4 items
   PASS  ir         13714 s    2 of 2 items

The checks sdc, constrained, exceptions, clocks, routing, macros, goals, levels, faults and record had not reported at the stop. The clocks check had been running its audit of the functional mode at SS on one thread for over 33 minutes, in about 9 GB, and routing and macros had not started. The project's own checks that ``make signoff`` runs after the command never started.

Worst slacks from the slack check's reports, in picoseconds:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func and shift
     - +5.9 (func), +381.6 (shift)
     - +105.6 (func), +509.3 (shift)
     - +153.5 (func), +580.0 (shift)
     - +17.3
     - +15.4
     - +9.4

Static drop from the ir check, at 3 mW in each SRAM macro: 1.61% on VDD (11.3 mV) and 1.46% on VSS (10.2 mV) of 0.7 V, against 3% on each rail.

Mutants and coverage
--------------------

The mutants check passed, and of the draw only mutants 92, 98 and 105 survived, the three that r20 names as equivalent in use or affecting power only (run record r13). Mutant 28, which survived r20, was caught by the apb run's cold-block check. The coverage check passed.

rtl check
---------

The rtl check fails as in r20, and its item is listed in ``signoff/pending``. 1,917 of 44,051 registers differ, only through 1,782 registers on each side that it cannot pair, all in the transform paths of both lanes. The names it gives the RTL's registers are those of the arrays with their inner unpacked dimension folded into the bit index. For example, ``u_short.sum_q`` (16 x 2 words of 25 bits) appears as ``sum_q[14][44]``, and ``u_transpose.entry`` (16 x 4 words of 16 bits) as ``entry[14][62]``. The netlist keeps all three indices, as in ``sum_q[14][1][19]``. ``u_long.source`` appears under the names of the ``row_low``, ``row_eight`` and ``row_high`` wires that read it. The same RTL was paired in full at one lane, where each of these registers exists once. At two lanes each exists once in each lane. This is an observation of the check's output, not a settled cause. Declaring the inner dimensions packed would give both sides one name, but that changes the frozen RTL and was not tried. The routed netlist is proved equal to the synthesized one by the equivalence check (``equiv`` above) and to the RTL by the project's own proof (``make equiv``), and the gate-level bench passes.

Duration
--------

At three jobs the run had reported 24 checks (20 passed, rtl open, three with nothing to judge) in 3 hours 49 minutes and was still in the clocks check after 4 hours 31 minutes. A whole run at two lanes at three jobs therefore takes more than about five hours, against the three hours that seven jobs were expected to need. Three jobs were set because the command's own process holds about 26 GB at two lanes (r19). The next whole run is made with a swap area on the machine, so that more jobs can run beside that process without the kernel stopping it.
