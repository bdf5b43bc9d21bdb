Yamdrok-BICM integration notes
==============================

These notes are for the team that places ``yamdrok_bicm`` in the exciter.
Ports and registers are in the interface note, and the function in the plan.

Clocks
------

``clk`` (82.944 MHz) and ``ctrl_clk`` (41.472 MHz) must come from one source, with ``ctrl_clk`` rising with every other rising edge of ``clk`` at the block's pins.
The block times them together and has no synchroniser between them, so a phase error between the two pins eats into the slack of every path between the domains.
The chip's clock tree should balance the two pins to within the skew that the chip's own timing budget allows for synchronous clocks.

Resets
------

``rst_n`` and ``ctrl_rst_n`` may fall at any time, and the block synchronises both edges of each to its clock, so both clocks must run while a reset is low.
At power-up both must be low together for at least three ``ctrl_clk`` cycles, because the DDR master's count of owed beats, the cell output register, the packet boundary state and the committed settings are cleared only while both are low.
If both pins are low at the same time, they stay low together for at least three ``ctrl_clk`` cycles, at power-up and at any other time.
Tie that moment to the DDR controller's own reset, so that the controller never holds a transaction that the block has forgotten.
``rst_n`` alone is the recovery from a broken packet order, and it restarts the time interleaver with the last committed ``ROWS`` and ``DDR_BASE``.
After it the packet input discards words until software writes ``CTRL.RESTART`` and the packet in progress has ended, so the source may keep running through the reset.
Software writes ``RESTART`` once the source is set to resume with the first codewords of both layers.

Packet order
------------

The source must send packets in the order of the first output cell of their codewords, in either order on a tie.
The plan gives the window that is safe for each pair of modulations.
A wait outside that window deadlocks the block, which ``STATUS.ORDER_ERR`` shows.

DDR
---

The delay lines take 4 MB from ``DDR_BASE``, which must not be shared.
The controller must return reads and write responses in order for one ID.
The block needs one read beat and half a write beat a cell, 9.2 M reads and 4.6 M write beats a second at the full cell rate.

Capture bus
-----------

The capture bus passes exactly two registers in the block, with no reset and no clock gate, so its latency is two ``clk`` cycles through any reset.

Choosing a revision
-------------------

Both revisions have the same outline, pins, clocks, DDR addressing, capture bus and register map, so the top's floorplan, grid and wiring serve either.
The base takes baseband packets from the studio on the ``pkt_`` pins.
The framing revision takes ALP packets there and makes the baseband packets itself (plan, section "Framing revision"), so it is the one for an exciter without a separate gateway framer.
Software reads ``ID`` to tell them apart.

Framing revision input
----------------------

Each ALP packet starts in bit 31 of a word of its layer, and ``pkt_tlast`` marks the word that holds its last byte.
``pkt_tdest`` applies to each word and may change between any two words, also inside an ALP packet, and the order rule applies to each codeword's share of the ALP bytes.
A source that has too few bytes for a baseband packet, or none, sends a padding request, a word of type ``101`` in the place of an ALP packet start (plan, section "ALP packets on the input").
A ``pkt_tlast`` on the wrong word sets ``STATUS.LEN_ERR``, and that layer's codewords are then undefined until ``rst_n``.

The resets act as in the base, with these differences for the framing state:

.. list-table::
   :header-rows: 1

   * - Reset
     - Framing state
   * - ``rst_n`` alone
     - both framers and scramblers are cleared, and the input discards every word until ``RESTART`` has been written and both layers stand at an ALP boundary together
   * - ``ctrl_rst_n`` alone
     - framing goes on, and the cell stream equals the undisturbed one
   * - both
     - everything is cleared, and the next word of each layer starts an ALP packet

To restart a segment after ``rst_n``, stop the gateway at an ALP boundary on both layers, write ``RESTART``, and resume after the write response at baseband packet 0 of both layers.

.. list-table:: Registers that differ in the framing revision
   :header-rows: 1

   * - Register
     - Base
     - Framing revision
   * - ``ID``
     - ``0x5942_4943``
     - ``0x5942_4946``
   * - ``STATUS.LEN_ERR``
     - ``pkt_tlast`` against the baseband packet length
     - ``pkt_tlast`` against the ALP packet length
   * - ``STATUS.INPUT_HALTED``
     - falls after ``RESTART`` at the next packet boundary
     - falls after ``RESTART`` once both layers stand at an ALP boundary

Hand-off views
--------------

