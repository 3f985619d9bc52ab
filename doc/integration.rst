Cacoxenite-ISP integration notes
================================

``isp_top`` is the intra sub-partition search engine of the encoder core, hardened as one flat ASAP7 block with two lanes and eight SRAM macros (four ``fakeram_256x128`` for the original samples and two ``fakeram7_64x256`` in each lane). It runs its core on ``clk`` at 1.35 GHz and its APB slave on ``pclk`` at 100 MHz, the two being asynchronous, and it has one supply pair (``VDD`` and ``VSS``). Samples and job descriptors enter on the west edge, results leave on the east edge, and APB and scan sit on the south edge. The north edge has no pins.

These notes describe the routed layout p23. It is built from the files of commit 9dc4fee. Its RTL differs from the frozen RTL of p18 in four ways. The transform arrays have their inner dimensions packed, which changes register names only and was proved equal (run record r26). The block controller carries the fix of the block bound (run record r23, section *The fix*). The reset logic was mended so that a core reset during a commit no longer loses the commit, the first STATUS read after an APB reset shows the core's levels, and the port handshakes close a cycle before the logic behind them is reset (run record r31). The reset selects are built from cells that synthesis and the layout repairs keep, so that a reset port reaches its domain's registers only through its synchronizer in the functional mode (run record r32). Each figure names the layout or run that made it. Where p23 has not been measured, the figure of an earlier layout is given and named as such. Run record r28 describes p19, an earlier layout of p20's netlist in a smaller outline, and run record r31 describes p21 and p22, the layouts of the reset mend before the reset selects were built from kept cells.

On p23 the die is 376.542 x 252.450 um and the core 372.222 x 248.130 um, 2.16 um inside the die on every side. This is the outline that the RTL freeze fixed from the figures of p18 (*Cacoxenite-ISP specification*, section *RTL freeze*). The floorplan keeps it for every netlist, and the project's floorplan check fails any other die. Pin positions are chosen by the pin placer within the sides that the flow sets. They therefore belong to p23, and the core reset, ``smp_valid``, sample, job, result, scan and test-control pins are not where they were on p22. The block is not signed off (see *Open items*).

What happens at the ports, beat by beat, is specified in the *Cacoxenite-ISP interface* document.

Ports and budgets
-----------------

Every port net other than the clocks and the unread inputs has exactly one buffer at the pin, and behind it a flip-flop. The exceptions are ``res_ready`` and the APB inputs, which pass one level of logic (*Cacoxenite-ISP interface*, section *Ports*), and the reset ports, which also feed the test bypass of their synchronizers. Port budgets are the specification's limits. An input delay is the part of the cycle that the parent uses before the pin, and an output delay the part it uses after the pin. Both count from the mean clock arrival at the block's registers, not from the clock pin (see *Clocks*). For example, a sample input's path inside the block, from its pin to its register, gets 740.7 - 296 - 22 = 422.7 ps at SS after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 14 14 10 10

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Edge
     - Layer
   * - Samples
     - ``smp_valid``, ``smp_data[127:0]`` in, ``smp_ready`` out
     - ``clk``
     - 296 / 0 ps
     - 296 / 0 ps
     - west
     - M4
   * - Jobs
     - ``job_valid``, ``job_data[63:0]`` in, ``job_ready`` out
     - ``clk``
     - 370 / 0 ps
     - 370 / 0 ps
     - west
     - M4
   * - Results
     - ``res_valid``, ``res_data[255:0]`` out, ``res_ready`` in
     - ``clk``
     - 333 / 0 ps
     - 333 / 0 ps
     - east
     - M4
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - ``pclk``
     - 4 / 0 ns
     - 4 / 0 ns
     - south
     - M5
   * - Core clock and reset
     - ``clk``, ``rst_n``
     -
     - ``rst_n`` bounded to 740.7 ps with no hold check, held high in shift
     -
     - west
     - M4
   * - APB clock and reset
     - ``pclk``, ``presetn``
     -
     - ``presetn`` bounded to 740.7 ps with no hold check, held high in shift
     -
     - south
     - M5
   * - Scan
     - ``scan_in[15:0]`` in, ``scan_out[15:0]`` out, chain 15 on ``pclk``
     - ``clk``, ``pclk``
     - 370 / 0 ps in functional mode, 4 / 0 ns in shift
     - 333 / 0 ps in functional mode, 4 / 0 ns in shift
     - south
     - M5
   * - Test control
     - ``scan_en``, ``scan_mode``
     - static
     - held by case analysis
     -
     - south
     - M5

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and 10 fF of load. The setup uncertainty is 22 ps and the hold uncertainty 10 ps on both clocks, with 5% derates on cells and wires and 10% on the SRAM macros, whose views are typical only. The budgets are written in ``constraints/func.sdc`` and ``constraints/shift.sdc``. On p23 the routed checks (``scripts/routed_timing.tcl``) read these constraints afresh on the routed clock tree with the extracted parasitics at both corners, as the sign-off command reads them. They give a worst setup slack of +12.5 ps at SS and a worst hold slack of +5.68 ps at FF in the functional mode, and the router left no violation. The sign-off command's slack check passed every item in both modes on p23, with a worst functional setup slack of +17.2 ps at SS and a worst hold slack of +5.5 ps at FF (run record r32).

