Release 5: both revisions
=========================

Release 5 is ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``b954291``, which builds the base through pin placement and then both layouts side by side.
It is the first layout of the framing revision (framing RTL of ``eco/framing/rtl.patch`` as in ``b088273``) and the first of the base with the enhanced outer encoder held in the west band (``trial-5.rst``).

The framing RTL is the patch of ``b088273``. Two later framer commits (``4982b20``, ``b0ca4e0``, 45,878 logic cells) were merged and taken out again before the run, because a front-check run of the framing configuration in a clean clone failed the mutant check's clean run:

.. code-block:: text

   error run: with no mutant on, run test=modulations of yamdrok_bicm_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL segment 0, cell 0: expected 280fb93e, got 80007fff

The RTL simulated correctly but Yosys read a size cast in the framer's lane select differently, so its netlist would have been wrong.
With ``b088273``'s patch the same front checks pass (design, bench, mutants, coverage).

The framing revision's ECO stage took its antennas from 216 nets to 34, 5 and 2 in its three rounds, each route ending with no marker, and its final database followed.

The base's ECO stage did not finish, in three tries:

1. On ``b954291`` its first antenna route stopped on a pin without an access point, and the retry looked the instance up with its brackets unescaped, while the database keeps them escaped, so the stage stopped instead of clearing the net:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_csr.staged_ldm_q\[30\]_reg/RESET_B does not have access point
      Error: eco.tcl, 290 DRT-1231 names u_csr.staged_ldm_q[30]_reg/RESET_B, which is not in the database

   ``ea578f1`` looks the name up as the router prints it first.
   The run was stopped once the framing revision's ECO database was written, the clone moved to ``ea578f1``, ``flow/eco.tcl`` given back its time of the clone so that the framing revision's ECO database stood, and ``make signoff`` started again with the same flags.

2. The retry then cleared the reset net and routed again, but kept 2,772 markers (2,474 shorts, 295 spacing) through all ten passes, spread over the whole die, mostly on met1 and with ``VPWR`` and ``VGND`` among the nets. The first try had reached the same count at 70% of its first pass, so they come from the layout after the 1,052 diodes of the first round, not from the retry.

3. ``b254b9c`` also cleared the wires that a stopped route might have laid, which changed nothing: one net lost its wire and the markers stayed at 2,772. That clearing was taken out again afterwards, since it rested on a cause that the try disproved. We did not find the cause before the session's end. A likely one is a diode placed against a cell whose pins the existing wires reach, since the same stop and markers came on an unchanged cell's pin.

The base's final database was therefore built from its detailed route without antenna rounds, with ``ECO_ANTENNA_ROUNDS=0`` (``e1e0570``), so it keeps the 205 antenna nets that the detailed route left, and the ECO stage only extracted and reported.
Its sign-off and the framing revision's ran as ``make VARIANT=base revision-signoff`` and ``make VARIANT=framing revision-signoff`` with ``SIGNOFF_FLAGS=--record``, side by side.
The framing revision's first sign-off run had started while the base's final database was being rebuilt, and its frozen check could not read the base's database, so it was stopped.
The next runs of both, on ``e1e0570``, showed that the base passes setup, hold and clock slew, so its ``slack`` and ``clocks`` rows in ``signoff/pending`` had nothing under them, and that the framing revision had no rows yet.
Both were stopped before their DRC and LVS, the pending rows were renewed in ``13ecb79``, and both ran again on that commit; those runs give the verdicts below.
The stages up to the base's detailed route and the framing revision's final database ran on ``b954291``, the base's ECO stage onward on ``e1e0570``, and the sign-off runs on ``13ecb79``; the commits between them change only ``flow/eco.tcl``, ``signoff/pending`` and documents.

.. list-table:: Stage times on 7 threads, two layouts side by side (s)
   :header-rows: 1

   * - Stage
     - Base
     - Framing
   * - synthesis
     - 59
     - 61
   * - global placement, both passes
     - 699
     - 722
   * - resize
     - 469
     - 509
   * - scan
     - 439
     - 513
   * - clock tree
     - 361
     - 446
   * - global route and repair
     - 938
     - 1,048
   * - detailed route
     - 1,460
     - 1,579
   * - ECO
     - see below
     - 1,583

.. list-table:: Timing through the stages, ss setup and the worse of ss and ff hold (ns)
   :header-rows: 1

   * - Stage
     - Base setup
     - Base hold
     - Framing setup
     - Framing hold
   * - detailed placement (estimate)
     - -0.157
     - +0.068
     - -0.042
     - +0.067
   * - clock tree, after repair (estimate)
     - +0.096
     - +0.088
     - +0.093
     - +0.084
   * - global route, before repair
     - -0.593
     - -0.015
     - -0.543
     - +0.008
   * - global route, after repair
     - -0.153
     - +0.113
     - -0.415
     - +0.134
   * - detailed route, extracted with the kit's rules
     - +0.177
     - +0.072
     - -0.649
     - +0.102

Both global routes ended with no overflow (17 and 14 extra iterations), and both detailed routes with no violation (5,033,029 um and 5,411,437 um of wire).
The base's clock tree spread clk over 3.596 to 4.046 ns on the placement estimate (0.451 ns), the framing revision's over 3.716 to 4.360 ns (0.644 ns).

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN yamdrok_bicm-base (not signed off): 26 passed; open: antenna, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN yamdrok_bicm-framing (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base
     - Framing
   * - setup WNS at ss, tt, ff (ns)
     - +0.074, +2.543, +3.521
     - -0.614, +2.622, +3.552
   * - hold WNS at ss, tt, ff (ns)
     - +0.307, +0.140, +0.072
     - +0.428, +0.187, +0.100
   * - antenna nets
     - 205
     - 2
   * - slew and capacitance pins over at ss
     - 24 and 2
     - 17 and 4, and 4 slew pins at tt
   * - clock pins over 150 ps at tt
     - 0
     - 1 (226 ps)
   * - frozen outline, pins and pin order
     - 
     - pass
   * - power on the bench workload (mW)
     - 159.2
     - 166.9
   * - wire (um)
     - 5,033,030
     - 5,401,250

DRC and LVS pass for both, and so do routing, placement, grid, IR drop and the netlist checks.
The base's own scripts all pass: scan shift through every chain, the four-state reset run, the reset structure, the floorplan check and the clock report, which gives clk 3.970 to 4.630 ns at ss (skew 0.660 ns, over the plan's budget of 0.5 ns) and 1.529 to 1.884 ns at ff (0.356 ns).
The framing revision's own scripts pass as well: scan shift through all 8 chains, the reset run and structure, the floorplan check (45.0%, 2,781 cells in the reserve) and the clock report, with clk 4.101 to 4.987 ns at ss (skew 0.886 ns) and 1.638 to 2.023 ns at ff (0.385 ns).
The lock check reads not applicable in the clone, which has no locked limits beside it, and ``signoff run --release`` was not run.
