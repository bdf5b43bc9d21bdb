diff --git a/rtl/bicm_chain.sv b/rtl/bicm_chain.sv
index fc48943..62304af 100644
--- a/rtl/bicm_chain.sv
+++ b/rtl/bicm_chain.sv
@@ -14,6 +14,7 @@ module bicm_chain
   output logic        in_ready,
   input  logic [31:0] in_data,
   input  logic        in_last,
+  input  layer_cfg_t  in_cfg,         // settings of the first word
   output logic        buf_full,
   output logic        rd_starved,
   output logic        len_err,
@@ -79,8 +80,8 @@ module bicm_chain
   assign tag_1 = tag[1];
 
   // PACKET FRAMING
-  // The settings are latched as the buffer's tag with the first word, and
-  // the word count of that rate frames the packet whatever in_last says.
+  // The first word's settings are latched as the buffer's tag, and the
+  // word count of that rate frames the packet whatever in_last says.
   logic       live;              // low in reset and the cycle after
   logic       packet_active;
   logic [8:0] word_count;
@@ -94,7 +95,7 @@ module bicm_chain
   assign accept = in_valid && in_ready;
   assign first_word = !packet_active;
   assign final_word = packet_active && (word_count == word_final);
-  assign fill_tag = packet_active ? tag[fill_buffer] : cfg;
+  assign fill_tag = packet_active ? tag[fill_buffer] : in_cfg;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -114,14 +115,14 @@ module bicm_chain
 
   always_ff @(posedge clk) begin
     if (accept && first_word) begin