Unread input bits have no flip-flop behind them. They are ``apb_pwdata[31:12]`` (reserved) and the upper six bits of every 16-bit sample container in ``smp_data``.

Pins
----

Pins on the west and east edges are on M4 and pins on the south edge on M5 (``IO_PLACER_H`` and ``IO_PLACER_V`` in ``flow/config.mk``). Each pin is 84 x 24 nm at the die edge, and neighbouring pins are at least 0.096 um apart, two routing tracks. Only ``clk`` is fixed by the flow (``flow/pins.tcl``). The pin placer sets the others inside their side's stretch, and bits of one bus are not in index order along the edge. The spans below are pin centres read from the DEF of p23.

.. list-table:: Pin positions on p23 (um, die origin at the south-west corner)
   :header-rows: 1
   :widths: 40 12 48

   * - Ports
     - Edge
     - Position
   * - ``clk``
     - west
     - y 126.20, at mid-height
   * - ``rst_n``
     - west
     - y 96.11, among the job pins
   * - ``smp_ready`` and the 80 read bits of ``smp_data``
     - west
     - y 123.76 to 165.23, from just below ``clk`` up to the sample store
   * - ``smp_valid``
     - west
     - y 124.04, among the sample pins
   * - The 48 unread bits of ``smp_data``
     - west
     - y 2.22 to 6.73
   * - ``job_``
     - west
     - y 93.13 to 112.14
   * - ``res_``
     - east
     - y 94.57 to 119.24, between the lane stores and below mid-height
   * - ``pclk``, ``presetn`` and the read APB bits
     - south
     - x 286.48 to 292.72
   * - ``apb_pwdata[31:12]``
     - south
     - x 0.78 to 2.60
   * - ``scan_in``, ``scan_out``
     - south
     - x 16.24 to 288.30, each chain's pair near its own strip of the die, those of chains 13 to 15, whose strips lie east of x 292.72, together at the east end (x 286.09 to 288.30)
   * - ``scan_en``, ``scan_mode``
     - south
     - x 180.68 and 288.88

The flow keeps every side's pins 1 um clear of a stretch of die edge that a macro covers, because the macros reach the edge on M4 and below. On p23, as on p20 and p22, that leaves the west edge below y 165.27 (the sample store), the east edge between the two lane stores (y 49.96 to 202.47) and the south edge west of x 292.72 (lane 0's store). The ``res_`` pins were asked for in the free stretch nearest the middle of the east edge, and the placer put them south of mid-height.

Clocks
------

``clk`` has a period of 740.7 ps and ``pclk`` of 10 ns, and they are asynchronous. Every crossing between them is a synchronized level or data held under a synchronized qualifier, and it is bounded to one core period with no hold check. The parent therefore needs no phase relation between the two clocks. Inside the block, ``clk`` feeds a root clock gate and, behind it, gates for each lane's receive, compute and store logic. Only the interface front ends stay on the free-running ``clk`` (*Cacoxenite-ISP specification*, section *Clocks, resets and crossings*).

