Yamdrok-BICM interface
======================

This note gives what is seen at the ports and in the registers of ``yamdrok_bicm``, fully enough to verify the block from it.
The function behind the ports (coding, interleaving, mapping, superposition and time interleaving) is defined in the plan, section Function.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 82.944 MHz (12.056 ns)
   * - ``ctrl_clk``
     - in
     - Register clock, 41.472 MHz, rising edge aligned with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low, may fall and rise at any time
   * - ``ctrl_rst_n``
     - in
     - Register reset, active low, may fall and rise at any time
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1 makes both resets come straight from their pins and turns on the clock gates' test enable, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ctrl_clk``
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs, 0 in the RTL until the chains are stitched

Each reset pin is synchronised to its own clock before it reaches any register of the function, for assertion as well as release.
The core domain enters reset on the second rising edge of ``clk`` after ``rst_n`` falls, and its outputs show their reset values after the next edge at the latest.
No transfer is taken after the edge on which the domain enters reset: ``pkt_tready`` is 0 from then, and on ``ctrl_clk`` so are the ``csr_`` ready and response valid outputs.
It leaves reset on the fourth rising edge after ``rst_n`` rises, and ``pkt_tready`` can rise with the fifth edge, so the first word is taken on the sixth edge at the earliest.
The register domain does the same on ``ctrl_clk`` edges for ``ctrl_rst_n``.
A reset pin must therefore stay low for at least two cycles of its clock, and the clock must run while it is low.
The reset of both domains, which clears the state that must outlive a reset of one domain, is asserted and released on ``clk`` edges in the same way, while both pins are low together.
If both pins are low at the same time, they stay low together for at least three ``ctrl_clk`` cycles.
With ``test_mode`` at 1 the registers take the reset pins directly.

Packet input (``pkt_``, AXI4-Stream, west edge)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``pkt_tvalid``
     - in
     - Word valid
   * - ``pkt_tready``
     - out
     - Word accepted when both are 1
   * - ``pkt_tdata[31:0]``
     - in
     - Packet data, first bit of the packet in bit 31 of the first word
   * - ``pkt_tlast``
     - in
     - Last word of a packet
   * - ``pkt_tdest``
     - in
     - Layer of the packet, 0 core, 1 enhanced

A packet carries the payload of one FEC frame of its layer.
Its length in bits is ``Kpayload = Kldpc - 168`` with BCH and ``Kldpc - 32`` with CRC-32, where ``Kldpc = 1080 x (RATE + 2)`` for the layer's committed ``RATE`` (0 to 11 for code rates 2/15 to 13/15).
A packet is ``ceil(Kpayload / 32)`` words, and bits past ``Kpayload`` in its last word are ignored.
``pkt_tdest`` is taken from the first word of a packet, and the word after one with ``pkt_tlast`` starts the next packet.
Each chain frames its packets by the count.
Where ``pkt_tlast`` does not mark the counted last word, ``STATUS.LEN_ERR`` is set, and the codewords that follow are undefined until ``rst_n``, and until then the input may stop and ``ORDER_ERR`` may be set.
``LEN_ERR`` is set when the layer takes the word (in the framing revision, its framer), after any wait for a free buffer.

The settings of a layer (``RATE``, ``OUTER``, ``MOD``, ``BANK``) are those committed when the first word of the packet is accepted on ``pkt_``, even when it then waits for a free buffer.

A layer accepts a packet only while it has a free codeword buffer.
The input takes up to two words of a packet whose layer has no free buffer, and its head word holds back packets of the other layer.
The source must therefore send packets in the order of the first output cell of their codewords, in either order on a tie.
When the head word has waited for 256 cycles on a layer without a free buffer while the other layer holds no codeword that can be completed without further words from ``pkt_``, and its mapper has no cell to give, ``STATUS.ORDER_ERR`` is set and ``ORDER_COUNT`` counts one event for that wait.
A cleared ``ORDER_ERR`` is not set again by the same wait.
A shorter wait of this kind can happen at a legal edge of the order window, while a freed buffer's state settles.
The block is then deadlocked and ``rst_n`` is the recovery.