-      word_final <= packet_words(cfg.rate, cfg.outer) - 9'd1;
+      word_final <= packet_words(in_cfg.rate, in_cfg.outer) - 9'd1;
     end
   end
 
   always_ff @(posedge clk) begin
     for (int b = 0; b < 2; b++) begin
       if (accept && first_word && fill_buffer == 1'(b)) begin
-        tag[b] <= cfg;
+        tag[b] <= in_cfg;
       end
     end
   end
@@ -467,8 +468,9 @@ module bicm_chain
 
   // A switch is pending while the newest codeword held has another bank
   // than the committed one. A bank is locked while a held codeword is
-  // tagged with it, while a switch to it is pending, or while cells of it
-  // are still mapped.
+  // tagged with it, while a switch to it is pending, while cells of it
+  // are still mapped, or while a packet's first word that was accepted
+  // with it waits at the chain's input for a free buffer.
   logic       held;
   layer_cfg_t newest_tag;
 
@@ -482,7 +484,8 @@ module bicm_chain
                        || (buffer_state[0] != FREE && tag_0.bank == 1'(bank))
                        || (buffer_state[1] != FREE && tag_1.bank == 1'(bank))
                        || (map_active && map_bank == 1'(bank))
-                       || (tail_active && tail_bank == 1'(bank));
+                       || (tail_active && tail_bank == 1'(bank))
+                       || (in_valid && first_word && in_cfg.bank == 1'(bank));
     end
   end
 
diff --git a/rtl/csr.sv b/rtl/csr.sv
index e91ee02..ee3039d 100644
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
diff --git a/rtl/pkt_in.sv b/rtl/pkt_in.sv
index d2ea237..36abe14 100644
--- a/rtl/pkt_in.sv
+++ b/rtl/pkt_in.sv
@@ -1,5 +1,7 @@
 // Packet input skid buffer, layer routing, order check and input halt.
-module pkt_in (
+module pkt_in
+  import bicm_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,          // core reset
   input  logic        rst_both_n,     // reset of both domains
@@ -13,11 +15,16 @@ module pkt_in (
   input  logic        pkt_tlast,
   input  logic        pkt_tdest,
 
+  // committed settings
+  input  layer_cfg_t  core_cfg,
+  input  layer_cfg_t  enh_cfg,
+
   // CORE CHAIN
   output logic        core_in_valid,
   input  logic        core_in_ready,
   output logic [31:0] core_in_data,
   output logic        core_in_last,
+  output layer_cfg_t  core_in_cfg,    // settings of a packet's first word
   input  logic        core_buf_full,
   input  logic        core_rd_starved,
 
@@ -26,6 +33,7 @@ module pkt_in (
   input  logic        enh_in_ready,
   output logic [31:0] enh_in_data,
   output logic        enh_in_last,
+  output layer_cfg_t  enh_in_cfg,
   input  logic        enh_buf_full,
   input  logic        enh_rd_starved,
 
@@ -34,17 +42,22 @@ module pkt_in (
 
   // INPUT SIDE
   // A word's layer comes from the first word of its packet. The packet boundary follows discarded
-  // words too, and only the reset of both domains clears it.
+  // words too, and only the reset of both domains clears it. Every word takes its layer's committed
+  // settings as it is accepted, because a packet's settings are those of its first word's handshake
+  // and the word can wait here for a free buffer.
   logic accept;
   logic take;          // accepted and passed on
   logic first_word;    // next word accepted starts a packet
   logic packet_layer;
   logic word_layer;
+  layer_cfg_t word_cfg;
   logic halted;
+  logic resume;        // halt ends at a boundary, and the word accepted now starts a packet
 
   assign accept = pkt_tvalid && pkt_tready;
-  assign take = accept && !halted;
+  assign take = accept && (!halted || resume);
   assign word_layer = first_word ? pkt_tdest : packet_layer;
+  assign word_cfg = word_layer ? enh_cfg : core_cfg;
 
   always_ff @(posedge clk or negedge rst_both_n) begin
     if (!rst_both_n) begin
@@ -58,6 +71,8 @@ module pkt_in (
 
   // INPUT HALT
   // A reset of the core domain alone halts the input, because the source may be inside a packet.
+  // RESTART arrives in the cycle after its write response, so the halt ends on the boundary of the
+  // words accepted up to then, and a word accepted in that cycle already starts a packet.
   // The reset of both domains holds core_reset_prev at 1, so a core reset that comes with it, as at
   // power-up, never halts the input, whichever pin rises first.
   logic core_reset_prev;  // core domain in reset in the last cycle
@@ -69,6 +84,7 @@ module pkt_in (
   assign halt_enter = !rst_n && !core_reset_prev;
   assign restart_now = rst_n && halted && (restart || restart_armed);
   assign boundary_next = accept ? pkt_tlast : first_word;
+  assign resume = restart_now && first_word;
 
   always_ff @(posedge clk or negedge rst_both_n) begin
     if (!rst_both_n) begin
@@ -79,10 +95,10 @@ module pkt_in (
       core_reset_prev <= !rst_n;
       if (halt_enter) begin
         halted <= 1'b1;
-      end else if (restart_now && boundary_next) begin
+      end else if (resume || (restart_now && boundary_next)) begin
         halted <= 1'b0;
       end
-      restart_armed <= restart_now && !boundary_next;
+      restart_armed <= restart_now && !resume && !boundary_next;
     end
   end
 
@@ -94,11 +110,13 @@ module pkt_in (
   logic        head_last;
   logic        head_layer;
   logic        head_first;
+  layer_cfg_t  head_cfg;
   logic        skid_valid;
   logic [31:0] skid_data;
   logic        skid_last;
   logic        skid_layer;
   logic        skid_first;
+  layer_cfg_t  skid_cfg;
   logic        head_ready;
   logic        head_take;
   logic        head_load;
@@ -133,12 +151,14 @@ module pkt_in (
       head_last <= skid_valid ? skid_last : pkt_tlast;
       head_layer <= skid_valid ? skid_layer : word_layer;
       head_first <= skid_valid ? skid_first : first_word;
+      head_cfg <= skid_valid ? skid_cfg : word_cfg;
     end
     if (skid_load) begin
       skid_data <= pkt_tdata;
       skid_last <= pkt_tlast;
       skid_layer <= word_layer;
       skid_first <= first_word;
+      skid_cfg <= word_cfg;
     end
   end
 
@@ -149,6 +169,8 @@ module pkt_in (
   assign enh_in_data = head_data;
   assign core_in_last = head_last;
   assign enh_in_last = head_last;
+  assign core_in_cfg = head_cfg;
+  assign enh_in_cfg = head_cfg;
 
   // ORDER CHECK
   // The head waits on a layer with no free buffer while the other layer has
diff --git a/rtl/yamdrok_bicm.sv b/rtl/yamdrok_bicm.sv
index 13f58a0..6853cca 100644
--- a/rtl/yamdrok_bicm.sv
+++ b/rtl/yamdrok_bicm.sv
@@ -164,12 +164,14 @@ module yamdrok_bicm
   logic        core_in_ready;
   logic [31:0] core_in_data;
   logic        core_in_last;
+  layer_cfg_t  core_in_cfg;
   logic        core_buf_full;
   logic        core_rd_starved;
   logic        enh_in_valid;
   logic        enh_in_ready;
   logic [31:0] enh_in_data;
   logic        enh_in_last;
+  layer_cfg_t  enh_in_cfg;
   logic        enh_buf_full;
   logic        enh_rd_starved;
   logic        order_event;
@@ -187,16 +189,20 @@ module yamdrok_bicm
     .pkt_tdata       (pkt_tdata),
     .pkt_tlast       (pkt_tlast),
     .pkt_tdest       (pkt_tdest),
+    .core_cfg        (core_cfg),
+    .enh_cfg         (enh_cfg),
     .core_in_valid   (core_in_valid),
     .core_in_ready   (core_in_ready),
     .core_in_data    (core_in_data),
     .core_in_last    (core_in_last),
+    .core_in_cfg     (core_in_cfg),
     .core_buf_full   (core_buf_full),
     .core_rd_starved (core_rd_starved),
     .enh_in_valid    (enh_in_valid),
     .enh_in_ready    (enh_in_ready),
     .enh_in_data     (enh_in_data),
     .enh_in_last     (enh_in_last),
+    .enh_in_cfg      (enh_in_cfg),
     .enh_buf_full    (enh_buf_full),
     .enh_rd_starved  (enh_rd_starved),
     .order_event     (order_event)
@@ -270,6 +276,7 @@ module yamdrok_bicm
     .in_ready        (core_in_ready),
     .in_data         (core_in_data),
     .in_last         (core_in_last),
+    .in_cfg          (core_in_cfg),
     .buf_full        (core_buf_full),
     .rd_starved      (core_rd_starved),
     .len_err         (core_len_err),
@@ -312,6 +319,7 @@ module yamdrok_bicm
     .in_ready        (enh_in_ready),
     .in_data         (enh_in_data),
     .in_last         (enh_in_last),
+    .in_cfg          (enh_in_cfg),
     .buf_full        (enh_buf_full),
     .rd_starved      (enh_rd_starved),
     .len_err         (enh_len_err),
