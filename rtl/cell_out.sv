// Output register stage of the cell stream, with a skid entry and the cell count.
module cell_out (
  input  logic        clk,
  input  logic        rst_n,       // core reset
  input  logic        rst_both_n,  // reset of both domains
  input  logic        ti_valid,
  output logic        ti_ready,
  input  logic [31:0] ti_data,
  output logic        cell_tvalid,
  input  logic        cell_tready,
  output logic [31:0] cell_tdata,
  output logic [31:0] cell_count
);

  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        ready_q;
  logic        sent_q;
  logic [31:0] count_q;

  logic take;
  logic pop;
  logic out_free;

  assign take     = ti_valid & ready_q;
  assign pop      = out_valid_q & cell_tready;
  assign out_free = ~out_valid_q | pop;

  // OUTPUT REGISTER
  // Only the reset of both domains clears the offered cell, so a cell stays offered through rst_n alone.
  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else if (out_free) begin
      if (skid_valid_q) begin
        out_valid_q <= 1'b1;
        out_data_q  <= skid_data_q;
      end else if (take) begin
        out_valid_q <= 1'b1;
        out_data_q  <= ti_data;
      end else begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // SKID ENTRY
  // The skid entry and the ready flag belong to the core domain, so a cell not yet offered is dropped with the chains.
  logic skid_valid_next;

  always_comb begin
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid_q | take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      ready_q      <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~out_free) begin
      skid_data_q <= ti_data;
    end
  end

  // CELL COUNT
  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      sent_q  <= 1'b0;
      count_q <= '0;
    end else begin
      sent_q <= pop;
      if (sent_q) begin
        count_q <= count_q + 32'd1;
      end
    end
  end

  assign ti_ready    = ready_q;
  assign cell_tvalid = out_valid_q;
  assign cell_tdata  = out_data_q;
  assign cell_count  = count_q;

endmodule
