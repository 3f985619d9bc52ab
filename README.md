# Cacoxenite-ISP

Cacoxenite-ISP is the intra sub-partition (ISP) search engine of our VVC encoder core. For each luma block it receives up to eight candidates (a prediction mode with a split direction), runs each one through prediction, forward transform, quantization, inverse transform and reconstruction strip by strip, and returns the candidate with the lowest rate-distortion cost together with its levels and reconstruction. It is implemented as one flat ASAP7 block at 1.35 GHz with its SRAM macros. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the prediction process in `doc/prediction.rst`, and the notes for chip integration in `doc/integration.rst`.

![Routed layout of isp_top](doc/images/routed_small.png)

**Status: not signed off.** Two lanes are implemented (`LANES = 2`), the accepted lane count nearest the 80,000-cell estimate (see the plan, *Lane count and size*). The RTL is frozen at two lanes at commit cb6d86d (see the plan, *RTL freeze*). The RTL, reference model and testbench are complete at full size, and all twelve testbench runs pass against the model, with directed cases for the situations that only two lanes reach. The design goes from synthesis to a routed GDS with scan, clock gates and a built clock tree, with no router violations, and meets setup at SS and hold at FF by the flow's extraction (run p18). A whole sign-off run on p18 (run record r21) passed 20 checks before a machine stop ended it at 4.5 hours, among them DRC, LVS, equivalence, the gate-level bench, mutants and coverage at two lanes, crossings, the grid, static drop, power, and setup and hold in both modes at SS, TT and FF. The rtl check stays open on registers of the transform paths that it cannot pair, and the checks sdc, constrained, exceptions, clocks, routing, macros, goals and the record had not reported. The command's early run on p18's placement passed sdc, constrained and exceptions with the present constraints. On this session's machine the layout was rebuilt from the repository with the same figures, and a third whole run (r22) had passed 20 checks after 5.2 hours, DRC, LVS, macros, slack, corners and power among them, with the rtl check open as before; it had not ended when this state was committed, since the command's timing jobs run one after another (see *Building and testing*). Open items stand in `signoff/pending` and the run records in `runs/`.

## Targets and results

