Cacoxenite-ISP interface
========================

This is what the rest of the encoder core sees of ``isp_top``: its ports, the beats that cross them, the APB registers, and what happens when requests meet. The testbench is written from this document and the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 740.7 ps (1.35 GHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - Sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - Sample beat accepted when ``smp_valid`` is also high
   * - ``smp_data``
     - in
     - 128
     - ``clk``
     - Eight samples of one row
   * - ``job_valid``
     - in
     - 1
     - ``clk``
     - Descriptor beat valid
   * - ``job_ready``
     - out
     - 1
     - ``clk``
     - Descriptor beat accepted
   * - ``job_data``
     - in
     - 64
     - ``clk``
     - Descriptor beat, two beats a job
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Result beat taken
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - Result beat
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits [1:0] must be 0
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete, low only while the APB reset is active
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer refused
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk``
     - Scan chain inputs, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk``
     - Scan chain outputs; outside scan shift each follows the last flip-flop of its chain and must be ignored

For scan shift the tester holds ``scan_en`` and ``scan_mode`` high and both reset ports high (inactive), and runs ``clk`` and ``pclk`` at 100 MHz. With ``scan_mode`` high a reset skips its synchronizer and drives the synchronous reset of every flip-flop of its domain straight from the port, so the shift mode's constraints hold both reset ports inactive and do not time that path.

Every input port goes straight into a flip-flop and every output comes straight from one. Two inputs reach their flip-flops through one level of logic: ``res_ready`` is the load enable of the result registers, because a beat that has been offered must stay until it is taken, and the APB inputs pass the address decode into the read-data and error registers, because the slave has no wait states. A transfer on a valid/ready interface happens in a cycle where both are high. Once ``smp_valid`` or ``job_valid`` is high, the source holds it and its data until the beat is taken. Ready is a register output and never depends combinationally on valid.

Sample beats
------------

A region is 64 x 64 samples, sent as 512 beats in raster order. Beat ``n`` holds row ``n >> 3`` and columns ``8*(n & 7)`` to ``8*(n & 7) + 7``. Sample ``i`` of the beat (column ``8*(n & 7) + i``) is in ``smp_data[16*i+9:16*i]``. Bits ``[16*i+15:16*i+10]`` are stored but never used.

The engine holds two regions. It fills them alternately, starting with region 0 after a core reset, and only while the region it fills next is free. ``smp_ready`` is low while that region is still in use, so upstream simply waits.

Job descriptors
---------------

A job is two beats on ``job_data``. Beat 0:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - tag
     - Returned in the result header
   * - [8]
     - region
     - Region that holds the block's samples
   * - [9]
     - release
     - Region is freed once this job has finished with it
   * - [13:10]
     - x0 / 4
     - Left edge of the block in the region, in units of 4 samples
   * - [17:14]
     - y0 / 4
     - Top edge of the block, in units of 4 samples
   * - [20:18]
     - size
     - 0: 4x8, 1: 8x4, 2: 8x8, 3: 8x16, 4: 16x8, 5: 16x16 (width x height)
   * - [26:21]
     - QpY
     - Luma QP, 0 to 63
   * - [30:27]
     - count
     - Number of candidates N, 1 to 8
   * - [31]
     - reserved
     - Ignored
   * - [55:32]
     - lambda
     - Unsigned, Q8 (8 fraction bits)
   * - [63:56]
     - reserved
     - Ignored

Beat 1 holds eight candidates. Candidate ``k`` is in bits ``[8*k+7:8*k]``: bits ``[8*k+6:8*k]`` are the mode (0 planar, 1 DC, 2 to 66 angular) and bit ``8*k+7`` the split (0 horizontal, 1 vertical). Candidates ``k >= N`` are ignored.

A job is malformed if its size is 6 or 7, its count is 0 or above 8, a candidate below N has a mode above 66, or the block does not fit in the region (``x0 + width > 64`` or ``y0 + height > 64``). A malformed job is not evaluated. It waits for its region like any other job and then gives a header-only error result, and its release flag is honoured. Its header is taken within 136 cycles, the bound of a block of one candidate and two strips, counted as in the specification, section *Pipeline and timing*.

``job_ready`` is low during a core reset, while the active rate table is not valid, and while the queue of two jobs is full.

Results
-------

A result is one header beat followed by ``nw`` level beats and ``nw`` reconstruction beats, where ``nw = width * height / 16`` (2 for the 32-sample blocks, 4 for 8x8, 8 for 8x16 and 16x8, 16 for 16x16). A 16x16 result therefore takes 33 beats. Results leave in job order.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - tag
     - From the descriptor
   * - [8]
     - error
     - 1 for a malformed job
   * - [11:9]
     - winner
     - Index of the winning candidate
   * - [18:12]
     - mode
     - Winning mode
   * - [19]
     - split
     - Winning split
   * - [22:20]
     - size
     - From the descriptor
   * - [29:24]
     - QpY
     - From the descriptor
   * - [63:32]
     - cost
     - Winning cost, all ones for an error result
   * - other
     -
     - 0

An error result carries the tag, error = 1, the size and QpY as received and a cost of all ones. Its other fields are 0 and no beats follow it.

Value ``j`` of a payload beat is in ``res_data[16*j+15:16*j]``. Levels are 16-bit two's complement and reconstructed samples are zero-extended from 10 bits. The ``nw`` level beats come first, strip by strip, followed by the ``nw`` reconstruction beats in the same strip order. A strip of ``Ws x Hs`` samples has ``B = Ws*Hs/16`` beats. Within a strip, level beat ``b`` holds the coefficients in column-major order (value ``j`` is the coefficient at column ``(16*b + j) / Hs`` and row ``(16*b + j) % Hs``). Reconstruction beat ``b`` holds the samples in raster order (value ``j`` is at ``x = (16*b + j) % Ws``, ``y = (16*b + j) / Ws`` from the strip's top-left corner).

