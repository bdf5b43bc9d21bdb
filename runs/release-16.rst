Release 16: RSZ-0074 in the base's ECO again, and the repair kept to placement estimates
=========================================================================================

Release-16 is one ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``3341f01`` with ``build/`` linked to an empty folder, started at 00:12.
It tested the flow changes made after release-15 (``5ec3e77``, tie-cell padding for the ECO's diodes; ``c790b0b``, the placement estimate in the ECO's timing step).
The base's ECO stopped again on RSZ-0074, so this run gives no sign-off of the base; the framing revision reached its hand-off views.
``59d2454`` mends the cause, and was tried on release-15's base input of the failing step.
Release-16b is ``make signoff`` run again in the same build on ``59d2454`` (section at the end).

Results up to the ECO
---------------------

Stage times (``logs/times.txt``), base and framing: synthesis 58 and 66 s, global placement 509 and 487 s, resizing 365 and 343 s, scan 354 and 381 s, tree 252 and 285 s, global route 747 and 799 s, detailed route 1,147 and 1,223 s.

The base's databases up to ``3_4_placed.odb`` have the same SHA-256 as release-15's; ``4_1_scan.odb`` and every later one differ.
The text of the scan, tree and clock reports is the same as release-15's, and the cells of the paths below stand at the same places in both runs. Where the scan stage differs was not traced; ``runs/repeat-1.rst`` gives one known source of run-to-run change in that stage.

.. list-table::
   :header-rows: 1

   * - Base, setup at ss
     - Release-15
     - Release-16
   * - Global route, before its repair
     - -2.084 ns
     - -3.320 ns
   * - Global route, after its repair
     - -0.363 ns
     - -1.808 ns
   * - Before the ECO (extracted)
     - -0.122 ns
     - -2.398 ns (TNS -4.242 ns; 25 slew and 6 capacitance pins over)
   * - Port registers, latest against their mean, after the tree (trial script, placement estimate)
     - 0.165 ns
     - 0.165 ns (0.149 above, 0.165 below)

Release-16's worst path at global route runs from ``u_tables.ldpc_lookup_index[3]_reg`` to ``u_tables.u_ldpc_rom.rate10_staged[3]_reg``.
On it ``_66183_`` (``o21ai_2``) drives net ``_31242_`` with 0.379 pF and a slew of 6.6 ns.
The net's two pins stand 165 um apart, and its global guides run from y = 745 um south to y = 455 um in a staircase of met1 and met2 and back.
Its detailed route is 2,118 um long, against 197 um in release-15. On the second path, net ``_32123_`` is 1,689 um long, against 225 um.
The congestion report shows no overflow on any layer in either run.

The base's ECO
--------------

The antenna rounds and the two driver passes ran as in release-15: round 0 with 728 nets, 4,359 diodes and one route retried after DRT-1231, and the rounds after each driver pass.
Nets ``net12094`` and ``net12166`` stayed over the rule from round 8 to round 11.
The step of the first timing round then stopped at the same pin and grid as release-15's:

.. code-block:: text

   [INFO RSZ-0094] Found 7 endpoints with setup violations.
          0* |  ...  |   -0.130 |     -167.1 |       -0.2 |      7 | u_superpos.alpha_part_q\[1\]\[18\]_reg/D
   [WARNING RSZ-0075] makeBufferedNet failed for driver _54087_/Y
   [WARNING RSZ-0075] makeBufferedNet failed for driver _51754_/X
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_superpos.hold_beat_q_reg/Q' and net 'u_superpos.beat_is_q' at grid (2646150, 810750): found route to 1 pins, expected 2
   eco.sh: step timing on build/yamdrok_bicm-base/5_3_eco_steps/route_15_0.odb wrote no status

The make's base sign-off then ran without a final database: 6 checks passed (lock, size, design, bench, coverage, mutants) and 23 failed on missing files.
Its first own script, ``scan-shift``, began to build the ECO again.
The make was stopped there, at 02:55, before the framing revision's sign-off.

The framing revision
--------------------

