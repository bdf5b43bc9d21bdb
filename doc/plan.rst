Yamdrok-BICM plan
=================

Yamdrok-BICM is the ATSC 3.0 bit-interleaved coded modulation and layered-division multiplexing framer of a broadcast exciter.
It takes baseband packets of two layers on one AXI4-Stream input, codes each layer with an outer code and a 16,200-bit LDPC code, interleaves and maps the bits to cells, superposes the enhanced layer on the core layer, and time-interleaves the combined cells through delay lines in the exciter's DDR.
The block ``yamdrok_bicm`` is one flat sky130hd level with eight SRAM macros, clocked at 82.944 MHz, nine times the 8 MHz channel's sample rate.

Ports and registers are given in the interface note.

Function
--------

The function below is what the reference model (``model/``) computes, bit for bit.
Where it departs from ATSC A/322, Physical Layer Protocol, that is stated.

Code parameters
~~~~~~~~~~~~~~~

A layer's ``RATE`` setting ``r`` (0 to 11) selects code rate ``(r + 2) / 15`` of the 16,200-bit code.

- ``Kldpc = 1080 x (r + 2)``, ``M = 16200 - Kldpc``, ``Q = M / 360``.
- Rates 2/15 to 5/15 are Type A codes with two parity parts, ``M1`` and ``M2 = M - M1`` bits, ``Q1 = M1 / 360`` and ``Q2 = M2 / 360``.
  ``M1`` is 3,240 at 2/15, 1,080 at 3/15 and 4/15, and 720 at 5/15, so ``Q1`` is 9, 3, 3 and 2 and ``Q2`` is 30, 33, 30 and 28 (A/322, section 6.1.3, Type A parameters).
- Rates 6/15 to 13/15 are Type B codes with one parity part.

Outer code
~~~~~~~~~~

The packet's ``Kpayload`` bits ``m[0..Kpayload-1]`` (``m[0]`` is bit 31 of the first word) are followed by the outer parity to make the ``Kldpc`` information bits ``i[0..Kldpc-1]``.

- BCH: 168 parity bits, the remainder of ``x^168 m(x)`` divided by ``g(x)``, the product of the twelve degree-14 polynomials of the short-code BCH of A/322, section 6.1.2.
  ``m[0]`` is the coefficient of the highest power, and the remainder is sent highest power first.
- CRC-32: 32 parity bits, the remainder of ``x^32 m(x)`` divided by ``x^32 + x^26 + x^23 + x^22 + x^16 + x^12 + x^11 + x^10 + x^8 + x^7 + x^5 + x^4 + x^2 + x + 1``, with no initial value and no final inversion, highest power first.

LDPC code
~~~~~~~~~

The code is defined by the address table of its rate.
Row ``g`` of the table belongs to information group ``g`` (bits ``360 g`` to ``360 g + 359``) and lists addresses ``x``.
A Type A table has ``M1 / 360`` more rows, one for each group of part-1 parity.

Type B encoding:

1. ``p[0..M-1] = 0``.
2. For every information bit ``i[360 g + k]`` (``k`` = 0 to 359) and every address ``x`` of row ``g``: ``p[(x + k Q) mod M] ^= i[360 g + k]``.
3. For ``a`` = 1 to ``M - 1``: ``p[a] ^= p[a - 1]``.

Type A encoding:

1. ``p1[0..M1-1] = 0``, ``p2[0..M2-1] = 0``.
2. For every information bit ``i[360 g + k]`` and every address ``x`` of row ``g``: if ``x < M1``, ``p1[(x + k Q1) mod M1] ^= i[360 g + k]``, else ``p2[(x - M1 + k Q2) mod M2] ^= i[360 g + k]``.
3. For ``a`` = 1 to ``M1 - 1``: ``p1[a] ^= p1[a - 1]``.
4. For every part-1 group ``h`` (0 to ``Q1 - 1``), every ``k`` and every address ``x`` of table row ``Kldpc / 360 + h`` (all at least ``M1``): ``p2[(x - M1 + k Q2) mod M2] ^= p1[h + k Q1]``.

Part 2 is not accumulated.

The codeword is ``c[0..16199]``: the information bits, then the parity in parity-interleaved order.
For Type B, ``c[Kldpc + 360 t + s] = p[t + Q s]`` for row ``t`` (0 to ``Q - 1``) and ``s`` = 0 to 359.
For Type A, part 1 comes first with ``c[Kldpc + 360 t + s] = p1[t + Q1 s]``, then part 2 with ``c[Kldpc + M1 + 360 t + s] = p2[t + Q2 s]``.
So parity row ``t`` is codeword group ``Kldpc / 360 + t``, and every group is 360 contiguous bits.

The address tables are those of A/322, section 6.1.3 and tables A.2.1 to A.2.12, typed into ``model/tables/ldpc_rateNN.txt``, one row a line.
``model/gen_rom.py`` writes the ROM from them.
When the model loads a table it checks the row and entry counts below, that every address is below ``M``, and that every part-1 row of a Type A table is at ``M1`` or above.

=====  ====  =======
Rate   Rows  Entries
=====  ====  =======
 2/15    15       78
 3/15    12      129
 4/15    15      131
 5/15    17      159
 6/15    18      145
 7/15    21      154
 8/15    24      167
 9/15    27      152
10/15    30      179
11/15    33      162
12/15    36      176
13/15    39      187
=====  ====  =======

Bit interleaver
~~~~~~~~~~~~~~~

A layer's ``MOD`` setting gives ``m`` bits a cell: 2, 4, 6, 8, 10 or 12.
The codeword has 45 groups of 360 bits, and the cells of a codeword are ``16200 / m``.

1. Group-wise interleaving: group ``n`` of the interleaved codeword is codeword group ``pi[n]``, where ``pi`` is the order of the rate and modulation, held in the ROM.
   The orders for QPSK, 16NUC, 64NUC and 256NUC are those of A/322, section 6.2 (group-wise interleaving), for the 16,200-bit code.
   The standard gives no order for 1024NUC or 4096NUC with this code length, which the block carries for booster transmitters.
   For these we use the order of the same rate at 256NUC, which keeps the interleaver a permutation and adds no order of our own to the ROM.
   ``model/gen_tables.py`` writes those files from the 256NUC files, and every file says in its first line whether it is the standard's or this rule's.
   The model checks that every order is a permutation of 0 to 44 when it loads it.
2. Block interleaving: ``Gc = floor(45 / m)`` groups go to each of ``m`` columns.
   Column ``j`` holds interleaved groups ``j Gc`` to ``j Gc + Gc - 1``, concatenated.
   Cell ``n`` below ``360 Gc`` takes bit ``n`` of column ``j`` as its bit ``y[j]``.
   The remaining ``45 - m Gc`` groups are concatenated, and cell ``360 Gc + n`` takes their bits ``m n`` to ``m n + m - 1`` as ``y[0]`` to ``y[m-1]``.

This follows the shape of the Type A block interleaver of A/322 with our own part-2 rule.

Mapping
~~~~~~~

The mapper reads the point table bank ``b`` of the codeword's ``BANK`` setting.
A table word holds I in bits 15:0 and Q in bits 31:16.
Negation saturates, so the negative of -32,768 is 32,767.

- QPSK to 256NUC (``m`` = 2 to 8): index ``d`` is ``y[2] .. y[m-1]`` read as a binary number with ``y[2]`` as its most significant bit (0 for QPSK).
  The cell is ``(I, Q)`` of word ``128 b + d``, with I negated when ``y[0]`` is 1 and Q negated when ``y[1]`` is 1.
- 1024NUC and 4096NUC (``m`` = 10, 12): ``dI`` is ``y[2], y[4], .. y[m-2]`` and ``dQ`` is ``y[3], y[5], .. y[m-1]``, first bit most significant.
  The cell's I is the I half of word ``128 b + dI``, negated when ``y[0]`` is 1, and its Q is the I half of word ``128 b + dQ``, negated when ``y[1]`` is 1.

The point values, and with them the labelling of each constellation, come from the loaded tables.

Superposition
~~~~~~~~~~~~~

Core cell ``n`` pairs with enhanced cell ``n``.
For I and Q alike, with ``ALPHA`` and ``BETA`` unsigned and ``>>>`` an arithmetic shift:

- ``s = core + ((ALPHA x enh) >>> 16)``, 17 bits signed
- ``y = (s x BETA) >>> 16``, saturated to 16 bits signed

Time interleaver
~~~~~~~~~~~~~~~~

The convolutional time interleaver has ``N`` rows (``ROWS``).
Slots count cells from the interleaver restart: cell ``t`` of the superposed stream enters at slot ``t`` and goes to row ``j = t mod N``, and slot ``t`` outputs one cell.

- Row 0 has no delay, so slot ``t`` outputs cell ``t``.
- A row ``j`` of 1 or more delays by ``j N`` slots, so slot ``t`` outputs cell ``t - j N``, or 0 while ``t < j N``.

