Release 6: both revisions with the ECO stage in sessions
========================================================

Release 6 began as ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``461a867``, the first commit with the ECO stage in sessions of its own (``eco-2.rst``) and with the framing revision's table lookups held in the middle band (``trial-7.rst``).
It did not run through on one commit. What ran where:

1. The base's stages through its detailed route ran on ``461a867``, as part of that ``make signoff``.
   Their flow is the same in content as release-5's (``b954291``) but for the ECO settings.
2. The framing revision's layout of ``461a867`` was stopped in its detailed route once its global route read -2.399 ns after repair (``trial-7.rst``), and ``make signoff`` with it.
   Its stages through the detailed route were then taken from release-5's build (``b954291``, the same framing flow and patches as ``f2afc6f``, which takes the anchor out again), and the clone's ``make VARIANT=framing handoff`` ran from the ECO stage on.
3. The ECO stage of both revisions ran on ``2dda7ae`` (antenna rounds, electrical repair on the extracted routes and its route, antenna rounds again), and the clone's ``make VARIANT=base handoff`` and ``make VARIANT=framing handoff`` carried on from it.
4. That left hold misses on the base (-0.095 ns at ss, -0.085 ns at ff), so ``bf5542d`` added setup and hold repair on the extracted routes after the electrical repair.
   Its steps ran on each revision's ECO database from step 3 as ``flow/eco.sh`` with ``ECO_ELECTRICAL_REPAIR=0 ECO_TIMING_REPAIR=1``: the antenna check, the timing repair and its route, antenna rounds again, and the figures.
   With ``eco_timing_repair`` on, the stage of ``bf5542d`` runs the same steps in the same order after those of step 3.
5. The framing revision's first timing round read +0.007 ns on its estimate and -0.241 ns on its routes, so ``3ba92e2`` allows a second round, which ends at once where a round finds nothing to repair.
   The second round ran on each revision's database from step 4 as ``flow/eco.sh`` with ``ECO_ELECTRICAL_REPAIR=0 ECO_TIMING_REPAIR=1 ECO_TIMING_ROUNDS=1``: it found nothing to repair on the base and took the framing revision from -0.241 to -0.068 ns.
   Steps 3 to 5 together are the ECO stage of ``3ba92e2``, run in three parts.
6. Each revision's sign-off ran as ``make VARIANT=... revision-signoff SIGNOFF_FLAGS=--record`` on the commit that gives the pending rows below.

In each clone ``flow/settings.tcl`` was given its clone time back after each update, so that make, which goes by file times, did not rebuild the stages whose inputs are unchanged in content.

ECO stage
---------

The stage's own figures (flow's count at ss on the kit's extraction rules), over its three parts:

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Framing
   * - detailed route, extracted
     - setup +0.180, hold +0.024 (ff); 49 slew, 4 capacitance; 194 antenna nets
     - setup -0.649, hold +0.102 (ff); 21 slew, 4 capacitance; 216 antenna nets
   * - antenna rounds
     - 194, 18, 2, 0 nets (909, 187 and 55 diodes)
     - 216, 34, 5, 1, 1, 1 nets (round 5 the last)
   * - electrical repair and its route
     - 63 cells added, 347 resized; 0 markers
     - 54 cells added, 320 resized; 0 markers
   * - antenna rounds
     - 16, 0
     - 16, 1, 0
   * - after step 3
     - setup +0.215, hold -0.095 (ss) and -0.085 (ff); 21 slew, 1 capacitance
     - setup -0.656, hold +0.102 (ff); 13 slew, 3 capacitance
   * - timing round 1 and its route
     - 168 hold buffers; 0 markers
     - 91 cells added, 17 resized; 0 markers
   * - antenna rounds
     - 35, 1, 0
     - 16, 0
   * - timing round 2
     - nothing to repair (worst +0.124 ns)
     - 4 cells added, 8 resized; 0 markers; 0 antenna nets
   * - after
     - setup +0.206, hold +0.124 (ff); 17 slew, 0 capacitance; 0 antenna nets
     - setup -0.068, hold +0.145 (ff); 13 slew, 3 capacitance; 0 antenna nets

Every route of the stage ended with no marker. The stage took 62, 29 and 5 minutes on the base and 70, 23 and 14 on the framing revision, on 7 threads.
Routes that followed a repair on the base first stopped on DRT-1231 (on ``u_csr.staged_ldm_q[30]_reg/RESET_B``, ``u_enh.u_ldpc.fetch_index[3]_reg/RESET_B`` and ``u_csr.staged_ldm_q[4]_reg/RESET_B``), and each routed clean in a new session with the stopped net cleared.

The base's stages up to the detailed route did not repeat release-5's exactly: its global route after repair read -0.157 ns against -0.153, and its detailed route 49 slew misses at ss against 20.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL yamdrok_bicm-base (not signed off): 26 passed; failed: clocks; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN yamdrok_bicm-framing (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

The base's ``clocks`` check failed on a miss that no pending row covered when it ran:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk 0.7312 ns (at most 0.5), u_pkt_in.skid_data[15]_reg/CLK at 5.014, mean 4.283; 7 of 589 port registers over

Release-5's base passed port skew, and its clock report read clk 3.970 to 4.630 ns at ss; release-6's reads 3.976 to 5.427 ns (skew 1.451 ns).
The register's clock leaf is the same in both (``clknet_leaf_290_clk_band_middle``, no diode on it).
Between release-6's detailed route and its final database, 22 more clock nets carry antenna diodes (37 against 15), among them the middle band's trunk (``clknet_1_0_0_clk_band_middle``, ``clknet_1_1_0_clk_band_middle``, ``clknet_1_1_1_clk_band_middle``) and the clock root: the ECO's antenna rounds repair clock nets like any other, and lay their routes again.
So the stage's antenna repair must leave the clock nets alone, or repair them before the tree is balanced; that was not tried. The row ``yamdrok_bicm:clocks`` in ``signoff/pending`` now stands for it; it was added after the run.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base
     - Framing
   * - setup WNS at ss, tt, ff (ns)
     - +0.206, +2.491, +3.388
     - -0.069 (1 endpoint), +2.622, +3.551
   * - hold WNS at ss, tt, ff (ns)
     - +0.465, +0.227, +0.136
     - +0.507, +0.212, +0.138
   * - antenna nets
     - 0
     - 0
   * - slew and capacitance pins over
     - 17 slew at ss (worst 1.659 ns), none at tt or ff; no capacitance
     - 13 slew and 3 capacitance at ss, 2 slew at tt
   * - clock slew at tt
     - pass (worst 143 ps)
     - 1 pin at 225 ps
   * - port skew at ss
     - 0.731 ns on 7 of 589 registers (fail)
     - pass (0.442 ns)
   * - frozen outline, pins and pin order
     - 
     - pass
   * - power on the bench workload (mW)
     - 159.5
     - 167.0
   * - wire (um)
     - 5,032,100
     - 5,402,660
   * - logic cells, die area
     - 42,593; 6,611,585 um2
     - 46,231; 6,611,585 um2

DRC, LVS, routing, placement, grid, IR drop and the netlist checks pass for both.
Both revisions' own scripts pass: scan shift through all 8 chains, the reset run, the reset structure, the floorplan check, and the clock report, which gives clk 3.976 to 5.427 ns at ss (skew 1.451 ns) and 1.639 to 2.395 ns at ff (0.756 ns) on the base, and 4.104 to 4.999 ns at ss (0.895 ns) and 1.640 to 2.029 ns at ff (0.390 ns) on the framing revision.
``signoff run --release`` was not run, since neither revision passes.