Restart after ``rst_n`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source that was not reset may go on with its sequence after ``rst_n`` alone, and may be inside a packet when ``rst_n`` falls.
To avoid taking such words as the start of a packet, the input is halted after a reset of the core domain alone.

- ``STATUS.INPUT_HALTED`` is set when the core domain enters reset while ``ctrl_rst_n`` is high.
- While the core domain is out of reset and the input is halted, ``pkt_tready`` is 1 and every word is taken and discarded.
- Writing 1 to ``CTRL.RESTART`` ends the halt at the next packet boundary. If the last word taken before the write response is sent had ``pkt_tlast`` at 1, the next word starts a packet. Otherwise words are discarded up to and including the next word with ``pkt_tlast`` at 1, and ``INPUT_HALTED`` stays 1 until then. A word taken on the edge at which the write response is sent counts as taken before it.
- ``INPUT_HALTED`` falls within 8 ``clk`` cycles of the ``RESTART`` write response, or of the word with ``pkt_tlast`` that ends the halt.
- A ``RESTART`` written while the core domain is in reset, or while the input is not halted, has no effect.
- The block follows packet boundaries on ``pkt_`` through ``rst_n``, words taken during the halt included. Only the reset of both domains clears that state, and it also clears ``INPUT_HALTED``, so after both resets the first word starts a packet.

The first packet accepted after the halt starts a new stream, as at power-up.
The source must resume there with the first codewords of both layers, which start on one cell, and keep the packet order rule from there.
A discarded word changes no status flag or count.

Cell output (``cell_``, AXI4-Stream, east edge)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cell_tvalid``
     - out
     - Cell valid
   * - ``cell_tready``
     - in
     - Cell taken when both are 1
   * - ``cell_tdata[31:0]``
     - out
     - Cell, I in bits 15:0 and Q in bits 31:16, both two's complement

Once ``cell_tvalid`` is 1 it stays 1 with ``cell_tdata`` unchanged until the cell is taken, through a reset of either domain too.

Capture bus (``cap_in_``, ``cap_out_``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``cap_in_valid``
     - in
     - Capture word valid, west edge
   * - ``cap_in_data[127:0]``
     - in
     - Capture word, west edge
   * - ``cap_out_valid``
     - out
     - ``cap_in_valid`` two ``clk`` cycles later, east edge
   * - ``cap_out_data[127:0]``
     - out
     - ``cap_in_data`` two ``clk`` cycles later, east edge

The bus passes exactly two registers on ``clk``.
It has no reset and no clock gate, so a word sampled at rising edge n appears after rising edge n + 1 and holds until n + 2, whatever the resets do.

DDR master (``ddr_``, AXI4, north edge)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ddr_awvalid``, ``ddr_awready``
     - out, in
     - Write address handshake
   * - ``ddr_awaddr[31:0]``
     - out
     - Write burst address, 8-byte aligned
   * - ``ddr_awlen[7:0]``
     - out
     - Beats minus one, at most 15
   * - ``ddr_awsize[2:0]``
     - out
     - Always 3 (8 bytes)
   * - ``ddr_awburst[1:0]``
     - out
     - Always 1 (INCR)
   * - ``ddr_wvalid``, ``ddr_wready``
     - out, in
     - Write data handshake
   * - ``ddr_wdata[63:0]``
     - out
     - Two cells, the lower address in bits 31:0
   * - ``ddr_wstrb[7:0]``
     - out
     - Byte strobes, ``0x0F``, ``0xF0`` or ``0xFF``, and 0 for a beat sent while draining
   * - ``ddr_wlast``
     - out
     - Last beat of a burst
   * - ``ddr_bvalid``, ``ddr_bready``
     - in, out
     - Write response handshake
   * - ``ddr_bresp[1:0]``
     - in
     - Write response, not checked
   * - ``ddr_arvalid``, ``ddr_arready``
     - out, in
     - Read address handshake
   * - ``ddr_araddr[31:0]``
     - out
     - Read address, 8-byte aligned
   * - ``ddr_arlen[7:0]``
     - out
     - Always 0 (single beat)
   * - ``ddr_arsize[2:0]``
     - out
     - Always 3
   * - ``ddr_arburst[1:0]``
     - out
     - Always 1
   * - ``ddr_rvalid``, ``ddr_rready``
     - in, out
     - Read data handshake
   * - ``ddr_rdata[63:0]``
     - in
     - Read data
   * - ``ddr_rresp[1:0]``
     - in
     - Read response, not checked
   * - ``ddr_rlast``
     - in
     - Always 1 for single beats, not checked

The master uses one ID, so the controller returns reads in order and write responses in order.
Cell slot ``t`` is stored at byte address ``{DDR_BASE[31:22], t[19:0], 2'b00}``, so the delay lines take 4 MB.
A write burst covers consecutive slots, two cells a beat, and never crosses a 128-byte boundary.
A read is one beat, and the cell is its lower half for an even slot and its upper half for an odd one.
Up to 16 reads are outstanding.
Slot ``t`` is output only after cell ``t`` has entered the interleaver, so the block gives as many cells as it takes.
A slot that outputs a zero cell after an interleaver restart (slot ``t`` of row ``j`` while ``t < j N``) issues no DDR read, so whatever DDR holds from before the restart is never output.

Two ordering rules hold between the channels.
The read of a cell is issued only after the write response of the burst that stored it has been received.
The write of slot ``t`` is issued only after the read data of every slot up to ``t - 1024`` has returned.
The second rule is sufficient for the read of the cell that slot ``t`` overwrites, because that cell was written at slot ``t - 2^20`` and is read by slot ``t - 1024`` at the latest with 1,024 rows.
A read and a write of one address are therefore never outstanding together.

Register interface (``csr_``, AXI4-Lite, south edge, ``ctrl_clk``)
------------------------------------------------------------------

The ports are those of AXI4-Lite with a 12-bit address and 32-bit data: ``csr_awvalid``, ``csr_awready``, ``csr_awaddr[11:0]``, ``csr_wvalid``, ``csr_wready``, ``csr_wdata[31:0]``, ``csr_wstrb[3:0]``, ``csr_bvalid``, ``csr_bready``, ``csr_bresp[1:0]``, ``csr_arvalid``, ``csr_arready``, ``csr_araddr[11:0]``, ``csr_rvalid``, ``csr_rready``, ``csr_rdata[31:0]``, ``csr_rresp[1:0]``.
Address bits 1:0 are ignored, and ``csr_wstrb`` must be all ones (other values are written as all ones).
The port handles one access at a time, and a write and a read that arrive together are served write first.
``csr_bresp`` changes only as ``csr_bvalid`` rises, and ``csr_rresp`` and ``csr_rdata`` only as ``csr_rvalid`` rises.
An address that maps to nothing reads 0 and ignores writes, with OKAY.
``CTRL`` and every bit outside the listed fields read 0, and a write to a RO register is ignored with OKAY.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5942_4943``
     - 
   * - ``0x004``
     - ``CTRL``
     - WO
     - bit 0 ``COMMIT``: writing 1 copies the staged settings to the core domain. Bit 1 ``RESTART``: writing 1 ends the input halt after ``rst_n`` alone
     - 0
   * - ``0x008``
     - ``CORE_CFG``
     - RW
     - [3:0] ``RATE`` (0 to 11), [4] ``OUTER`` (0 BCH, 1 CRC-32), [10:8] ``MOD`` (0 QPSK, 1 16NUC, 2 64NUC, 3 256NUC, 4 1024NUC, 5 4096NUC), [12] ``BANK``
     - ``0x0000_0004`` (rate 6/15, BCH, QPSK, bank 0)
   * - ``0x00C``
     - ``ENH_CFG``
     - RW
     - as ``CORE_CFG``
     - ``0x0000_0504`` (rate 6/15, BCH, 4096NUC, bank 0)
   * - ``0x010``
     - ``LDM_CFG``
     - RW
     - [15:0] ``ALPHA``, [31:16] ``BETA``, both unsigned with 16 fraction bits
     - ``0x8000_4000``
   * - ``0x014``
     - ``CTI_CFG``
     - RW
     - [10:0] ``ROWS`` (1 to 1,024; 0 and values above 1,024 are taken as 1,024 and read back as written)
     - 16
   * - ``0x018``
     - ``DDR_BASE``
     - RW
     - [31:22] base of the 4 MB delay-line area, bits 21:0 read 0
     - 0
   * - ``0x020``
     - ``STATUS``
     - RO, W1C
     - [0] ``ORDER_ERR`` (W1C), [1] ``LEN_ERR`` (W1C), [4] core bank in use, [5] enhanced bank in use, [6] core bank switch pending, [7] enhanced bank switch pending, [8] ``CORE_RESET`` (1 while the core domain is in reset), [9] ``COMMIT_BUSY``, [10] ``INPUT_HALTED``
     - 0
   * - ``0x024``
     - ``ORDER_COUNT``
     - RO
     - [15:0] events counted, saturating
     - 0
   * - ``0x028``
     - ``CELL_COUNT``
     - RO
     - [31:0] cells sent on ``cell_``, wrapping
     - 0
   * - ``0x400`` to ``0x7FC``
     - ``CORE_POINTS``
     - RW
     - core point table, word ``(offset - 0x400) / 4``: [15:0] I, [31:16] Q
     - undefined
   * - ``0x800`` to ``0xBFC``
     - ``ENH_POINTS``
     - RW
     - enhanced point table, as ``CORE_POINTS``
     - undefined

The staged settings are ``CORE_CFG``, ``ENH_CFG``, ``LDM_CFG``, ``CTI_CFG`` and ``DDR_BASE``.
``RATE`` values 12 to 15 and ``MOD`` values 6 and 7 must not be committed, and the codewords of a layer that uses them are undefined.
A write to ``COMMIT`` copies all of them at once into the core domain's settings registers, which hold the last committed values.
These registers run on ``clk`` and return to their reset values only while both resets are low together, so neither reset alone loses a committed setting.
Its write response is sent once the copy is made, so a following access sees ``COMMIT_BUSY`` at 0.
The copy applies as follows:

- ``RATE``, ``OUTER``, ``MOD`` and ``BANK`` of a layer apply from the next packet of that layer whose first word is accepted after the copy.
  Every later stage of that codeword uses them, so a change never applies to part of a codeword.
- ``ALPHA`` and ``BETA`` apply from the next cell that ``superpos`` takes.
- ``ROWS`` and ``DDR_BASE`` apply at the next interleaver restart, which is the end of ``rst_n``.

A ``COMMIT`` while ``rst_n`` is low works as usual, and its settings apply when the core domain leaves reset.

Point tables
~~~~~~~~~~~~

Each layer has one table of 256 words in two banks of 128 (bank ``b`` is words ``128 x b`` to ``128 x b + 127``).
The mapper of a layer reads the bank named by the ``BANK`` setting of the codeword that it maps.
A bank is in use while a codeword held in either buffer of the layer (filling, encoding, waiting or being read) was tagged with it.
After its buffer is freed, the bank stays in use until the first cell of the next codeword reaches the mapper, or until the reader and mapper are idle, so the mapper's last reads of a codeword are covered.
A switch is pending while the layer holds a codeword and its committed ``BANK`` differs from the tag of the newest codeword held.
A bank of a layer is locked while any of these name it:

- the tag of a codeword held in either buffer of the layer,
- the committed ``BANK``, while the layer holds a codeword,
- the codeword whose cells the mapper is giving,
- the codeword before it, until the first cell of the next codeword reaches the mapper,
- in the base revision, the ``BANK`` of a packet whose first word was accepted on ``pkt_`` and waits for a free buffer.

A bank is therefore locked while it is in use, while a switch to it is pending, and while a codeword that will be mapped from it waits in a buffer or at the input.
With no codeword held and no first word waiting, as after ``rst_n``, no bank is locked, so both banks can be loaded before traffic starts.
``STATUS`` shows the bank of the codeword being mapped (0 when there is none) and whether a switch is pending.
A write to a locked bank gets SLVERR and changes nothing, so a load never meets a mapper read on one address.
A read of a point table word is always allowed.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_n`` alone low
     - ``ctrl_rst_n`` alone low
   * - ``pkt_``
     - ``pkt_tready`` is 0, then the input is halted until ``RESTART``
     - unchanged
   * - ``cell_``
     - an offered cell stays until taken, then ``cell_tvalid`` is 0
     - unchanged
   * - ``ddr_``
     - drains (below), then idle
     - unchanged
   * - ``cap_``
     - unchanged
     - unchanged
   * - ``csr_``
     - point table accesses get SLVERR (reads return 0), other registers as usual: ``STATUS`` flags, ``ORDER_COUNT`` and ``CELL_COUNT`` keep their values
     - ``csr_awready``, ``csr_wready``, ``csr_arready`` and the response valids are 0
   * - settings
     - the last committed values are kept and apply from the end of ``rst_n``
     - the staged values, ``ORDER_ERR``, ``LEN_ERR`` and ``ORDER_COUNT`` return to their reset values, and the last committed values and ``INPUT_HALTED`` are kept. ``CELL_COUNT`` keeps counting, because only the reset of both domains clears it

A ``COMMIT`` or ``RESTART`` whose write response is cut by ``ctrl_rst_n`` may or may not take effect, and a ``COMMIT`` copies all the staged settings or none.

While ``rst_n`` is low the chains stop and their buffers are emptied, so every codeword in flight is lost, and the interleaver restarts with its new ``ROWS`` and ``DDR_BASE`` when ``rst_n`` ends.
The DDR master drains rather than cutting its transactions.
It keeps an offered address valid until it is accepted, sends the write beats still owed with ``ddr_wstrb`` 0, and takes and discards the read data and write responses still owed.
Its count of owed beats is cleared only while both resets are low together, which the integration notes tie to the DDR controller's own reset.

The first access after a reset ends is served normally: a register access in the first ``ctrl_clk`` cycle after ``ctrl_rst_n`` is released, and a packet word or a point table access in the first ``clk`` cycle after the core domain leaves reset (``STATUS.CORE_RESET`` at 0).
After ``rst_n`` alone that first packet word is taken and discarded, because the input is halted, and the first word after the halt ends starts a packet.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Point table write and mapper read of one word
     - Cannot happen, because the write gets SLVERR for a locked bank
   * - Point table write into the bank of a pending switch
     - SLVERR, table unchanged
   * - Point table access while ``rst_n`` is low
     - SLVERR, table unchanged, read data 0
   * - Codeword buffer parity read and parity write of one word
     - Ordered by the encoder's schedule. It reads each word of a row once per entry, in address order, 12 cycles (``PARITY_SLICE`` 32) or 23 cycles (16) after the previous entry's read of it, so that entry's write has landed. A read that would meet the write of the same word in the same cycle is held one cycle. Each accumulator pass and each part-1 row load starts 4 cycles after the last write of the pass before. Writes carry byte masks, so rows that share a word never overwrite each other
   * - Interleaver FIFO write and read of one entry
     - Each FIFO reads only entries written in an earlier cycle, so a full or empty FIFO is never overrun
   * - DDR read and write of one cell address
     - Ordered by the two rules above, so never outstanding together
   * - Register write and ``COMMIT`` in the same access
     - Cannot happen, the port serves one access at a time
   * - ``pkt_`` words of both layers
     - Served in arrival order, one at a time
