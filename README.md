# Yamdrok-BICM

Yamdrok-BICM is the ATSC 3.0 bit-interleaved coded modulation and layered-division multiplexing framer of a broadcast exciter.
It codes two layers of baseband packets (BCH or CRC-32, then a 16,200-bit LDPC code at twelve rates with the address tables and group-wise orders of ATSC A/322), interleaves and maps them to cells from QPSK to 4096NUC, superposes the enhanced layer on the core layer, and time-interleaves the cells through delay lines in the exciter's DDR.
The block `yamdrok_bicm` is one flat sky130hd level with eight SRAM macros, clocked at 82.944 MHz.
It ships in two revisions with the same outline and pins: the base takes baseband packets, and the framing revision takes ALP packets and makes the baseband packets itself (header, pointer, padding and scrambling of ATSC A/322, section 5.2).

![Routed layout of the base revision](doc/routed.png)

The base revision of release-9 (picture from `flow/gds.py`, run release-9 on `e08cebf`): met2 in magenta and met3 in cyan over the eight SRAMs, the south row holding the core layer's codeword buffers and both point tables, the north row the enhanced layer's buffers and the interleaver's FIFOs, with the capture-bus channel across the middle.
`doc/routed_framing.png` shows the framing revision of release-7 (run release-7 on `bb95430`), with its framers in the reserve at the south-west corner, and `doc/placed.png` the base of release-5 after detailed placement, with the channel and the reserve hatched.

## Status

The base revision is signed off: release-9 gives `SIGNOFF PASS yamdrok_bicm-base` (28 checks pass; lock, frozen, rebuilt, levels, faults and record are not applicable there), and every own script passes (`runs/release-9.rst`).
Its setup slack is +0.145 ns and its hold slack +0.057 ns at sign-off; port skew 0.387 ns against 0.5 ns; no antenna, slew or capacitance miss.
The plan's own clock-skew budget (0.5 ns at ss) is still missed: 0.691 ns on the clock report.
The framing revision is not signed off: release-7 gives SIGNOFF OPEN for `yamdrok_bicm-framing` (26 checks pass; slack, clocks and electrical open), and its release-9 run is recorded in `runs/release-9.rst`.

## Targets and results

Figures come from runs on this machine with signoff 1.6d.
"Release-7" is recorded step by step in `runs/release-7.rst`. It is not one `make signoff` on one commit:
- every stage of both revisions through the detailed route ran as `make signoff THREADS=7` in a clean clone of `06776e8`;
- the ECO stage ran on `bb95430` (after two earlier attempts on the same routed databases, recorded there), then the final stages, GDS and views by make in the same clone;
- the base's sign-off ran as `make VARIANT=base revision-signoff SIGNOFF_FLAGS=--record` on `bb95430`;
- the framing revision's sign-off ran later on `bb95430` in the same clone, with `--record`, and its own scripts by hand on the same databases (the record says why).

"Release-8" is the flow after release-7's findings (`runs/release-8.rst`): the global-route stage routes in full after its repairs, the ECO's driver step places repeaters, and a register on a branch of a clock gate's tree joins a leaf.

"Release-9" (`runs/release-9.rst`) adds two ECO changes: antenna rounds route again from met2 up a net that diodes have not mended, and the timing step rebuilds runs of small repeaters. It is not one `make signoff` on one commit either: each revision's ECO stage and everything after it ran by make on the release-9 commit, from release-8's databases through the detailed route, in the clones that had built them. The base's run: `make VARIANT=base THREADS=7 handoff`, then `make VARIANT=base THREADS=7 revision-signoff SIGNOFF_FLAGS=--record` on `e08cebf`.

"CI run" is `.ci/run` with an empty HOME in a clean clone of `56c8508`, which passed in 41 minutes beside release-8's layout runs. The commits after it change `flow/route.tcl` and `flow/cts.tcl`, which CI does not reach, and documents.

