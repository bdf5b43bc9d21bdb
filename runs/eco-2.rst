ECO stage in sessions of its own
================================

Release-5's base left the ECO stage's first antenna route with 2,772 router markers in three tries, and its final database was built without antenna diodes (``release-5.rst``).
These runs found the cause and changed the stage; the base and the framing revision's own databases from release-5 served as inputs, each in a build folder of its own, on 8 threads.

Finding the cause
-----------------

All on release-5's base ``5_2_route.odb`` (``b954291``):

1. The detailed route alone, with nothing changed, in a new session: no marker at any point of its first pass, so the routed database reads back clean.
2. The ECO's antenna repair (every placed cell locked, ``repair_antennas`` with one iteration and a ratio margin of 30) found 419 nets, inserted 1,052 diodes, none overlapping another cell, and removed the wires of the 419 nets itself.
   A detailed route straight after it in the same session stopped at 70% of its first pass on the pin that release-5 had met, with 2,772 markers so far:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_csr.staged_ldm_q\[30\]_reg/RESET_B does not have access point

   No diode lies within 3 um of that register. 2,294 of release-5's markers were between a rerouted net and a net with its old wires, and 29 between two rerouted nets.
3. The database of step 2, written before the route and read in a new session with the stopped pin's net (``net10720``) cleared, routed to no marker in six passes: 5,441, 1,003, 676, 39 and 0 markers after passes 1 to 5, 3 min 39 s.

In release-5 the stage retried the route in the session that had stopped, and that router kept the stopped pass's 2,772 markers through all ten passes.
So a route after DRT-1231 is never retried in its own session: the stage now runs each step in an openroad session of its own (``flow/eco.sh`` drives the steps of ``flow/eco.tcl``), and a route that stops clears the stopped pins' nets, writes its database and ends, and the next try starts a new session.

Electrical repair on the extracted routes
-----------------------------------------

With routes that can be redone, the stage now also repairs slew and capacitance on the extracted routes before its antenna rounds, with the margins of every repair, only new and resized cells free to move and an incremental global route for the changed nets.

The whole stage on release-5's base ``5_2_route.odb``, with the stage of ``461a867``:

.. code-block:: text

   slow  misses: slew 20  capacitance 2  fanout 0
   antenna nets 205
   electrical repair: 71 cells added, 371 resized, 0 removed, 115 moved; 1268 nets touched, 1197 of them lose their wires
   route_electrical: DRT-1231 on 1 pins, first u_csr.staged_ldm_q\[30\]_reg/RESET_B, after 244 s; 1 nets lose their wires
   route_electrical: 1269 nets routed anew, 0 markers, 402 s
   round 0: 1036 diodes, 0 cells moved, 415 nets touched, 0 more of them lose their wires
   route_0: 415 nets routed anew, 0 markers, 364 s
   round 1: antenna nets 15
   round 1: 136 diodes, 0 cells moved, 44 nets touched, 0 more of them lose their wires
   route_1: 44 nets routed anew, 0 markers, 377 s
   round 2: antenna nets 4
   round 2: 32 diodes, 0 cells moved, 8 nets touched, 0 more of them lose their wires
   route_2: 8 nets routed anew, 0 markers, 323 s
   round 3: antenna nets 1
   round 3: 15 diodes, 0 cells moved, 3 nets touched, 0 more of them lose their wires

The slew and capacitance counts are the flow's own at ss on the kit's extraction rules; the repair found 469 slew and 18 capacitance misses against its margins.
Every route ended without a marker.
   route_3: 3 nets routed anew, 0 markers, 317 s
   round 4: antenna nets 0
   after, extracted
   slow  setup WNS   0.071 ns  TNS     0.000 ns
   slow  hold  WNS   0.340 ns  TNS     0.000 ns
   fast  setup WNS   3.535 ns  TNS     0.000 ns
   fast  hold  WNS   0.070 ns  TNS     0.000 ns
   slow  misses: slew 40  capacitance 9  fanout 0

The antennas were gone after four rounds, but slew and capacitance misses doubled.
All the worst were nets that the repair had made, each driven by a ``clkbuf_1`` that it had inserted: ``wire18656`` drove 580 um to ``place10550`` and 130 um to a register, and reached 2.81 ns of slew at ss.
The repair's log showed why:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The session read the extracted parasitics only, so every net that the repair made had none and was sized on wire-load models.
With ``estimate_parasitics -placement`` ahead of reading the SPEF, the nets it makes are estimated from their own trees and the others keep their extracted values.
On the same input with no antenna rounds (``ECO_ANTENNA_ROUNDS=0``), 4 threads:

.. code-block:: text

   electrical repair: 60 cells added, 349 resized, 0 removed, 111 moved; 1234 nets touched, 1174 of them lose their wires
   route_electrical: DRT-1231 on 1 pins, first u_csr.staged_ldm_q\[30\]_reg/RESET_B, after 498 s; 1 nets lose their wires
   route_electrical: 1235 nets routed anew, 0 markers, 807 s
   after, extracted
   slow  setup WNS   0.196 ns  TNS     0.000 ns
   slow  hold  WNS   0.334 ns  TNS     0.000 ns
   fast  setup WNS   3.570 ns  TNS     0.000 ns
   fast  hold  WNS   0.070 ns  TNS     0.000 ns
   slow  misses: slew 0  capacitance 0  fanout 0

Several of the misses after the first run also had antenna diodes on them, so the stage now inserts diodes first, then repairs slew and capacitance with their load in place, and then gives the repair's new nets antenna rounds of their own.
That order was not run as a whole before release-6.
Every route that follows a repair on this layout first stops on ``u_csr.staged_ldm_q[30]_reg/RESET_B``, which costs one try of four to eight minutes each time; the stage clears that net and routes again in a new session.
