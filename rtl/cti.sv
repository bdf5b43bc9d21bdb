// Convolutional time interleaver with its DDR delay lines, both cell FIFOs and the AXI4 master.
module cti #(
  parameter int READ_GAP = 1024           // a write of slot t waits for the reads up to slot t - READ_GAP
) (
  input  logic        clk,
  input  logic        rst_n,              // core reset
  input  logic        rst_both_n,         // reset of both domains
  input  logic        cg_test,

  // SUPERPOSED CELLS
  input  logic        sp_valid,
  output logic        sp_ready,
  input  logic [31:0] sp_data,

  // INTERLEAVED CELLS
  output logic        ti_valid,
  input  logic        ti_ready,
  output logic [31:0] ti_data,

  // SETTINGS
  input  logic [10:0] cfg_rows,
  input  logic [9:0]  cfg_ddr_base,

  // DDR MASTER
  output logic        ddr_awvalid,
  input  logic        ddr_awready,
  output logic [31:0] ddr_awaddr,
  output logic [7:0]  ddr_awlen,
  output logic [2:0]  ddr_awsize,
  output logic [1:0]  ddr_awburst,
  output logic        ddr_wvalid,
  input  logic        ddr_wready,
  output logic [63:0] ddr_wdata,
  output logic [7:0]  ddr_wstrb,
  output logic        ddr_wlast,
  input  logic        ddr_bvalid,
  output logic        ddr_bready,
  input  logic [1:0]  ddr_bresp,          // not checked
  output logic        ddr_arvalid,
  input  logic        ddr_arready,
  output logic [31:0] ddr_araddr,
  output logic [7:0]  ddr_arlen,
  output logic [2:0]  ddr_arsize,
  output logic [1:0]  ddr_arburst,
  input  logic        ddr_rvalid,
  output logic        ddr_rready,
  input  logic [63:0] ddr_rdata,
  input  logic [1:0]  ddr_rresp,          // not checked
  input  logic        ddr_rlast           // not checked
);

  localparam int RECORDS = 32;            // slot records, far below READ_GAP
  localparam int HELD = 16;               // row-0 cells waiting in their records
  localparam int BEATS = 16;              // W beats formed and not yet offered
  localparam int BURSTS = 16;             // bursts waiting for B
  localparam int READS = 16;              // reads waiting for R
  localparam int WORDS = 512;             // FIFO macro depth
  localparam int AHEAD = 4;               // prefetch behind each FIFO read port

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_BYPASS = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;

  // RESTART
  // After rst_n the datapath stays idle until every owed beat is done, then loads the settings
  // for one cycle and runs.
  logic run_q;
  logic load_q;
  logic drained;
  logic start;

  assign start = !run_q && !load_q && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      load_q <= start;
      if (load_q) begin
        run_q <= 1'b1;
      end
    end
  end

  // SETTINGS
  logic        settings_clk;
  logic [10:0] rows_decoded;
  logic [10:0] rows_q;
  logic [9:0]  base_q;
  logic [9:0]  rows_before_last_q;        // N - 2
  logic        one_row_q;
  logic [20:0] step_back_q;               // 1 - N, the cell step from one row to the next

  assign rows_decoded = (cfg_rows == 11'd0 || cfg_rows > 11'd1024) ? 11'd1024 : cfg_rows;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (!run_q),
    .test_enable (cg_test),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!load_q) begin
      rows_q <= rows_decoded;
      base_q <= cfg_ddr_base;
    end
    rows_before_last_q <= 10'(rows_q - 11'd2);
    one_row_q <= rows_q == 11'd1;
    step_back_q <= 21'd1 - 21'(rows_q);
  end

  // INPUT SLOT COUNTERS
  // in_cell_q is t - jN, negative while slot t is still zero-filled on the first lap.
  logic        take;
  logic [20:0] in_slot_q;
  logic [20:0] in_slot_next;
  logic [9:0]  in_row_q;
  logic        in_first_q;                // row 0
  logic        in_last_q;                 // row N - 1
  logic [20:0] in_cell_q;
  logic        lapped_q;
  logic [1:0]  in_kind;

  assign in_slot_next = in_slot_q + 21'd1;

  always_comb begin
    if (in_first_q) begin
      in_kind = KIND_BYPASS;
    end else if (!lapped_q && !in_slot_q[20] && in_cell_q[20]) begin
      in_kind = KIND_FILL;
    end else begin
      in_kind = KIND_READ;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot_q <= '0;
      in_row_q <= '0;
      in_first_q <= 1'b1;
      in_last_q <= 1'b0;
      in_cell_q <= '0;
      lapped_q <= 1'b0;
    end else begin
      lapped_q <= lapped_q || in_slot_q[20];
      if (load_q) begin
        in_last_q <= rows_q == 11'd1;
      end
      if (take) begin
        in_slot_q <= in_slot_next;
        if (in_last_q) begin
          in_row_q <= '0;
          in_first_q <= 1'b1;
          in_last_q <= one_row_q;
          in_cell_q <= in_slot_next;
        end else begin
          in_row_q <= in_row_q + 10'd1;
          in_first_q <= 1'b0;
          in_last_q <= in_row_q == rows_before_last_q;
          in_cell_q <= in_cell_q + step_back_q;
        end
      end
    end
  end

  // SLOT RECORDS
  // Each slot taken leaves a record: its kind and the half of the DDR beat that holds its cell.
  // Row-0 cells wait in their own FIFO beside the records.
  logic [2:0]  record_q [RECORDS];
  logic [5:0]  rec_tail_q;
  logic [5:0]  rec_head_q;
  logic [5:0]  rec_pass_q;                // first record not yet passed by the read pointer
  logic [5:0]  rec_count_q;
  logic        head_pop;
  logic        held_room;
  logic        wr_room;

  logic [31:0] held_q [HELD];
  logic [3:0]  held_tail_q;
  logic [3:0]  held_head_q;
  logic [4:0]  held_count_q;
  logic        held_pop;

  assign held_room = held_count_q != 5'(HELD);
  assign sp_ready = run_q && rec_count_q != 6'(RECORDS) && (in_first_q ? held_room : wr_room);
  assign take = sp_valid && sp_ready;

  always_ff @(posedge clk) begin
    if (take) begin
      record_q[rec_tail_q[4:0]] <= {in_kind, in_cell_q[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (take && in_first_q) begin
      held_q[held_tail_q] <= sp_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_tail_q <= '0;
      rec_count_q <= '0;
      held_tail_q <= '0;
      held_head_q <= '0;
      held_count_q <= '0;
    end else begin
      if (take) begin
        rec_tail_q <= rec_tail_q + 6'd1;
      end
      rec_count_q <= rec_count_q + 6'(take) - 6'(head_pop);
      if (take && in_first_q) begin
        held_tail_q <= held_tail_q + 4'd1;
      end
      if (held_pop) begin
        held_head_q <= held_head_q + 4'd1;
      end
      held_count_q <= held_count_q + 5'(take && in_first_q) - 5'(held_pop);
    end
  end

  // U_FIFO_WR WRITE SIDE
  // Cells of rows 1 and up go to u_fifo_wr in slot order.
  logic        wr_push;
  logic [9:0]  wr_in_q;
  logic [9:0]  wr_out_q;
  logic [9:0]  wr_used_q;                 // written and not yet read out
  logic        wr_fetch;

  assign wr_push = take && !in_first_q;
  assign wr_room = wr_used_q != 10'(WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_in_q <= '0;
      wr_out_q <= '0;
      wr_used_q <= '0;
    end else begin
      if (wr_push) begin
        wr_in_q <= wr_in_q + 10'd1;
      end
      if (wr_fetch) begin
        wr_out_q <= wr_out_q + 10'd1;
      end
      wr_used_q <= wr_used_q + 10'(wr_push) - 10'(wr_fetch);
    end
  end

  logic [31:0] wr_rdata;

  sram_512x32 u_fifo_wr (
    .clk      (clk),
    .p0_en    (wr_push),
    .p0_we    (1'b1),
    .p0_mask  (4'hF),
    .p0_addr  (wr_in_q[8:0]),
    .p0_wdata (sp_data),
    .p0_rdata (),
    .p1_en    (wr_fetch),
    .p1_addr  (wr_out_q[8:0]),
    .p1_rdata (wr_rdata)
  );

  // U_FIFO_WR PREFETCH
  // Reads are requested while the prefetch has room for them, so the W loader can take two cells a cycle.
  logic [31:0] wpf_q [AHEAD];
  logic [1:0]  wpf_head_q;
  logic [1:0]  wpf_tail_q;
  logic [2:0]  wpf_count_q;               // cells held
  logic [2:0]  wpf_booked_q;              // cells held or on their way
  logic [2:0]  wr_flight_q;               // read requests, 1 to 3 cycles old
  logic [1:0]  wpf_pop;
  logic [31:0] wpf_first;
  logic [31:0] wpf_second;

  assign wr_fetch = run_q && wr_used_q != 10'd0 && wpf_booked_q != 3'(AHEAD);
  assign wpf_first = wpf_q[wpf_head_q];
  assign wpf_second = wpf_q[wpf_head_q + 2'd1];

  always_ff @(posedge clk) begin
    if (wr_flight_q[2]) begin
      wpf_q[wpf_tail_q] <= wr_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_flight_q <= '0;
      wpf_head_q <= '0;
      wpf_tail_q <= '0;
      wpf_count_q <= '0;
      wpf_booked_q <= '0;
    end else begin
      wr_flight_q <= {wr_flight_q[1:0], wr_fetch};
      if (wr_flight_q[2]) begin
        wpf_tail_q <= wpf_tail_q + 2'd1;
      end
      wpf_head_q <= wpf_head_q + wpf_pop;
      wpf_count_q <= wpf_count_q + 3'(wr_flight_q[2]) - 3'(wpf_pop);
      wpf_booked_q <= wpf_booked_q + 3'(wr_fetch) - 3'(wpf_pop);
    end
  end

  // BURST FORMER
  // The former walks the slots in order, one a cycle, and adds each cell of rows 1 and up to the open
  // burst once the cell is in u_fifo_wr. It commits the burst as soon as it cannot add the next slot,
  // so it never waits for cells that have not come. A beat whose upper cell has not come goes out
  // with its lower half only, and the upper cell starts the next burst at the same address.
  logic [20:0] bf_slot_q;
  logic [9:0]  bf_row_q;
  logic        bf_first_q;
  logic        bf_last_q;
  logic [9:0]  unassigned_q;              // cells in u_fifo_wr not yet in a burst
  logic        open_q;
  logic        lower_q;                   // lower half of the beat at bf_slot_q is in the open burst
  logic [4:0]  open_beats_q;              // beats formed for the open burst
  logic [18:0] open_beat_q;               // address of its first beat, slot bits 19:1
  logic [5:0]  walked_q;                  // slots walked since the last burst's end
  logic [5:0]  span_q;                    // slots up to the open burst's last cell
  logic [20:0] gap_q;
  logic        rule_b_q;
  logic [20:0] head_slot_q;               // slot of the oldest record, every read before it returned

  logic        bf_ddr;
  logic        beat_done;
  logic        fits;
  logic        have_cell;
  logic        beat_room;
  logic        burst_room;
  logic        awvalid_q;
  logic        walk;
  logic        commit;
  logic        beat_push;
  logic [2:0]  beat_word;                 // last, upper, lower

  assign bf_ddr = !bf_first_q;
  assign beat_done = bf_slot_q[0] && (lower_q || bf_ddr);
  assign fits = !open_q || bf_slot_q[4:0] != 5'd0;
  assign have_cell = !bf_ddr || (unassigned_q != 10'd0 && rule_b_q);
  assign walk = run_q && !one_row_q && fits && have_cell && (!beat_done || beat_room);
  assign commit = run_q && open_q && !walk && !awvalid_q && burst_room && (!lower_q || beat_room);
  assign beat_push = (walk && beat_done) || (commit && lower_q);

  always_comb begin
    if (walk) begin
      beat_word = {1'b0, bf_ddr, lower_q};
    end else begin
      beat_word = 3'b101;
    end
  end

  // Rule b, two registered steps behind the walk: the slot walked may be two ahead of gap_q, and
  // the head never moves back, so a margin of two slots keeps the rule. A write is then held at
  // most three slots earlier than the rule needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= '0;
      rule_b_q <= 1'b0;
    end else begin
      gap_q <= bf_slot_q - head_slot_q;
      rule_b_q <= $signed(gap_q) < $signed(21'(READ_GAP - 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_slot_q <= '0;
      bf_row_q <= '0;
      bf_first_q <= 1'b1;
      bf_last_q <= 1'b0;
    end else begin
      if (load_q) begin
        bf_last_q <= rows_q == 11'd1;
      end
      if (walk) begin
        bf_slot_q <= bf_slot_q + 21'd1;
        if (bf_last_q) begin
          bf_row_q <= '0;
          bf_first_q <= 1'b1;
          bf_last_q <= one_row_q;
        end else begin
          bf_row_q <= bf_row_q + 10'd1;
          bf_first_q <= 1'b0;
          bf_last_q <= bf_row_q == rows_before_last_q;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unassigned_q <= '0;
      open_q <= 1'b0;
      lower_q <= 1'b0;
      open_beats_q <= '0;
      open_beat_q <= '0;
      walked_q <= '0;
      span_q <= '0;
    end else begin
      unassigned_q <= unassigned_q + 10'(wr_push) - 10'(walk && bf_ddr);

      // open burst
      if (walk) begin
        walked_q <= walked_q + 6'd1;
        if (bf_ddr) begin
          open_q <= 1'b1;
          span_q <= walked_q + 6'd1;
          if (!open_q) begin
            open_beat_q <= bf_slot_q[19:1];
          end
        end
        lower_q <= !bf_slot_q[0] && bf_ddr;
        if (beat_done) begin
          open_beats_q <= open_beats_q + 5'd1;
        end
      end

      // commit
      if (commit) begin
        open_q <= 1'b0;
        lower_q <= 1'b0;
        open_beats_q <= '0;
        walked_q <= walked_q - span_q;
      end
    end
  end

  // BEAT QUEUE
  // Beats of the open burst wait past the commit pointer, and rst_n drops them. Committed beats are
  // owed to the slave and stay through rst_n. The count of beats held serves only the former, and
  // is 0 again by the restart, when every owed beat has gone.
  logic [2:0] beat_q [BEATS];
  logic [4:0] beat_head_q;
  logic [4:0] beat_commit_q;
  logic [4:0] beat_tail_q;
  logic [4:0] beat_tail_next;
  logic [4:0] beat_used_q;
  logic [4:0] beat_used_step;
  logic       w_take;

  assign beat_room = beat_used_q != 5'(BEATS);
  assign beat_tail_next = beat_tail_q + 5'(beat_push);

  // Both steps come late in the cycle, so they only select among precomputed counts.
  always_comb begin
    case ({beat_push, w_take})
      2'b10: beat_used_step = beat_used_q + 5'd1;
      2'b01: beat_used_step = beat_used_q - 5'd1;
      default: beat_used_step = beat_used_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_q[beat_tail_q[3:0]] <= beat_word;
    end else if (commit) begin
      beat_q[4'(beat_tail_q[3:0] - 4'd1)][2] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      beat_head_q <= '0;
      beat_commit_q <= '0;
      beat_tail_q <= '0;
      beat_used_q <= '0;
    end else begin
      if (!run_q) begin
        beat_tail_q <= beat_commit_q;
        beat_used_q <= '0;
      end else begin
        beat_tail_q <= beat_tail_next;
        beat_used_q <= beat_used_step;
      end
      if (commit) begin
        beat_commit_q <= beat_tail_next;
      end
      if (w_take) begin
        beat_head_q <= beat_head_q + 5'd1;
      end
    end
  end

  // AW CHANNEL
  // A new burst is committed only while the address register is empty, so AWREADY reaches no
  // further than AWVALID.
  logic [28:0] aw_beat_q;
  logic [3:0]  aw_len_q;

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      awvalid_q <= 1'b0;
      aw_beat_q <= '0;
      aw_len_q <= '0;
    end else begin
      if (commit) begin
        awvalid_q <= 1'b1;
        aw_beat_q <= {base_q, open_beat_q};
        aw_len_q <= 4'(open_beats_q + 5'(lower_q) - 5'd1);
      end else if (ddr_awready) begin
        awvalid_q <= 1'b0;
      end
    end
  end

  assign ddr_awvalid = awvalid_q;
  assign ddr_awaddr = {aw_beat_q, 3'b000};
  assign ddr_awlen = {4'd0, aw_len_q};
  assign ddr_awsize = 3'd3;
  assign ddr_awburst = 2'd1;

  // W CHANNEL
  // W beats go out as soon as their burst is committed, whatever the AW channel does. The pin
  // register keeps an offered beat through rst_n. The spare register behind it holds a beat not yet
  // offered, whose strobes are cleared when it moves up during a drain. The spare loads every beat
  // formed, whether it keeps it or not, so WREADY steers only the pin register.
  logic        wvalid_q;
  logic [63:0] wdata_q;
  logic [7:0]  wstrb_q;
  logic        wlast_q;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic [7:0]  spare_strb_q;
  logic        spare_last_q;
  logic        w_open;                    // the pin register takes a beat this cycle
  logic        w_free;
  logic [2:0]  w_beat;
  logic [1:0]  w_cells;
  logic [63:0] w_data;
  logic [7:0]  w_strb;

  assign w_beat = beat_q[beat_head_q[3:0]];
  assign w_cells = 2'(w_beat[0]) + 2'(w_beat[1]);
  assign w_free = !(wvalid_q && spare_valid_q);
  assign w_take = beat_head_q != beat_commit_q && w_free && (!run_q || wpf_count_q >= 3'(w_cells));
  assign wpf_pop = (w_take && run_q) ? w_cells : 2'd0;
  assign w_open = !wvalid_q || ddr_wready;

  assign w_data[31:0] = wpf_first;
  assign w_data[63:32] = w_beat[0] ? wpf_second : wpf_first;
  assign w_strb = run_q ? {{4{w_beat[1]}}, {4{w_beat[0]}}} : 8'h00;

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      wvalid_q <= 1'b0;
      wstrb_q <= '0;
      wlast_q <= 1'b0;
      spare_valid_q <= 1'b0;
      spare_strb_q <= '0;
      spare_last_q <= 1'b0;
    end else begin
      if (w_open) begin
        if (spare_valid_q) begin
          wvalid_q <= 1'b1;
          wstrb_q <= run_q ? spare_strb_q : 8'h00;
          wlast_q <= spare_last_q;
        end else begin
          wvalid_q <= w_take;
          wstrb_q <= w_strb;
          wlast_q <= w_take && w_beat[2];   // beat store has no reset, so an idle slot must not reach the pin
        end
        spare_valid_q <= spare_valid_q && w_take;
      end else begin
        spare_valid_q <= spare_valid_q || w_take;
      end
      if (w_take) begin
        spare_strb_q <= w_strb;
        spare_last_q <= w_beat[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_open && (spare_valid_q || w_take)) begin
      wdata_q <= spare_valid_q ? spare_data_q : w_data;
    end
    if (w_take) begin
      spare_data_q <= w_data;
    end
  end

  assign ddr_wvalid = wvalid_q;
  assign ddr_wdata = wdata_q;
  assign ddr_wstrb = wstrb_q;
  assign ddr_wlast = wlast_q;

  // B CHANNEL
  // Each committed burst leaves the slots from the end of the burst before up to its last cell.
  // When its B comes, the write-acknowledged slot moves on by that many slots, so it is always the
  // last slot of the newest burst acknowledged plus one.
  logic [5:0]  burst_span_q [BURSTS];
  logic [4:0]  burst_head_q;
  logic [4:0]  burst_tail_q;
  logic [4:0]  burst_count_q;
  logic        b_q;
  logic [20:0] write_acked_q;

  assign ddr_bready = 1'b1;
  assign burst_room = burst_count_q != 5'(BURSTS);

  always_ff @(posedge clk) begin
    if (commit) begin
      burst_span_q[burst_tail_q[3:0]] <= span_q;
    end
  end

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      b_q <= 1'b0;
      burst_head_q <= '0;
      burst_tail_q <= '0;
      burst_count_q <= '0;
    end else begin
      b_q <= ddr_bvalid;
      burst_count_q <= burst_count_q + 5'(commit) - 5'(b_q);
      if (commit) begin
        burst_tail_q <= burst_tail_q + 5'd1;
      end
      if (b_q) begin
        burst_head_q <= burst_head_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_acked_q <= '0;
    end else if (b_q && run_q) begin
      write_acked_q <= write_acked_q + 21'(burst_span_q[burst_head_q[3:0]]);
    end
  end

  // READ POINTER
  // The pointer passes the records in slot order and issues a read for each read record once
  // rule a allows it. Its counters give the cell t - jN of the record that it points at.
  logic [20:0] rp_slot_q;
  logic [9:0]  rp_row_q;
  logic        rp_last_q;
  logic [20:0] rp_cell_q;
  logic        rp_valid;
  logic [1:0]  rp_kind;
  logic        rp_step;
  logic        rule_a_q;
  logic [20:0] acked_ahead;
  logic        issue;
  logic        arvalid_q;
  logic [4:0]  reads_owed_q;

  assign rp_valid = rec_pass_q != rec_tail_q;
  assign rp_kind = record_q[rec_pass_q[4:0]][2:1];
  assign issue = run_q && rp_valid && rp_kind == KIND_READ && rule_a_q && !arvalid_q
                 && reads_owed_q != 5'(READS);
  assign rp_step = run_q && rp_valid && (rp_kind != KIND_READ || issue);
  assign acked_ahead = write_acked_q - rp_cell_q;

  // Rule a, one registered step: a result is used only if the pointer stayed put while it was
  // formed, and the acknowledged slot never moves back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_a_q <= 1'b0;
    end else begin
      rule_a_q <= !rp_step && !acked_ahead[20] && acked_ahead != 21'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_pass_q <= '0;
      rp_slot_q <= '0;
      rp_row_q <= '0;
      rp_last_q <= 1'b0;
      rp_cell_q <= '0;
    end else begin
      if (load_q) begin
        rp_last_q <= rows_q == 11'd1;
      end
      if (rp_step) begin
        rec_pass_q <= rec_pass_q + 6'd1;
        rp_slot_q <= rp_slot_q + 21'd1;
        if (rp_last_q) begin
          rp_row_q <= '0;
          rp_last_q <= one_row_q;
          rp_cell_q <= rp_slot_q + 21'd1;
        end else begin
          rp_row_q <= rp_row_q + 10'd1;
          rp_last_q <= rp_row_q == rows_before_last_q;
          rp_cell_q <= rp_cell_q + step_back_q;
        end
      end
    end
  end

  // AR CHANNEL
  logic [28:0] ar_beat_q;
  logic        r_fire;

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      arvalid_q <= 1'b0;
      ar_beat_q <= '0;
      reads_owed_q <= '0;
    end else begin
      if (issue) begin
        arvalid_q <= 1'b1;
        ar_beat_q <= {base_q, rp_cell_q[19:1]};
      end else if (ddr_arready) begin
        arvalid_q <= 1'b0;
      end
      reads_owed_q <= reads_owed_q + 5'(issue) - 5'(r_fire);
    end
  end

  assign ddr_arvalid = arvalid_q;
  assign ddr_araddr = {ar_beat_q, 3'b000};
  assign ddr_arlen = 8'd0;
  assign ddr_arsize = 3'd3;
  assign ddr_arburst = 2'd1;

  // R CHANNEL
  // A beat is handled in the cycle after it is taken, so RREADY is raised only for an issued read
  // at the head with room behind it, and never in the cycle after a beat. While the datapath is
  // idle, owed beats are taken and dropped.
  logic        rready_q;
  logic        r_q;
  logic [31:0] r_cell_q;
  logic        rready_next;
  logic [2:0]  head_record;

  assign r_fire = rready_q && ddr_rvalid;

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      rready_q <= 1'b0;
      r_q <= 1'b0;
    end else begin
      rready_q <= rready_next;
      r_q <= r_fire;
    end
  end

  // RREADY is high only while the head record is the read that the beat answers, so the head
  // picks the half as the beat is taken.
  always_ff @(posedge clk) begin
    r_cell_q <= head_record[0] ? ddr_rdata[63:32] : ddr_rdata[31:0];
  end

  assign ddr_rready = rready_q;

  // RECORD HEAD
  // The head writes u_fifo_rd in slot order: the R beat of a read record, the held cell of a
  // row-0 record, or 0 for a zero-fill record.
  logic [1:0]  second_kind;
  logic [1:0]  head_kind;
  logic [5:0]  passed;
  logic        rd_room;
  logic        rd_room_2;
  logic        head_other;
  logic [31:0] head_cell;
  logic [9:0]  rd_in_q;
  logic [9:0]  rd_used_q;

  assign head_record = record_q[rec_head_q[4:0]];
  assign second_kind = record_q[5'(rec_head_q[4:0] + 5'd1)][2:1];
  assign head_kind = head_record[2:1];
  assign passed = rec_pass_q - rec_head_q;
  assign rd_room = rd_used_q != 10'(WORDS);
  assign rd_room_2 = rd_used_q < 10'(WORDS - 1);
  assign head_other = run_q && rec_count_q != 6'd0 && head_kind != KIND_READ && rd_room;
  assign head_pop = (run_q && r_q) || head_other;
  assign held_pop = head_other && head_kind == KIND_BYPASS;

  always_comb begin
    if (r_q) begin
      head_cell = r_cell_q;
    end else if (head_kind == KIND_BYPASS) begin
      head_cell = held_q[held_head_q];
    end else begin
      head_cell = '0;
    end
  end

  always_comb begin
    if (!run_q) begin
      rready_next = reads_owed_q != 5'd0;
    end else if (r_fire || !rd_room_2) begin
      rready_next = 1'b0;
    end else if (head_pop) begin
      rready_next = rec_count_q > 6'd1 && second_kind == KIND_READ && passed > 6'd1;
    end else begin
      rready_next = rec_count_q != 6'd0 && head_kind == KIND_READ && passed != 6'd0;
    end
  end

  // The read-returned slot trails the head by a cycle, which only makes rule b stricter.
  logic head_popped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_head_q <= '0;
      head_popped_q <= 1'b0;
      head_slot_q <= '0;
    end else begin
      if (head_pop) begin
        rec_head_q <= rec_head_q + 6'd1;
      end
      head_popped_q <= head_pop;
      if (head_popped_q) begin
        head_slot_q <= head_slot_q + 21'd1;
      end
    end
  end

  // U_FIFO_RD
  logic [9:0]  rd_out_q;
  logic        rd_fetch;
  logic [31:0] rd_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_in_q <= '0;
      rd_out_q <= '0;
      rd_used_q <= '0;
    end else begin
      if (head_pop) begin
        rd_in_q <= rd_in_q + 10'd1;
      end
      if (rd_fetch) begin
        rd_out_q <= rd_out_q + 10'd1;
      end
      rd_used_q <= rd_used_q + 10'(head_pop) - 10'(rd_fetch);
    end
  end

  sram_512x32 u_fifo_rd (
    .clk      (clk),
    .p0_en    (head_pop),
    .p0_we    (1'b1),
    .p0_mask  (4'hF),
    .p0_addr  (rd_in_q[8:0]),
    .p0_wdata (head_cell),
    .p0_rdata (),
    .p1_en    (rd_fetch),
    .p1_addr  (rd_out_q[8:0]),
    .p1_rdata (rd_rdata)
  );

  // OUTPUT PREFETCH
  logic [31:0] opf_q [AHEAD];
  logic [1:0]  opf_head_q;
  logic [1:0]  opf_tail_q;
  logic [2:0]  opf_count_q;
  logic [2:0]  opf_booked_q;
  logic [2:0]  rd_flight_q;
  logic        ti_take;

  assign rd_fetch = run_q && rd_used_q != 10'd0 && opf_booked_q != 3'(AHEAD);
  assign ti_valid = opf_count_q != 3'd0;
  assign ti_data = opf_q[opf_head_q];
  assign ti_take = ti_valid && ti_ready;

  always_ff @(posedge clk) begin
    if (rd_flight_q[2]) begin
      opf_q[opf_tail_q] <= rd_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_flight_q <= '0;
      opf_head_q <= '0;
      opf_tail_q <= '0;
      opf_count_q <= '0;
      opf_booked_q <= '0;
    end else begin
      rd_flight_q <= {rd_flight_q[1:0], rd_fetch};
      if (rd_flight_q[2]) begin
        opf_tail_q <= opf_tail_q + 2'd1;
      end
      if (ti_take) begin
        opf_head_q <= opf_head_q + 2'd1;
      end
      opf_count_q <= opf_count_q + 3'(rd_flight_q[2]) - 3'(ti_take);
      opf_booked_q <= opf_booked_q + 3'(rd_fetch) - 3'(ti_take);
    end
  end

  // DRAIN
  assign drained = !awvalid_q && !wvalid_q && !spare_valid_q && beat_head_q == beat_commit_q
                   && burst_head_q == burst_tail_q && !b_q && !arvalid_q && reads_owed_q == 5'd0 && !r_q;

endmodule
