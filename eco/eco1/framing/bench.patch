diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -72,6 +72,10 @@
   its buffer is freed, while the next codeword, of bank 0, waits to be read
   and the third one's first word is offered. One row keeps the interleaver
   out of the way, so each cell taken at the sink lets one more pair in.
+- After its break the order run has a segment in which the core's words for
+  packet 2 wait for a buffer while the enhanced framer makes a padding-only
+  packet, which needs no input, so the wait is no order error.  It has its
+  own random source, so the segments around it are as before.
 - The order run ends with segments whose core ALP packets set STATUS.LEN_ERR.
   They pair with nothing, so no cell of them is compared.
 """
@@ -653,6 +657,18 @@
     builder.fill_to(len(builder.configs))
 
 
+def padding_wait_core(builder):
+    """One ALP packet across packets 0 and 1 and into 2."""
+    builder.sized(1500, "single_long")
+    builder.fill_to(len(builder.configs))
+
+
+def padding_wait_enhanced(builder):
+    """A request with s and D both 0 first, so packet 0 is padding-only."""
+    builder.request(0, 0)
+    builder.fill_to(len(builder.configs))
+
+
 def order_break_core(builder):
     builder.sized(1500, "single_long")
     builder.fill_to(len(builder.configs))
@@ -791,6 +807,15 @@
                        {CORE: order_break_core})
     run.breaks[2] = (CORE, 2)
 
+    # The core's words for packet 2 follow the enhanced request at once and wait with both core
+    # buffers full, while the enhanced framer makes a padding-only packet of 434 words at 13/15.
+    # An enhanced codeword of 16NUC pairs the core's codeword 0 by itself.
+    payload = run.rng
+    run.rng = random.Random("order padding wait")
+    run.in_given_order([(CORE, core), (CORE, core), (ENHANCED, setting(13, "bch", 4)), (CORE, core)],
+                       {CORE: padding_wait_core, ENHANCED: padding_wait_enhanced})
+    run.rng = payload
+
     # pkt_tlast on the first word of an HEF packet, before its length is known, then an ALP packet
     # whose last word has no pkt_tlast (DR-29)
     rng = random.Random("order length errors")
@@ -798,7 +823,7 @@
     run.raw_segment([(1, hef[0])])
     short = framing.pack_words(framing.make_alp(rng, 10, "single"))
     run.raw_segment([(0, word) for word in short])
-    run.length_errors |= {3, 4}
+    run.length_errors |= {4, 5}
     runs.append(run)
 
     # ddr_latency
@@ -891,10 +916,13 @@
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", type=Path, default=CASE_DIR)
+    parser.add_argument("--runs", nargs="+", help="write these runs only")
     args = parser.parse_args()
 
     print(f"{'run':15} {'segment pairs':20} {'packets':>8} {'cells':>7} {'margin':>12} {'DDR reads':>10} {'cycles at 4..9 per cell':>24}")
     for run in build_runs():
+        if args.runs and run.name not in args.runs:
+            continue
         segments = write_run(run, args.out / run.name)
         margins = check_order(run, segments)
         rows = model.interleaver_rows(run.meta.cti_cfg)
diff -ruN a/tb/yamdrok_bicm_tb.sv b/tb/yamdrok_bicm_tb.sv
--- a/tb/yamdrok_bicm_tb.sv
+++ b/tb/yamdrok_bicm_tb.sv
@@ -44,6 +44,7 @@
   localparam int MAX_FRAMES = 1 << 12;
   localparam int WATCHDOG_CYCLES = 60000;
   localparam int ORDER_STUCK_CYCLES = 16000;
+  localparam int ORDER_WAIT_CYCLES = 256;     // a head word that waits this long may show an order error
   localparam int CSR_TIMEOUT = 2000;          // ctrl_clk cycles for one access
   localparam int FIGURE_FIRST_CELL = 1350;    // first cell of the second enhanced codeword
   localparam int FULL_SETTLE_CYCLES = 2000;   // sink held before the source goes on
@@ -893,6 +894,7 @@
   int          previous_end [2];        // pair after the last cell of the one before it, 0 if none
   bit          bank_changed [2];        // a bank switch record in this segment
   int          length_errors = 0;
+  int          longest_wait = 0;        // cycles that a packet word of the segment waited at the head
 
   // The source goes on with its sequence through rst_n alone, and the input discards what it takes
   // until the halt ends.
@@ -904,6 +906,7 @@
   bit          end_at_tlast = 1'b0;     // the segment's words end once both layers stand at an ALP boundary
   bit          restart_at_tlast = 1'b0; // and the source then has RESTART written
   bit          input_resumed = 1'b0;
+  bit          resume_at_response = 1'b0;   // the source goes on in the cycle after a RESTART response
 
   function automatic int layer_words(input logic [31:0] setting);
     int k_payload;
@@ -923,6 +926,7 @@
       bank_changed[layer] = 1'b0;
     end
     length_errors = 0;
+    longest_wait = 0;
   endtask
 
   // A baseband packet is complete once the word of the record that frames.hex gives is taken.
@@ -991,6 +995,8 @@
       @(posedge clk);
       if (pkt_tvalid && pkt_tready) begin
         account_word(last, layer);
+        if (waited > longest_wait)
+          longest_wait = waited;
         settle();
         pkt_tvalid = 1'b0;
         last_word_time = $realtime;
@@ -1096,6 +1102,10 @@
   task automatic restart_at_boundary();
     if (!layer_boundary[0] || !layer_boundary[1])
       fail("RESTART at an ALP boundary written with an ALP packet open");
+    if (resume_at_response) begin
+      restart_on_edge(1'b0, 32'h0, 1'b0, 1'b0, "RESTART at an ALP boundary");
+      return;
+    end
     csr_acquire();
     halt_expected = 1'b0;
     write_okay(CTRL_ADDR, CTRL_RESTART);
@@ -1105,6 +1115,93 @@
     csr_release();
   endtask
 
+  // RESTART RESPONSE EDGE
+  // The halt ends as the RESTART response is sent, on the edge at which csr_bvalid rises, so a word
+  // taken on the next edge starts a packet. The bench sees csr_bvalid one ctrl_clk edge after it
+  // rises, too late to place words around it, so the source works from the response latency of a
+  // CTRL write of 0, which does nothing, sent just before.
+  int responses_resumed = 0;
+  int restarts_after_last_word = 0;
+
+  // With a word, it is the last of the packet under way and is taken on the edge before the
+  // response. Returns a quarter period after the response edge, so the caller's next word is taken on
+  // the edge after it.
+  task automatic restart_on_edge(input bit with_word, input logic [31:0] data, input logic last, input logic layer,
+                                 input string what);
+    logic [1:0] response;
+    int start;
+    int latency;
+    csr_acquire();
+    csr_gap();
+    start = cycle;
+    csr_write_now(CTRL_ADDR, 32'h0, response);
+    latency = cycle - start;
+    if (response != OKAY || latency < 6)
+      fail($sformatf("CTRL write of 0: response %0d after %0d clk cycles", response, latency));
+
+    // the write, its response and INPUT_HALTED 8 cycles after it
+    csr_gap();
+    start = cycle;
+    fork
+      begin
+        logic [31:0] status;
+        logic [1:0] restart_response;
+        logic [1:0] read_response;
+        csr_write_now(CTRL_ADDR, CTRL_RESTART, restart_response);
+        if (restart_response != OKAY)
+          fail($sformatf("%s: RESTART response %0d, expected OKAY", what, restart_response));
+        if (cycle - start != latency)
+          fail($sformatf("%s: RESTART answered %0d clk cycles after it was sent, a CTRL write of 0 after %0d, so the words missed the response edge",
+                         what, cycle - start, latency));
+        repeat (6)
+          @(posedge clk);
+        settle();
+        csr_read_now(STATUS_ADDR, status, read_response);
+        if (read_response != OKAY || status[STATUS_INPUT_HALTED])
+          fail($sformatf("%s: STATUS %08h (response %0d) read 8 clk cycles after the RESTART response, expected INPUT_HALTED 0",
+                         what, status, read_response));
+        responses_resumed = responses_resumed + 1;
+        csr_release();
+      end
+    join_none
+
+    // the last word on the edge before the response edge, none on it
+    if (with_word) begin
+      repeat (latency - 4)
+        @(posedge clk);
+      settle();
+      pkt_tvalid = 1'b1;
+      pkt_tdata = data;
+      pkt_tlast = last;
+      pkt_tdest = layer;
+      @(posedge clk);
+      if (!pkt_tready)
+        fail("pkt_tready is 0 while the input is halted");
+      account_word(last, int'(layer));
+      settle();
+      pkt_tvalid = 1'b0;
+      @(posedge clk);
+      restarts_after_last_word = restarts_after_last_word + 1;
+    end
+    else
+      repeat (latency - 2)
+        @(posedge clk);
+    settle();
+    $display("%s: response edge at cycle %0d, the source goes on at the next edge", what, cycle);
+
+    halt_expected = 1'b0;
+    discarding = 1'b0;
+    input_resumed = 1'b1;
+    last_word_time = $realtime;
+    fork
+      begin
+        @(posedge clk);
+        if (!(pkt_tvalid && pkt_tready))
+          fail($sformatf("%s: no packet word taken on the edge after the response", what));
+      end
+    join_none
+  endtask
+
   // rst_n alone with the source idle; restore commits the meta settings during the reset
   task automatic core_reset_alone(input bit restore, input bit restart);
     assert_core_reset();
@@ -1199,6 +1296,69 @@
     table_reset_checks = table_reset_checks + 1;
   endtask
 
+  // A point write sent as rst_n falls is either answered OKAY and written, or refused and leaves the
+  // word as it was. The write is sent from 1 to 24 clk edges ahead of the fall, with no traffic, and
+  // read back once the core domain runs again.
+  localparam int ENTRY_LEADS = 24;
+  localparam int ENTRY_WORD = 45;
+  localparam int ENTRY_RELEASE_EDGES = 30;    // rst_n rises this many edges after the response
+  int entry_writes [2];                       // OKAY and SLVERR answers
+
+  task automatic table_write_at_reset_entry();
+    logic [31:0] value;
+    logic [31:0] old_value;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    entry_writes[0] = 0;
+    entry_writes[1] = 0;
+    for (int lead = 1; lead <= ENTRY_LEADS; lead++) begin
+      old_value = table_shadow[ENTRY_WORD];
+      value = ~old_value ^ 32'(lead);
+      csr_acquire();
+      csr_gap();
+      fork
+        csr_write_now(table_address(0, ENTRY_WORD), value, response);
+        begin
+          repeat (lead)
+            @(posedge clk);
+          assert_core_reset();
+        end
+      join
+      repeat (ENTRY_RELEASE_EDGES)
+        @(posedge clk);
+      release_core_reset();
+      csr_release();
+      wait_core_running();
+
+      csr_acquire();
+      csr_read(table_address(0, ENTRY_WORD), data, read_response);
+      if (read_response != OKAY)
+        fail($sformatf("point read after rst_n: response %0d", read_response));
+      if (response == OKAY && data != value)
+        fail($sformatf("point write sent %0d clk edges before rst_n fell: OKAY, but core point word %0d reads %08h, expected the new %08h",
+                       lead, ENTRY_WORD, data, value));
+      if (response == SLVERR && data != old_value)
+        fail($sformatf("point write sent %0d clk edges before rst_n fell: SLVERR, but core point word %0d reads %08h, expected the old %08h",
+                       lead, ENTRY_WORD, data, old_value));
+      if (response != OKAY && response != SLVERR)
+        fail($sformatf("point write sent %0d clk edges before rst_n fell: response %0d", lead, response));
+      if (response == OKAY) begin
+        table_shadow[ENTRY_WORD] = value;
+        entry_writes[0] = entry_writes[0] + 1;
+      end
+      else
+        entry_writes[1] = entry_writes[1] + 1;
+      csr_release();
+    end
+
+    csr_acquire();
+    table_write(0, ENTRY_WORD, points[ENTRY_WORD], OKAY, "point write after the writes at rst_n");
+    table_check(0, ENTRY_WORD, "point write after the writes at rst_n");
+    csr_release();
+    $display("point writes as rst_n falls: %0d OKAY and written, %0d SLVERR and unchanged", entry_writes[0], entry_writes[1]);
+  endtask
+
   // records of the rst_n and RESTART actions of a segment
   task automatic find_reset_marks(input int segment, output int cut_mark, output int restart_mark);
     cut_mark = -1;
@@ -1529,6 +1689,7 @@
   // SEGMENT ENDS
   int order_breaks = 0;
   int order_count = 0;
+  int quiet_waits = 0;        // segments after the order break with a long wait and no order error
 
   task automatic check_segment_status();
     logic [31:0] status;
@@ -1541,7 +1702,15 @@
       polls = polls + 1;
     end
     if (status[STATUS_ORDER_ERR])
-      fail($sformatf("STATUS.ORDER_ERR set in segment %0d", driver_segment));
+      fail($sformatf("STATUS.ORDER_ERR set in segment %0d, whose longest wait of a packet word was %0d cycles",
+                     driver_segment, longest_wait));
+
+    // A framer that makes padding holds a codeword that needs no input, so a word that waits on
+    // the other layer meanwhile is no order error.
+    if (order_breaks > 0 && longest_wait >= ORDER_WAIT_CYCLES) begin
+      quiet_waits = quiet_waits + 1;
+      $display("segment %0d: a packet word waited %0d cycles at the head, no order error", driver_segment, longest_wait);
+    end
     if (status[STATUS_LEN_ERR] != (length_errors != 0))
       fail($sformatf("STATUS.LEN_ERR is %0d after %0d misplaced pkt_tlast", status[STATUS_LEN_ERR], length_errors));
     if (status[STATUS_LEN_ERR]) begin
@@ -1698,7 +1867,13 @@
         source_record = index;
         if (discarding && ends_halt(index))
           halt_before_last_word();
-        send_word(data, kind[0], kind[1], outcome);
+        outcome = WORD_TAKEN;
+        if (restart_at_tlast && kind[0] && layer_boundary[1 - int'(kind[1])]) begin
+          restart_at_tlast = 1'b0;
+          restart_on_edge(1'b1, data, kind[0], kind[1], "RESTART one cycle after the word that ends the ALP packets");
+        end
+        else
+          send_word(data, kind[0], kind[1], outcome);
 
         // the model's word ends the halt, and the next segment starts with the next word
         if (halt_end_taken) begin
@@ -1722,11 +1897,18 @@
         end
 
         // The source goes on with the stuck packet after rst_n, and the halted input discards it.
+        // RESTART is answered on the edge after the word that leaves both layers at an ALP boundary.
         if (outcome == WORD_STUCK) begin
           order_break();
           end_at_tlast = 1'b1;
           restart_at_tlast = 1'b1;
-          send_word(data, kind[0], kind[1], outcome);
+          outcome = WORD_TAKEN;
+          if (kind[0] && layer_boundary[1 - int'(kind[1])]) begin
+            restart_at_tlast = 1'b0;
+            restart_on_edge(1'b1, data, kind[0], kind[1], "RESTART one cycle after the word that ends the ALP packets");
+          end
+          else
+            send_word(data, kind[0], kind[1], outcome);
         end
 
         // the rest of the segment is dropped once the input runs again
@@ -2030,6 +2212,7 @@
     seed = 1 + int'(run);
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_cycles=%d", max_cycles));
+    resume_at_response = run == RUN_CTRL_RESET;
 
     ddr_aw_ready_pct = 90;
     ddr_w_ready_pct = 90;
@@ -2238,9 +2421,14 @@
       RUN_CTRL_RESET: begin
         if (ctrl_resets == 0 || core_resets == 0)
           fail("no ctrl_rst_n in mid-traffic, or no rst_n after it");
+        if (responses_resumed != core_resets)
+          fail($sformatf("%0d of %0d RESTART responses checked with the source resuming on the next edge", responses_resumed, core_resets));
       end
       RUN_POINT_LOAD: begin
         core_reset_with_table_checks();
+        table_write_at_reset_entry();
+        if (entry_writes[0] == 0 || entry_writes[1] == 0)
+          fail("the point writes as rst_n falls were all answered alike");
         if (ctrl_resets == 0 || locked_checks[0] == 0 || locked_checks[1] == 0 || locked_checks[2] < 2 || !free_banks_loaded ||
             table_reset_checks < 2)
           fail($sformatf("point_load covered too little: %0d ctrl resets, %0d in-use, %0d pending and %0d commit-back refusals, free load %0d, %0d resets",
@@ -2260,6 +2448,11 @@
       RUN_ORDER: begin
         if (order_breaks != 1 || discarded_words == 0)
           fail("the order break did not deadlock the input, or the input discarded nothing after it");
+        if (restarts_after_last_word != 1 || responses_resumed != 1)
+          fail($sformatf("%0d RESTART responses one cycle after the word that ends the ALP packets, %0d checked",
+                         restarts_after_last_word, responses_resumed));
+        if (quiet_waits == 0)
+          fail("no segment after the order break had a head word wait 256 cycles or more");
       end
       default: ;
     endcase
