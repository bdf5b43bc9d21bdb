Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
Each worked concrete cases through it and reported only faults that it could show.
A second review of the plan worked further cases through it (DR-15 to DR-20), and the floorplan change after the first routing attempts was reviewed the same way (DR-21).
The framing revision's chapter was then reviewed against the requirements in the same way (DR-22 to DR-30).
Their covers are runs of the framing bench, which all pass on the framing RTL of ``eco/framing/rtl.patch`` (sign-off's bench check, 12 of 12).
The table keeps every finding, the fix now in the plan, and the test or run that covers it.
A cover marked "open" has no test yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - Core at QPSK, enhanced at 4096NUC. The source sends E0, E1, E2, then C0. E2 finds no free enhanced buffer, holds the shared input, C0 never arrives, and no enhanced buffer is ever freed.
     - serious
     - Packets must arrive in the order of their codewords' first output cells (ties either way), with a window derived for each modulation pair. ``STATUS.ORDER_ERR`` and ``ORDER_COUNT`` record a wait that breaks the rule, and ``rst_n`` recovers.
     - bench run ``order``
   * - DR-02
     - At 4/15 a single stride Q = 33 puts entry 5,000 in row 17 with rotation 151 instead of part-2 row 20 with rotation 130, accumulates part 2, and never applies the part-1 rows.
     - serious
     - Type A sequence in ``ldpc_enc``: two strides, accumulation over part 1 only, then the part-1 rows applied to part 2. ``M1``, ``Q1`` and ``Q2`` come from the rate.
     - model parity-check test (``model/check_model.py``), bench runs ``modulations`` and ``type_a`` (Type A) and ``workload`` (Type B)
   * - DR-03
     - With 1,024 rows, a long sink stall fills ``u_fifo_rd`` and stops reads while writes drain ``u_fifo_wr``, and the writes overwrite cells not yet read.
     - serious
     - The write of slot ``t`` waits for the read data of every slot up to ``t - 1024``. Row 0 bypasses DDR and rejoins in slot order.
     - Murphi models ``cti_messages`` and ``cti_pipeline``, bench run ``sink_stall``
   * - DR-04
     - If a layer held the input through its whole encode, the pair's worst case was 19,440 cycles against 12,150.
     - moderate
     - A packet is filled in full before its encode starts, so a layer holds the input only while it fills, and the budget covers the pair.
     - bench run ``workload`` (core at 13/15), throughput table in the plan
   * - DR-05
     - A rate and modulation change written while codeword n is read and n + 1 fills makes n + 1 read with the new modulation, and the layers' pairing shifts by 675 cells.
     - moderate
     - The settings are latched as the buffer's tag with the packet's first word, and every later stage uses the tag.
     - bench run ``setting_change``
   * - DR-06
     - A 10-cycle ``rst_n`` with a reset capture pipeline loses 14 capture words and shifts every later timestamp.
     - serious
     - The capture pipeline has no reset and no clock gate.
     - latency assertion in every bench run, through the resets of ``core_reset`` and ``ctrl_reset``
   * - DR-07
     - ``rst_n`` alone with 6 of 16 W beats sent: the next burst completes the old one, and stale R and B follow.
     - serious
     - The DDR master drains on ``rst_n`` and clears its owed-beat state only while both resets are low.
     - Murphi model ``cti_messages`` (reset at every state), bench run ``core_reset``
   * - DR-08
     - ``ctrl_rst_n`` alone changes the running chains' settings at an untimed moment and loses the layers' pairing.
     - serious
     - Settings cross only on ``COMMIT`` into ``clk`` registers that only the reset of both domains clears (DR-20), and apply through the buffer tag.
     - bench run ``ctrl_reset``
   * - DR-09
     - A second point-table load lands in the bank still in use while a switch is pending, and the bank register disagrees with ``csr`` after either reset alone.
     - moderate
     - The bank in use lives in the ``clk`` domain and follows the tags. A load into a locked bank gets SLVERR.
     - bench run ``point_load``
   * - DR-10
     - ``cell_tvalid`` falls without a handshake when ``rst_n`` asserts during a sink stall.
     - minor
     - ``cell_out`` keeps an offered cell until it is taken, then idles.
     - bench run ``core_reset`` and the stream assertion in every run
   * - DR-11
     - The SRAM pins lie on all four sides, so macros flush with the core edge bury clock and address pins.
     - serious
     - Macros stand 60 um apart and at least 60 um from the core edge on their west and east sides, and the wrappers' request registers sit in those gaps.
     - floorplan check (``make check-floorplan``), placed timing on the address paths
   * - DR-12
     - Cell rows under the met4 straps block half of the channel's met3 tracks, leaving 110 against 129 capture-bus wires.
     - moderate
     - The channel has no standard-cell rows except short repeater islands.
     - floorplan check; global route with no overflow and detailed route with no violation, and sign-off's routing and DRC checks passed (release-3 in ``runs/``)
   * - DR-13
     - The encoder formula undercounted fill and accumulation, and a 24-bit slice takes 24 cycles a row.
     - minor
     - ``PARITY_SLICE`` is 16 or 32, and the formula counts all three terms.
     - throughput table in the plan, ``workload`` figure
   * - DR-14
     - Tap cells were left out of the outline arithmetic, and would swamp a placed cell count.
     - minor
     - The outline counts taps as utilization does, and the slice is chosen on logic cells.
     - floorplan check (utilization), size record in ``runs/``
   * - DR-15
     - Framing revision, core at QPSK, 2/15, BCH: a 1,500-byte ALP packet needs seven codewords of 249 bytes. It fills both core buffers and holds the shared input, while the enhanced layer waits for core cells, so the output stops for good.
     - serious
     - In the framing revision ``pkt_tdest`` may change inside an ALP packet, each layer keeps its own framing state, and the order rule applies to each codeword's share of the bytes.
     - framing bench run ``span`` (the 1,500-byte core packet across seven codewords, interleaved with 4096NUC enhanced codewords)
   * - DR-16
     - Codeword B (bank 0) is mapped, C (bank 1) waits in the other buffer, and software commits bank 0 again. If only the mapper's bank and the pending bank were locked, a load into bank 1 would change C's points with OKAY.
     - moderate
     - A bank is locked while a held codeword's tag, the committed bank of a layer that holds a codeword, the mapper's codeword or the one before it names it. The RTL already locked all four; the interface note now lists them.
     - bench run ``point_load``
   * - DR-17
     - ``rst_n`` falls just before a ``clk`` edge while the DDR master's address register, which outlives the reset, samples logic that the reset clears asynchronously in the same instant, so it can issue a mixed address. Static timing does not see it.
     - serious
     - Every register of the function takes its reset asserted and released on its own clock, through a second, synchronously asserting ``reset_sync``. The clears are timed paths.
     - reset structure check (``make reset-tree``), recovery and removal timing in sign-off, four-state reset run
   * - DR-18
     - After ``rst_n`` alone a source that goes on with its sequence (or is inside a packet) fills both enhanced buffers while the core layer is empty, and no cell ever leaves.
     - serious
     - After ``rst_n`` alone the input is halted and discards words until ``CTRL.RESTART`` and the next packet boundary. The source resumes with the first codewords of both layers.
     - bench run ``core_reset`` (source continues through the reset, restart inside a packet), ``order``
   * - DR-19
     - After a restart, row ``j`` is visited before any write of its cells. Reading DDR anyway would output cells of the previous stream, and a DDR model that starts at zero cannot tell.
     - moderate
     - A slot of the first lap outputs a zero cell made in the block and issues no DDR read. The RTL already did this; the plan and interface note now state it.
     - DDR model with non-zero contents and a check on reads of unwritten words, in every run
   * - DR-20
     - Software commits settings, then ``ctrl_rst_n`` alone, then ``rst_n`` alone. The core domain reloaded the defaults from ``csr``, and the source's packets no longer fit the rate.
     - serious
     - The committed settings live in ``clk`` registers that only the reset of both domains clears.
     - bench run ``ctrl_reset``
   * - DR-21
     - With 60 um between all macros and logic free to fill the gaps, global route left 8,998 overflow at the gaps' mouths and between a chain's buffers, whose encoder reads port 1 of both on one edge and writes port 0 on the other. Blocking the gaps fully would leave the wrappers' request registers no room beside the side pins.
     - serious
     - A chain's buffers stand 120 um apart, the gaps and 20 um past each row are held to 25% density in global placement only, the channel's inner islands are left to repeaters, and the placement density is 0.40. The outline is fixed at 42% with these rules.
     - global route overflow of the flow's run (``runs/``), floorplan check
   * - DR-22
     - Framing revision, core at QPSK, 2/15, BCH, enhanced at 4096NUC, 13/15, BCH. ``rst_n`` falls alone with the core 400 bytes into a 1,500-byte ALP packet, and the source goes on with its sequence. Restarting each layer at its own boundary lets the enhanced layer fill both buffers within about 2,700 pairs, in which only about 83 of the core's 1,100 remaining bytes arrive. Its next word then holds the input, the core never reaches ``pkt_tlast`` and the output stops. The mirror case (core first, enhanced inside a 40,000-byte packet) stops the same way. Where framing restarted also hung on when ``RESTART`` landed, so the source could not resume at packet 0.
     - serious
     - The halt ends for both layers together, at the first point after ``RESTART`` at which both boundary bits are 1, and every word is discarded until then without waiting. A source is restarted by stopping it at an ALP boundary on both layers and writing ``RESTART``, which ends the halt at once, and it resumes at baseband packet 0 of both layers.
     - framing bench run ``core_reset`` (old sequence through ``RESTART`` with either layer at its boundary first, then a segment started by the procedure)
   * - DR-23
     - At 2/15 with BCH, packet ``k`` ends 2 bytes into ALP packet P, whose length (``HM`` 1, ``HEF``) lies in byte 4, in P's second word. The header of ``k + 1`` was to be made from the left-over bytes alone, before ``r`` was known: a 100-byte payload gives ``72`` with an extension length field of 10 and ``86 04`` with 30. Taking the next word first would need 9 bytes of the 7-byte staging register.
     - serious
     - A header is made only once ``r`` is known. The framer reads a missing length from its layer's next word while that word is offered, and takes no word for a packet before that packet's header.
     - framing bench runs ``modulations`` and ``type_a`` (``HEF`` packets with and without ``SIF`` starting 1 to 3 bytes before a packet's end)
   * - DR-24
     - At 2/15 with BCH a burst ends with a 300-byte ALP packet that starts packet ``k``, and ``k + 1`` is to carry its last 52 bytes. A request sent ahead of it applied to ``k``, the first packet whose header followed it, so one byte spilled into ``k + 2``, which then waited for bytes that never came. Sent after it, the request came when the header of ``k + 1`` was already made. Whether a request preceded a header also hung on buffer timing, and two requests met while both buffers were full could merge or not.
     - serious
     - A request carries a skip count ``s`` in bits 28:16 and applies to packet ``j0 + s``, where ``j0`` follows every packet that holds a byte sent before the request or that an earlier request applies to. A second request waits at the input while one is pending.
     - framing bench run ``span`` (burst ends after each kind of boundary, with buffers free and full, and two requests with ``D`` of 0 back to back)
   * - DR-25
     - At 2/15 a 1,236-byte ALP packet leaves ``r = 247 = B - 2`` in its fifth baseband packet. Reading ``D`` as ``B - 1`` gave pointer 247, which needs a two-byte header and then points past the payload's end, where 8191 is right.
     - minor
     - The header rule is ordered: pointer ``r`` only when ``r < 128`` and ``r < min(D, B - 1)``, otherwise ``MODE`` 1 with ``D2 = min(D, B - 2)`` ALP bytes and pointer ``r`` only when ``r < D2``.
     - framing bench runs ``modulations`` and ``type_a`` (``r = B - 2`` without a request and with ``D = B - 1``)
   * - DR-26
     - After the halt a layer's first word is a request with ``D`` of 0. The plan gave the first packet pointer 0 and a one-byte header, which would wait for 1,733 ALP bytes instead of making a padding-only packet.
     - minor
     - The first packet after the halt starts at an ALP boundary (``r`` = 0), and its header follows the usual rules.
     - framing bench run ``core_reset``
   * - DR-27
     - The core's third baseband packet starts at byte 495 of the 1,500-byte ALP packet. A source that breaks the order rule there makes a word inside the ALP packet wait for a buffer, and the wording "a head word waits ... for the packet it is starting" could be read as counting ALP packet starts only, leaving ``ORDER_ERR`` at 0.
     - minor
     - Every wait for a free buffer counts, whether the word starts an ALP packet or lies inside one, as in the base's rule on the input's head word.
     - framing bench run ``order`` (rule broken inside the 1,500-byte packet, ``ORDER_COUNT`` of 1)
   * - DR-28
     - New settings are to apply from packet ``j``, which carries the tail of a burst and padding, with its request sent earlier. The header of ``j`` is made as soon as ``j - 1`` is complete, so a commit sent after the word that completes ``j - 1`` came too late, and ``D`` had been worked out for the new ``B``.
     - minor
     - With a request for ``j`` pending, the source commits before the word that completes ``j - 1`` and after a word that starts in ``j - 1``.
     - framing bench run ``setting_change``
   * - DR-29
     - The word holding an ALP packet's last byte arrives with ``pkt_tlast`` 0. A framer led by the length goes on with ``LEN_ERR`` at 0 while the boundary bit of ``pkt_in`` falls out of step with it, and another reading flags the word.
     - minor
     - That word also sets ``LEN_ERR``.
     - framing bench run ``order``
   * - DR-30
     - The framed throughput used ``E`` = 167 (the 8/15 row) at 13/15, giving 5,728 cycles where the 13/15 row (``E`` = 187) gives 6,188. It left out the enhanced layer on CRC-32 (6,192) and gave 435 cycles for the longest padding-only packet, which takes 439. The ``workload`` run measured the enhanced layer at 10/15, not the slowest case.
     - minor
     - The figures now come from the 13/15 row for both outer codes: 6,192 cycles (51%) at slice 16 and 4,135 at slice 32, within the budget of 9,720. The framing ``workload`` runs both layers at 4096NUC and 13/15 with CRC-32 and 2-byte ALP packets.
     - framing bench run ``workload`` (goal 9.0 cycles a cell), worst-case table of the framing chapter
