// Packet input skid buffer, layer routing, order check and input halt.
module pkt_in (
  input  logic        clk,
  input  logic        rst_n,          // core reset
  input  logic        rst_both_n,     // reset of both domains
  input  logic        restart,        // RESTART written, one cycle
  output logic        input_halted,

  // PINS
  input  logic        pkt_tvalid,
  output logic        pkt_tready,
  input  logic [31:0] pkt_tdata,
  input  logic        pkt_tlast,
  input  logic        pkt_tdest,

  // CORE CHAIN
  output logic        core_in_valid,
  input  logic        core_in_ready,
  output logic [31:0] core_in_data,
  output logic        core_in_last,
  input  logic        core_buf_full,
  input  logic        core_rd_starved,

  // ENHANCED CHAIN
  output logic        enh_in_valid,
  input  logic        enh_in_ready,
  output logic [31:0] enh_in_data,
  output logic        enh_in_last,
  input  logic        enh_buf_full,
  input  logic        enh_rd_starved,

  output logic        order_event
);

  // INPUT SIDE
  // A word's layer comes from the first word of its packet. The packet boundary follows discarded
  // words too, and only the reset of both domains clears it.
  logic accept;
  logic take;          // accepted and passed on
  logic first_word;    // next word accepted starts a packet
  logic packet_layer;
  logic word_layer;
  logic halted;

  assign accept = pkt_tvalid && pkt_tready;
  assign take = accept && !halted;
  assign word_layer = first_word ? pkt_tdest : packet_layer;

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      first_word <= 1'b1;
      packet_layer <= 1'b0;
    end else if (accept) begin
      first_word <= pkt_tlast;
      packet_layer <= word_layer;
    end
  end

  // INPUT HALT
  // A reset of the core domain alone halts the input, because the source may be inside a packet.
  // The reset of both domains holds core_reset_prev at 1, so a core reset that comes with it, as at
  // power-up, never halts the input, whichever pin rises first.
  logic core_reset_prev;  // core domain in reset in the last cycle
  logic restart_armed;
  logic halt_enter;
  logic restart_now;
  logic boundary_next;

  assign halt_enter = !rst_n && !core_reset_prev;
  assign restart_now = rst_n && halted && (restart || restart_armed);
  assign boundary_next = accept ? pkt_tlast : first_word;

  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      core_reset_prev <= 1'b1;
      halted <= 1'b0;
      restart_armed <= 1'b0;
    end else begin
      core_reset_prev <= !rst_n;
      if (halt_enter) begin
        halted <= 1'b1;
      end else if (restart_now && boundary_next) begin
        halted <= 1'b0;
      end
      restart_armed <= restart_now && !boundary_next;
    end
  end

  assign input_halted = halted;

  // SKID BUFFER
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_layer;
  logic        head_first;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_layer;
  logic        skid_first;
  logic        head_ready;
  logic        head_take;
  logic        head_load;
  logic        skid_load;

  assign head_ready = head_layer ? enh_in_ready : core_in_ready;
  assign head_take = head_valid && head_ready;
  assign head_load = !head_valid || head_take;
  assign skid_load = take && !head_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pkt_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid || take;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (head_load) begin
        skid_valid <= 1'b0;
      end
      pkt_tready <= !(skid_load || (skid_valid && !head_load));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : pkt_tdata;
      head_last <= skid_valid ? skid_last : pkt_tlast;
      head_layer <= skid_valid ? skid_layer : word_layer;
      head_first <= skid_valid ? skid_first : first_word;
    end
    if (skid_load) begin
      skid_data <= pkt_tdata;
      skid_last <= pkt_tlast;
      skid_layer <= word_layer;
      skid_first <= first_word;
    end
  end

  // ROUTING
  assign core_in_valid = head_valid && !head_layer;
  assign enh_in_valid = head_valid && head_layer;
  assign core_in_data = head_data;
  assign enh_in_data = head_data;
  assign core_in_last = head_last;
  assign enh_in_last = head_last;

  // ORDER CHECK
  // The head waits on a layer with no free buffer while the other layer has
  // nothing to map. At a legal edge of the order window this can hold for a
  // few cycles while the freed buffer's state settles, so only a wait that
  // lasts ORDER_WAIT_CYCLES counts, and it counts once.
  localparam int ORDER_WAIT_CYCLES = 256;

  logic       order_wait;
  logic [8:0] order_wait_count;

  assign order_wait = head_valid && head_first && !head_ready && (head_layer ? (enh_buf_full && core_rd_starved) : (core_buf_full && enh_rd_starved));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_wait_count <= '0;
      order_event <= 1'b0;
    end else begin
      order_event <= order_wait && (order_wait_count == 9'(ORDER_WAIT_CYCLES - 1));
      if (!order_wait) begin
        order_wait_count <= '0;
      end else if (order_wait_count != 9'(ORDER_WAIT_CYCLES)) begin
        order_wait_count <= order_wait_count + 9'd1;
      end
    end
  end

endmodule