A zero cell of the first lap is made in the block and never read from DDR, so cells of a stream from before the restart cannot reach the output.

Cells are stored in DDR at slot address ``t mod 2^20``, and a cell is read back ``j N`` slots later.
Rows 1 and up go through DDR, and row 0 bypasses it.
The interface note gives the addresses and the ordering rules.

Throughput
~~~~~~~~~~

At 82.944 MHz a cell leaves every 9 cycles.
The enhanced layer at 4096NUC carries 12 bits a cell, so its codeword lasts 1,350 cells, or 12,150 cycles, and one buffer must be filled and encoded in that time while the other is read.
The encoder needs ``(E + E2) x ceil(360 / PARITY_SLICE)`` cycles for the ``E`` information entries and ``E2`` part-1 entries of its table, and ``(Kldpc + 2M) / 32`` cycles to fill the buffer and run the two accumulator passes.
The other layer's fill can hold the shared input for up to 438 cycles first.
The budget is 80% of 12,150 cycles, 9,720 cycles, at ``PARITY_SLICE`` 16.
The table comes from ``model/throughput.py`` on the A/322 tables, and the RTL's own counts are in ``runs/``.

=====  ===  ==  ===============  ===============  ===============  =======================  =======================
Rate   E    E2  Fill and passes  Encoder, S = 16  Encoder, S = 32  With other fill, S = 16  With other fill, S = 32
=====  ===  ==  ===============  ===============  ===============  =======================  =======================
 2/15   42  36              945             2739             1881                     3177                     2319
 3/15   99  30              912             3879             2460                     4317                     2898
 4/15  110  21              878             3891             2450                     4329                     2888
 5/15  145  14              844             4501             2752                     4939                     3190
 6/15  145   0              810             4145             2550                     4583                     2988
 7/15  154   0              777             4319             2625                     4757                     3063
 8/15  167   0              743             4584             2747                     5022                     3185
 9/15  152   0              709             4205             2533                     4643                     2971
10/15  179   0              675             4792             2823                     5230                     3261
11/15  162   0              642             4368             2586                     4806                     3024
12/15  176   0              608             4656             2720                     5094                     3158
13/15  187   0              574             4875             2818                     5313                     3256
=====  ===  ==  ===============  ===============  ===============  =======================  =======================

The core layer at QPSK lasts 72,900 cycles a codeword and is never the limit.
The reader fetches ``m`` words for every 32 cells, 12 at 4096NUC.

Packet order
~~~~~~~~~~~~

A layer holds at most two codewords, one being read and one filling, encoding or waiting.
Its packet for codeword ``k`` is accepted only once codeword ``k - 2`` has been read out, and reading it out takes the other layer's cells up to its last cell.
Since the packets of both layers share one input, a packet that waits holds back the other layer's packets behind it.
Cells are counted in pairs from the start of a segment, and codeword ``k`` of a layer with ``L`` cells a codeword starts at pair ``k L``.
The rule that keeps the block live is then:

- The packet of codeword ``k`` (``k`` of 2 or more) of a layer follows every packet of the other layer that holds a cell below the first cell of this layer's codeword ``k - 1``.

Sending packets in the order of their first cells, in either order on a tie, keeps at least one codeword of margin.
Measured against that order, a packet of layer A may come up to one codeword of A early (``LA`` pairs) and up to one codeword of B late (``LB`` pairs).

.. list-table:: Cells a codeword
   :header-rows: 1

   * - Modulation
     - QPSK
     - 16NUC
     - 64NUC
     - 256NUC
     - 1024NUC
     - 4096NUC
   * - Cells
     - 8,100
     - 4,050
     - 2,700
     - 2,025
     - 1,620
     - 1,350

For the usual pair, core at QPSK and enhanced at 4096NUC, an enhanced packet may come up to 1,350 pairs early and 8,100 pairs late, and a core packet up to 8,100 early and 1,350 late.
The bench run ``order`` sends packets exactly at both edges, with each layer first at start-up, and then one packet a whole codeword beyond the edge.

After ``rst_n`` alone the source need not restart with the block, so the input discards words until software writes ``RESTART`` and the next packet boundary has passed (interface note, Restart after ``rst_n`` alone).
The stream then starts again from the first codewords of both layers.

Framing revision input
~~~~~~~~~~~~~~~~~~~~~~

In the framing revision an ALP packet can span several codewords.
At QPSK, rate 2/15 with BCH, a codeword carries 2,160 - 168 = 1,992 bits, so a 1,500-byte core packet needs seven codewords, more than the layer's two buffers.
If the order rule applied to whole ALP packets, such a packet would fill both core buffers and hold the shared input while the enhanced layer waits for core cells, and the output would stop for good.
The framing revision therefore applies the rule to each codeword's share of the ALP bytes:

- ``pkt_tdest`` may change between any two words, also inside an ALP packet, and ``pkt_tlast`` marks the last word of an ALP packet of the layer that ``pkt_tdest`` names.
- Each layer keeps its own framing state (position in the ALP packet, in the baseband frame and in the scrambler), so the words of the two layers may interleave freely.
- The source sends the words that fill codeword ``k`` of a layer in the place that the order rule above gives codeword ``k``.

The framing revision's bench has a run with a 1,500-byte core packet at QPSK, 2/15 and BCH across seven codewords, interleaved with 4096NUC enhanced codewords, which must give every cell.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 12.056 ns
     - everything but the register interface
   * - ``ctrl_clk``
     - ``ctrl_clk``
     - 24.112 ns
     - AXI4-Lite slave and registers

Both clocks come from one source, and ``ctrl_clk`` rises with every other rising edge of ``clk`` at the block's pins.
They are timed together with no exception and no synchroniser.
Signals between them use a toggle on one side, seen by a register on the other in the next cycle of its own clock.

Each domain has its own active-low reset pin, which may fall at any time.
Every register of the function takes its domain's reset asserted and released on its own clock, through two ``reset_sync`` wrappers in series (asynchronous assertion into the first, synchronous assertion in the second).
An asynchronous clear would let a register that outlives the reset sample logic that is being cleared in the same instant, which static timing does not see, so the clears of the function are timed paths from the wrapper's last register.
The capture pipeline has no reset.
The DDR master's channel state, the cell output register, the packet boundary state and the settings registers are cleared only by the reset of both domains, which is asserted while both pins are low and synchronised the same way.

The modes are ``func`` and ``shift``.
In ``shift``, ``scan_en`` is 1 and both clocks run at 40 ns.
There are 8 chains, stitched by location after placement: chains 0 to 6 hold ``clk`` registers and chain 7 holds ``ctrl_clk`` registers.
``test_mode`` makes the resets controllable from their pins and turns on the clock gates' test enable.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``pkt_in``
     - ``u_pkt_in``
     - skid buffer at the pins, routes each packet by ``pkt_tdest``, order check
   * - ``bicm_chain``
     - ``u_core``, ``u_enh``
     - one layer: buffers and their states, tags, point table, and the units below
   * - ``outer_enc``
     - ``u_core.u_outer``, ``u_enh.u_outer``
     - BCH or CRC-32 parity, 32 bits a cycle
   * - ``ldpc_enc``
     - ``u_core.u_ldpc``, ``u_enh.u_ldpc``
     - buffer fill, parity accumulated in place, accumulator passes, Type A part 2
   * - ``bit_reader``
     - ``u_core.u_reader``, ``u_enh.u_reader``
     - group-wise and block interleaving, read back from the buffer
   * - ``nuc_map``
     - ``u_core.u_mapper``, ``u_enh.u_mapper``
     - point table lookup and signs
   * - ``fec_tables``
     - ``u_tables``
     - address tables and group orders for both chains, time-shared
   * - ``superpos``
     - ``u_superpos``
     - pairs the layers' cells and superposes them
   * - ``cti``
     - ``u_cti``
     - time interleaver, both FIFOs and the DDR master
   * - ``cell_out``
     - ``u_cell_out``
     - output register stage and cell count
   * - ``cap_pipe``
     - ``u_cap``
     - the capture bus's two register stages
   * - ``csr``
     - ``u_csr``
     - AXI4-Lite slave, registers, commit, point table access
   * - ``sram_512x32``, ``sram_256x32``
     - ``u_buf0``, ``u_buf1``, ``u_points``, ``u_fifo_wr``, ``u_fifo_rd``
     - macro wrappers with registered inputs and registered read data
   * - ``clock_gate``, ``reset_sync``
     - 
     - wrappers of the clock gate cell and of the reset synchronisers

Size
~~~~

The block was estimated at about 36,000 logic cells before the RTL was written.
Flat synthesis of the RTL with the A/322 tables and the lookup stage (``make synth``, ``PARITY_SLICE`` 16) gives 42,593 logic cells, 3,320 buffers and ties, and the eight macros, so the planned size is 42,593 logic cells.
With the stand-in tables and no lookup stage the count was 42,663.
Logic cells are counted as sign-off counts them, with inverters and without buffers, ties and macros.

