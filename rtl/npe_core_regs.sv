// ---------------------------------------------------------------
// npe_core_regs.sv : core registers and the tile access window
// ---------------------------------------------------------------
module npe_core_regs
  import npe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_rst_n,

  // Request from the APB clock domain
  input  logic                   request,
  input  logic                   request_write,
  input  logic [15:0]            request_addr,
  input  logic [31:0]            request_wdata,
  output logic                   acknowledge,
  output logic [31:0]            response_rdata,
  output logic                   response_error,

  // Status
  input  logic                   core_ready,
  input  logic                   armed,
  input  logic                   busy,
  input  logic                   step_ack,
  input  logic [15:0]            step,
  input  logic [31:0]            drops,

  // Control
  output logic                   run,
  output logic [3:0]             cluster_id,
  output logic                   step_write,
  output logic [15:0]            step_wdata,
  output logic                   drops_write,
  output logic [31:0]            drops_wdata,
  output logic                   drops_clear,

  // Tile configuration bus
  input  logic                   cfg_hold,
  output logic                   cfg_outstanding,
  output logic [TILES-1:0]       cfg_req_valid,
  output logic                   cfg_req_write,
  output logic [15:0]            cfg_req_addr,
  output logic [31:0]            cfg_req_wdata,
  output logic [3:0]             cfg_req_tag,
  input  logic [TILES-1:0]       cfg_rsp_valid,
  input  logic [TILES-1:0][31:0] cfg_rsp_rdata,
  input  logic [TILES-1:0]       cfg_rsp_error,
  input  logic [TILES-1:0][3:0]  cfg_rsp_tag
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    COLLECT,
    RESPOND
  } state_t;

  // ===============================================================
  // Local reset
  // ===============================================================

  // One register stage splits the core reset tree by unit
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ===============================================================
  // Request capture
  // ===============================================================

  // The request fields are held in pclk registers while the request is
  // high. A copy is taken so that an APB reset cannot change a tile
  // access that is still waiting to be issued.
  state_t      state_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if (state_q == IDLE && request && core_ready) begin
      write_q <= request_write;
      addr_q  <= request_addr;
      wdata_q <= request_wdata;
    end
  end

  // ===============================================================
  // Registers
  // ===============================================================

  logic        run_q;
  logic [3:0]  cluster_id_q;
  logic [15:0] window_addr_q;
  logic [1:0]  window_tile_q;
  logic        window_all_q;

  // ===============================================================
  // Decode
  // ===============================================================

  logic        window_access;
  logic        local_error;
  logic [31:0] local_rdata;
  logic [31:0] status_word;

  assign status_word = {28'd0, step_ack, busy, armed, !core_ready};

  always_comb begin
    window_access = 1'b0;
    local_error   = 1'b0;
    local_rdata   = '0;
    case (addr_q)
      REG_ID: begin
        local_rdata = ID_VALUE + {24'd0, ID_REV, 4'(LANES)};
        local_error = write_q;
      end
      REG_CTRL: begin
        local_rdata = {24'd0, cluster_id_q, 3'd0, run_q};
      end
      REG_STATUS: begin
        local_rdata = status_word;
        local_error = write_q;
      end
      REG_STEP: begin
        local_rdata = {16'd0, step};
        local_error = write_q && busy;
      end
      REG_DROPS: begin
        local_rdata = drops;
      end
      REG_WIN_ADDR: begin
        local_rdata = {13'd0, window_all_q, window_tile_q, window_addr_q};
      end
      REG_WIN_DATA: begin
        window_access = write_q || !window_all_q;
        local_error   = !write_q && window_all_q;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  logic decode_write;

  assign decode_write = state_q == DECODE && write_q && !local_error;

  // ===============================================================
  // Handshake and window engine
  // ===============================================================

  // An APB reset clears only this handshake. A tile access that is then
  // in flight still answers, and pending keeps the next one back until
  // it has.
  logic [TILES-1:0] targets;
  logic [TILES-1:0] expect_q;
  logic [TILES-1:0] pending_q;
  logic [TILES-1:0] answered;
  logic [3:0]       tag_q;
  logic             ack_q;
  logic [31:0]      rdata_q;
  logic             error_q;
  logic             issue;

  assign targets = window_all_q ? '1 : TILES'(1) << window_tile_q;
  assign issue   = state_q == ISSUE && !cfg_hold && pending_q == '0;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      answered[t] = cfg_rsp_valid[t] && cfg_rsp_tag[t] == tag_q && expect_q[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q || !apb_rst_n) begin
      state_q  <= IDLE;
      ack_q    <= 1'b0;
      expect_q <= '0;
    end else begin
      expect_q <= expect_q & ~answered;
      case (state_q)
        IDLE: begin
          if (request && core_ready) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (window_access && !cfg_hold) begin
            state_q <= ISSUE;
          end else begin
            state_q <= RESPOND;
            ack_q   <= 1'b1;
          end
        end
        ISSUE: begin
          if (cfg_hold) begin
            state_q <= RESPOND;
            ack_q   <= 1'b1;
          end else if (issue) begin
            state_q  <= COLLECT;
            expect_q <= targets;
          end
        end
        COLLECT: begin
          if (expect_q == '0) begin
            state_q <= RESPOND;
            ack_q   <= 1'b1;
          end
        end
        RESPOND: begin
          if (!request) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Response registers, stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state_q == DECODE) begin
      rdata_q <= local_rdata;
      error_q <= local_error || (window_access && cfg_hold);
    end else if (state_q == ISSUE) begin
      error_q <= cfg_hold;
    end else if (state_q == COLLECT) begin
      for (int t = 0; t < TILES; t++) begin
        if (answered[t]) begin
          rdata_q <= cfg_rsp_rdata[t];
        end
      end
      error_q <= error_q || (|(answered & cfg_rsp_error));
    end
  end

  assign acknowledge    = ack_q;
  assign response_rdata = rdata_q;
  assign response_error = error_q;

  // ===============================================================
  // Tile requests, tag and outstanding accesses
  // ===============================================================

  logic [TILES-1:0] req_valid_q;
  logic [15:0]      req_addr_q;
  logic             apb_rst_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_valid_q <= '0;
      pending_q   <= '0;
      tag_q       <= '0;
      apb_rst_n_q <= 1'b1;
    end else begin
      req_valid_q <= issue ? targets : '0;
      pending_q   <= (pending_q & ~cfg_rsp_valid) | (issue ? targets : '0);
      apb_rst_n_q <= apb_rst_n;
      if (apb_rst_n_q && !apb_rst_n) begin
        tag_q <= tag_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_addr_q <= window_addr_q;
    end
  end

  assign cfg_outstanding = pending_q != '0;
  assign cfg_req_valid   = req_valid_q;
  assign cfg_req_write   = write_q;
  assign cfg_req_addr    = req_addr_q;
  assign cfg_req_wdata   = wdata_q;
  assign cfg_req_tag     = tag_q;

  // ===============================================================
  // Register writes
  // ===============================================================

  logic step_write_q;
  logic drops_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      run_q         <= 1'b0;
      cluster_id_q  <= '0;
      window_addr_q <= '0;
      window_tile_q <= '0;
      window_all_q  <= 1'b0;
      step_write_q  <= 1'b0;
      drops_write_q <= 1'b0;
    end else begin
      step_write_q  <= decode_write && addr_q == REG_STEP;
      drops_write_q <= decode_write && addr_q == REG_DROPS;
      if (decode_write && addr_q == REG_CTRL) begin
        run_q        <= wdata_q[0];
        cluster_id_q <= wdata_q[7:4];
      end
      if (decode_write && addr_q == REG_WIN_ADDR) begin
        window_addr_q <= wdata_q[15:0];
        window_tile_q <= wdata_q[17:16];
        window_all_q  <= wdata_q[18];
      end else if (issue) begin
        window_addr_q <= window_addr_q + 16'd1;
      end
    end
  end

  assign run         = run_q;
  assign cluster_id  = cluster_id_q;
  assign step_write  = step_write_q;
  assign step_wdata  = wdata_q[15:0];
  assign drops_write = drops_write_q;
  assign drops_wdata = wdata_q;

  // A read of DROPS restarts the count at the edge that samples it for the response
  assign drops_clear = state_q == DECODE && !write_q && addr_q == REG_DROPS;

  // ===============================================================
  // Assertions
  // ===============================================================

  // Response held while the acknowledge is high
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || apb_rst_n !== 1'b1)
    (ack_q && $past(ack_q)) |-> ($stable(rdata_q) && $stable(error_q)));

  // At most one request to a tile before its response
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    issue |-> pending_q == '0);

  // DECODE lasts one cycle, so a read of DROPS restarts the count exactly once
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || apb_rst_n !== 1'b1)
    state_q == DECODE |=> state_q != DECODE);

  // A window access during a step is refused, so no tile access starts then
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    issue |-> !cfg_hold);

endmodule
