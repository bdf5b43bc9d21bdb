Release 14: late change 1, one make signoff
===========================================

Release-14 is one ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``37f5435`` with ``build/`` linked to an empty folder, started at 11:18 and ended at 14:28 with status 2.
The framing revision signs off. The base fails on setup at ss by 0.085 ns on one endpoint and on port skew at ss (0.533 ns against 0.5 ns).

Two fixes before the run
------------------------

Release-13's base failed on its clock-root slew at ss (1.638 ns at the north head's input) and on setup at ss (-0.355 ns), because its ECO ran one timing round.

- ``1d7fde1`` gives both revisions the trunk repeaters of the tree stage (``TRUNK_REACH = 600`` in the Makefile; after the run ``f6513f0`` made it a constant of ``flow/cts.tcl``, and that tree stage, run on this run's base scan database, wrote a DEF byte for byte equal to this run's). Release-13's base had none.
- ``1d7fde1`` also opens and closes the global router (``global_route -start_incremental`` then ``-end_incremental``) in the ECO's timing step before any edit. With that in place the base runs the timing rounds again, and ``eco_timing_rounds`` is now 3.

The second fix came from trials on release-13's base ECO database ``5_3_eco.odb``, which is the input that the stopped second round had read.
Each trial ran the timing step by hand at 4 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the timing step
     - Result
   * - a
     - none (``d8d7dca``)
     - segmentation fault in ``grt::GlobalRouter::addDirtyNet`` at the first cell swap (no repeater run rebuilt; setup -0.355 ns on 3 endpoints)
   * - b
     - guides of all 54,271 nets cleared before the repair
     - the same fault
   * - e
     - no size-up moves (``-sequence unbuffer,buffer,clone,split``)
     - segmentation fault in ``grt::GlobalRouter::getPinGridPositions`` from ``rsz::Resizer::makeBufferedNetGroute``
   * - c
     - global router opened and closed before the repair
     - repair from -0.355 to +0.033 ns on its estimate (3 cells resized); the route of the 12 changed nets left 0 markers in 438 s; on the extracted routes setup +0.059 ns at ss, hold +0.150 ns at ff
   * - h
     - as c, then 10 repeater runs rebuilt (slack bound raised to 1.0 ns to force them) before the repair
     - no fault; +0.105 ns on the estimate

The cause inside the router was not found. Trial c shows only that the callback does not fault once the router has been opened and closed in the session.

Results
-------

Stage times (``logs/times.txt``), base and framing: synthesis 52 and 64 s, global placement 618 and 679 s, resizing 434 and 504 s, scan 470 and 510 s, tree 314 and 374 s, global route 925 and 1,037 s, detailed route 1,263 and 1,165 s, ECO 3,483 and 3,185 s.
A dry run of ``.ci/run`` with an empty HOME ran beside the first 30 minutes at nice 19.
Synthesis gave 42,634 and 46,192 logic cells, as on release-13.

The ECO on each revision:

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Framing
   * - Antenna nets after the detailed route
     - 780
     - 736
   * - Setup at ss before the ECO (extracted)
     - -0.861 ns
     - -0.755 ns
   * - Timing round 1
     - 2 runs rebuilt, -0.273 to +0.109 ns on the estimate, 51 hold buffers
     - 7 runs rebuilt, -0.624 to +0.108 ns on the estimate, 115 hold buffers
   * - Timing round 2
     - from -0.057 ns on the routes, 2 pin swaps, +0.133 ns on the estimate
     - from -0.172 ns on the routes, 3 cells added and 5 resized, +0.110 ns on the estimate
   * - Timing round 3
     - from -0.090 ns, 2 pin swaps, +0.127 ns on the estimate
     - no miss (+0.110 ns)
   * - After the ECO (extracted)
     - setup -0.085 ns at ss, hold +0.150 ns at ff, no slew or capacitance pin over
     - setup +0.110 ns at ss, hold +0.150 ns at ff, no slew or capacitance pin over
   * - Antenna nets after the ECO and stage 5_4
     - 0
     - 0

Sign-off, the framing revision's after the base's, as ``make signoff`` runs them:

::

    SIGNOFF FAIL yamdrok_bicm-base (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yamdrok_bicm-framing: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Framing
   * - Setup WNS ss, tt, ff
     - -0.085 (1 of 26,465 endpoints, ``u_tables.ldpc_lookup_index[0]_reg`` to ``u_tables.u_ldpc_rom.rate13_staged[6]_reg``), +2.627, +3.526 ns
     - +0.154, +2.453, +3.399 ns
   * - Hold WNS ss, tt, ff
     - +0.490, +0.242, +0.145 ns
     - +0.481, +0.207, +0.100 ns
   * - Port skew on clk at ss
     - 0.533 ns (26 of 607 port registers over, latest ``u_pkt_in.skid_data[27]_reg``)
     - 0.387 ns
   * - Clock slew at tt
     - 143.5 ps
     - 142.3 ps
   * - Slew and capacitance
     - pass at every corner (the north head's input no longer over)
     - pass
   * - Power, IR drop
     - 159.6 mW, 0.47%
     - 166.3 mW, 0.48%
   * - DRC, LVS, antennas
     - pass, pass, 0 nets
     - pass, pass, 0 nets (frozen passes)
   * - Cell area
     - 727,989 um2
     - 778,405 um2

The own scripts: scan shift, reset run, reset structure and the final floorplan check pass on both.
The clock report reads 0.995 ns of clk skew at ss on the base (heads within 0.247 ns, band means within 0.455 ns, south band 0.837 ns) and 0.853 ns on the framing revision, both over the plan's 0.5 ns and open under their rows.
Both ``--record`` runs renewed ``runs/signoff.csv``.

A trial after the run
---------------------

One more timing step by hand on the base's ECO database of release-14 (``5_3_eco.odb``, 4 threads), with ``eco_setup_margin`` at 0.3 ns in place of 0.1 ns in a copy of ``flow/eco.tcl``, resized 15 cells and moved 6 (+0.182 ns on its estimate).
Its route of the 65 changed nets left 0 markers in 535 s, and the extracted routes read setup -0.029 ns at ss on one endpoint of ``u_superpos`` (``u_superpos.hold_beat_q_reg`` to ``u_superpos.alpha_part_q[1][17]_reg``), with the table lookup mended and hold +0.150 ns at ff.
No antenna round or sign-off followed, and the flow is unchanged by it.

What stays open
---------------

- The base's setup miss. Rounds 2 and 3 each read no miss on their estimate after swapping pins on 2 instances, and the routes read the path short again, so the estimate was about 0.2 ns optimistic there. A round with a margin of 0.3 ns mended that path and left -0.029 ns on another (trial above).
- The base's port skew. The trunk repeaters leave the heads within 0.247 ns, but the south band's tree spreads over 0.837 ns at ss (release-13 without trunk repeaters: 0.557 ns). The latest port register, ``u_pkt_in.skid_data[27]_reg``, hangs behind the band's balancing buffer ``clk_band_south_delay_0`` (``clkbuf_4``, 0.50 ns of slew at ss) and a level-4 buffer with 15 loads (0.52 ns of slew), read by hand on the final database.
- Release 1.0.1 is not signed off, since the base fails.