``make handoff`` writes the views of one revision into ``build/yamdrok_bicm-VARIANT/handoff/``, with ``VARIANT`` set to ``base`` (the default) or ``framing``, and ``make handoff-all`` writes both.
Both revisions give the same set of files.
The framing revision keeps the base's outline and every pin, so the top can take either.
Software tells them apart by ``ID``, which reads ``0x5942_4943`` in the base and ``0x5942_4946`` in the framing revision.
The rest of that revision is in the plan, section "Framing revision".

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``yamdrok_bicm.gds``
     - the final layout
   * - ``yamdrok_bicm.lef``
     - abstract from the final database: outline, pins, and every layer that the block uses obstructed over the whole outline
   * - ``yamdrok_bicm.v``
     - netlist without supply pins, the same as the flow's final netlist
   * - ``yamdrok_bicm_supplies.v``
     - the same netlist with ``VPWR`` and ``VGND`` on every cell and macro
   * - ``yamdrok_bicm_ss_100C_1v60.spef``, ``yamdrok_bicm_tt_025C_1v80.spef``, ``yamdrok_bicm_ff_n40C_1v95.spef``
     - parasitics from the kit's extraction rules for each corner
   * - ``yamdrok_bicm_func.sdc``, ``yamdrok_bicm_shift.sdc``
     - the constraints of each mode
   * - ``yamdrok_bicm_ss_100C_1v60.lib``, ``yamdrok_bicm_tt_025C_1v80.lib``, ``yamdrok_bicm_ff_n40C_1v95.lib``
     - timing models in functional mode
   * - ``manifest.txt``
     - every file with its size in bytes

Filler and tap cells hold no devices and are left out of both netlists.
The supply pins are on met5, the signal pins on met2 (north and south) and met3 (west and east), and the block uses met1 to met5.
The abstract carries no antenna figures, so an antenna check at the top sees no gate behind the block's inputs.
The top's flow should give those pins a gate area, as this flow does for the SRAMs (0.06 um2 on every input).

Each corner has its own SPEF, extracted with the kit's rules for that process corner (maximum at ss, nominal at tt, minimum at ff).

The SDCs are the block's own constraints, read with the extracted parasitics and written out again by OpenSTA's ``write_sdc``.
They keep the clocks, uncertainties, case analysis, derates, port budgets, loads, driving cells and the bound on the reset pins.
Each port budget refers to the clock pin of one register, by name, so the files read without the sign-off command's helper, together with the netlist of the same revision.
That register is the one nearest the clock's mean arrival at ss.

Each timing model is written in an OpenROAD session of its own, with only that corner's cell Liberty and the SPEF loaded, because with several corners in one session the fast model takes the slow clock-to-output.
The SRAMs have a typical view only (``TT_1p8V_25C``), so all three models time them from it, with the SDC's derate of 10% on their cells.
Figures that rest on the SRAM paths are therefore estimates.
The models are written from the functional SDC without its ``set_driving_cell``, so their inputs, the clocks included, have an ideal driver and the top's own drivers add to them.

We ran the target twice on 2 threads, on a copy of release-4's final database (commit ``fe39769``), and it gave these files both times:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``yamdrok_bicm.gds``
     - 144,200,216
   * - ``yamdrok_bicm.lef``
     - 130,735
   * - ``yamdrok_bicm.v``
     - 8,148,816
   * - ``yamdrok_bicm_supplies.v``
     - 12,010,018
   * - ``yamdrok_bicm.spef`` (then one file for all corners)
     - 86,512,310
   * - ``yamdrok_bicm_func.sdc``
     - 293,045
   * - ``yamdrok_bicm_shift.sdc``
     - 293,606
   * - ``yamdrok_bicm_ss_100C_1v60.lib``
     - 539,108
   * - ``yamdrok_bicm_tt_025C_1v80.lib``
     - 539,110
   * - ``yamdrok_bicm_ff_n40C_1v95.lib``
     - 539,111

.. list-table:: Step times on 2 threads, first and second run
   :header-rows: 1

   * - Step
     - Time (s)
   * - LEF and both netlists
     - 19, 16
   * - extraction
     - 31, 25
   * - SDC, func
     - 30, 32
   * - SDC, shift
     - 27, 35
   * - model, ss_100C_1v60
     - 34, 40
   * - model, tt_025C_1v80
     - 35, 36
   * - model, ff_n40C_1v95
     - 43, 38
   * - whole target, with the GDS copy
     - 219, 222

Each view was read back as follows:

- The LEF and each model were read in a fresh OpenROAD session with the kit's technology LEF, under a wrapper that instantiates the block and links against the model. The abstract is 3,245.3 by 2,037.28 um with 700 pins (698 signal pins, ``VPWR`` and ``VGND``). Clock-to-output of ``cell_tdata[0]`` at the smallest load is 5.510 ns at ss, 3.118 ns at tt and 2.121 ns at ff.
- The SDCs were read by OpenSTA with the ss cell Liberty, the SRAM views, the plain netlist and the SPEF, without a warning. They gave the same worst slacks as the block's own SDCs in the same session: in func, setup -1.292 ns (TNS -4.860 ns) and hold +0.290 ns, and in shift, setup +15.889 ns and hold +0.290 ns. Slacks through eleven sample ports, at least one on each interface, agreed within 1 ps.
- Both netlists passed yosys ``hierarchy -check`` against the kit's cell blackboxes (with supply pins for the second) and the SRAMs' Verilog, with 58,506 cells each. The plain netlist is byte for byte the flow's ``6_final.v``, the GDS the flow's ``6_final.gds``, and the SPEF release-4's ``6_final.spef`` but for its date.
- A model of the ff corner written with the SDC's ``set_driving_cell`` had its clock insertion and the clock-to-output of ``cell_tdata[0]`` 40 ps longer (2.161 ns in place of 2.121 ns) and the hold constraint at ``pkt_tdata[0]`` 23 ps larger, which is the reason the models are written without it.

The read-back figures above are from the test on release-4's final database (``fe39769``). Release-5 built the full set for both revisions with ``make handoff`` (``runs/release-5.rst``), the base's GDS at 143,441,830 bytes and the framing revision's at 148,567,586, with the same file list; their read-back was not repeated.
No top-level placement, timing or LVS has been run with these views, and the LEF's pins were not compared with the GDS.

In release-4 the clocks reach the registers with these delays from the pins, which the chip's tree must allow for:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60, mean (min to max)
     - ff_n40C_1v95, mean (min to max)
   * - ``clk``
     - 4.26 ns (4.00 to 4.59)
     - 1.72 ns (1.54 to 1.84)
   * - ``ctrl_clk``
     - 3.97 ns (3.88 to 4.13)
     - 1.48 ns (1.42 to 1.53)

Release-4 meets hold, removal and the antenna rules, and misses setup at ss by 1.663 ns on 76 endpoints inside the enhanced outer encoder and ``superpos``, slew at ss on 257 pins and clock slew at tt on 862 clock pins.
Its views therefore serve floorplanning and hold checks at the top, and not setup sign-off.

Release 1.0.1 (late change 1) is laid out and signed off by run release-17 (``runs/release-17.rst``): one ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``a36f8c3`` built both revisions and their hand-off views and gave ``SIGNOFF PASS`` for both, with the clock spread over the plan's budget open (below). It is a recording run: the sign-off command's release bars (``--release``) allow nothing open, and the rows of ``signoff/pending`` are open.
The views of release 1.0 are release-11's (``runs/release-11.rst``), signed off at the release bars on ``63ee720``.
Clock arrivals at the registers on release-17's final databases (``tests/clock_report.sh``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Base, ss_100C_1v60 (min to max)
     - Base, ff_n40C_1v95
     - Framing, ss_100C_1v60
     - Framing, ff_n40C_1v95
   * - ``clk``
     - 4.054 to 4.809 ns
     - 1.598 to 1.954 ns
     - 4.018 to 4.795 ns
     - 1.615 to 1.962 ns
   * - ``ctrl_clk``
     - 4.135 to 4.347 ns
     - 1.514 to 1.609 ns
     - 4.105 to 4.452 ns
     - 1.527 to 1.650 ns

Known misses and margins at release-17's sign-offs (``SIGNOFF PASS`` for both revisions):

- Base: no sign-off miss; setup +0.022 ns at ss, hold +0.102 ns at ff, port skew 0.341 ns against 0.5 ns.
- Framing revision: no sign-off miss; setup +0.104 ns at ss, hold +0.109 ns at ff, port skew 0.353 ns; its outline, pins and pin order equal the base's final database of the same build.
- Both: the clock spread at ss (0.754 and 0.777 ns) is over the plan's own budget of 0.5 ns, and open under the rows ``clock_skew_base`` and ``clock_skew_framing``; sign-off's port window passes.

A top that takes either revision's views should allow for the port-register spread at ss, and for the base's small setup margin at ss (+0.022 ns).
The block's own static drop at its met5 feed points is 0.47% of the supply for the base and 0.49% for the framing revision at release-17's sign-offs (release-11's too), so the chip's grid has 2.51% of the 3% limit for its own drop.
