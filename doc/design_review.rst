Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan. Each finding below was worked through as a concrete case, and the plan was fixed where the case held. A second set of cases, found later by reading the plan and the requirements, is listed under R1 and R2. R3 to R10 come from a review of the change that starts each round on its strip period, made from the requirements and the plan alone, with each case then tested against the RTL. R11 to R17 are the cases that only two lanes can reach, written from the specification and tested at two lanes. R18 to R20 come from the closure at two lanes: the rtl check's register names, the run time of a whole sign-off run, and the block bound for every input. The last column names the test or run that covers each finding. A run named there that has not been made yet is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A lane that exits, or has no candidate in a partial round, is clock-gated while the next round's strip 0 and references are broadcast, and then runs its next candidate on stale samples with a wrong buffer half.
     - high
     - Each lane has a receive gate apart from its compute gate, takes every broadcast beat, and keeps no half state: the block controller names the half with every beat and every strip start.
     - Testbench run ``partial`` (1, 3, 5 and 7 candidates, forced exits), bit-exact
   * - DR2
     - The engine parks while a result drains, a region loads or a commit waits, and the root or lane gate stops the work.
     - high
     - Idle means no job queued or running, no region loading, no result pending or draining and no commit pending. Each lane store has its own gate, open while a drain from it is pending. An idle engine applies a commit at once.
     - Testbench run ``park``
   * - DR3
     - At power-up the root and lane gates are closed, so the flip-flops behind them never see the synchronous reset.
     - high
     - Every hand-placed gate's enable is ORed with the synchronized reset and ``scan_en``, and its enable register resets to open. The shortest reset pulse is given in the interface document.
     - Four-state simulation after reset (``isp_xcheck_tb``)
   * - DR4
     - An APB reset during a pending commit clears the request and the shadow table while the core may be copying, so the core loads a zero or torn table.
     - high
     - The shadow table has no reset and is held stable while a commit is pending. The copy is a single core cycle. STATUS.TABLE_GEN tells software whether a pending commit completed.
     - Testbench run ``apb_reset``; sign-off crossing check
   * - DR5
     - A short core reset alone clears the active rate table, the APB side misses the pulse, and the next jobs run with every rate at 0.
     - high
     - TABLE_VALID is cleared by the core reset and set by a completed copy, shown in STATUS as a level. ``job_ready`` stays low until it is set.
     - Testbench run ``core_reset``
   * - DR6
     - Port budgets taken from the clock pin would leave only 260 to 330 ps of insertion delay for the port registers.
     - medium
     - Not a fault as stated: budgets count from the mean clock arrival. The real constraint was added: port registers arrive within 30 ps of the mean, and every port connects straight to a flip-flop.
     - Clock check by branch (``make clock-skew``) on the routed run p16 at the frozen RTL: port registers within 12.9 ps of the mean at SS and 9.4 ps at FF; sign-off ``sdc`` and ``clocks`` checks in the whole run r12 on p15 (8.0 ps at SS against the command's 37 ps)
   * - DR7
     - A lane's two 64x256 macros cannot both sit at the east end of a band facing west.
     - high
     - Each lane store is a facing pair with a 14 um channel. With two lanes the stores sit in the north-east and south-east corners, channels opening toward the packer.
     - Macro placement script, floorplan check in CI and layout pictures; p16 at the frozen RTL routes with no router violation, and the DRC deck passes on p15 (r12)
   * - DR8
     - The sample store's 12 um channels are rows shorter than 14 um and get no taps, and two pairs do not fit the west third.
     - high
     - Channels of 16 um. The store spans about 99 um of the width in the north-west and lane logic extends under it.
     - Tap rule in ``signoff run --early`` in CI; floorplan check in CI; p16 at the frozen RTL routes with the 16 um channels and no router violation; sign-off ``placement`` check in r12
   * - DR9
     - With banks split only by column group, a block's 32 left references and a column strip come from one single-port macro.
     - medium
     - The bank of a word is (column group + row) mod 2.
     - Testbench run ``workload``: 1454 cycles between results at commit eea1c03, within 1456; the sample store's 42 cycles for a cold block's first gathers are in the cold-block table of the plan
   * - DR10
     - If two lanes synthesize above about 110,000 cells, the rule "nearest 80,000 within 2 to 5" returns a count that sign-off cannot run.
     - medium
     - Corrected. The first fix, one lane where two do not fit, left the accepted range of 2 to 5, and the capacity figure did not hold (the whole sign-off ran on 170,000 cells, r12). ``LANES`` is 2, the count in range nearest 80,000 cells, and the planned size is about 300,000 cells.
     - Two-lane synthesis and layout (r19, p18: 290,921 cells); whole sign-off run at two lanes (r20, r21 and r22, none run to its end)
   * - DR11
     - The loop table had quantization start after the inverse vertical pass needed it.
     - low
     - Corrected to c16, the loop stays at 39 cycles (40 since the residual register).
     - Loop latency of every strip shape measured in simulation
   * - R1
     - With a toggle handshake, a reset of one domain alone after an odd number of commits makes request and acknowledge differ, and the core copies a table nobody requested.
     - high
     - The commit uses a four-phase level handshake that rests low on both sides, so either reset alone returns it to rest.
     - Testbench runs ``apb_reset`` and ``core_reset``, each after an odd number of commits
   * - R2
     - A core reset alone while upstream holds the second beat of a job (or beat 200 of a region) leaves the beats misframed for good, because they carry no framing bits.
     - high
     - The interface requires ``rst_n`` to be asserted together with the resets of the sample, job and result neighbours, which restart at a first beat.
     - Testbench run ``core_reset`` (drivers restart at a first beat)
   * - S1
     - Outer references broadcast at every round start (as first planned) cost nine bus beats a round.
     - low
     - The references never change within a block and every receive gate is open for the whole block, so they are broadcast once per block.
     - Testbench runs ``partial`` and ``sizes``
   * - R3
     - Rounds starting on their period: a lane whose candidate exited in the last strip of a round could keep its stale exit flag into the next round, end that round at once and hold its compute gate closed for the new candidate.
     - high
     - None needed in the RTL: the testbench shows the next candidate evaluated in full. The exit that matters is that of the current candidate.
     - Testbench run ``partial`` (N = 3 at 16x16, candidate 1 exiting early, midway and on the last beat of strip 3, candidate 2 winning)
   * - R4
     - Rounds starting on their period: the last selection of a block, broadcast seven cycles into the next block, could carry the old best cost into a block whose candidates all cost more, which would then exit and return no winner.
     - high
     - None needed in the RTL: the next block's result is its own. The check was seen to fail on a copy of the RTL whose selector keeps its best across a block start.
     - Testbench run ``cost`` (an N = 8 block with a low best, then blocks of 8x8 N = 1, N = 2 and 16x16 N = 3 with far higher costs)
   * - R5
     - The specification gave no restart rule for a round that ends early in the middle of a block, whose strip 0 was never broadcast.
     - medium
     - The restart follows the rule for a block's last round: strip 0 is asked for when the round is over and the next round starts a period later.
     - Testbench run ``partial`` (round 1 exiting in strip 0 and strip 1 of an N = 3 block)
   * - R6
     - "Ends early" was undefined for an exit late in the last strip or on its last beats, when the next job's gather may already be in the store.
     - medium
     - Fixed: a lane that exited in the last strip still drains it, so the next block's first strip now waits at least a period after that strip's start, as every other strip start does. Results then stay correct and in order for every exit point tried.
     - Testbench run ``partial`` (two-round blocks queued back to back, last round exiting in strips 0, 2 and 3; blocks of every size queued behind a last round that exits on the last cost beat of strips 0 to 3, which failed before the fix, see run record r14)
   * - R7
     - The overhead of 48 cycles leaves out the three cycles by which the last done flag follows the period, so a cold block misses the bound.
     - medium
     - Fixed at two lanes: the root gate wakes on the first descriptor beat, an idle engine asks for the staged job's references as it loads it and for the strip 0 band after them, the first strip starts 12 cycles after the store takes that band, and the result is offered in the cycle in which the best takes the last round. A cold 16x16 block of eight candidates takes 747 cycles from its second descriptor beat to its result header, within 752 (run record r16). At one lane it had stayed 6 cycles over.
     - Testbench run ``apb`` (FIGURE cold_block_cycles), and ``make band-check`` for the first strip's lead on its band
   * - R8
     - The plan starts the next block on the period while the interface says a commit copies the table at the block boundary after the last selection and the next block waits for the copy; under back-to-back blocks a commit could starve.
     - medium
     - Both documents now state what the RTL does. A block boundary runs from the second cycle after a block's last round is over to the cycle before the next block's first strip start, and that start waits for a request the core already holds, so a request through the core's synchronizer by then is used by the new block. The boundary lasts at least four cycles between blocks, so a commit does not starve.
     - Testbench run ``apb`` (commit in the last strip with the next block queued; commit under back-to-back blocks, completed in 1215 cycles)
   * - R9
     - A malformed job between two good ones could leave its header-only result before the result of the block ahead of it.
     - low
     - None needed in the RTL: results leave in job order.
     - Testbench run ``malformed`` (a malformed job behind an eight-round block and behind shorter blocks)
   * - R10
     - The plan counts the same events from different origins (done flag at c42 after ``strip_go`` and three cycles into the round).
     - low
     - The plan counts block timing in strip cycles from the block controller's strip start (``strip_go`` in cycle 4, the done flag in cycle 46, which is cycle 2 of the next round), and block latency at the ports as the testbench does, from header to header or from the second descriptor beat.
     - Testbench runs ``workload`` (block_cycles 1454, after a round that ends early) and ``apb`` (cold_block_cycles 1462)
   * - R11
     - Two lanes: both candidates of one round cost the same. A selector that compares the lanes with "less or equal", or gives lane 1 priority, returns the higher index.
     - medium
     - None needed in the RTL: the lower candidate index wins.
     - Testbench run ``cost`` (the cheapest candidate in both lanes of rounds 0 to 3, and two different candidates of equal cost in one round in both orders; run record r15)
   * - R12
     - Two lanes: lane 1 wins and swaps its stores in the round in which lane 0 exits. The selector could count the exited lane's partial cost, or swap the stores of the wrong lane.
     - medium
     - None needed in the RTL: lane 1's candidate is returned bit-exact, in the last round (drained from lane 1's best store) and in a middle round followed by a further round.
     - Testbench run ``partial`` (N = 4 and N = 6 at 16x16, lane 0 exiting in strips 1 to 3; run record r15)
   * - R13
     - Two lanes: a lane must exit on a best that the other lane set in the round before. If the new best reached only the winning lane, the other lane would run to the end and a last round whose lanes should both exit would not end early.
     - medium
     - None needed in the RTL: both lanes exit on the other lane's best, and a last round in which both exit ends a period or more early.
     - Testbench run ``partial`` (four blocks on an idle engine, 268 to 271 cycles against 406 in full; run record r15)
   * - R14
     - Two lanes: DR1 for a lane 1 that has no candidate in the last round (N = 1, 3, 5, 7) while the next block's references and strip 0 are broadcast.
     - high
     - As DR1: the receive gate stays open and the half is named with every beat.
     - Testbench run ``partial`` (each odd N followed by a queued block won by lane 1; run record r15)
   * - R15
     - Two lanes: one round holds a horizontal and a vertical split, so each lane must take its own band from a broadcast that carries both.
     - medium
     - None needed in the RTL: every strip broadcast carries the row band and the column band.
     - Testbench run ``sizes`` (every size, lane 0 or lane 1 winning with either split against the other split; run record r15)
   * - R16
     - Two lanes: lane 1's best store drains under a held ``res_ready`` while the next block's first round writes lane 0's store, and lane 1 wins that round and swaps, so the next round would write the store that still drains.
     - high
     - None needed in the RTL: the round that would write a store under drain waits for the drain, as the specification states.
     - Testbench run ``park`` (sink held 200 and 400 cycles after a lane 1 header, next block queued; run record r15)
   * - R17
     - Two lanes: R6 with both lanes of the last round exiting at different points, the later one deciding when the round is over, and a block of every size queued behind it.
     - medium
     - As R6.
     - Testbench run ``partial`` (exits in strip 1 against the last beat of strip 3, the last beat of strip 3 against strip 2, and the last beats of strips 2 and 3; run record r15)
   * - R18
     - The sign-off rtl check names the registers of ``u_transpose.entry``, ``u_short.sum_q`` and ``u_long.source`` by word and flat bit, or by the wires that alias them, where synthesis names every index, so it cannot pair 1,782 registers on each side and the transform paths stay unproved.
     - medium
     - The inner dimensions are declared packed, so that both sides name them by word and flat bit. The changed modules are proved equal to the frozen ones (``make rtl-equiv``). The cause is the naming inside the transform path, not the second lane.
     - Register-naming cases (``make rtl-names-case``, run record r26); ``signoff run --only rtl`` on p19 (run record r28)
   * - R19
     - A whole sign-off run at two lanes outlasts a session, because the command runs its timing sessions one after another and each takes half an hour.
     - medium
     - The machine is left to the command, and the shift mode is timed at SS and FF alone. The whole run r29 measured the command at 21.4 to 23.6 GB, above the 20.4 GB under which its rule lets a second layout session run, so the chain stays serial; a whole run takes 6.5 to 7.5 hours here, and five jobs in place of three shorten the work beside the chain. The chain cannot be shortened further by the project. Open: no whole run has ended.
     - Run records r27 (from r21 and r22) and r29
   * - R20
     - A job staged between the last round of the block before and that block's hand-off to the packer sends its band first, starts its first strip 41 to 43 cycles after the header before, and takes up to 754 cycles (755 with a commit) against the bound of 752.
     - high
     - The block controller sends the references first from the end of the last round, so the first strip starts 34 cycles after the job is staged (743 cycles at most for this pattern).
     - Testbench run ``apb`` (late jobs across the 15 cycles before a header, with commits) and the bound check in every run; workload seeds 1 to 100 (run record r23)
