// Register port

module bp_apb_regs #(
  parameter int LANES = 8
) (
  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_apb_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        ctrl_start,
  output logic [5:0]  ctrl_band_first,
  output logic [5:0]  ctrl_band_last,
  output logic        cos_req,
  output logic        cos_write,
  output logic [7:0]  cos_addr,
  output logic [31:0] cos_wdata,
  input  logic        cos_ack,
  input  logic [31:0] cos_rdata,
  input  logic        status_busy,
  input  logic        status_frame_err_set,
  input  logic [5:0]  progress_band,
  input  logic [3:0]  progress_batch
);

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  bp_apb_slave u_slave (
    .apb_pclk        (apb_pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_apb_n  (core_rst_apb_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  bp_core_regs #(
    .LANES (LANES)
  ) u_core (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .response_error       (response_error),
    .ctrl_start           (ctrl_start),
    .ctrl_band_first      (ctrl_band_first),
    .ctrl_band_last       (ctrl_band_last),
    .cos_req              (cos_req),
    .cos_write            (cos_write),
    .cos_addr             (cos_addr),
    .cos_wdata            (cos_wdata),
    .cos_ack              (cos_ack),
    .cos_rdata            (cos_rdata),
    .status_busy          (status_busy),
    .status_frame_err_set (status_frame_err_set),
    .progress_band        (progress_band),
    .progress_batch       (progress_batch)
  );

endmodule