The framing revision's ECO ran in 69 minutes and ended with the same figures as release-15's: setup +0.120 ns at ss and hold +0.108 ns at ff on its extracted routes, and no slew or capacitance pin over.
Stage 5_4 found 0 antenna nets, and the final database and hand-off views were made.
``signoff run`` on that build by hand (7 threads, no ``--record``, 28 minutes) passed 29 checks and failed two:

- ``frozen``: the build had no base final database to compare with.
- ``record``: wire length 5.1307e6 um against 5.3904e6 um in ``runs/signoff.csv`` (release-14), outside 2%.

DRC, LVS, antenna, slack (42 of 42), clocks, power and IR passed.

The cause of RSZ-0074
---------------------

``repair_timing``, as this OpenROAD build defines it (``info body repair_timing``), sets the parasitics source to ``detailed_routing`` whenever ``design_is_routed`` is true.
With that source, a move that rebuffers a net builds the net's tree from its global route.
After the router's open and close, only the nets that had no wires have whole global routes.
So ``est::set_parasitics_src placement`` (``c790b0b``) had no effect on the repair.
Its trial by hand in release-15 (t9 A) had run through; here the same step stopped on the same input, so which move meets a broken route first is not repeatable between runs.

Trial t10 ran ``flow/eco.sh`` on release-15's base input of that step (``route_16_0.odb``) at 4 threads.
It used ``ECO_ANTENNA_ROUNDS=0``, ``ECO_DRIVER_REPAIR=0`` and ``ECO_TIMING_ROUNDS=1``, so it ran one timing round with its route and the figures after it.

.. list-table::
   :header-rows: 1

   * - Timing step
     - Result
   * - as in ``c790b0b`` (in a working copy that could set listed nets dont_touch; none listed)
     - RSZ-0074 on ``u_superpos.beat_is_q``
   * - as in ``c790b0b``, with that net set dont_touch (odb ``setDoNotTouch``, shown by ``report_dont_touch``)
     - RSZ-0074 on the same net, after 14 RSZ-0075 warnings on drivers of the worst path
   * - as in ``c790b0b``, with ``-skip_buffering``
     - RSZ-0074 on the same net, at the first iteration
   * - as in ``c790b0b``, without the router's open and close
     - segmentation fault (signal 11) in ``grt::GlobalRouter::getPinGridPositions``, called from ``rsz::Resizer::makeBufferedNetGroute`` in the buffering move
   * - ``design_is_routed`` answering 0 while the repair runs (``59d2454``)
     - repair from -0.096 to +0.044 ns on its estimate (3 buffers removed, 3 inserted; 39 hold buffers); route of 87 nets with 0 markers in 431 s; after it, extracted: setup +0.050 ns at ss, +3.582 ns at ff, hold +0.488 ns at ss and +0.150 ns at ff, no slew or capacitance pin over; 14 minutes

``59d2454`` runs both repairs of the timing step with the placement source kept, which the step's estimate of changed nets assumes.
The dont_touch and ``-skip_buffering`` variants were tried in working copies only and are not in the flow.

Antenna rounds that do not converge
-----------------------------------

The rule below was tried and then taken out again (``26a13ab``); the flow's antenna rounds are 3341f01's.

Release-15's base ran rounds 8 to 17 on ``net14112`` alone, and release-16's rounds 8 to 12 on ``net12094`` and ``net12166``, at about 220 s a route.
Release-15's rounds never mended ``net14112``; in release-16's first run ``net12094`` was gone from round 13's report and ``net12166`` from round 16's.
``59d2454`` ends the rounds when a round's report gives the same nets as the two reports before it, and leaves those nets to stage 5_4.
The antenna step was tried by hand on release-15's base databases with release-15's reports of the two rounds before:

- Round 12 (``net14112`` alone in rounds 10 and 11) ended with status ``left`` and the note naming the net.
- Round 9 (rounds 7 and 8 differ) repaired and asked for a route, as before.

