Runs
====

One row for each run that decided something. Times are wall-clock on 8 threads, and on 7 threads a revision for release-10 and release-11.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-s16, synth-s32
     - ``9c2f380`` with the slice set in a copy
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 41,860 and 43,210 logic cells
     - ``first-synthesis.rst``
   * - place-1
     - ``9c2f380`` (slice 32)
     - detailed placement, no setup repair
     - -1.685
     - -16.16
     - +0.100
     - 
     - 
     - 44.0%
     - ``placement.rst``
   * - place-2
     - ``ba08057``
     - detailed placement, no setup repair
     - -2.047
     - -17.04
     - +0.093
     - 
     - 
     - 44.0%
     - ``placement.rst``
   * - ci-1
     - ``bbe9ed6``
     - detailed placement with setup repair (``.ci/run``, 20 minutes)
     - -0.417
     - -0.567
     - +0.096
     - 
     - 
     - 44.0%, 2,724,887 um2 with macros
     - ``placement.rst``

   * - cts-1
     - scripts as first committed in ``88a44f2``, run by hand
     - clock tree with repair
     - +0.068
     - 0
     - +0.090
     - 
     - 
     - 44%
     - ``backend-first.rst``
   * - cts-3, groute-1
     - the same
     - clock tree with repair, global route stopped
     - -0.290
     - -1.141
     - +0.080
     - not converging after 21 extra iterations
     - 
     - 44%
     - ``backend-first.rst``
   * - cts-4, groute-2
     - scripts as committed in ``4d9fece``, run by hand
     - clock tree with repair, global route with 30 extra iterations
     - +0.045
     - 0
     - +0.089
     - 8,998
     - 
     - 44%
     - ``backend-first.rst``

   * - trial-1
     - ``9435c31`` RTL with the floorplan of ``bb7f07e`` and 60 um buffer gaps, in a scratch copy
     - detailed placement, global route of 10 iterations without a tree
     - -0.896
     - -2.399
     - +0.088
     - 3,485
     - 
     - 42%, 2,733,787 um2
     - ``floorplan-freeze.rst``
   * - trial-2
     - the same with 120 um buffer gaps
     - the same
     - -0.174
     - -0.317
     - +0.083
     - 955
     - 
     - 42%, 2,734,072 um2
     - ``floorplan-freeze.rst``
   * - release-1
     - ``bb7f07e`` (islands kept for repeaters), ``make signoff`` in a clean clone, stopped in the tree stage
     - detailed placement, global route of 10 iterations without a tree
     - -0.360
     - -1.153
     - +0.106
     - 2,076
     - 
     - 42%, 2,737,717 um2
     - ``floorplan-freeze.rst``

   * - release-2
     - ``ec47223`` to ``41c5c90``, ``make signoff`` in a clean clone
     - detailed placement
     - -0.599
     - -1.063
     - +0.068
     - 190 (10 iterations, no tree)
     - 
     - 42%, 2,736,525 um2
     - ``release-2.rst``
   * - release-2
     - the same
     - clock tree with repair (estimated parasitics)
     - +0.082
     - 0
     - +0.088
     - 
     - 
     - 
     - ``release-2.rst``
   * - release-2
     - ``d4c9d2b`` and ``41c5c90``
     - global route, 60 extra iterations allowed
     - -2.976 on the global routes, before repair
     - 
     - 
     - 0 after 33 iterations
     - 
     - 
     - ``release-2.rst``

   * - release-2
     - ``41c5c90``
     - global route without repair, five antenna rounds, then detailed route stopped after three passes
     - -10.313 on the global routes
     - -940.97
     - -0.617 (ss), -0.445 (ff)
     - 0
     - 45,940 after the third pass
     - 43%, 2,779,431 um2
     - ``release-2.rst``

   * - diag-1
     - release-2's global routes (``41c5c90``), one detailed-route pass by hand, marker report binned in 100 um squares
     - detailed route, one pass
     - 
     - 
     - 
     - 0
     - 68,004; 8,399 of the 27,535 reported markers in the strip above the south row
     - 43%
     - ``release-3.rst``
   * - later-1
     - diag-1's database through ``flow/final.tcl``, ``flow/gds.py``, the own scripts, a partial sign-off run and two ECO trials, scripts of ``3048422`` to ``302dfb2``
     - final database and GDS of a partly routed layout; the ECO trials stopped (DRT-0352, then DRT-1010)
     - -11.182 in the flow's final report
     - -1066.6
     - -1.117 (ss)
     - 
     - not a result of the block
     - 43%
     - ``release-3.rst``
   * - trial-3a, trial-3b
     - ``41c5c90`` with density 0.25 (and routability-driven placement in 3b) and reserves of 0.45 and 0.35 on met1 and met2, in scratch copies
     - clock tree, global route, one detailed-route pass
     - +0.072 and -0.377 after the tree
     - 
     - +0.093 and +0.096
     - 31 after 60 iterations; 0 after 14
     - stopped; 37,144 after one pass
     - 43%
     - ``release-3.rst``

   * - release-3
     - ``3048422`` to ``05b3842``, ``make signoff`` in a clean clone
     - global route with repair, detailed route, final database, GDS, views
     - -1.580 on the global routes, -2.202 in the flow's final report
     - -13.199
     - -0.180 (ff)
     - 0 after 14 iterations
     - 0 after 8 passes
     - 44%, 2,853,018 um2
     - ``release-3.rst``
   * - release-3 sign-off
     - ``05b3842``
     - whole sign-off run in both modes
     - -2.573
     - -23.45
     - -0.054 (ff)
     - 
     - routing and LVS pass
     - 43.9% without filler
     - ``release-3.rst``

   * - antenna-1
     - release-3's routed database, one ``repair_antennas`` round and ``detailed_route`` by hand, not committed as a stage
     - post-route antenna repair trial
     - 
     - 
     - 
     - 
     - 0 after five passes; antennas 392 to 65 nets
     - 
     - ``release-3.rst``

   * - clock trials A to D
     - release-3's scanned database, tree scripts outside the repository
     - clock tree, global route
     - 
     - 
     - 
     - 
     - 
     - skew 1.098 (A) to 0.513 (D) ns on the global routes
     - ``clock-tree.rst``
   * - trial-4
     - ``e2160ac`` through scan, ``1638f58`` from the clock tree on, ``make`` in a clean clone, 6 threads
     - placement, clock tree, global route with repair
     - -0.118 placed, +0.033 after the tree, -1.339 on the global routes
     - -0.118, 0.000, -8.545
     - +0.033 (ff)
     - 0 after 15 iterations
     - 
     - 44%, 2,856,608 um2
     - ``trial-4.rst``

   * - eco-1
     - release-3's routed database, ``58f525c``, 6 threads
     - ECO with timing repair, three antenna rounds
     - -2.616 (flow); -2.965 in sign-off
     - -8.38
     - +0.032 (ff)
     - 
     - 0 after each route; the first routed every net again
     - antennas 392 to 11
     - ``eco-1.rst``
   * - eco-2, eco-3
     - trial 4's routed database, ``58f525c`` and ``08cf64c``
     - ECO with timing repair (stopped), then antennas only
     - -1.292
     - -5.224
     - +0.008 (ff)
     - 
     - 99,348 after three passes (stopped); 0 after each antenna route
     - antennas 251 to 0
     - ``eco-1.rst``
   * - release-4
     - ``474f204``, ``3501232`` from the ECO stage, ``make signoff`` in a clean clone
     - every stage, GDS, views
     - -1.339 on the global routes, -1.292 in the flow's final report
     - -4.860
     - -0.005 (ff)
     - 0 after 15 iterations
     - 0 after nine passes
     - 44%, 2,860,954 um2
     - ``release-4.rst``
   * - release-4 sign-off
     - ``3501232``, and ``fbac809`` for the second run
     - whole sign-off run in both modes
     - -1.663
     - -21.47
     - +0.051 (ff)
     - 
     - routing, DRC and LVS pass
     - 
     - ``release-4.rst``
   * - trial 5
     - ``fe39769`` with the flow of ``63a32ad``
     - global route (failed)
     - +0.118 after the tree
     - 0
     - +0.089
     - 674 after 60 iterations
     - 
     - 43%
     - ``trial-5.rst``
   * - trial 6
     - trial 5's build from global placement, settings of ``a5b99e7``
     - global route
     - -0.593 before repair, -0.198 after
     - -0.439
     - -0.087 (ff)
     - 0 after 17 iterations
     - 
     - 44%, 2,867,756 um2
     - ``trial-5.rst``
   * - eco-4
     - release-4's routed database, ``63a32ad``
     - ECO with timing repair (stopped)
     - -1.290 before
     - -5.339
     - -0.008 (ff)
     - 
     - 352,539 at the start of the route from the guides (stopped)
     - 
     - ``trial-5.rst``
   * - release-5, base
     - ``b954291``, ECO stage onward ``e1e0570``, sign-off on ``13ecb79``
     - every stage, GDS, views; ECO without antenna rounds
     - -0.153 on the global routes, +0.177 extracted
     - 0
     - +0.072 (ff)
     - 0 after 17 iterations
     - 0 after ten passes
     - 44%, 2,869,445 um2
     - ``release-5.rst``
   * - release-5, framing
     - ``b954291``, sign-off on ``13ecb79``
     - every stage, GDS, views
     - -0.415 on the global routes, -0.610 extracted
     - -3.143
     - +0.102 (ff)
     - 0 after 14 iterations
     - 0 after ten passes
     - 45%, 2,921,973 um2
     - ``release-5.rst``
   * - eco-2
     - release-5's base routed database, ``461a867`` and ``2dda7ae``
     - ECO in sessions: antenna rounds; then electrical repair alone
     - +0.071 after the rounds; +0.196 after the repair alone
     - 0
     - +0.070 (ff)
     - 
     - 0 after every route
     - 
     - ``eco-2.rst``
   * - trial-7
     - ``5c16031``, and ``461a867`` in release-6
     - framing global route (stopped in the detailed route)
     - -1.328 before repair, -2.399 after
     - -11.440
     - +0.117 (ff)
     - 0
     - 
     - 45%, 2,921,042 um2
     - ``trial-7.rst``
   * - release-6, base
     - ``461a867`` to the detailed route, ECO ``2dda7ae``, ``bf5542d``, ``3ba92e2``, sign-off ``5c2b290``
     - every stage, GDS, views
     - -0.157 on the global routes, +0.180 extracted, +0.206 after the ECO
     - 0
     - +0.124 (ff) after the ECO
     - 0
     - 0 after ten passes and after every ECO route
     - 44%, 2,876,826 um2
     - ``release-6.rst``
   * - release-6, framing
     - release-5's build to the detailed route, ECO ``2dda7ae``, ``bf5542d``, ``3ba92e2``, sign-off ``5c2b290``
     - ECO, final stages, GDS, views
     - -0.649 extracted, -0.068 after the ECO
     - -0.068
     - +0.145 (ff) after the ECO
     - 0
     - 0 after every ECO route
     - 45%, 2,925,895 um2
     - ``release-6.rst``
   * - release-7, base
     - ``06776e8`` to the detailed route, ECO ``bb95430``, sign-off ``bb95430``
     - every stage, GDS, views
     - -0.157 on the global routes, +0.180 extracted, +0.284 after the ECO
     - 0
     - +0.122 (ff) after the ECO
     - 0
     - 0 after ten passes and after every ECO route
     - 44%, 2,873,824 um2
     - ``release-7.rst``
   * - release-7, framing
     - ``06776e8`` to the detailed route, ECO ``bb95430``, sign-off ``bb95430``
     - every stage, GDS, views; sign-off -0.104, SIGNOFF OPEN
     - -0.415 on the global routes, -0.649 extracted, -0.100 after the ECO
     - -0.100
     - +0.148 (ff) after the ECO
     - 0
     - 0 after ten passes and after every ECO route
     - 45%, 2,923,503 um2
     - ``release-7.rst``
   * - release-8 trial, base
     - ``56c8508`` from release-7's tree
     - global route; stopped in the detailed route (clk skew 1.156 ns on the global routes)
     - -0.169 on the global routes
     - -0.169
     - -0.145 (ff) on the global routes
     - 0
     - 
     - 44%, 2,868,494 um2
     - ``release-8.rst``
   * - release-8, base
     - ``36443e0`` from release-7's tree (its tree is the same on ``9d4e622``)
     - every stage, GDS, views; no sign-off; clk skew 0.690 ns extracted, 0.670 on the final database; 4 antenna nets left
     - -0.167 on the global routes, +0.273 after the ECO
     - 0
     - +0.063 (ff) after the ECO
     - 0
     - 0 after every ECO route
     - 44%, 2,883,954 um2
     - ``release-8.rst``
   * - release-8, framing
     - ``9d4e622`` from release-7's scan stage
     - tree, global route; stopped in the detailed route (clk skew 0.833 ns on the global routes)
     - -0.242 on the global routes
     - -0.784
     - +0.047 (ff) on the global routes
     - 0
     - 
     - 45%, 2,918,111 um2
     - ``release-8.rst``
   * - clock-diode trial, base
     - working tree after ``9d4e622``, not committed
     - tree, global route (clk skew 0.827 ns on the global routes)
     - -0.155 on the global routes
     - -0.155
     - +0.135 (ff) on the global routes
     - 0
     - 
     - 44%, 2,870,590 um2
     - ``release-8.rst``
   * - clock-diode trial with clock nets on met1 to met5, base
     - working tree after ``9d4e622``, not committed
     - tree, global route (clk skew 0.923 ns on the global routes)
     - -0.138 on the global routes
     - -0.138
     - -0.159 (ff) on the global routes
     - 0
     - 
     - 44%, 2,870,367 um2
     - ``release-8.rst``
   * - driver-step trial, base
     - ``56c8508``'s driver step on release-7's ``5_3_eco.odb``
     - one repeater, its route, a second pass: no net over a slew or capacitance limit
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``release-8.rst``
   * - antenna-layer trial, base
     - ``b61efbb``'s antenna round on release-8's ``5_3_eco.odb``, in a scratch session
     - one round from met2 up and its route: no net over the antenna rule
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``release-9.rst``
   * - release-9, base
     - ``e08cebf`` from release-8's detailed route
     - sign-off: SIGNOFF PASS, every own script passing
     - +0.145
     - 0
     - +0.057 (ff)
     - 0
     - 0
     - 44%, 731,564 um2 of cells (sign-off's figure)
     - ``release-9.rst``
   * - release-9, framing
     - ``d0ddb9a`` from release-8's detailed route (the ECO's first attempt on ``5fe5bf5`` stopped with GRT-0703)
     - sign-off: SIGNOFF FAIL on frozen (log not read), slack and clocks (pending rows on passing items); electrical open on 3 clock-root pins
     - +0.120
     - 0
     - +0.141
     - 0
     - 0
     - 45%, 783,725 um2 of cells (sign-off's figure)
     - ``release-9.rst``
   * - release-10, base
     - one ``make signoff`` in a clean clone of ``0eebe06``; sign-off again on ``8e66413``
     - every stage, GDS, views, sign-off: SIGNOFF PASS, every own script passing; ``--release`` PASS
     - -0.593 on the global routes before repair, -0.169 after; +0.148 at sign-off
     - 0
     - +0.077 (ff)
     - 0
     - 0
     - 44%, 731,469 um2 of cells (sign-off's figure)
     - ``release-10.rst``
   * - release-10, framing
     - the same run
     - every stage, GDS, views, sign-off: 28 pass, frozen and electrical failing on their pending rows only; on ``8e66413`` SIGNOFF PASS; ``--release`` PASS
     - -0.560 on the global routes before repair, -0.512 after; +0.048 at sign-off
     - 0
     - +0.142 (ff)
     - 0
     - 0
     - 45%, 779,974 um2 of cells (sign-off's figure)
     - ``release-10.rst``
   * - release-11, base
     - one ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``63ee720`` (every stage built by a first invocation whose sign-offs stopped on ``--record`` with ``--release``)
     - every stage, GDS, views, sign-off at the release bars: SIGNOFF PASS (30), every own script passing; DEF and netlist equal release-10's
     - +0.148 at sign-off
     - 0
     - +0.077 (ff)
     - 0
     - 0
     - 44%, 731,469 um2 of cells (sign-off's figure)
     - ``release-11.rst``
   * - release-11, framing
     - the same run
     - every stage, GDS, views, sign-off at the release bars: SIGNOFF PASS (31, frozen included), every own script passing; DEF and netlist equal release-10's
     - +0.048 at sign-off
     - 0
     - +0.142 (ff)
     - 0
     - 0
     - 45%, 779,974 um2 of cells (sign-off's figure)
     - ``release-11.rst``
   * - path classes, base and framing
     - ``make path-classes`` on ``16e201c``, 2 threads, on release-11's final databases and SPEFs, ss alone
     - worst-path classes of both final databases, no layout change
     - +0.119 (base, port budget set on ss alone), +0.052 (framing)
     - 0
     - 
     - 
     - 
     - 
     - ``path-classes.rst``
   * - spares-1, base
     - ``e2df7e4`` on a copy of release-11's build
     - detailed placement with 59 spare islands, scan, tree with the spare flops as sinks, global route; stopped at the detailed route
     - -0.490 on the global routes after repair
     - -0.510
     - -0.062 (ff)
     - 0
     - 
     - 44%, 2,879,682 um2 with macros
     - ``spares-decaps.rst``
   * - spares-1, framing
     - ``e2df7e4`` on a copy of release-11's build
     - detailed placement with 61 spare islands and the floorplan check only
     - 
     - 
     - 
     - 
     - 
     - 44.2%
     - ``spares-decaps.rst``
   * - decaps-1, base
     - ``1fa14f4`` on release-11's global route
     - detailed route with 6,493 decaps (74,728 um2) in 1,508 s; release-11's detailed route again, under the same load, 1,553 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``spares-decaps.rst``
   * - spares-2, base
     - ``477224f`` on a copy of release-11's build
     - tree with the spare flops on their nearest leaves, global route, detailed route with 6,426 decaps in 1,130 s; ECO stopped after four antenna rounds (4,271, 1,058, 690 and 382 diodes, no cell moved)
     - -0.162 on the global routes after repair
     - -0.162
     - -0.059 (ff)
     - 0
     - 0
     - 44%, 2,876,435 um2 with macros
     - ``spares-decaps.rst``
   * - clock-trunk-1, base
     - ``740dc06`` on the release-11 build's placement
     - global route
     - -0.165
     - -0.165
     - +0.121 (ff)
     - 0
     - 
     - 44%, 2,870,598 um2 with macros
     - ``clock-trunk.rst``
   * - clock-trunk-1, framing
     - the same
     - global route
     - -0.340
     - -0.655
     - +0.114 (ff)
     - 0
     - 
     - 45%, 2,917,043 um2 with macros
     - ``clock-trunk.rst``
   * - clock-trunk-3, base
     - ``dcc7d9e`` on the release-11 build's placement
     - global route
     - -0.498
     - -0.669
     - +0.115 (ff)
     - 0
     - 
     - 44%, 2,870,244 um2 with macros
     - ``clock-trunk.rst``
   * - clock-trunk-3, framing
     - ``ca6fca7`` (``dcc7d9e`` with a comment changed) on the release-11 build's placement
     - global route
     - -0.340
     - -0.666
     - +0.113 (ff)
     - 0
     - 
     - 45%, 2,917,371 um2 with macros
     - ``clock-trunk.rst``
   * - repeat-1, base
     - ``8fb7117`` (flow of ``63ee720``) on a copy of release-11's build
     - scan and tree stages again, framing global route again; the base's scan and tree databases differ from run to run in one repeater's orientation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``repeat-1.rst``
   * - repeaters b3, f3
     - ``e460dfe`` on release-11's global placements
     - resize and detailed placement; repeater runs 150 to 0 (base) and 127 to 0 (framing)
     - -0.157 (base), -0.042 (framing)
     - 
     - 
     - 
     - 
     - 2,810,959 and 2,859,734 um2 with macros
     - ``repeaters-1.rst``
   * - antennas g2, g3, g4, base
     - diode repair on the last global routes, from release-11's base tree
     - global and detailed route; antenna nets after the detailed route 233 (g2, jumpers and diodes), 136 (g3, diodes only); g4 (met1 kept back 80%) stopped at global route
     - -0.166 (g2), -0.156 (g3) on the global routes
     - 
     - 
     - 0 (g2, g3), 224 (g4)
     - 0
     - 
     - ``antennas-1.rst``
   * - trial 8, base
     - ``be94edc``
     - every stage to the final database; 120 antenna nets after the detailed route, ECO 46.5 min; clock report 0.872 ns at ss, final floorplan check failed (one capture register moved)
     - +0.099 on the ECO's extraction
     - 0
     - +0.101 (ff)
     - 0
     - 0
     - 46%, 2,974,790 um2 with macros
     - ``trial-8.rst``
   * - trial 8, framing
     - the same run
     - to the ECO, which stopped in its second timing round (RSZ-0074); 146 antenna nets after the detailed route
     - -1.120 on the ECO's extraction before its repair
     - -2.796
     - +0.034 (ff)
     - 0
     - 0
     - 
     - ``trial-8.rst``
   * - release-12, base
     - ``f1eb59e``, one ``make signoff THREADS=7 SIGNOFF_FLAGS=--release``
     - sign-off: SIGNOFF FAIL on the record alone (cell area 2.3% over release-10's), 28 checks passed; 120 antenna nets after the detailed route, ECO 113 min; final floorplan check failed (one capture register moved), clock report 0.872 ns at ss
     - +0.100 at sign-off
     - 0
     - +0.101
     - 0
     - 0
     - 748,200 um2 of cells
     - ``release-12.rst``
   * - release-12, framing
     - the same run
     - ECO stopped in its second timing round (RSZ-0074, then a segmentation fault in its retry on Steiner trees); no final database, no sign-off
     - -0.453 on its routes after the first timing round
     - 
     - 
     - 0
     - 0
     - 
     - ``release-12.rst``
   * - g7, framing
     - ``f6b8968``'s ECO timing step by hand on release-12's ``route_8_0.odb``
     - fresh guides for every net, then the incremental repair: the same RSZ-0074 on ``_32633_``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-12.rst``
   * - g8, framing
     - the same step with its setup repair under ``-skip_buffering``, by hand on the same database
     - the same RSZ-0074 on ``_32633_``; the retry was then taken out of the flow
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release-12.rst``
   * - late-change-1
     - ``5f672b9``, ``signoff run --only design,bench`` on patched copies without the RTL mends, and with them
     - bench: base 12 of 16 items before the mends, framing 13 of 16 (15 of 16 with every mend but the order check's), both 16 of 16 after
     - 
     - 
     - 
     - 
     - 
     - 
     - ``late-change-1.rst``
   * - release-13, first part
     - ``5f672b9``, ``make signoff THREADS=7 SIGNOFF_FLAGS=--release`` in a clean clone
     - both revisions through the detailed route; the base's ECO stopped in its timing step (GRT-0703 inside the incremental global route)
     - -0.530 on the base's routes before the repair
     - 
     - 
     - 0
     - 0
     - 42,634 and 46,192 logic cells
     - ``release-13.rst``
   * - t2, base
     - ``e175ab2``'s ECO timing step by hand on the stopped step's input
     - repair without an incremental global route: setup +0.023 on its estimate, 74 hold buffers, 2 min 14 s
     - +0.023 (estimate)
     - 
     - 
     - 
     - 
     - 
     - ``release-13.rst``
   * - release-13, second part
     - ``e175ab2``, ``make signoff`` again in the same clone
     - framing ECO complete (0 antenna nets, 58 min); the base's second timing round stopped with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``, ``net12162`` over the antenna rule
     - +0.036 (framing, flow's extraction)
     - 0
     - +0.145 (framing, ff)
     - 0
     - 0
     - 
     - ``release-13.rst``
   * - release-13, framing
     - ``d8d7dca`` in the same clone: stage 5_4, final, views and sign-off
     - sign-off (recording run, alone): SIGNOFF PASS yamdrok_bicm-framing, 30 passed; ECO 58 min, 0 antenna nets; clock report 0.964 ns at ss
     - +0.031 at sign-off
     - 0
     - +0.034 (ff)
     - 0
     - 0
     - 777,728 um2 of cells
     - ``release-13.rst``
   * - release-13, base
     - ``d8d7dca`` in the same clone: ECO, stage 5_4, final, views and sign-off
     - sign-off: SIGNOFF FAIL, 27 passed, slack and electrical failed (clk root slew 1.638 ns at ss); ECO 68 min, one timing round; stage 5_4 routed the last antenna net on met4 and met5; clock report 0.593 ns at ss
     - -0.355 at sign-off
     - 
     - +0.147 (ff)
     - 0
     - 0
     - 725,451 um2 of cells
     - ``release-13.rst``
   * - t3, base
     - the ECO timing step by hand on release-13's base ``5_3_eco.odb``, five variants
     - the segmentation fault in ``grt::GlobalRouter::addDirtyNet`` ends once the global router is opened and closed before the repair; routes after it: setup +0.059 at ss, 0 markers
     - +0.059 (flow's extraction)
     - 0
     - +0.150 (ff)
     - 
     - 0
     - 
     - ``release-14.rst``
   * - release-14, base
     - ``37f5435``, ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone (3 h 10 min)
     - sign-off: SIGNOFF FAIL, 27 passed, slack and clocks failed (port skew 0.533 ns at ss); trunk repeaters, three ECO timing rounds (58 min); clock report 0.995 ns at ss
     - -0.085 at sign-off (1 endpoint)
     - -0.085
     - +0.145 (ff)
     - 0
     - 0
     - 727,989 um2 of cells
     - ``release-14.rst``
   * - release-14, framing
     - the same run
     - sign-off: SIGNOFF PASS yamdrok_bicm-framing, 30 passed (frozen included); ECO 53 min, two timing rounds with repairs; clock report 0.853 ns at ss
     - +0.154 at sign-off
     - 0
     - +0.100 (ff)
     - 0
     - 0
     - 778,405 um2 of cells
     - ``release-14.rst``
   * - t4, base
     - one ECO timing step by hand on release-14's base ``5_3_eco.odb`` with a setup margin of 0.3 ns
     - 15 cells resized, 65 nets routed with 0 markers; the table lookup mended, one ``u_superpos`` endpoint left
     - -0.029 (flow's extraction)
     - -0.029
     - +0.150 (ff)
     - 
     - 0
     - 
     - ``release-14.rst``

   * - t6 a, base
     - the tree stage by hand on release-14's base ``4_1_scan.odb``, the band's delay buffer ahead of its head
     - clock tree: south band 4.035 ns against 3.927 (4.316 before), clk skew 0.497 ns before repair (0.665), port registers within 0.249 ns of their mean (0.427)
     - +0.034 (estimate)
     - 0
     - +0.090
     - 
     - 
     - 
     - ``release-15.rst``
   * - t7 s, base
     - one ECO timing step by hand on release-14's base ``5_3_eco.odb`` without pin swaps
     - 1 cell resized, 3 nets routed with 0 markers; the estimate and the routes both read +0.133
     - +0.133 (flow's extraction)
     - 0
     - +0.150 (ff)
     - 
     - 0
     - 
     - ``release-15.rst``
   * - release-15, base
     - ``6d5c404``, ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone; the ECO run again on ``5ec3e77`` in the same build
     - ECO: stopped twice at its first timing round on RSZ-0074; no final database, no sign-off
     - -0.122 before the ECO (extracted)
     - -0.357
     - +0.067 (ff)
     - 
     - 0
     - 
     - ``release-15.rst``
   * - release-15, framing
     - the same run; the ECO run again on ``5ec3e77`` in the same build, then ``make VARIANT=framing handoff``
     - ECO stopped in its closing placement check (diodes on tie-cell padding); run again, it reached the hand-off views
     - +0.120 after the ECO (flow's extraction)
     - 0
     - +0.108 (ff)
     - 
     - 0
     - 
     - ``release-15.rst``
   * - t9 A, base
     - the ECO timing step by hand on release-15's base ``route_16_0.odb`` with the Steiner-tree estimate, then its route
     - repair from -0.096 to +0.044 on the estimate; 84 nets routed with 0 markers
     - +0.051 (flow's extraction)
     - 0
     - +0.143 (ff)
     - 
     - 0
     - 
     - ``release-15.rst``

   * - release-16, base
     - ``3341f01``, ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone
     - ECO: stopped at its first timing round on RSZ-0074; no final database, no sign-off
     - -2.398 before the ECO (extracted)
     - -4.242
     - +0.061 (ff)
     - 0
     - 0
     - 
     - ``release-16.rst``
   * - release-16, framing
     - the same run; ``signoff run`` by hand on its build
     - hand-off views; sign-off by hand: 29 passed, ``frozen`` and ``record`` failed
     - +0.120 after the ECO (flow's extraction)
     - 0
     - +0.108 (ff)
     - 
     - 0
     - cell area 764,410 um2
     - ``release-16.rst``
   * - t10, base
     - ``flow/eco.sh`` with one timing round on release-15's base ``route_16_0.odb``, repairs with ``design_is_routed`` answering 0 (``59d2454``)
     - repair from -0.096 to +0.044 on the estimate; 87 nets routed with 0 markers
     - +0.050 (flow's extraction)
     - 0
     - +0.150 (ff)
     - 
     - 0
     - 
     - ``release-16.rst``
   * - release-16b, base
     - ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in release-16's build on ``59d2454``, moved to ``e3e11a9`` at the ECO's round 2; stages before the ECO kept
     - ECO through both timing rounds; stage 5_4 left 1 net over the antenna rule; sign-off: antenna failed, slack and clocks met the limits (their pending rows failed them)
     - +0.021 after the ECO (flow's extraction)
     - 0
     - +0.150 (ff)
     - 
     - 0
     - 
     - ``release-16.rst``
   * - release-16b, framing
     - the same run
     - ECO, 5_4 (0 nets), final database and hand-off views
     - +0.120 after the ECO (flow's extraction)
     - 0
     - +0.108 (ff)
     - 
     - 0
     - 
     - ``release-16.rst``
   * - release-17, base
     - ``a36f8c3``, ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone, 3 h 54 min with the framing revision
     - ``SIGNOFF PASS`` (29 checks); own scripts pass but the clock report, open under its row (0.754 ns at ss)
     - +0.022
     - 0
     - +0.102 (ff)
     - 0
     - 0
     - cell area 720,624 um2
     - ``release-17.rst``
   * - release-17, framing
     - the same run
     - ``SIGNOFF PASS`` (30 checks, ``frozen`` included); own scripts pass but the clock report, open under its row (0.777 ns at ss)
     - +0.104
     - 0
     - +0.109 (ff)
     - 0
     - 0
     - cell area 764,411 um2
     - ``release-17.rst``

WNS and TNS are at ``ss_100C_1v60`` with 5% derates, 10% on the SRAMs and 0.36 ns of setup uncertainty, with ideal clocks before the tree and propagated ones after, and hold is the worst of ``ss_100C_1v60`` and ``ff_n40C_1v95`` with 0.05 ns unless a corner is named.
Sign-off rows also time ``tt_025C_1v80``.
The DRC column counts the detailed router's own violations. The clock tree rows use estimated parasitics.
``runs/signoff.csv`` holds the figures of the last recorded sign-off run, written by ``signoff run --record`` (``make signoff SIGNOFF_FLAGS=--record``), which the record check compares later runs with.
