diff --git a/rtl/bicm_chain.sv b/rtl/bicm_chain.sv
index 6d8b628..043667a 100644
--- a/rtl/bicm_chain.sv
+++ b/rtl/bicm_chain.sv
@@ -86,6 +86,7 @@ module bicm_chain
   logic [31:0] frame_data;
   logic        frame_first;
   layer_cfg_t  packet_cfg;          // settings of the packet being framed
+  logic        input_done;
   logic [1:0]  buffer_free;
   logic        packet_valid;
   logic        packet_ready;
@@ -104,6 +105,7 @@ module bicm_chain
     .in_last     (in_last),
     .buf_wait    (buf_wait),
     .len_err     (len_err),
+    .input_done  (input_done),
     .buffer_free (buffer_free),
     .out_valid   (frame_valid),
     .out_ready   (frame_ready),
@@ -361,13 +363,15 @@ module bicm_chain
     end
   end
 
-  // A codeword still being encoded, or one whose words are all in, will
-  // give cells, so only a layer with no packet or one still arriving
-  // counts as starved.
+  // A codeword still being encoded, or one whose words are all in or made
+  // by the framer, will give cells, so only a layer with no packet or one
+  // still waiting for words from pkt_in counts as starved.
   logic coded [2];
+  logic packet_open;
 
-  assign coded[0] = buffer_state[0] != FREE && !(buffer_state[0] == FILLING && packet_active);
-  assign coded[1] = buffer_state[1] != FREE && !(buffer_state[1] == FILLING && packet_active);
+  assign packet_open = packet_active && !input_done;
+  assign coded[0] = buffer_state[0] != FREE && !(buffer_state[0] == FILLING && packet_open);
+  assign coded[1] = buffer_state[1] != FREE && !(buffer_state[1] == FILLING && packet_open);
   assign rd_starved = !coded[0] && !coded[1] && !reader_busy && !mapper_busy;
 
   // CODEWORD BUFFERS
diff --git a/rtl/csr.sv b/rtl/csr.sv
index 17ca185..e97ed82 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -451,6 +451,8 @@ module csr
 
   // POINT TABLE ACCESS
   // A write into a locked bank, and any access while the core is in reset, is answered here with an error.
+  // A write already sent when the core enters reset lands in the table, whose request registers have no
+  // reset, so it is answered OKAY, while a read sent then gets an error and data 0.
   logic point_request;
   logic bank_locked;
   logic point_refuse;
@@ -512,7 +514,7 @@ module csr
         end else if (core_in_reset) begin
           point_done_q  <= point_seen_q;
           point_busy_q  <= 1'b0;
-          point_error_q <= 1'b1;
+          point_error_q <= ~write_q;
           point_rdata_q <= '0;
         end
       end
diff --git a/rtl/framer.sv b/rtl/framer.sv
index 46498db..732546b 100644
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -13,6 +13,7 @@ module framer
   input  logic        in_last,
   output logic        buf_wait,         // offered word waits for a free buffer
   output logic        len_err,
+  output logic        input_done,       // packet being packed needs no more words
 
   // buffers of the chain
   input  logic [1:0]  buffer_free,
@@ -299,6 +300,7 @@ module framer
   assign pack = pack_header || pack_carry || take_word;
 
   assign payload_short = payload_left[10:3] == '0;
+  assign input_done = payload_left <= 11'(carry_count);
 
   always_comb begin
     if (padding) begin
diff --git a/rtl/pkt_in.sv b/rtl/pkt_in.sv
index 0864a6c..cda0009 100644
--- a/rtl/pkt_in.sv
+++ b/rtl/pkt_in.sv
@@ -41,9 +41,10 @@ module pkt_in (
   logic [1:0] boundary;        // next word of the layer starts an ALP packet
   logic [1:0] boundary_next;
   logic       halted;
+  logic       resume;          // halt ends at a boundary, and the word accepted now starts a packet
 
   assign accept = pkt_tvalid && pkt_tready;
-  assign take = accept && !halted;
+  assign take = accept && (!halted || resume);
 
   always_comb begin
     boundary_next = boundary;
@@ -64,6 +65,8 @@ module pkt_in (
   // A reset of the core domain alone halts the input, because the source may be inside a packet.
   // The halt ends for both layers at once, at the first point after RESTART where both stand at an
   // ALP boundary, since a layer restarted alone could fill both its buffers and block the input.
+  // RESTART arrives in the cycle after its write response, so the halt ends on the boundary bits of
+  // the words accepted up to then, and a word accepted in that cycle already starts a packet.
   // The reset of both domains holds core_reset_prev at 1, so a core reset that comes with it, as at
   // power-up, never halts the input, whichever pin rises first.
   logic core_reset_prev;  // core domain in reset in the last cycle
@@ -75,6 +78,7 @@ module pkt_in (
   assign halt_enter = !rst_n && !core_reset_prev;
   assign restart_now = rst_n && halted && (restart || restart_armed);
   assign both_boundary = boundary_next[0] && boundary_next[1];
+  assign resume = restart_now && boundary[0] && boundary[1];
 
   always_ff @(posedge clk or negedge rst_both_n) begin
     if (!rst_both_n) begin
@@ -85,10 +89,10 @@ module pkt_in (
       core_reset_prev <= !rst_n;
       if (halt_enter) begin
         halted <= 1'b1;
-      end else if (restart_now && both_boundary) begin
+      end else if (resume || (restart_now && both_boundary)) begin
         halted <= 1'b0;
       end
-      restart_armed <= restart_now && !both_boundary;
+      restart_armed <= restart_now && !resume && !both_boundary;
     end
   end
 
