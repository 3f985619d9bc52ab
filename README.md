# Cacoxenite-ISP

Cacoxenite-ISP is the intra sub-partition (ISP) search engine of our VVC encoder core. For each luma block it receives up to eight candidates (a prediction mode with a split direction), runs each one through prediction, forward transform, quantization, inverse transform and reconstruction strip by strip, and returns the candidate with the lowest rate-distortion cost together with its levels and reconstruction. It is implemented as one flat ASAP7 block at 1.35 GHz with its SRAM macros. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the prediction process in `doc/prediction.rst`, and the notes for chip integration in `doc/integration.rst`.

![Routed layout of isp_top (p23)](doc/images/routed_small.png)

**Status: not signed off.** Two lanes are implemented (`LANES = 2`), the accepted lane count nearest the 80,000-cell estimate (see the plan, *Lane count and size*). The RTL was frozen at two lanes at commit cb6d86d and changed after the freeze for four reasons only. The inner dimensions of three transform arrays are packed, so that the sign-off rtl check pairs their registers by name (run record r26, proved equal to the frozen modules). The block controller sends a late job's references first, which keeps every block within the bound of 752 cycles (run record r23, where a directed case took 754 before). Three reset faults were mended at commit b82cbbd: a core reset late in a commit lost the commit, the first STATUS read after an APB reset showed the core's levels as 0, and the ports took a beat at the edge at which their logic was reset (run record r31). The four reset selects are built from instantiated cells that synthesis and the layout repairs keep (`rtl/isp_reset_select.sv`, commit 8729185, run record r32), so that in the functional mode a reset port reaches its domain's registers only through its synchronizer. Both mends went through new layout runs from synthesis, and no ECO script or patch was written for either. The figures below come from layout p23, which `make final` builds from the files of commit 9dc4fee, unless a run is named. No whole run of the sign-off command at two lanes has reached its end: on this machine it takes 6.5 to 7.5 hours, longer than a working session can give it before it lands (run records r27 and r29). On p23 every check of the command was run, in groups with `--only`, each group with its own out folder, side by side (run record r32). Every check passed or had nothing to judge: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals and record passed (746 and 747 cycles against 752, a die of 95,058 um2 against 95,060; record on the bench, size and area figures), and antenna (no antenna rules in the kit), frozen, levels and faults had nothing to judge. The early run on the placed design passed as well. Only a whole run signs the block off, and none has been made on p23. The pending list (`signoff/pending`) holds one row: the placed setup slack of -75.4 ps, beyond the -37 ps aimed for before the clock tree, which the clock-tree and routing repairs close. The run records are in `runs/`.

## Targets and results

