# Yamdrok-BICM

Yamdrok-BICM is the ATSC 3.0 bit-interleaved coded modulation and layered-division multiplexing framer of a broadcast exciter.
It codes two layers of baseband packets (BCH or CRC-32, then a 16,200-bit LDPC code at twelve rates with the address tables and group-wise orders of ATSC A/322), interleaves and maps them to cells from QPSK to 4096NUC, superposes the enhanced layer on the core layer, and time-interleaves the cells through delay lines in the exciter's DDR.
The block `yamdrok_bicm` is one flat sky130hd level with eight SRAM macros, clocked at 82.944 MHz.
It ships in two revisions with the same outline and pins: the base takes baseband packets, and the framing revision takes ALP packets and makes the baseband packets itself (header, pointer, padding and scrambling of ATSC A/322, section 5.2).

![Routed layout of the base revision](doc/routed.png)

The base revision of release 1.0.1 (picture from `flow/gds.py`, run release-17 on `a36f8c3`): met2 in magenta and met3 in cyan over the eight SRAMs, the south row holding the core layer's codeword buffers and both point tables, the north row the enhanced layer's buffers and the interleaver's FIFOs, with the capture-bus channel across the middle.
`doc/routed_framing.png` shows the framing revision from the same run, with its framers in the reserve at the south-west corner, and `doc/placed.png` the base of release-5 after detailed placement, with the channel and the reserve hatched.

## Status

Release 1.0 is signed off: one `make signoff THREADS=7 SIGNOFF_FLAGS=--release` in a clean clone of `63ee720` gave `SIGNOFF PASS yamdrok_bicm-base` (30 checks) and `SIGNOFF PASS yamdrok_bicm-framing` (31 checks) at the release bars, with every own script passing (run release-11, `runs/release-11.rst`).
Release 1.0 stays buildable from `63ee720`.

Release 1.0.1 is release 1.0 with late change 1: four RTL faults at the packet input, the restart and the point table port, and in the base the bank lock of a packet whose first word waits for a free buffer, mended by patches in `eco/eco1/` that make applies to copies of the frozen sources for both revisions, each with a test in the benches that fails on the unmended RTL (`runs/late-change-1.rst`, and `runs/release-17.rst` for the same tests on `a36f8c3`).
It is laid out by release 1.0's flow with these changes: trunk repeaters on the clock roots of both revisions, a band's balancing buffer ahead of its head buffer, an ECO timing step that opens and closes the global router and keeps the placement estimate in its repairs, with up to three timing rounds and no pin swaps, diodes kept off tie cells, and a stage 5_4 for a net that the ECO's antenna rounds leave over the rule on met1 to met3.

Release 1.0.1 is signed off: one `make signoff THREADS=7 SIGNOFF_FLAGS=--record` in a clean clone of `a36f8c3` with an empty build (run release-17, `runs/release-17.rst`) built both revisions and their hand-off views and gave `SIGNOFF PASS yamdrok_bicm-base` (29 checks) and `SIGNOFF PASS yamdrok_bicm-framing` (30 checks, `frozen` included).
Every own script passes but the clock report, which fails on both revisions and is open under its row in `signoff/pending` (see the open list).

Release 1.1 (spare-cell islands, decaps, one clock trunk for both revisions, the repeater-run step at placement and diodes on the last global routes) is not in release 1.0.1.
Its flow is at `b09633e`, and release-12's framing ECO stopped on RSZ-0074 in its timing repair (`runs/release-12.rst`).

## Targets and results

Figures come from runs on this machine with signoff 1.6d.
"Release-17" (`runs/release-17.rst`) is the layout and sign-off of release 1.0.1: one `make signoff THREADS=7 SIGNOFF_FLAGS=--record` in a clean clone of `a36f8c3`, 3 h 54 min. The commits after it change documents, run records, `runs/signoff.csv`, the layout pictures and the text of two pending rows.
"Release-11" is release 1.0's `make signoff` on `63ee720` (`runs/release-11.rst`).

