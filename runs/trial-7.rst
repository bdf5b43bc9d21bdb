Trial 7: the framing revision's table lookups held together
===========================================================

Release-5's framing revision missed setup by 0.614 ns at ss on the LDPC address lookup (``u_tables.ldpc_lookup_index`` to ``u_tables.u_ldpc_rom.rate12_staged``), about half of the path in wire buffers, and the setup repair on its global routes had stopped on that lookup at -0.291 ns against its margin.
The LDPC ROM's registers spread over 809 um across (tenth to ninetieth percentile of their x) in that layout, against 635 um in the base, which meets setup on the same lookup.

The trial held the registers of ``u_tables`` (322) for the second global placement on a grid in the band between the south row and the channel, 500 um wide and centred on their median x, as the enhanced outer encoder is held in the west band (commit ``5c16031`` on a branch of its own, ``make VARIANT=framing groute THREADS=6`` in a clean clone).
It was also the first part of release-6 (``461a867``), whose framing layout was stopped in its detailed route once its global-route figures were read.

At detailed placement, on the placement estimate at ss (``sta_place``: ``find_timing_paths`` between the two register groups):

.. list-table::
   :header-rows: 1

   * - Path
     - Release-5
     - Trial 7
   * - ``ldpc_lookup_index`` to the ROM's staged words
     - +0.172 ns
     - +1.326 ns
   * - the ROM's staged words to ``ldpc_result_addr``
     - +0.155 ns
     - +3.117 ns
   * - worst of the whole design
     - -0.042 ns
     - -0.056 ns

On release-6's global routes, the same layout:

.. code-block:: text

   overflow 0
   before repair
   slow  setup WNS  -1.328 ns  TNS   -40.084 ns
   after repair
   slow  setup WNS  -2.399 ns  TNS   -11.440 ns

The worst paths after repair run from ``ldpc_lookup_index`` into the ROM, with 0.486 pF on an ``a21oi_4`` whose one load stands 220 um away and 0.511 pF on the index register's output: the global routes of the band's nets detour round it.
The lookups' logic packed into the band between the south row and the channel, where the readers' and the capture bus's wires already pass, so the gain at placement was lost to routing.
The anchor was taken out again; release-6's framing revision goes back to release-5's placement.
