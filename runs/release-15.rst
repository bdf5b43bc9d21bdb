Release 15: the bank lock mend, band delays ahead of the head, ECO rounds without pin swaps
===========================================================================================

Release-15 is one ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``6d5c404`` with ``build/`` linked to an empty folder, started at 17:47.
Both revisions' ECO stages stopped, each on a fault of its own, so this run gives no sign-off of the base.
The framing revision's ECO was mended (``5ec3e77``), run again in the same build, and went through to its hand-off views.
The base's ECO was run again in the same build to reach its fault, and the mend for it (``c790b0b``) was tried by hand on that round's input only.

Changes before the run
----------------------

- ``64f5ef5`` locks the bank of a packet whose first word waits for a free buffer (base revision), with its test in the ``first_word`` run (``runs/late-change-1.rst``).
- ``6d5c404`` changes two steps of the flow, each from a trial on release-14's base databases at 4 threads.

Release-14's base failed on port skew at ss (0.533 ns) and on setup at ss (-0.085 ns).

The tree stage balances each band's mean arrival against the latest band with ``clkbuf_4`` delay buffers.
Until now the buffer went on the band's own net, after the head, so that one ``clkbuf_4`` drove the whole first level of the band tree.
On release-14's base the south band took one such buffer, which moved its mean from 3.798 to 4.316 ns against a target of 3.927 ns, and its registers spread further on the routes (0.837 ns at ss).
The buffers now go ahead of the head, on its input, as the leaf delays already did.

.. list-table::
   :header-rows: 1

   * - Tree stage on release-14's base ``4_1_scan.odb``
     - Release-14
     - Trial a (buffer ahead of the head)
   * - South band mean after its delay buffer
     - 4.316 ns (target 3.927)
     - 4.035 ns
   * - clk skew before timing repair, placement estimate
     - 0.665 ns (max 4.592)
     - 0.497 ns (max 4.311)
   * - Port registers, latest against their mean
     - 0.427 ns
     - 0.249 ns
   * - Setup and hold WNS after the stage's repair
     - +0.086, +0.096 ns
     - +0.034, +0.090 ns

The port-register figures come from a trial script that traces each data port (clocks, resets and scan ports aside) through logic to the registers' D pins and reads the late arrival at their clock pins on the placement estimate; it is not part of the flow.
On the framing revision no band needed a buffer in release-14 (all three within the 0.1 ns tolerance), so the change does not touch its tree.

The ECO's timing rounds repaired the base's last path by pin swaps.
Round 2 started at -0.057 ns on the routes, swapped pins on 2 instances and read +0.133 ns on its estimate; the routes then read -0.090 ns. Round 3 did the same (+0.127 on the estimate, -0.085 ns on the routes).
A swapped net keeps its wires and its extracted parasitics, and the timer reads them wrongly against the swapped pins.
Trial s ran the timing step with ``-skip_pin_swap`` on release-14's base ``5_3_eco.odb``: it resized one cell (+0.133 ns on its estimate), its route of the 3 changed nets left 0 markers in 371 s, and the extracted routes read setup +0.133 ns at ss, hold +0.150 ns at ff.
The ECO's setup repair now makes no pin swaps.

Results up to the ECO
---------------------

Stage times (``logs/times.txt``), base and framing: synthesis 43 and 55 s, global placement 511 and 505 s, resizing 407 and 389 s, scan 393 and 414 s, tree 285 and 313 s, global route 791 and 900 s, detailed route 1,203 and 1,223 s.

.. list-table::
   :header-rows: 1

   * - Tree stage report (placement estimate)
     - Base
     - Framing
   * - Band balancing
     - south band 3.755 to 3.992 ns against 3.921 ns, by one buffer ahead of its head
     - no buffer
   * - clk skew after the stage's repair
     - 0.478 ns
     - 0.420 ns in release-14; not read here
   * - Port registers, latest against their mean (trial script)
     - 0.165 ns (release-14: 0.427 ns)
     - not read
   * - Setup at ss before the ECO, extracted
     - -0.122 ns (release-14: -0.861 ns)
     - -0.184 ns (release-14: -0.755 ns)

The framing revision's ECO
--------------------------

