# Yamdrok-BICM

Yamdrok-BICM is the ATSC 3.0 bit-interleaved coded modulation and layered-division multiplexing framer of a broadcast exciter.
It codes two layers of baseband packets (BCH or CRC-32, then a 16,200-bit LDPC code at twelve rates with the address tables and group-wise orders of ATSC A/322), interleaves and maps them to cells from QPSK to 4096NUC, superposes the enhanced layer on the core layer, and time-interleaves the cells through delay lines in the exciter's DDR.
The block `yamdrok_bicm` is one flat sky130hd level with eight SRAM macros, clocked at 82.944 MHz.
It ships in two revisions with the same outline and pins: the base takes baseband packets, and the framing revision takes ALP packets and makes the baseband packets itself (header, pointer, padding and scrambling of ATSC A/322, section 5.2).

![Routed layout of the base revision](doc/routed.png)

The base revision of release-5 (picture from `flow/gds.py`): met2 in magenta and met3 in cyan over the eight SRAMs, the south row holding the core layer's codeword buffers and both point tables, the north row the enhanced layer's buffers and the interleaver's FIFOs, with the capture-bus channel across the middle.
`doc/routed_framing.png` shows the framing revision of the same run, with its framers in the reserve at the south-west corner, and `doc/placed.png` the base after detailed placement, with the channel and the reserve hatched.

## Status

Neither revision is signed off.
Release-5 gives SIGNOFF OPEN (26 checks pass; antenna and electrical open) for `yamdrok_bicm-base` and SIGNOFF OPEN (25 checks pass; antenna, slack, clocks and electrical open) for `yamdrok_bicm-framing`; the open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from runs on this machine with signoff 1.6d.
"Release-5" is `make signoff THREADS=7 SIGNOFF_FLAGS=--record` in a clean clone of `b954291`, with two restarts that `runs/release-5.rst` records: the base's ECO stage ran on `e1e0570` with `ECO_ANTENNA_ROUNDS=0`, and each revision's sign-off ran as `make VARIANT=... revision-signoff` on `13ecb79`, which adds only the renewed `signoff/pending`.
"CI run" is `.ci/run` with an empty HOME in a clean clone of `96fc5b4`, which passed in 26 minutes beside release-5's sign-off runs; the commits after it change only documents, the pictures, `runs/signoff.csv` and the ECO stage's retry in `flow/eco.tcl`, which CI does not reach.