The unit counts below come from the same synthesis script with the hierarchy kept.
They add up to 41,646, which is 947 cells (2.2%) below the flat count.
ABC maps each unit on its own in that run and across unit boundaries in the flat one, and we have not traced the difference further.
A unit with two instances is counted for both, ``cti`` includes its two FIFO wrappers, and ``csr`` includes its clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Count
   * - ``pkt_in``
     - 600
     - 179
   * - ``outer_enc`` (2)
     - 4,000
     - 5,424
   * - ``ldpc_enc`` (2)
     - 13,000
     - 9,246
   * - ``fec_tables`` with both ROMs
     - 5,000
     - 5,284
   * - ``bit_reader`` (2)
     - 4,000
     - 7,952
   * - ``nuc_map`` (2)
     - 1,200
     - 972
   * - ``superpos``
     - 3,000
     - 4,138
   * - ``cti``
     - 3,000
     - 5,264
   * - ``cell_out``
     - 300
     - 309
   * - ``cap_pipe``
     - 600
     - 258
   * - ``csr``
     - 1,500
     - 838
   * - ``bicm_chain`` (2), own logic
     - 
     - 1,022
   * - ``bicm_chain`` (2), buffer and point table wrappers
     - 
     - 740
   * - ``reset_sync`` (6) and top level
     - 
     - 20
   * - Total
     - 36,200
     - 41,646

The units over their estimates are these:

- ``bit_reader`` holds a current and a prefetched buffer word for each of its 12 bit streams, with their addresses, which makes 1,389 flip-flops a reader before the stream multiplexers.
- ``cti`` keeps the row-0 store of 16 cells in flip-flops, 32 slot records, four prefetched words behind each FIFO read port and the beat and burst queues, 1,701 flip-flops in all.
- ``outer_enc`` updates the 168-bit BCH remainder 32 bits a cycle, which takes about 1,200 XOR cells in each encoder.
- ``superpos`` multiplies by ``ALPHA`` and by ``BETA`` in pipelined stages, each from four partial products of 4-bit slices.
- ``fec_tables`` holds the standard's tables in its two ROMs (5,167 cells) with the lookup stage registers, 284 cells over its estimate.
- The chains' own logic (buffer states, tags and the point table port) and the registered inputs and read data of their six macro wrappers had no estimate.

``ldpc_enc`` is 3,754 cells under its estimate, and ``csr``, ``pkt_in``, ``cap_pipe`` and ``nuc_map`` are 1,653 under together.
Nothing was added to the design or cut from its function to bring the count nearer either figure.

Unit connections
~~~~~~~~~~~~~~~~

Streams between units are valid and ready pairs, and a transfer happens in a cycle where both are 1.
Settings are the committed ``layer_cfg_t`` of ``bicm_pkg`` (``rate``, ``outer``, ``mod``, ``bank``).

``pkt_in`` to each chain: ``*_in_valid``, ``*_in_ready``, ``*_in_data[31:0]``, ``*_in_last``, and ``*_in_cfg``, the settings committed for the word's layer when ``pkt_`` accepted the word. The chain tags a buffer and counts the packet's words by the ``*_in_cfg`` of the packet's first word, which may have waited in ``pkt_in`` for a free buffer.
Each chain returns ``buf_full`` (no free buffer) and ``rd_starved`` (it holds no codeword that can be completed without further words from ``pkt_``, and its mapper has no cell to give), from which ``pkt_in`` raises ``order_event`` for one cycle at the start of each wait that breaks the order rule.

Each chain to ``superpos``: ``cell_valid``, ``cell_ready``, ``cell_i[15:0]``, ``cell_q[15:0]``.
``superpos`` to ``cti``: ``sp_valid``, ``sp_ready``, ``sp_data[31:0]``; ``cti`` to ``cell_out``: ``ti_valid``, ``ti_ready``, ``ti_data[31:0]``.