Figures name their run (see `runs/runs.rst`). p18 is the layout of the RTL freeze, with the whole runs r21 and r22 on it, neither of which ended. p23 is the layout of the RTL with the reset selects of kept cells, built from the files of commit 9dc4fee in the frozen outline, and the figures of this table are p23's unless a run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | routed setup +12.5 ps at SS with the committed constraints and the extracted SPEF (own routed check); +17.2 ps at SS, +110.2 ps at TT and +153.7 ps at FF in the sign-off command's slack check run with `--only` | p23, r32 |
| Scan shift at 100 MHz | closes | setup +486.0 ps at SS and hold +5.5 ps at FF in the sign-off command's slack check, both reset ports held inactive | r32 (p23) |
| APB clock | 100 MHz, asynchronous | met in the same check | r32 (p23) |
| Hold at FF | closes | +5.68 ps by the own routed check; +5.5 ps at FF in the same check | p23, r32 |
| Placed setup at SS, before the clock tree | no worse than -37 ps | -75.4 ps, missed; listed in `signoff/pending`, closed by the clock-tree and routing repairs | p23, r32 |
| Lanes | planned 4, accepted 2 to 5 | 2, the count in range nearest the 80,000-cell estimate | r19 |
| Size | about 80,000 cells (estimate); planned about 300,000 at two lanes | 279,795 synthesized cells, 44,259 flip-flops (290,921 at the freeze) | p23 |
| Block of eight 16x16 candidates | ceil(8 / 2) x 176 + 48 = 752 cycles between results | 746 cycles at the default seed; 751 over workload seeds 1 to 100; every block of every testbench run is held to the bound, and the late-job pattern that took 754 now takes at most 743 | testbench run workload, r32, r23 |
| The same block on an idle engine | 752, from the job to its result | 747 cycles | testbench run apb, r32, r23 |
| Outline | fixed at the RTL freeze | die 376.542 x 252.450 um (95,058 um2, goal at most 95,060), core 372.222 x 248.130 um, 60.73% at the floorplan, 64.67% of the core in cells and macros after routing | p23 |
| SLVT share | at most 35% of cells | 22.7% of logic cells | p23 |
| Pin sides | inputs west, results east, APB and scan south | met (floorplan check) | p23 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, grid straps on M5 to M9, supply pins on M9; 0 router violations; the sign-off routing check passes (0 violations, opens or shorts), its LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck) and its DRC deck is clean on the 198 of the die's 988 windows that it drew | p23, r32 |
| Clock tree | port registers within 30 ps of the mean arrival | worst -14.6 ps at SS and -21.6 ps at FF on `clk`, +3.7 and -5.8 ps on `pclk`, by the own check; the sign-off clocks check passes, with port registers on `clk` within 15.2 ps of the mean at SS and 22.4 ps at FF against its 37.0 ps, and a clock slew of at most 29.4 ps at TT | p23, r32 |
| Scan | full scan, 16 chains | 16 chains stitched by location (15 on `clk` of 2,895 or 2,896 flops, one of 830 on `pclk`); shift passes through all of them on the routed netlist | p23 |
| Equivalence | netlist equal to the RTL | routed netlist proved equal to the RTL by the own check (scan held off); the three transform modules changed after the freeze proved equal to the frozen ones, the other changed modules changing function by design; the sign-off equiv check passes, and its rtl check passes (43,137 of 44,876 registers proved, the rest without a difference in 64 random runs of 20,000 cycles) | p23, r32, r26, r28 |
| IR drop | 3% per rail at 3 mW per SRAM | VDD 1.49%, VSS 1.39% (static, in the sign-off command) | r32 (p23) |
| Idle power | at most 15% of full load | 11.76% at SS (11.77 of 100.05 mW of standard-cell power) and 3.88% at TT (4.24 of 109.23 mW), by the power report on the routed netlist with its SPEF, workload and idle runs; full load 124.0 mW at SS and 133.2 mW at TT with the eight SRAM macros at 3 mW each | r32 (p23) |
| Testbench | self-checking, sustained workload | 12 of 12 runs pass on the RTL of p23, with the bound check and the reset-chain check in every run; the sign-off command's bench (16 of 16 items), coverage (99.3% of lines, 99.3% of branches) and mutant checks (30 of 30 caught, control 17 of 20 with the three survivors of r13) pass on p23's RTL; the sign-off gate-level check passes on p23's synthesized and routed netlists | r32, r23 |
| Hand-off views | rebuilt and held to the layout | abstract, Liberty models at SS, TT and FF (within 3.25 ps of the flat block), SDC, netlists, SPEF and GDS; manifest in `views/` | p23, r25 |

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, testbench, mutant and coverage checks, a four-state simulation after reset, the checks' own failing cases, and then the flow at full size: synthesis, floorplan and placement with the floorplan check, the placed-slack check and the early sign-off run on the placed design, and on to the clock tree, routing and the final GDS. On the routed design it checks router violations and slack against `signoff/pending`, the SLVT share and utilization, the clock arrivals by branch, a shift through every scan chain, and the equivalence of the routed netlist to the RTL. CI's last recorded run, on the landing of commit 02cf7ea, passed in 2,550 s against its limit of 180 minutes, and `.ci/run` on a clean clone of commit fffeeaf with an empty home folder passed in 3,446 s on this machine, with sign-off groups running beside it.

