# Yamdrok-BICM

Yamdrok-BICM is the ATSC 3.0 bit-interleaved coded modulation and layered-division multiplexing framer of a broadcast exciter.
It codes two layers of baseband packets (BCH or CRC-32, then a 16,200-bit LDPC code at twelve rates), interleaves and maps them to cells from QPSK to 4096NUC, superposes the enhanced layer on the core layer, and time-interleaves the cells through delay lines in the exciter's DDR.
The block `yamdrok_bicm` is one flat sky130hd level with eight SRAM macros, clocked at 82.944 MHz.

![Routed layout](doc/routed.png)

The base revision after detailed routing (release-3, commit `581e25a`, picture from `flow/gds.py`): met2 in magenta and met3 in cyan over the eight SRAMs, the south row holding the core layer's codeword buffers and both point tables, the north row the enhanced layer's buffers and the interleaver's FIFOs, with the capture-bus channel across the middle.
`doc/placed.png` shows the same run after detailed placement (`make image`), with the channel and the framing reserve at the south-west hatched.

## Targets and results

Figures come from runs on this machine with signoff 1.6d. "CI run" is `.ci/run` from a clean clone of `0d8dc4e`, whose placement equals release-3's; "release-3" is `make signoff THREADS=8` in a clean clone, started on `3048422` and continued across commits in one build folder, with the commit of each stage named (`runs/release-3.rst`).

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Bench on RTL | every run passes | 11 of 11 pass | release-3 sign-off runs | met |
| Throughput (`bench_cycles_per_cell`) | 9.0 or fewer | 2.896 | CI run, bench run `workload` | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | release-3 sign-off run | met |
| Coverage (lines, branches) | 90%, 90% | 93.05%, 91.67% (five reasoned exclusions) | CI run on `ec47223`, passing in CI and release-3 since | met |
| Reset structure (`make reset-tree`) | every clear from a synchronously asserting stage | pass (fails with 231 flops on `c27a7f9`) | CI run | met |
| Logic cells after synthesis | about 36,000 (estimate) | 42,663 at `PARITY_SLICE` 16 | `make synth` | 18% over the estimate |
| Utilization at RTL freeze | 42% | 42.06% of a 3,225.06 x 2,015.52 um core | trial-2, netlist of `9435c31` on the floorplan of `bb7f07e` (`runs/floorplan-freeze.rst`) | met, outline fixed |
| Die area | | 3,245.30 x 2,037.28 um = 6,611,694 um2 | the same | |
| Utilization, final database | | 43.9% (cells, taps and macros, no filler) | release-3, `make final-floorplan` | |
| Floorplan check, placed and final | all items | 10 of 10 pass on both | CI run; release-3 | met |
| Global route overflow | 0 | 0 after 14 iterations | release-3 on `581e25a` | met |
| Detailed route | no violation | 0 after 8 passes (22 minutes), 6,012,179 um of wire | release-3 on `581e25a` | met |
| Sign-off routing, DRC (the kit's deck on the GDS) and LVS | pass | pass | release-3 sign-off run | met |
| Antennas | none | 392 nets over the rule | release-3 sign-off run | open |
| Setup WNS, ss_100C_1v60, extracted | 0 or better | -2.573 ns, 55 endpoints, TNS -23.45 ns | release-3 sign-off run | open |
| Hold WNS, extracted | 0 or better | -0.054 ns at ff_n40C_1v95 (16 endpoints), -0.045 ns at tt; met at ss | release-3 sign-off run | open |
| Removal, extracted | 0 or better | -0.160 ns at ss (4 endpoints) | release-3 sign-off run | open |
| Slew and capacitance | Liberty's and the SDC's limits | 1,650 pins over the 1.5 ns slew and 170 over capacitance at ss | release-3 sign-off run | open |
| Clock insertion and skew, final database (`make clock-report`) | | clk 4.60 to 5.85 ns, skew 1.245 ns at ss; 1.91 to 2.48 ns, skew 0.571 ns at ff. ctrl_clk 4.44 to 4.59 ns at ss, 1.64 to 1.69 ns at ff | release-3 | reported |
| Clock slew and port skew | sign-off | 19 clock pins over 150 ps at tt, 1 port register 0.589 ns from the mean at ss | release-3 sign-off run | open |
| Power and IR drop | at most 3% static drop | 165.33 mW on the bench workload, 0.47% worst static drop | release-3 sign-off run | met |
| Scan shift through the final netlist (`make scan-shift`) | every chain | 8 of 8 chains flushed; fails with chain 3 broken | release-3 | met |
| Whole sign-off run in both modes | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; antenna, slack, clocks and electrical open | release-3 on `7b14823`, `make signoff SIGNOFF_FLAGS=--record` | open |

## Closed and open

The design is not signed off.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (DR-01 to DR-21), each finding with its fix and its test or run, where DR-15's run waits for the framing revision, and the bit-exact model with its own checks.
- The Murphi models of the DDR delay-line protocol (`make model`).
- The whole RTL at full size, frozen at `9435c31`: resets asserted and released on their own clocks, the input halt and `RESTART` after `rst_n` alone, settings kept through either reset alone.
- The bench: all eleven runs pass against the model's cells, with mutants and coverage over their bars, all in CI.
- The outline, fixed from the placed base netlist at 42% (`doc/plan.rst`, Floorplan; `runs/floorplan-freeze.rst`).
- The first full pass of the base design: placement, scan (8 chains), clock trees, a global route without overflow, a detailed route without violations, fill, the final database, netlist and SPEF, the GDS, and the hand-off views (`runs/release-3.rst`).
- In sign-off, the netlist checks (gate simulation, equivalence, RTL match, structure, crossings), placement, macros, grid, routing, DRC, LVS, power and IR drop, and the constraint checks pass.
- The own scripts on the final database: scan shift, clock report and floorplan check, and the four-state reset run in Icarus (`tests/reset_sim.sh`) and the reset structure check (`tests/reset_tree.sh`).

Open (each with its row in `signoff/pending`):

- Timing. The group-wise order lookup in `u_tables` (`gw_lookup_mod` to `gw_result_group`) is the worst path at every stage and misses setup by 2.573 ns at ss on the extracted routes: about 12.9 ns of logic in 20 levels, with its capture clock 0.8 ns early. It needs a pipeline stage in the RTL, which the freeze allows with this report as its reason. Hold and removal misses of up to 0.16 ns sit on `csr` registers and the `rst_both` synchroniser.
- Antennas. The global-route repair leaves 45 nets over the rule, and the detailed routes 392. A repair after the detailed route is not in the flow yet; one round of it by hand on release-3's database brought 392 nets to 65 with a clean reroute in 8 minutes (`runs/release-3.rst`).
- Slew and capacitance at ss on 1,650 and 170 pins, the worst on antenna diodes of long nets, and clock slew over 150 ps at tt on 19 register clock pins.
- ECO on the routed database. `flow/eco.tcl` exists but stopped in the detailed router with DRT-1010 when tried on a partly routed database, so it is out of the make chain, and the timing repair runs on the global routes.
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
| `make signoff` | every stage, then `signoff run` in both modes and the project's own scripts; it fails unless the verdict is `SIGNOFF PASS` and every script passes. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
