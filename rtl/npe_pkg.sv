// ---------------------------------------------------------------
// npe_pkg.sv : sizes, formats and address map of the cluster
// ---------------------------------------------------------------
package npe_pkg;

  // ------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------
  localparam int LANES        = 4;
  localparam int TILES        = 4;
  localparam int LANE_DEPTH   = 256;
  localparam int TILE_NEURONS = 1024;
  localparam int SLOTS        = 8;

  // ------------------------------------------------------------
  // Synaptic event, as received and as carried on the tile bus
  // ------------------------------------------------------------
  localparam int EV_TILE_LSB     = 30;
  localparam int EV_NEURON_LSB   = 20;
  localparam int EV_RECEPTOR_BIT = 19;
  localparam int EV_DELAY_LSB    = 16;
  localparam int EV_WEIGHT_LSB   = 0;

  // ------------------------------------------------------------
  // Spike word at the egress
  // ------------------------------------------------------------
  localparam int SP_STEP_LSB    = 16;
  localparam int SP_CLUSTER_LSB = 12;
  localparam int SP_TILE_LSB    = 10;
  localparam int SP_NEURON_LSB  = 0;

  // ------------------------------------------------------------
  // Neuron state word
  // ------------------------------------------------------------
  localparam int ST_V_LSB    = 0;
  localparam int ST_GE_LSB   = 18;
  localparam int ST_GI_LSB   = 36;
  localparam int ST_REFR_LSB = 54;
  localparam int ST_POP_LSB  = 62;

  localparam int STATE_BITS  = 18;
  localparam int WEIGHT_BITS = 16;
  localparam int TABLE_BITS  = 28;

  // ------------------------------------------------------------
  // Population parameters
  // ------------------------------------------------------------
  typedef struct packed {
    logic [15:0] prop_e;
    logic [15:0] prop_i;
    logic [17:0] g_leak;
    logic [17:0] e_leak;
    logic [17:0] e_exc;
    logic [17:0] e_inh;
    logic [17:0] v_thresh;
    logic [17:0] v_reset;
    logic [7:0]  t_refr;
    logic [15:0] k_x;
    logic [15:0] k_v;
  } pop_params_t;

  localparam int PARAM_PROP_E   = 0;
  localparam int PARAM_PROP_I   = 1;
  localparam int PARAM_G_LEAK   = 2;
  localparam int PARAM_E_LEAK   = 3;
  localparam int PARAM_E_EXC    = 4;
  localparam int PARAM_E_INH    = 5;
  localparam int PARAM_V_THRESH = 6;
  localparam int PARAM_V_RESET  = 7;
  localparam int PARAM_T_REFR   = 8;
  localparam int PARAM_K_X      = 9;
  localparam int PARAM_K_V      = 10;

  // ------------------------------------------------------------
  // APB register map (byte addresses)
  // ------------------------------------------------------------
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_CTRL     = 16'h0004;
  localparam logic [15:0] REG_STATUS   = 16'h0008;
  localparam logic [15:0] REG_STEP     = 16'h000C;
  localparam logic [15:0] REG_DROPS    = 16'h0010;
  localparam logic [15:0] REG_WIN_ADDR = 16'h0020;
  localparam logic [15:0] REG_WIN_DATA = 16'h0024;

  localparam logic [31:0] ID_VALUE     = 32'h4E50_4300;
  localparam logic [3:0]  ID_REV       = 4'd2;

  // ------------------------------------------------------------
  // Tile word addresses (configuration bus)
  // ------------------------------------------------------------
  localparam logic [15:0] TREG_STATUS   = 16'h0000;
  localparam logic [15:0] TREG_RING_SAT = 16'h0001;
  localparam logic [15:0] TREG_COND_SAT = 16'h0002;
  localparam logic [15:0] TREG_COMMAND  = 16'h0003;
  localparam logic [15:0] TREG_FILL_LO  = 16'h0004;
  localparam logic [15:0] TREG_FILL_HI  = 16'h0005;
  localparam logic [15:0] TREG_PARAMS   = 16'h0040;
  localparam logic [15:0] TREG_STATE    = 16'h1000;
  localparam logic [15:0] TREG_TABLE    = 16'h2000;
  localparam logic [15:0] TREG_TABLE_ALL = 16'h2400;
  localparam logic [15:0] TREG_RING     = 16'h4000;

  // ------------------------------------------------------------
  // Fixed timing
  // ------------------------------------------------------------
  localparam int STEP_REQ_TO_STAMP = 4;
  localparam int CLEAR_CYCLES      = 256;

  // ------------------------------------------------------------
  // Neuron datapath
  // ------------------------------------------------------------
  localparam int NEURON_LATENCY = 10;

  // ------------------------------------------------------------
  // Spine
  // ------------------------------------------------------------
  localparam int TILE_QUEUE_DEPTH  = 32;
  localparam int EGRESS_FIFO_DEPTH = 4;
  localparam int DONE_BLANK_CYCLES = 8;

  // ------------------------------------------------------------
  // Tile
  // ------------------------------------------------------------
  localparam int LANE_QUEUE_DEPTH  = 24;
  localparam int SPIKE_QUEUE_DEPTH = 32;
  localparam int SPIKE_BANK_SLACK  = 4;
  localparam int RING_PENDING      = 4;
  localparam int RESPONSE_LIMIT    = 64;

  localparam logic [15:0] TREG_UPDATE_CYCLES = 16'h0006;

  // Lane queue entry, a marker riding on the first entry of its beat
  typedef struct packed {
    logic        mark;
    logic        has_event;
    logic [7:0]  index;
    logic        receptor;
    logic [2:0]  slot;
    logic [15:0] weight;
  } lane_entry_t;

  // Configuration access targets inside a lane
  localparam logic [1:0] ACCESS_STATE = 2'd0;
  localparam logic [1:0] ACCESS_TABLE = 2'd1;
  localparam logic [1:0] ACCESS_RING  = 2'd2;

endpackage
