# Yamdrok-BICM

Yamdrok-BICM is the ATSC 3.0 bit-interleaved coded modulation and layered-division multiplexing framer of a broadcast exciter.
It codes two layers of baseband packets (BCH or CRC-32, then a 16,200-bit LDPC code at twelve rates), interleaves and maps them to cells from QPSK to 4096NUC, superposes the enhanced layer on the core layer, and time-interleaves the cells through delay lines in the exciter's DDR.
The block `yamdrok_bicm` is one flat sky130hd level with eight SRAM macros, clocked at 82.944 MHz.

![Placed layout](doc/placed.png)

The base revision after detailed placement on the fixed outline (release-2, commit `ec47223`, `make image`): the south macro row holds the core layer's codeword buffers and both point tables, the north row the enhanced layer's buffers and the interleaver's FIFOs, the hatched band across the middle is the capture-bus channel with the bus registers fixed at its two ends, and the hatched square at the south-west is the reserve for the framing revision.
No routed picture exists yet.

## Targets and results

Figures come from runs on this machine with signoff 1.6d. "CI run" is `.ci/run` from a clean clone of `41c5c90` unless another commit is named (its placement and front checks equal those of `ec47223`); "release-2" is `make signoff THREADS=8` in a clean clone, continued across commits in one build folder, with the commit of each stage named (`runs/release-2.rst`).

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Bench on RTL | every run passes | 11 of 11 pass | CI run on `ec47223` | met |
| Throughput (`bench_cycles_per_cell`) | 9.0 or fewer | 2.896 | CI run, bench run `workload` | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | CI run on `ec47223` | met |
| Coverage (lines, branches) | 90%, 90% | 93.05%, 91.67% (five reasoned exclusions) | CI run on `ec47223`, in CI from `9435c31` | met |
| Reset structure (`make reset-tree`) | every clear from a synchronously asserting stage | pass (fails with 231 flops on `c27a7f9`) | CI run | met |
| Logic cells after synthesis | about 36,000 (estimate) | 42,663 at `PARITY_SLICE` 16 | CI run, `make synth` | 18% over the estimate |
| Utilization at RTL freeze | 42% | 42.06% of a 3,225.06 x 2,015.52 um core | trial-2, netlist of `9435c31` on the floorplan of `bb7f07e` (`runs/floorplan-freeze.rst`) | met, outline fixed |
| Die area | | 3,245.30 x 2,037.28 um = 6,611,694 um2 | the same | |
| Placed setup WNS, ss_100C_1v60, 5% OCV, 0.36 ns | met after routing and ECO | -0.599 ns (TNS -1.063 ns) | CI run on `ec47223` | open |
| Placed hold WNS, worst corner | 0 or better | +0.068 ns (ff_n40C_1v95) | CI run | met for placement |
| Floorplan check | all items | 10 of 10 pass | CI run | met |
| Early sign-off (constraints, taps) | PARTIAL with no failure | pass in both modes | CI run | met |
| Clock tree, after repair, estimated wires | setup and hold met | setup +0.082 ns, hold +0.088 ns | release-2 on `ec47223`, tree stage | met before routing |
| Clock insertion and skew, slow | | clk 3.64 to 4.38 ns, skew 0.742 ns; ctrl_clk 4.30 to 4.43 ns | release-2 on `ec47223`, tree stage report | no final-database figure yet |
| Global route overflow | 0 | 0 after 33 iterations | release-2 on `d4c9d2b`, again on `41c5c90` | met |
| Setup and hold on the global routes, no repair | met after ECO | setup -10.313 ns, hold -0.617 ns (ss), -0.445 ns (ff) | release-2 on `41c5c90` | open |
| Antennas after five global-route rounds | none | 8 nets (5,125 diodes inserted) | release-2 on `41c5c90` | open |
| Detailed route | no violation | 45,940 after three passes (28,914 met1 shorts), stopped | release-2 on `41c5c90` | open |
| DRC, LVS, IR drop, power, extracted slack | sign-off | not reached | | open |
| Whole sign-off run in both modes | SIGNOFF PASS | not run | | open |

## Closed and open

The design is not signed off.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (DR-01 to DR-21), each finding with its fix and its test or run, where DR-15's run waits for the framing revision, and the bit-exact model with its own checks.
- The Murphi models of the DDR delay-line protocol (`make model`).
- The whole RTL at full size, frozen at `9435c31`: resets asserted and released on their own clocks, the input halt and `RESTART` after `rst_n` alone, settings kept through either reset alone.
- The bench: all eleven runs pass against the model's cells, with mutants and coverage over their bars, all in CI.
- The outline, fixed from the placed base netlist at 42% (`doc/plan.rst`, Floorplan; `runs/floorplan-freeze.rst`).
- Placement, scan stitching (8 chains) and the clock tree on the fixed outline, and a global route with no overflow (`runs/release-2.rst`).
- The four-state reset run in Icarus (`tests/reset_sim.sh`) and the reset structure check (`tests/reset_tree.sh`).

Open (each with its row in `signoff/pending`):

- Detailed routing, the final database and netlist, GDS, the hand-off views and the whole sign-off run. The scripts exist (`flow/backend.mk`, `make signoff`). Release-2's detailed route did not converge (45,940 violations after three passes, most of them met1 shorts, with met1 carrying 39% of the wire) and was stopped; the next route keeps back more of met1 and met2 in global routing.
- Timing on the routed design. The table lookups in `u_tables` set the worst paths at every stage: -0.599 ns placed, +0.082 ns after the tree on estimated wires, and -10.313 ns on the unrepaired global routes, where nets rerouted around hot spots reach 0.7 pF. Repair on the global routes did not converge and its buffers broke the congestion gate, so slew, capacitance, setup and hold are left to an ECO stage on the extracted routes, which is not written yet.
- The clock figures of the final database (`tests/clock_report.sh`), the scan shift through the final netlist (`tests/scan_shift.sh`) and the floorplan check on the final database.
- The LDPC address tables and group-wise orders of ATSC A/322, sections 6.3 and 6.4, could not be had here. The ROM holds stand-in tables of the same shape from `model/gen_tables.py`, so the block is not an A/322 encoder until the real tables are typed in. No RTL changes when they are.
- The constellation labelling is the plan's own rule. The point values come from the loaded tables.
- The logic cell count is 18% above the plan's estimate, mostly in the stand-in table ROMs, `superpos` and `cti`.
- One mutant survives: an inverted bit in a ROM default that no table index reaches.
- The framing revision is not built. Its input rule is in the plan (DR-15).
- Known gaps of the bench are listed in the plan, section Runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement, the reset structure check, the early constraint check on the placed database, and the floorplan check.
Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's front stages, one database each under `build/` |
| `make scan`, `make cts`, `make groute`, `make route`, `make final`, `make gds` | scan stitching, clock tree, global and detailed routing, fill and the final database, GDS |
| `make handoff` | GDS, netlist, SPEF, abstract LEF, SDC and a Liberty model for each corner |
| `make signoff` | every stage, then `signoff run` in both modes and the project's own scripts |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-tree` | every asynchronous clear of the RTL comes from a reset synchroniser's synchronously asserting stage |
| `make scan-shift`, `make reset-sim`, `make clock-report`, `make final-floorplan` | the own scripts on the final netlist and database |
| `make model` | runs the Murphi models of the DDR delay-line protocol (needs Debian's `rumur`) |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

`build/` may be a link to a folder outside the checkout.
Every result is rebuilt from committed files.

Tools needed: the sign-off command `signoff` (1.6d), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