For example, a 16x16 block with a horizontal split has four 16x4 strips with four beats each. Level beat 0 of strip 0 holds columns 0 to 3 of the coefficients, four values a column, and reconstruction beat 0 holds row 0 of the strip.

APB registers
-------------

The APB slave has no wait states. Registers change in the access phase (``apb_psel`` and ``apb_penable`` high).

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 66

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - CTRL
     - RW
     - [0] COMMIT: writing 1 requests a commit of the shadow rate table. Reads 0. Other bits read 0.
   * - 0x004
     - STATUS
     - RO
     - [0] COMMIT_PENDING, [1] TABLE_VALID, [2] TABLE_GEN, [3] ENGINE_BUSY, [4] CORE_IN_RESET
   * - 0x008
     - ID
     - RO
     - 0x49535000 plus the lane count
   * - 0x100 + 4*i
     - RATE[i]
     - RW
     - [11:0] shadow rate entry ``i`` (i = 0 to 63), in 1/16 bit

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 22 12 66

   * - Bit
     - Domain
     - Meaning
   * - COMMIT_PENDING
     - ``pclk``
     - A commit was requested and has not completed
   * - TABLE_VALID
     - ``clk``
     - The active table has been loaded since the last core reset
   * - TABLE_GEN
     - ``clk``
     - Toggles at every completed copy, cleared by the core reset
   * - ENGINE_BUSY
     - ``clk``
     - The root clock gate is open
   * - CORE_IN_RESET
     - ``clk``
     - The core reset is active

The ``clk`` bits reach STATUS through two-flop synchronizers, so they lag the core by up to three ``pclk`` cycles. They are levels and never pulses, and the APB reset does not clear them.

PSLVERR is set, and nothing changes, for an unlisted address, ``paddr[1:0]`` not 0, a write to STATUS or ID, a write to RATE while COMMIT_PENDING is 1, and a write of COMMIT = 1 while COMMIT_PENDING is 1. Read data is 0 on an error and on writes. Outside the access phase of a transfer, ``apb_prdata`` and ``apb_pslverr`` are 0, except in the cycle right after an access phase, in which they still hold that transfer's values.

Commit
------

Software writes the 64 RATE entries and then writes CTRL.COMMIT = 1. The engine copies the shadow table into its active table at the next block boundary, and COMMIT_PENDING falls when the handshake is back at rest. A typical sequence is to poll STATUS until COMMIT_PENDING is 0 and TABLE_VALID is 1.

A block boundary runs from the second cycle after a block's last round is over (its last done flag is in, or every lane has exited) to the cycle before the next block's first strip start. An idle engine is always at a boundary, and it copies as soon as the request has opened its root clock gate. A block's first strip start waits while the core holds a request that it has not copied. A request that has passed the core's synchronizer by the cycle before that start is therefore copied no later than that cycle, and a copy in that very cycle moves the start one cycle later. A request that arrives after it waits for the end of the block's last round. Between two blocks the boundary lasts at least four cycles, so a commit completes under back-to-back traffic. The request rises at the ``pclk`` edge that ends the CTRL write and has passed the core's synchronizer at the second or third ``clk`` edge after it.