The port budgets count from the mean arrival of the clock at the block's registers, and the tree's insertion delay is not part of them. The parent must see the same edge at its own port registers, which in practice means driving the block's clock pins earlier by the insertion delay below, or reading it from the block's timing model. The figures come from the project's clock-arrival check (``make clock-skew``) on p23.

.. list-table:: Clock arrival on p23 (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - Mean insertion at SS
     - Range at SS
     - Mean insertion at FF
     - Range at FF
     - Port registers against the mean
   * - ``clk``
     - 43,429
     - 373.6
     - 357.6 to 391.9
     - 235.2
     - 213.7 to 249.7
     - -14.6 at SS, -21.6 at FF (limit 30)
   * - ``pclk``
     - 830
     - 165.3
     - 162.4 to 169.0
     - 102.5
     - 96.5 to 105.7
     - +3.7 at SS, -5.8 at FF (limit 30)

In the shift mode both clocks run at 10 ns (see *Scan*).

Reset and start-up
------------------

Each reset port is sampled by its own domain's clock through a two-flop synchronizer, and every flip-flop is reset synchronously. A reset therefore only works with its clock running. The shortest pulse is 6 cycles of the domain's clock, 4.45 ns for ``rst_n`` and 60 ns for ``presetn`` (*Cacoxenite-ISP interface*, section *Resets*). The beats on the sample, job and result ports carry no framing bits. ``rst_n`` must therefore be asserted together with the resets of the blocks on those three ports, which then restart at a first beat.

A start from power-up goes as follows.

1. Run both clocks, and hold ``scan_en`` and ``scan_mode`` low.
2. Assert ``rst_n`` and ``presetn`` together and hold both for at least 6 ``pclk`` cycles (60 ns), then release them in either order. During the resets ``smp_ready``, ``job_ready`` and ``res_valid`` are low, and ``apb_pready`` is low while ``presetn`` is in effect.
3. Sample regions can be sent as soon as ``smp_ready`` rises. Region 0 is filled first.
4. Write the 64 RATE entries, then CTRL.COMMIT = 1, and poll STATUS until COMMIT_PENDING is 0 and TABLE_VALID is 1.
5. ``job_ready`` rises once the table is valid, and jobs can be sent.

A reset of one domain alone is defined in the interface document (section *Resets*). In short, a core reset clears the active rate table and ``job_ready`` stays low until a commit completes, and an APB reset leaves the core and its active table running.

APB registers
-------------

The slave has no wait states, and registers change in the access phase. Bit layouts, error cases and the commit handshake are in the *Cacoxenite-ISP interface* document (sections *APB registers* and *Commit*).

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - CTRL
     - RW
     - Bit 0 (COMMIT) requests a copy of the shadow rate table into the core, and reads 0
   * - 0x004
     - STATUS
     - RO
     - COMMIT_PENDING, TABLE_VALID, TABLE_GEN, ENGINE_BUSY and CORE_IN_RESET in bits 0 to 4
   * - 0x008
     - ID
     - RO
     - 0x49535002 at two lanes (0x49535000 plus the lane count)
   * - 0x100 to 0x1FC
     - RATE[0] to RATE[63]
     - RW
     - Bits 11 to 0 of each shadow rate entry, in 1/16 bit

Unlisted addresses, misaligned addresses, writes to STATUS or ID, and writes to RATE or CTRL.COMMIT while a commit is pending are refused with ``apb_pslverr``.

Throughput
----------

At two lanes a block of N candidates with S strips takes ``ceil(N / 2) * S * 44`` cycles plus an overhead that the specification limits to 48 cycles. The worst block, eight 16x16 candidates, is therefore bounded by ``4 * 176 + 48 = 752`` cycles (557.0 ns at 1.35 GHz), which is about 1.8 million blocks a second for one engine. Latency is counted at the ports, between the header beats of two results, or from the second descriptor beat of a block on an idle engine to its header beat (*Cacoxenite-ISP specification*, section *Pipeline and timing*).

.. list-table:: Eight 16x16 candidates at the ports
   :header-rows: 1
   :widths: 46 14 14 26

   * - Case
     - Cycles
     - Time
     - Run
   * - Between results, next job queued behind a block whose last round ends early (largest interval of run ``workload``, its own seed)
     - 746
     - 552.6 ns
     - r31 on the RTL of p22, r32 on that of p23
   * - Largest interval between results, workload seeds 1 to 100
     - 751
     - 556.3 ns
     - r23, on the frozen and the fixed RTL, r31 on the RTL of p22 and r32 on that of p23
   * - Idle engine, from the job to its result (run ``apb``)
     - 747
     - 553.3 ns
     - r23, r31 on the RTL of p22 and r32 on that of p23
   * - Job staged in the three cycles after the last round of the block before is over (late jobs of run ``apb``)
     - at most 743
     - 550.4 ns
     - specification, r23 (fixed RTL)
   * - Worst case, with a commit in the cycle of the first strip start
     - 752
     - 557.0 ns
     - specification, r23
   * - Bound
     - 752
     - 557.0 ns
     - specification

The largest interval between results comes when the next job is staged just before the last round of the block ahead of it is over. Its first strip then waits up to 45 cycles for its band, and the interval is 751 cycles. On the frozen RTL of p18 a job staged in the three cycles after that had its band fetched ahead of its references and took up to 754 cycles, 755 with a commit. The block controller of p20 and p22 sends the references first from the end of that round, which brings such a job to at most 743 cycles (*Cacoxenite-ISP specification*, section *Worst case*). A commit that reaches the core in the cycle of a first strip start adds one cycle, so the worst case is 752 cycles, exactly the bound. The testbench holds every block of every run to the bound, and run ``apb`` sends a second block at each of the 15 cycles before a header. On the RTL of p22 and of p23 the seed sweep again gave at most 751 cycles, and 747 from an idle start (run records r31 and r32). These are simulation figures of the RTL. The gate-level testbench passed on the routed netlists of p18 (r21, r22), p22 (r31) and p23 (r32) and has no result on that of p20.

Other rates at the ports follow from the interface. A 64 x 64 region is 512 sample beats at one beat a cycle at most, a job is two descriptor beats with a queue of two jobs, and a 16x16 result is 33 beats.

Supply
------

The block has one supply pair and no power domains. Its supply pins are the M9 straps of its grid. The grid is given from M5 up, because the parent meets the top two layers. The straps are placed by pitch and offset from the core's edges (``flow/pdn.tcl``), and the positions below are read from the DEF of p23. On M8 and M9 each VSS strap lies 2.6 um beyond its VDD strap, which leaves 1.0 um between them. The grid is the same as that of p18, p20 and p22, because these layouts have the frozen outline.

.. list-table:: Power straps on p23 (um, die coordinates)
   :header-rows: 1
   :widths: 8 12 10 10 40 20

   * - Layer
     - Direction
     - Width
     - Pitch
     - Positions
     - Role
   * - M9
     - vertical
     - 1.6
     - 21.6
     - 17 VDD straps with centres at x = 10.26 + 21.6 k (to 355.86), 17 VSS straps at x = 12.86 + 21.6 k (to 358.46), each from y 2.15 to 250.30
     - supply pins
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - 12 VDD straps with centres at y = 9.26 + 21.6 k (to 246.86), 12 VSS straps at y = 11.86 + 21.6 k (to 249.46), from x 9.5 to 370.1
     - block mesh, under the pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 34 straps a net, VDD from x 10.79, under each M9 strap and halfway between
     - joins M8 to M6
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - 23 straps a net, VDD from y 3.86
     - crosses the macros
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 69 straps a net, VDD from x 4.86
     - feeds the M1 and M2 rails, and the macros' M4 supply bars

The M8 mesh belongs to the block and lies under the abstract's obstruction, so a parent's M8 straps end at the block's edge and the parent connects to the M9 straps only. How the parent reaches them has not been tried, since no run has placed the block in a parent.

The static drop of the block on p23 is 1.49% on VDD (10.4 mV) and 1.39% on VSS (9.7 mV) of 0.7 V, against the specification's limit of 3% on each rail (the sign-off command's ir check, run record r32). The analysis takes 3 mW in each of the eight SRAM macros, as the specification assumes, and the standard cells at the activity of the sign-off power check. The figure covers the block alone. In a hierarchy the drops of the levels add, and the 3% must be shared out between them. If the 3% is taken for both levels together, for example, the parent's grid keeps 1.51% on VDD and 1.61% on VSS.

