Release 6: both revisions with the ECO stage in sessions
========================================================

Release 6 began as ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a clean clone of ``461a867``, the first commit with the ECO stage in sessions of its own (``eco-2.rst``) and with the framing revision's table lookups held in the middle band (``trial-7.rst``).
It did not run through on one commit. What ran where:

1. The base's stages through its detailed route ran on ``461a867``, as part of that ``make signoff``.
   Their flow is the same in content as release-5's (``b954291``) but for the ECO settings.
2. The framing revision's layout of ``461a867`` was stopped in its detailed route once its global route read -2.399 ns after repair (``trial-7.rst``), and ``make signoff`` with it.
   Its stages through the detailed route were then taken from release-5's build (``b954291``, the same framing flow and patches as ``f2afc6f``, which takes the anchor out again), and the clone's ``make VARIANT=framing handoff`` ran from the ECO stage on.
3. The ECO stage of both revisions ran on ``2dda7ae`` (antenna rounds, electrical repair on the extracted routes and its route, antenna rounds again), and the clone's ``make VARIANT=base handoff`` and ``make VARIANT=framing handoff`` carried on from it.
4. That left hold misses on the base (-0.095 ns at ss, -0.085 ns at ff), so ``bf5542d`` added setup and hold repair on the extracted routes after the electrical repair.
   Its steps ran on each revision's ECO database from step 3 as ``flow/eco.sh`` with ``ECO_ELECTRICAL_REPAIR=0 ECO_TIMING_REPAIR=1``: the antenna check, the timing repair and its route, antenna rounds again, and the figures.
   With ``eco_timing_repair`` on, the stage of ``bf5542d`` runs the same steps in the same order after those of step 3, so the database is what that stage makes from the detailed route, in two runs.
   ``make`` then rebuilt the final databases, GDS and hand-off views from it.
5. Each revision's sign-off ran as ``make VARIANT=... revision-signoff SIGNOFF_FLAGS=--record`` on the commit that gives the pending rows below.

In each clone ``flow/settings.tcl`` was given its clone time back after each update, so that make, which goes by file times, did not rebuild the stages whose inputs are unchanged in content.
