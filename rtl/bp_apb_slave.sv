// APB slave and request crossing

module bp_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  // The core reset is also read as data to answer accesses made during it.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_apb_n,
  /* verilator lint_on SYNCASYNCNET */

  // APB3
  // The slave ignores bits 1:0 of the address and needs no penable, because
  // it takes every access in its setup phase.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing into the core
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    SLAVE_RESET,
    SLAVE_IDLE,
    SLAVE_WAIT
  } slave_state_t;

  slave_state_t state;
  logic acknowledge_seen;
  logic launch;

  // Synchronise acknowledge
  // The acknowledge synchroniser is cleared by the core reset only, so that an
  // APB reset cannot hide an acknowledge that is still high in the core.
  bp_sync u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (core_rst_apb_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Start a handshake only after the previous one has returned to zero
  assign launch = (state == SLAVE_IDLE) && apb_psel && !apb_pready && core_rst_apb_n
                  && !request && !acknowledge_seen;

  // Request register
  // The APB reset must not clear the request, because the core may already have
  // taken it. Only the synchronised acknowledge or the core reset clears it.
  always_ff @(posedge apb_pclk or negedge core_rst_apb_n) begin
    if (!core_rst_apb_n) begin
      request <= 1'b0;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  // Holding registers
  always_ff @(posedge apb_pclk or negedge core_rst_apb_n) begin
    if (!core_rst_apb_n) begin
      request_address <= '0;
      request_write <= 1'b0;
      request_data <= '0;
    end else if (launch) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

  // Slave state and response
  // Stay in SLAVE_RESET while the APB reset is asserted and for one cycle after
  // it. The request register is outside this reset, so a launch in that time
  // would reach the core and then be made a second time.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= SLAVE_RESET;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      case (state)
        SLAVE_IDLE: begin
          if (launch) begin
            state <= SLAVE_WAIT;
          end else if (apb_psel && !apb_pready && !core_rst_apb_n) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        SLAVE_WAIT: begin
          if (acknowledge_seen) begin
            state <= SLAVE_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
          end else if (!request) begin
            // core reset took the request
            state <= SLAVE_IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

endmodule
