Late change 1: four faults at the packet input, the restart and the point table port
====================================================================================

Testing both released revisions against the interface note found four faults, two of which lose data for input that the interface allows.
Release 1.0's RTL, bench and cases stay as released.
The mends and their tests are patches in ``eco/eco1/``, which make applies to a copy of the frozen sources for each revision, after the framing revision's own patches (``5f672b9``).

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Revisions
     - Cause
     - Mend
   * - A commit that lands after a packet's first word was accepted, while that word waits in ``pkt_in`` for a free buffer, reaches the packet: ``LEN_ERR``, wrong codewords from that packet on, or cells from the new bank
     - base
     - ``bicm_chain`` latched the committed settings into the buffer tag and the packet's word count when it took the first word from ``pkt_in``, which is only once a buffer is free
     - ``pkt_in`` takes the settings of the word's layer at the ``pkt_`` handshake and carries them with the head and skid words (18 flops); the chain tags the buffer and counts words by them
   * - The word taken one ``clk`` edge after the ``RESTART`` write response is discarded, and the halt lasts up to the next ``pkt_tlast``: the new stream's first packet is lost and ``INPUT_HALTED`` stays 1 past 8 cycles
     - both
     - ``csr`` toggles the restart on the edge at which ``csr_bvalid`` rises, ``pkt_in`` decides one cycle later from a boundary that already includes that cycle's word, and discards the word because the halt is still on
     - the halt ends on the boundary state of the words taken up to the response edge, and a word taken in the cycle of that decision is passed on; inside a packet the input still waits for the next ``pkt_tlast``
   * - ``ORDER_ERR`` and ``ORDER_COUNT`` count a wait while the other layer's framer makes a padding-only packet, which completes without input
     - framing
     - ``bicm_chain`` counted a filling buffer as holding no codeword while a packet was open, so ``rd_starved`` was 1 through the framer's padding
     - a filling buffer counts as held once the packet needs no more words from the pins (``input_done`` from the framer's byte counts)
   * - A point table write answered SLVERR as the core domain enters reset has written the table
     - both
     - the wrapper's request registers have no reset and write the macro, while the chain's acknowledge is cleared by the core reset and ``csr`` then answered SLVERR
     - a write already sent when the core domain enters reset is answered OKAY; a read sent then still gets SLVERR and data 0

Tests
-----

Each test is a check in the released benches' runs, added by ``eco/eco1/*/bench.patch``, with new cases written in the copy by the model (``eco/eco1/*/gen_cases.sh``):

- ``first_word`` (new base run): core at 4096NUC and enhanced at QPSK, packets core 0, core 1, enhanced 0, core 2; a new ``RATE`` (segment 0) and then a new ``BANK`` (segment 1) committed right after core packet 2's first word is taken. Every cell against the model, and ``LEN_ERR``.
- ``order`` (both): after the dead wait and ``rst_n``, the word that ends the packet under way is taken one edge before the ``RESTART`` response edge and the next segment's first word (``pkt_tlast`` 0) one edge after it. The word must be taken, ``INPUT_HALTED`` must read 0 8 cycles after the response, and every later cell must match. The framing run adds a segment in which the core's words wait while the enhanced layer (13/15, 16NUC) makes a padding-only packet; ``ORDER_ERR`` and ``ORDER_COUNT`` must not move, and the existing dead wait must still set them.
- ``ctrl_reset`` (both): a source that waits at a packet boundary and resumes one edge after the ``RESTART`` response, with the same checks.
- ``point_load`` (both): a core point table write sent 1 to 24 ``clk`` edges before ``rst_n`` falls, read back once ``CORE_RESET`` reads 0. Every OKAY write must read the new value and every SLVERR write the old one.

The bench finds the response edge from a ``CTRL`` write of 0 timed first, and fails if the ``RESTART`` response comes at another latency.

Results
-------

``signoff run --only design,bench -v`` on each revision's copy, in a scratch clone of ``5f672b9`` whose make was given other patch lists:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench items passed
     - Failing runs and their first lines
   * - base, frozen RTL
     - 12 of 16
     - ``first_word``: ``segment 0, cell 2704: expected 9f4dfbd5, got b5aa9640``; ``order``: ``RESTART one cycle after the last word of a packet: STATUS 00000400 ... expected INPUT_HALTED 0``; ``ctrl_reset``: ``RESTART at a packet boundary: STATUS 00000400 ...``; ``point_load``: ``point write sent 7 clk edges before rst_n fell: SLVERR, but core point word 45 reads e6c94356, expected the old 1936bcae``
   * - base, mended
     - 16 of 16
     - none
   * - framing, released RTL
     - 13 of 16
     - ``order``: ``RESTART one cycle after the word that ends the ALP packets: ...``; ``ctrl_reset``: ``RESTART at an ALP boundary: ...``; ``point_load``: as the base
   * - framing, restart and point table mends only
     - 15 of 16
     - ``order``: ``STATUS.ORDER_ERR set in segment 3, whose longest wait of a packet word was 12331 cycles``
   * - framing, mended
     - 16 of 16
     - none

On the released framing RTL the ``order`` run stops at the restart check before it reaches the padding-only segment, so the fourth row, with every mend but the order check's, shows that segment's check failing.
With the mends the point table sweep gave 18 writes answered OKAY and written and 6 answered SLVERR and unchanged.
The benches' run time grew from 4.9 to 4.7 s (base, 11 to 12 runs, within the machine's noise) and from 7.7 to 9.3 s (framing).
Mutants and coverage on the mended base, ``signoff run --only mutants,coverage -j 4``: 29 of 30 mutants caught (the survivor is the 11/15 address-table constant that ``make proofs`` holds equivalent) and 20 of 20 in control logic; lines 99.93%, branches 99.86%.
The framing revision's mutants and coverage were run by CI's command on the same commit (``runs/release-13.rst``).

Synthesis: 42,634 logic cells in the base (42,593 released) and 46,192 in the framing revision (46,231 released; its mends add no flops, and synthesis came out 39 cells smaller).

Known weakness
--------------

The bank lock still follows the interface's list, which names the committed bank and the banks of held codewords.
A first word that waits in ``pkt_in`` with a bank that a later commit switched away from holds no lock on it, so a load of that bank in that window is accepted and the waiting packet is mapped from the new values.
A load never meets a mapper read on one address, but software that reloads a bank right after switching away from it can change the cells of that one packet.
Nothing tests this, and the RTL was not changed for it.