| Target | Goal | Base | Framing | Run |
|---|---|---|---|---|
| Bench on RTL | every run passes | 11 of 11 | 12 of 12 | release-5 sign-off |
| Throughput (`bench_cycles_per_cell`) | 9.0 or fewer | 3.37 (13/15 4096NUC enhanced) | 3.551 (both layers 4096NUC 13/15 CRC-32, 2-byte ALP packets) | release-5 sign-off |
| Mutants | the sign-off bars | pass, one survivor | pass, two survivors | release-5 sign-off |
| Coverage (lines, branches) | 90%, 90% | pass | pass | release-5 sign-off |
| Logic cells after synthesis | planned 42,593 and 46,231 | 42,593 | 46,231 | release-5 |
| Die area | 6,600,000 to 6,612,000 um2 | 6,611,694 um2 | 6,611,694 um2 | release-5 |
| Outline and pins of both revisions equal (`[frozen]`) | pass | | pass: outline, pins and pin order equal to the base's final database | release-5 framing sign-off |
| Global route overflow | 0 | 0 after 17 iterations | 0 after 14 iterations | release-5 |
| Detailed route | no violation | 0 (5,033,029 um) | 0 (5,411,437 um) | release-5 |
| Antennas | none | 205 nets over the rule (worst ratio 641.85 against 400); no ECO diodes | 2 nets, both on SRAM inputs on met5 | release-5 sign-off |
| Setup WNS, ss_100C_1v60 | 0 or better | +0.074 ns | -0.614 ns, 10 endpoints in the LDPC address lookup (TNS -3.166 ns) | release-5 sign-off |
| Setup WNS, tt and ff | 0 or better | +2.543 ns at tt, +3.521 ns at ff | +2.622 ns at tt, +3.552 ns at ff | release-5 sign-off |
| Hold WNS | 0 or better | +0.072 ns at ff, +0.140 at tt, +0.307 at ss | +0.100 ns at ff, +0.187 at tt, +0.428 at ss | release-5 sign-off |
| Slew and capacitance | Liberty's and the SDC's limits | 24 slew pins (worst 2.25 ns) and 2 capacitance pins over at ss; none at tt and ff | 17 slew and 4 capacitance pins over at ss, 4 slew at tt | release-5 sign-off |
| Clock slew at tt, port skew | 150 ps; sign-off's port window | pass (no clock pin over 150 ps); port skew passes | 226 ps on 1 of 10,529 clock pins; port skew passes | release-5 sign-off |
| Power and IR drop | at most 3% static drop | pass, 159.2 mW on the bench workload | pass, 166.9 mW |  release-5 sign-off |
| DRC and LVS | clean | both pass | both pass | release-5 sign-off |
| Own scripts (scan shift, reset run, reset structure, clock report, floorplan check) | every one passes | all five pass; clk 3.970 to 4.630 ns at ss (skew 0.660 ns, over the plan's 0.5 ns budget), 1.529 to 1.884 ns at ff | all five pass; clk 4.101 to 4.987 ns at ss (skew 0.886 ns), 1.638 to 2.023 ns at ff; 2,781 cells in the reserve | release-5 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: antenna, electrical | SIGNOFF OPEN: antenna, slack, clocks, electrical | release-5 |

## Closed and open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (DR-01 to DR-30), each finding with its fix and its test or run.
- The A/322 LDPC tables and group-wise orders, typed into `model/tables/` and checked against the standard's counts, with the project's own rule for 1024NUC and 4096NUC at 16,200 bits.
- The base RTL, frozen at `8e9e707`, and the framing revision as a late change on it: `eco/framing/` holds its RTL patch, its model and bench patch and its case generator, which make applies to a copy of the frozen sources.
- Both benches, with every run passing, and mutants and coverage over their bars, all in CI.
- Both layouts from one floorplan: the framing revision starts from the base's database after pin placement and keeps its outline, macros, grid and pins.
- The enhanced outer encoder held in its band during placement, which took the base's worst global-route path before repair from -8.519 ns to -0.593 ns (`runs/trial-5.rst`).
- Extraction with the kit's rules for each corner's process, which reads the same setup slack as sign-off (-1.662 against -1.663 ns on release-4).
- The clock tree's leaf balance, which took clock-slew misses at tt from 862 pins in release-4 to none in the base and one in the framing revision.
- Hand-off views for both revisions (`make handoff`, `make handoff-all`).
- The base's timing: setup, hold, recovery and removal at every corner, clock slew and port skew pass at sign-off (release-5), as do its routing, placement, grid, power and IR drop, and both revisions' netlist checks and LVS.
- The frozen check: the framing revision's outline, pins and pin order equal the base's.

Open (each sign-off miss has a row in `signoff/pending`):

- Base, antennas: 205 nets break the rule (worst ratio 641.85 against 400). The ECO stage's antenna diodes left 2,772 router markers on release-5's base layout in three tries, although the same stage cleared the framing revision's layout, so the base's final database is its detailed route without diodes. The cause of the markers is not found (`runs/release-5.rst`).
- Base, slew and capacitance at ss: 24 and 2 pins, none at tt and ff. Only the global-route repair acts on them, since timing repair on the routed database stopped the router with DRT-1231 in every trial (`runs/trial-5.rst`).
- Framing, setup at ss: -0.614 ns on 10 endpoints of the LDPC address lookup (TNS -3.166 ns), met at tt and ff. The base meets timing on the same lookup, and this is the framing revision's first layout: the cause has not been analysed and no fix has been tried.
- Framing, clock slew at tt on one clock pin (226 ps), slew and capacitance at ss (17 and 4 pins) and at tt (4 pins), and 2 antenna nets on SRAM inputs after the ECO's three rounds.
- Base, clk skew on the extracted routes: 0.660 ns at ss (3.970 to 4.630 ns) against the plan's budget of 0.5 ns, and 0.356 ns at ff. Hold and setup pass with it.
- Two mutants survive with unfinished proofs, one in each revision's tables (`signoff/pending`); we take both to be equivalent, but have not proven it.
- The constellation labelling is the plan's own rule, and for 1024NUC and 4096NUC at 16,200 bits the group-wise order is the project's own rule; that A/322 gives none at this length was read from public implementations, not from the standard's text.
- Release-5 is not one uninterrupted `make signoff` on one commit: the base's ECO stage and both sign-off runs were restarted on later commits that change only `flow/eco.tcl`, `signoff/pending` and documents (`runs/release-5.rst`).
- `signoff run --release` was not run, since neither revision passes.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks for both revisions, the flow through placement for the base and through global placement for the framing revision, the reset structure check, the early constraint check on the placed database, and the floorplan check.
Other targets (`VARIANT=framing` selects the framing revision, in `build/yamdrok_bicm-framing`):

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow's front stages, one database each under `build/` |
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | scan stitching, clock tree, global and detailed routing, the ECO stage on the routed database, fill and the final database, GDS |
| `make handoff` | GDS, abstract LEF, netlists with and without supplies, a SPEF and a Liberty model for each of ss, tt and ff, and an SDC for each mode, with a manifest, in `build/yamdrok_bicm-VARIANT/handoff` |
| `make handoff-all` | the same for both revisions |
| `make signoff` | both revisions, then `signoff run` in both modes and the project's own scripts on each; it fails unless both verdicts are `SIGNOFF PASS` and every script passes. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make revision-signoff` | the sign-off command and the own scripts on one revision's build |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-tree` | every asynchronous clear of the RTL comes from a reset synchroniser's synchronously asserting stage |
| `make scan-shift`, `make reset-sim`, `make clock-report`, `make final-floorplan` | the own scripts on the final netlist and database |
| `make model` | runs the Murphi models of the DDR delay-line protocol (needs Debian's `rumur`) |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

`build/` may be a link to a folder outside the checkout.
Every result is rebuilt from committed files.
A stage is redone when one of its inputs is newer than its database, and every stage reads `flow/settings.tcl`, so a build folder that outlives a change to it is built again from the floorplan.

Tools needed: the sign-off command `signoff` (1.6d), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU patch, Python 3 with NumPy, and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and the framing revision
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/integration.rst`: notes for the chip team, for both revisions
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
