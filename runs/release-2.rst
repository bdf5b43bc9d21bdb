First run through every stage
=============================

``make signoff THREADS=8`` in a clean clone, started on ``f1d13ae`` and continued on each later commit in the same build folder, so that each stage was rebuilt from the first one whose inputs had changed.
The record gives the failures on the way, in order, and the figures of the stages that passed.

Placement
---------

The capture stages as regions made global placement diverge:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the registers placed by script, repair upsized them in place and they overlapped (``[WARNING DPL-0005] Overlap check failed (48)``), so the sites were widened to the strongest drive of the cell.
The placement that followed (commit ``33d9e9a``) met the floorplan rules but one encoder register was legalised into the framing reserve, which the floorplan check in CI caught; every stage now legalises with the reserve made hard (``ec47223``), and the whole layout was rebuilt on that commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
     - Area
   * - detailed placement
     - -0.599
     - -1.063
     - +0.068
     - 2,736,525 um2, 42%
   * - scan stitching
     - -0.613
     - -1.238
     - +0.068
     - 2,739,872 um2
   * - clock tree, after repair
     - +0.082
     - 0
     - +0.088
     - 

The worst placed paths are the table lookups in ``u_tables`` (``ldpc_lookup_index`` to ``ldpc_result_addr``, ``gw_lookup_mod`` to ``gw_result_group``).
A global route of 10 iterations on the placed database left 190 overflow, against 2,076 before the capture registers were fixed.

Scan and clock tree
-------------------

Eight chains: chains 0 to 6 on ``clk`` with 1,366 or so registers each, chain 7 on ``ctrl_clk`` with 198.
The tree step reports late arrivals over both corners loaded (the slow corner's):

.. code-block:: text

   late  clk      registers  9561  insertion min 3.636 mean 4.200 max 4.378 ns  skew 0.742 ns
   late  ctrl_clk registers   198  insertion min 4.295 mean 4.359 max 4.434 ns  skew 0.139 ns

Global route
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Overflow
   * - ``ec47223``
     - reserves 0.30, 0.25, 0.15, 0.10, 0.10 on met1 to met5, 30 extra iterations
     - 99, 83 of it on met3 in 12 gcells at the mouth of the core buffers' gap
   * - ``cae94ba``
     - 0.10 on met3
     - 25, in one gcell at the same mouth
   * - ``d4c9d2b``
     - up to 60 extra iterations
     - 0 after 33 iterations (5 minutes 41 seconds)

On the global routes, setup repair ran 330 iterations in 15 minutes on the table lookups without bringing WNS above -0.65 ns, and was stopped.
Bounded to 100 iterations (``bc6ecc3``), the repair took 45 minutes in all and still failed the stage:

.. code-block:: text

   [INFO RSZ-0034] Found 498 slew violations.
   [INFO RSZ-0038] Inserted 420 buffers in 497 nets.
       final |       9 |     119 |       41 |      3 |    16 |    +0.0% |   -1.564 |     -184.7 |      -12.9 |     33 | u_tables.gw_result_group\[4\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 411 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 445 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The setup WNS on the global routes started at -2.976 ns, against +0.082 ns on the placement estimate after the tree, on the same table lookups.
The incremental route after the 900 or so new buffers left overflow, and the stage stopped before writing its database.
From ``41c5c90`` the stage repairs no timing: the route is judged for overflow, antennas are repaired, and timing is to be judged on the extracted routes and mended by ECO on the routed database.
That run reached 0 overflow again after 33 iterations (5 minutes 52 seconds, 5,457,672 um of wire).
Antenna repair then found 1,717 violations and inserted 2,826 diodes in its first round, 1,342 in the second and 536 in the third, each round rerouting the nets it touched, which took about ten minutes a round.

Two more antenna rounds inserted 303 and 118 diodes, and 8 nets (9 pins) still broke the rule at the end, so the stage grew the cell area to 2,779,431 um2 (43%).
Without repair, the timing on the global routes is far worse than the placement estimate:

.. code-block:: text

   slow  setup WNS -10.313 ns  TNS  -940.969 ns
   slow  hold  WNS  -0.617 ns  TNS   -19.845 ns
   fast  hold  WNS  -0.445 ns  TNS   -49.333 ns

        4    0.691   10.893    8.132   17.649 v _44676_/Y (sky130_fd_sc_hd__nand2_1)

The worst path is again a table lookup, but its delay comes from one net: a ``nand2_1`` drives 0.691 pF with a 10.9 ns slew, which only a route of millimetres gives.
The congestion iterations reroute nets around the hot spots, and repair_design on the placement never saw those lengths.
So the ECO stage must start with repair_design (498 slew and 77 capacitance misses on the global routes of the run before), then setup and hold, on the extracted routes.

Detailed route
--------------

Detailed routing on these global routes (8 threads) did not converge and was stopped after its third pass, at 28 minutes:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 60722 violations.
       Completing 100% with 49439 violations.
       Completing 100% with 45934 violations.
   [INFO DRT-0199]   Number of violations = 45940.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
   Metal Spacing        0   5634      0   1790      0   1178      0    159      0     13
   Short                0  28914     12   5506      0   2110      1    490      0     25
   Total wire length on LAYER met1 = 1758990 um.
   Total wire length on LAYER met2 = 1353634 um.

Most violations are shorts on met1, which carries 39% of the wire (1.76 m of 4.48 m).
The global route's reserve of 0.30 on met1 left it as a main routing layer, and in the placed rows met1 also holds the rails and most cell pins.
A first trial of larger reserves, 0.60 on met1 and 0.45 on met2 (met3 to met5 as before), was run by hand on the tree database with up to 30 extra iterations.
It was stopped after 14 minutes, in its 23rd extra iteration, with the iterations slowed to about three minutes each, so it gave no overflow figure; this suggests that so large a met1 reserve is more than this floorplan can carry.
The next route is judged at global route with a met1 reserve between the two, before the detailed route starts again.

What was not reached
--------------------

No final database, GDS, hand-off view or sign-off run of this placement exists, so the whole sign-off run in both modes, the final-database own scripts and the ECO stage are still to come.
Every check that needs them stays in ``signoff/pending``.