The ECO ran its antenna, driver and timing rounds and ended with setup +0.120 ns at ss and hold +0.108 ns at ff on its extracted routes, one timing round with repairs (48 cells added) and a second that found no miss.
Its closing step then stopped in ``check_placement``:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (2).
    u_cti.u_fifo_wr.u_macro_13576
    u_enh.u_mapper.read_negate_i\[0\]_reg_13580
   [ERROR DPL-0033] detailed placement checks failed.

The two names are tie cells (``conb_1``), named after the pins that they tie.
Round 0 of the antenna repair had placed diodes against both (``ANTENNA_2289`` and ``ANTENNA_5228``), inside the one-site padding that every placement step gives the tie cells, since ``repair_antennas`` places its diodes without it.
``5ec3e77`` legalises such diodes again in each antenna round, with every other cell locked.
That antenna step, run by hand on the framing revision's ``5_2_route.odb``, moved those 2 of its 4,191 diodes, and its database passed ``check_placement`` with the padding, where the stopped ECO's database failed it.
With ``5ec3e77`` the framing revision's ECO, final database and hand-off views were made again in the same build (``make VARIANT=framing handoff``, exit 0), with setup +0.120 ns at ss and hold +0.108 ns at ff after the ECO.

The base's ECO
--------------

The base's ECO ran its antenna and driver rounds (rounds 0 to 17, with one net, net14112, still over the rule in round 17) and stopped at the start of its first timing round:

.. code-block:: text

   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_superpos.hold_beat_q_reg/Q' and net 'u_superpos.beat_is_q' at grid (2646150, 810750): found route to 1 pins, expected 2
   eco.sh: step timing on build/yamdrok_bicm-base/5_3_eco_steps/route_16_0.odb wrote no status

Run again in the same build with ``5ec3e77``, it stopped in the same place on the same net, 92 minutes in.
Three trials of the timing step by hand on that ``route_16_0.odb`` (4 threads each) found the cause.
In each the global router reported routes (``grt::have_routes`` 1) before the repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the timing step
     - Result
   * - A
     - ``est::set_parasitics_src placement`` after the router's open and close
     - repair from -0.096 to +0.044 ns on its estimate (3 buffers removed, 2 inserted), 19 hold buffers, status route
   * - B
     - no open and close of the router
     - RSZ-0074 on another net (``net17445``, driven by a hold buffer)
   * - C
     - ``set_dont_touch`` on ``u_superpos.beat_is_q``
     - the same repair as A

Trial A's database was then routed and extracted by the flow's own route and closing steps (7 threads): 84 nets routed anew with 0 markers in 214 s, and on the extracted routes setup +0.051 ns at ss, hold +0.143 ns at ff, +3.582 ns setup at ff, and no slew or capacitance pin over.
The estimate (+0.044 ns) and the routes agreed within 7 ps.
``c790b0b`` puts trial A's line into the timing step.
Neither the antenna rounds that would follow this round, nor a second timing round, nor the base's final database and sign-off were run: the base has no layout from this release.

The public OpenROAD source, as read here, builds a net's tree for buffering from its wires where it can and otherwise from the global route when the parasitics source is a route. Setting the source to placement ended the fault, so the source was a route in this step; which command set it was not found.
Release-12's framing ECO stopped on the same error inside an incremental route, and none of its three retries changed the parasitics source.

The framing revision's sign-off, by hand
----------------------------------------

``signoff run signoff/yamdrok_bicm-framing.toml -j 6`` (without ``--record``) on that build's framing database, after its hand-off views, as a check of the mended ECO and not as a release:

::

    SIGNOFF FAIL yamdrok_bicm-framing (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults

- ``frozen`` could not run, because the build has no base final database to compare the outline and pins with (``there is no file build/yamdrok_bicm-base/6_final.odb``).
- ``record``: 15 of 16 items; the wire length, 5.1307e+06 um against release-14's 5.3904e+06 um, is outside the 2% band. The run did not renew ``runs/signoff.csv``.
- Every other check passed, DRC and LVS among them: setup +0.104 ns and hold +0.109 ns at sign-off, 165.9 mW, cell area 764,410 um2.

What stays open
---------------

- No ``make signoff`` has run on ``c790b0b`` or later, so release 1.0.1 is not signed off; the base has no routed database from this release.
- The base's slack and clocks rows are back in ``signoff/pending`` with release-14's figures. They must come out before the next full run if the trials above hold, since a row on a check that passes fails it.
- The base's ECO runs 18 antenna rounds, each with its own detailed route, in the 92 minutes before its timing round, with one net (net14112) over the rule from round 5 on.
