Run r15: testbench cases for two lanes
======================================

With ``LANES`` = 2 a round holds two candidates, and several situations become possible that one lane never reaches: two lanes tying in one round, one lane winning while the other exits, a lane exiting on a best that the other lane set, a lane with no candidate in the last round, and a drain from one lane's store while the other lane's store is written. The twelve testbench runs passed at two lanes before this change, but none of them showed that it had reached any of these. Directed cases for each were added inside the existing runs, and every result is checked against the model as before.

How a case proves its situation
-------------------------------

Each new block is planned by the model when its result completes. The plan runs the rounds as the specification does: in round ``r`` every lane holds the best of rounds 0 to ``r-1``, exits once its running cost passes that best, and the lowest cost among the lanes that did not exit wins if it is below it, the lower index winning a tie. From the plan the result sink counts the situations that the block reached. Where a situation also depends on port timing, the sink checks that too from the port cycles of every job: a block that should be queued behind the one before must have had its second descriptor beat taken before that one's header, and a drain that should overlap the next block must have lasted at least 150 cycles after its header. Each run ends with a ``SITUATION`` line per situation reached and fails if a situation that it asked for was never reached.

One situation is shown at the ports alone. A last round in which both lanes exit on a best that one of them set in the round before ends early, so its header comes at least a strip period sooner than for the same block run in full. The case runs both on an idle engine, a block of four identical candidates (ties never exit) and then the block with the exits, and fails if the exiting one is not at least ``44 * (3 - k) - 12`` cycles faster, where ``k`` is the later of the two exit strips. A lane that missed the other lane's best would not exit, and the block would take the full time.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Case
     - Run
     - Construction and what it reached (seed 1)
   * - Tie between the lanes of one round
     - ``cost``
     - The model's cheapest candidate of eight is copied into both lanes of round 0 to 3, and into lane 0 of one round and lane 1 of the next. Two different candidates of equal cost (found in a pool of all 134 candidates of an 8x8 block on a column image) sit in the lanes of one round, in both orders. Reached: 2 ties of identical candidates and 4 of different ones decided the winner, and 5 lane 1 candidates tied with a best that lane 0 set in the round before.
   * - Lane 1 winning while lane 0 exits
     - ``partial``
     - From a pool of 16x16 candidates on a column image: a round 0 best, then in round 1 a lane 0 candidate that exits in strip 1, 2 or 3 and a cheaper lane 1 candidate. With N = 4 this is the last round, so lane 1 swaps and its best store drains. With N = 6 a third round follows whose two candidates lie between the new and the old best. Reached 5 times in a last round and 4 times in a middle one.
   * - Exit on the other lane's best
     - ``partial``
     - The N = 6 blocks above, and four blocks on an idle engine with the cheapest and dearest pool candidates in round 0 (in both orders) and two candidates in round 1 that cost no more than the dearer one. Reached: lane 0 exiting on lane 1's best 12 times, lane 1 on lane 0's 23 times. The four timed blocks took 271, 268, 271 and 268 cycles against 406 in full, with both lanes exiting in strip 0.
   * - Lane 1 idle in the last round (DR1)
     - ``partial``
     - Blocks of N = 1, 3, 5 and 7 on a column image, each followed by a queued block whose cheapest candidate, by the model, is moved into lane 1. Reached twice for each N.
   * - Mixed split directions
     - ``sizes``
     - For every size and every one of the four pairings (lane 0 or 1 wins, with a horizontal or vertical split, against the other split in the other lane) two random modes are drawn until the model gives that winner. Reached 7, 5, 7 and 5 times.
   * - Drain from lane 1 under the next block
     - ``park``
     - Four blocks won by lane 1, each with the result sink held for 200 or 400 cycles after the header and the next block queued. In the last two the next block has four candidates and is won by lane 1 in round 0, so its round 1 would write the store that still drains. Reached 4 and 2 times.
   * - Every size behind a last round in which both lanes exit
     - ``partial``
     - A 16x16 block of four candidates with a tie in round 0 and two different candidates in round 1 that exit at different points (strip 1 against the last beat of strip 3, the last beat of strip 3 against strip 2, and the last beats of strips 2 and 3), followed by a queued block of each size with one to three candidates. Reached 3, 3, 5, 4, 3 and 5 times for 4x8, 8x4, 8x8, 8x16, 16x8 and 16x16.

No case found a fault: every result is bit-exact against the model and in job order. All twelve runs pass in the sign-off bench check (``signoff run signoff/isp_top.toml --only lock,design,bench``), whose logs give the counts above. The runs now take 27.5 s of CPU together, against 17.7 s before and the 40 s allowed, and most of the increase is in ``partial`` (5.3 s to 9.3 s) and ``cost`` (2.2 s to 4.1 s), where the model plans every block and costs the candidate pools. ``block_cycles`` (712) and ``cold_block_cycles`` (758 on the RTL before the cold-block change of r16) do not change.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 276 s
   SITUATION 7 4   a last round in which both lanes exit ends early at the ports
   INFO 34527.7 ns, cycle 46615: both lanes exit in strips 0 and 0 on candidate 0's best: 271 cycles, 406 in full
   SITUATION 16 4   lane 1's best drains while the next block's first round runs
   SITUATION 17 2   lane 1's best drains while the next block's lane 1 wins round 0 before a further round

Mutants and coverage
--------------------

A separate run of the mutant and coverage checks on this bench first failed while compiling, because the disk was full, and its second attempt was stopped so that the whole sign-off run could have the machine. That run (r20, on the two-lane RTL freeze with these cases) gives the figures at two lanes: 29 of 30 mutants of the whole design and 17 of 20 in control logic caught, against bars of 26 and 14, and the coverage check passed. Its survivors are listed in r20. On the frozen RTL the ``apb`` run prints ``cold_block_cycles`` 747 (r16), and ``block_cycles`` stays at 712.

Weaknesses
----------

The situations that rest on the model (ties, exits and winners) are predictions of what the specification makes the engine do, not observations of it. Only the early end of a round is checked at the ports, and only on an idle engine. A lane that exits although it should not cannot be seen at the ports, because an exit never changes a result.

The cases are written for two lanes. At another lane count the same blocks still run and are checked against the model, but the runs would fail on situations that they no longer reach.
