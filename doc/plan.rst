Cacoxenite-ISP specification
============================

Cacoxenite-ISP is the intra sub-partition (ISP) search engine of our VVC encoder core. Rough mode decision upstream sends it one job per luma block, with up to eight candidates. A candidate is a prediction mode (planar, DC or angular 2 to 66) paired with a split direction. For each candidate the engine splits the block into two or four strips and works through them in order. Each strip is predicted from the previous strip's reconstruction, transformed, quantized, dequantized, inverse-transformed and reconstructed, and a cost unit sums the squared error and the lambda-weighted rate. The engine returns the winning candidate with its cost, its levels and its reconstruction.

The block is a flat ASAP7 implementation at 1.35 GHz, with the SRAM macros described below. Ports, beat layouts and registers are in the *Cacoxenite-ISP interface* document, and the prediction process in the *Cacoxenite-ISP prediction rules* document.

Operation
---------

Samples
~~~~~~~

The original samples of two 64 x 64 regions are held in four ``fakeram_256x128`` macros, two per region. Upstream fills the regions alternately over the ``smp_`` port, and a job names the region its block lies in. A region is released by the last job that uses it (the job's release flag), and only a released region is filled again.

A region word holds eight samples of one row (a column group ``g = x >> 3``). The word for row ``y`` and group ``g`` of region ``r`` lies in bank ``2r + ((g + y) & 1)`` at address ``4y + (g >> 1)``. Alternating the bank with the row means that the 32 reads of a left reference column, and the reads of a column strip, split evenly between the two banks of a region, which can each be read once a cycle.

Jobs, rounds and strips
~~~~~~~~~~~~~~~~~~~~~~~

A block is 4x8, 8x4, 8x8, 8x16, 16x8 or 16x16 (width x height). The 32-sample blocks split into two strips and the others into four. A horizontal split gives strips of the full width stacked top to bottom, and a vertical split gives strips of the full height from left to right.

.. list-table:: Strip shapes (Ws x Hs)
   :header-rows: 1

   * - Block
     - Horizontal split
     - Vertical split
   * - 4x8
     - 4x4
     - 2x8
   * - 8x4
     - 8x2
     - 4x4
   * - 8x8
     - 8x2
     - 2x8
   * - 8x16
     - 8x4
     - 2x16
   * - 16x8
     - 16x2
     - 4x8
   * - 16x16
     - 16x4
     - 4x16

The engine has ``LANES`` identical lanes (``isp_pkg``). A block runs in rounds. In round ``r``, lane ``i`` evaluates candidate ``r * LANES + i`` if it exists, so a block of N candidates takes ``ceil(N / LANES)`` rounds. All lanes start each strip on the same cycle, ``STRIP_PERIOD`` = 44 cycles apart.

Before round 0 the block controller has the sample store gather the block's outer references (the row above with its above-right extension, the column to the left with its below-left extension) and strip 0, and broadcasts them on one 128-bit bus to every lane. While strip ``k`` runs, it broadcasts strip ``k+1``. During the last strip of a round it broadcasts strip 0 again for the next round. Every strip broadcast carries both the strip's row band (for a horizontal split) and its column band (for a vertical split), because a round can mix split directions. A lane takes every broadcast beat, whether or not it has a candidate, and the controller names the strip-buffer half with every beat and every strip start. An idle or exited lane therefore always holds the right samples when its next candidate starts.

The outer references are broadcast once per block. They never change during a block, and every lane's receive clock is open for the whole block, so a second copy per round would only cost bus cycles.

Selection
~~~~~~~~~

A round ends when every lane with a candidate has finished its last strip or has exited. The next round does not wait for that: its first strip starts one period after the last strip of the round before, and the block controller holds the old round's candidates until their done flags come in. Selection then takes three cycles. Among the lanes that finished without exiting, and the best so far, the lowest cost wins, and a tie goes to the lower candidate index. A best from an earlier round always has the lower index. The winning lane then swaps its working and best lane-store macros in one cycle, and every lane registers the new best cost one cycle later.

A lane exits when its running cost is strictly greater than its copy of the best cost. Costs only grow, so a lane that exits would have lost anyway, and an exit never changes the result.

After the last round the result packer drains the winner's best macro to the ``res_`` port, and the next block can start at once. A round that would have a lane write a macro that is still being drained stalls at its start until the drain has read it. While a drain is pending, a round therefore starts only once the round before has been captured and its winner may swap.

Numeric rules
-------------

Results are bit-exact against the reference model, which follows ITU-T H.266 for 10-bit luma with flat scaling and no secondary transform, transform skip or dependent quantization. In the formulas, ``>>`` is an arithmetic shift, ``clip16(v)`` limits ``v`` to -32768..32767 and ``Clip1(v)`` limits it to 0..1023.

Prediction
~~~~~~~~~~

Prediction follows the *Cacoxenite-ISP prediction rules* document. The outer references come from the original samples in the region buffer. This is the usual mode-decision approximation, and it removes any dependency on the final reconstruction of neighbouring blocks. A reference is available when it lies inside the region, except where the coding order within the block makes it unavailable for strips after the first. Strips narrower than four samples are predicted in pairs at width four.

Transforms
~~~~~~~~~~

The transform type follows the standard's implicit rule for ISP. Horizontally it is DST-VII where ``4 <= Ws <= 16`` and DCT-II where ``Ws = 2``, and vertically the same rule applies to ``Hs``. The matrices are the standard's DST-VII of 4, 8 and 16 points and DCT-II of 2 points, held in the package ``isp_tables_pkg`` as ``M[k][n]`` (basis ``k``, sample ``n``). The residual is ``r = orig - pred``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Pass
     - Output
     - Shift
   * - Forward horizontal (rows)
     - ``t[k] = clip16((sum M[k][n] * r[n] + (1 << (s1 - 1))) >> s1)``
     - ``s1 = log2(Ws) + 1``
   * - Forward vertical (columns)
     - ``c[k] = clip16((sum M[k][n] * t[n] + (1 << (s2 - 1))) >> s2)``
     - ``s2 = log2(Hs) + 6``
   * - Inverse vertical (columns)
     - ``e[n] = clip16((sum M[k][n] * d[k] + 64) >> 7)``
     - 7
   * - Inverse horizontal (rows)
     - ``res[n] = clip16((sum M[k][n] * e[k] + 512) >> 10)``
     - 10

The clip after each forward pass bounds the datapath at 16 bits. It only acts on residuals that no real block produces. The clip after the inverse horizontal pass never changes a reconstructed sample, because the prediction lies within 0..1023.

Quantization and dequantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``qP = QpY + 12``, ``per = qP / 6``, ``rem = qP % 6``, ``A = log2(Ws) + log2(Hs)`` and ``odd = A & 1``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Rule
   * - Quantization scale
     - ``{26214, 23302, 20560, 18396, 16384, 14564}[rem]``, or ``{18396, 16384, 14564, 13107, 11651, 10280}[rem]`` when ``odd``
   * - Quantization shift
     - ``qbits = 19 + per - ((A + 1) >> 1)``
   * - Level
     - ``sign(c) * ((abs(c) * scale + (171 << (qbits - 9))) >> qbits)``, then ``clip16``
   * - Dequantization scale
     - ``ls = {40, 45, 51, 57, 64, 72}[rem]``, or ``{57, 64, 72, 80, 90, 102}[rem]`` when ``odd``
   * - Dequantization shift
     - ``bd = 5 + odd + (A >> 1)``
   * - Dequantized coefficient
     - ``d = clip16((((level * 16 * ls) << per) + (1 << (bd - 1))) >> bd)``, computed exactly before the clip

The rounding offset is 171/512 of a step, the standard's choice for intra. Strip areas of 32 samples (``odd`` = 1) use the scales for a half-integer log2 size, so that their levels land on the same step size as square strips.

Reconstruction is ``rec = Clip1(pred + res)``.

Cost
~~~~

The rate of a level is looked up in the 64-entry, 12-bit rate table (in 1/16 bit), which software loads over APB. The entry index is ``class * 16 + min(abs(level), 15)``. The position class depends on the coefficient's column ``x`` and row ``y`` in the strip.

.. list-table::
   :header-rows: 1

   * - Class
     - Positions
   * - 0
     - ``x + y = 0`` (DC)
   * - 1
     - ``x + y <= 2``
   * - 2
     - ``x + y <= 5``
   * - 3
     - the rest

Magnitudes of 15 and above add an escape term ``E = 16 * (2 * floor(log2(abs(level) - 14)) + 1)``, the length of an order-0 Exp-Golomb code of ``abs(level) - 15``. For example, a level of -20 at position (1, 0) costs ``table[31] + 16 * (2 * 2 + 1) = table[31] + 80``.

The rate is weighted per line of levels, where a line is one level beat of 16 values. Grouping and rounding are therefore fixed by the data and not by timing:

``weighted = (line_rate * lambda + 2048) >> 12``

with lambda from the job descriptor in Q8. The squared error of a reconstruction beat is the sum of ``(orig - rec)^2`` over its 16 samples. The cost of a candidate is the sum of every weighted line rate and every squared error of all its strips, saturated at 2^32 - 1. Saturating addition of non-negative terms gives the same total in any order.

Each lane's cost unit accumulates in a loop that closes in one cycle. The accumulator adds the registered increment with saturation, compares the sum with the lane's registered copy of the best cost and sets the exit flag, all in the same cycle.

Pipeline and timing
-------------------

The lane's strip loop runs from a strip's first prediction to the reference set-up for the next strip. It must close within ``STRIP_PERIOD`` = 44 cycles for every strip shape, because the next strip is predicted from this strip's reconstruction. The worst strip is 16x4.

.. list-table:: Loop budget for a 16x4 strip
   :header-rows: 1

   * - Step
     - Engine and rate
     - First input
     - Last output
   * - Prediction
     - one beat of 16 a cycle
     - c0
     - c6
   * - Residual and forward horizontal
     - long engine
     - c4
     - c14
   * - Forward vertical
     - short engine
     - c15
     - c20
   * - Quantization and dequantization
     - 16 a cycle
     - c17
     - c23
   * - Inverse vertical
     - short engine
     - c20
     - c25
   * - Inverse horizontal
     - long engine
     - c26
     - c36
   * - Reconstruction and boundary line
     - 16 a cycle
     - c31
     - c37
   * - Reference set-up for the next strip
     -
     - c38
     - c39

That is 40 cycles against 44, a margin of four cycles. The residual is registered before the engines, so the transform path starts one cycle after each prediction beat. No stage can be added to the predictor, the engines or the transposition array without taking it from that margin. The squared error, rate and cost run beside the loop and finish a few cycles after the last reconstruction, inside the period.

Cycles of a strip are counted from the block controller's strip start. Strip cycle 0 is the cycle in which ``st_valid`` is high at the block controller's output, and the lanes register it in cycle 1. The loop budget above counts from the lane's ``strip_go`` instead, which comes in strip cycle 4, so loop cycle cN is strip cycle N + 4.

The predictor decodes the candidate's mode and lays out its reference windows before the strip's first prediction, which is why ``strip_go`` waits until cycle 4, with the strip's configuration in place from cycle 2. The predictor then delivers its beats from c4 to c7 and needs three cycles of reference set-up after the boundary line. The worst strips (16x4 and 4x16) give their last inverse residual beat at c37 and their boundary line at c38, and the cost unit's done flag comes at c42, which is strip cycle 46. The loop therefore stays within the 44 cycles.

The done flag of a round's last strip comes in cycle 2 of the next round, which has started on its period. The costs are captured in that cycle. They must be captured before the cost units clear for the new candidates in cycle 7, six cycles after the lanes see the candidate start, so that every late beat of an exited candidate is in. The winner's swap pulse comes in cycle 5 and takes effect at its end. The old candidate has then written its last reconstruction beat, in cycle -1, and the new candidate's first level beat is still twelve or more cycles away.

A block's first strip also starts at least a period after the last strip start of the block before, whatever ended that block's last round. A lane that exited in that strip still runs it to cycle 46, and an earlier start would change the strip shape under its last inverse rows and let its late squared-error beats reach the new candidate's cost.

Block latency is counted at the ports, as the testbench measures it. It ends in the cycle in which the block's header beat is taken at the ``res_`` port. It starts in the latest of three cycles: the one in which the header before it is taken, the one in which its second descriptor beat is taken at the ``job_`` port, and the one after its region's last sample beat is taken at the ``smp_`` port. A region is marked loaded one cycle later than a second descriptor beat completes a job, so the last two count alike. Between queued blocks the latency is therefore the interval between two results, and on an idle engine the time from the job to its result. It is counted only where no result beat waits at the ``res_`` port and no core reset comes in that span, because a beat that waits delays everything behind it. A block of N candidates with S strips takes ``ceil(N / LANES) * S * 44`` cycles plus an overhead, which the requirements limit to 48 cycles. At two lanes a block of eight 16x16 candidates runs four rounds of four strips. From its first strip start it reaches its last strip start after 15 periods (660 cycles) and its last done flag 46 cycles later. The costs are captured in that cycle, the round winner and the comparison with the best take the next two, and in the third the result is offered to the packer together with the new best. The header is in the ``res_data`` register a cycle later and is taken in the cycle after that, 711 cycles after the first strip start. The bound for this block is ``4 * 176 + 48 = 752`` cycles.

How long the block waits for its first strip start depends on what came before it.

.. list-table:: Eight 16x16 candidates at two lanes
   :header-rows: 1
   :widths: 52 24 24

   * - Case
     - First strip start
     - Latency
   * - Next job queued and loaded during the block before
     - 1 cycle after the last header
     - 712
   * - After a block whose last round ends early
     - up to 40 cycles after the last header
     - up to 751
   * - Job staged after the last round of the block before is over, up to its hand-off to the packer
     - 30 to 32 cycles after the last header
     - 741 to 743
   * - Idle engine
     - 36 cycles after the second descriptor beat
     - 747

In run ``workload`` at its own seed, every block of full length that is queued behind a block of full length takes 712 cycles. A block whose last round ends early takes less, down to 666 cycles, and the block after it more. The largest interval of the run, its ``block_cycles``, is such a block of 746 cycles (second row; run record r32). Over seeds 1 to 100 of the same run the largest interval is 751 cycles, which 33 seeds reach (run record r23). The last row is the testbench's ``cold_block_cycles`` (run ``apb``). The third row comes from the late jobs of run ``apb`` (run record r23).

When the next job is queued and its region is loaded, its references and strip 0 are gathered during the last strip of the block before. The job is loaded in the cycle after the packer takes the result, and its first strip starts two cycles after that, or a period after the last strip start of the block before if that is later.

A round that ends early because every lane has exited leaves no such strip. The block controller then asks for the next job's strip 0 in the cycle that the last round is over, and for its references right after. The band's 16 reads, the references' 21 reads, their done pulse and the start take 45 cycles, so the next block's first strip starts 45 cycles after the band request. The early result's header is taken five cycles after the round is over, 40 cycles before that start, which gives 751 cycles between results (workload seed 5). A round can also end on the last cost beats of a strip, up to two cycles after the next strip has started. If that strip is the last, the next job's band was already asked for at its start, and the interval is shorter by the cycles between that start and the end of the round (750 cycles at seed 7). The store must be free for this. A strip's band is therefore asked for only from strip cycle 3, once the last cost beats of the strip before are in, so that a round which ends on those beats leaves no unwanted band in the store. A lane's first cost beat of a strip comes in strip cycle 26 or later, after the band is in.

On an idle engine the first descriptor beat already opens the root gate, so the job is staged in cycle 2 and its gathers go to the store as it is loaded. Here the references go first and the strip 0 band follows. The first strip needs its references from strip cycle 2, when the predictor lays out its reference windows, but its band only from strip cycle 7, when the predictor's first beat reads the strip buffer. The block's first strip therefore starts once the references are in and 12 cycles after the store has taken the band request (``FIRST_BAND_LEAD``), while the band is still on the bus. The store never stalls a request, so every band beat reaches the lanes at a fixed distance from that cycle. The steps of a cold block are as follows.

.. list-table:: Block of eight 16x16 candidates on an idle engine, two lanes
   :header-rows: 1
   :widths: 76 24

   * - Step
     - Cycle
   * - Second descriptor beat taken at the ``job_`` port
     - 0
   * - Job complete in the queue
     - 1
   * - Job staged, then loaded with its references requested
     - 2
   * - Store reads, 21 for the references
     - 4 to 24
   * - Store takes the strip 0 band request
     - 24
   * - Store reads, 16 for the band (8 row, then 8 column beats)
     - 25 to 40
   * - Done pulse of the references
     - 29
   * - First strip start
     - 36
   * - Last column band beat written into the lanes, then read by the predictor
     - 45, 46
   * - Last strip start
     - 696
   * - Last done flag, costs captured
     - 742
   * - Result offered to the packer
     - 745
   * - Header beat taken at the ``res_`` port
     - 747

The cold block is five cycles within its bound of 752. The store takes 21 cycles for the references and then the lead of 12 cycles, the 15 periods and the lane's 46 cycles to its done flag make 739 of the 747 cycles, and the other eight are single register stages (the queue, staging, the request, three of selection, the port register and the cycle in which the header is taken). At one lane the same block missed its bound by six cycles (*Design review*, R7).

The lead has no margin for a 16x16 block. A strip reads one strip beat (two bus beats) a cycle from strip cycle 7, and the column band's last beat pair is written in strip cycle 9 and read in strip cycle 10. The row band goes first and is in by strip cycle 2. Smaller blocks have shorter bands, which are in at least two cycles before they are read. A strip that read a beat before it arrived would take the samples of an older strip, which the testbench may not see when both strips come from the same place in the image. An assertion therefore checks every strip buffer read against the last band request taken for its half (``make band-check``, all twelve testbench runs). At a lead of 11 cycles it fails in the ``apb`` run, which passes on its own.

When the next job is queued, its band still goes first, because it is asked for during the last strip of the block before and the next block's first strip waits a period after that strip's start in any case.

Worst case
~~~~~~~~~~

Every block of up to eight candidates is held to the bound of 752 cycles. Its latency is bounded in two parts, the cycles from its first strip start to its header and the wait for that start.

No block takes longer than 711 cycles from its first strip start. Every strip after the first starts on its period, because its band is asked for in strip cycle 3 and is in by strip cycle 25, and the block's own gathers go to the store ahead of the next job's. A round's first strip waits for the costs of the round before only while a drain is pending. At 100% ready the packer drains a 16x16 result within 66 cycles of its hand-off (run record r23), before the next block's second round starts in its cycle 176, so neither that wait nor a stalled swap comes up. Early exits only shorten a block. A round that every lane leaves before its last strip drops the strips that are left, and the next round starts once its strip 0 band is in, at most 25 cycles after the round is over and never later than on the full schedule. A last round that ends early ends the block. A partial round, with fewer candidates than lanes, runs on the same schedule, because a lane without a candidate counts as finished. Blocks with fewer candidates or strips have fewer periods.

The first strip starts in the latest of these cycles:

- one cycle after the header before is taken, because the job is loaded in the cycle after the packer takes the result,
- 44 cycles after the last strip start of the block before,
- 45 cycles after the job's strip 0 band is asked for when the band goes first, or 34 cycles after the references are asked for when they go first, which they do on an idle engine and once the last round of the block before is over.

The gathers are asked for once the job is staged, two cycles after its second descriptor beat or its region's loading, and once the block before has no band of its own left to fetch. That is at its last strip start, or in the cycle in which its last round is over if that round ends before its last strip. Call the cycle in which the last round of the block before is over E. Its header is taken in cycle E + 5. A job staged by cycle E has its band asked for by then, so its first strip starts by E + 45 and the interval is at most 711 + 45 - 5 = 751 cycles. The period after the last strip start never sets the start here, since the band is asked for at or after that start. A job staged after cycle E has its references go first. Its first strip then starts 34 cycles after it is staged, or 44 cycles after the last strip start of the block before if that is later. Staged up to the hand-off in cycle E + 3, it starts at most 32 cycles after the header before (743 cycles between results). Staged after the hand-off, it starts at most 39 cycles after the header before. So an idle engine takes at most 750 cycles from a job that comes just after a header, and 747 from a job that finds it long idle.

A commit request that reaches the core in the cycle of a first strip start moves that start one cycle later, as the interface document describes, and adds a cycle to each count above. After an early last round this gives 752 cycles, exactly the bound (a directed case in run record r23).

The references go first from cycle E on, not only once the block controller is idle. With the band first, a job staged in cycles E + 1 to E + 3 started its first strip 45 cycles after it was staged, 41 to 43 cycles after the header before, and took 752 to 754 cycles, 755 with a commit. At the ports that is a job whose second descriptor beat is taken six, five or four cycles before the header before it, with no job ahead of it in the queue. Run ``apb`` stages a second job at each of the 15 cycles before such a header, and with commits around its start (run record r23).

The testbench checks the bound on every block of every run, counted as above, and fails the run when a header comes later. ``make test-block-bound`` shows the check failing with the bound cut to 711 cycles, and ``make seed-sweep`` runs the workload over seeds 1 to 100 (``SEEDS``).

The requirement's figure of 400 cycles for eight 16x16 candidates holds at four lanes.

Lane count and size
-------------------

``LANES`` is 2. The requirements accept 2 to 5 lanes, and two is the count in that range whose netlist lies nearest the 80,000-cell estimate. The estimate assumed about 43,000 cells a lane, far cheaper arithmetic than a 16-sample beat a cycle needs, and the first synthesis already gave 245,751 cells at two lanes (run record r01). Once its paths were pipelined for the clock, a lane grew to about 135,000 cells, so the planned size is about 300,000 cells, and the locked ceiling of 600,000 is twice that.

An earlier rule set ``LANES`` to 1 where two lanes did not fit a sign-off capacity of about 110,000 cells. That rule is not in the requirements, and the capacity figure did not hold either, since the whole sign-off command ran to its end on the 170,000-cell one-lane layout in 83 minutes at seven jobs (run record r12). Nothing is padded and no function is cut to reach a size.

At two lanes the frozen netlist divides as follows (run record r19, run p18, figures after scan insertion, with the cells that synthesis leaves unnamed given to the unit of their neighbours).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - Lane 0
     - 136,874
     - 19,995
     - 21,147
   * - Lane 1
     - 136,477
     - 19,995
     - 21,123
   * - Sample store, loader, job queue, block controller, APB and rate table
     - 14,558
     - 3,545
     - 2,575
   * - Selector and result packer
     - 2,225
     - 718
     - 409

Inside a lane the predictor with its strip and reference buffers takes about 59,000 cells, the two transform engines with the transposition array about 42,700, quantization and dequantization about 19,500 and reconstruction about 10,400.

RTL freeze
----------

The RTL is frozen at two lanes at commit cb6d86d. The one-lane freeze at eea1c03 was reopened for the lane count, and the two-lane RTL adds two changes since: the cold block's references go ahead of its first band (run record r16), and the predictor's side selects are packed vectors (run record r17). From here on an RTL change needs a reason from a report, a review finding or a failing test. The frozen RTL gives these figures in run p18, and they fix the outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis
     - 290,921, of which 44,253 flip-flops
   * - Standard-cell area after scan insertion
     - 45,376 um2 (42,150 synthesized and 3,226 for the scan flip-flops)
   * - Macro area (four 256x128 and four 64x256 macros)
     - 11,842 um2
   * - Core at 62% utilization, 3:2
     - 372.222 x 248.130 um (92,359 um2)
   * - Die, with a margin of 2.16 um
     - 376.542 x 252.450 um (95,058 um2)

Four changes followed the freeze, each with its reason. The inner dimensions of ``sum_q``, ``entry`` and ``source`` in the transform path are packed, so that the sign-off rtl check names their registers as synthesis does (run record r26). The packed modules are proved equal to the frozen ones (``make rtl-equiv``). The block controller sends a staged job's references ahead of its band from the end of the last round of the block before, which keeps the block within its bound (run record r23, *Worst case* above). Three reset faults were mended at commit b82cbbd: a core reset late in a commit lost the commit, the first STATUS read after an APB reset showed the core's levels as 0, and the ports took a beat at the edge at which their logic was reset (run record r31). The four reset selects are built from instantiated cells that synthesis and the layout repairs keep, so that in the functional mode a reset port reaches its domain's registers only through its synchronizer (run record r32). The outline stays as fixed here for every later netlist, and the floorplan check holds the die to it (run record r28). A later netlist may fill it less than the frozen one, but not more than 63% at the floorplan; the netlist of p23 fills 60.73% (run record r32).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Traffic
   * - ``fakeram_256x128`` (16.72 x 84 um)
     - 4
     - Original samples of two regions, ping-pong
     - One ``smp_`` beat a cycle in, two reads a cycle out
   * - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 2 per lane
     - Levels and reconstruction of the lane's working and best candidate, 16 values a word
     - Up to 16 level writes and 16 reconstruction writes per candidate, 32 drain reads per block

In a lane store, the level beat ``b`` of strip ``k`` goes to word ``k * B + b`` and its reconstruction beat to word ``16 + k * B + b``, where ``B`` is the number of beats per strip. A 16x16 block uses 32 of the 64 words.

Read data is valid only in the cycle after the read, with 0.24 ns clock-to-output at the slow corner including the 10% derate for a typical-only view, so it is registered next to the macro. The transposition arrays and every register file are flip-flops. Only the wrappers ``isp_sram_256x128`` and ``isp_sram_64x256`` instantiate the macros.

Clocks, resets and crossings
----------------------------

``clk`` (740.7 ps) and ``pclk`` (10 ns) are asynchronous. The APB side holds the control registers and the shadow rate table. A commit copies the shadow table into the core's active table through a four-phase level handshake, described in the interface document. The copy is made at a block boundary, as the interface document describes. A block's first strip start waits while the core holds a request that it has not copied, so the block uses the table that is active when it starts. The shadow table crosses as held data, qualified by the synchronized request, and status returns through two-flop synchronizers as levels.

Each reset is asynchronous at its port and goes through a two-flop synchronizer into its own domain, then through two pipeline stages. Every flip-flop uses it synchronously. The port registers take it from the first stage, so they close a cycle before the logic behind them is reset. In test, ``scan_mode`` bypasses the synchronizers. Each of the four reset selects (logic and port reset of each domain) is the wrapper ``isp_reset_select``, built from instantiated cells that synthesis and the layout repairs keep: an inverter on the port, an inverter on ``scan_mode`` and an AO22 whose port term ``scan_mode`` gates. With ``scan_mode`` at 0 a reset port therefore reaches its domain's registers only through its synchronizer.

Clock gating is hierarchical, because gating only at the leaf banks cannot meet the 15% idle limit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Gate
     - Open while
   * - Root (``clk_core``)
     - A descriptor beat is arriving, a job is queued or running, a region is loading, a result is pending or draining, or a commit is pending
   * - Lane receive
     - A block is active or a broadcast is under way (strip buffer, references, best copy)
   * - Lane compute
     - The lane has a candidate and has not exited (predictor, engines, transposition array, quantizer, reconstruction, cost)
   * - Lane store
     - The lane writes its store or a drain from it is pending
   * - Leaf
     - Inferred by synthesis for register banks with an enable

Only the interface front ends stay on the free-running ``clk``: the port registers and their buffers, the reset synchronizers, the core side of the commit handshake and the idle detector. Every hand-placed gate's enable is ORed with the synchronized reset, its test pin is ``scan_en``, and its enable register resets to open, so that a reset reaches every flip-flop. A gate passes the edge at the end of cycle ``n+1`` when its enable was high in cycle ``n``.

Port budgets count from the mean clock arrival at the registers, so the tree's insertion delay cancels. The port registers must arrive within 30 ps of that mean, so the front-end branch is balanced against the gated branches and not left short.

Scan has 16 chains. Chains 0 to 14 hold ``clk`` registers and chain 15 holds the ``pclk`` registers. No chain ends on the first stage of a synchronizer.

Floorplan
---------

The outline is a 3:2 rectangle (width to height) at 62% starting utilization: standard-cell area after synthesis and scan insertion, plus macro area, over core area. It is computed from the first synthesis and fixed at RTL freeze. Data flows from west to east.

- The sample store sits in the north-west as two facing pairs of 256x128 macros flush with the north edge. One macro of each pair is mirrored, and each pair faces across a 16 um channel that opens to the south. The pairs abut back to back, so the store spans about 99 um of the width and 84 um of the height. The read registers sit in the channels.
- Each lane store is a facing pair of 64x256 macros with a 14 um channel, 80.5 x 46.8 um. With two lanes, lane 1's store is flush with the north-east corner and lane 0's with the south-east corner, so that both channels open toward the middle of the east edge. The result packer and selector sit there, with the ``res_`` pins on the middle of the east edge.
- Lane 1's logic fills the north half between the sample store and its lane store, and lane 0's the south half, extending under the sample store. The broadcast bus leaves the store channels eastward with a register stage before each lane.
- No macro is rotated by 90 degrees, so their pins stay on M4 along a vertical edge. A macro is flush with a core edge, abuts another, or has rows of at least 14 um beside it, because shorter rows get no taps.
- Signals use M1 to M7. The grid uses M1 and M2 followpins, straps on M5 every 5.4 um and on M6 every 10.8 um that also cross the macros, M7 straps of 0.544 um every 10.8 um, and a mesh on M8 and M9 whose M9 straps are the supply pins. The M5 pitch halves the longest run along the thin rails to the next strap, which set the worst drop at the ends of the rows in the macro channels, and M7 takes the place of stacked vias from M6 to M9, whose M7 pads would be wider than M7's widest legal wire. The static IR-drop limit is 3% on each rail, with 3 mW assumed in each SRAM macro. The whole sign-off run on the one-lane layout p16 read 1.13% on VDD and 1.23% on VSS (run records r11 and r12). The grid is set by pitches and offsets from the core's edges, not by the outline, so the two-lane outline and its eight macros take it unchanged. The cell area per unit of core area stays about that of one lane, since cells and core both roughly doubled. On p18 the whole sign-off run read 1.61% on VDD and 1.46% on VSS, and its grid check passes (run record r21).
- ``clk`` enters on the west edge at mid-height, and the root gate sits next to it. Inputs are on the west edge, results on the east edge, and APB and scan on the south edge.