On p23, at full load on the sustained workload, the block's standard cells take 109.23 mW at TT and 100.05 mW at SS, and 133.2 mW and 124.0 mW with the eight SRAM macros at the 3 mW each that the specification assumes. The clock tree is 31.2 mW of it at TT. Idle, after reset with no job, the standard cells take 4.24 mW at TT (3.88% of full load) and 11.77 mW at SS (11.76%), mostly leakage at SS. ``make power-report`` measured these on p23 (run record r32); run record r30 gives the same breakdown by unit and by kind for p20.

Macros, halos and keep-outs
---------------------------

No macro is rotated by 90 degrees, and every macro keeps its pins on M4 along a vertical edge. The macros are firm at these places on p23, which are those of p18, p20 and p22, since these layouts have the frozen outline.

.. list-table:: Macro places on p23 (um)
   :header-rows: 1
   :widths: 44 22 12 22

   * - Instance
     - Lower-left corner
     - Orientation
     - Size
   * - ``u_sample_store.u_bank[0]``
     - 2.160, 166.272
     - MY
     - 16.72 x 84.0
   * - ``u_sample_store.u_bank[1]``
     - 34.880, 166.272
     - R0
     - 16.72 x 84.0
   * - ``u_sample_store.u_bank[2]``
     - 51.600, 166.272
     - MY
     - 16.72 x 84.0
   * - ``u_sample_store.u_bank[3]``
     - 84.320, 166.272
     - R0
     - 16.72 x 84.0
   * - ``u_lane[0]`` store, ``u_bank[0]``
     - 293.720, 2.160
     - MY
     - 33.25 x 46.8
   * - ``u_lane[0]`` store, ``u_bank[1]``
     - 341.132, 2.160
     - R0
     - 33.25 x 46.8
   * - ``u_lane[1]`` store, ``u_bank[0]``
     - 293.720, 203.472
     - MY
     - 33.25 x 46.8
   * - ``u_lane[1]`` store, ``u_bank[1]``
     - 341.132, 203.472
     - R0
     - 33.25 x 46.8

