// ---------------------------------------------------------------
// npe_model_tb.sv : self-test of the reference model arithmetic
// ---------------------------------------------------------------
module npe_model_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import npe_pkg::*;
  import npe_model::*;

  int errors = 0;

  // ------------------------------------------------------------
  // Parameter sets and tables of the hand-computed cases
  // ------------------------------------------------------------
  function automatic pop_params_t set_a();
    pop_params_t p;
    p.prop_e   = 16'h8000;
    p.prop_i   = 16'hC000;
    p.g_leak   = 18'd1024;
    p.e_leak   = -18'sd16384;
    p.e_exc    = 18'd0;
    p.e_inh    = -18'sd20480;
    p.v_thresh = -18'sd12800;
    p.v_reset  = -18'sd16384;
    p.t_refr   = 8'd3;
    p.k_x      = 16'd2048;
    p.k_v      = 16'd16384;
    return p;
  endfunction

  function automatic pop_params_t set_b();
    pop_params_t p;
    p.prop_e   = 16'hFFFF;
    p.prop_i   = 16'h0000;
    p.g_leak   = 18'h3FFFF;
    p.e_leak   = 18'sd131071;
    p.e_exc    = 18'sd131071;
    p.e_inh    = -18'sd131072;
    p.v_thresh = -18'sd131072;
    p.v_reset  = 18'd0;
    p.t_refr   = 8'd255;
    p.k_x      = 16'hFFFF;
    p.k_v      = 16'hFFFF;
    return p;
  endfunction

  function automatic table_t linear_table();
    table_t lut;
    for (int j = 0; j < 64; j++)
      lut[j] = {12'd256, 16'(32768 - 256 * j)};
    return lut;
  endfunction

  // ------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------
  task automatic expect_update(string name, logic [63:0] word, logic [15:0] w_exc,
                               logic [15:0] w_inh, pop_params_t p, table_t lut,
                               logic [63:0] expected, bit expected_fired,
                               int unsigned expected_cond_sat);
    update_t result;
    result = neuron_update(word, w_exc, w_inh, p, lut);
    if (result.word !== expected || result.fired !== expected_fired
        || result.cond_sat != expected_cond_sat) begin
      errors++;
      $error("%s: word %h fired %0d cond_sat %0d, expected %h %0d %0d", name, result.word,
             result.fired, result.cond_sat, expected, expected_fired, expected_cond_sat);
    end
  endtask

  task automatic expect_value(string name, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $error("%s: %h, expected %h", name, seen, expected);
    end
  endtask

  // ------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------
  initial begin
    pop_params_t        a, b, c;
    table_t             lut, odd;
    npe_cluster_model   model;
    logic [31:0]        spikes[$];
    logic [31:0]        data, mask;
    logic [255:0]       beat;
    bit                 idle[TILES];
    outcome_t           outcome;

    a   = set_a();
    b   = set_b();
    c   = b;
    c.e_leak   = -18'sd131072;
    c.e_exc    = -18'sd131072;
    c.v_thresh = 18'sd131071;
    lut = linear_table();
    odd = lut;
    odd[63] = {12'hFFF, 16'h0010};

    // t = 166, phi = 32104, I = 64307200, d2 = 3845, fires
    expect_update("excitatory fire", make_state(-16384, 1000, 200, 0, 0), 3000, 100, a, lut,
                  make_state(-16384, 2000, 225, 3, 0), 1, 0);
    // t = 103, phi = 32356, d2 = 1900, stays below threshold
    expect_update("excitatory rise", make_state(-16384, 1000, 200, 0, 2), 1000, 100, a, lut,
                  make_state(-14484, 1000, 225, 0, 2), 0, 0);
    // d2 = -40020000 >> 15 rounds to -1222
    expect_update("inhibitory floor", make_state(-16384, 0, 0, 0, 1), 0, 5000, a, lut,
                  make_state(-17606, 0, 3750, 0, 1), 0, 0);
    expect_update("refractory", make_state(-16384, 1000, 200, 2, 0), 3000, 100, a, lut,
                  make_state(-16384, 2000, 225, 1, 0), 0, 0);
    // gE clamps, t clamps at 4095, Is and Vc clamp high
    expect_update("clamps high", make_state(-131072, 'h3FF00, 'h3FFFF, 0, 1), 'h200, 0, b, lut,
                  make_state(0, 262139, 0, 255, 1), 1, 1);
    // Is and Vc clamp low
    expect_update("clamps low", make_state(131071, 'h3FFFF, 'h3FFFF, 0, 3), 0, 0, c, lut,
                  make_state(-131072, 262139, 0, 0, 3), 0, 0);
    // slope above phi gives phi = 0
    a.k_x = 16'hFFFF;
    expect_update("phi floor", make_state(-16384, 'h3FFFF, 0, 0, 0), 0, 0, a, odd,
                  make_state(-16384, 131071, 0, 0, 0), 0, 0);
    expect_update("both clamps", make_state(-16384, 'h3FFFF, 'h3FFF0, 0, 0), 1, 'h10, a, lut,
                  make_state(-16384, 131071, 196607, 3, 0), 1, 2);

    // ring delivery, saturation and drops
    model = new();
    a = set_a();
    for (int tile = 0; tile < TILES; tile++) begin
      model.params[tile][0] = a;
      for (int lane = 0; lane < LANES; lane++) begin
        model.lut[tile][lane] = lut;
        for (int index = 0; index < LANE_DEPTH; index++)
          model.state[tile][lane][index] = make_state(-16384, 0, 0, 0, 0);
      end
    end
    model.ctrl = 32'h0000_0051;
    model.step = 16'hFFFE;
    beat = '0;
    beat[31:0]   = make_event(2, 9 * 4 + 1, 0, 1, 16'hC000);
    beat[63:32]  = make_event(2, 9 * 4 + 1, 0, 1, 16'h8000);
    beat[95:64]  = make_event(2, 9 * 4 + 1, 1, 2, 16'h0100);
    beat[127:96] = make_event(2, 9 * 4 + 1, 0, 0, 16'h1234);
    model.accept_beat(8'h0F, beat);
    expect_value("ring_sat", model.ring_sat[2], 1);
    expect_value("drops", model.drops, 1);
    // index 9 is bank 1, word 7 for slot 7, field 1
    outcome = model.cfg_read(2, TREG_RING + 16'h800 + 16'h400 + 4 * 7, 0, data, mask);
    expect_value("ring quarter 0", data, 32'hFFFF_0000);
    outcome = model.cfg_read(2, TREG_RING + 16'h800 + 16'h400 + 4 * 6, 0, data, mask);
    expect_value("ring other slot", data, 32'h0);
    outcome = model.cfg_read(2, TREG_RING + 16'h800 + 16'h400 + 4 * (8 + 0), 0, data, mask);
    expect_value("ring inhibitory slot 0", data, 32'h0100_0000);

    // step 0xFFFF reads slot 7, where gE1 = 0xFFFF fires
    model.advance_step(spikes);
    expect_value("spike count", spikes.size(), 1);
    if (spikes.size() == 1)
      expect_value("spike word", spikes[0], {16'hFFFF, 4'h5, 2'd2, 10'd37});
    outcome = model.cfg_read(2, TREG_RING + 16'h800 + 16'h400 + 4 * 7, 0, data, mask);
    expect_value("ring cleared", data, 32'h0);
    expect_value("update cycles", model.update_cycles[2], 512);

    // configuration bus
    for (int tile = 0; tile < TILES; tile++) idle[tile] = 0;
    outcome = model.apb_write(REG_WIN_ADDR, 32'hFFFF_0043, 0, idle);
    expect_value("win_addr mask", model.win_addr, 32'h0007_0043);
    outcome = model.apb_write(REG_WIN_ADDR, {13'h0, 1'b0, 2'd1, TREG_PARAMS + 16'h13}, 0, idle);
    outcome = model.apb_write(REG_WIN_DATA, 32'hFFFF_0000, 0, idle);
    outcome = model.apb_read(REG_WIN_ADDR, 4'h0, idle, data, mask);
    expect_value("win_addr increment", data, {13'h0, 1'b0, 2'd1, TREG_PARAMS + 16'h14});
    outcome = model.cfg_read(1, TREG_PARAMS + 16'h13, 0, data, mask);
    expect_value("signed parameter", data, 32'hFFFF_0000);
    outcome = model.cfg_read(1, TREG_PARAMS + 16'h1B, 0, data, mask);
    expect_value("unmapped parameter", outcome, OUTCOME_ERROR);
    outcome = model.apb_write(REG_STEP, 32'h5, 1, idle);
    expect_value("step while busy", outcome, OUTCOME_ERROR);

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