Figures name their run (see `runs/runs.rst`). p18 is the layout of the two-lane RTL freeze, r21 a whole sign-off run on it that a machine stop cut off, and r22 a whole run on p18 rebuilt from the repository, which had not ended when its record was committed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | setup +5.9 ps at SS in the functional mode of the sign-off command (+105.6 ps at TT, +153.5 ps at FF); routed WNS +0.7 ps, TNS 0 by the flow's extraction | r21, r22, p18 |
| Scan shift at 100 MHz | closes | setup +381.6 ps at SS in the sign-off command, hold +9.4 ps at FF, with both reset ports held inactive as the shift protocol requires | r21, r22 |
| APB clock | 100 MHz, asynchronous | met in the same runs | r21, p18 |
| Hold at FF | closes | +9.4 ps in the sign-off command, in both modes; +9.7 ps by the flow's extraction | r21, r22, p18 |
| Placed setup at SS, before the clock tree | no worse than -37 ps | -15.2 ps | p18 |
| Lanes | planned 4, accepted 2 to 5 | 2, the count in range nearest the 80,000-cell estimate | r19 |
| Size | about 80,000 cells (estimate); planned about 300,000 at two lanes | 290,921 synthesized cells, 44,253 flip-flops | p18 |
| Block of eight 16x16 candidates | ceil(8 / 2) x 176 + 48 = 752 cycles between results | 712 cycles (largest interval between results, default seed); 750 or 751 over workload seeds 1 to 24 | testbench run workload, r16 |
| The same block on an idle engine | 752, from the job to its result | 747 cycles | testbench run apb, r16 |
| Outline | 3:2 at 62% starting utilization | die 376.5 x 252.5 um (95,058 um2), core 372.2 x 248.1 um at 61.95% at the floorplan; 66.3% of the core in cells and macros after routing | p18 |
| SLVT share | at most 35% of cells | 20.1% of logic cells | p18 |
| Pin sides | inputs west, results east, APB and scan south | met (floorplan check) | p18 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, grid straps on M5 to M9, supply pins on M9; DRC deck clean on 198 of 988 windows, LVS clean | p18, r22 |
| Clock tree | port registers within 30 ps of the mean arrival | worst +11.5 ps at SS, -12.3 ps at FF by the own check | p18 |
| Scan | full scan, 16 chains | 16 chains stitched by location (15 on `clk` of 2,895 or 2,896 flops, one of 825 on `pclk`); shift passes through all of them on the routed netlist | p18 |
| Equivalence | netlist equal to the RTL | routed netlist proved equal to the synthesized one and, by the own check, to the RTL (scan held off); the command's rtl check is open on 1,917 transform-path registers that it cannot pair | p18, r22 |
| IR drop | 3% per rail at 3 mW per SRAM | VDD 1.61%, VSS 1.46% (static, 11.3 and 10.2 mV of 700 mV, in the sign-off command) | r21 |
| Idle power | at most 15% of full load | 10.47% at SS (11.35 of 108.41 mW of standard-cell power, workload and idle runs on the routed netlist, leakage from each cell's input states as r18 gives the cause) | p18 |
| Testbench | self-checking, sustained workload | 12 of 12 runs pass at two lanes, on the RTL and on both netlists; mutants pass, with only the three control-logic survivors that r13 shows to be equivalent in use or power only; coverage passes | r15, r21, r22 |

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, testbench, mutant and coverage checks, a four-state simulation after reset, the checks' own failing cases, and then the flow at full size: synthesis, floorplan and placement with the floorplan check, the placed-slack check and the early sign-off run on the placed design, and on to the clock tree, routing and the final GDS. On the routed design it checks router violations and slack against `signoff/pending`, the SLVT share and utilization, the clock arrivals by branch, a shift through every scan chain, and the equivalence of the routed netlist to the RTL.

`make signoff` rebuilds everything from a clean checkout to the GDS and runs the whole sign-off and the project's own checks. A whole run of the command at two lanes does not fit in one working session. The command runs its timing jobs one after another on one thread, each 30 to 38 minutes at this size (run record r22), and its own process holds 20 to 30 GB, so more jobs shorten only the other checks. r22 had reported 24 checks after 5.2 hours, with the clocks check, whose audits are timing jobs of the same kind, still to come. Where the command's clock check has not reported, the project's own clock-arrival check (`make clock-skew`) and the command's early run on the placed design (`make early`) stand in for the clock, sdc, constrained and exceptions checks. `make views` writes the hand-off views of the routed block to `build/views/`: the GDS, the netlist, the SPEF, the SDC, an abstract LEF and a Liberty timing model at SS and at FF, each corner from a session of its own. The SRAM macros have only a typical Liberty view, so the timing models' arcs through them are estimates. Other targets are `make synth`, `make place`, `make cts`, `make route`, `make final`, `make early`, `make equiv`, `make scan-sim`, `make clock-skew`, `make picture` and `make function`. Everything is written under `build/`, which is never committed. Each stage keeps a checksum of its input files there and runs again only when their content changes, so a new checkout beside an old `build/` starts at the first changed stage.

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
| `tb/` | Self-checking testbench (`isp_tb`, twelve runs), the four-state check (`isp_xcheck_tb`), the strip buffer check (`isp_band_check`, bound in by `make band-check`), the scan shift (`isp_scan_tb`) and cell models for netlist simulation |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | Layout flow settings and hooks: floorplan, macros, pins, power grid, scan, placement repair, clock tree, routing |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | Own checks: floorplan and scan targets, placed slack, routed checks, SLVT share and utilization, clock skew, layout pictures |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, prediction rules, design review |
| `runs/` | Run table and the records of the runs that decided something |
| `tests/cases/` | Inputs that the project writes for its own checks |
