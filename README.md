# Cacoxenite-ISP

Cacoxenite-ISP is the intra sub-partition (ISP) search engine of our VVC encoder core. For each luma block it receives up to eight candidates (a prediction mode with a split direction), runs each one through prediction, forward transform, quantization, inverse transform and reconstruction strip by strip, and returns the candidate with the lowest rate-distortion cost together with its levels and reconstruction. It is implemented as one flat ASAP7 block at 1.35 GHz with its SRAM macros. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, and the prediction process in `doc/prediction.rst`.

![Routed layout of isp_top](doc/images/routed.png)

**Status: not signed off.** The RTL is frozen at commit eea1c03 (see the plan, RTL freeze). The RTL, reference model and testbench are complete at full size, and all twelve testbench runs pass against the model in the sign-off command, as do its coverage and mutant checks. The design goes from synthesis to a routed GDS with scan, clock gates and a built clock tree, with no router violations. One lane is implemented (`LANES = 1`), because the first synthesis gave 245,751 cells at two lanes, and the one-lane netlist (158,805 cells at the freeze) is about twice the 80,000-cell estimate. The whole sign-off command ran to its end on p16, the layout of the frozen RTL, and gave SIGNOFF OPEN (run record r12): timing in both modes at SS, TT and FF, clocks, constraints, power, drop, DRC, LVS, equivalence, the gate-level bench, coverage and mutants passed. Two items stay open: the predictor's side-select registers, which the rtl check finds to differ from the RTL although the netlist is proved equal at the ports, and the throughput goal, which the locked limits state for four lanes. A block on an idle engine takes 1462 cycles, 6 over its bound. Open items stand in `signoff/pending` and the run records in `runs/`.

## Targets and results

Figures name their run (see `runs/runs.rst`). p16 is the layout of the frozen RTL, and r12 holds the whole sign-off runs on it and on p15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | setup +7.1 ps at SS in the sign-off command, +127 ps at TT, +187 ps at FF | r12 (p16) |
| | | routed WNS +3.4 ps, TNS 0 by the flow's extraction | p16 |
| APB clock | 100 MHz, asynchronous | met in the same runs | r12, p16 |
| Hold at FF | closes | +5.3 ps at FF in the sign-off command | r12 (p16) |
| | | +6.1 ps by the flow's extraction, no violations | p16 |
| Lanes | planned 4, accepted 2 to 5 | 1, because two lanes do not fit the sign-off capacity; checked again at the freeze | r01, p16 |
| Size | about 80,000 cells | 158,805 synthesized cells at one lane | p16 |
| Block of eight 16x16 candidates | 400 cycles at four lanes; 8 x 176 + 48 = 1456 at one lane | 1454 cycles (largest interval between results) | testbench run workload, r12 (p16, commit 8ba3dcc) |
| The same block on an idle engine | 1456 at one lane, from the job to its result | 1462 cycles (open, 6 over) | testbench run apb, r12 (p16, commit 8ba3dcc) |
| Outline | 3:2 at 62% starting utilization | die 287.4 x 193.1 um, core 283.1 x 188.7 um at 62.0% at the floorplan; 65.0% of the core in cells and macros after routing | p16 |
| SLVT share | at most 35% of cells | 11.8% of logic cells | p16 |
| Pin sides | inputs west, results east, APB and scan south | met (floorplan check) | p16 |
| Routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, grid straps on M5 to M9, supply pins on M9; DRC deck clean | p16, r12 (p16) |
| Clock tree | port registers within 30 ps of the mean arrival | worst 12.9 ps at SS, 9.4 ps at FF by the own check; 7.5 ps on `clk` in the sign-off command | p16, r12 (p16) |
| Scan | full scan, 16 chains | 16 chains stitched by location (15 on `clk`, one on `pclk`); shift passes through all of them on the routed netlist | p16 |
| Equivalence | netlist equal to the RTL | routed netlist proved equal (scan held off) | p16 |
| IR drop | 3% per rail at 3 mW per SRAM | VDD 1.13%, VSS 1.23% | r12 (p16) |
| Idle power | at most 15% of full load | 10.0% at SS (5.23 of 52.05 mW of standard-cell power, workload and idle runs on the routed netlist) | p16 |
| Testbench | self-checking, sustained workload | 12 of 12 runs pass in 14 to 19 s of CPU, with directed cases for the review findings R3 to R9 and for blocks queued behind an early exit (r14); coverage 99.5% of lines and 99.4% of branches; mutants 93.3% and 80% of control, against bars of 85% and 70%, with the survivors in runs/r13 | sign-off function checks, r12 (p16) |


## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, testbench, mutant and coverage checks, a four-state simulation after reset, the checks' own failing cases, and then the flow at full size: synthesis, floorplan and placement with the floorplan check, the placed-slack check and the early sign-off run on the placed design, and on to the clock tree, routing and the final GDS. On the routed design it checks router violations and slack against `signoff/pending`, the SLVT share and utilization, the clock arrivals by branch, a shift through every scan chain, and the equivalence of the routed netlist to the RTL.

`make signoff` rebuilds everything from a clean checkout to the GDS and runs the whole sign-off and the project's own checks. `make views` writes the hand-off views of the routed block to `build/views/`: the GDS, the netlist, the SPEF, the SDC, an abstract LEF and a Liberty timing model at SS and at FF, each corner from a session of its own. The SRAM macros have only a typical Liberty view, so the timing models' arcs through them are estimates. Other targets are `make synth`, `make place`, `make cts`, `make route`, `make final`, `make early`, `make equiv`, `make scan-sim`, `make clock-skew`, `make picture` and `make function`. Everything is written under `build/`, which is never committed. Each stage keeps a checksum of its input files there and runs again only when their content changes, so a new checkout beside an old `build/` starts at the first changed stage.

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
