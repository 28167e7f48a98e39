// ---------------------------------------------------------------
// npe_apb_slave.sv : APB3 slave and request side of the crossing
// ---------------------------------------------------------------
module npe_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Synchronized core state and acknowledge
  input  logic        core_ready,
  input  logic        acknowledge,

  // Request toward clk, response from clk registers
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WAIT,
    DONE
  } state_t;

  state_t      state_q;
  logic        request_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        pending_q;
  logic        dropped_q;
  logic        take;
  logic        stray;

  // ===============================================================
  // Phases
  // ===============================================================

  // A transfer is taken at the end of its setup phase, or at the first
  // idle edge after a setup phase that the slave could not take at once.
  // An access phase with no setup phase before it is refused.
  assign take  = rst_n && state_q == IDLE && apb_psel && (!apb_penable || pending_q);
  assign stray = state_q == IDLE && apb_psel && apb_penable && !pending_q;

  // The recorded setup phase samples the bus in reset too, so that a
  // transfer that starts while the reset synchronizer still holds the
  // slave is kept.
  always_ff @(posedge pclk) begin
    pending_q <= apb_psel && (!apb_penable || pending_q) && !take;
  end

  // A request in flight whose master dropped psel gets no ready
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else if (state_q == IDLE) begin
      dropped_q <= 1'b0;
    end else if (!apb_psel) begin
      dropped_q <= 1'b1;
    end
  end

  // ===============================================================
  // Transfer and handshake
  // ===============================================================

  // A new request waits in DRAIN until the acknowledge of the previous
  // one has returned low.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q   <= IDLE;
      request_q <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take) begin
            if (!core_ready) begin
              state_q <= DONE;
              ready_q <= 1'b1;
              error_q <= 1'b1;
            end else if (acknowledge) begin
              state_q <= DRAIN;
            end else begin
              state_q   <= WAIT;
              request_q <= 1'b1;
            end
          end else if (stray) begin
            state_q <= DONE;
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end
        end
        DRAIN: begin
          if (!core_ready) begin
            state_q <= DONE;
            ready_q <= apb_psel && !dropped_q;
            error_q <= 1'b1;
          end else if (!acknowledge) begin
            state_q   <= WAIT;
            request_q <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge) begin
            state_q   <= DONE;
            request_q <= 1'b0;
            ready_q   <= apb_psel && !dropped_q;
            error_q   <= response_error;
          end else if (!core_ready) begin
            state_q   <= DONE;
            request_q <= 1'b0;
            ready_q   <= apb_psel && !dropped_q;
            error_q   <= 1'b1;
          end
        end
        DONE: begin
          state_q <= IDLE;
          ready_q <= 1'b0;
          error_q <= 1'b0;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Request fields, stable while the request is high
  always_ff @(posedge pclk) begin
    if (take) begin
      write_q <= apb_pwrite;
      addr_q  <= apb_paddr;
      wdata_q <= apb_pwdata;
    end
  end

  // Read data, taken from the clk registers once the acknowledge is seen
  always_ff @(posedge pclk) begin
    if (state_q == WAIT && acknowledge) begin
      rdata_q <= response_rdata;
    end else if (state_q == IDLE) begin
      rdata_q <= '0;
    end
  end

  assign request       = request_q;
  assign request_write = write_q;
  assign request_addr  = addr_q;
  assign request_wdata = wdata_q;
  assign apb_prdata    = rdata_q;
  assign apb_pready    = ready_q;
  assign apb_pslverr   = error_q;

  // ===============================================================
  // Assertions
  // ===============================================================

  // Request fields hold while the request is high
  assert property (@(posedge pclk) disable iff (rst_n !== 1'b1)
    (request_q && $past(request_q)) |-> ($stable(addr_q) && $stable(wdata_q) && $stable(write_q)));

  // Ready lasts one cycle
  assert property (@(posedge pclk) disable iff (rst_n !== 1'b1)
    apb_pready |=> !apb_pready);

endmodule
