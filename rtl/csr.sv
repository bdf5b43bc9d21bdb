// AXI4-Lite register slave with the settings commit and the point table window.
module csr
  import bicm_pkg::*;
(
  input  logic              ctrl_clk,
  input  logic              clk,
  input  logic              rst_ctrl_sync_n,  // register reset, on ctrl_clk
  input  logic              rst_core_sync_n,  // core reset, on clk
  input  logic              rst_both_sync_n,  // reset of both domains, on clk
  input  logic              cg_test,

  // AXI4-Lite slave
  input  logic              csr_awvalid,
  output logic              csr_awready,
  input  logic [11:0]       csr_awaddr,
  input  logic              csr_wvalid,
  output logic              csr_wready,
  input  logic [31:0]       csr_wdata,
  input  logic [3:0]        csr_wstrb,
  output logic              csr_bvalid,
  input  logic              csr_bready,
  output logic [1:0]        csr_bresp,
  input  logic              csr_arvalid,
  output logic              csr_arready,
  input  logic [11:0]       csr_araddr,
  output logic              csr_rvalid,
  input  logic              csr_rready,
  output logic [31:0]       csr_rdata,
  output logic [1:0]        csr_rresp,

  // committed settings, clk domain
  output layer_cfg_t        core_cfg,
  output layer_cfg_t        enh_cfg,
  output logic [15:0]       ldm_alpha,
  output logic [15:0]       ldm_beta,
  output logic [10:0]       cti_rows,
  output logic [9:0]        cti_ddr_base,

  // point table port 0 of both chains, clk domain
  output logic              core_pt_req,
  output logic              enh_pt_req,
  output logic              pt_we,
  output logic [7:0]        pt_addr,
  output logic [31:0]       pt_wdata,
  input  logic              core_pt_ack,
  input  logic [31:0]       core_pt_rdata,
  input  logic              enh_pt_ack,
  input  logic [31:0]       enh_pt_rdata,
  input  logic              core_bank_in_use,
  input  logic              core_bank_pending,
  input  logic [1:0]        core_bank_locked,
  input  logic              enh_bank_in_use,
  input  logic              enh_bank_pending,
  input  logic [1:0]        enh_bank_locked,

  // input halt, clk domain
  output logic              input_restart,
  input  logic              input_halted,

  // events and counts, clk domain
  input  logic              order_event,
  input  logic              core_len_err,
  input  logic              enh_len_err,
  input  logic [31:0]       cell_count
);

  localparam logic [31:0] ID_VALUE = 32'h5942_4943;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Reset settings, fields {bank, mod, outer, rate}
  localparam layer_cfg_t CORE_DEFAULT = {1'b0, 3'd0, 1'b0, 4'd4};
  localparam layer_cfg_t ENH_DEFAULT  = {1'b0, 3'd5, 1'b0, 4'd4};

  // Register word index, offset / 4
  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_CTRL        = 10'h001;
  localparam logic [9:0] INDEX_CORE_CFG    = 10'h002;
  localparam logic [9:0] INDEX_ENH_CFG     = 10'h003;
  localparam logic [9:0] INDEX_LDM_CFG     = 10'h004;
  localparam logic [9:0] INDEX_CTI_CFG     = 10'h005;
  localparam logic [9:0] INDEX_DDR_BASE    = 10'h006;
  localparam logic [9:0] INDEX_STATUS      = 10'h008;
  localparam logic [9:0] INDEX_ORDER_COUNT = 10'h009;
  localparam logic [9:0] INDEX_CELL_COUNT  = 10'h00a;

  typedef enum logic [3:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    EXEC,
    ACTION,
    COMMIT_WAIT,
    POINT_WAIT,
    WRITE_RESP,
    READ_RESP
  } state_t;

  // ACCESS REGISTERS
  state_t      state_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic [9:0]  index_q;       // address bits 11:2
  logic [31:0] wdata_q;
  logic        write_q;       // access is a write

  // Staged settings, clock-gated
  layer_cfg_t  staged_core_q;
  layer_cfg_t  staged_enh_q;
  logic [31:0] staged_ldm_q;
  logic [10:0] staged_rows_q;
  logic [9:0]  staged_base_q;

  // Actions that reach the clk domain
  logic [4:0]  stage_load_q;
  logic        commit_start_q;
  logic        restart_start_q;
  logic        point_start_q;
  logic        commit_toggle_q;
  logic        restart_toggle_q;
  logic        point_toggle_q;

  // clk side of the handshakes
  logic        commit_seen_q;
  logic        restart_seen_q;
  logic        point_seen_q;
  logic        point_done_q;
  logic        point_busy_q;
  logic        point_error_q;
  logic [31:0] point_rdata_q;
  logic        core_req_q;
  logic        enh_req_q;

  // Status
  logic        order_err_q;
  logic        len_err_q;
  logic [15:0] order_count_q;
  logic [1:0]  order_sent_q;  // event counts modulo 4, clk side
  logic [1:0]  len_sent_q;
  logic [1:0]  order_seen_q;
  logic [1:0]  len_seen_q;
  logic [1:0]  core_locked_q;
  logic [1:0]  enh_locked_q;
  logic [3:0]  bank_status_q;

  // DECODE
  logic point_hit;
  logic point_enh;
  logic reg_hit;
  logic commit_hit;
  logic restart_hit;
  logic status_clear;
  logic commit_busy;
  logic point_pending;
  logic [31:0] read_value;

  assign point_hit     = index_q[9] ^ index_q[8];
  assign point_enh     = index_q[9];
  assign reg_hit       = index_q[9:8] == 2'b00;
  assign commit_hit    = write_q & (index_q == INDEX_CTRL) & wdata_q[0];
  assign restart_hit   = write_q & (index_q == INDEX_CTRL) & wdata_q[1];
  assign status_clear  = (state_q == ACTION) & write_q & (index_q == INDEX_STATUS);
  assign commit_busy   = commit_toggle_q ^ commit_seen_q;
  assign point_pending = point_toggle_q ^ point_done_q;

  // AXI4-LITE HANDSHAKE
  // A write is taken first when both kinds are offered.
  always_ff @(posedge ctrl_clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      state_q   <= IDLE;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
      rvalid_q  <= 1'b0;
      rdata_q   <= '0;
      rresp_q   <= RESP_OKAY;
    end else begin
      case (state_q)
        IDLE: begin
          if (csr_awvalid & csr_wvalid) begin
            awready_q <= 1'b1;
            wready_q  <= 1'b1;
            state_q   <= WRITE_ACCEPT;
          end else if (csr_arvalid & ~csr_awvalid & ~csr_wvalid) begin
            arready_q <= 1'b1;
            state_q   <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          awready_q <= 1'b0;
          wready_q  <= 1'b0;
          state_q   <= EXEC;
        end

        READ_ACCEPT: begin
          arready_q <= 1'b0;
          state_q   <= EXEC;
        end

        EXEC: begin
          state_q <= ACTION;
        end

        ACTION: begin
          if (point_hit) begin
            state_q <= POINT_WAIT;
          end else if (commit_hit) begin
            state_q <= COMMIT_WAIT;
          end else if (write_q) begin
            bvalid_q <= 1'b1;
            bresp_q  <= RESP_OKAY;
            state_q  <= WRITE_RESP;
          end else begin
            rvalid_q <= 1'b1;
            rdata_q  <= read_value;
            rresp_q  <= RESP_OKAY;
            state_q  <= READ_RESP;
          end
        end

        COMMIT_WAIT: begin
          if (!commit_busy) begin
            bvalid_q <= 1'b1;
            bresp_q  <= RESP_OKAY;
            state_q  <= WRITE_RESP;
          end
        end

        POINT_WAIT: begin
          if (!point_pending) begin
            if (write_q) begin
              bvalid_q <= 1'b1;
              bresp_q  <= point_error_q ? RESP_SLVERR : RESP_OKAY;
              state_q  <= WRITE_RESP;
            end else begin
              rvalid_q <= 1'b1;
              rdata_q  <= point_rdata_q;
              rresp_q  <= point_error_q ? RESP_SLVERR : RESP_OKAY;
              state_q  <= READ_RESP;
            end
          end
        end

        WRITE_RESP: begin
          if (csr_bready) begin
            bvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        READ_RESP: begin
          if (csr_rready) begin
            rvalid_q <= 1'b0;
            state_q  <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Address and data are held from the handshake to the response, and csr_wstrb is not used.
  always_ff @(posedge ctrl_clk) begin
    if (state_q == WRITE_ACCEPT) begin
      index_q <= csr_awaddr[11:2];
      wdata_q <= csr_wdata;
      write_q <= 1'b1;
    end else if (state_q == READ_ACCEPT) begin
      index_q <= csr_araddr[11:2];
      write_q <= 1'b0;
    end
  end

  assign csr_awready = awready_q;
  assign csr_wready  = wready_q;
  assign csr_arready = arready_q;
  assign csr_bvalid  = bvalid_q;
  assign csr_bresp   = bresp_q;
  assign csr_rvalid  = rvalid_q;
  assign csr_rdata   = rdata_q;
  assign csr_rresp   = rresp_q;

  // ACTION STROBES
  always_ff @(posedge ctrl_clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      stage_load_q    <= '0;
      commit_start_q  <= 1'b0;
      restart_start_q <= 1'b0;
      point_start_q   <= 1'b0;
    end else begin
      stage_load_q[0] <= (state_q == EXEC) & write_q & (index_q == INDEX_CORE_CFG);
      stage_load_q[1] <= (state_q == EXEC) & write_q & (index_q == INDEX_ENH_CFG);
      stage_load_q[2] <= (state_q == EXEC) & write_q & (index_q == INDEX_LDM_CFG);
      stage_load_q[3] <= (state_q == EXEC) & write_q & (index_q == INDEX_CTI_CFG);
      stage_load_q[4] <= (state_q == EXEC) & write_q & (index_q == INDEX_DDR_BASE);
      commit_start_q  <= (state_q == EXEC) & commit_hit;
      restart_start_q <= (state_q == EXEC) & restart_hit;
      point_start_q   <= (state_q == EXEC) & point_hit;
    end
  end

  // STAGED SETTINGS
  // A staged register loads only in the access that writes it, and accesses are served one at a
  // time, so the staged values hold still while a commit is in flight.
  logic [4:0] staged_clk;
  layer_cfg_t register_cfg;

  assign register_cfg = {wdata_q[12], wdata_q[10:8], wdata_q[4], wdata_q[3:0]};

  // The gates stay open while the reset is low, so a two-state simulator, which resets only on a
  // clock or reset edge, also clears these registers.
  for (genvar i = 0; i < 5; i++) begin : g_staged_gate
    clock_gate u_gate (
      .clk         (ctrl_clk),
      .enable      (stage_load_q[i] | ~rst_ctrl_sync_n),
      .test_enable (cg_test),
      .gated_clk   (staged_clk[i])
    );
  end

  always_ff @(posedge staged_clk[0] or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      staged_core_q <= CORE_DEFAULT;
    end else begin
      staged_core_q <= register_cfg;
    end
  end

  always_ff @(posedge staged_clk[1] or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      staged_enh_q <= ENH_DEFAULT;
    end else begin
      staged_enh_q <= register_cfg;
    end
  end

  always_ff @(posedge staged_clk[2] or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      staged_ldm_q <= 32'h8000_4000;
    end else begin
      staged_ldm_q <= wdata_q;
    end
  end

  always_ff @(posedge staged_clk[3] or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      staged_rows_q <= 11'd16;
    end else begin
      staged_rows_q <= wdata_q[10:0];
    end
  end

  always_ff @(posedge staged_clk[4] or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      staged_base_q <= '0;
    end else begin
      staged_base_q <= wdata_q[31:22];
    end
  end

  // COMMIT AND RESTART
  always_ff @(posedge ctrl_clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      commit_toggle_q  <= 1'b0;
      restart_toggle_q <= 1'b0;
      point_toggle_q   <= 1'b0;
    end else begin
      if (commit_start_q) begin
        commit_toggle_q <= ~commit_toggle_q;
      end
      if (restart_start_q) begin
        restart_toggle_q <= ~restart_toggle_q;
      end
      if (point_start_q) begin
        point_toggle_q <= ~point_toggle_q;
      end
    end
  end

  // The clocks are synchronous and timed together, so the toggles are compared without a synchroniser.
  logic commit_new;
  logic core_in_reset;

  assign commit_new    = commit_toggle_q ^ commit_seen_q;
  assign core_in_reset = ~rst_core_sync_n;
  assign input_restart = restart_toggle_q ^ restart_seen_q;

  always_ff @(posedge clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      commit_seen_q  <= 1'b0;
      restart_seen_q <= 1'b0;
    end else begin
      commit_seen_q  <= commit_toggle_q;
      restart_seen_q <= restart_toggle_q;
    end
  end

  // SETTINGS REGISTERS
  // Only the reset of both domains clears the committed settings, so they apply unchanged after
  // either reset alone, and a commit during rst_n applies when the core domain leaves it.
  logic layer_clk;

  layer_cfg_t  core_cfg_q;
  layer_cfg_t  enh_cfg_q;
  logic [31:0] ldm_q;
  logic [10:0] rows_q;
  logic [9:0]  base_q;

  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (commit_new | ~rst_both_sync_n),
    .test_enable (cg_test),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk or negedge rst_both_sync_n) begin
    if (!rst_both_sync_n) begin
      core_cfg_q <= CORE_DEFAULT;
      enh_cfg_q  <= ENH_DEFAULT;
      ldm_q      <= 32'h8000_4000;
      rows_q     <= 11'd16;
      base_q     <= '0;
    end else begin
      core_cfg_q <= staged_core_q;
      enh_cfg_q  <= staged_enh_q;
      ldm_q      <= staged_ldm_q;
      rows_q     <= staged_rows_q;
      base_q     <= staged_base_q;
    end
  end

  assign core_cfg     = core_cfg_q;
  assign enh_cfg      = enh_cfg_q;
  assign ldm_alpha    = ldm_q[15:0];
  assign ldm_beta     = ldm_q[31:16];
  assign cti_rows     = rows_q;
  assign cti_ddr_base = base_q;

  // POINT TABLE ACCESS
  // A write into a locked bank, and any access while the core is in reset, is answered here with an error.
  logic point_request;
  logic bank_locked;
  logic point_refuse;
  logic point_ack;

  always_ff @(posedge clk) begin
    core_locked_q <= core_bank_locked;
    enh_locked_q  <= enh_bank_locked;
    bank_status_q <= {enh_bank_pending, core_bank_pending, enh_bank_in_use, core_bank_in_use};
  end

  // A chain keeps an access that the register reset abandoned, so no new request goes out before its answer.
  logic chain_busy_q;

  always_ff @(posedge clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      chain_busy_q <= 1'b0;
    end else if (core_req_q | enh_req_q) begin
      chain_busy_q <= 1'b1;
    end else if (core_pt_ack | enh_pt_ack) begin
      chain_busy_q <= 1'b0;
    end
  end

  assign point_request = (point_toggle_q ^ point_seen_q) & ~point_busy_q & ~chain_busy_q;
  assign bank_locked   = point_enh ? enh_locked_q[index_q[7]] : core_locked_q[index_q[7]];
  assign point_refuse  = core_in_reset | (write_q & bank_locked);
  assign point_ack     = point_enh ? enh_pt_ack : core_pt_ack;

  always_ff @(posedge clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      point_seen_q  <= 1'b0;
      point_done_q  <= 1'b0;
      point_busy_q  <= 1'b0;
      point_error_q <= 1'b0;
      point_rdata_q <= '0;
      core_req_q    <= 1'b0;
      enh_req_q     <= 1'b0;
    end else begin
      core_req_q <= 1'b0;
      enh_req_q  <= 1'b0;
      if (point_request) begin
        point_seen_q <= point_toggle_q;
        if (point_refuse) begin
          point_done_q  <= point_toggle_q;
          point_error_q <= 1'b1;
          point_rdata_q <= '0;
        end else begin
          point_busy_q <= 1'b1;
          core_req_q   <= ~point_enh;
          enh_req_q    <= point_enh;
        end
      end else if (point_busy_q) begin
        if (point_ack) begin
          point_done_q  <= point_seen_q;
          point_busy_q  <= 1'b0;
          point_error_q <= 1'b0;
          point_rdata_q <= point_enh ? enh_pt_rdata : core_pt_rdata;
        end else if (core_in_reset) begin
          point_done_q  <= point_seen_q;
          point_busy_q  <= 1'b0;
          point_error_q <= 1'b1;
          point_rdata_q <= '0;
        end
      end
    end
  end

  assign core_pt_req = core_req_q;
  assign enh_pt_req  = enh_req_q;
  assign pt_we       = write_q;
  assign pt_addr     = index_q[7:0];
  assign pt_wdata    = wdata_q;

  // EVENTS
  // Events are counted modulo 4 on clk, because two can come in one ctrl_clk cycle.
  always_ff @(posedge clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      order_sent_q <= '0;
      len_sent_q   <= '0;
    end else begin
      order_sent_q <= order_sent_q + {1'b0, order_event};
      len_sent_q   <= len_sent_q + {1'b0, core_len_err | enh_len_err};
    end
  end

  logic [1:0]  order_new;
  logic [1:0]  len_new;
  logic [16:0] order_sum;

  assign order_new = order_sent_q - order_seen_q;
  assign len_new   = len_sent_q - len_seen_q;
  assign order_sum = {1'b0, order_count_q} + {15'd0, order_new};

  always_ff @(posedge ctrl_clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      order_seen_q <= '0;
      len_seen_q   <= '0;
    end else begin
      order_seen_q <= order_sent_q;
      len_seen_q   <= len_sent_q;
    end
  end

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge ctrl_clk or negedge rst_ctrl_sync_n) begin
    if (!rst_ctrl_sync_n) begin
      order_err_q   <= 1'b0;
      len_err_q     <= 1'b0;
      order_count_q <= '0;
    end else begin
      if (order_new != 2'd0) begin
        order_err_q <= 1'b1;
      end else if (status_clear & wdata_q[0]) begin
        order_err_q <= 1'b0;
      end
      if (len_new != 2'd0) begin
        len_err_q <= 1'b1;
      end else if (status_clear & wdata_q[1]) begin
        len_err_q <= 1'b0;
      end
      order_count_q <= order_sum[16] ? 16'hffff : order_sum[15:0];
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    if (reg_hit) begin
      case (index_q)
        INDEX_ID: begin
          read_value = ID_VALUE;
        end
        INDEX_CORE_CFG: begin
          read_value = {19'd0, staged_core_q.bank, 1'b0, staged_core_q.mod, 3'd0, staged_core_q.outer, staged_core_q.rate};
        end
        INDEX_ENH_CFG: begin
          read_value = {19'd0, staged_enh_q.bank, 1'b0, staged_enh_q.mod, 3'd0, staged_enh_q.outer, staged_enh_q.rate};
        end
        INDEX_LDM_CFG: begin
          read_value = staged_ldm_q;
        end
        INDEX_CTI_CFG: begin
          read_value = {21'd0, staged_rows_q};
        end
        INDEX_DDR_BASE: begin
          read_value = {staged_base_q, 22'd0};
        end
        INDEX_STATUS: begin
          read_value = {21'd0, input_halted, commit_busy, core_in_reset, bank_status_q, 2'd0, len_err_q, order_err_q};
        end
        INDEX_ORDER_COUNT: begin
          read_value = {16'd0, order_count_q};
        end
        INDEX_CELL_COUNT: begin
          read_value = cell_count;
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

endmodule