`make signoff` rebuilds everything from a clean checkout to the GDS and its views, runs the whole sign-off command with the machine to itself at five jobs, and then the project's own checks (cell figures, clock arrivals, scan shift, equivalence, the views against the flat block and their manifest, and idle power). Its exit codes are kept in `build/signoff/status`, and it fails unless the command passed and every own check with it. A whole run of the command at two lanes has not yet fitted in one working session: it runs its layout sessions (timing by mode and corner, power, the routing check's strips, the clocks audits) one after another, each up to an hour, and its own process of 21 to 24 GB leaves no room under its memory rule for two of them side by side. The chain takes about 6.5 hours and the whole run 6.5 to 7.5 hours here (run records r27 and r29). `scripts/signoff_times.py` takes a run's out folder apart by tool session and by check. The shift mode is timed at SS and FF only, which saves one of these sessions. Where the command has not reported, the project's own clock-arrival check (`make clock-skew`), the routed checks (`make routed-checks`) and the command's early run on the placed design (`make early`) stand in for the clocks, slack, sdc, constrained and exceptions checks. `make views` writes the hand-off views of the routed block to `build/views/` (GDS, netlists with and without supply pins, SPEF by corner, the SDC of both modes, an abstract LEF, and Liberty timing models at SS, TT and FF, each corner from a session of its own), and `make views-commit` copies the small ones into `views/` with their manifest; the sign-off configuration holds the committed ones to those just built. The SRAM macros have only a typical Liberty view, so the models' arcs through them are estimates. `make power-report` gives full-load power by unit and kind and the idle ratio at TT and SS, and `make picture` the placement by unit, clock tree, supply grid, congestion map and signal layers. `make rtl-equiv` proves the modules changed since the freeze equal to the frozen ones, `make seed-sweep` runs the workload over 100 seeds, and `make rtl-names-case CASE=...` reruns the register-naming cases of run record r26. Other targets are `make synth`, `make place`, `make cts`, `make route`, `make final`, `make early`, `make equiv`, `make scan-sim`, `make clock-skew` and `make function`. Everything is written under `build/`, which is never committed. Each stage keeps a checksum of its input files there and runs again only when their content changes, so a new checkout beside an old `build/` starts at the first changed stage.

The project needs these programs on the machine:

- the `signoff` command, which is the project's sign-off (configuration in `signoff/`, open items in `signoff/pending`),
- the synthesis tool, the place-and-route tool, the simulator and the equivalence checker named in `tools/README.rst`, which also gives their versions and which step each one runs,
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD for pictures, Verilator, KLayout and Python 3.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `isp_pkg.sv` holds `LANES` and the shared constants |
| `macros/` | Behavioural models of the two SRAM macros |
| `model/` | Reference model (`isp_model_pkg`), bit-exact with the RTL |
| `tb/` | Self-checking testbench (`isp_tb`, twelve runs, each block held to the block bound), the four-state check (`isp_xcheck_tb`), the strip buffer check (`isp_band_check`, bound in by `make band-check`), the scan shift (`isp_scan_tb`) and cell models for netlist simulation |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | Layout flow settings and hooks: floorplan, macros, pins, power grid, scan, placement repair, clock tree, routing |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks: floorplan and scan targets, placed slack, routed checks, SLVT share and utilization, clock skew, layout pictures |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, prediction rules, design review, integration notes, pictures |
| `runs/` | Run table and the records of the runs that decided something |
| `tests/cases/` | Inputs that the project writes for its own checks, and the register-naming cases of r26 |
| `views/` | Hand-off views of the routed block (abstract, Liberty models, SDC) and the manifest of all views, written by `make views-commit` |