Release-16's framing revision had ``net16395`` over the rule on met5 in rounds 7, 8 and 9, with the side-area limit rising from 15,145 to 18,970 as diodes were added, and round 9's diodes mended it.
Stage 5_4 mends only nets over the rule on met1 to met3, so under ``59d2454`` that net would have been left over the rule.
``e3e11a9`` applies the rule only when no net of the report is over the rule on met4, via4 or met5.
Read by hand with the two report procedures, release-16's framing round 9 gives ``net16395`` on met5, so its rounds go on; release-15's base round 12 and release-16's base round 11 give no net on those layers, so their rounds end.

Release-16b
-----------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in release-16's build, on ``59d2454``, started at 03:59.
Through the content stamps it kept every stage before the ECO, whose inputs had not changed, and started at the ECO of both revisions.
At 04:32, with both ECOs at their round 2, the checkout was moved to ``e3e11a9``. Each ECO step reads ``flow/eco.tcl`` when it starts, and the rounds before that gave the same result under both commits, since the changed rule needs three reports. The ECO stages of this run are therefore those of ``e3e11a9``, while the build's stamp of ``flow/eco.tcl`` is still ``59d2454``'s.

.. list-table::
   :header-rows: 1

   * - Release-16b ECO (flow's extraction)
     - Base
     - Framing
   * - Timing rounds
     - round 1: 34 cells added, 3 removed, 71 nets routed anew with 0 markers; round 2: no miss (worst +0.021 ns)
     - round 1: 48 cells added, 3 resized, 14 removed, 110 nets routed anew with 0 markers; round 2: no miss
   * - After the ECO
     - setup +0.021 ns at ss, +3.556 ns at ff; hold +0.503 ns at ss, +0.150 ns at ff; no slew or capacitance pin over
     - setup +0.120 ns at ss, +3.471 ns at ff; hold +0.451 ns at ss, +0.108 ns at ff; no slew or capacitance pin over
   * - Antenna rounds
     - the rule ended them at rounds 10, 11 and 12 on ``net12094`` and ``net12166`` (met3)
     - ``net16395`` on met5 in rounds 7 to 9 kept them going, and round 10 was clean
   * - Stage 5_4
     - both nets routed on met4 and met5 with 0 markers; ``net12094`` still over the rule on met3 (side area 5,432 against 4,513)
     - 0 nets
   * - ECO time
     - 96 minutes
     - 84 minutes

The base's RSZ-0074 did not come back: both of its timing rounds ran through with the placement source kept.
The antenna rule left the base with one net over the rule, which release-16's first run had mended in its later rounds (gone from round 13's report). ``26a13ab`` takes the rule out.
Both revisions went on to their final databases and hand-off views.

The base's sign-off in this run read the checkout of ``e3e11a9``, whose ``signoff/pending`` held the rows ``yamdrok_bicm-base:slack`` and ``yamdrok_bicm-base:clocks`` again.
It read (``logs/signoff.log``) ``SIGNOFF FAIL yamdrok_bicm-base``, 26 checks passed, with antenna, slack and clocks failed:

- ``antenna`` failed: ``net12094`` on met3 at ``u_cap.stage_east_q[77]_reg/D``, ratio 5,432.10 against at most 4,512.68.
- ``slack`` passed 42 of 43 items, and ``clocks`` 16 of 17. Each failed only its pending item ("nothing fails under the pending row ... remove the row"), so setup and port skew at every corner met the sign-off limits. The worst setup slack in the sign-off's ss report is +0.022 ns, and the worst hold slack +0.102 ns at ff.
- lock, size, design, structure, equiv, bench, crossings, placement, grid, parasitics, electrical, corners, power, gatesim, coverage, macros, routing, exceptions, constrained, sdc, ir, rtl, mutants, LVS and DRC passed. The figures it gave: 158.2 mW, cell area 720,430 um2, wire length 4.8554e6 um, setup +0.022 ns, hold +0.102 ns.

The two base rows are taken out of ``signoff/pending`` again.
The framing revision's sign-off waits for the base's; it had just started when the run was stopped at 06:20, before the base's own scripts had ended.
