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

- ``first_word`` (new base run): core at 4096NUC and enhanced at QPSK, packets core 0, core 1, enhanced 0, core 2; a new ``RATE`` (segment 0) and then a new ``BANK`` (segment 1) committed right after core packet 2's first word is taken. Every cell against the model, and ``LEN_ERR``. A third segment tests the bank lock of a waiting first word (see below).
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

Bank of a waiting first word
----------------------------

With the first mend a packet takes its settings at the ``pkt_`` handshake of its first word, but the bank lock was not extended to match.
The chain builds ``bank_locked`` from the committed ``BANK`` while a codeword is held, the tags of held buffers, the mapper's codeword and the one before it.
None of these names the bank in ``in_cfg`` of a first word that waits at the chain's input for a free buffer.
So a commit back to another bank while that word waits left its bank unlocked, a load of it was answered OKAY, and the waiting packet was mapped from the new words.

The mend, in ``eco/eco1/base/rtl.patch``, adds one term to ``bank_locked`` in ``bicm_chain``: the bank of ``in_cfg`` while ``in_valid`` and ``first_word`` are 1.
The interface's list of what locks a bank names it.
The framing revision takes a packet's settings when its header is made, with a buffer free, and is not changed.

The test is a third segment of the ``first_word`` run (``eco/eco1/base/bench.patch``; the bench already has the 12 runs that sign-off allows).
Core packets 0 and 1 are on bank 0 and fill both core buffers, bank 1 is committed before core packet 2, and bank 0 is committed again right after its first word is taken.
The bench then writes new values to core words 128 to 159, the words that 4096NUC reads in bank 1.
Each write must get SLVERR, each word must read back its old value, and every cell must match the model, which maps packet 2 from bank 1 as loaded.
The bench fails if the packet takes a word during the load, and if no load in the run met a bank that nothing but the waiting first word locks.

``signoff run --only design,bench -v`` on the base copy:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench items passed
     - First failing line
   * - late change 1 before this mend
     - 15 of 16
     - ``first_word``: ``point write to layer 0 word 128 (600) answered OKAY while a packet accepted with bank 1 waits for a buffer, expected SLVERR (clk cycle 82133, ...)``
   * - with the mend
     - 16 of 16
     - none; the run logs 2 loads of a waiting packet's bank refused, 1 of them locked by the waiting first word alone

With the mend, ``signoff run --only lock,design,bench,mutants,coverage -j 4`` on the base passed all five checks (the one survivor is the 11/15 address-table constant, as before).
The ``first_word`` run grew from 83,308 to 114,592 simulated cycles, and the bench's time stayed within the machine's noise (4.7 to 7.2 s).

The loads come after the ``COMMIT`` response, some 50 to 400 cycles after the first word is taken and thousands of cycles before the packet gets a buffer, so the edges of the wait are not tested.
On a build copy whose lock ended one cycle early, as the chain takes the first word, the bench still passed 16 of 16.
