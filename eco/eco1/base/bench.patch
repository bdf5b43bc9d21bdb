diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -48,6 +48,13 @@
 - The order run ends with a segment of one core packet whose pkt_tlast is on
   its first word, for STATUS.LEN_ERR. It pairs with nothing, so no cell of it
   is compared.
+- In the first_word run a core setting record lies inside a core packet, after
+  its first word.  The testbench commits it while the source goes on with the
+  packet, whose words then wait for a buffer, and the packet keeps the settings
+  of its first word.  Where the record moves BANK off the packet's bank, the
+  testbench then loads that bank, and every write must be refused.  In the
+  third segment the packet is sent on bank 1 and the record commits bank 0
+  again, so only the waiting first word locks bank 1.
 """
 
 import argparse
@@ -213,6 +220,28 @@
     run.in_cell_order(*layers)
 
 
+def first_word_segment(run, old, new, enhanced, third=None):
+    """Core packets 0 and 1 fill both core buffers, and packet 2 follows the enhanced packet.
+
+    Packet 2 is sent on the third setting, committed before its first word, else on the old
+    one.  The new core setting comes after packet 2's first word and applies from packet 3.
+    Core packets follow until they pair every cell of the enhanced codeword.
+    """
+    third = third or old
+    run.packet(CORE, old)
+    run.packet(CORE, old)
+    run.packet(ENHANCED, enhanced)
+    run.packet(CORE, third)
+    first = len(run.records) - third.words
+    run.records.insert(first + 1, (0x8, model.layer_register(new)))
+    run.settings[CORE] = new
+    cells = 2 * old.cells + third.cells
+    while cells < enhanced.cells:
+        run.packet(CORE, new)
+        cells += new.cells
+    run.end_segment()
+
+
 def stuck_packets(segment):
     """Packets that break the order rule, and the smallest margin in cells of those that keep it."""
     sent = [0, 0]
@@ -339,6 +368,17 @@
     runs.append(run)
 
     sweep_segment(modulations, runs)
+
+    # first_word: a new core RATE, then a new BANK, committed after the first word of core packet 2
+    # while both core buffers are full; then packet 2 on bank 1 and bank 0 committed again after
+    # its first word
+    core, enh = setting(6, "crc", 12), setting(5, "bch", 2)
+    run = Run("first_word", Meta(model.layer_register(core), model.layer_register(enh), injection(5.0), 8, 0x7000_0000),
+              point_tables(23, (12, 12), (2, 2)))
+    first_word_segment(run, core, setting(9, "crc", 12), enh)
+    first_word_segment(run, core, setting(6, "crc", 12, 1), enh)
+    first_word_segment(run, core, core, enh, setting(6, "crc", 12, 1))
+    runs.append(run)
     return runs
 
 
@@ -395,10 +435,13 @@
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
@@ -62,7 +62,7 @@
 
   typedef enum int {
     RUN_WORKLOAD, RUN_MODULATIONS, RUN_TYPE_A, RUN_SETTING_CHANGE, RUN_STALLS, RUN_SINK_STALL,
-    RUN_CORE_RESET, RUN_CTRL_RESET, RUN_POINT_LOAD, RUN_ORDER, RUN_DDR_LATENCY
+    RUN_CORE_RESET, RUN_CTRL_RESET, RUN_POINT_LOAD, RUN_ORDER, RUN_DDR_LATENCY, RUN_FIRST_WORD
   } run_t;
 
   typedef enum int { WORD_TAKEN, WORD_STUCK } word_outcome_t;
@@ -890,6 +890,7 @@
   bit          end_at_tlast = 1'b0;     // the segment's words end with the next pkt_tlast taken
   bit          restart_at_tlast = 1'b0; // and the source then has RESTART written
   bit          input_resumed = 1'b0;
+  bit          resume_at_response = 1'b0;   // the source goes on in the cycle after a RESTART response
 
   function automatic int layer_words(input logic [31:0] setting);
     int k_payload;
@@ -1071,6 +1072,10 @@
   task automatic restart_at_boundary();
     if (!last_word_tlast)
       fail("RESTART at a packet boundary written with a packet open");
+    if (resume_at_response) begin
+      restart_on_edge(1'b0, 32'h0, 1'b0, 1'b0, "RESTART at a packet boundary");
+      return;
+    end
     csr_acquire();
     halt_expected = 1'b0;
     write_okay(CTRL_ADDR, CTRL_RESTART);
@@ -1080,6 +1085,93 @@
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
@@ -1174,6 +1266,69 @@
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
   // The packet of codeword 2 of a layer is taken only once codeword 0 is read out, so cells flow
   // while it is sent. The reset cuts it, and the packet after it holds the RESTART.
   task automatic find_cut_packets(input int segment, output int cut_word, output int restart_word);
@@ -1493,6 +1648,68 @@
       @(posedge clk);
   endtask
 
+  // A setting record inside a packet is committed beside the source, which goes on with the packet's
+  // words at once, so the COMMIT lands while they wait for a buffer. The packet keeps the settings
+  // committed when its first word was taken.
+  int packet_commits = 0;
+  int packet_commits_open = 0;      // the packet was still open after the COMMIT response
+
+  // A commit that moves BANK off the bank of a packet whose words wait for a buffer leaves that bank
+  // locked for the packet, so a load of it is refused and changes nothing. The load covers the words
+  // that 4096NUC reads. The caller holds the csr port.
+  localparam int WAITING_LOAD_WORDS = 32;
+  int waiting_loads = 0;
+  int waiting_loads_alone = 0;      // no held codeword, committed BANK or pending switch named the bank
+
+  task automatic load_waiting_bank(input int layer, input int bank);
+    logic [31:0] status;
+    logic [1:0] response;
+    int words_taken;
+    int word;
+    bit alone;
+    words_taken = open_words[layer];
+    read_status(status);
+    alone = !status[STATUS_PENDING + layer] && committed[layer][12] != 1'(bank) && packet_bank[layer] != 1'(bank) &&
+            previous_bank[layer] != 1'(bank);
+    $display("layer %0d loads bank %0d, which its packet was accepted with, %0d words taken, STATUS %08h, cycle %0d",
+             layer, bank, words_taken, status, cycle);
+
+    for (int offset = 0; offset < WAITING_LOAD_WORDS; offset++) begin
+      word = bank * 128 + offset;
+      csr_write(table_address(layer, word), ~table_shadow[layer * 256 + word], response);
+      if (response != SLVERR)
+        fail($sformatf("point write to layer %0d word %0d (%03h) answered %s while a packet accepted with bank %0d waits for a buffer, expected SLVERR",
+                       layer, word, table_address(layer, word), response == OKAY ? "OKAY" : $sformatf("response %0d", response), bank));
+    end
+    for (int offset = 0; offset < WAITING_LOAD_WORDS; offset++)
+      table_check(layer, bank * 128 + offset, "point word read back after the load refused for a waiting packet");
+
+    // The load proves nothing once the packet has a buffer, whose tag also locks the bank.
+    if (open_words[layer] != words_taken)
+      fail($sformatf("layer %0d took packet words during the load of bank %0d (%0d, then %0d), so its first word no longer waited",
+                     layer, bank, words_taken, open_words[layer]));
+    waiting_loads = waiting_loads + 1;
+    if (alone)
+      waiting_loads_alone = waiting_loads_alone + 1;
+  endtask
+
+  task automatic commit_in_packet(input int layer, input logic [31:0] value);
+    fork
+      begin
+        csr_acquire();
+        $display("layer %0d commits %08h with %0d words of its packet taken, cycle %0d", layer, value, open_words[layer], cycle);
+        write_setting(layer, value);
+        commit();
+        packet_commits = packet_commits + 1;
+        if (open_words[layer] != 0)
+          packet_commits_open = packet_commits_open + 1;
+        if (open_words[layer] != 0 && value[12] != open_bank[layer])
+          load_waiting_bank(layer, int'(open_bank[layer]));
+        csr_release();
+      end
+    join_none
+  endtask
+
   task automatic setting_record(input logic [3:0] kind, input logic [31:0] value);
     int index;
     index = kind == 4'h8 ? CORE_CFG : kind == 4'h9 ? ENH_CFG : LDM_CFG;
@@ -1500,6 +1717,8 @@
       wait_pairs_out();
     if (run == RUN_POINT_LOAD && index != LDM_CFG && value[12] != committed[index][12])
       point_load_switch(index, value);
+    else if (index != LDM_CFG && open_words[index] != 0)
+      commit_in_packet(index, value);
     else begin
       csr_acquire();
       write_setting(index, value);
@@ -1678,14 +1897,27 @@
       else if (kind <= 4'h3) begin
         hold_at_pause(index);
         source_record = index;
-        send_word(data, kind[0], kind[1], outcome);
+        outcome = WORD_TAKEN;
+        if (restart_at_tlast && kind[0]) begin
+          restart_at_tlast = 1'b0;
+          restart_on_edge(1'b1, data, kind[0], kind[1], "RESTART one cycle after the last word of a packet");
+        end
+        else
+          send_word(data, kind[0], kind[1], outcome);
 
         // The source goes on with the stuck packet after rst_n, and the halted input discards it.
+        // RESTART is answered on the edge after the packet's last word.
         if (outcome == WORD_STUCK) begin
           order_break();
           end_at_tlast = 1'b1;
           restart_at_tlast = 1'b1;
-          send_word(data, kind[0], kind[1], outcome);
+          outcome = WORD_TAKEN;
+          if (kind[0]) begin
+            restart_at_tlast = 1'b0;
+            restart_on_edge(1'b1, data, kind[0], kind[1], "RESTART one cycle after the last word of a packet");
+          end
+          else
+            send_word(data, kind[0], kind[1], outcome);
         end
 
         // the rest of the segment is dropped once the input runs again
@@ -1939,11 +2171,13 @@
       "point_load":     run = RUN_POINT_LOAD;
       "order":          run = RUN_ORDER;
       "ddr_latency":    run = RUN_DDR_LATENCY;
+      "first_word":     run = RUN_FIRST_WORD;
       default:          fail($sformatf("unknown run %s", test_name));
     endcase
     seed = 1 + int'(run);
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_cycles=%d", max_cycles));
+    resume_at_response = run == RUN_CTRL_RESET;
 
     ddr_aw_ready_pct = 90;
     ddr_w_ready_pct = 90;
@@ -2004,7 +2238,9 @@
   task automatic load_case();
     string folder;
     int total;
-    folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases";
+    folder = {folder, "/", test_name, "/"};
     $readmemh({folder, "meta.hex"}, meta);
     $readmemh({folder, "points.hex"}, points);
     $readmemh({folder, "packets.hex"}, records);
@@ -2140,9 +2376,14 @@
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
@@ -2157,6 +2398,16 @@
       RUN_ORDER: begin
         if (order_breaks == 0 || discarded_words == 0)
           fail("the order break did not deadlock the input, or the input discarded nothing after it");
+        if (restarts_after_last_word != 1 || responses_resumed != 1)
+          fail($sformatf("%0d RESTART responses one cycle after a packet's last word, %0d checked", restarts_after_last_word, responses_resumed));
+      end
+      RUN_FIRST_WORD: begin
+        if (packet_commits == 0 || packet_commits_open != packet_commits)
+          fail($sformatf("first_word: %0d commits inside a packet, %0d of them with the packet still open", packet_commits, packet_commits_open));
+        if (waiting_loads_alone == 0)
+          fail($sformatf("first_word: %0d loads of a waiting packet's bank, none of a bank that nothing else locked", waiting_loads));
+        $display("first_word: %0d loads of a waiting packet's bank refused, %0d of them locked by the waiting first word alone",
+                 waiting_loads, waiting_loads_alone);
       end
       default: ;
     endcase
