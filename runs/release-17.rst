Release 17: release 1.0.1 signed off
====================================

Release-17 is one ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``a36f8c3`` with ``build/`` linked to an empty folder, started at 21:37 and ended at 01:31 (3 h 54 min) with status 0.
The checkout was not moved while it ran, and nothing else ran in its build.
It is the first full run of the flow with every change made after release-14: ``6d5c404`` (a band's balancing buffer ahead of its head buffer, no pin swaps in the ECO's timing rounds), ``5ec3e77`` (diodes kept off tie cells), ``c790b0b`` and ``59d2454`` (the ECO's repairs keep the placement source), ``26a13ab`` (antenna rounds to their limit again) and ``a36f8c3`` (a rename).
Its RTL is late change 1 with all five mends (``eco/eco1/``), the bank lock of a waiting first word (``64f5ef5``) among them.

::

    SIGNOFF PASS yamdrok_bicm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yamdrok_bicm-framing: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` writes ``runs/signoff.csv`` in place of comparing with it; this run's file is committed.
It is not a run at the release bars (``--release``), which allow nothing open, and the clock report's rows are open (below).

Up to the ECO
-------------

Stage times (``logs/times.txt``), base and framing: synthesis 49 and 58 s, global placement 501 and 491 s, resizing 357 and 326 s, scan 356 and 397 s, tree 246 and 284 s, global route 813 and 904 s, detailed route 1,136 and 1,189 s, ECO 5,789 and 4,008 s, stage 5_4 10 and 15 s, final database 126 and 150 s.

The base's setup repair at global route went from -1.263 to -0.282 ns on its estimate (60 endpoints, the worst in ``u_superpos``), the framing revision's from -0.528 to -0.039 ns.
Neither global route overflowed.
Before the ECO, on the flow's extraction, the base read setup -2.398 ns at ss (TNS -4.242 ns, 25 slew and 6 capacitance pins over) and 728 antenna nets, the same figures as release-16's base; the framing revision read -0.184 ns (TNS -5.075 ns) and 757 antenna nets.
The base's driver step resized ``_66183_`` (o21ai_2 to o21ai_4) on net ``_31242_``, the net that release-16's global route laid 2,118 um long; where the base's scan stage differs from release-15's was not traced in this run either.

The ECO
-------

From ``reports/eco_summary.txt`` of each revision:

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Framing
   * - Antenna rounds 0 to 5
     - 728, 68, 35, 16, 8 and 3 nets; every route 0 markers (DRT-1231 on one pin in round 0, whose net was routed again)
     - 757, 66, 26, 8, 5 and 1 nets; every route 0 markers
   * - Driver step
     - pass 1: 4 drivers resized, 1 repeater; pass 2: 1 net buffered
     - nothing over a limit
   * - Antenna rounds after the driver step
     - rounds 6 to 16: 4, 4, 2, 2, 2, 2, 2, 1, 1, 1, 0 nets; the last net over the rule was mended by round 15's diodes
     - 
   * - Timing round 1
     - 34 cells added, 3 removed, 71 nets routed anew with 0 markers; round 17: 0 antenna nets
     - 1 repeater run rebuilt; 48 cells added, 3 resized, 14 removed, 110 nets routed anew with 0 markers; rounds 6 to 10: 4, 1, 1, 1, 0 nets
   * - Timing round 2
     - no miss (worst +0.021 ns on the estimate)
     - no miss (+0.108 ns)
   * - After the ECO (flow's extraction)
     - setup +0.021 ns at ss, +3.556 ns at ff; hold +0.503 ns at ss, +0.150 ns at ff; no slew or capacitance pin over
     - setup +0.120 ns at ss, +3.471 ns at ff; hold +0.451 ns at ss, +0.108 ns at ff; no slew or capacitance pin over
   * - Stage 5_4
     - 0 nets
     - 0 nets
   * - ECO time
     - 96 minutes
     - 66 minutes

RSZ-0074 did not occur: both base timing rounds ran with the placement source kept (``59d2454``).
The antenna rounds ran to a clean report in both revisions, so stage 5_4 had nothing to route; that stage is still not shown to mend a met3 side-area miss.

Sign-off
--------

From each revision's ``signoff/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Framing
   * - Setup WNS ss, tt, ff
     - +0.022, +2.689, +3.621 ns
     - +0.104, +2.363, +3.462 ns
   * - Hold WNS ss, tt, ff
     - +0.466, +0.211, +0.102 ns
     - +0.452, +0.201, +0.109 ns
   * - Port skew on clk
     - 0.341 ns
     - 0.353 ns
   * - Clock slew at tt
     - 141.8 ps
     - 145.5 ps
   * - Slew and capacitance (``electrical``)
     - pass, 19 of 19 items
     - pass, 19 of 19 items
   * - Power, IR drop
     - 158.2 mW, 0.47%
     - 165.9 mW, 0.49%
   * - DRC, LVS, antennas, router violations
     - pass, pass, pass, 0
     - pass, pass, pass, 0 (``frozen`` passes)
   * - Cell area, utilisation
     - 720,624 um2, 44.2%
     - 764,411 um2, 44.9%
   * - Wire length
     - 4.855e6 um
     - 5.131e6 um
   * - Logic cells (sign-off's count), registers
     - 42,680, 10,059
     - 46,192, 10,529
   * - Coverage, lines and branches
     - 99.93%, 99.86%
     - 99.93%, 99.87%
   * - Mutants caught
     - 96.7% (one survivor, the 11/15 address-table constant)
     - 93.3% (two survivors: mutant 9 on the spare-byte table, open under the row ``framing_spare_kpayload``, and the same address-table constant)
   * - Bench cycles per cell
     - 3.37
     - 3.551

The project's own scripts, as ``make signoff`` runs them after each sign-off:

- Scan shift, reset run, reset structure and the final floorplan check pass on both revisions (8 chains each).
- The clock report fails on both and is reported OPEN under its row: clk skew at ss 0.754 ns on the base (heads within 0.117 ns, band means within 0.288 ns, south band 0.616 ns) and 0.777 ns on the framing revision (heads within 0.205 ns, band means within 0.294 ns, south band 0.656 ns), against the plan's 0.5 ns. At ff: 0.356 and 0.347 ns. Release-14 read 0.995 and 0.853 ns at ss.

The late change's tests on this commit
--------------------------------------

In a scratch clone of ``a36f8c3`` with a build of its own, ``make design-checks FRONT_CHECKS=design,bench`` was run with the patch lists changed on make's command line or with one patch taken from an earlier commit, at nice 19 beside the layout run:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench items passed
     - First failing line
   * - base, ``eco/eco1/base/rtl.patch`` as before ``64f5ef5`` (no bank lock for a waiting first word)
     - 15 of 16
     - ``first_word``: ``point write to layer 0 word 128 (600) answered OKAY while a packet accepted with bank 1 waits for a buffer, expected SLVERR (clk cycle 82133, ...)``
   * - base, frozen RTL with the late change's bench patch (``PATCHES=eco/eco1/base/bench.patch``)
     - 12 of 16
     - ``ctrl_reset``, ``point_load``, ``order`` and ``first_word`` fail with the first lines given in ``runs/late-change-1.rst``
   * - framing, released RTL with the late change's bench patch
     - 13 of 16
     - ``ctrl_reset``, ``point_load`` and ``order``, as in ``runs/late-change-1.rst``

The mended RTL passes 16 of 16 on both revisions in this run's sign-off.
The row of ``runs/late-change-1.rst`` with only the framing revision's restart and point table mends (the padding-only order check failing on its own) was not run again.
