// ---------------------------------------------------------------
// npe_model.sv : bit-exact reference model of the cluster
// ---------------------------------------------------------------
package npe_model;

  timeunit 1ns;
  timeprecision 1ps;

  import npe_pkg::*;

  // ------------------------------------------------------------
  // Types and constants
  // ------------------------------------------------------------
  typedef logic [63:0][27:0] table_t;

  typedef enum int {OUTCOME_OK, OUTCOME_ERROR, OUTCOME_ANY} outcome_t;

  typedef struct {
    logic [63:0] word;
    bit          fired;
    int unsigned cond_sat;
  } update_t;

  localparam logic [15:0] UPDATE_CYCLES_ADDR = 16'h0006;
  localparam int          PARAMS_PER_POP     = 11;
  localparam int          TABLE_ENTRIES      = 64;
  localparam int          RING_WORDS         = 256;
  localparam longint      COND_MAX           = 64'h3_FFFF;
  localparam longint      FIELD_MAX          = 64'hFFFF;
  localparam logic [23:0] ID_NAME            = 24'h4E_5043;

  // Index slots of a lane in a step: 1,024 neurons over the lanes, at most the bank depth
  localparam int          LANE_USED          = (TILE_NEURONS + LANES - 1) / LANES;
  localparam int          LANE_SLOTS         = LANE_USED > LANE_DEPTH ? LANE_DEPTH : LANE_USED;

  // Tile map regions as integer offsets
  localparam int PARAMS_BASE    = int'(TREG_PARAMS);
  localparam int PARAMS_END     = PARAMS_BASE + 16 * 4;
  localparam int STATE_BASE     = int'(TREG_STATE);
  localparam int STATE_END      = STATE_BASE + 'h200 * LANES;
  localparam int TABLE_BASE     = int'(TREG_TABLE);
  localparam int TABLE_END      = TABLE_BASE + 'h40 * LANES;
  localparam int TABLE_ALL_BASE = int'(TREG_TABLE_ALL);
  localparam int TABLE_ALL_END  = TABLE_ALL_BASE + TABLE_ENTRIES;
  localparam int RING_BASE      = int'(TREG_RING);
  localparam int RING_END       = RING_BASE + 'h800 * LANES;

  // ------------------------------------------------------------
  // Field and sign functions
  // ------------------------------------------------------------
  function automatic longint sext18(logic [17:0] value);
    logic signed [17:0] signed_value;
    signed_value = value;
    return longint'(signed_value);
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [31:0] sat_add32(logic [31:0] count, int unsigned amount);
    longint sum;
    sum = longint'(count) + longint'(amount);
    if (sum > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
    return sum[31:0];
  endfunction

  function automatic int lane_of(int neuron);
    return neuron % LANES;
  endfunction

  function automatic int index_of(int neuron);
    return neuron / LANES;
  endfunction

  function automatic int ring_bank(int index);
    return (index >> 3) & 1;
  endfunction

  function automatic int ring_word(int index, int receptor, int slot);
    return ((index >> 4) << 4) | (receptor << 3) | slot;
  endfunction

  function automatic logic [31:0] make_event(int tile, int neuron, int receptor,
                                             int delay, logic [15:0] weight);
    logic [31:0] value;
    value = '0;
    value[EV_TILE_LSB +: 2]     = tile[1:0];
    value[EV_NEURON_LSB +: 10]  = neuron[9:0];
    value[EV_RECEPTOR_BIT]      = receptor[0];
    value[EV_DELAY_LSB +: 3]    = delay[2:0];
    value[EV_WEIGHT_LSB +: 16]  = weight;
    return value;
  endfunction

  function automatic logic [63:0] make_state(longint v, longint g_exc, longint g_inh,
                                             int refr, int pop);
    logic [63:0] word;
    word = '0;
    word[ST_V_LSB +: 18]    = v[17:0];
    word[ST_GE_LSB +: 18]   = g_exc[17:0];
    word[ST_GI_LSB +: 18]   = g_inh[17:0];
    word[ST_REFR_LSB +: 8]  = refr[7:0];
    word[ST_POP_LSB +: 2]   = pop[1:0];
    return word;
  endfunction

  function automatic logic [31:0] param_word(pop_params_t params, int k);
    case (k)
      PARAM_PROP_E   : return {16'h0, params.prop_e};
      PARAM_PROP_I   : return {16'h0, params.prop_i};
      PARAM_G_LEAK   : return {14'h0, params.g_leak};
      PARAM_E_LEAK   : return {{14{params.e_leak[17]}}, params.e_leak};
      PARAM_E_EXC    : return {{14{params.e_exc[17]}}, params.e_exc};
      PARAM_E_INH    : return {{14{params.e_inh[17]}}, params.e_inh};
      PARAM_V_THRESH : return {{14{params.v_thresh[17]}}, params.v_thresh};
      PARAM_V_RESET  : return {{14{params.v_reset[17]}}, params.v_reset};
      PARAM_T_REFR   : return {24'h0, params.t_refr};
      PARAM_K_X      : return {16'h0, params.k_x};
      PARAM_K_V      : return {16'h0, params.k_v};
      default        : return '0;
    endcase
  endfunction

  function automatic pop_params_t param_set(pop_params_t params, int k, logic [31:0] data);
    pop_params_t result;
    result = params;
    case (k)
      PARAM_PROP_E   : result.prop_e   = data[15:0];
      PARAM_PROP_I   : result.prop_i   = data[15:0];
      PARAM_G_LEAK   : result.g_leak   = data[17:0];
      PARAM_E_LEAK   : result.e_leak   = data[17:0];
      PARAM_E_EXC    : result.e_exc    = data[17:0];
      PARAM_E_INH    : result.e_inh    = data[17:0];
      PARAM_V_THRESH : result.v_thresh = data[17:0];
      PARAM_V_RESET  : result.v_reset  = data[17:0];
      PARAM_T_REFR   : result.t_refr   = data[7:0];
      PARAM_K_X      : result.k_x      = data[15:0];
      PARAM_K_V      : result.k_v      = data[15:0];
      default        : ;
    endcase
    return result;
  endfunction

  // ------------------------------------------------------------
  // Neuron update
  // ------------------------------------------------------------
  function automatic update_t neuron_update(logic [63:0] word, logic [15:0] w_exc,
                                            logic [15:0] w_inh, pop_params_t params,
                                            table_t lut);
    update_t     result;
    longint      v, g_exc, g_inh, refr;
    longint      g_exc1, g_inh1, g_exc_next, g_inh_next;
    longint      g_leak, e_leak, e_exc, e_inh, v_thresh, v_reset;
    longint      g_total, t, slope, phi, drop;
    longint      current, current_scaled, d1, d2, v_clamped, v_next, refr_next;
    logic [27:0] entry;

    result.cond_sat = 0;
    result.fired    = 0;

    v     = sext18(word[ST_V_LSB +: 18]);
    g_exc = longint'(word[ST_GE_LSB +: 18]);
    g_inh = longint'(word[ST_GI_LSB +: 18]);
    refr  = longint'(word[ST_REFR_LSB +: 8]);

    g_leak   = longint'(params.g_leak);
    e_leak   = sext18(params.e_leak);
    e_exc    = sext18(params.e_exc);
    e_inh    = sext18(params.e_inh);
    v_thresh = sext18(params.v_thresh);
    v_reset  = sext18(params.v_reset);

    // ring input into the conductances
    g_exc1 = g_exc + longint'(w_exc);
    if (g_exc1 > COND_MAX) begin
      g_exc1 = COND_MAX;
      result.cond_sat++;
    end
    g_inh1 = g_inh + longint'(w_inh);
    if (g_inh1 > COND_MAX) begin
      g_inh1 = COND_MAX;
      result.cond_sat++;
    end

    // decay
    g_exc_next = (g_exc1 * longint'(params.prop_e)) >> 16;
    g_inh_next = (g_inh1 * longint'(params.prop_i)) >> 16;

    // table lookup
    g_total = g_leak + g_exc1 + g_inh1;
    t       = (g_total * longint'(params.k_x)) >> 16;
    if (t > 4095) t = 4095;
    entry = lut[t >> 6];
    slope = longint'(entry[27:16]);
    drop  = (slope * (t & 63)) >> 6;
    phi   = longint'(entry[15:0]) - drop;
    if (phi < 0) phi = 0;

    // membrane step
    current        = g_leak * (e_leak - v) + g_exc1 * (e_exc - v) + g_inh1 * (e_inh - v);
    current_scaled = clamp(current >>> 12, -(64'sd1 << 23), (64'sd1 << 23) - 1);
    d1             = (current_scaled * longint'(params.k_v)) >>> 16;
    d2             = (d1 * phi) >>> 15;
    v_clamped      = clamp(v + d2, -(64'sd1 << 17), (64'sd1 << 17) - 1);

    // threshold and refractory period
    if (refr != 0) begin
      v_next    = v_reset;
      refr_next = refr - 1;
    end else if (v_clamped >= v_thresh) begin
      v_next       = v_reset;
      refr_next    = longint'(params.t_refr);
      result.fired = 1;
    end else begin
      v_next    = v_clamped;
      refr_next = 0;
    end

    result.word = make_state(v_next, g_exc_next, g_inh_next, int'(refr_next),
                             int'(word[ST_POP_LSB +: 2]));
    return result;
  endfunction

  // ------------------------------------------------------------
  // Cluster model
  // ------------------------------------------------------------
  class npe_cluster_model;

    // tile contents
    logic [63:0]  state         [TILES][LANES][LANE_DEPTH];
    logic [127:0] ring          [TILES][LANES][2][RING_WORDS];
    table_t       lut           [TILES][LANES];
    pop_params_t  params        [TILES][4];
    logic [31:0]  ring_sat      [TILES];
    logic [31:0]  cond_sat      [TILES];
    logic [31:0]  update_cycles [TILES];
    logic [31:0]  fill_lo       [TILES];
    logic [31:0]  fill_hi       [TILES];
    logic [31:0]  staging       [TILES];

    // spine registers
    logic [15:0]  step;
    logic [31:0]  ctrl;
    logic [31:0]  drops;
    logic [31:0]  win_addr;

    // REV of ID: 0 in release 2.0, whose DROPS read leaves the count, and 1 or more from
    // release 2.1 on, whose DROPS read restarts it
    logic [3:0]   rev;

    // Every event dropped since the model was made, through resets and restarts of DROPS
    longint unsigned drops_seen;

    function new(logic [3:0] rev_field = 4'd2);
      rev        = rev_field;
      drops_seen = 0;
      for (int tile = 0; tile < TILES; tile++)
        for (int lane = 0; lane < LANES; lane++) begin
          lut[tile][lane] = '0;
          for (int index = 0; index < LANE_DEPTH; index++)
            state[tile][lane][index] = '0;
        end
      core_reset();
    endfunction

    // ----------------------------------------------------------
    // Core reset, state banks and tables kept
    // ----------------------------------------------------------
    function void core_reset();
      step     = '0;
      ctrl     = '0;
      drops    = '0;
      win_addr = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        ring_sat[tile]      = '0;
        cond_sat[tile]      = '0;
        update_cycles[tile] = '0;
        fill_lo[tile]       = '0;
        fill_hi[tile]       = '0;
        staging[tile]       = '0;
        for (int pop = 0; pop < 4; pop++)
          params[tile][pop] = '0;
        for (int lane = 0; lane < LANES; lane++)
          for (int bank = 0; bank < 2; bank++)
            for (int word = 0; word < RING_WORDS; word++)
              ring[tile][lane][bank][word] = '0;
      end
    endfunction

    // ----------------------------------------------------------
    // Ingress
    // ----------------------------------------------------------
    function bit event_legal(logic [31:0] value);
      int neuron;
      neuron = int'(value[EV_NEURON_LSB +: 10]);
      return value[EV_DELAY_LSB +: 3] != 0 && index_of(neuron) < LANE_DEPTH;
    endfunction

    function void deliver(int tile, int neuron, int receptor, int slot, logic [15:0] weight);
      int     lane, index, bank, word, field;
      longint sum;
      lane  = lane_of(neuron);
      index = index_of(neuron);
      bank  = ring_bank(index);
      word  = ring_word(index, receptor, slot);
      field = index & 7;
      sum   = longint'(ring[tile][lane][bank][word][16*field +: 16]) + longint'(weight);
      if (sum > FIELD_MAX) begin
        sum = FIELD_MAX;
        ring_sat[tile] = sat_add32(ring_sat[tile], 1);
      end
      ring[tile][lane][bank][word][16*field +: 16] = sum[15:0];
    endfunction

    // Events of one beat are applied in slot order.
    function void accept_beat(logic [7:0] keep, logic [255:0] data);
      logic [31:0] value;
      for (int k = 0; k < 8; k++) begin
        if (!keep[k]) continue;
        value = data[32*k +: 32];
        if (!event_legal(value)) begin
          drops = sat_add32(drops, 1);
          drops_seen++;
          continue;
        end
        deliver(int'(value[EV_TILE_LSB +: 2]), int'(value[EV_NEURON_LSB +: 10]),
                int'(value[EV_RECEPTOR_BIT]), (int'(step) + int'(value[EV_DELAY_LSB +: 3])) % SLOTS,
                value[EV_WEIGHT_LSB +: 16]);
      end
    endfunction

    // ----------------------------------------------------------
    // One step of every lane
    // ----------------------------------------------------------
    function void advance_step(ref logic [31:0] spikes[$]);
      int          slot, bank, neuron;
      logic [15:0] w_exc, w_inh;
      update_t     result;
      logic [31:0] spike;

      step  = step + 1;
      slot  = int'(step) % SLOTS;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int index = 0; index < LANE_DEPTH; index++) begin
            neuron = index * LANES + lane;
            if (neuron >= TILE_NEURONS) break;
            bank   = ring_bank(index);
            w_exc  = ring[tile][lane][bank][ring_word(index, 0, slot)][16*(index & 7) +: 16];
            w_inh  = ring[tile][lane][bank][ring_word(index, 1, slot)][16*(index & 7) +: 16];
            result = neuron_update(state[tile][lane][index], w_exc, w_inh,
                                   params[tile][state[tile][lane][index][ST_POP_LSB +: 2]],
                                   lut[tile][lane]);
            state[tile][lane][index] = result.word;
            cond_sat[tile] = sat_add32(cond_sat[tile], result.cond_sat);
            if (result.fired) begin
              spike = '0;
              spike[SP_STEP_LSB +: 16]   = step;
              spike[SP_CLUSTER_LSB +: 4] = ctrl[7:4];
              spike[SP_TILE_LSB +: 2]    = tile[1:0];
              spike[SP_NEURON_LSB +: 10] = neuron[9:0];
              spikes.push_back(spike);
            end
          end
          for (int group = 0; group < LANE_DEPTH / 8; group++) begin
            ring[tile][lane][group & 1][ring_word(group * 8, 0, slot)] = '0;
            ring[tile][lane][group & 1][ring_word(group * 8, 1, slot)] = '0;
          end
        end
        update_cycles[tile] = sat_add32(update_cycles[tile], 2 * LANE_SLOTS);
      end
    endfunction

    // ----------------------------------------------------------
    // Tile configuration bus
    // ----------------------------------------------------------
    // A tile is busy while a lane updates, fills or clears.
    function outcome_t cfg_write(int tile, logic [15:0] addr, logic [31:0] data, bit busy);
      int offset, pop, lane;
      offset = int'(addr);
      if (addr inside {TREG_RING_SAT, TREG_COND_SAT, UPDATE_CYCLES_ADDR, TREG_COMMAND}) begin
        if (busy) return OUTCOME_ERROR;
        case (addr)
          TREG_RING_SAT      : ring_sat[tile] = data;
          TREG_COND_SAT      : cond_sat[tile] = data;
          UPDATE_CYCLES_ADDR : update_cycles[tile] = data;
          default            : if (data[0]) fill(tile);
        endcase
        return OUTCOME_OK;
      end
      if (addr == TREG_STATUS) return OUTCOME_ANY;
      if (addr == TREG_FILL_LO || addr == TREG_FILL_HI) begin
        if (busy) return OUTCOME_ANY;
        if (addr == TREG_FILL_LO) fill_lo[tile] = data;
        else                      fill_hi[tile] = data;
        return OUTCOME_OK;
      end
      if (offset >= PARAMS_BASE && offset < PARAMS_END && offset % 16 < PARAMS_PER_POP) begin
        if (busy) return OUTCOME_ERROR;
        pop = (offset - PARAMS_BASE) / 16;
        params[tile][pop] = param_set(params[tile][pop], offset % 16, data);
        return OUTCOME_OK;
      end
      if (offset >= STATE_BASE && offset < STATE_END) begin
        if (busy) return OUTCOME_ERROR;
        lane = (offset - STATE_BASE) / 'h200;
        if (offset % 2 == 0) staging[tile] = data;
        else                 state[tile][lane][(offset % 'h200) / 2] = {data, staging[tile]};
        return OUTCOME_OK;
      end
      if (offset >= TABLE_BASE && offset < TABLE_END) begin
        if (busy) return OUTCOME_ERROR;
        lane = (offset - TABLE_BASE) / TABLE_ENTRIES;
        lut[tile][lane][offset % TABLE_ENTRIES] = data[27:0];
        return OUTCOME_OK;
      end
      if (offset >= TABLE_ALL_BASE && offset < TABLE_ALL_END) begin
        if (busy) return OUTCOME_ERROR;
        for (lane = 0; lane < LANES; lane++)
          lut[tile][lane][offset - TABLE_ALL_BASE] = data[27:0];
        return OUTCOME_OK;
      end
      if (offset >= RING_BASE && offset < RING_END) return OUTCOME_ANY;
      return OUTCOME_ERROR;
    endfunction

    // A mask bit of 0 marks a read-back bit that is not predicted.
    function outcome_t cfg_read(int tile, logic [15:0] addr, bit busy,
                                output logic [31:0] data, output logic [31:0] mask);
      int offset, lane, bank, word;
      offset = int'(addr);
      data   = '0;
      mask   = '1;
      case (addr)
        TREG_STATUS        : begin
          data = {30'h0, busy, 1'b0};
          mask = 32'hFFFF_FFF3;
          return OUTCOME_OK;
        end
        TREG_RING_SAT      : begin data = ring_sat[tile];      return OUTCOME_OK; end
        TREG_COND_SAT      : begin data = cond_sat[tile];      return OUTCOME_OK; end
        UPDATE_CYCLES_ADDR : begin data = update_cycles[tile]; return OUTCOME_OK; end
        TREG_FILL_LO       : begin data = fill_lo[tile];       return OUTCOME_OK; end
        TREG_FILL_HI       : begin data = fill_hi[tile];       return OUTCOME_OK; end
        TREG_COMMAND       : begin mask = '0;                  return OUTCOME_ANY; end
        default            : ;
      endcase
      if (offset >= PARAMS_BASE && offset < PARAMS_END && offset % 16 < PARAMS_PER_POP) begin
        data = param_word(params[tile][(offset - PARAMS_BASE) / 16], offset % 16);
        return OUTCOME_OK;
      end
      if (offset >= STATE_BASE && offset < STATE_END) begin
        if (busy) begin mask = '0; return OUTCOME_ERROR; end
        lane = (offset - STATE_BASE) / 'h200;
        data = state[tile][lane][(offset % 'h200) / 2][32 * (offset % 2) +: 32];
        return OUTCOME_OK;
      end
      if (offset >= TABLE_BASE && offset < TABLE_END) begin
        if (busy) begin mask = '0; return OUTCOME_ERROR; end
        lane = (offset - TABLE_BASE) / TABLE_ENTRIES;
        data = {4'h0, lut[tile][lane][offset % TABLE_ENTRIES]};
        return OUTCOME_OK;
      end
      if (offset >= TABLE_ALL_BASE && offset < TABLE_ALL_END) begin
        mask = '0;
        return OUTCOME_ANY;
      end
      if (offset >= RING_BASE && offset < RING_END) begin
        if (busy) begin mask = '0; return OUTCOME_ERROR; end
        lane = (offset - RING_BASE) / 'h800;
        bank = (offset / 'h400) % 2;
        word = (offset % 'h400) / 4;
        data = ring[tile][lane][bank][word][32 * (offset % 4) +: 32];
        return OUTCOME_OK;
      end
      mask = '0;
      return OUTCOME_ERROR;
    endfunction

    function void fill(int tile);
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < LANE_DEPTH; index++)
          state[tile][lane][index] = {fill_hi[tile], fill_lo[tile]};
    endfunction

    // ----------------------------------------------------------
    // APB registers
    // ----------------------------------------------------------
    function logic [31:0] id_value();
      return {ID_NAME, rev, 4'(LANES)};
    endfunction

    function outcome_t apb_write(logic [15:0] addr, logic [31:0] data, bit step_busy,
                                 bit tile_busy[TILES]);
      outcome_t outcome, tile_outcome;
      case (addr)
        REG_ID, REG_STATUS : return OUTCOME_ANY;
        REG_CTRL           : begin ctrl = data & 32'h0000_00F1; return OUTCOME_OK; end
        REG_STEP           : begin
          if (step_busy) return OUTCOME_ERROR;
          step = data[15:0];
          return OUTCOME_OK;
        end
        REG_DROPS          : begin drops = data; return OUTCOME_OK; end
        REG_WIN_ADDR       : begin win_addr = data & 32'h0007_FFFF; return OUTCOME_OK; end
        REG_WIN_DATA       : begin
          if (win_addr[18]) begin
            outcome = OUTCOME_OK;
            for (int tile = 0; tile < TILES; tile++) begin
              tile_outcome = cfg_write(tile, win_addr[15:0], data, tile_busy[tile]);
              if (tile_outcome == OUTCOME_ERROR)
                outcome = OUTCOME_ERROR;
              else if (tile_outcome == OUTCOME_ANY && outcome == OUTCOME_OK)
                outcome = OUTCOME_ANY;
            end
          end else begin
            outcome = cfg_write(int'(win_addr[17:16]), win_addr[15:0], data,
                                tile_busy[win_addr[17:16]]);
          end
          win_addr[15:0] = win_addr[15:0] + 1;
          return outcome;
        end
        default            : return OUTCOME_ERROR;
      endcase
    endfunction

    // status holds STATUS as the bench's barrier model sees it
    function outcome_t apb_read(logic [15:0] addr, logic [3:0] status, bit tile_busy[TILES],
                                output logic [31:0] data, output logic [31:0] mask);
      outcome_t outcome;
      data = '0;
      mask = '1;
      case (addr)
        REG_ID       : begin data = id_value();          return OUTCOME_OK; end
        REG_CTRL     : begin data = ctrl;                return OUTCOME_OK; end
        REG_STATUS   : begin data = {28'h0, status};     return OUTCOME_OK; end
        REG_STEP     : begin data = {16'h0, step};       return OUTCOME_OK; end
        REG_DROPS    : begin
          // The read restarts the count from REV 1 on. Drops still on their way to the count
          // are not modelled, so a read is predicted only where none are.
          data = drops;
          if (rev != 0) drops = '0;
          return OUTCOME_OK;
        end
        REG_WIN_ADDR : begin data = win_addr;            return OUTCOME_OK; end
        REG_WIN_DATA : begin
          if (win_addr[18]) begin
            mask = '0;
            return OUTCOME_ERROR;
          end
          outcome = cfg_read(int'(win_addr[17:16]), win_addr[15:0], tile_busy[win_addr[17:16]],
                             data, mask);
          win_addr[15:0] = win_addr[15:0] + 1;
          return outcome;
        end
        default      : begin mask = '0; return OUTCOME_ERROR; end
      endcase
    endfunction

  endclass

endpackage