Each pair faces across a channel that holds its read registers. The sample store's channels are 16 um wide and the lane stores' 14.16 um. Every row beside a macro is at least 14 um long, because shorter rows get no tap cells. Around each macro the rows stop one site (0.054 um) short of its sides and two rows (0.54 um) stay empty above and below it (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``). The layout has no other placement blockage and no region. The 2.16 um margin between die and core holds no rows.

The parent sees none of this inside the block, because the abstract LEF covers the block's occupied layers with obstructions (see below). No committed file sets a keep-out or halo for the parent around the block.

Scan
----

The block has full scan in 16 chains, stitched by location after placement (``flow/scan_stitch.tcl``). Chains 0 to 14 hold the ``clk`` registers, gated or not, in vertical strips of equal count from west to east, and chain 15 holds the ``pclk`` registers. Each chain starts and ends near the south edge. The flip-flops shift through their inverting output, so a chain of odd length shows its input inverted at ``scan_out``. The lengths below come from the stitching report of p23 and the shift simulation on its routed netlist (``make scan-sim``, all 16 chains pass). They are those of p22, whose netlist has the same registers.

.. list-table:: Chains on p23
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - At ``scan_out``
   * - 0, 3, 7, 11
     - ``clk``
     - 2,896
     - as shifted in
   * - 1, 2, 4 to 6, 8 to 10, 12 to 14
     - ``clk``
     - 2,895
     - inverted
   * - 15
     - ``pclk``
     - 830
     - as shifted in

