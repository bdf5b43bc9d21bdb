Routing the fixed outline
=========================

Release-2's detailed route stopped at 45,940 violations after three passes, most of them met1 shorts.
This record gives where those violations were, the placement and reserve trials that followed, a trial of every later stage on a partly routed database, and release-3, the next ``make signoff`` in a clean clone.

Where release-2's route failed
------------------------------

One detailed-route pass (8 threads) on release-2's global routes, with its marker report binned in 100 um squares, put 8,399 of the 27,535 reported markers in the 100 um high strip between the south row's top edge (766.7 um) and the channel (941 um), over ``u_core.u_buf0`` and ``u_core.u_buf1``.
A single square there held up to 1,041 markers.
That strip holds the core reader (399 of its registers and about 6,400 gates between x = 600 and 2,100 um), whose multiplexers take the 32-bit read ports on the macros' north edges.
Its cells stood at 0.30 to 0.41 of the area, taps included, against 0.15 over the whole free core, and its select nets fan out to 100 to 150 pins through ``buf_12`` and ``buf_16`` placement buffers.
The global router had cleared its overflow there by detours, which is also where the 0.7 pF nets of release-2's timing came from.

Placement and reserve trials
----------------------------

Both trials ran from release-2's I/O database through the tree in scratch copies, then a global route and one detailed-route pass.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Reserves, met1 and met2
     - Setup WNS after the tree (ns)
     - Global route
     - Wire
     - Markers after one pass
   * - release-2
     - timing-driven, density 0.35
     - 0.30, 0.25
     - +0.082
     - 0 overflow after 33 iterations, 5 min 52 s
     - 5,457,672 um
     - 68,004, up to 1,041 in one 100 um square
   * - trial-3a
     - timing-driven, density 0.25
     - 0.45, 0.35
     - +0.072
     - 31 overflow after 60 iterations, 28 min, at the same strip
     - 6,240,070 um
     - stopped
   * - trial-3b
     - timing- and routability-driven, density 0.25
     - 0.45, 0.35
     - -0.377
     - 0 overflow after 14 iterations, 2 min 15 s
     - 7,182,417 um
     - 37,144, at most 238 in one 100 um square

The routability pass inflated the congested cells by up to 4.3% in four rounds and brought the strip to 0.15 to 0.30.
Trial-3b's markers are spread over the die, which the router's later passes normally clear, where release-2's were packed into one strip.
Its setup after the tree is 0.45 ns worse, on the same table lookups.
From ``3048422`` the flow uses trial-3b's settings.

Later stages on a partly routed database
----------------------------------------

Before any route converged, the stages after the detailed route were run on the database of the diagnostic pass above, to find their faults early.
It is not a layout that could be signed off, and none of its figures are results of the block.

- ``flow/final.tcl`` (fill, database, DEF, netlist, extraction) took 5 minutes, and ``flow/gds.py`` wrote the GDS in 27 seconds.
- ``tests/scan_shift.sh`` flushed all 8 chains of the routed netlist in 2 minutes, and failed with ``--break 3`` as it should.
- ``tests/clock_report.sh`` failed at first on its default SPEF path, which now points at the SPEF that the final stage writes.
- A partial sign-off run on 2 cores took 47 minutes in the decks alone, so the release runs use more cores.
  Structure, equivalence, crossings, placement, macros, grid, power and IR drop had nothing to fail but their pending rows, which were therefore removed.
- ``flow/eco.tcl`` cleared the slew and capacitance misses (859 and 118) with 771 resized cells and 67 buffers, which brought setup from -11.18 to -5.10 ns on that layout.
- ``flow/eco.tcl`` then stopped in its detailed route, after the bounded incremental route, on wires that the router had written itself:

  .. code-block:: text

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(222.49, 1683.87) end=(223.1, 1688.1), layer met4 on net u_enh.u_buf0.p0_addr_q\[1\]
     Error: eco.tcl, 133 DRT-1010

  The DEF of that net has only orthogonal segments (``met4 ( 222490 1683870 0 ) ( * 1688100 )`` and then ``met4 ( 222490 1688100 ) ( 223100 * )``), so the router misreads its own routes, on 64 nets of this layout.
  An earlier try had also stopped on ``DRT-0352`` (congested guides) and shown that antenna repair on detailed routes legalises every cell again.
  The ECO stage is therefore out of the make chain, and the timing repair moved into the global-route session (``581e25a``), where the incremental route reuses the session's routes.

Release-3
---------

