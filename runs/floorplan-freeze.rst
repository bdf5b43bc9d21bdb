Floorplan at RTL freeze
=======================

The RTL was frozen at ``9435c31`` (42,663 logic cells after synthesis), and the outline was fixed from that netlist placed on a trial core of 3,225 um by 2,016 um.
The first routing attempts on the old outline had left 8,998 overflow in global route (``backend-first.rst``), so the same placements were used to judge the floorplan rules that go with the outline.
Each was judged after detailed placement, by a global route of 10 extra iterations without a clock tree, since the full stage with 30 iterations takes far longer.

Outline
-------

The placed netlist with taps and macros covers 2,734,072 um2 on the trial core (report_design_area, trial-2):

.. code-block:: text

   Design area 2734072 um^2 42% utilization.

At 42% that asks for 6,509,700 um2 of core, or 3,227 um by 2,017 um at 1.6:1.
The trial core, 3,225.06 um by 2,015.52 um on the site and row grid, is within a site and a row of that, and the netlist fills 42.06% of it, so it was kept as the fixed outline.
The die is 3,245.30 um by 2,037.28 um (6,611,694 um2).

Gaps between macros
-------------------

Soft or partial blockages over the gaps between macros, made in the floorplan, were first tried for the density limit.
The detailed placer takes either as a hole in the rows, and stopped on the taps inside them:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1597).
   [ERROR DPL-0033] detailed placement checks failed.

So the partial blockages (25% density over each gap and 20 um past the rows) now exist only while global placement runs.

Buffer gaps and channel islands
-------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Buffer gap
     - Channel islands
     - Capture registers
     - Density
     - Placed WNS (ns)
     - Overflow, 10 iterations
   * - trial-1
     - 60 um
     - open to logic
     - placed freely
     - 0.40
     - -0.896
     - 3,485
   * - trial-2
     - 120 um
     - open to logic
     - placed freely
     - 0.40
     - -0.174
     - 955
   * - release-1
     - 120 um
     - repeaters only
     - placed freely
     - 0.40
     - -0.360
     - 2,076

A chain's encoder reads port 1 of both its buffers on one edge and writes port 0 on the other, so its traffic runs between the two buffers.
Doubling that gap to 120 um cut the overflow by more than three times and took 0.7 ns off the worst path, and it went into the floorplan.

The channel's inner islands are for the capture bus's repeaters.
Keeping logic out of them in global placement (release-1) raised the overflow again, with the hot spot in the middle band from x = 800 to 1,500 um, just above the core buffers' port 1 edge.
The registers found there were mostly the core reader's, and also 34 of the bus's first stage.
Only 8 of that stage's 129 registers stood within 400 um of the west edge, while the plan puts the whole stage at the west pins, and the rest spread over the full width of the middle band.

.. code-block:: text

   trial-2    hot gcells by 100 um bin: (1400, 800) 149, (1500, 800) 122, (900, 800) 76
   release-1  hot gcells by 100 um bin: (1200, 800) 239, (1200, 700) 160, (900, 800) 154

For the next run each capture stage is placed by script and fixed in the sites nearest its end of the channel (a region for each made global placement diverge, GPL-0304), and the target density drops to 0.35 to spread the readers' logic into the empty north and south bands.