| Target | Goal | Base: release-9 sign-off (`e08cebf`) | Framing: release-7 sign-off (`bb95430`) |
|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (28 pass) | SIGNOFF OPEN: slack, clocks, electrical |
| Bench on RTL | every run passes | pass (15 of 15 items) | pass (16 of 16 items) |
| Throughput (`bench_cycles_per_cell`) | 9.0 or fewer | 3.37 (13/15 4096NUC enhanced) | 3.551 (both layers 4096NUC 13/15 CRC-32, 2-byte ALP packets) |
| Mutants | the sign-off bars | pass, one survivor | pass, two survivors |
| Coverage (lines, branches) | 90%, 90% | pass (97.96%, 97.61%) | pass |
| Logic cells after synthesis | planned 42,593 and 46,231 | 42,593 | 46,231 |
| Die area | 6,600,000 to 6,612,000 um2 | 6,611,585 um2 | 6,611,585 um2 |
| Outline and pins of both revisions equal (`[frozen]`) | pass | | pass: outline, pins and pin order equal to the base's final database |
| Global route overflow | 0 | 0 | 0 |
| Detailed route and every ECO route | no violation | 0 | 0 |
| Antennas | none | pass, 0 nets | pass, 0 nets |
| Setup WNS (worst corner, ss_100C_1v60) | 0 or better | +0.145 ns | -0.104 ns on 1 endpoint of the LDPC ROM lookup (release-6: -0.069 ns) |
| Setup WNS, tt and ff | 0 or better | +2.569 ns, +3.535 ns | pass |
| Hold WNS (worst corner) | 0 or better | +0.057 ns (ff) | +0.139 ns |
| Slew and capacitance | Liberty's and the SDC's limits | pass at every corner | 5 slew pins over at ss on one net (worst 1.725 ns), none at tt and ff; no capacitance pin over |
| Clock slew at tt | 150 ps | pass (141.1 ps) | 226.5 ps on 1 of 10,529 clock pins |
| Port skew | sign-off's port window (0.5 ns at ss) | pass (0.387 ns) | pass |
| Power and IR drop | at most 3% static drop | pass: 159.3 mW on the bench workload, 0.47% drop | pass, 166.9 mW |
| DRC and LVS | clean | both pass | both pass |
| Own scripts (scan shift, reset run, reset structure, clock report, floorplan check) | every one passes | all five pass; clk 3.936 to 4.627 ns at ss (skew 0.691 ns, over the plan's 0.5 ns budget), 1.513 to 1.853 ns at ff | all five pass; clk 4.103 to 5.011 ns at ss (skew 0.908 ns), 1.639 to 2.033 ns at ff |

Worst setup and hold at sign-off are the figures that `signoff run --record` wrote to `runs/signoff.csv`.

## Closed and open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (DR-01 to DR-30), each finding with its fix and its test or run.
- The A/322 LDPC tables and group-wise orders, typed into `model/tables/` and checked against the standard's counts, with the project's own rule for 1024NUC and 4096NUC at 16,200 bits.
- The base RTL, frozen at `8e9e707`, and the framing revision as a late change on it: `eco/framing/` holds its RTL patch, its model and bench patch and its case generator, which make applies to a copy of the frozen sources.
- Both benches, with every run passing, and mutants and coverage over their bars, all in CI.
- Both layouts from one floorplan: the framing revision starts from the base's database after pin placement and keeps its outline, macros, grid and pins.
- The enhanced outer encoder held in its band during placement, which took the base's worst global-route path before repair from -8.519 ns to -0.593 ns (`runs/trial-5.rst`).
- Extraction with the kit's rules for each corner's process, which reads the same setup slack as sign-off (-1.662 against -1.663 ns on release-4).
- The ECO stage on the routed database (`flow/eco.sh`, `flow/eco.tcl`), each step in an openroad session of its own. A route retried in the session that had stopped on DRT-1231 kept every marker; from a new session it routed clean (`runs/eco-2.rst`). The stage runs antenna rounds; a driver step, run twice, that gives a repeater to the loads of a net whose loads alone are over a slew limit and otherwise resizes or buffers the driver of each net still over a slew or capacitance limit, judged on the extracted routes alone; and up to two rounds of setup and hold repair, each followed by antenna rounds. The nets that stopped an earlier route of the stage lose their wires before each route: release-7's base stopped twice on DRT-1231 in its first route and never after. Every route of release-7's two ECO stages ended with no marker.
- Antennas: none on either revision at release-7's sign-offs (release-5: 205 nets on the base, 2 on the framing revision).
- The base revision's sign-off: SIGNOFF PASS at release-9, with every own script passing (`runs/release-9.rst`).
- Both revisions' routing, placement, grid, power, IR drop, netlist checks, DRC and LVS.
- Hand-off views for both revisions (`make handoff`, `make handoff-all`).
- The frozen check: the framing revision's outline, pins and pin order equal the base's.

Open (each sign-off miss has a row in `signoff/pending`):

- Base, clk skew against the plan's budget of 0.5 ns at ss: 0.691 ns on release-9's clock report (1.450 ns at release-7), 0.340 ns at ff. Sign-off's clock check passes (port skew 0.387 ns against 0.5 ns); the plan's budget is the project's own, and its miss has no sign-off row.
- Both revisions' placement stage lays long nets from weak drivers as runs of small buffers a few tens of um apart (`runs/release-9.rst`); the ECO's timing step rebuilds such runs on paths that miss setup, and the placement stage does not yet avoid them.
- The global routes put long signal runs on met1 in the cell-free capture-bus channel, which breaks the antenna rule at gates that a met1 piece reaches; the ECO's antenna rounds route such nets again from met2 up once diodes have not mended them, and the global-route stage does not yet avoid them.
- Framing, setup at ss: -0.104 ns on one endpoint of the LDPC ROM lookup at release-7 (release-6: -0.069 ns; release-5: -0.614 ns on 10), met at tt and ff. Three attempts:
  - the lookups held together in placement (`runs/trial-7.rst`), which congested their band;
  - setup repair on the extracted routes, one round and then two (-0.241 ns, -0.069 ns);
  - two rounds aiming 0.1 ns above zero (release-7, -0.104 ns at sign-off).
- Framing, clock slew at tt on one clock pin (226.5 ps at release-7): `u_enh.u_ldpc.prefix_carry_reg` hung on a branch of the LDPC ring's gated tree that also drives eleven leaf buffers. The tree stage now moves such a register to the nearest leaf of its gate's tree (release-8's tree stage on the framing revision put it on a leaf 107 um away); no framing layout has been routed in detail with it.
- Framing, slew at ss: 5 pins on one net at release-7 (worst 1.725 ns), whose loads are over while its buf_16 driver is not; the driver step's repeater is meant for this case and has not run on the framing revision.
- Two mutants survive with unfinished proofs, one in each revision's tables (`signoff/pending`); we take both to be equivalent, but have not proven it.
- The constellation labelling is the plan's own rule, and for 1024NUC and 4096NUC at 16,200 bits the group-wise order is the project's own rule; that A/322 gives none at this length was read from public implementations, not from the standard's text.
- None of release-7, release-8 and release-9 is one uninterrupted `make signoff` on one commit (see above and their records). On this machine a full `make signoff` of both revisions takes about two hours to the detailed route, one and a half to three for the ECO stage, and an hour for each sign-off.
- `signoff run --release` was not run: it is for when both revisions pass.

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

Tools needed: the sign-off command `signoff` (1.6d), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU patch, Tcl (`tclsh`, for the ECO stage's settings), Python 3 with NumPy, and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and the framing revision
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/integration.rst`: notes for the chip team, for both revisions
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