| Target | Goal | Base: release-17 | Framing: release-17 | Release-11 (1.0), base and framing |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (29 checks; a recording run, not at the release bars) | SIGNOFF PASS (30 checks; a recording run, not at the release bars) | SIGNOFF PASS, both at the release bars |
| Bench on RTL | every run passes | pass (16 of 16 items, 12 runs) | pass (16 of 16 items, 12 runs) | pass |
| Throughput (`bench_cycles_per_cell`) | 9.0 or fewer | 3.37 | 3.551 | 3.37, 3.551 |
| Mutants | the sign-off bars | pass, one survivor | pass, two survivors | the same survivors |
| Coverage (lines, branches) | 90%, 90% | pass (99.93%, 99.86%) | pass (99.93%, 99.87%) | 97.96%, 97.61%; 99.86%, 99.85% |
| Logic cells after synthesis | planned 42,593 and 46,231 | 42,680 | 46,192 | 42,593, 46,231 |
| Die area | 6,600,000 to 6,612,000 um2 | 6,611,585 um2 | 6,611,585 um2 | the same |
| Outline and pins of both revisions equal (`[frozen]`) | pass | | pass: outline, pins and pin order equal to the base's final database of the same build | pass |
| Detailed route and every ECO route | no violation | 0 | 0 | 0, 0 |
| Antennas | none | pass, 0 nets (728 after the detailed route) | pass, 0 nets (757 after the detailed route) | 0, 0 |
| Setup WNS, ss_100C_1v60 | 0 or better | +0.022 ns (est.) | +0.104 ns (est.) | +0.148, +0.048 ns |
| Setup WNS, tt and ff | 0 or better | +2.689 ns, +3.621 ns (est.) | +2.363 ns, +3.462 ns (est.) | |
| Hold WNS (worst corner) | 0 or better | +0.102 ns (ff, est.) | +0.109 ns (ff, est.) | +0.077, +0.142 ns (ff) |
| Slew and capacitance | Liberty's and the SDC's limits | pass at every corner | pass at every corner | pass |
| Clock slew at tt | 150 ps | pass (141.8 ps) | pass (145.5 ps) | 139.0, 141.9 ps |
| Port skew | sign-off's port window (0.5 ns at ss) | pass (0.341 ns) | pass (0.353 ns) | 0.380, 0.276 ns |
| Power and IR drop | at most 3% static drop | pass: 158.2 mW (est.), 0.47% drop (est.) | pass: 165.9 mW (est.), 0.49% drop (est.) | 159.4, 166.5 mW; 0.47%, 0.49% |
| DRC and LVS | clean | both pass | both pass | pass |
| Own scripts (scan shift, reset run, reset structure, clock report, floorplan check) | every one passes | four pass; clock report open: clk skew 0.754 ns at ss (south band 0.616 ns), over the plan's 0.5 ns budget | four pass; clock report open: clk skew 0.777 ns at ss (south band 0.656 ns) | all five passed before the clock report held the budget (0.654, 0.853 ns) |
| Cell area (sign-off) | | 720,624 um2 | 764,411 um2 | 731,469, 779,974 um2 |

Worst setup and hold at sign-off are the figures that the sign-off report gives; `runs/signoff.csv` holds release-17's, which the record check compares later runs with.
Figures marked (est.) rest on the SRAMs' only timing view, `TT_1p8V_25C`, which every corner reads with a 10% derate on the macros, and on the 6 mW a macro that the power check is given, so they are estimates (`doc/integration.rst`). The slew and capacitance rows rest on it too at the SRAM pins.

## Closed and open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`, `doc/integration.rst`) and the review table (DR-01 to DR-30), each finding with its fix and its test or run.
- The A/322 LDPC tables and group-wise orders, typed into `model/tables/` and checked against the standard's counts, with the project's own rule for 1024NUC and 4096NUC at 16,200 bits.
- The base RTL, frozen at `8e9e707`, the framing revision as a late change on it (`eco/framing/`), and late change 1 on both (`eco/eco1/`): make applies each revision's patches to a copy of the frozen sources.
- Late change 1: settings taken at a packet's first word on `pkt_` (base), the `RESTART` response edge (both), the order check behind a padding-only packet (framing), point table writes as the core domain enters reset (both), and the bank lock of a packet whose first word waits for a free buffer (base); each test fails on the unmended RTL and passes on the mended (`runs/late-change-1.rst`).
- Release 1.0.1 laid out and signed off on both revisions by one `make signoff` (release-17, a recording run), with the hand-off views of both.
- Both benches, with every run passing, and mutants and coverage over their bars, all in CI (base 12 runs, framing 12).
- The 11/15 address-table mutant proven equivalent by `make proofs` (`runs/proofs-1.rst`).
- Both layouts from one floorplan: the framing revision starts from the base's database after pin placement and keeps its outline, macros, grid and pins.
- Extraction with the kit's rules for each corner's process, which reads the same setup slack as sign-off (-1.662 against -1.663 ns on release-4).
- The ECO stage on the routed database (`flow/eco.sh`, `flow/eco.tcl`), each step in an openroad session of its own: antenna rounds, a driver step for slew and capacitance on the extracted routes, and setup and hold repair, each followed by antenna rounds; stage 5_4 for nets that the antenna rounds cannot mend.
- Stages are rebuilt on the content of the files they read, not their dates (`build/stamps`).
- Hand-off views for both revisions (`make handoff`, `make handoff-all`).
- The twenty worst setup paths of release-11 classed by cause (`make path-classes`, `runs/path-classes.rst`).

Open (each sign-off miss has a row in `signoff/pending`):

