diff --git a/rtl/bicm_chain.sv b/rtl/bicm_chain.sv
index fc48943..6d8b628 100644
--- a/rtl/bicm_chain.sv
+++ b/rtl/bicm_chain.sv
@@ -9,12 +9,12 @@ module bicm_chain
   input  logic        cg_test,        // clock gate test enable
   input  layer_cfg_t  cfg,            // committed settings of the layer
 
-  // packets from pkt_in
+  // ALP words from pkt_in
   input  logic        in_valid,
   output logic        in_ready,
   input  logic [31:0] in_data,
   input  logic        in_last,
-  output logic        buf_full,
+  output logic        buf_wait,
   output logic        rd_starved,
   output logic        len_err,
 
@@ -78,9 +78,55 @@ module bicm_chain
   assign tag_0 = tag[0];
   assign tag_1 = tag[1];
 
+  // BASEBAND FRAMING
+  // The framer claims the buffers in the order that the chain fills them, so it makes a header
+  // only while the buffer of that packet is free.
+  logic        frame_valid;
+  logic        frame_ready;
+  logic [31:0] frame_data;
+  logic        frame_first;
+  layer_cfg_t  packet_cfg;          // settings of the packet being framed
+  logic [1:0]  buffer_free;
+  logic        packet_valid;
+  logic        packet_ready;
+  logic [31:0] packet_data;
+
+  assign buffer_free[0] = buffer_state[0] == FREE;
+  assign buffer_free[1] = buffer_state[1] == FREE;
+
+  framer u_framer (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .cfg         (cfg),
+    .in_valid    (in_valid),
+    .in_ready    (in_ready),
+    .in_data     (in_data),
+    .in_last     (in_last),
+    .buf_wait    (buf_wait),
+    .len_err     (len_err),
+    .buffer_free (buffer_free),
+    .out_valid   (frame_valid),
+    .out_ready   (frame_ready),
+    .out_data    (frame_data),
+    .out_first   (frame_first),
+    .packet_cfg  (packet_cfg)
+  );
+
+  scrambler u_scrambler (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .in_valid  (frame_valid),
+    .in_ready  (frame_ready),
+    .in_data   (frame_data),
+    .in_first  (frame_first),
+    .out_valid (packet_valid),
+    .out_ready (packet_ready),
+    .out_data  (packet_data)
+  );
+
   // PACKET FRAMING
-  // The settings are latched as the buffer's tag with the first word, and
-  // the word count of that rate frames the packet whatever in_last says.
+  // The framer's settings are latched as the buffer's tag with the first word, and the word count
+  // of that rate frames the packet.
   logic       live;              // low in reset and the cycle after
   logic       packet_active;
   logic [8:0] word_count;
@@ -90,21 +136,19 @@ module bicm_chain
   logic       final_word;
   layer_cfg_t fill_tag;
 
-  assign in_ready = live && (packet_active || buffer_state[fill_buffer] == FREE);
-  assign accept = in_valid && in_ready;
+  assign packet_ready = live && (packet_active || buffer_state[fill_buffer] == FREE);
+  assign accept = packet_valid && packet_ready;
   assign first_word = !packet_active;
   assign final_word = packet_active && (word_count == word_final);
-  assign fill_tag = packet_active ? tag[fill_buffer] : cfg;
+  assign fill_tag = packet_active ? tag[fill_buffer] : packet_cfg;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       live <= 1'b0;
       packet_active <= 1'b0;
       word_count <= '0;
-      len_err <= 1'b0;
     end else begin
       live <= 1'b1;
-      len_err <= accept && (in_last != final_word);
       if (accept) begin
         word_count <= first_word ? 9'd1 : word_count + 9'd1;
         packet_active <= !final_word;
@@ -114,14 +158,14 @@ module bicm_chain
 
   always_ff @(posedge clk) begin
     if (accept && first_word) begin
