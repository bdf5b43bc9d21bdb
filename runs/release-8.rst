Release 8: the base's late clock branch comes from the global-route stage's incremental route
===========================================================================================

Release-7 left the base with clk skew 1.450 ns at ss at sign-off and a port-skew miss of 0.731 ns, and traced both to one branch of the middle band's tree that the detailed route already left late.
This record finds where that branch turns late, and the change that release-8 makes for it.
The trials below ran in scratch sessions on release-7's base databases (``bb95430``); their scripts are not part of the project.

Where the branch turns late
---------------------------

Late arrival at ``u_pkt_in.skid_data[15]_reg/CLK``, the latest port register, on the branch's path at the slow corner:

============================================  =========  ===========  ===========
Stage input                                   tree (4_2)  global route  sign-off
                                              estimate    (5_1)         SPEF
============================================  =========  ===========  ===========
``clkbuf_5_1_0_clk_band_middle/A``              2.770       3.317        3.636
``clkbuf_leaf_290_clk_band_middle/A``           3.280       4.228        4.632
``u_pkt_in.skid_data[15]_reg/CLK``              3.669       4.827        5.263
============================================  =========  ===========  ===========

The step through ``clknet_5_1_0_clk_band_middle`` grows from 0.510 ns on the tree stage's estimate to 0.911 ns on the global routes and 0.996 ns on the extracted routes.
That net has eleven pins (ten leaf buffers and its driver) within 330 by 200 um west of ``u_core.u_buf0``, 526 um of half-perimeter, but 3,188 um of global route (1,580 on met3, 1,608 on met4).
Its guides leave the driver at (404.8, 748.0) southwards to y = 414, run west to x = 14, north along the die's west edge to y = 1,021, east to x = 731 and down to the leaf at (732.3, 788.8): a loop round the region between them, with the router's total overflow 0.

Which step lays the loop
------------------------

The global-route stage (``flow/route.tcl``) routes, repairs timing on the global routes inside an incremental route, and repairs antennas.
Each step was repeated from release-7's ``4_2_cts.odb`` with the stage's layer adjustments and clock layers, with the clock arrivals on the global routes after each:

- 4 threads, slow corner alone: the first route gave the net 1,573 um and clk skew 0.514 ns; the antenna repair 1,559 um and 0.518 ns; the repair and its incremental route 1,014 um and 0.527 ns, then 0.542 ns after the antennas. No loop.
- 4 threads, slow corner alone, clock nets allowed met1 to met5: 0.509 ns after the first route.
- 7 threads with the slow and fast corners, as the flow runs: the first route gave 1,118 um and 0.516 ns (clk 4.132 to 4.647 ns); after the repair and its incremental route the net had 3,188 um, the figure of release-7's database, and skew was 0.813 ns (4.140 to 4.953 ns). A full global route of the repaired netlist then gave the net 1,049 um and skew 0.518 ns (4.076 to 4.594 ns), with no overflow and 6,269,478 um of wire in all (release-7's stage: 6,166,992 um).

So the loop comes from the incremental route after the repair, which also rips up nets that the repair did not change; the antenna repair does not lay it.
The global router's result also depends on the thread count (1,573 against 1,118 um for this net from the same database), so runs are compared at the flow's 7 threads.
The tree stage's balance was not the cause: on a clean route the tree's skew stays near the 0.451 ns of its estimate.

The change
----------

``flow/route.tcl`` routes the whole design globally once more after the repair's incremental route, and stops on any overflow, before the antenna repair.
The stage's summary now also gives the clock arrivals on the global routes.

The driver step of the ECO
--------------------------

On release-7's base, the last slew net (``net10845``, 2 pins at 1.53 ns at ss) had a buf_16 driver whose own pin was within the limit: the wire's resistance set its loads' slew.
The driver step now gives such a net a repeater (buf_8) at the centre of the loads over the limit, which takes those loads; a net whose driver's pin is over a limit still has its driver resized or buffered.
The step runs twice, each pass with its route, so the second pass sees the first one's changes on new extraction.
Tried on release-7's base ``5_3_eco.odb``: one repeater at (542.8, 666.4) took the two loads; the route laid 2 nets anew with no marker in 922 s; the second pass found no net over a limit at any corner on the flow's extraction.
The same case stands in release-7's framing revision: ``net17126``'s five loads are over at ss while its buf_16 driver is not.