``make signoff THREADS=8`` in a clean clone of ``3048422``, continued on ``0d8dc4e``, ``581e25a``, ``05b3842`` and ``7b14823`` in the same build folder.
Later commits change the flow's scripts in comments of ``flow/route.tcl`` and ``flow/backend.mk``, and in one restructuring after the run: the reserve handling around antenna repair and the hand-off of congested guides became the procs ``with_hard_reserve`` and ``hand_on_congested_guides`` in ``flow/kit.tcl``, shared with ``legalize`` and the ECO script, and the repair settings lost their ``eco_`` prefix.
The commands and values are the same, but a build on that commit has been run only through placement, by CI; the procs were tried on release-3's global-route database, and the global-route stage has not run with them.
Its placement, scan and tree equal trial-3b's.
On ``3048422`` the global route reached no overflow after 14 iterations (1 minute 56 seconds), three antenna rounds left 60 nets over the rule, and the unrepaired global routes gave setup -7.727 ns at ss and hold -0.177 ns at ff.
The detailed route's first pass on those routes took 5 minutes and left 45,733 markers (18,207 met1 shorts, 7,390 met3 shorts).
That route was stopped when the timing repair moved into the global-route stage, which rebuilt the stage and everything after it.

From ``581e25a`` the global-route stage repairs timing before the antenna rounds:

.. code-block:: text

   before repair
   slow  setup WNS  -7.638 ns  TNS  -354.942 ns
   fast  hold  WNS  -0.169 ns  TNS    -3.465 ns
   [INFO RSZ-0034] Found 199 slew violations.
   [INFO RSZ-0038] Inserted 147 buffers in 202 nets.
       final |       1 |     138 |       29 |      0 |    46 |    +0.0% |   -1.143 |     -181.7 |       -6.6 |     17 | u_tables.gw_result_group\[4\]_reg/D
   [INFO RSZ-0032] Inserted 90 hold buffers.
   0 congested guides handed on
   after repair
   slow  setup WNS  -1.580 ns  TNS    -9.891 ns
   fast  hold  WNS  -0.065 ns  TNS    -0.221 ns

The three antenna rounds inserted 4,201, 1,290 and 605 diodes and left 45 nets over the rule.
The stage took 12 minutes.
The detailed route then converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43997.
   [INFO DRT-0199]   Number of violations = 19097.
   [INFO DRT-0199]   Number of violations = 16273.
   [INFO DRT-0199]   Number of violations = 1185.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 6012179 um.