-      word_final <= packet_words(cfg.rate, cfg.outer) - 9'd1;
+      word_final <= packet_words(packet_cfg.rate, packet_cfg.outer) - 9'd1;
     end
   end
 
   always_ff @(posedge clk) begin
     for (int b = 0; b < 2; b++) begin
       if (accept && first_word && fill_buffer == 1'(b)) begin
-        tag[b] <= cfg;
+        tag[b] <= packet_cfg;
       end
     end
   end
@@ -140,7 +184,7 @@ module bicm_chain
     .in_valid  (accept),
     .in_first  (first_word),
     .in_last   (final_word),
-    .in_data   (in_data),
+    .in_data   (packet_data),
     .par_valid (par_valid),
     .par_addr  (par_addr),
     .par_data  (par_data),
@@ -175,7 +219,7 @@ module bicm_chain
     .cg_test         (cg_test),
     .fill_valid      (accept),
     .fill_addr       (first_word ? 9'd0 : word_count),
-    .fill_data       (in_data),
+    .fill_data       (packet_data),
     .par_valid       (par_valid),
     .par_addr        (par_addr),
     .par_data        (par_data),
@@ -324,7 +368,6 @@ module bicm_chain
 
   assign coded[0] = buffer_state[0] != FREE && !(buffer_state[0] == FILLING && packet_active);
   assign coded[1] = buffer_state[1] != FREE && !(buffer_state[1] == FILLING && packet_active);
-  assign buf_full = buffer_state[0] != FREE && buffer_state[1] != FREE;
   assign rd_starved = !coded[0] && !coded[1] && !reader_busy && !mapper_busy;
 
   // CODEWORD BUFFERS
diff --git a/rtl/csr.sv b/rtl/csr.sv
index e91ee02..17ca185 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -64,7 +64,7 @@ module csr
   input  logic [31:0]       cell_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5942_4943;
+  localparam logic [31:0] ID_VALUE = 32'h5942_4946;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
diff --git a/rtl/framer.sv b/rtl/framer.sv
new file mode 100644
index 0000000..46498db
--- /dev/null
+++ b/rtl/framer.sv
@@ -0,0 +1,470 @@
+// Baseband packet framer of one layer: ALP bytes in, header, pointer and padding ahead of them.
+module framer
+  import bicm_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  layer_cfg_t  cfg,              // committed settings of the layer
+
+  // ALP words from pkt_in
+  input  logic        in_valid,
+  output logic        in_ready,
+  input  logic [31:0] in_data,
+  input  logic        in_last,
+  output logic        buf_wait,         // offered word waits for a free buffer
+  output logic        len_err,
+
+  // buffers of the chain
+  input  logic [1:0]  buffer_free,
+
+  // baseband packet words to the scrambler
+  output logic        out_valid,
+  input  logic        out_ready,
+  output logic [31:0] out_data,
+  output logic        out_first,
+  output layer_cfg_t  packet_cfg        // settings latched with the header, for the buffer's tag
+);
+
+  // STATE
+  logic [16:0] alp_left;          // bytes of the ALP packet in progress not yet taken
+  logic        length_open;       // its length still lacks the extension length byte
+  logic        length_byte5;      // that byte is byte 5 of the packet, else byte 4
+
+  logic        request_pending;
+  logic [13:0] request_skip;      // headers to pass before the request applies
+  logic [12:0] request_bytes;     // D
+  logic        request_due;       // the request applies to the next header
+
+  logic        forming;           // header decided, its form follows in this cycle
+  logic        form_request;      // a request applies to it
+  logic [16:0] form_remainder;    // its r
+  logic [10:0] header_left;       // padding bytes still to pack
+  logic        padding;           // header_left is not zero
+  logic [10:0] payload_left;      // ALP bytes still to pack into the packet
+  logic        next_buffer;       // buffer that the next header claims
+  logic        first_pending;     // next word out starts a packet
+
+  logic [63:0] ring;              // byte slots, slot 0 in bits 63:56
+  logic        read_half;         // slots 4 to 7 hold the next word out
+  logic [3:0]  stage_count;       // bytes in the ring
+  logic [23:0] carry_data;        // bytes of a word past the end of its packet
+  logic [1:0]  carry_count;
+
+  // ALP LENGTH
+  // Bytes of a packet after its first word, from that word (ATSC A/330, Link-Layer Protocol,
+  // section 5). With HEF the extension length byte lies in the second word, so it is added when
+  // that word is seen. The header bytes less the first word's 4 are a small signed term beside the
+  // payload length, which keeps the sum to one adder.
+  function automatic logic [11:0] ts_payload(input logic [3:0] count, input logic deleted);
+    logic [11:0] bytes;
+    bytes = '0;
+    for (int n = 1; n <= 16; n++) begin
+      if (count == 4'(n)) begin
+        bytes = deleted ? 12'(184 * n + 3) : 12'(187 * n);
+      end
+    end
+    return bytes;
+  endfunction
+
+  logic [2:0]  start_type;
+  logic [10:0] start_field;       // length field, 11 bits
+  logic [2:0]  start_extra;       // signalling header or extended type
+  logic        start_sid;
+  logic        start_extension;
+  logic [15:0] start_payload;
+  logic [5:0]  start_header;      // header bytes after the first word, two's complement
+  logic [16:0] start_rest;        // bytes after the first word, HEF extension aside
+  logic        start_short;       // whole packet in its first word
+  logic [2:0]  start_bytes;       // its bytes then
+
+  assign start_type = in_data[31:29];
+  assign start_field = in_data[26:16];
+
+  always_comb begin
+    case (start_type)
+      3'b100: start_extra = 3'd5;
+      3'b110: start_extra = 3'd2;
+      default: start_extra = 3'd0;
+    endcase
+  end
+
+  always_comb begin
+    start_sid = 1'b0;
+    start_extension = 1'b0;
+    if (start_type == 3'b111) begin
+      // MPEG-2 TS, NUMTS and AHF in the first byte, HDM in the second
+      start_payload = 16'(ts_payload(in_data[28:25], in_data[24] && in_data[23]));
+      start_header = 6'(in_data[24]) - 6'd3;
+    end else if (!in_data[28] && !in_data[27]) begin
+      // single packet, HM 0
+      start_payload = 16'(start_field);
+      start_header = 6'(start_extra) - 6'd2;
+    end else if (!in_data[28]) begin
+      // single packet, HM 1
+      start_sid = in_data[9];
+      start_extension = in_data[8];
+      start_payload = {in_data[15:11], start_field};
+      start_header = 6'(start_sid) + (start_extension ? 6'd3 : 6'd0) + 6'(start_extra) - 6'd1;
+    end else if (!in_data[27]) begin
+      // segment
+      start_sid = in_data[9];
+      start_extension = in_data[8];
+      start_payload = 16'(start_field);
+      start_header = 6'(start_sid) + (start_extension ? 6'd3 : 6'd0) + 6'(start_extra) - 6'd1;
+    end else begin
+      // concatenation, 12-bit component lengths for count + 1 packets
+      start_sid = in_data[8];
+      start_payload = {1'b0, in_data[15:12], start_field};
+      start_header = 6'((3 * (int'(in_data[11:9]) + 1) + 1) / 2) + 6'(start_sid) + 6'(start_extra) - 6'd1;
+    end
+  end
+
+  assign start_rest = 17'(start_payload) + {{11{start_header[5]}}, start_header};
+
+  // A packet that ends in its first word is told from its fields, so that the word's byte count
+  // does not wait for the length sum. Only HM 0 forms and short HM 1 or segment forms without
+  // HEF and without an added header fit.
+  always_comb begin
+    start_short = 1'b0;
+    start_bytes = 3'd4;
+    if (start_type != 3'b111 && !in_data[28] && !in_data[27]) begin
+      start_short = start_extra == 3'd2 ? start_field == '0 : start_extra == '0 && start_field <= 11'd2;
+      start_bytes = start_extra == 3'd2 ? 3'd4 : 3'd2 + {1'b0, start_field[1:0]};
+    end else if (start_type != 3'b111 && !(in_data[28] && in_data[27]) && start_extra == '0) begin
+      start_short = !in_data[8] && (in_data[28] || in_data[15:11] == '0) && start_field[10:1] == '0
+                 && !(start_field[0] && in_data[9]);
+      start_bytes = 3'd3 + {2'b00, start_field[0]} + {2'b00, in_data[9]};
+    end
+  end
+
+  // OFFERED WORD
+  // An ALP packet ends at its counted last byte or at pkt_tlast, whichever comes first, so a
+  // length error does not stop the layer.
+  logic        at_start;          // offered word starts an ALP packet or is a request
+  logic        word_request;
+  logic [7:0]  extension_length;  // extension_length_minus1
+  logic [16:0] alp_continue;      // bytes left from the offered word on, inside a packet
+  logic [16:0] alp_after;         // bytes left after the word
+  logic [3:0]  continue_low;
+  logic        continue_short;
+  logic        word_open;         // word starts a packet whose length is still open
+  logic        word_final;        // word holds the packet's last byte
+  logic [2:0]  word_bytes;
+
+  assign at_start = alp_left == '0;
+  assign word_request = at_start && start_type == 3'b101;
+  assign extension_length = length_byte5 ? in_data[23:16] : in_data[31:24];
+  assign alp_continue = length_open ? alp_left + 17'(extension_length) : alp_left;
+  assign word_open = at_start && start_extension;
+
+  assign continue_low = {1'b0, alp_left[2:0]} + (length_open ? {1'b0, extension_length[2:0]} : 4'd0);
+  assign continue_short = alp_left[16:3] == '0 && (!length_open || extension_length[7:3] == '0)
+                       && continue_low <= 4'd4;
+  assign word_final = at_start ? start_short : continue_short;
+  assign word_bytes = !word_final ? 3'd4 : (at_start ? start_bytes : continue_low[2:0]);
+  assign alp_after = word_final ? 17'd0 : (at_start ? start_rest : alp_continue - 17'd4);
+
+  // HEADER DECISION
+  // The header of the next packet is decided once the last one is packed and out, a buffer is
+  // free, the packet has its first input and the bytes left of the ALP packet in progress are
+  // known. An open length is completed from the offered word a cycle before, without taking the
+  // word. The decision latches the settings, r and the request, and the form follows a cycle
+  // later from those registers.
+  logic        complete;
+  logic        header_input;
+  logic        header_ready;
+  logic        header_now;
+  logic [16:0] remainder;         // r
+
+  assign complete = !padding && payload_left == '0 && !forming;
+  assign header_input = carry_count != '0 || request_due || (in_valid && !word_request);
+  assign header_ready = complete && stage_count == '0 && header_input && !length_open;
+  assign header_now = header_ready && buffer_free[next_buffer];
+  assign remainder = alp_left + 17'(carry_count);
+
+  // HEADER FORM
+  // B less an offset, as a table over the rates, so that the compares need no adder after the
+  // settings register.
+  function automatic logic [10:0] packet_length(input logic [3:0] rate, input logic outer, input int less);
+    logic [10:0] length;
+    length = '0;
+    for (int r = 0; r < 12; r++) begin
+      if (rate == 4'(r)) begin
+        length = 11'(int'(k_payload(4'(r), outer)) / 8 - less);
+      end
+    end
+    return length;
+  endfunction
+
+  // Without a request, or with D of B - 1 or more, the packet is full and has no padding. With a
+  // request, the padding n = B - 2 - D and everything that hangs on it come from the one difference
+  // B - 4 - D, which is n - 2. The compares of r against B and D run side by side.
+  logic [10:0] packet_less_1;
+  logic [10:0] packet_less_2;
+  logic [13:0] spare;             // B - 4 - D, two's complement
+  logic        full;
+  logic        padded;            // n of 1 or more
+  logic        padding_long;      // n of 33 or more, OFI 10
+  logic [10:0] extension_field;   // EXT_LEN
+  logic        short_form;        // MODE 0
+  logic        pointer_valid;     // r lies inside the packet's ALP bytes
+  logic [12:0] pointer;
+  logic [1:0]  ofi;
+  logic [31:0] header_first;
+  logic [2:0]  header_staged;     // header bytes placed in the ring at once
+  logic [10:0] header_payload;
+
+  assign packet_less_1 = packet_length(packet_cfg.rate, packet_cfg.outer, 1);
+  assign packet_less_2 = packet_length(packet_cfg.rate, packet_cfg.outer, 2);
+  assign spare = 14'(packet_length(packet_cfg.rate, packet_cfg.outer, 4)) - {1'b0, request_bytes};
+
+  assign full = !form_request || $signed(spare) < -14'sd2;
+  assign padded = !full && $signed(spare) >= -14'sd1;
+  assign padding_long = $signed(spare) > 14'sd30;
+  assign extension_field = padding_long ? spare[10:0] : {6'd0, spare[4:0] + 5'd1};
+
+  assign short_form = full && form_remainder < 17'd128 && form_remainder < 17'(packet_less_1);
+  assign pointer_valid = full ? form_remainder < 17'(packet_less_2) : form_remainder < 17'(request_bytes);
+  assign pointer = pointer_valid ? form_remainder[12:0] : 13'h1FFF;
+
+  always_comb begin
+    if (!padded) begin
+      ofi = 2'b00;
+    end else if (padding_long) begin
+      ofi = 2'b10;
+    end else begin
+      ofi = 2'b01;
+    end
+  end
+
+  always_comb begin
+    if (short_form) begin
+      header_first = {1'b0, form_remainder[6:0], 24'd0};
+      header_staged = 3'd1;
+      header_payload = packet_less_1;
+    end else begin
+      header_first = {1'b1, pointer[6:0], pointer[12:7], ofi, 16'd0};
+      header_staged = 3'd2;
+      header_payload = full ? packet_less_2 : request_bytes[10:0];
+      if (padded) begin
+        header_first[15:8] = {3'b111, extension_field[4:0]};
+        header_staged = spare[13] ? 3'd3 : 3'd4;
+      end
+      if (padded && padding_long) begin
+        header_first[7:0] = {2'b00, extension_field[10:5]};
+      end
+    end
+  end
+
+  // PACKING
+  // The bytes of a packet go through a ring of 8 byte slots, from which the scrambler takes one
+  // aligned word once it holds 4 bytes, or the packet's last bytes once they are all packed. The
+  // header's first bytes go into the empty ring as it is made, then its padding zeros, the bytes
+  // carried over from the word that ended the packet before, and the layer's words. A packet
+  // starts on a word, so the last, partial word of a packet moves the ring on by a whole word. The
+  // header fills the whole word, zeros past its length, so that the slot enables do not wait for
+  // the header form.
+  logic        emit;
+  logic        room;
+  logic        word_ready;
+  logic        take_word;
+  logic        take_request;
+  logic        pack_header;
+  logic        pack_carry;
+  logic        pack;
+  logic [2:0]  pack_count;
+  logic [31:0] pack_source;
+  logic        payload_short;     // fewer than 8 ALP bytes left in the packet
+  logic [2:0]  write_slot;
+  logic [2:0]  slot_offset;
+  logic [7:0]  slot_write;
+  logic [63:0] ring_next;
+  logic [1:0]  carry_new;         // bytes of the taken word past the packet's end
+  logic [23:0] carry_source;
+
+  assign out_valid = stage_count >= 4'd4 || (complete && stage_count != '0);
+  assign out_data = read_half ? ring[31:0] : ring[63:32];
+  assign out_first = first_pending;
+  assign emit = out_valid && out_ready;
+
+  assign room = stage_count <= 4'd4 || emit;
+  assign word_ready = !padding && carry_count == '0 && payload_left != '0 && room;
+  assign in_ready = word_request ? !request_pending && !header_now && !forming : word_ready;
+  assign take_word = in_valid && in_ready && !word_request;
+  assign take_request = in_valid && in_ready && word_request;
+  assign buf_wait = in_valid && !in_ready && header_ready && !buffer_free[next_buffer];
+
+  assign pack_header = padding && room;
+  assign pack_carry = !padding && carry_count != '0 && payload_left != '0 && room;
+  assign pack = pack_header || pack_carry || take_word;
+
+  assign payload_short = payload_left[10:3] == '0;
+
+  always_comb begin
+    if (padding) begin
+      pack_source = '0;
+      pack_count = header_left > 11'd4 ? 3'd4 : header_left[2:0];
+    end else if (carry_count != '0) begin
+      pack_source = {carry_data, 8'd0};
+      pack_count = payload_short && payload_left[2:0] < {1'b0, carry_count} ? payload_left[2:0] : {1'b0, carry_count};
+    end else begin
+      pack_source = in_data;
+      pack_count = payload_short && payload_left[2:0] < word_bytes ? payload_left[2:0] : word_bytes;
+    end
+  end
+
+  assign write_slot = {read_half, 2'b00} + stage_count[2:0];
+  assign carry_new = 2'(word_bytes - pack_count);
+  assign carry_source = 24'((pack_source << (8 * pack_count)) >> 8);
+
+  always_comb begin
+    for (int slot = 0; slot < 8; slot++) begin
+      slot_offset = 3'(slot) - write_slot;
+      slot_write[slot] = forming ? slot[2] == read_half : pack && slot_offset < pack_count;
+      if (forming) begin
+        ring_next[63 - 8 * slot -: 8] = header_first[31 - 8 * (slot % 4) -: 8];
+      end else begin
+        ring_next[63 - 8 * slot -: 8] = pack_source[31 - 8 * slot_offset[1:0] -: 8];
+      end
+    end
+  end
+
+  // RING AND CARRY
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_count <= '0;
+      read_half <= 1'b0;
+      carry_count <= '0;
+    end else begin
+      if (emit) begin
+        read_half <= !read_half;
+      end
+      if (forming) begin
+        stage_count <= {1'b0, header_staged};
+      end else if (emit && stage_count < 4'd4) begin
+        stage_count <= '0;
+      end else begin
+        stage_count <= stage_count - (emit ? 4'd4 : 4'd0) + (pack ? {1'b0, pack_count} : 4'd0);
+      end
+      if (take_word) begin
+        carry_count <= carry_new;
+      end else if (pack_carry) begin
+        carry_count <= carry_count - pack_count[1:0];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < 8; slot++) begin
+      if (slot_write[slot]) begin
+        ring[63 - 8 * slot -: 8] <= ring_next[63 - 8 * slot -: 8];
+      end
+    end
+    if (take_word || pack_carry) begin
+      carry_data <= carry_source;
+    end
+  end
+
+  // PACKET
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      forming <= 1'b0;
+      form_request <= 1'b0;
+      header_left <= '0;
+      padding <= 1'b0;
+      payload_left <= '0;
+      next_buffer <= 1'b0;
+      first_pending <= 1'b0;
+      packet_cfg <= '0;
+    end else begin
+      forming <= header_now;
+      if (header_now) begin
+        form_request <= request_due;
+        next_buffer <= !next_buffer;
+        first_pending <= 1'b1;
+        packet_cfg <= cfg;
+      end
+      if (forming) begin
+        header_left <= padded && !spare[13] ? spare[10:0] : 11'd0;
+        padding <= padded && !spare[13] && spare != '0;
+        payload_left <= header_payload;
+      end else begin
+        if (pack_header) begin
+          header_left <= header_left - 11'(pack_count);
+          padding <= header_left > 11'd4;
+        end
+        if (pack_carry || take_word) begin
+          payload_left <= payload_left - 11'(pack_count);
+        end
+        if (emit) begin
+          first_pending <= 1'b0;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (header_now) begin
+      form_remainder <= remainder;
+    end
+  end
+
+  // ALP POSITION
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      alp_left <= '0;
+      length_open <= 1'b0;
+      length_byte5 <= 1'b0;
+      len_err <= 1'b0;
+    end else begin
+      len_err <= (take_request && !in_last) || (take_word && in_last != word_final);
+      if (take_word) begin
+        if (in_last) begin
+          alp_left <= '0;
+          length_open <= 1'b0;
+        end else begin
+          alp_left <= alp_after;
+          length_open <= word_open;
+        end
+        if (word_open) begin
+          length_byte5 <= start_sid;
+        end
+      end else if (length_open && in_valid) begin
+        alp_left <= alp_continue;
+        length_open <= 1'b0;
+      end
+    end
+  end
+
+  // PADDING REQUEST
+  // A request applies to the packet after every one that holds bytes sent before it. Bytes carried
+  // over that do not fit the packet being packed go to the next one, which the request then skips.
+  logic carry_spills;
+
+  assign carry_spills = 11'(carry_count) > payload_left;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_pending <= 1'b0;
+      request_due <= 1'b0;
+      request_skip <= '0;
+      request_bytes <= '0;
+    end else begin
+      if (take_request) begin
+        request_pending <= 1'b1;
+        request_due <= in_data[28:16] == '0 && !carry_spills;
+        request_skip <= {1'b0, in_data[28:16]} + 14'(carry_spills);
+        request_bytes <= in_data[12:0];
+      end else if (header_now && request_pending) begin
+        if (request_due) begin
+          request_pending <= 1'b0;
+          request_due <= 1'b0;
+        end else begin
+          request_due <= request_skip == 14'd1;
+          request_skip <= request_skip - 14'd1;
+        end
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/pkt_in.sv b/rtl/pkt_in.sv
index d2ea237..0864a6c 100644
--- a/rtl/pkt_in.sv
+++ b/rtl/pkt_in.sv
@@ -1,4 +1,4 @@
-// Packet input skid buffer, layer routing, order check and input halt.
+// Packet input skid buffer, routing of each word by its layer, order check and input halt.
 module pkt_in (
   input  logic        clk,
   input  logic        rst_n,          // core reset
@@ -18,7 +18,7 @@ module pkt_in (
   input  logic        core_in_ready,
   output logic [31:0] core_in_data,
   output logic        core_in_last,
-  input  logic        core_buf_full,
+  input  logic        core_buf_wait,
   input  logic        core_rd_starved,
 
   // ENHANCED CHAIN
@@ -26,49 +26,55 @@ module pkt_in (
   input  logic        enh_in_ready,
   output logic [31:0] enh_in_data,
   output logic        enh_in_last,
-  input  logic        enh_buf_full,
+  input  logic        enh_buf_wait,
   input  logic        enh_rd_starved,
 
   output logic        order_event
 );
 
   // INPUT SIDE
-  // A word's layer comes from the first word of its packet. The packet boundary follows discarded
-  // words too, and only the reset of both domains clears it.
-  logic accept;
-  logic take;          // accepted and passed on
-  logic first_word;    // next word accepted starts a packet
-  logic packet_layer;
-  logic word_layer;
-  logic halted;
+  // Every word goes to the layer of its own pkt_tdest. A layer's boundary bit is 1 while its last
+  // word taken had pkt_tlast. The bits follow discarded words too, and only the reset of both
+  // domains sets them.
+  logic       accept;
+  logic       take;            // accepted and passed on
+  logic [1:0] boundary;        // next word of the layer starts an ALP packet
+  logic [1:0] boundary_next;
+  logic       halted;
 
   assign accept = pkt_tvalid && pkt_tready;
   assign take = accept && !halted;
-  assign word_layer = first_word ? pkt_tdest : packet_layer;
+
+  always_comb begin
+    boundary_next = boundary;
+    if (accept) begin
+      boundary_next[pkt_tdest] = pkt_tlast;
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_both_n) begin
     if (!rst_both_n) begin
-      first_word <= 1'b1;
-      packet_layer <= 1'b0;
-    end else if (accept) begin
-      first_word <= pkt_tlast;
-      packet_layer <= word_layer;
+      boundary <= 2'b11;
+    end else begin
+      boundary <= boundary_next;
     end
   end
 
   // INPUT HALT
   // A reset of the core domain alone halts the input, because the source may be inside a packet.
+  // The halt ends for both layers at once, at the first point after RESTART where both stand at an
+  // ALP boundary, since a layer restarted alone could fill both its buffers and block the input.
   // The reset of both domains holds core_reset_prev at 1, so a core reset that comes with it, as at
   // power-up, never halts the input, whichever pin rises first.
   logic core_reset_prev;  // core domain in reset in the last cycle
   logic restart_armed;
   logic halt_enter;
   logic restart_now;
-  logic boundary_next;
+  logic both_boundary;
 
   assign halt_enter = !rst_n && !core_reset_prev;
   assign restart_now = rst_n && halted && (restart || restart_armed);
-  assign boundary_next = accept ? pkt_tlast : first_word;
+  assign both_boundary = boundary_next[0] && boundary_next[1];
 
   always_ff @(posedge clk or negedge rst_both_n) begin
     if (!rst_both_n) begin
@@ -79,10 +85,10 @@ module pkt_in (
       core_reset_prev <= !rst_n;
       if (halt_enter) begin
         halted <= 1'b1;
-      end else if (restart_now && boundary_next) begin
+      end else if (restart_now && both_boundary) begin
         halted <= 1'b0;
       end
-      restart_armed <= restart_now && !boundary_next;
+      restart_armed <= restart_now && !both_boundary;
     end
   end
 
@@ -93,12 +99,10 @@ module pkt_in (
   logic [31:0] head_data;
   logic        head_last;
   logic        head_layer;
-  logic        head_first;
   logic        skid_valid;
   logic [31:0] skid_data;
   logic        skid_last;
   logic        skid_layer;
-  logic        skid_first;
   logic        head_ready;
   logic        head_take;
   logic        head_load;
@@ -131,14 +135,12 @@ module pkt_in (
     if (head_load) begin
       head_data <= skid_valid ? skid_data : pkt_tdata;
       head_last <= skid_valid ? skid_last : pkt_tlast;
-      head_layer <= skid_valid ? skid_layer : word_layer;
-      head_first <= skid_valid ? skid_first : first_word;
+      head_layer <= skid_valid ? skid_layer : pkt_tdest;
     end
     if (skid_load) begin
       skid_data <= pkt_tdata;
       skid_last <= pkt_tlast;
-      skid_layer <= word_layer;
-      skid_first <= first_word;
+      skid_layer <= pkt_tdest;
     end
   end
 
@@ -151,16 +153,17 @@ module pkt_in (
   assign enh_in_last = head_last;
 
   // ORDER CHECK
-  // The head waits on a layer with no free buffer while the other layer has
+  // The head waits for a free buffer of its layer while the other layer has
   // nothing to map. At a legal edge of the order window this can hold for a
   // few cycles while the freed buffer's state settles, so only a wait that
-  // lasts ORDER_WAIT_CYCLES counts, and it counts once.
+  // lasts ORDER_WAIT_CYCLES counts, and it counts once. A wait while the
+  // framer packs a header or padding is not a wait for a buffer.
   localparam int ORDER_WAIT_CYCLES = 256;
 
   logic       order_wait;
   logic [8:0] order_wait_count;
 
-  assign order_wait = head_valid && head_first && !head_ready && (head_layer ? (enh_buf_full && core_rd_starved) : (core_buf_full && enh_rd_starved));
+  assign order_wait = head_valid && (head_layer ? (enh_buf_wait && core_rd_starved) : (core_buf_wait && enh_rd_starved));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/scrambler.sv b/rtl/scrambler.sv
new file mode 100644
index 0000000..a63f1c8
--- /dev/null
+++ b/rtl/scrambler.sv
@@ -0,0 +1,70 @@
+// Baseband packet scrambler, four sequence bytes a cycle, restarted with every packet.
+module scrambler (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // words from the framer
+  input  logic        in_valid,
+  output logic        in_ready,
+  input  logic [31:0] in_data,
+  input  logic        in_first,       // first word of a baseband packet
+
+  // scrambled words to the chain
+  output logic        out_valid,
+  input  logic        out_ready,
+  output logic [31:0] out_data
+);
+
+  // SEQUENCE
+  // Galois form of 1 + x + x^3 + x^6 + x^7 + x^11 + x^12 + x^13 + x^16, one step a byte. The stages
+  // below give the sequence C0 6D 3F 99 38 6A 29 52 from the seed.
+  localparam logic [15:0] SEED = 16'hF180;
+  localparam logic [15:0] FEEDBACK = 16'h38CB;
+
+  function automatic logic [15:0] step(input logic [15:0] state);
+    return {state[14:0], 1'b0} ^ (state[15] ? FEEDBACK : 16'd0);
+  endfunction
+
+  function automatic logic [7:0] scramble_byte(input logic [15:0] state);
+    return {state[13], state[12], state[11], state[10], state[6], state[3], state[2], state[0]};
+  endfunction
+
+  logic [15:0] state;
+  logic [15:0] state_now;
+  logic [15:0] state_1;
+  logic [15:0] state_2;
+  logic [15:0] state_3;
+  logic [31:0] mask;
+  logic        accept;
+
+  assign state_now = in_first ? SEED : state;
+  assign state_1 = step(state_now);
+  assign state_2 = step(state_1);
+  assign state_3 = step(state_2);
+  assign mask = {scramble_byte(state_now), scramble_byte(state_1), scramble_byte(state_2), scramble_byte(state_3)};
+
+  // OUTPUT REGISTER
+  assign in_ready = !out_valid || out_ready;
+  assign accept = in_valid && in_ready;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= '0;
+      out_valid <= 1'b0;
+    end else begin
+      if (accept) begin
+        state <= step(state_3);
+      end
+      if (in_ready) begin
+        out_valid <= in_valid;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      out_data <= in_data ^ mask;
+    end
+  end
+
+endmodule
diff --git a/rtl/yamdrok_bicm.sv b/rtl/yamdrok_bicm.sv
index 13f58a0..c4717c4 100644
--- a/rtl/yamdrok_bicm.sv
+++ b/rtl/yamdrok_bicm.sv
@@ -164,13 +164,13 @@ module yamdrok_bicm
   logic        core_in_ready;
   logic [31:0] core_in_data;
   logic        core_in_last;
-  logic        core_buf_full;
+  logic        core_buf_wait;
   logic        core_rd_starved;
   logic        enh_in_valid;
   logic        enh_in_ready;
   logic [31:0] enh_in_data;
   logic        enh_in_last;
-  logic        enh_buf_full;
+  logic        enh_buf_wait;
   logic        enh_rd_starved;
   logic        order_event;
   logic        input_restart;
@@ -191,13 +191,13 @@ module yamdrok_bicm
     .core_in_ready   (core_in_ready),
     .core_in_data    (core_in_data),
     .core_in_last    (core_in_last),
-    .core_buf_full   (core_buf_full),
+    .core_buf_wait   (core_buf_wait),
     .core_rd_starved (core_rd_starved),
     .enh_in_valid    (enh_in_valid),
     .enh_in_ready    (enh_in_ready),
     .enh_in_data     (enh_in_data),
     .enh_in_last     (enh_in_last),
-    .enh_buf_full    (enh_buf_full),
+    .enh_buf_wait    (enh_buf_wait),
     .enh_rd_starved  (enh_rd_starved),
     .order_event     (order_event)
   );
@@ -270,7 +270,7 @@ module yamdrok_bicm
     .in_ready        (core_in_ready),
     .in_data         (core_in_data),
     .in_last         (core_in_last),
-    .buf_full        (core_buf_full),
+    .buf_wait        (core_buf_wait),
     .rd_starved      (core_rd_starved),
     .len_err         (core_len_err),
     .cell_valid      (core_cell_valid),
@@ -312,7 +312,7 @@ module yamdrok_bicm
     .in_ready        (enh_in_ready),
     .in_data         (enh_in_data),
     .in_last         (enh_in_last),
-    .buf_full        (enh_buf_full),
+    .buf_wait        (enh_buf_wait),
     .rd_starved      (enh_rd_starved),
     .len_err         (enh_len_err),
     .cell_valid      (enh_cell_valid),
