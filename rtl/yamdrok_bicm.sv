// ATSC 3.0 BICM and LDM framer, two layers to time-interleaved cells.
module yamdrok_bicm
  import bicm_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         ctrl_clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // PACKET INPUT
  input  logic         pkt_tvalid,
  output logic         pkt_tready,
  input  logic [31:0]  pkt_tdata,
  input  logic         pkt_tlast,
  input  logic         pkt_tdest,

  // CELL OUTPUT
  output logic         cell_tvalid,
  input  logic         cell_tready,
  output logic [31:0]  cell_tdata,

  // CAPTURE BUS
  input  logic         cap_in_valid,
  input  logic [127:0] cap_in_data,
  output logic         cap_out_valid,
  output logic [127:0] cap_out_data,

  // DDR MASTER
  output logic         ddr_awvalid,
  input  logic         ddr_awready,
  output logic [31:0]  ddr_awaddr,
  output logic [7:0]   ddr_awlen,
  output logic [2:0]   ddr_awsize,
  output logic [1:0]   ddr_awburst,
  output logic         ddr_wvalid,
  input  logic         ddr_wready,
  output logic [63:0]  ddr_wdata,
  output logic [7:0]   ddr_wstrb,
  output logic         ddr_wlast,
  input  logic         ddr_bvalid,
  output logic         ddr_bready,
  input  logic [1:0]   ddr_bresp,
  output logic         ddr_arvalid,
  input  logic         ddr_arready,
  output logic [31:0]  ddr_araddr,
  output logic [7:0]   ddr_arlen,
  output logic [2:0]   ddr_arsize,
  output logic [1:0]   ddr_arburst,
  input  logic         ddr_rvalid,
  output logic         ddr_rready,
  input  logic [63:0]  ddr_rdata,
  input  logic [1:0]   ddr_rresp,
  input  logic         ddr_rlast,

  // REGISTER INTERFACE
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // Clock gates run freely while scan is shifted or test mode is on.
  logic cg_test;

  assign cg_test = test_mode | scan_en;

  // RESETS
  // Every register of the function takes a reset that is asserted and released on its own clock,
  // through a second synchroniser behind the asynchronously asserted one. An asynchronous clear
  // would let a register that outlives the reset sample logic cleared in the same instant, a path
  // that static timing does not see.
  logic rst_core_n;        // first stage
  logic rst_core_sync_n;   // core domain
  logic rst_ctrl_n;        // first stage
  logic rst_ctrl_sync_n;   // register domain
  logic rst_both_n;        // first stage
  logic rst_both_sync_n;   // state that outlives a reset of one domain
  logic both_pins_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_ctrl (
    .clk       (ctrl_clk),
    .rst_in_n  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ctrl_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_ctrl_sync (
    .clk       (ctrl_clk),
    .rst_in_n  (rst_ctrl_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ctrl_sync_n)
  );

  // The reset of both domains is the OR of the two pins, synchronised on clk. It asserts only while
  // both pins are low and releases when either rises, so a reset of one domain alone keeps the DDR
  // master's owed beats, the offered cell, the packet boundary and the committed settings.
  assign both_pins_n = rst_n | ctrl_rst_n;

  reset_sync u_rst_both (
    .clk       (clk),
    .rst_in_n  (both_pins_n),
    .test_mode (test_mode),
    .rst_out_n (rst_both_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_rst_both_sync (
    .clk       (clk),
    .rst_in_n  (rst_both_n),
    .test_mode (test_mode),
    .rst_out_n (rst_both_sync_n)
  );

  // SETTINGS
  layer_cfg_t  core_cfg;
  layer_cfg_t  enh_cfg;
  logic [15:0] ldm_alpha;
  logic [15:0] ldm_beta;
  logic [10:0] cti_rows;
  logic [9:0]  cti_ddr_base;

  // PACKET INPUT
  logic        core_in_valid;
  logic        core_in_ready;
  logic [31:0] core_in_data;
  logic        core_in_last;
  logic        core_buf_full;
  logic        core_rd_starved;
  logic        enh_in_valid;
  logic        enh_in_ready;
  logic [31:0] enh_in_data;
  logic        enh_in_last;
  logic        enh_buf_full;
  logic        enh_rd_starved;
  logic        order_event;
  logic        input_restart;
  logic        input_halted;

  pkt_in u_pkt_in (
    .clk             (clk),
    .rst_n           (rst_core_sync_n),
    .rst_both_n      (rst_both_sync_n),
    .restart         (input_restart),
    .input_halted    (input_halted),
    .pkt_tvalid      (pkt_tvalid),
    .pkt_tready      (pkt_tready),
    .pkt_tdata       (pkt_tdata),
    .pkt_tlast       (pkt_tlast),
    .pkt_tdest       (pkt_tdest),
    .core_in_valid   (core_in_valid),
    .core_in_ready   (core_in_ready),
    .core_in_data    (core_in_data),
    .core_in_last    (core_in_last),
    .core_buf_full   (core_buf_full),
    .core_rd_starved (core_rd_starved),
    .enh_in_valid    (enh_in_valid),
    .enh_in_ready    (enh_in_ready),
    .enh_in_data     (enh_in_data),
    .enh_in_last     (enh_in_last),
    .enh_buf_full    (enh_buf_full),
    .enh_rd_starved  (enh_rd_starved),
    .order_event     (order_event)
  );

  // CHAINS
  logic        core_len_err;
  logic        core_cell_valid;
  logic        core_cell_ready;
  logic [15:0] core_cell_i;
  logic [15:0] core_cell_q;
  logic        core_pt_req;
  logic        core_pt_ack;
  logic [31:0] core_pt_rdata;
  logic        core_bank_in_use;
  logic        core_bank_pending;
  logic [1:0]  core_bank_locked;
  logic        core_ldpc_req;
  logic [3:0]  core_ldpc_rate;
  logic [8:0]  core_ldpc_index;
  logic        core_ldpc_gnt;
  logic        core_ldpc_valid;
  logic [13:0] core_ldpc_addr;
  logic        core_ldpc_row_last;
  logic        core_ldpc_table_last;
  logic        core_gw_req;
  logic [3:0]  core_gw_rate;
  logic [2:0]  core_gw_mod;
  logic [5:0]  core_gw_index;
  logic        core_gw_gnt;
  logic        core_gw_valid;
  logic [5:0]  core_gw_group;

  logic        enh_len_err;
  logic        enh_cell_valid;
  logic        enh_cell_ready;
  logic [15:0] enh_cell_i;
  logic [15:0] enh_cell_q;
  logic        enh_pt_req;
  logic        enh_pt_ack;
  logic [31:0] enh_pt_rdata;
  logic        enh_bank_in_use;
  logic        enh_bank_pending;
  logic [1:0]  enh_bank_locked;
  logic        enh_ldpc_req;
  logic [3:0]  enh_ldpc_rate;
  logic [8:0]  enh_ldpc_index;
  logic        enh_ldpc_gnt;
  logic        enh_ldpc_valid;
  logic [13:0] enh_ldpc_addr;
  logic        enh_ldpc_row_last;
  logic        enh_ldpc_table_last;
  logic        enh_gw_req;
  logic [3:0]  enh_gw_rate;
  logic [2:0]  enh_gw_mod;
  logic [5:0]  enh_gw_index;
  logic        enh_gw_gnt;
  logic        enh_gw_valid;
  logic [5:0]  enh_gw_group;

  logic        pt_we;
  logic [7:0]  pt_addr;
  logic [31:0] pt_wdata;

  bicm_chain u_core (
    .clk             (clk),
    .rst_n           (rst_core_sync_n),
    .cg_test         (cg_test),
    .cfg             (core_cfg),
    .in_valid        (core_in_valid),
    .in_ready        (core_in_ready),
    .in_data         (core_in_data),
    .in_last         (core_in_last),
    .buf_full        (core_buf_full),
    .rd_starved      (core_rd_starved),
    .len_err         (core_len_err),
    .cell_valid      (core_cell_valid),
    .cell_ready      (core_cell_ready),
    .cell_i          (core_cell_i),
    .cell_q          (core_cell_q),
    .pt_req          (core_pt_req),
    .pt_we           (pt_we),
    .pt_addr         (pt_addr),
    .pt_wdata        (pt_wdata),
    .pt_ack          (core_pt_ack),
    .pt_rdata        (core_pt_rdata),
    .bank_in_use     (core_bank_in_use),
    .bank_pending    (core_bank_pending),
    .bank_locked     (core_bank_locked),
    .ldpc_req        (core_ldpc_req),
    .ldpc_rate       (core_ldpc_rate),
    .ldpc_index      (core_ldpc_index),
    .ldpc_gnt        (core_ldpc_gnt),
    .ldpc_valid      (core_ldpc_valid),
    .ldpc_addr       (core_ldpc_addr),
    .ldpc_row_last   (core_ldpc_row_last),
    .ldpc_table_last (core_ldpc_table_last),
    .gw_req          (core_gw_req),
    .gw_rate         (core_gw_rate),
    .gw_mod          (core_gw_mod),
    .gw_index        (core_gw_index),
    .gw_gnt          (core_gw_gnt),
    .gw_valid        (core_gw_valid),
    .gw_group        (core_gw_group)
  );

  bicm_chain u_enh (
    .clk             (clk),
    .rst_n           (rst_core_sync_n),
    .cg_test         (cg_test),
    .cfg             (enh_cfg),
    .in_valid        (enh_in_valid),
    .in_ready        (enh_in_ready),
    .in_data         (enh_in_data),
    .in_last         (enh_in_last),
    .buf_full        (enh_buf_full),
    .rd_starved      (enh_rd_starved),
    .len_err         (enh_len_err),
    .cell_valid      (enh_cell_valid),
    .cell_ready      (enh_cell_ready),
    .cell_i          (enh_cell_i),
    .cell_q          (enh_cell_q),
    .pt_req          (enh_pt_req),
    .pt_we           (pt_we),
    .pt_addr         (pt_addr),
    .pt_wdata        (pt_wdata),
    .pt_ack          (enh_pt_ack),
    .pt_rdata        (enh_pt_rdata),
    .bank_in_use     (enh_bank_in_use),
    .bank_pending    (enh_bank_pending),
    .bank_locked     (enh_bank_locked),
    .ldpc_req        (enh_ldpc_req),
    .ldpc_rate       (enh_ldpc_rate),
    .ldpc_index      (enh_ldpc_index),
    .ldpc_gnt        (enh_ldpc_gnt),
    .ldpc_valid      (enh_ldpc_valid),
    .ldpc_addr       (enh_ldpc_addr),
    .ldpc_row_last   (enh_ldpc_row_last),
    .ldpc_table_last (enh_ldpc_table_last),
    .gw_req          (enh_gw_req),
    .gw_rate         (enh_gw_rate),
    .gw_mod          (enh_gw_mod),
    .gw_index        (enh_gw_index),
    .gw_gnt          (enh_gw_gnt),
    .gw_valid        (enh_gw_valid),
    .gw_group        (enh_gw_group)
  );

  // CODE TABLES
  fec_tables u_tables (
    .clk                  (clk),
    .rst_n                (rst_core_sync_n),
    .core_ldpc_req        (core_ldpc_req),
    .core_ldpc_rate       (core_ldpc_rate),
    .core_ldpc_index      (core_ldpc_index),
    .core_ldpc_gnt        (core_ldpc_gnt),
    .core_ldpc_valid      (core_ldpc_valid),
    .core_ldpc_addr       (core_ldpc_addr),
    .core_ldpc_row_last   (core_ldpc_row_last),
    .core_ldpc_table_last (core_ldpc_table_last),
    .core_gw_req          (core_gw_req),
    .core_gw_rate         (core_gw_rate),
    .core_gw_mod          (core_gw_mod),
    .core_gw_index        (core_gw_index),
    .core_gw_gnt          (core_gw_gnt),
    .core_gw_valid        (core_gw_valid),
    .core_gw_group        (core_gw_group),
    .enh_ldpc_req         (enh_ldpc_req),
    .enh_ldpc_rate        (enh_ldpc_rate),
    .enh_ldpc_index       (enh_ldpc_index),
    .enh_ldpc_gnt         (enh_ldpc_gnt),
    .enh_ldpc_valid       (enh_ldpc_valid),
    .enh_ldpc_addr        (enh_ldpc_addr),
    .enh_ldpc_row_last    (enh_ldpc_row_last),
    .enh_ldpc_table_last  (enh_ldpc_table_last),
    .enh_gw_req           (enh_gw_req),
    .enh_gw_rate          (enh_gw_rate),
    .enh_gw_mod           (enh_gw_mod),
    .enh_gw_index         (enh_gw_index),
    .enh_gw_gnt           (enh_gw_gnt),
    .enh_gw_valid         (enh_gw_valid),
    .enh_gw_group         (enh_gw_group)
  );

  // SUPERPOSITION
  logic        sp_valid;
  logic        sp_ready;
  logic [31:0] sp_data;

  superpos u_superpos (
    .clk        (clk),
    .rst_n      (rst_core_sync_n),
    .alpha      (ldm_alpha),
    .beta       (ldm_beta),
    .core_valid (core_cell_valid),
    .core_ready (core_cell_ready),
    .core_i     (core_cell_i),
    .core_q     (core_cell_q),
    .enh_valid  (enh_cell_valid),
    .enh_ready  (enh_cell_ready),
    .enh_i      (enh_cell_i),
    .enh_q      (enh_cell_q),
    .sp_valid   (sp_valid),
    .sp_ready   (sp_ready),
    .sp_data    (sp_data)
  );

  // TIME INTERLEAVER
  logic        ti_valid;
  logic        ti_ready;
  logic [31:0] ti_data;

  cti u_cti (
    .clk          (clk),
    .rst_n        (rst_core_sync_n),
    .rst_both_n   (rst_both_sync_n),
    .cg_test      (cg_test),
    .sp_valid     (sp_valid),
    .sp_ready     (sp_ready),
    .sp_data      (sp_data),
    .ti_valid     (ti_valid),
    .ti_ready     (ti_ready),
    .ti_data      (ti_data),
    .cfg_rows     (cti_rows),
    .cfg_ddr_base (cti_ddr_base),
    .ddr_awvalid  (ddr_awvalid),
    .ddr_awready  (ddr_awready),
    .ddr_awaddr   (ddr_awaddr),
    .ddr_awlen    (ddr_awlen),
    .ddr_awsize   (ddr_awsize),
    .ddr_awburst  (ddr_awburst),
    .ddr_wvalid   (ddr_wvalid),
    .ddr_wready   (ddr_wready),
    .ddr_wdata    (ddr_wdata),
    .ddr_wstrb    (ddr_wstrb),
    .ddr_wlast    (ddr_wlast),
    .ddr_bvalid   (ddr_bvalid),
    .ddr_bready   (ddr_bready),
    .ddr_bresp    (ddr_bresp),
    .ddr_arvalid  (ddr_arvalid),
    .ddr_arready  (ddr_arready),
    .ddr_araddr   (ddr_araddr),
    .ddr_arlen    (ddr_arlen),
    .ddr_arsize   (ddr_arsize),
    .ddr_arburst  (ddr_arburst),
    .ddr_rvalid   (ddr_rvalid),
    .ddr_rready   (ddr_rready),
    .ddr_rdata    (ddr_rdata),
    .ddr_rresp    (ddr_rresp),
    .ddr_rlast    (ddr_rlast)
  );

  // CELL OUTPUT
  logic [31:0] cell_count;

  cell_out u_cell_out (
    .clk         (clk),
    .rst_n       (rst_core_sync_n),
    .rst_both_n  (rst_both_sync_n),
    .ti_valid    (ti_valid),
    .ti_ready    (ti_ready),
    .ti_data     (ti_data),
    .cell_tvalid (cell_tvalid),
    .cell_tready (cell_tready),
    .cell_tdata  (cell_tdata),
    .cell_count  (cell_count)
  );

  // CAPTURE BUS
  cap_pipe u_cap (
    .clk           (clk),
    .cap_in_valid  (cap_in_valid),
    .cap_in_data   (cap_in_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_data  (cap_out_data)
  );

  // REGISTERS
  csr u_csr (
    .ctrl_clk          (ctrl_clk),
    .clk               (clk),
    .rst_ctrl_sync_n   (rst_ctrl_sync_n),
    .rst_core_sync_n   (rst_core_sync_n),
    .rst_both_sync_n   (rst_both_sync_n),
    .cg_test           (cg_test),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (csr_awready),
    .csr_awaddr        (csr_awaddr),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (csr_wready),
    .csr_wdata         (csr_wdata),
    .csr_wstrb         (csr_wstrb),
    .csr_bvalid        (csr_bvalid),
    .csr_bready        (csr_bready),
    .csr_bresp         (csr_bresp),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (csr_arready),
    .csr_araddr        (csr_araddr),
    .csr_rvalid        (csr_rvalid),
    .csr_rready        (csr_rready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .core_cfg          (core_cfg),
    .enh_cfg           (enh_cfg),
    .ldm_alpha         (ldm_alpha),
    .ldm_beta          (ldm_beta),
    .cti_rows          (cti_rows),
    .cti_ddr_base      (cti_ddr_base),
    .core_pt_req       (core_pt_req),
    .enh_pt_req        (enh_pt_req),
    .pt_we             (pt_we),
    .pt_addr           (pt_addr),
    .pt_wdata          (pt_wdata),
    .core_pt_ack       (core_pt_ack),
    .core_pt_rdata     (core_pt_rdata),
    .enh_pt_ack        (enh_pt_ack),
    .enh_pt_rdata      (enh_pt_rdata),
    .core_bank_in_use  (core_bank_in_use),
    .core_bank_pending (core_bank_pending),
    .core_bank_locked  (core_bank_locked),
    .enh_bank_in_use   (enh_bank_in_use),
    .enh_bank_pending  (enh_bank_pending),
    .enh_bank_locked   (enh_bank_locked),
    .input_restart     (input_restart),
    .input_halted      (input_halted),
    .order_event       (order_event),
    .core_len_err      (core_len_err),
    .enh_len_err       (enh_len_err),
    .cell_count        (cell_count)
  );

endmodule