Inside a chain, ``bit_reader`` gets a codeword with ``rd_start`` (a one-cycle pulse with the buffer's tag) and returns ``rd_done`` once it has fetched the last word, which frees the buffer.
It reads port 1 of that buffer with ``rd_mem_en`` and ``rd_mem_addr[8:0]``, and ``rd_mem_data[31:0]`` is valid exactly three cycles after the request.
It gives each cell's bits to ``nuc_map`` as ``bits_valid``, ``bits_ready``, ``bits[11:0]`` (``y[0]`` in bit 0), with ``bits_mod[2:0]`` and ``bits_bank``.
``nuc_map`` reads port 1 of the point table the same way (``pt_rd_en``, ``pt_rd_addr[7:0]``, ``pt_rd_data[31:0]`` three cycles later).

Each chain's point table port 0 serves ``csr`` through ``pt_req`` (one cycle), ``pt_we``, ``pt_addr[7:0]``, ``pt_wdata[31:0]``, answered by ``pt_ack`` (one cycle) with ``pt_rdata[31:0]``.
The chain gives ``bank_in_use`` and ``bank_locked[1:0]``, and ``csr`` refuses a write into a locked bank before it reaches the chain.

``fec_tables`` serves the two chains on alternate cycles.
For each chain it has an address table port and a group order port:

- ``ldpc_req``, ``ldpc_rate[3:0]``, ``ldpc_index[8:0]`` in, ``ldpc_gnt`` out: the request is taken in a cycle where ``ldpc_req`` and ``ldpc_gnt`` are both 1.
  Exactly three cycles later ``ldpc_valid`` is 1 with ``ldpc_addr[13:0]``, ``ldpc_row_last`` and ``ldpc_table_last``.
  The entries of a rate are numbered from 0, row by row, Type A part-1 rows after the information rows.
  ``ldpc_row_last`` marks the last entry of a row and ``ldpc_table_last`` the last entry of the table.
- ``gw_req``, ``gw_rate[3:0]``, ``gw_mod[2:0]``, ``gw_index[5:0]`` in, ``gw_gnt`` out, and three cycles after the request is taken ``gw_valid`` with ``gw_group[5:0]``, which is ``pi[gw_index]``.

A taken request is registered, and each ROM then reads one entry for every rate and registers the twelve of them with the rate.
The rate select runs in the next cycle, into the result register.
We split the lookups there because the single-cycle group order lookup missed setup by 2.573 ns at ss_100C_1v60 in the release-3 layout, with about 12.9 ns of logic in 20 levels, and the address table lookup missed by 0.933 ns.
The stage registers add 265 flops to the synthesised netlist.
The extra cycle costs no throughput.
A reader stream looks up its next group as soon as its current group starts to be fetched, and the 12 reads of a group take longer than the lookup, so the next group is known before it is needed.
``ldpc_enc`` counts its requests in flight against the room in its table FIFO, which holds for any latency.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (read-write)
     - Port 1 (read)
   * - ``u_core.u_buf0``, ``u_core.u_buf1``, ``u_enh.u_buf0``, ``u_enh.u_buf1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - fill and parity write
     - parity read, then read-back
   * - ``u_core.u_points``, ``u_enh.u_points``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - register load and read
     - mapper
   * - ``u_cti.u_fifo_wr``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - cells from ``superpos``
     - cells to DDR writes
   * - ``u_cti.u_fifo_rd``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - cells from DDR reads
     - cells to ``cell_out``

A macro registers its inputs on the rising edge and gives read data after the falling edge, so the read data has half a cycle.
The wrapper registers the request on its way in and the data on its way out, and read data is valid three cycles after the request.
Codeword bit ``n`` is stored in word ``n / 32``, bit ``31 - n mod 32``, so a packet word goes to the buffer as it is and every 360-bit group starts on a byte.

Verification
------------

The reference model ``model/bicm_model.py`` computes the function above bit for bit, with DDR as a plain memory.
Its generator ``model/gen_cases.py`` writes the bench's inputs and expected cells into ``tests/cases/``, one folder a case.
The self-checking testbench ``tb/yamdrok_bicm_tb.sv`` is written from this plan and the interface note, drives the ports only, and compares every output cell with the expected ones.

Case files
~~~~~~~~~~

Every file is read with ``$readmemh``, one value a line.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``meta.hex``
     - 0 ``CORE_CFG``, 1 ``ENH_CFG``, 2 ``LDM_CFG``, 3 ``CTI_CFG``, 4 ``DDR_BASE``, 5 number of lines in ``packets.hex``, 6 number of segments ``S``, then ``S`` lines with the expected cells of each segment
   * - ``points.hex``
     - 512 table words, the core table's 256 then the enhanced table's 256
   * - ``packets.hex``
     - one record a line, 9 hex digits: a kind digit, then 32 bits of data
   * - ``cells.hex``
     - the expected ``cell_tdata`` values, segment after segment

Record kinds in ``packets.hex``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Meaning
   * - 0 to 3
     - a packet word, with ``pkt_tdest`` in bit 1 of the kind and ``pkt_tlast`` in bit 0
   * - 8
     - write the data to ``CORE_CFG`` and ``COMMIT`` before the next word is offered
   * - 9
     - write the data to ``ENH_CFG`` and ``COMMIT`` before the next word is offered
   * - A
     - write the data to ``LDM_CFG`` and ``COMMIT`` before the next word is offered
   * - F
     - end of a segment: the run's reset action comes here, and the next segment starts from a restarted core domain, after ``RESTART`` where the reset was ``rst_n`` alone

A segment's expected cells are every cell that the block gives for that segment's packets: the superposed cells of both layers, paired, through the interleaver.
Their number is the smaller of the two layers' cell totals.
The block gives every cell that it has taken without further input, so the DDR master writes out a part-filled burst once cells stop coming.
Every segment ends with an F record, the last one too.
Each segment starts from the settings of ``meta.hex``, written and committed while ``rst_n`` is low, so they apply as the core domain leaves reset.
The point tables are loaded after ``rst_n`` is released, since point accesses during the reset get SLVERR, and keep their contents across segments.
The bench writes a kind A record only once it has received ``P`` cells, where ``P`` is the smaller of the layers' cell totals over the packets sent so far, so the new ``ALPHA`` and ``BETA`` apply from pair ``P``.
``ctrl_reset`` has no records, because ``ctrl_rst_n`` returns the staged settings to their defaults.
Its second segment runs on the settings committed at start-up, which equal those of ``meta.hex``, and nothing is written during its ``rst_n``.
The payload bits past ``Kpayload`` in a packet's last word are random, and the block ignores them.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Case and settings
     - What it checks
   * - ``workload``
     - core QPSK at 13/15 with BCH, enhanced 4096NUC with BCH at the rate whose encoding takes the most cycles in the throughput table (13/15 with the present tables), 16 rows, sink always ready
     - every cell, and ``FIGURE cycles_per_cell`` over the steady window (enhanced codewords 2 to the end), goal 9.0 or fewer
   * - ``modulations``
     - core 16NUC at 4/15 (Type A) with CRC-32, enhanced 256NUC at 7/15 with BCH, then a segment whose first enhanced codeword uses bank 1 and the next two bank 0, then a segment that sweeps every rate and modulation pair from 16NUC up that no other run uses
     - every cell, every group order in the ROM but the QPSK ones, and the lock on the bank of the codeword before the one being read (below)
   * - ``type_a``
     - core 64NUC at 2/15 with CRC-32, enhanced 1024NUC at 5/15 with CRC-32, 64 rows
     - every cell, the other Type A rates and the row of ``M1 = 720``
   * - ``setting_change``
     - both layers change rate and modulation while cells flow, then ``ALPHA`` and ``BETA``
     - settings apply from the next codeword only
   * - ``stalls``
     - random gaps on ``pkt_tvalid``, random ``cell_tready``, random DDR ready and latency
     - every cell under back-pressure on every port
   * - ``sink_stall``
     - 64 rows, ``cell_tready`` low for 12,000 cycles while cells flow
     - no cell lost or overtaken when both FIFOs fill
   * - ``core_reset``
     - two segments, ``rst_n`` alone in mid-traffic with a write burst half sent, reads outstanding and a packet half sent. The source goes on with its sequence after the reset until ``RESTART``, which is written inside a packet
     - the DDR drain, ``cell_tvalid`` held through the reset, a packet word and a point table access in the first cycle after, ``INPUT_HALTED``, discarded words, the restart at the packet boundary, zero cells of the first lap over old DDR contents
   * - ``ctrl_reset``
     - settings other than the defaults committed, ``ctrl_rst_n`` alone in mid-traffic, then ``rst_n`` alone
     - the cell stream equals the undisturbed one, a register access in the first cycle after, and after ``rst_n`` the stream restarts with the committed settings, not the defaults. A source that waits at a packet boundary and resumes one edge after the ``RESTART`` response
   * - ``point_load``
     - 1,024 rows, bank switch by commit while cells flow, loads into the bank in use, the pending bank and the free bank, loads after each reset alone, and a commit back to the mapper's bank while the next codeword waits with the other bank
     - SLVERR for a bank in use, a pending bank and the bank of a waiting codeword, no pending switch and OKAY loads once a layer has drained, a point read in flight as ``rst_n`` asserts, every cell. A point write sent 1 to 24 ``clk`` edges before ``rst_n`` falls: OKAY only if it was written, SLVERR only if not
   * - ``order``
     - packets at both edges of the order window, each layer first at start-up, then an order that breaks the rule
     - every cell before the break, then ``ORDER_ERR`` and ``ORDER_COUNT``, recovery by ``rst_n``, and a packet with ``pkt_tlast`` on its first word for ``LEN_ERR``. The stuck word stays on offer until the core domain is in reset, and the source offers it again once the halt has begun. The word that ends the packet under way is taken one edge before the ``RESTART`` response edge and the next segment's first word one edge after it, which must start a packet, with ``INPUT_HALTED`` at 0 eight cycles after the response
   * - ``ddr_latency``
     - 10 rows, DDR read latency of 80 cycles and slow write responses
     - every cell, outstanding reads and the ordering rules
   * - ``first_word``
     - core 4096NUC and enhanced QPSK, packets core 0, core 1, enhanced 0, core 2, with a new ``RATE`` and then a new ``BANK`` committed right after core packet 2's first word is taken, while it waits for a free buffer
     - every cell, packet 2 on the old settings and packet 3 on the new, no ``LEN_ERR``

Every run drives the capture bus with random words and asserts its two-cycle latency on every cycle, through resets.
The bench also checks its own sources: ``pkt_tvalid``, ``csr_awvalid``, ``csr_wvalid``, ``csr_arvalid`` and ``ddr_rvalid`` stay asserted with their payload until the handshake.
Only the packet source may let go once the core domain is in reset, and the register master once ``ctrl_rst_n`` is low.

The fourth reason for a locked bank, the codeword before the one being read, is tested in the second segment of ``modulations``.
The interleaver FIFOs hold over 500 cells even with a single row, so a sink that is held for a short time does not stop the mapper.
The sink is therefore held about 1,000 cells before the end of the enhanced codeword of bank 1, for 9 cycles per cell of the codeword, and the third enhanced packet must still be blocked at its start.
A chain that could still map would have freed the buffer in that time, so the mapper is then stopped by the full FIFOs, and each cell that the sink lets through moves it by one cell.
The sink lets single cells through until the layer takes another word of the third packet, and is then held until eight words of it are taken.
The first codeword's buffer is now free while the reader still holds the cells of its last word, and no cell of the next codeword can reach the mapper.
A write into bank 1 must then get SLVERR and leave the word unchanged, and ``STATUS`` must show bank 1 in use and no pending switch.
Once cells of the next codeword are out, ``STATUS`` shows bank 0 and a write into bank 1 gets OKAY.
The DDR model starts with non-zero contents in every run, so a zero cell of the first lap that were read from DDR would fail the cell check.
Every run has a watchdog, and the runs take under 40 s together.

Besides the sign-off command, the project's own scripts check what it does not:

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``tests/reset_tree.sh``
     - every asynchronous clear or set in the RTL comes from a synchronously asserting reset synchroniser (DR-17)
   * - ``tests/reset_sim.sh``
     - in Icarus with four-state values, no control output is unknown after each reset, and the capture bus keeps its latency
   * - ``tests/scan_shift.sh``
     - a pattern flushed through all eight chains of the final netlist
   * - ``tests/clock_report.sh``
     - insertion delay and skew of both clocks on the final database, one corner a session, with the ``clk`` spread split by band, failing above the ``clk`` skew budget at ss
   * - ``flow/check_floorplan.tcl``
     - utilization, macro rows, orientation and keep-outs, the channel, the reserve, the capture-bus registers, pin edges, layers and scan flops
   * - ``tests/proofs/run.sh``
     - ``make proofs``: the equivalence proofs below; ``make proofs-negative``: the same proofs on changes that do differ, each of which must fail

Known gaps of the bench:

- The QPSK group orders of rates 3/15 to 12/15 are not run, because a QPSK codeword takes 72,900 cycles.
- ``ORDER_COUNT`` is never driven to saturation.

Proofs
~~~~~~

``make proofs`` proves with SymbiYosys (``smtbmc`` with Yices) what the bench cannot show of the mutants that the sign-off's mutant check leaves, and fails if a proof fails or stays undecided.
Each changed copy is made by ``sed`` under ``build/proofs`` and checked to differ from its original in one line.
The whole run takes about a minute.

11/15 address table (mutant 16 of the base, 17 of the framing revision, whose encoder, table unit and ROM are the base's).
Yosys reads the 11/15 case as a 256-word ROM on the index's low eight bits, with a select on bit 8 that gives zeros, and the change sets bit 7 of those zeros, so it shows only for an index of 256 or more.
``tests/proofs/ldpc_rom_equiv.sv`` proves by induction that the ROM with that change, and also with the whole default arm of the case changed, gives the original's outputs for every rate and index as long as an 11/15 index is at most 161, the table's last entry.
That range is held by ``tests/proofs/ldpc_index_bound.sv``: one ``ldpc_enc`` on either side of ``fec_tables`` with its ROM, every other input free, ``enc_start`` also while the encoder is busy.
A 12-step induction proves that the encoder's 11/15 requests that the table unit takes, and the index register in front of the ROM while its rate register holds 11/15, never pass 161.
The index stops there because, once it has made more than eight requests, the encoder's four table slots are all taken but for at most two cycles after a division starts, divisions start ten cycles apart, and the answer to entry 161 with its ``table_last`` bit, which ends the fetch, is back three cycles after the request; these steps are proven with the bound as helper assertions.
Each side's run assumes the bound for the other side's taken requests, which the other run proves; the encoder's own bound holds without it.
With bit 7 of entry 161 inverted the ROM proof fails (address ``0xdc9`` against ``0xd49``), and with entry 161's ``table_last`` bit cleared the bound is not proven.

Spare-byte table of the framing revision (mutant 9).
``tests/proofs/framer_equiv.sv`` runs two framers on the same inputs from reset, their registers without reset from the same power-up values, and proves by induction that every output and every register stays the same.
With bit 1 of ``Kpayload - 168`` stuck at 1 it holds, since that value is a multiple of 8 and the framer divides it by 8; with bit 3 stuck at 1 it fails (7/15 with BCH: ``B`` of 925 against 924).
The mutant is another change: Yosys makes the 12/15 entry of the table that ``spare`` reads a two-bit select on the outer code, and its bit 1 stuck at 1 sets bit 6 of ``Kpayload / 8`` for BCH, 1663 against 1599, which the division keeps.
Its proof fails: on a layer at 12/15 with BCH, every padding request of 1,661 bytes or fewer gives another header (with ``D`` of 1,000, 659 padding bytes against 595), so the mutant stays in ``signoff/pending``.

Floorplan
---------

The outline is a rectangle near 1.6:1, long side east-west.
Utilization is counted as OpenROAD counts it, standard cells, taps and macros over the core area.
The eight macros cover 2.09 mm2 (six of 683.1 um by 416.54 um and two of 479.78 um by 397.5 um).
The RTL was frozen at commit ``9435c31``, and the outline was fixed then from the placed base netlist; the floorplan scripts use it from then on.
A later RTL change needs a reason from a report, the review table or a failing test.
Two such changes followed, and the RTL was frozen again at commit ``8e9e707``: the standard's address tables and group-wise orders in place of stand-ins, and a stage register in both table lookups, whose reason is release-3's sign-off timing report (``runs/release-3.rst``).
The outline stays as it was fixed, and the new netlist fills 43% of it after placement.
That netlist, placed with taps, its repair buffers and the macros, covers 2,734,072 um2.
At 42% this asks for 6,509,700 um2 of core, which at 1.6:1 is 3,227 um by 2,017 um.
On the placement grid (0.46 um sites, 2.72 um rows) the core is 3,225.06 um by 2,015.52 um (6,500,132 um2, 1.60:1), where the same netlist fills 42.06%.
With a 10 um margin the die is 3,245.30 um by 2,037.28 um, or 6,611,694 um2.

The macros stand in two rows, with data flowing west to east within a row and toward the middle between the rows.

- The south row holds, from the west, ``u_core.u_buf0``, ``u_core.u_buf1``, ``u_core.u_points`` and ``u_enh.u_points``, all R0, so port 0 faces the south band with the core encoder and ``csr`` and port 1 faces the middle.
  It is 2,566 um long and ends 60 um from the east edge, which leaves a west band of 599 um for ``pkt_in`` and both outer encoders.
- The north row holds ``u_enh.u_buf0`` and ``u_enh.u_buf1`` (MX, port 0 toward the enhanced encoder in the north band), ``u_cti.u_fifo_wr`` (R0) and ``u_cti.u_fifo_rd`` (MX).
  It is 2,972 um long and centred, 126 um from each edge.
- The south and north bands are 340 um high.
  The middle band between the rows is 501 um high and holds both readers and mappers, with ``superpos`` and ``cell_out`` at its east end.
- A channel 150 um high runs the full width through the middle band for the capture bus, on met3 under the met4 straps.
  It has no standard-cell rows except repeater islands, 60 um wide at each end for the pin buffers and three of 40 um between, because the rails' vias under each strap would block half of its met3 tracks.
- A reserve of 320 um by 312.5 um (0.1 mm2) at the south-west corner is kept free of cells by a soft blockage for the framing revision's logic.

Every macro top sits 0.8 um above a multiple of 6.9 um, the grid that routed in the kit.
Macros stand 60 um apart, and at least 60 um from the core edge on their west and east sides, where their address and select pins are.
A chain's two buffers stand 120 um apart, because its encoder reads port 1 of both on one edge and writes port 0 on the other, and that traffic passes between them.
During global placement the gaps between macros, and 20 um of the bands past each row, are held to 25% density, so the wrappers' request registers still sit beside the side pins while most tracks stay free for the wires that pass.
The channel's inner islands are left to the bus repeaters in global placement for the same reason.
Placement is timing- and routability-driven at a target density of 0.25, which spreads the logic into the north and south bands.
The readers' multiplexers above the south row are the densest wiring of the block, and at 0.35 without the routability pass they packed so tightly that the detailed route stalled there on met1 shorts.
Global routing keeps back 45% of met1 and 35% of met2 for pin access, and 10% of met3 to met5.
Rows shorter than 14 um beside a macro are removed, since they would get no tap.
Pins are spread over the part of each edge that faces their logic: ``pkt_`` and ``cap_in_`` west, ``cell_`` and ``cap_out_`` east, ``ddr_`` north over the FIFOs, and ``csr_``, clocks, resets and scan south.

Clock tree
----------

Both clock pins are on the south edge, and a large buffer at each pin drives the wire into the die.
The macro rows cut the die into three bands of logic, so ``clk`` has one head buffer for each band, at the centre of that band's registers, and the tree builder builds one tree below each head.
No branch of a band tree crosses a macro row, and a register in a gap between macros joins the band nearer its height.
Leaves hold up to 24 sinks within 60 um and the trees use ``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_4`` on met3 to met5.
The SRAM clock pins are taken off before the tree and join the nearest leaf of the band trees afterwards, as does any register that the builder left on a branch above the leaves, so that both see the registers' latency.
``ctrl_clk`` has a tree of its own for the 198 registers of ``csr``.
Every load of a root buffer more than 600 um from it (Manhattan) is driven by a ``clkbuf_16`` trunk repeater of its own, halfway along and clear of the macros by 10 um. Without these, release-9's framing revision read 1.67 ns of slew at ss at the north head's input, 1.75 mm from the root buffer, against the 1.5 ns limit, and release-13's base read 1.638 ns there.

The trees are balanced on the placement estimate with ``clkbuf_4`` delay buffers at the head of an early branch: each band against the latest band, each clock gate's output and each leaf more than 0.1 ns early against the mean of its clock, and the ``ctrl_clk`` root against the mean of ``clk``.
A single tree across the whole die, built over the macros and legalised afterwards, zig-zagged through both rows (a branch went from the north row down to the middle band and back up, some 900 um), and spread its arrivals over 1.245 ns at ss on release-3's extracted routes.

The skew budget for ``clk`` is 0.5 ns at ss on the extracted routes, across all registers.

- Sign-off allows the registers on port paths 500 ps from the mean arrival, so a skew under 0.5 ns keeps every port register inside that window however the port registers fall.
- Sign-off derates cells and nets by 5% early and late, so the divergent part of the tree, about 3 ns at ss, costs each path about 0.3 ns of margin on top of the skew. Shallower band trees reduce that part.
- Hold is repaired with buffers at ff, where the skew scales to about half of its ss value (0.571 ns against 1.245 ns in release-3), so the budget keeps hold repair to the paths between far-apart registers.
- The budget splits into 0.2 ns between bands and gated branches after balancing, 0.2 ns between the leaves of one band, and 0.1 ns for the difference between the estimate and the extracted routes.

``tests/clock_report.sh`` reports insertion delay and skew of both clocks on every final database, one corner a session, with each band's head, mean and spread, and fails when the ``clk`` skew at ss is over 0.5 ns.

On release-4's extracted routes the band trees give ``clk`` 3.996 to 4.587 ns at ss, a skew of 0.591 ns, against 1.245 ns in release-3, and 0.304 ns at ff.
The budget is missed by 0.09 ns.
Release-4's leaf balance put its ``clkbuf_4`` on the leaf net itself, where it drove up to 25 clock pins and broke the 150 ps clock slew limit at tt on 862 pins, so the delay buffer now goes ahead of the leaf buffer, which still drives the registers.

Power grid
----------

The grid has met1 rails (0.48 um), met4 straps running north-south and met5 straps running east-west, both 1.6 um wide at a pitch of about 27.2 um.
The met5 straps cross every SRAM and land on the met4 sides of its supply ring, and the SRAM supplies ``vccd1`` and ``vssd1`` join ``VPWR`` and ``VGND``.
Supply pins are on met5.
The block is fed where its met5 straps meet the chip's ring at the east and west edges, and the sign-off configuration names those points as ``power.sources``.

The limit is a static drop of 3% on each of ``VPWR`` and ``VGND``, 54 mV at the typical corner's 1.8 V, with 6 mW for each active macro.
Since the chip's own grid adds its drop to the block's, the 3% is the block's share, and the chip budget must hold its own drop to the rest.

Framing revision
----------------

In the framing revision each chain makes its own baseband packets.
ALP packets arrive on the ``pkt_`` pins, and two new units in each chain turn them into the baseband packets that the base revision takes from the studio.
A ``framer`` adds the header with its pointer and any padding, and a ``scrambler`` scrambles the whole packet.
From ``outer_enc`` on, the chains, their buffers and their timing are those of the base.
The revision keeps the base outline, macros and every pin, and is built as a late change on the base's final database.

Baseband packets
~~~~~~~~~~~~~~~~

A baseband packet is ``B = Kpayload / 8`` bytes, so one FEC frame's payload (ATSC A/322, Physical Layer Protocol, section 5.2 and Table 6.2).
``B`` is 249 bytes at 2/15 with BCH and 1,734 at 13/15 with BCH.
It is a header followed by a payload of ALP bytes, taken in the order in which they arrive and split between packets at any byte (A/322, section 5.2.1).
Padding, where there is any, is part of the header, ahead of the payload.
The packet is handed to ``outer_enc`` as the base's packet was, ``ceil(B / 4)`` words with bit 31 of the first word first.

The header is a base field, then an optional field and an extension field when the base field asks for them (A/322, section 5.2.2).

.. list-table:: Header fields, first byte first, most significant bit first
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``MODE``
     - 1
     - 0 for a one-byte base field, 1 for a two-byte base field
   * - ``POINTER`` (LSB)
     - 7
     - low bits of the pointer
   * - ``POINTER`` (MSB)
     - 6
     - high bits of the pointer, two-byte base field only
   * - ``OFI``
     - 2
     - two-byte base field only: 00 no optional field, 01 short extension, 10 long extension (11, mixed extension, is not used)
   * - ``EXT_TYPE``
     - 3
     - first optional byte: 111 for padding, the only type we send
   * - ``EXT_LEN`` (LSB)
     - 5
     - first optional byte: low bits of the extension length in bytes
   * - ``EXT_LEN`` (MSB)
     - 8
     - second optional byte, long extension only
   * - extension
     - ``8 x EXT_LEN``
     - padding bytes, all zero

The pointer is the offset in bytes from the start of the payload to the first ALP packet that starts in this baseband packet, and 8191 when none starts in it.
The only bytes ahead of that start are the rest of the ALP packet in progress, so the framer needs that packet's length before it makes the header (see Input rule).
Let ``r`` be the bytes left of the ALP packet in progress (0 at an ALP boundary) and ``D`` the ALP bytes that a padding request (below) sets for this packet, with ``D = B`` when there is no request.
The header is chosen in this order:

1. If ``r < 128`` and ``r < min(D, B - 1)``, the pointer is ``r``. With ``D`` of ``B - 1`` or more the base field is one byte (``MODE`` 0) and the packet carries ``B - 1`` ALP bytes. Otherwise it is ``MODE`` 1 with padding and carries ``D`` ALP bytes.
2. Otherwise the base field is two bytes (``MODE`` 1), the packet carries ``D2 = min(D, B - 2)`` ALP bytes, and the pointer is ``r`` when ``r < D2`` and 8191 otherwise.

So an ALP packet that fills a two-byte-header packet to its last byte (``r = B - 2``) gives pointer 8191, with or without a request for ``B - 1`` bytes.
With ``n = B - 2 - D2`` bytes beyond a two-byte base field, the header takes one of these forms:

.. list-table:: Header forms
   :header-rows: 1

   * - Case
     - Header
     - Header bytes
   * - rule 1 with ``D`` of ``B - 1`` or more
     - ``MODE`` 0
     - 1
   * - ``n = 0``
     - ``MODE`` 1, ``OFI`` 00
     - 2
   * - ``n`` from 1 to 32
     - ``MODE`` 1, ``OFI`` 01, ``EXT_TYPE`` 111, ``EXT_LEN = n - 1``
     - ``2 + n``
   * - ``n`` of 33 or more
     - ``MODE`` 1, ``OFI`` 10, ``EXT_TYPE`` 111, ``EXT_LEN = n - 2``
     - ``2 + n``

A padding-only packet (``D`` of 0) has pointer 8191, ``OFI`` 10 and ``EXT_LEN = B - 4``.
At 13/15 with BCH its first bytes are ``FF FE E2 36`` before scrambling.

The scrambler XORs every byte of the packet, header included, with a sequence from a 16-bit register with generator polynomial ``1 + x + x^3 + x^6 + x^7 + x^11 + x^12 + x^13 + x^16`` (A/322, section 5.2.3).
The register is loaded with ``0xF180`` at the start of every baseband packet and steps once a byte, and eight of its stages give the byte's scrambling bits, first bit to the most significant bit.
The sequence starts ``C0 6D 3F 99 38 6A 29 52``, so the padding-only packet above leaves the scrambler as ``3F 93 DD AF 38 6A 29 52``.
The model and the bench check the sequence against the first three bytes, which A/322 prints.

ALP packets on the input
~~~~~~~~~~~~~~~~~~~~~~~~

Every ALP packet starts in bit 31 of a word of its layer, and its bytes follow in order.
``pkt_tlast`` marks the word that holds its last byte, and the bytes past its end in that word are ignored.
The framer takes the packet's length from its header (ATSC A/330, Link-Layer Protocol, section 5, with the packet types of Table 5.2 and the header lengths of Table 5.3).
The length field counts the payload only, so the total is the header plus that count:

.. list-table:: ALP packet length in bytes
   :header-rows: 1

   * - Form
     - Header bytes
     - Payload bytes
   * - single packet, ``HM`` 0
     - 2
     - ``length`` (11 bits)
   * - single packet, ``HM`` 1
     - 3, plus 1 with ``SIF``, plus ``3 + extension_length_minus1`` with ``HEF``
     - ``length_MSB x 2048 + length`` (16 bits)
   * - segment (``PC`` 1, ``S/C`` 0)
     - 3, plus the same optional header
     - ``length``
   * - concatenation (``PC`` 1, ``S/C`` 1)
     - ``3 + ceil(1.5 x (count + 1))``, plus 1 with ``SIF``
     - ``length_MSB x 2048 + length`` (15 bits)
   * - signalling packet (type 100)
     - the above, plus the 5-byte signalling header (A/330, section 5.2.1)
     - as above
   * - type extension (type 110)
     - the above, plus the 2-byte extended type
     - as above
   * - MPEG-2 TS (type 111)
     - 1, plus 1 with ``AHF``
     - ``187 x N``, or ``187 + 184 x (N - 1)`` with ``HDM``, for ``N`` TS packets (``NUMTS`` 0 means 16)

The longest packet is about 65,800 bytes, so the byte count is 17 bits.
Every length is known by the sixth byte, so by the second word.
``STATUS.LEN_ERR`` is set by a ``pkt_tlast`` on any other word than the one holding the last byte, by a ``pkt_tlast`` on a word before the length is known, and by a word holding the last byte without ``pkt_tlast``.
That layer's codewords are then undefined until ``rst_n``, as in the base.

A source with too few ALP bytes for a baseband packet sends a padding request, because the header that declares the padding goes out ahead of the payload and the framer holds no payload back.
A request is one word of its layer in the place of an ALP packet start, with ``pkt_tlast`` 1.
It is consumed and never sent.

.. list-table:: Padding request word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - 101, a packet type that A/330 reserves
   * - 28:16
     - skip count ``s``
   * - 15:13
     - ignored
   * - 12:0
     - ``D``

A request applies to packet ``j0 + s`` of its layer.
Here ``j0`` is the first baseband packet after every packet that holds an ALP byte sent before the request or that an earlier request applies to.
This ties the request to byte positions in the layer's own stream, not to when a header is made.
For the source, ``s`` is the number of packets that it fills before the part-filled one.
A request is pending from when it is taken until its packet's header is made, and a second request of the same layer waits at the input meanwhile.
The bytes sent before the next request must therefore complete every packet ahead of the pending one, or the input stops.

``D`` of 0 gives a padding-only packet, which the framer makes without further input, so a request with ``s`` and ``D`` both 0 is also how a source keeps a layer going when it has no packet waiting.
A ``D`` of ``B - 1`` or more gives a full packet.
A source ends a burst in a part-filled baseband packet by sending the request before the last ALP packet that starts ahead of that packet's boundary.
At 2/15 with BCH, a last ALP packet of 300 bytes that starts packet ``k`` ends in packet ``k + 1``, so its request has ``s`` of 1 and ``D`` of 52.
For the 1,500-byte packet of the worked cases ending a burst in its seventh packet, ``s`` is 6.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Between
     - Function
     - State
     - Cells
   * - ``framer``
     - ``u_core.u_framer``, ``u_enh.u_framer``
     - ``pkt_in`` and ``scrambler``
     - ALP length, byte packing, header, pointer and padding, settings for the codeword's tag
     - ALP bytes left (17 bits), header bytes seen (3), byte in the baseband packet (11), ``B`` (11), pending request (``D`` 13, ``s`` 13 and a flag), up to 7 bytes being packed (56 and 3), input word count (15), settings (12)
     - 1,350 each
   * - ``scrambler``
     - ``u_core.u_scrambler``, ``u_enh.u_scrambler``
     - ``framer`` and ``outer_enc``
     - four register steps a cycle and 32 XORs, reloaded on the packet's first word
     - register (16), output word (33)
     - 120 each
   * - ``pkt_in``
     - ``u_pkt_in``
     - pins and both framers
     - routes every word by its own ``pkt_tdest``, keeps a packet boundary bit for each layer
     - as the base, and one more boundary bit
     - 60 more

The two revisions were estimated to differ by about 3,000 logic cells, 7% of the base's planned size of 42,593 logic cells (the synthesised count is under Build and sign-off).
The framer packs at most 4 bytes a cycle into a staging register of 7 bytes and gives one word a cycle once it holds 4, so it keeps up with one input word a cycle.
Header and padding bytes enter the same staging register ahead of any bytes left over from the packet before, and the input waits while they do.
Since no word for a packet is taken before its header is made (see Input rule), at most 3 left-over bytes sit there when the header starts, so 4 header bytes a cycle fit beside them.
The framer hands the settings that it latched for the packet to the chain, which keeps them as the buffer's tag, so the framer's ``B`` and the encoder's rate come from one commit.
``outer_enc``, ``ldpc_enc`` and everything after them are unchanged.

Input rule
~~~~~~~~~~

The input rule is the one of Framing revision input under Packet order (DR-15).
``pkt_tdest`` applies to its own word and may change between any two words, also inside an ALP packet.
Each framer keeps its layer's position in the ALP packet, in the baseband packet and in the scrambler, so the layers' words may interleave freely.
The order rule applies to each codeword's share of the ALP bytes.
A padding request counts in the share of the packet that it applies to, and may come earlier, but not before the share of the packet of the layer's previous request, because it waits while that one is pending.

The framer makes the header of packet ``j`` once all of these hold:

- packet ``j - 1`` is complete and a buffer is free,
- packet ``j`` has its first input: bytes left over from the word that completed ``j - 1``, a pending request for ``j``, or the layer's next word of ALP bytes while that word is offered,
- ``r`` is known.

An ALP packet that started 1 to 4 bytes before the boundary may not yet have shown its length, which can lie in byte 4 or 5.
The framer then reads the length from the layer's next word while that word is offered, before it takes it.
It takes no word for packet ``j`` before it has made that header.

The word at the head of the input waits when its framer has no free buffer for the header that the word needs, whether the word starts an ALP packet or lies inside one, and also when it is a request while another request waits for a buffer.
``ORDER_ERR`` and ``ORDER_COUNT`` count these waits as in the base.
The word also waits while its framer makes a header or padding, at most 439 cycles for a padding-only packet, and the order check does not count that wait.

The settings of a baseband packet are those committed when its header is made.
A commit meant to apply from packet ``j`` must therefore land after the header of ``j - 1`` and before that of ``j``:

- Without a request for ``j``, the source ends ``j - 1`` with no bytes left over and commits before it sends the layer's next word. Packet ``j - 1`` must hold an ALP byte, because no word shows when the header of a padding-only packet is made.
- With a request for ``j`` pending, the header of ``j`` follows as soon as ``j - 1`` is complete. The source commits before it sends the word that completes ``j - 1``, and after a word that starts in ``j - 1``, by which time ``j - 1`` has its header.

Resets
~~~~~~

The framing state is in the ``clk`` domain.
The base defines no per-layer or soft reset, and ``CTRL.RESTART`` ends the input halt without clearing anything.

.. list-table::
   :header-rows: 1

   * - State
     - ``rst_n`` alone
     - ``ctrl_rst_n`` alone
     - both
   * - framer (ALP position, baseband position, ``D``, packed bytes, settings)
     - cleared with the buffers, so the codewords in flight are lost
     - unchanged
     - cleared
   * - scrambler register
     - cleared, reloaded at the next packet
     - unchanged
     - cleared
   * - ``pkt_in`` boundary bits (one a layer)
     - kept, and they follow ``pkt_tlast`` of each layer through the reset and the halt
     - unchanged
     - set, so the first word of each layer starts an ALP packet
   * - ``INPUT_HALTED``
     - set
     - kept
     - cleared

After ``rst_n`` alone the input is halted as in the base, and ``pkt_in`` keeps a boundary bit for each layer that is 1 while that layer's last word taken had ``pkt_tlast`` 1.
The halt ends for both layers together, at the first point after ``RESTART`` at which both boundary bits are 1.
That is as the ``RESTART`` write response is sent if both bits are 1 then, and otherwise after the word that makes them both 1.
Until then every word of either layer is discarded, whole ALP packets included, and a discarded word never waits, so the input cannot block.
A request is an ALP packet start and is discarded in the same way.
``INPUT_HALTED`` then falls within 8 ``clk`` cycles, and the next word of each layer starts an ALP packet and that layer's baseband packet 0.
That first packet starts at an ALP boundary (``r`` = 0) and its header follows the usual rules.
Without a request it has pointer 0 and a one-byte header (``00``, ``C0`` after scrambling), and a first word that is a request with ``D`` of 0 gives a padding-only packet.

Ending the halt for one layer at a time would let that layer fill both buffers while the other still discards, and the first layer's next word would then hold the shared input for good.
A source that goes on with its sequence through ``RESTART`` is safe, but it cannot tell where framing restarted, so a segment is restarted as follows:

1. The gateway stops at an ALP boundary on both layers.
2. Software writes ``RESTART``, and the halt ends at once, since both boundary bits are 1.
3. The gateway resumes after the write response at baseband packet 0 of both layers and keeps the order rule from the first cell of both.

``ctrl_rst_n`` alone leaves both framers as they are, and a word offered in the first cycle after it is taken as usual.
The cell stream then equals the undisturbed one, as in the base.

Worked cases
~~~~~~~~~~~~

- A 1,500-byte core ALP packet at QPSK, 2/15, BCH (``B`` = 249) starts a baseband packet. That packet has pointer 0, a one-byte header and 248 of its bytes. The next five have pointer 8191, two-byte headers and 247 bytes each, and the seventh has pointer 17 and a one-byte header, with the next ALP packet from payload byte 17. The enhanced layer's words interleave with it by each codeword's share.
- An ALP packet ends on the last byte of a baseband packet. That packet's pointer was set when it started, and the next one starts at an ALP boundary with pointer 0 and a one-byte header.
- A burst at 2/15 with BCH ends with a 300-byte ALP packet that starts packet ``k``. The source sends a request with ``s`` of 1 and ``D`` of 52 ahead of it. Packet ``k`` has pointer 0, a one-byte header and 248 bytes of the ALP packet. Packet ``k + 1`` has pointer 8191 (``r`` = 52 is not below ``D``), ``OFI`` 10 and ``EXT_LEN`` 193, then the last 52 bytes.
- A layer has no packet waiting. The source sends a request with ``s`` and ``D`` both 0, and the framer makes a padding-only packet as soon as a buffer is free, without waiting for more input.
- ``rst_n`` falls alone with both layers inside ALP packets. The bytes already framed are lost with their codewords, and the input discards every word until, after ``RESTART``, both layers stand at an ALP boundary together. With the restart procedure that is at once, and the first word of each layer may come in the first cycle after the halt ends.
- ``ctrl_rst_n`` falls alone inside an ALP packet. Framing goes on, and the packet comes out whole.

Throughput
~~~~~~~~~~

The framer gives ``outer_enc`` one word a cycle, as the base's input did, so the encoder column of the throughput table holds for the framed path.
The framed path adds its input words beyond the packet's own, its pipeline and its header, and the other layer's interleaved words replace the other layer's fill.
The slowest case is the enhanced layer at 13/15 and 4096NUC, against a codeword of 12,150 cycles.
Its encoder takes 4,875 cycles at ``PARITY_SLICE`` 16 and 2,818 at slice 32 (the 13/15 row of the throughput table, ``E`` = 187).
Its packet is 1,734 bytes (434 words) with BCH and 1,751 bytes (438 words) with CRC-32.

- Long ALP packets cost about one input word more than the packet's own for every ALP packet that ends in it.
- The worst input is ALP packets of 2 bytes, one to a word. The packet's 1,733 ALP bytes then take 867 words with BCH (433 more than 434), and 1,750 take 875 words with CRC-32 (437 more than 438). The other layer's longest share is the same 875 words.
- The framer and scrambler add 4 cycles of pipeline and at most 1 cycle of header.

.. list-table:: Worst case of the framed path at 13/15, in cycles
   :header-rows: 1

   * - Enhanced outer code
     - Extra words
     - ``PARITY_SLICE`` 16
     - ``PARITY_SLICE`` 32
     - RTL count at 16
   * - BCH
     - 433
     - 4,875 + 433 + 875 + 5 = 6,188
     - 4,131
     - 5,989
   * - CRC-32
     - 437
     - 4,875 + 437 + 875 + 5 = 6,192
     - 4,135
     - 5,993

The worst case, 6,192 cycles, is 51% of 12,150 and within the budget of 9,720.
The RTL column uses the encoder's own count at 13/15 (4,676 cycles, in ``runs/``).
A padding-only packet needs no input and takes at most 439 cycles to fill (438 words and the header cycle, at 13/15 with CRC-32).

Floorplan
~~~~~~~~~

The new logic lands at the west edge, in the reserve of 320 um by 312.5 um (0.1 mm2) that the base keeps free at the south-west corner, 20 um from the core's west and south edges.
The ``pkt_`` pins start just north of it, and ``pkt_in`` and both outer encoders sit beside it in the west band, so the framers and scramblers lie on the path from the pins to the encoders.
About 3,000 cells at the base's mean cell area take about 0.045 mm2, which fills the reserve to about 45%, and raise the block's utilization from 42.06% to about 42.8%.
The outline, the rows, the macros and every pin stay as the base set them, and no new pin is needed.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The revision is built as a late change.
The base's RTL, scripts and bench stay as they are, so make rebuilds the base's database from them.

- ``eco/framing/`` holds the change as two patches, ``rtl.patch`` (the two new units, ``pkt_in``, ``bicm_chain``, ``csr`` and the top) and ``bench.patch`` (the model's framing and the bench's framing runs), and ``gen_cases.sh``, which writes the framing cases from the patched model.
- make copies the frozen base's sources to ``build/yamdrok_bicm-framing/src/``, applies both patches there in that order, and runs the case generator in the copy. A missing patch or a rejected hunk fails the build.
- The patched RTL is synthesised with the base's script. The layout starts from the base's database after pin placement (``3_1_io.odb``), which holds the outline, rows, macros, grid and pins, takes the framing netlist into it and lifts the reserve's blockage. The stages from pin placement on are the base's own scripts, and the pins stay fixed through them.
- The sign-off configuration is ``signoff/yamdrok_bicm-framing.toml``, with ``variant = "framing"`` and name ``yamdrok_bicm-framing``. It includes the same locked limits, carries the base's macro, mode, port and power settings, points ``design`` at ``designs/yamdrok_bicm_framing.json`` (the patched copy), and has its own goal on the logic cells.
- Its ``[frozen]`` table has ``start = "build/yamdrok_bicm-base/6_final.odb"`` and ``keep = ["pins", "pin_order", "outline"]``, with its reason. That check shows that the two revisions' outlines and pin placements match.
- ``make signoff`` builds the base through pin placement, then both layouts side by side, and runs the sign-off command and the own scripts on each revision.

We chose a second layout from the base's floorplan over a netlist ECO on the base's final database, because the framers change the input path of both chains and no tool computes the functional patch between the two netlists.

The framing netlist has 46,231 logic cells, 3,638 (8.5%) more than the base's 42,593, against the estimate of about 3,000 above.
Each framer synthesises to about 1,800 cells against the 1,350 planned, since the header is decided in one cycle and formed from registers in the next, ``B`` and its offsets are tables over the twelve rates, and the bytes pass through an 8-slot ring.
That count is the revision's logic-cell goal.

``csr`` returns ``0x5942_4946`` from ``ID`` in the framing revision, so software can tell the revisions apart.
No other register is added or changed in layout.

.. list-table:: Registers that change in the framing revision
   :header-rows: 1

   * - Register
     - Change
   * - ``ID``
     - ``0x5942_4946``
   * - ``STATUS.LEN_ERR``
     - set by a ``pkt_tlast`` that does not mark the last word of an ALP packet of its layer, or by that last word without ``pkt_tlast``
   * - ``STATUS.INPUT_HALTED``
     - falls at the first point after ``RESTART`` at which both layers stand at an ALP boundary

The framing bench keeps the base's runs and case files, with ALP input that the model writes for every case, and adds one run, ``span``, for 12 in all.
Besides the base's cases, the runs carry these:

.. list-table:: Framing cases of the bench runs
   :header-rows: 1

   * - Run
     - Framing cases
     - Checks
   * - ``span``
     - the 1,500-byte core packet of the worked cases across seven codewords, interleaved with 4096NUC enhanced codewords. Bursts that end after a packet ending on a baseband packet's last byte, after a padding-only packet and right after the restart, each with an ALP packet that spans into the part-filled packet, the 1,500-byte packet among them. Each burst once with a free buffer and once with both buffers full (``cell_tready`` held low). Two requests with ``D`` of 0 back to back
     - every cell and no stall (DR-15, DR-24)
   * - ``modulations``, ``type_a``
     - every padding form, a packet ending on a baseband packet's last byte, pointers on both sides of 128, ``r = B - 2`` without a request and with ``D = B - 1``. ALP packets with ``HEF``, with and without ``SIF``, starting 1, 2 and 3 bytes before a baseband packet's end, with ``r`` below 128, at 128 or above, and beyond the next packet
     - every cell, pointer 8191 at ``r = B - 2`` (DR-23, DR-25)
   * - ``workload``
     - both layers at 4096NUC and 13/15 with CRC-32, 2-byte ALP packets on both, each codeword's share sent whole, in the order of first cells, core first on a tie
     - every cell, ``FIGURE cycles_per_cell`` of 9.0 or fewer (DR-30)
   * - ``core_reset``
     - ``rst_n`` alone with both layers inside ALP packets. The source goes on with its old sequence through ``RESTART``, written while the input is idle, once with the enhanced layer reaching its boundary first and once with the core first, then starts the next segment by the restart procedure. The first word of one layer after the halt is a request with ``D`` of 0
     - no word waits during the halt, ``INPUT_HALTED`` falls at the word the model gives, every cell of the next segment (DR-22, DR-26)
   * - ``ctrl_reset``
     - ``ctrl_rst_n`` alone with both layers inside ALP packets. A source at an ALP boundary on both layers that resumes one edge after the ``RESTART`` response
     - the cell stream equals the undisturbed one, and the word after the response starts an ALP packet
   * - ``setting_change``
     - a commit for packet ``j`` while a request for ``j`` is pending
     - every cell, the new settings from packet ``j`` (DR-28)
   * - ``order``
     - the order rule broken inside the 1,500-byte packet. An ALP packet whose last word has ``pkt_tlast`` 0. The word that leaves both layers at an ALP boundary taken one edge before the ``RESTART`` response edge, and the next word one edge after it. A segment in which the core's words wait while the enhanced layer (13/15, 16NUC) makes a padding-only packet
     - ``ORDER_ERR`` with ``ORDER_COUNT`` of 1 (DR-27), ``LEN_ERR`` (DR-29), the word after the response starting an ALP packet, no ``ORDER_ERR`` or count behind the padding-only packet

Open points
~~~~~~~~~~~

- The 5-byte signalling header, the 2-byte extended type and the TS length rule were read from public reproductions of A/330 and must be checked against the standard before the RTL is written. The length rule of every other form comes from its Tables 5.2 and 5.3.
- The scrambler's stages were taken from a public implementation whose sequence gives the first three bytes that A/322 prints. The model is checked against those three bytes only.
- The padding request uses a packet type that A/330 reserves. The customer's gateway team must agree to send it, and a later A/330 that assigns type 101 would need another code.
- A source that pauses inside a baseband packet without a request pauses that layer, and the output once the other layer's held codewords are read. Closing a part-filled packet without a request would need the payload held back until its header is known, which the buffers cannot do without a second pass of about 440 cycles.