For shift the tester holds ``scan_en`` and ``scan_mode`` high and both reset ports high (inactive), and runs ``clk`` and ``pclk`` at 100 MHz. The project's shift simulation runs both clocks in phase and changes inputs and samples outputs on the falling edge. No chain crosses between the clocks. With ``scan_en`` high every clock gate is open, and with ``scan_mode`` high each reset port skips its synchronizer and drives the synchronous reset of every flip-flop of its domain straight from the pin. The shift constraints hold both resets inactive and do not time that path, which is why the tester must keep them high through the whole shift. Loading the longest chain takes 2,896 shift cycles, 28.96 us at 100 MHz. On p23 the sign-off command's slack check gave the shift mode a worst setup slack of +486.0 ps at SS and a worst hold slack of +5.5 ps at FF (run record r32).

In the functional mode ``scan_en`` and ``scan_mode`` must be held low.

What the views leave out
------------------------

``make views`` writes the routed block's GDS, its netlist with and without supply pins, its SPEF, the constraints of both modes, an abstract LEF and Liberty timing models at SS, TT and FF. The views were written from p23 and checked on it. ``make check-views-manifest`` found every view equal to the committed manifest, and ``make check-views`` found the Liberty models within 3.25 ps of the flat block at SS and at FF, against a tolerance of 5 ps. Run record r25 describes that check, which was first made on the views of p18.

- The SRAM macros have only a typical Liberty view. It is used at both corners with 10% derates, and every timing figure through the macros, in the flow, in sign-off and in the timing models, is an estimate. No port arc of the models starts or ends at an SRAM pin on p23.
- The abstract LEF is written with every occupied layer bloated into an obstruction over the block. The parent can route nothing across it and sees the pins and the M9 supply straps only. The abstract has not been checked against the layout.
- The timing models are written from the functional constraints, without the driving cell. Only the SS and FF models are compared with the flat block, at input transitions of 0 and 40 ps and the constraints' output load of 10 fF. There is no model of the shift mode.
- The models' setup and hold arcs include the constraints' 5% derates, and their clock-to-output arcs carry none. The parent's timer must therefore derate the clock-to-output arcs by 1.05 late and 0.95 early, as the manifest of the views says.
- The views hold the constraints of both modes (``isp_top_func.sdc`` and ``isp_top_shift.sdc``). Both take the mean clock arrival from a procedure of the sign-off installation (``at_mean_arrival``), so they do not read without it.
- There is no power intent file (no UPF), since the block has one supply pair, no switches and no retention.
- The SRAM macros' power is assumed (3 mW each) in the drop analysis and left out of the idle and full-load power figures.
- Only the functional and shift modes are constrained, as the specification lists them. Capture with ``scan_en`` low is not timed as a mode of its own, and the project writes no test patterns.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Item
     - State
     - Run
   * - Sign-off
     - Not signed off. No whole sign-off run at two lanes has reached its end, on p18 (r20, r21, r22) or on p20 (r29, stopped after 4.1 hours); on this machine a whole run takes about 6.5 to 7.5 hours (r29). On p23 every check of the command was run in groups with ``--only``, side by side, each with its own out folder (r32). Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals and record (on the bench, size and area figures) passed, antenna, frozen, levels and faults had nothing to judge, and the early run on the placed design passed. Only a whole run signs the block off, and none has been made on p23. The rtl check rests 1,739 of its 134,587 compare points on 20,000 random cycles rather than on a proof. The DRC deck ran on 198 of the die's 988 windows. The pending list holds the placed setup slack of p23 (-75.4 ps at SS before the clock tree), which the later repairs close.
     - r20, r21, r22, r27, r29, r32
   * - Drop share between levels
     - The block's drop is held to the whole 3%. The share of each level has not been set.
     - r21
   * - Supply connection in a parent
     - The connection of a parent grid to the M9 straps has not been tried.
     - none
   * - DRC coverage
     - On p23 the sign-off DRC deck passed on 198 of the die's 988 windows, not on the whole die, and LVS was clean; the kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting devices. The kit has no antenna rules, and the antenna check had nothing to judge.
     - r32
