Trials 5 and 6: the enhanced outer encoder held in its band
===========================================================

Release-4 missed setup at ss by 1.663 ns on ``u_enh.u_outer.tail_bytes[0]_reg`` to ``par_data[1]_reg``, whose logic sat on both sides of ``u_enh.u_buf0`` and whose route went round the macro three times (``trial-4.rst``).
Placement regions for the unit had made the placer diverge, so trials 5 and 6 hold the unit's registers in place instead.
After a first global placement, ``flow/global_place.tcl`` lays the unit's registers out again on a grid in their band, in the order that the first placement gave them, fixes them for a second global placement so that their logic follows, and frees them before legalisation.
The band is the one that the plan gives the unit: the west band beside the south row for the enhanced outer encoder, next to ``pkt_in`` and the core's outer encoder.

Trial 5 is ``make groute`` on 8 threads in a clone of ``fe39769`` with ``flow/global_place.tcl``, ``route.tcl`` and ``settings.tcl`` as committed in ``63a32ad``.
Trial 6 restarts its build from global placement with ``settings.tcl`` of ``a5b99e7``.
Both carry that commit's repair margins (slew 50%, capacitance 40%, setup 0.3 ns at global route) and the leaf balance of ``9f4b174``.

Trial 5: both enhanced encoders held
------------------------------------

Trial 5 held ``u_enh.u_outer`` (322 registers) in the west band and ``u_enh.u_ldpc`` (985 registers) in the north band, over the enhanced buffers' write ports.
Placement, the tree and their repairs passed (+0.051 ns and +0.118 ns on the estimate), but global routing ended with overflow after 60 extra iterations:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   global route overflow 674
   Error: route.tcl, 85 global route leaves 674 overflow, see build/yamdrok_bicm-base/reports/congestion.rpt

Of the 622 congested cells, 560 lay in the north band's west half, x 0 to 800 um and y 1,600 to 2,000 um, on nets of ``u_enh.u_ldpc.ring`` and its clock gate.
The LDPC encoder's grid had drawn 213 of ``u_tables``' registers into the same corner.
The LDPC encoder is therefore left to the placer.

Trial 6: the outer encoder alone
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ss (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - detailed placement
     - -0.157
     - -0.157
     - +0.068
     - 43% utilization
   * - clock tree, before repair
     - -0.473
     - -2.411
     - -0.084
     - clk 3.611 to 4.063 ns, skew 0.452 ns, on the placement estimate
   * - clock tree, after repair
     - +0.096
     - 0
     - +0.088
     -
   * - global route, before repair
     - -0.593
     - -4.525
     - -0.015
     - overflow 0 after 17 iterations; trial 4 had -8.519 ns here
   * - global route, after repair
     - -0.198
     - -0.439
     - -0.087
     - 551 buffers for slew, capacitance and length, 14 for setup, 47 for hold

Global placement took 693 s (both passes), the clock tree 295 s and global routing with its repair 755 s.
All 322 registers of ``u_enh.u_outer`` ended in the west band, and the worst global-route path before repair fell from -8.519 ns to -0.593 ns.
The enhanced LDPC encoder still spreads over the middle band (341 registers), the west strip beside the north row (165) and the north band (474), and its paths no longer reach the worst ten.

After repair two paths remain, ``u_superpos.hold_beat_q_reg`` to ``alpha_part_q`` (-0.198 ns), a select with a wide fanout, and one in the core's outer encoder (-0.047 ns).
The setup repair stopped at its bound of 5 passes with -0.043 ns on its own estimate, short of the 0.3 ns margin, and the legalisation and incremental route that follow took another 0.15 ns.
The hold repair ended at +0.051 ns, but the same steps took the input ports (``pkt_tdata`` to ``u_pkt_in.skid_data``) to -0.087 ns at ff.
The next run therefore allows 10 setup passes and keeps a hold margin of 0.15 ns (``a90c8f4``).

Extraction against sign-off
---------------------------

The flow extracted its routes with the platform's single set of rules, and sign-off uses the kit's rules for each corner's process (``rules.openrcx.sky130A.max.calibre`` at ss).
On release-4's final database:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS, ss (ns)
     - TNS (ns)
   * - platform rules (the flow until now)
     - -1.290
     - -5.339
   * - the kit's maximum rules, read by OpenSTA here
     - -1.662
     - -21.362
   * - sign-off
     - -1.663
     - -21.47

The ECO stage, the final reports and the hand-off SPEFs now extract each corner with the kit's rules for it.
The first line's TNS is from the ECO stage's summary of 5_2_route.odb, not of the final database.

ECO timing repair on release-4's routed database
------------------------------------------------

With ``eco_timing_repair`` set and ``route_rest`` retrying on the stopped nets, the ECO stage ran on release-4's ``5_2_route.odb`` on 4 threads, with the repair margins of release-4 and the platform's extraction rules:

.. code-block:: text

   timing repair: 51 cells added, 152 resized, 0 removed, 45 moved; 594 nets touched, 543 of them lose their wires
   round 0: 1428 diodes, 0 cells moved, 526 nets touched, 0 of them lose their wires
   route_0: DRT-1231 on 1 pins, first wire12130/X, after 376 s; 1 nets lose their wires
   route_0: DRT-1231 on 1 pins, first _38426_/X, after 507 s; 1 nets lose their wires
   route_0: DRT-1231 on 2 pins, first wire12042/X, after 611 s; 2 nets lose their wires
   route_0: DRT-1231 on 4 pins, first clone12785/X, after 608 s; 53845 nets lose their wires

Each retry stopped on other buffer outputs, as on release-3's layout, and the route from the guides that followed began with 352,539 violations.
It was stopped by hand at 30% of its first pass, since trial 4's had not converged from 125,148.
Timing repair therefore stays off in the ECO stage, and the global-route repair is the last one.
We did not find why the recomputed access points differ on pins that the repair did not touch.
