// ---------------------------------------------------------------
// npe_tile_cfg.sv : tile registers, parameters and SRAM access
// ---------------------------------------------------------------
module npe_tile_cfg (
  input  logic                               clk,
  input  logic                               rst_n,

  // Configuration port
  input  logic                               cfg_req_valid,
  input  logic                               cfg_req_write,
  input  logic [15:0]                        cfg_req_addr,
  input  logic [31:0]                        cfg_req_wdata,
  input  logic [3:0]                         cfg_req_tag,
  output logic                               cfg_rsp_valid,
  output logic [31:0]                        cfg_rsp_rdata,
  output logic                               cfg_rsp_error,
  output logic [3:0]                         cfg_rsp_tag,

  // Tile state
  input  logic                               clearing,
  input  logic                               updating,
  input  logic                               filling,
  input  logic                               step_ready,
  input  logic                               step_done,
  output logic                               active,

  // Counts
  input  logic [npe_pkg::LANES-1:0]          ring_saturated,
  input  logic [npe_pkg::LANES-1:0][1:0]     cond_saturated,
  input  logic                               update_cycle,

  // Lanes
  output npe_pkg::pop_params_t               params [4],
  output logic                               fill_start,
  output logic [63:0]                        fill_word,
  output logic [npe_pkg::LANES-1:0]          access_start,
  output logic [1:0]                         access_target,
  output logic                               access_write,
  output logic [8:0]                         access_address,
  output logic [1:0]                         access_part,
  output logic [63:0]                        access_wdata,
  input  logic [npe_pkg::LANES-1:0]          access_done,
  input  logic [npe_pkg::LANES-1:0][31:0]    access_rdata
);

  import npe_pkg::*;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DECODE,
    PHASE_ACT,
    PHASE_WAIT
  } phase_t;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [3:0] delta);
    logic [32:0] total;
    total = {1'b0, count} + 33'(delta);
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  function automatic logic [31:0] signed_field(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // ===============================================================
  // Request register
  // ===============================================================

  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic [3:0]  tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req_valid) begin
      write_q   <= cfg_req_write;
      address_q <= cfg_req_addr;
      wdata_q   <= cfg_req_wdata;
      tag_q     <= cfg_req_tag;
    end
  end

  // ===============================================================
  // Decode
  // ===============================================================

  logic       hit_status;
  logic       hit_ring_sat;
  logic       hit_cond_sat;
  logic       hit_command;
  logic       hit_fill_lo;
  logic       hit_fill_hi;
  logic       hit_cycles;
  logic       hit_param;
  logic       hit_state;
  logic       hit_table;
  logic       hit_table_all;
  logic       hit_ring;
  logic [3:0] lane;

  always_comb begin
    hit_status    = address_q == TREG_STATUS;
    hit_ring_sat  = address_q == TREG_RING_SAT;
    hit_cond_sat  = address_q == TREG_COND_SAT;
    hit_command   = address_q == TREG_COMMAND;
    hit_fill_lo   = address_q == TREG_FILL_LO;
    hit_fill_hi   = address_q == TREG_FILL_HI;
    hit_cycles    = address_q == TREG_UPDATE_CYCLES;
    hit_param     = (address_q[15:6] == TREG_PARAMS[15:6]) && (address_q[3:0] <= 4'(PARAM_K_V));
    hit_state     = address_q[15:12] == TREG_STATE[15:12];
    hit_table     = address_q[15:10] == TREG_TABLE[15:10];
    hit_table_all = address_q[15:6] == TREG_TABLE_ALL[15:6];
    hit_ring      = address_q[15:14] == TREG_RING[15:14];
    if (hit_state) begin
      lane = {1'b0, address_q[11:9]};
    end else if (hit_table) begin
      lane = address_q[9:6];
    end else begin
      lane = {1'b0, address_q[13:11]};
    end
  end

  // Decoded request
  logic       local_read_q;
  logic       local_write_q;
  logic       lane_access_q;
  logic       refusable_q;
  logic       invalid_q;
  logic [1:0] target_q;
  logic [3:0] lane_q;
  logic       broadcast_q;
  logic       staging_only_q;

  always_ff @(posedge clk) begin
    logic lane_valid;
    lane_valid     = 32'(lane) < LANES;
    local_read_q   <= !write_q && (hit_status || hit_ring_sat || hit_cond_sat || hit_fill_lo || hit_fill_hi
                                   || hit_cycles || hit_param);
    local_write_q  <= write_q && (hit_ring_sat || hit_cond_sat || hit_command || hit_fill_lo || hit_fill_hi
                                  || hit_cycles || hit_param || (hit_state && lane_valid && !address_q[0]));
    lane_access_q  <= ((hit_state || hit_table) && lane_valid && !(hit_state && write_q && !address_q[0]))
                      || (hit_table_all && write_q)
                      || (hit_ring && lane_valid && !write_q);
    refusable_q    <= (write_q && (hit_ring_sat || hit_cond_sat || hit_cycles || hit_command || hit_param))
                      || hit_state || hit_table || hit_table_all || hit_ring;
    invalid_q      <= !(hit_status || hit_ring_sat || hit_cond_sat || hit_command || hit_fill_lo || hit_fill_hi
                        || hit_cycles || hit_param || hit_table_all
                        || ((hit_state || hit_table || hit_ring) && lane_valid))
                      || (write_q && (hit_status || hit_ring))
                      || (!write_q && (hit_command || hit_table_all));
    staging_only_q <= hit_state && write_q && !address_q[0];
    broadcast_q    <= hit_table_all;
    lane_q         <= lane;
    if (hit_state) begin
      target_q <= ACCESS_STATE;
    end else if (hit_table || hit_table_all) begin
      target_q <= ACCESS_TABLE;
    end else begin
      target_q <= ACCESS_RING;
    end
  end

  // ===============================================================
  // Sequence
  // ===============================================================

  // The refusal is decided in the decode cycle. No lane can turn busy before the access acts,
  // since steps start only without an access in flight and fills only by this unit.
  logic                   busy;
  phase_t                 phase_q;
  logic [LANES-1:0]       waiting_q;
  logic                   accepted_q;
  logic                   respond;
  logic [31:0]            read_data;
  logic                   do_write;
  logic                   do_access;

  assign busy      = updating || filling || clearing;
  assign do_write  = (phase_q == PHASE_ACT) && local_write_q && accepted_q;
  assign do_access = (phase_q == PHASE_ACT) && lane_access_q && accepted_q;

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_DECODE) begin
      accepted_q <= !invalid_q && !(refusable_q && busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q   <= PHASE_IDLE;
      waiting_q <= '0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (request_q) begin
            phase_q <= PHASE_DECODE;
          end
        end
        PHASE_DECODE: begin
          phase_q <= PHASE_ACT;
        end
        PHASE_ACT: begin
          if (do_access) begin
            phase_q   <= PHASE_WAIT;
            waiting_q <= access_start;
          end else begin
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          waiting_q <= waiting_q & ~access_done;
          if ((waiting_q & ~access_done) == '0) begin
            phase_q <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign active = request_q || (phase_q != PHASE_IDLE);

  // Lane accesses
  logic [31:0] staging_q;

  always_comb begin
    access_start = '0;
    if (do_access) begin
      for (int l = 0; l < LANES; l++) begin
        access_start[l] = broadcast_q || (lane_q == 4'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_DECODE) begin
      access_target  <= target_q;
      access_write   <= write_q;
      access_part    <= (target_q == ACCESS_RING) ? address_q[1:0] : {1'b0, address_q[0]};
      access_wdata   <= (target_q == ACCESS_STATE) ? {wdata_q, staging_q} : {32'd0, wdata_q};
      if (target_q == ACCESS_STATE) begin
        access_address <= {1'b0, address_q[8:1]};
      end else if (target_q == ACCESS_TABLE) begin
        access_address <= {3'd0, address_q[5:0]};
      end else begin
        access_address <= address_q[10:2];
      end
    end
  end

  // ===============================================================
  // Registers
  // ===============================================================

  logic [31:0] fill_lo_q;
  logic [31:0] fill_hi_q;
  logic [63:0] fill_word_q;
  logic [31:0] ring_sat_q;
  logic [31:0] cond_sat_q;
  logic [31:0] cycles_q;
  logic [3:0]  ring_delta_q;
  logic [3:0]  cond_delta_q;
  logic        cycle_q;
  logic        fill_start_q;

  // Staging and fill word. The fill uses the word as it was at the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_q <= '0;
      fill_lo_q <= '0;
      fill_hi_q <= '0;
    end else begin
      if (do_write && staging_only_q) begin
        staging_q <= wdata_q;
      end
      if (do_write && hit_fill_lo) begin
        fill_lo_q <= wdata_q;
      end
      if (do_write && hit_fill_hi) begin
        fill_hi_q <= wdata_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_write && hit_command && wdata_q[0]) begin
      fill_word_q <= {fill_hi_q, fill_lo_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start_q <= 1'b0;
    end else begin
      fill_start_q <= do_write && hit_command && wdata_q[0];
    end
  end

  assign fill_start = fill_start_q;
  assign fill_word  = fill_word_q;

  // Counters, where a write wins over the count of its cycle
  logic [3:0] ring_delta;
  logic [3:0] cond_delta;

  always_comb begin
    ring_delta = '0;
    cond_delta = '0;
    for (int l = 0; l < LANES; l++) begin
      ring_delta = ring_delta + 4'(ring_saturated[l]);
      cond_delta = cond_delta + 4'(cond_saturated[l][0]) + 4'(cond_saturated[l][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_delta_q <= '0;
      cond_delta_q <= '0;
      cycle_q      <= 1'b0;
    end else begin
      ring_delta_q <= ring_delta;
      cond_delta_q <= cond_delta;
      cycle_q      <= update_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_sat_q <= '0;
      cond_sat_q <= '0;
      cycles_q   <= '0;
    end else begin
      ring_sat_q <= (do_write && hit_ring_sat) ? wdata_q : saturating_add(ring_sat_q, ring_delta_q);
      cond_sat_q <= (do_write && hit_cond_sat) ? wdata_q : saturating_add(cond_sat_q, cond_delta_q);
      cycles_q   <= (do_write && hit_cycles) ? wdata_q : saturating_add(cycles_q, 4'(cycle_q));
    end
  end

  // Population parameters, cleared by a core reset like every tile register
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        params[p] <= '0;
      end else if (do_write && hit_param && address_q[5:4] == 2'(p)) begin
        case (address_q[3:0])
          4'(PARAM_PROP_E):   params[p].prop_e   <= wdata_q[15:0];
          4'(PARAM_PROP_I):   params[p].prop_i   <= wdata_q[15:0];
          4'(PARAM_G_LEAK):   params[p].g_leak   <= wdata_q[17:0];
          4'(PARAM_E_LEAK):   params[p].e_leak   <= wdata_q[17:0];
          4'(PARAM_E_EXC):    params[p].e_exc    <= wdata_q[17:0];
          4'(PARAM_E_INH):    params[p].e_inh    <= wdata_q[17:0];
          4'(PARAM_V_THRESH): params[p].v_thresh <= wdata_q[17:0];
          4'(PARAM_V_RESET):  params[p].v_reset  <= wdata_q[17:0];
          4'(PARAM_T_REFR):   params[p].t_refr   <= wdata_q[7:0];
          4'(PARAM_K_X):      params[p].k_x      <= wdata_q[15:0];
          default:            params[p].k_v      <= wdata_q[15:0];
        endcase
      end
    end
  end

  // ===============================================================
  // Response
  // ===============================================================

  always_comb begin
    pop_params_t set;
    set       = params[address_q[5:4]];
    read_data = '0;
    if (hit_status) begin
      read_data = {28'd0, step_done, step_ready, updating || filling, clearing};
    end else if (hit_ring_sat) begin
      read_data = ring_sat_q;
    end else if (hit_cond_sat) begin
      read_data = cond_sat_q;
    end else if (hit_fill_lo) begin
      read_data = fill_lo_q;
    end else if (hit_fill_hi) begin
      read_data = fill_hi_q;
    end else if (hit_cycles) begin
      read_data = cycles_q;
    end else begin
      case (address_q[3:0])
        4'(PARAM_PROP_E):   read_data = {16'd0, set.prop_e};
        4'(PARAM_PROP_I):   read_data = {16'd0, set.prop_i};
        4'(PARAM_G_LEAK):   read_data = {14'd0, set.g_leak};
        4'(PARAM_E_LEAK):   read_data = signed_field(set.e_leak);
        4'(PARAM_E_EXC):    read_data = signed_field(set.e_exc);
        4'(PARAM_E_INH):    read_data = signed_field(set.e_inh);
        4'(PARAM_V_THRESH): read_data = signed_field(set.v_thresh);
        4'(PARAM_V_RESET):  read_data = signed_field(set.v_reset);
        4'(PARAM_T_REFR):   read_data = {24'd0, set.t_refr};
        4'(PARAM_K_X):      read_data = {16'd0, set.k_x};
        default:            read_data = {16'd0, set.k_v};
      endcase
    end
  end

  assign respond = ((phase_q == PHASE_ACT) && !do_access)
                   || ((phase_q == PHASE_WAIT) && ((waiting_q & ~access_done) == '0));

  logic [31:0] lane_rdata;

  always_comb begin
    lane_rdata = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_q == 4'(l)) begin
        lane_rdata = access_rdata[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= respond;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      cfg_rsp_error <= (phase_q == PHASE_ACT) && !accepted_q;
      cfg_rsp_tag   <= tag_q;
      if (phase_q == PHASE_WAIT) begin
        cfg_rsp_rdata <= (write_q || broadcast_q) ? 32'd0 : lane_rdata;
      end else if (local_read_q && accepted_q) begin
        cfg_rsp_rdata <= read_data;
      end else begin
        cfg_rsp_rdata <= '0;
      end
    end
  end

  // ===============================================================
  // Assertions
  // ===============================================================

  // Age of the request in progress, counted from the port edge
  logic [7:0] age_q;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_rsp_valid) begin
      age_q <= '0;
    end else if (active) begin
      age_q <= age_q + 8'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(age_q) < RESPONSE_LIMIT)
    else $error("configuration response later than %0d cycles", RESPONSE_LIMIT);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    request_q |-> (phase_q == PHASE_IDLE))
    else $error("configuration request while one is in progress");

endmodule
