# Yamdrok-BICM

Yamdrok-BICM is the ATSC 3.0 bit-interleaved coded modulation and layered-division multiplexing framer of a broadcast exciter.
It codes two layers of baseband packets (BCH or CRC-32, then a 16,200-bit LDPC code at twelve rates with the address tables and group-wise orders of ATSC A/322), interleaves and maps them to cells from QPSK to 4096NUC, superposes the enhanced layer on the core layer, and time-interleaves the cells through delay lines in the exciter's DDR.
The block `yamdrok_bicm` is one flat sky130hd level with eight SRAM macros, clocked at 82.944 MHz.

![Routed layout](doc/routed.png)

The base revision after the ECO stage (release-4, picture from `flow/gds.py`): met2 in magenta and met3 in cyan over the eight SRAMs, the south row holding the core layer's codeword buffers and both point tables, the north row the enhanced layer's buffers and the interleaver's FIFOs, with the capture-bus channel across the middle.
`doc/placed.png` shows the same run after detailed placement, with the channel and the framing reserve at the south-west hatched.

## Targets and results

Figures come from runs on this machine with signoff 1.6d.
"Release-4" is `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone, started on `474f204` and moved to `3501232` before its ECO stage, whose stages up to the detailed route have the same inputs at both commits but for the names of three clock buffers (`runs/release-4.rst`).
"CI run" is `.ci/run` with an empty HOME in a clean clone of `0305708` (15 minutes), whose flow through placement equals release-4's. The lock check passes in the working checkout and reads not applicable in a clone that has no locked limits beside it.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Bench on RTL | every run passes | 11 of 11 pass | release-4 sign-off run | met |
| Throughput (`bench_cycles_per_cell`) | 9.0 or fewer | 3.37, at 13/15 4096NUC on the enhanced layer, the slowest configuration | release-4 sign-off run, `workload` | met |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 (96.7%) and 20 of 20 | release-4 sign-off run | met |
| Coverage (lines, branches) | 90%, 90% | 97.96%, 97.61% (five reasoned exclusions) | release-4 sign-off run | met |
| Reset structure (`tests/reset_tree.sh`) and four-state reset run (`tests/reset_sim.sh`) | pass | both pass | release-4 | met |
| Logic cells after synthesis | planned 42,593 (estimate about 36,000) | 42,593 at `PARITY_SLICE` 16 | release-4 | at the planned size, 18% over the estimate (`doc/plan.rst`, Size) |
| Die area | 6,600,000 to 6,612,000 um2 | 3,245.30 x 2,037.28 um = 6,611,694 um2 | release-4 | met |
| Utilization, final database | | 44% with the ECO's diodes (2,860,954 um2) | release-4 | |
| Floorplan check, placed and final | all items | 10 of 10 pass on both (43.1% placed, 44.0% final) | CI run on `d6bc8cb`; release-4 | met |
| Global route overflow | 0 | 0 after 15 iterations | release-4 | met |
| Detailed route | no violation | 0 after nine passes (25 minutes), 5,390,368 um of wire | release-4 | met |
| Antennas | none | 0 nets over the rule; the ECO stage took 251 nets to 17, 3 and 0 in three rounds | release-4 sign-off run | met |
| Setup WNS, ss_100C_1v60, extracted | 0 or better | -1.663 ns on `u_enh.u_outer` (76 endpoints, TNS -21.47 ns); met at tt (+2.837) and ff (+3.668) | release-4 sign-off run | open |
| Hold WNS, extracted | 0 or better | +0.051 ns at ff_n40C_1v95, +0.130 at tt, +0.278 at ss; removal +0.167 ns at ff | release-4 sign-off run | met |
| Slew and capacitance | Liberty's and the SDC's limits | 257 pins over the 1.5 ns slew and 16 over capacitance at ss; none at tt and ff | release-4 sign-off run | open |
| Clock insertion and skew, final database (`tests/clock_report.sh`) | clk skew under 0.5 ns at ss (plan, Clock tree) | clk 4.00 to 4.59 ns, skew 0.591 ns at ss; 1.54 to 1.84 ns, skew 0.304 ns at ff. ctrl_clk 3.88 to 4.13 ns at ss, 1.42 to 1.53 ns at ff (release-3: skew 1.245 ns at ss) | release-4 | open, 0.09 ns over the budget |
| Clock slew and port skew | sign-off | clock slew up to 398 ps at tt on 862 register clock pins; port registers within 0.274 ns of the mean at ss | release-4 sign-off run | open (slew); port skew met |
| Power and IR drop | at most 3% static drop | 158.32 mW on the bench workload at tt, 0.459% worst static drop | release-4 sign-off run | met |
| Scan shift through the final netlist (`tests/scan_shift.sh`) | every chain | 8 of 8 chains flushed | release-4 | met |
| Whole sign-off run in both modes | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; slack (setup at ss), clocks (clock slew at tt) and electrical (slew and capacitance at ss) open | release-4, second `signoff run --record` on `fbac809` (`runs/release-4.rst`) | open |

## Closed and open

The design is not signed off.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (DR-01 to DR-30), each finding with its fix and its test or run, where DR-15's and DR-22 to DR-30's runs wait for the framing revision, and the bit-exact model with its own checks.
- The LDPC address tables and group-wise orders of ATSC A/322 for the 16,200-bit code, typed into `model/tables/` and checked against the standard's row and entry counts, with the project's own rule for 1024NUC and 4096NUC, for which A/322 gives no order at this length as far as the public copies show.
- The whole RTL at full size, frozen again at `8e9e707` after the standard's tables and a stage in both table lookups.
- The bench: all eleven runs pass against the model's cells, with the workload run at the slowest configuration, and mutants and coverage over their bars, all in CI.
- The outline, fixed from the placed base netlist at 42% (`doc/plan.rst`, Floorplan).
- A clock tree designed for the floorplan: one tree for each band between the macro rows, balanced to the latest band, which halved the skew of release-3 on the extracted routes (`runs/clock-tree.rst`).
- Wires bounded to 800 um from placement on, and repair margins for the extraction.
- An ECO stage on the routed database in the make chain, which took the antennas to none (`runs/eco-1.rst`).
- In sign-off, the netlist checks (gate simulation, equivalence, RTL match, structure, crossings), placement, macros, grid, routing, DRC, LVS, antennas, hold and removal at every corner, port skew, power and IR drop, and the constraint checks pass.
- The own scripts on release-4's final database: scan shift through all 8 chains, the four-state reset run, the reset structure check, the clock report and the floorplan check (10 of 10).

Open (the sign-off misses and the surviving mutant have rows in `signoff/pending`):

- Setup at ss: -1.663 ns on 76 endpoints (TNS -21.47 ns), met at tt and ff. The worst paths lie inside the enhanced outer encoder and `superpos`, whose registers the placer spread across the north macro row, so their nets detour through the gaps between macros (up to 1.1 mm for a 440 um span, `runs/trial-4.rst`). The group-order lookup that failed release-3 by 2.573 ns now has a stage and meets timing. Holding the two units to a band with placement regions made the placer diverge (GPL-0305), so this needs another way to keep them together.
- Clock slew at tt: 862 register clock pins over 150 ps, on the leaves whose balance buffer drove the registers. `9f4b174` moves that buffer ahead of the leaf buffer; it has been tried to the tree stage only. The clk skew, 0.591 ns at ss, is 0.09 ns over the plan's budget.
- Slew and capacitance at ss: 257 and 16 pins. The ECO stage repairs antennas only, because its timing repair's resized and moved cells stopped the router on this layout and the reroute that followed did not converge (`runs/eco-1.rst`).
- The ECO stage needs the timing repair back, with a route that keeps the unchanged wires through a resize.
- One mutant survives, on a constant in the 11/15 address table's case that we take to be the default arm, with its proof unfinished.
- The framing revision: its design and the review of it are in the plan and the review table (DR-22 to DR-30), but its RTL, bench, layout and hand-off views are not built.
- The constellation labelling is the plan's own rule, and the point values come from the loaded tables. For 1024NUC and 4096NUC at 16,200 bits the group-wise order is the project's own rule (the same rate's 256NUC order), and that A/322 gives none at this length was read from public implementations, not from the standard's text.
- Known gaps of the bench are listed in the plan, section Runs.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks, the flow through placement, the reset structure check, the early constraint check on the placed database, and the floorplan check.
Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's front stages, one database each under `build/` |
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | scan stitching, clock tree, global and detailed routing, the ECO stage on the routed database, fill and the final database, GDS |
| `make handoff` | GDS, abstract LEF, netlists with and without supplies, SPEF, an SDC for each mode and a Liberty model for each of ss, tt and ff, with a manifest, in `build/yamdrok_bicm-VARIANT/handoff` |
| `make handoff-all` | the same for both revisions |
| `make signoff` | every stage, then `signoff run` in both modes and the project's own scripts; it fails unless the verdict is `SIGNOFF PASS` and every script passes. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-tree` | every asynchronous clear of the RTL comes from a reset synchroniser's synchronously asserting stage |
| `make scan-shift`, `make reset-sim`, `make clock-report`, `make final-floorplan` | the own scripts on the final netlist and database |
| `make model` | runs the Murphi models of the DDR delay-line protocol (needs Debian's `rumur`) |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

`build/` may be a link to a folder outside the checkout.
Every result is rebuilt from committed files.
A stage is redone when one of its inputs is newer than its database, and every stage reads `flow/settings.tcl`, so a build folder that outlives a change to it is built again from the floorplan.

Tools needed: the sign-off command `signoff` (1.6d), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
