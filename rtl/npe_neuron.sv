// ---------------------------------------------------------------
// npe_neuron.sv : pipelined neuron update of one lane
// ---------------------------------------------------------------
module npe_neuron (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [7:0]           in_index,
  input  logic [63:0]          in_state,
  input  logic [15:0]          in_weight_exc,
  input  logic [15:0]          in_weight_inh,
  input  npe_pkg::pop_params_t in_params [4],
  output logic                 table_read,
  output logic [5:0]           table_addr,
  input  logic [27:0]          table_rdata,
  output logic                 out_valid,
  output logic [7:0]           out_index,
  output logic [63:0]          out_state,
  output logic                 out_spike,
  output logic                 out_sat_exc,
  output logic                 out_sat_inh,
  output logic                 busy
);

  import npe_pkg::*;

  localparam int TABLE_STAGE = 4;

  localparam logic [17:0] COND_MAX = 18'h3FFFF;
  localparam logic [17:0] V_MAX    = 18'h1FFFF;
  localparam logic [17:0] V_MIN    = 18'h20000;
  localparam logic [23:0] IS_MAX   = 24'h7FFFFF;
  localparam logic [23:0] IS_MIN   = 24'h800000;
  localparam logic [11:0] T_MAX    = 12'hFFF;

  // Neurons come at least two cycles apart, so each multiplier forms one product over two
  // cycles, a slice of at most ten bits per cycle, and adds the registered first slice into
  // the second. Registers named hold<k> load in cycle k - 1 of a neuron and keep it through k + 1.

  // ============================================================
  // Valid pipeline
  // ============================================================

  logic [NEURON_LATENCY:1] stage_valid;
  logic                    busy_q;

  // busy_q equals the OR of stage_valid, taken from the register inputs so that busy leaves a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      busy_q      <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[NEURON_LATENCY-1:1], in_valid};
      busy_q      <= in_valid || (|stage_valid[NEURON_LATENCY-1:1]);
    end
  end

  assign busy       = busy_q;
  assign table_read = stage_valid[TABLE_STAGE];
  assign out_valid  = stage_valid[NEURON_LATENCY];

  // ============================================================
  // Cycle 0: gE1 and gI1 with their clamps
  // ============================================================

  logic [18:0] sum_exc;
  logic [18:0] sum_inh;

  assign sum_exc = {1'b0, in_state[ST_GE_LSB +: STATE_BITS]} + {3'b0, in_weight_exc};
  assign sum_inh = {1'b0, in_state[ST_GI_LSB +: STATE_BITS]} + {3'b0, in_weight_inh};

  logic [7:0]  hold1_index;
  logic [1:0]  hold1_pop;
  logic [7:0]  hold1_refr;
  logic [17:0] hold1_v;
  logic [17:0] hold1_ge;
  logic [17:0] hold1_gi;
  logic        hold1_sat_exc;
  logic        hold1_sat_inh;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold1_index   <= in_index;
      hold1_pop     <= in_state[ST_POP_LSB +: 2];
      hold1_refr    <= in_state[ST_REFR_LSB +: 8];
      hold1_v       <= in_state[ST_V_LSB +: STATE_BITS];
      hold1_ge      <= sum_exc[18] ? COND_MAX : sum_exc[17:0];
      hold1_gi      <= sum_inh[18] ? COND_MAX : sum_inh[17:0];
      hold1_sat_exc <= sum_exc[18];
      hold1_sat_inh <= sum_inh[18];
    end
  end

  // ============================================================
  // Cycles 1 and 2: G, reversal differences, product operands
  // ============================================================

  logic [19:0]        g_total;
  logic signed [18:0] diff_leak;
  logic signed [18:0] diff_exc;
  logic signed [18:0] diff_inh;

  assign g_total   = {2'b0, in_params[hold1_pop].g_leak} + {2'b0, hold1_ge} + {2'b0, hold1_gi};
  assign diff_leak = {in_params[hold1_pop].e_leak[17], in_params[hold1_pop].e_leak} - {hold1_v[17], hold1_v};
  assign diff_exc  = {in_params[hold1_pop].e_exc[17], in_params[hold1_pop].e_exc} - {hold1_v[17], hold1_v};
  assign diff_inh  = {in_params[hold1_pop].e_inh[17], in_params[hold1_pop].e_inh} - {hold1_v[17], hold1_v};

  logic [19:0]       scale_factor;
  logic [17:0]       leak_factor;
  logic [17:0]       exc_factor;
  logic [17:0]       inh_factor;
  logic [7:0]        scale_digit;
  logic [7:0]        prop_exc_digit;
  logic [7:0]        prop_inh_digit;
  logic signed [9:0] leak_digit;
  logic signed [9:0] exc_digit;
  logic signed [9:0] inh_digit;

  // Factors are loaded in both cycles with the same value, so they hold for cycles 2 and 3.
  // Byte slices go low first, difference slices high first.
  always_ff @(posedge clk) begin
    scale_factor <= g_total;
    leak_factor  <= in_params[hold1_pop].g_leak;
    exc_factor   <= hold1_ge;
    inh_factor   <= hold1_gi;
    if (stage_valid[2]) begin
      scale_digit    <= in_params[hold1_pop].k_x[15:8];
      prop_exc_digit <= in_params[hold1_pop].prop_e[15:8];
      prop_inh_digit <= in_params[hold1_pop].prop_i[15:8];
      leak_digit     <= {1'b0, diff_leak[8:0]};
      exc_digit      <= {1'b0, diff_exc[8:0]};
      inh_digit      <= {1'b0, diff_inh[8:0]};
    end else begin
      scale_digit    <= in_params[hold1_pop].k_x[7:0];
      prop_exc_digit <= in_params[hold1_pop].prop_e[7:0];
      prop_inh_digit <= in_params[hold1_pop].prop_i[7:0];
      leak_digit     <= diff_leak[18:9];
      exc_digit      <= diff_exc[18:9];
      inh_digit      <= diff_inh[18:9];
    end
  end

  logic [7:0]  hold3_index;
  logic [1:0]  hold3_pop;
  logic [7:0]  hold3_refr;
  logic [17:0] hold3_v;
  logic        hold3_sat_exc;
  logic        hold3_sat_inh;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      hold3_index   <= hold1_index;
      hold3_pop     <= hold1_pop;
      hold3_refr    <= hold1_refr;
      hold3_v       <= hold1_v;
      hold3_sat_exc <= hold1_sat_exc;
      hold3_sat_inh <= hold1_sat_inh;
    end
  end

  // ============================================================
  // Cycles 2 and 3: propagator, table scale and current products
  // ============================================================

  logic second_slice3;

  assign second_slice3 = stage_valid[3];

  // gE' and gI', prop in bytes: ((g * p_low) >> 8 + g * p_high) >> 8
  logic [17:0] prop_exc_product;
  logic [17:0] prop_inh_product;
  logic [25:0] prop_exc_sum;
  logic [25:0] prop_inh_sum;

  assign prop_exc_sum = exc_factor * prop_exc_digit + (second_slice3 ? {8'b0, prop_exc_product} : 26'b0);
  assign prop_inh_sum = inh_factor * prop_inh_digit + (second_slice3 ? {8'b0, prop_inh_product} : 26'b0);

  // (G * k_x) >> 8 in bytes of k_x
  logic [19:0] scale_product;
  logic [27:0] scale_sum;

  assign scale_sum = scale_factor * scale_digit + (second_slice3 ? {8'b0, scale_product} : 28'b0);

  // Current terms in full, the high slice of each difference first
  logic signed [36:0] leak_product;
  logic signed [36:0] exc_product;
  logic signed [36:0] inh_product;
  logic signed [36:0] leak_carry;
  logic signed [36:0] exc_carry;
  logic signed [36:0] inh_carry;
  logic signed [36:0] leak_sum;
  logic signed [36:0] exc_sum;
  logic signed [36:0] inh_sum;

  assign leak_carry = second_slice3 ? $signed({leak_product[27:0], 9'b0}) : 37'sd0;
  assign exc_carry  = second_slice3 ? $signed({exc_product[27:0], 9'b0}) : 37'sd0;
  assign inh_carry  = second_slice3 ? $signed({inh_product[27:0], 9'b0}) : 37'sd0;

  assign leak_sum = $signed({1'b0, leak_factor}) * leak_digit + leak_carry;
  assign exc_sum  = $signed({1'b0, exc_factor}) * exc_digit + exc_carry;
  assign inh_sum  = $signed({1'b0, inh_factor}) * inh_digit + inh_carry;

  always_ff @(posedge clk) begin
    prop_exc_product <= 18'(prop_exc_sum >> 8);
    prop_inh_product <= 18'(prop_inh_sum >> 8);
    scale_product    <= 20'(scale_sum >> 8);
    leak_product     <= leak_sum;
    exc_product      <= exc_sum;
    inh_product      <= inh_sum;
  end

  // ============================================================
  // Cycle 4: table read at position t, I >> 12
  // ============================================================

  // The table address leaves the clamp without a register, so that the read follows the
  // scale product at once.
  logic [11:0]        position;
  logic signed [38:0] current_total;

  assign position      = (|scale_product[19:12]) ? T_MAX : scale_product[11:0];
  assign table_addr    = position[11:6];
  assign current_total = 39'(leak_product) + 39'(exc_product) + 39'(inh_product);

  logic [5:0]         hold5_fraction;
  logic signed [26:0] hold5_current;
  logic [7:0]         hold5_index;
  logic [1:0]         hold5_pop;
  logic [7:0]         hold5_refr;
  logic [17:0]        hold5_v;
  logic               hold5_sat_exc;
  logic               hold5_sat_inh;
  logic [17:0]        hold5_ge_next;
  logic [17:0]        hold5_gi_next;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      hold5_fraction <= position[5:0];
      hold5_current  <= 27'(current_total >>> 12);
      hold5_index    <= hold3_index;
      hold5_pop      <= hold3_pop;
      hold5_refr     <= hold3_refr;
      hold5_v        <= hold3_v;
      hold5_sat_exc  <= hold3_sat_exc;
      hold5_sat_inh  <= hold3_sat_inh;
      hold5_ge_next  <= prop_exc_product;
      hold5_gi_next  <= prop_inh_product;
    end
  end

  // k_v bytes, low first
  logic [7:0] kv_digit;

  always_ff @(posedge clk) begin
    kv_digit <= stage_valid[5] ? in_params[hold5_pop].k_v[15:8] : in_params[hold3_pop].k_v[7:0];
  end

  // ============================================================
  // Cycles 5 and 6: table entry, Is, d1 in bytes of k_v
  // ============================================================

  logic [27:0] entry;

  always_ff @(posedge clk) begin
    entry <= table_rdata;
  end

  // Is is clamped at the multiplier input
  logic               current_over_high;
  logic               current_over_low;
  logic signed [23:0] current_clamped;

  assign current_over_high = !hold5_current[26] && (|hold5_current[25:23]);
  assign current_over_low  = hold5_current[26] && !(&hold5_current[25:23]);

  always_comb begin
    if (current_over_high) begin
      current_clamped = IS_MAX;
    end else if (current_over_low) begin
      current_clamped = IS_MIN;
    end else begin
      current_clamped = hold5_current[23:0];
    end
  end

  logic               second_slice6;
  logic signed [23:0] kv_product;
  logic signed [31:0] kv_sum;

  assign second_slice6 = stage_valid[6];
  assign kv_sum        = current_clamped * $signed({1'b0, kv_digit}) + (second_slice6 ? 32'(kv_product) : 32'sd0);

  logic signed [23:0] hold7_d1;

  always_ff @(posedge clk) begin
    kv_product <= 24'(kv_sum >>> 8);
    if (second_slice6) begin
      hold7_d1 <= 24'(kv_sum >>> 8);
    end
  end

  // ============================================================
  // Cycle 6: phi by interpolation
  // ============================================================

  // 64 * phi + 63 - slope * fraction, so that one floor gives phi - d in a single sum
  logic [17:0] slope_drop;
  logic [22:0] interpolated;
  logic [15:0] phi;

  assign slope_drop   = entry[27:16] * hold5_fraction;
  assign interpolated = {1'b0, entry[15:0], 6'h3F} - {5'b0, slope_drop};
  assign phi          = interpolated[22] ? 16'h0000 : 16'(interpolated >> 6);

  logic [7:0] phi_high;
  logic [7:0] phi_digit;

  always_ff @(posedge clk) begin
    phi_high  <= phi[15:8];
    phi_digit <= stage_valid[7] ? phi_high : phi[7:0];
  end

  logic [7:0]  hold7_index;
  logic [1:0]  hold7_pop;
  logic [7:0]  hold7_refr;
  logic [17:0] hold7_v;
  logic        hold7_sat_exc;
  logic        hold7_sat_inh;
  logic [17:0] hold7_ge_next;
  logic [17:0] hold7_gi_next;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      hold7_index   <= hold5_index;
      hold7_pop     <= hold5_pop;
      hold7_refr    <= hold5_refr;
      hold7_v       <= hold5_v;
      hold7_sat_exc <= hold5_sat_exc;
      hold7_sat_inh <= hold5_sat_inh;
      hold7_ge_next <= hold5_ge_next;
      hold7_gi_next <= hold5_gi_next;
    end
  end

  // ============================================================
  // Cycles 7 and 8: V + d2 in bytes of phi
  // ============================================================

  // V << 15 joins the low byte, so the last floor gives V + d2
  logic               second_slice8;
  logic signed [26:0] phi_product;
  logic signed [33:0] phi_carry;
  logic signed [33:0] phi_sum;

  assign second_slice8 = stage_valid[8];
  assign phi_carry     = second_slice8 ? 34'($signed(phi_product[26:1])) : 34'($signed({hold7_v, 15'b0}));
  assign phi_sum       = hold7_d1 * $signed({1'b0, phi_digit}) + phi_carry;

  always_ff @(posedge clk) begin
    phi_product <= 27'(phi_sum >>> 7);
  end

  // Index, population and conductances go out from these registers, which hold through out_valid
  logic [1:0]  hold9_pop;
  logic [7:0]  hold9_refr;
  logic        hold9_sat_exc;
  logic        hold9_sat_inh;
  logic [17:0] hold9_ge_next;
  logic [17:0] hold9_gi_next;

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      out_index     <= hold7_index;
      hold9_pop     <= hold7_pop;
      hold9_refr    <= hold7_refr;
      hold9_sat_exc <= hold7_sat_exc;
      hold9_sat_inh <= hold7_sat_inh;
      hold9_ge_next <= hold7_ge_next;
      hold9_gi_next <= hold7_gi_next;
    end
  end

  // ============================================================
  // Cycle 9: clamp, threshold, refractory period, new state
  // ============================================================

  logic signed [25:0] v_sum;
  logic signed [17:0] threshold;
  logic signed [25:0] threshold_wide;

  assign v_sum          = phi_product[25:0];
  assign threshold      = in_params[hold9_pop].v_thresh;
  assign threshold_wide = 26'(threshold);

  // The threshold is compared before the clamp. A threshold at the lower limit is reached
  // by the clamped Vc even where V + d2 lies below it.
  logic v_over_high;
  logic v_over_low;
  logic v_reached;
  logic refractory;

  assign v_over_high = !v_sum[25] && (|v_sum[24:17]);
  assign v_over_low  = v_sum[25] && !(&v_sum[24:17]);
  assign v_reached   = (v_sum >= threshold_wide) || (threshold == V_MIN);
  assign refractory  = |hold9_refr;

  logic [17:0] v_clamped;
  logic [17:0] v_next;
  logic [7:0]  refr_next;

  always_comb begin
    if (v_over_high) begin
      v_clamped = V_MAX;
    end else if (v_over_low) begin
      v_clamped = V_MIN;
    end else begin
      v_clamped = v_sum[17:0];
    end
  end

  always_comb begin
    if (refractory) begin
      v_next    = in_params[hold9_pop].v_reset;
      refr_next = hold9_refr - 8'd1;
    end else if (v_reached) begin
      v_next    = in_params[hold9_pop].v_reset;
      refr_next = in_params[hold9_pop].t_refr;
    end else begin
      v_next    = v_clamped;
      refr_next = 8'd0;
    end
  end

  // Event flags are reset like the valid bits, so they are never seen without out_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_spike   <= 1'b0;
      out_sat_exc <= 1'b0;
      out_sat_inh <= 1'b0;
    end else begin
      out_spike   <= stage_valid[NEURON_LATENCY-1] && !refractory && v_reached;
      out_sat_exc <= stage_valid[NEURON_LATENCY-1] && hold9_sat_exc;
      out_sat_inh <= stage_valid[NEURON_LATENCY-1] && hold9_sat_inh;
    end
  end

  logic [17:0] out_v;
  logic [7:0]  out_refr;

  always_ff @(posedge clk) begin
    out_v    <= v_next;
    out_refr <= refr_next;
  end

  assign out_state = {hold9_pop, out_refr, hold9_gi_next, hold9_ge_next, out_v};

  // ============================================================
  // Assertions
  // ============================================================

  // The shared multipliers and the hold registers need a free cycle between neurons
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) in_valid |=> !in_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) table_read |-> $past(in_valid, TABLE_STAGE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_valid |-> $past(table_read, NEURON_LATENCY - TABLE_STAGE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) out_spike |-> out_valid);

endmodule
