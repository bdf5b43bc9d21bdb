Release 13: late change 1 laid out by release 1.0's flow
=========================================================

Release-13 lays out both revisions with the mends of late change 1 (``runs/late-change-1.rst``) by release 1.0's flow, which ``4e66448`` brought back in place of the unreleased 1.1 flow.
It is not one ``make signoff`` on one commit: the ECO stage stopped twice on the global router, and each fix went into the same build folder, so the stages ran on three commits.

How the run was made
--------------------

A clean clone of ``5f672b9`` with ``build/`` linked to an empty folder, and ``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` started at 04:03.
``runs/signoff.csv`` held release-11's figures (``d3ba7b1``), since release-12's base cell area came from the 1.1 flow.

Stage times (``logs/times.txt``), base and framing: synthesis 38 and 51 s, global placement 493 and 525 s, resizing 314 and 376 s, scan 329 and 370 s, tree 249 and 275 s, global route 657 and 702 s, detailed route 1,066 and 1,076 s.
Synthesis gave 42,634 logic cells for the base and 46,192 for the framing revision.
On the global routes clk spread 0.496 ns (base) and 0.642 ns (framing) at ss on the tree stage's report (release-10: 0.527 and 0.534 ns).

First stop: GRT-0703 in the base's timing repair
------------------------------------------------

The base's ECO took the antenna nets from 769 after the detailed route to 2 in five rounds, and its timing step then rebuilt two runs of repeaters and started the setup repair inside an incremental global route (setup -0.530 ns at ss on 10 endpoints):

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 806 GRT-0703
    eco.sh: step timing on build/yamdrok_bicm-base/5_3_eco_steps/route_4_0.odb wrote no status

``e175ab2`` runs the repair with no global route in its session: the settled cells' nets lose their wires, and one global route of the nets without wires gives them guides, as the antenna rounds do.
Run by hand on the stopped step's input, the step rebuilt the same two runs, took setup from -0.530 ns to +0.023 ns at ss on its estimate, placed 74 hold buffers, and wrote its database in 2 minutes 14 seconds.

Second stop: a segmentation fault in the base's second timing round
--------------------------------------------------------------------

``make signoff`` again in the same clone on ``e175ab2`` found every stage through the detailed route up to date and ran both ECO stages again.

The framing revision's ECO ended in 58 minutes: 734 antenna nets after the detailed route and 0 after round 7, one net given a repeater by the driver step, one timing round that rebuilt nine runs of repeaters (up to 18 buffers over 1,233 um, after an SRAM output), and 0 antenna nets after it.
On the flow's extraction: setup +0.036 ns at ss, hold +0.145 ns at ff, no slew or capacitance pin over.

The base's ECO ran the first timing round as on the hand run (83 cells added, 10 resized, 11 removed), and five more antenna rounds.
``net15956`` (an SRAM address pin, over the rule on met5) cleared in round 10, and ``net12162`` kept its met3 side-area ratio of 5,091 against 3,652 at ``place12163/A`` from round 4 to round 11, because the repair adds no diode to a net that has some (GRT-0243).
The second timing round then stopped in its setup repair:

::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
    6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
    eco.sh: step timing on build/yamdrok_bicm-base/5_3_eco_steps/route_10_0.odb wrote no status

The router's callback is there although no global route ran in that session, and the first round's session, with the same code, did not stop.
``make signoff`` then ran the base's sign-off on no final database, and the own checks started the base's ECO again; both were stopped by hand.

Two changes followed:

- ``3eb940f`` adds stage 5_4 after the ECO (``flow/antenna_layers.tcl``): a net still over the rule on met1 to met3 loses its wires and is routed on met4 and met5. On the base's round-6 database it routed ``net12162`` clean with no marker in 235 s. The same treatment made ``net15956`` worse (ratio 16,688 to 19,337 on met5), and the antenna repair with a wider margin, tried on the round-7 database, cannot be held to named nets and put 8,179 diodes on the whole design (52 nets over the rule after). So a net over the rule on met4 or met5 is left and reported.
- ``d8d7dca`` gives the base one ECO timing round.

Third part: ECO, final stages and sign-off on ``d8d7dca``
--------------------------------------------------------

In the same clone, ``make VARIANT=base handoff THREADS=7`` and ``make VARIANT=framing handoff THREADS=7`` side by side from 07:05.
The framing revision's ECO was up to date; its stage 5_4 found no antenna net (14 s), and its final database read setup +0.036 ns at ss and hold +0.145 ns at ff on the flow's extraction.
The base's ECO ran again from the detailed route in 68 minutes, with its rounds as before up to the first timing round, then antenna rounds 6 to 10, after which only ``net12162`` was over the rule.
On the flow's extraction after it: setup -0.355 ns at ss (TNS -0.396 ns), hold +0.150 ns at ff, and 4 slew pins over at ss, since the second timing round, which would have repaired them, no longer runs.
Stage 5_4 routed ``net12162`` on met4 and met5 in 208 s with no marker, and no net was over the rule after it.

Sign-off of both revisions on ``d8d7dca``, each by ``make VARIANT=... revision-signoff THREADS=7 SIGNOFF_FLAGS=--record``, side by side to save the half hour of waiting, the framing revision's once the base's final database existed:

- Base: ``SIGNOFF FAIL yamdrok_bicm-base (not signed off): 27 passed; failed: slack, electrical``. Setup -0.355 ns at ss on 2 of 26,464 endpoints (``u_tables.ldpc_lookup_index[0]_reg`` to ``u_tables.u_ldpc_rom.rate07_staged[6]_reg``), +2.579 ns at tt, +3.494 ns at ff; hold +0.495, +0.235 and +0.147 ns; slew 1.638 ns against 1.5 ns at ss on 4 pins of the ``clk`` root net to the north band head (``clk_band_north_head/A`` and the antenna diode ``ANTENNA_349``); port skew 0.294 ns, clock slew 145.7 ps at tt; power 158.4 mW, IR drop 0.47%; 0 antenna nets, 0 router and DRC violations, LVS pass; 42,634 logic cells, 61,794 placed cells, cell area 725,451 um2; coverage 99.93% and 99.86%, mutants 96.7% with one survivor.
- The base's own scripts: scan shift (8 chains), reset run, reset structure and the final floorplan check pass; the clock report reads clk 4.467 to 5.059 ns at ss (skew 0.593 ns; heads within 0.134 ns, band means within 0.041 ns, south band 0.557 ns) and 1.917 to 2.248 ns at ff, over the plan's budget, open under ``clock_skew_base``.
- Framing revision: the out-of-memory killer stopped its sign-off after 21 passing checks, frozen among them (outline, pins and pin order equal to the base's final database), since two sign-offs side by side do not fit in 48 GB, as release-10 had shown. Its own scripts ran after it: scan shift, reset run, reset structure and the final floorplan check pass; the clock report reads clk 4.134 to 5.097 ns at ss (skew 0.964 ns) and 1.667 to 2.155 ns at ff, open under ``clock_skew_framing``.
- An earlier sign-off of the framing revision on the same final database, run before the base's final database existed with its own ``--out`` and ``--release``, gave ``SIGNOFF FAIL`` on frozen (no base database yet) and on record alone (excepted endpoints 20 against release-11's 22), with 29 checks passing: setup +0.031 ns at ss, +2.645 ns at tt, +3.530 ns at ff; hold +0.289, +0.106 and +0.034 ns; port skew 0.469 ns; clock slew 139.2 ps; power 166.3 mW, IR drop 0.48%; 0 antenna nets; DRC and LVS pass; cell area 777,728 um2.
Run again alone on the same database, ``signoff run signoff/yamdrok_bicm-framing.toml -j 7 --record`` gave ``SIGNOFF PASS yamdrok_bicm-framing: 30 passed; not applicable: rebuilt, levels, faults, record``, with the figures of the earlier run, and renewed the framing revision's rows of ``runs/signoff.csv``.

The base's ``--record`` run renewed its rows of ``runs/signoff.csv``, setup -0.355 ns among them.

What stays open
---------------

- Release 1.0.1 is not signed off, and no single ``make signoff`` from a clean clone has built it.
- The base's setup at ss (-0.355 ns): the second ECO timing round, which would repair it, stops in the global router's net callback. The base's root slew at ss (1.638 ns): the antenna rounds put a diode on the root net to the north head, which release 1.0's base drives without a trunk repeater.
- Both revisions' clk skew over the plan's budget (0.593 and 0.964 ns at ss).
- The framing revision's hold margin at ff (+0.034 ns) and port skew (0.469 ns against 0.5 ns) are thin.