- The cause of the global router's callback fault in the ECO's timing step is not known; opening and closing the router before the repair avoids it (`runs/release-14.rst`). Without the open and close, trial t10 crashed in `getPinGridPositions` under the buffering move, in the same global-route trees that RSZ-0074 comes from.
- Stage 5_4 is not shown to mend a net over the rule on met3 by side area: in release-16b it routed `net12094` on met4 and met5 and left it over the rule on met3 (5,432 against 4,513), and why its new route held that much met3 was not read. In release-17 the antenna rounds ended clean and the stage had nothing to route.
- The base's scan-stage database differed between release-15 and release-16, where the placed databases were equal, and release-16's global route laid two nets of the worst path about ten times longer than their pins' distance with no overflow. Release-17's base read the same figures before the ECO as release-16's (setup -2.398 ns at ss), which its ECO mended. Neither cause was traced.
- The test of the bank lock for a waiting first word loads the bank in the middle of the wait, long after the first word is taken and long before the packet gets a buffer. A lock that ended one cycle early, as the chain takes the word, still passed it on a build copy, so the edges of the wait are not tested.
- Both revisions, clk skew against the plan's budget of 0.5 ns at ss (release-17: 0.754 ns on the base, 0.777 ns on the framing revision): the clock report fails above it, and `make signoff` reports the miss as open under the rows `clock_skew_base` and `clock_skew_framing`.
- The framing revision's mutant 9 in the spare-byte table is not equivalent: a padding request at 12/15 with BCH on the enhanced layer tells it apart, and the released bench has no such request. `make proofs` fails on it, and its row in `signoff/pending` gives the input.
- Release 1.0.1 is signed off by a recording run, not at the sign-off command's release bars, which allow nothing open; the clock rows are open.
- Release 1.0's flow keeps the mirroring step of the scan and tree stages, which can orient one repeater either way from run to run, so the base's layout can differ between two runs of one commit (`runs/repeat-1.rst`).
- `make signoff` starts the framing revision's sign-off only after the base's has ended; two sign-offs of one revision side by side do not fit in this machine's 48 GB (release-10).
- The constellation labelling is the plan's own rule, and for 1024NUC and 4096NUC at 16,200 bits the group-wise order is the project's own rule; that A/322 gives none at this length was read from public implementations, not from the standard's text. The stored copy of ATSC A/322, Physical Layer Protocol (the proposed standard of June 2016) that we could search gave its cover only, not its section on bit interleaving, so the text did not settle it.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks for both revisions, the flow through placement for the base and through global placement for the framing revision, the reset structure check, the early constraint check on the placed database, and the floorplan check.
Other targets (`VARIANT=framing` selects the framing revision, in `build/yamdrok_bicm-framing`):

| Target | What it does |
|---|---|
| `make sources` | the revision's copy of the frozen sources with its patches applied, in `build/yamdrok_bicm-VARIANT/src` |
| `make synth`, `make floorplan`, `make place` | the flow's front stages, one database each under `build/` |
| `make scan`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | scan stitching, clock tree, global and detailed routing, the ECO stage on the routed database and stage 5_4 after it, fill and the final database, GDS |
| `make handoff` | GDS, abstract LEF, netlists with and without supplies, a SPEF and a Liberty model for each of ss, tt and ff, and an SDC for each mode, with a manifest, in `build/yamdrok_bicm-VARIANT/handoff` |
| `make handoff-all` | the same for both revisions |
| `make signoff` | both revisions side by side, each through its hand-off views and then `signoff run` in both modes and the project's own scripts, the framing revision's sign-off after the base's; it fails unless both verdicts are `SIGNOFF PASS` and every script passes or misses with a row of its own in `signoff/pending`, which it reports as OPEN. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make revision-signoff` | the sign-off command and the own scripts on one revision's build |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make reset-tree` | every asynchronous clear of the RTL comes from a reset synchroniser's synchronously asserting stage |
| `make scan-shift`, `make reset-sim`, `make clock-report`, `make final-floorplan` | the own scripts on the final netlist and database |
| `make proofs`, `make proofs-negative` | equivalence proofs of the surviving mutants with SymbiYosys; the second runs changes that do differ, each of which must fail |
| `make path-classes` | the twenty worst setup paths of a revision's final database at ss, classed by cause |
| `make model` | runs the Murphi models of the DDR delay-line protocol (needs Debian's `rumur`) |
| `python3 model/check_model.py` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

`build/` may be a link to a folder outside the checkout.
Every result is rebuilt from committed files.
A stage is redone when the content of a committed file that its rule names changes, or when the database before it was built again: each stage depends on stamps in `build/stamps` that hold the SHA-256 of those files and are written again only when the content changes, so that a checkout or a touch that only renews a file's date rebuilds nothing. A build folder made before the stamps were introduced is built again once. Every stage reads `flow/settings.tcl`, so a build folder that outlives a change to it is built again from the floorplan.
`make -n` lists every stage, since a dry run does not compute the stamps.

Tools needed: the sign-off command `signoff` (1.6d), OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices (for `make proofs`), Verilator, Icarus Verilog, KLayout, GNU patch, Tcl (`tclsh`, for the ECO stage's settings), Python 3 with NumPy, and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and the framing revision
- `doc/interface.rst`: ports, registers and reset behaviour
- `doc/integration.rst`: notes for the chip team, for both revisions
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