The handshake is a four-phase level handshake. The ``pclk`` side raises a request and holds it until it sees the acknowledge. The core copies the table in one cycle when it sees the request, at a block boundary, with its acknowledge low, and then raises the acknowledge. It drops the acknowledge when the request has fallen. Four ``pclk`` cycles after the ``pclk`` side has seen the acknowledge fall, it reads the synchronized TABLE_VALID. If that is 1, COMMIT_PENDING falls. If it is 0, a core reset has cleared the table since the copy, and the request is raised again. An acknowledge that rises again during those four cycles, from a core that left its reset while it still saw the old request, sends the ``pclk`` side back to waiting for its fall. Both signals rest low, so a reset of either side alone returns them to rest without a copy nobody asked for. The shadow table cannot change while COMMIT_PENDING is 1, because writes to it are refused.

Resets
------

Each reset is asynchronous at its port and is synchronized into its own domain. The shortest reset pulse is 6 cycles of the domain's clock (4.45 ns for ``rst_n``, 60 ns for ``presetn``), with the clock running. It covers two synchronizer stages, two reset pipeline stages and two cycles of margin. The registers of ``smp_ready``, ``job_ready``, ``res_valid`` and ``apb_pready`` take the reset from the first pipeline stage, one cycle ahead of the logic behind them, and leave it with the second. No port therefore takes a beat at an edge at which its logic is reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Jobs in the queue, regions and the fill pointer, the block being evaluated and any result not yet sent are dropped. The active rate table, TABLE_VALID, TABLE_GEN and the commit acknowledge are cleared. ``smp_ready``, ``job_ready`` and ``res_valid`` are low during the reset. Afterwards ``job_ready`` stays low until a commit completes. A commit that was pending when the reset came completes after it, with the same shadow table.
   * - ``presetn``
     - CTRL and the commit request are cleared. The shadow table keeps its contents. ``apb_pready`` is low during the reset. The core keeps its active table and carries on. A commit that was pending has either completed or not, and TABLE_GEN tells which.

``rst_n`` must be asserted together with the resets of the sample, job and result neighbours, which restart at a first beat (beat 0 of a region, beat 0 of a descriptor, a header). The beats carry no framing bits, so a neighbour that carried on mid-job would be misread from then on.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A job for a region that is still loading, or not loaded yet
     - The job waits at the head of the queue until the region's last beat has been written. There is no time-out. Jobs behind it wait too. A job whose region is loaded leaves the queue while the block before it still runs, so that its references can be gathered early.
   * - A job for the region that the running block will release
     - The job waits until the region has been released and loaded again.
   * - Sample beats for the next region while both regions are in use
     - ``smp_ready`` stays low until a job with the release flag has finished with the region that is filled next.
   * - A write to RATE during a commit
     - Refused with PSLVERR, the shadow entry keeps its value.
   * - CTRL.COMMIT written while a commit is pending
     - Refused with PSLVERR. The pending commit goes on.
   * - A commit while a block is being evaluated
     - The copy waits for the block boundary after the block's last round, and the next block's first strip start waits for the copy. A block uses the rate table that is active at its first strip start.
   * - A commit during a core reset
     - The request stays up. The core copies the table after its reset ends, then TABLE_VALID rises and ``job_ready`` follows.
   * - A core reset during a commit
     - As above. If the copy had already happened, it happens once more from the same shadow table, and COMMIT_PENDING falls after that copy. A core reset in the last three ``pclk`` cycles before COMMIT_PENDING falls has not yet passed the status synchronizer, so it counts as a reset after the commit. STATUS then shows COMMIT_PENDING 0 and, up to three cycles later, TABLE_VALID 0.
   * - An APB reset during a commit
     - The request falls. A copy that had already happened stays, and TABLE_GEN shows it. No copy starts afterwards without a new request.
   * - Both resets during a commit
     - The commit either completes or is dropped, and TABLE_VALID tells which.
   * - ``res_ready`` held low across a block boundary
     - The engine goes on with the next block, and its result waits behind the current one. A lane whose best macro is still being drained is not overwritten: the next round that would write it stalls until the drain has read it.
   * - Malformed descriptor fields
     - Header-only error result in job order, release honoured.
   * - Reserved descriptor bits set
     - Ignored.
   * - Two candidates with the same cost
     - The lower candidate index wins.