Eight passes took 22 minutes on 8 threads.
The final stage (fill, database, DEF, netlist, SPEF) took 3 minutes and the GDS 21 seconds.
The first views stage stopped on ``write_timing_model -corner`` (STA-0562), which this OpenROAD spells ``-scene`` (``05b3842``); both views then took a minute and a half.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ss (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Area
   * - detailed placement
     - -3.273
     - -12.302
     - +0.068
     - 2,787,079 um2, 43%
   * - clock tree, after repair
     - -0.377
     - -0.796
     - +0.096
     - 
   * - global route, after repair
     - -1.580
     - -9.891
     - -0.065 (ff)
     - 2,853,018 um2, 44%
   * - final, flow's extraction
     - -2.202
     - -13.199
     - -0.180 (ff)
     - 2,853,018 um2
   * - sign-off
     - -2.573
     - -23.45
     - -0.054 (ff), -0.045 (tt)
     - 

The routability-driven placement costs the placed database 2.7 ns of setup against release-2, most of which the tree stage's repair wins back.
The worst path at every stage is the group-wise order lookup, here in the flow's final report:

.. code-block:: text

   Startpoint: u_tables.gw_lookup_mod[1]_reg
                            5.026    5.026   clock network delay (propagated)
       2    0.217    0.906    1.524    6.550 ^ u_tables.gw_lookup_mod[1]_reg/Q (sky130_fd_sc_hd__sdfrtp_4)
       1    0.144    1.359    1.197   14.780 v _44666_/Y (sky130_fd_sc_hd__o2111ai_4)
       1    0.002    0.158    0.177   17.928 v _44912_/Y (sky130_fd_sc_hd__o211ai_1)
                            4.201   16.257   clock network delay (propagated)
                                    -2.202   slack (VIOLATED)

About 12.9 ns of logic in 20 levels lies between the two registers, and the capture register's clock arrives 0.8 ns before the launch register's.
No placement or repair closes that at 12.056 ns: the lookup needs a pipeline stage in ``u_tables``.

Own scripts on the final database
---------------------------------

.. code-block:: text

   slow  clk      registers  9561  insertion min 4.602 mean 5.230 max 5.848 ns  skew 1.245 ns
   slow  ctrl_clk registers   198  insertion min 4.435 mean 4.486 max 4.588 ns  skew 0.154 ns
   fast  clk      registers  9561  insertion min 1.906 mean 2.155 max 2.477 ns  skew 0.571 ns
   fast  ctrl_clk registers   198  insertion min 1.639 mean 1.663 max 1.693 ns  skew 0.054 ns
   CLOCK REPORT PASS

The clk skew at ss is 1.245 ns on the extracted routes, against 0.667 ns on the tree stage's estimate.
``tests/scan_shift.sh`` flushed all 8 chains of the final netlist, and with ``--break 3`` failed (``chain 3: 126 of 259 bits wrong``).
The floorplan check passes 10 of 10 on the final database, with the reserve free (43.9% utilization without filler).

Sign-off
--------

The first whole run (``-j 8``, 40 minutes, most of it in DRC) ended:

.. code-block:: text

   SIGNOFF FAIL yamdrok_bicm-base (not signed off): 21 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Routing, DRC and LVS failed only because their pending rows had nothing left to cover (``nothing fails under the pending row``), so those rows were removed.
The other figures of that run:

.. code-block:: text

   fail nets: 392 nets break an antenna rule: _00240_ on met3 at u_enh.u_reader.pre_data[2][54]_reg/DE (ratio 482.87, at most 400.00), ...
   fail setup/func/ss_100C_1v60: -2.5734 ns (at least 0), u_tables.gw_lookup_mod[1]_reg/Q to u_tables.gw_result_group[4]_reg/D; 55 of 25846 endpoints miss, by 23.45 ns in all
   fail removal/func/ss_100C_1v60: -0.16023 ns (at least 0), u_rst_both_sync.sync_q[1]_reg/Q to u_csr.core_cfg_q[6]_reg/RESET_B; 4 of 1366 endpoints miss, by 0.5505 ns in all
   fail hold/func/ff_n40C_1v95: -0.054147 ns (at least 0), u_csr.staged_base_q[8]_reg/Q to u_csr.base_q[8]_reg/D; 16 of 25842 endpoints miss, by 0.4032 ns in all
   fail slew/func/ss_100C_1v60: 1650 pins over; worst ANTENNA_1058/DIODE 2.177 ns (at most 1.5), ANTENNA_4469/DIODE 2.177 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 170 pins over; worst _38860_/X 273.2 fF (at most 186.8), place7335/X 426.5 fF (at most 353.4)
   fail port_skew/func/ss_100C_1v60/clk: 0.58904 ns (at most 0.5), u_pkt_in.restart_armed_reg/CLK at 4.564, mean 5.153; 1 of 589 port registers over
   fail slew/func/tt_025C_1v80: 539.38 ps (at most 150), u_tables.gw_result_group[1]_reg/CLK; 19 of 9759 pins over
   figures: ... cell_area_um2=6.9918e+05 wire_length_um=6.0122e+06 power_mw=165.33 period_ns=12.056 setup_slack_ns=-2.5734 hold_slack_ns=-0.16023 ...

The IR-drop check fed both nets at the 148 met5 strap ends of ``power.sources`` on each edge, and its worst static drop was 0.47%.
``make signoff`` then ran the own scripts on the same database, and scan shift, the four-state reset run, the reset structure check, the clock report and the floorplan check all passed.

What follows
------------

- The group-wise order lookup in ``u_tables`` gets a pipeline stage, with this record as the RTL change's reason; no flow setting recovers 2.6 ns of a 12.056 ns period.
- Antennas are repaired after the detailed route as well. A trial by hand on release-3's routed database (``repair_antennas`` with one iteration, then ``detailed_route``, 8 threads) took 8 minutes: the repair found 668 violations and inserted 2,529 diodes, the router went from 12,932 markers to none in five passes, and ``check_antennas`` fell from 392 nets to 65.
  The router read that database back without DRT-1010, so the fault of the ECO trial came with the partly routed layout or with that ECO's edits.
  The repair legalises every cell again, so the trial's placement and reserve still have to be checked before it goes into the flow.
- The ECO stage gets a new trial on release-3's routed database, for repair_design and hold on the extracted routes (the electrical misses and the 0.16 ns of removal and hold).
- The clock slew at the ``gw_result_group`` registers comes from one leaf: its buffer ``clkbuf_7_66__f_clk_regs`` was legalised to y = 342.7 um, below ``u_core.u_buf1``, while its registers sit above the macro, so the leaf net spans 587 um around it.
  The tree is built straight across the macros and legalised after, so the next tree stage must keep each leaf buffer on its sinks' side of a macro.

With those rows removed (``7b14823``), ``make signoff SIGNOFF_FLAGS=--record`` ran the command again on the same build, in 40 minutes, and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 772 s
   PASS  lvs          11 of 11 items passed, 1435 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN yamdrok_bicm-base (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found nothing to compare where the clone stood; in the project's own checkout ``signoff run --only lock`` passes on the same commit.
