// Core register file

module bp_core_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        core_rst_n,

  // Crossing from the APB slave
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // Control
  output logic        ctrl_start,
  output logic [5:0]  ctrl_band_first,
  output logic [5:0]  ctrl_band_last,

  // Cosine table
  output logic        cos_req,
  output logic        cos_write,
  output logic [7:0]  cos_addr,
  output logic [31:0] cos_wdata,
  input  logic        cos_ack,
  input  logic [31:0] cos_rdata,

  // Status
  input  logic        status_busy,
  input  logic        status_frame_err_set,
  input  logic [5:0]  progress_band,
  input  logic [3:0]  progress_batch
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_BANDS = 10'h003;
  localparam logic [9:0] ADDRESS_PROGRESS = 10'h004;
  localparam logic [9:0] ADDRESS_RUN_CYCLES = 10'h005;
  localparam logic [7:0] LANES_FIELD = 8'(LANES);
  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h00, LANES_FIELD};

  logic request_seen;
  logic access;
  logic select_cos;
  logic access_error;
  logic [31:0] read_data;
  logic write_done;
  logic start_done;
  logic frame_err;
  logic [31:0] run_cycles;

  // Synchronise request
  bp_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Serve a rising request once
  // The acknowledge stays high until the request falls, so a request that is
  // still high after its access can never start a second one.
  assign access = request_seen && !acknowledge && !cos_req;

  // Decode and read
  // The holding registers of the APB slave are stable while the request is
  // high, so they are used here without a register of their own.
  assign select_cos = request_address[9:8] == 2'b01;

  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    case (request_address)
      ADDRESS_ID: begin
        read_data = ID_VALUE;
      end
      ADDRESS_CTRL: begin
        access_error = request_write && request_data[0] && (status_busy || ctrl_band_last < ctrl_band_first);
      end
      ADDRESS_STATUS: begin
        read_data = {30'b0, frame_err, status_busy};
      end
      ADDRESS_BANDS: begin
        read_data = {18'b0, ctrl_band_last, 2'b0, ctrl_band_first};
        access_error = request_write && status_busy;
      end
      ADDRESS_PROGRESS: begin
        read_data = {20'b0, progress_batch, 2'b0, progress_band};
      end
      ADDRESS_RUN_CYCLES: begin
        read_data = run_cycles;
      end
      default: begin
        access_error = !select_cos || status_busy;
      end
    endcase
  end

  assign write_done = access && request_write && !access_error;
  assign start_done = write_done && request_address == ADDRESS_CTRL && request_data[0];

  // Handshake and response
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
      cos_req <= 1'b0;
    end else begin
      if (acknowledge && !request_seen) begin
        acknowledge <= 1'b0;
      end
      if (cos_req && cos_ack) begin
        cos_req <= 1'b0;
        acknowledge <= 1'b1;
        response_error <= 1'b0;
        response_data <= request_write ? '0 : cos_rdata;
      end
      if (access) begin
        if (select_cos && !status_busy) begin
          cos_req <= 1'b1;
        end else begin
          acknowledge <= 1'b1;
          response_error <= access_error;
          response_data <= (request_write || access_error) ? '0 : read_data;
        end
      end

      // Check the sweep handshakes
      assert (!(cos_req && status_busy)) else $error("cos_req is high while the sweep is busy");
      assert (!(cos_ack && !cos_req)) else $error("cos_ack without cos_req");
      assert (!(ctrl_start && status_busy)) else $error("ctrl_start while the sweep is busy");
    end
  end

  // Drive the table request from the holding registers
  // These are registers of the APB domain, and they are stable while cos_req is high.
  assign cos_write = request_write;
  assign cos_addr = request_address[7:0];
  assign cos_wdata = request_data;

  // Control registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_start <= 1'b0;
      ctrl_band_first <= 6'd0;
      ctrl_band_last <= 6'd63;
    end else begin
      ctrl_start <= start_done;
      if (write_done && request_address == ADDRESS_BANDS) begin
        ctrl_band_first <= request_data[5:0];
        ctrl_band_last <= request_data[13:8];
      end
    end
  end

  // Frame error flag
  // A set in the cycle of a write-1-to-clear wins, so that no error is lost.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_err <= 1'b0;
    end else if (status_frame_err_set) begin
      frame_err <= 1'b1;
    end else if (write_done && request_address == ADDRESS_STATUS && request_data[1]) begin
      frame_err <= 1'b0;
    end
  end

  // Run cycle counter
  // The counter saturates instead of wrapping, so that a run stalled for a
  // very long time never reads as a short one.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_cycles <= '0;
    end else if (start_done) begin
      run_cycles <= '0;
    end else if (status_busy && run_cycles != '1) begin
      run_cycles <= run_cycles + 32'd1;
    end
  end

endmodule
