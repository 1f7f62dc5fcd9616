// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;
  localparam logic [31:0] ID_VALUE = 32'h5242_0008;
  localparam logic [31:0] BANDS_RESET = 32'h0000_3F00;
  localparam int ACCESS_LIMIT = 200;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic [127:0] s_axis_proj_tdata = '0;
  logic s_axis_proj_tvalid = 1'b0;
  logic s_axis_proj_tlast = 1'b0;
  wire s_axis_proj_tready;
  wire [63:0] m_axis_pix_tdata;
  wire m_axis_pix_tvalid;
  wire m_axis_pix_tlast;
  logic m_axis_pix_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rata_bp u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .s_axis_proj_tdata(s_axis_proj_tdata),
    .s_axis_proj_tvalid(s_axis_proj_tvalid),
    .s_axis_proj_tready(s_axis_proj_tready),
    .s_axis_proj_tlast(s_axis_proj_tlast),
    .m_axis_pix_tdata(m_axis_pix_tdata),
    .m_axis_pix_tvalid(m_axis_pix_tvalid),
    .m_axis_pix_tready(m_axis_pix_tready),
    .m_axis_pix_tlast(m_axis_pix_tlast),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks from the start
  // The register clock is a little off 20 ns, so that its edges drift against the core clock.
  always #4 clk = ~clk;
  always #10.013 apb_pclk = ~apb_pclk;

  // Check the outputs in the middle of every cycle
  bit judge = 1'b0;
  int errors = 0;
  int core_checks = 0;
  int register_checks = 0;

  function automatic bit report_error();
    errors++;
    return errors <= 10;
  endfunction

  always @(negedge clk) begin
    if (judge) begin
      core_checks++;
      if ($isunknown({s_axis_proj_tready, m_axis_pix_tvalid, m_axis_pix_tlast}) && report_error())
        $error("xcheck_tb: %0.1f ns: tready %b, tvalid %b, tlast %b", $realtime, s_axis_proj_tready,
               m_axis_pix_tvalid, m_axis_pix_tlast);
      if ($isunknown(m_axis_pix_tdata) && report_error())
        $error("xcheck_tb: %0.1f ns: m_axis_pix_tdata %h", $realtime, m_axis_pix_tdata);
    end
  end

  always @(negedge apb_pclk) begin
    if (judge) begin
      register_checks++;
      if ($isunknown({apb_pready, apb_pslverr}) && report_error())
        $error("xcheck_tb: %0.1f ns: pready %b, pslverr %b", $realtime, apb_pready, apb_pslverr);
      if ($isunknown(apb_prdata) && report_error())
        $error("xcheck_tb: %0.1f ns: apb_prdata %h", $realtime, apb_prdata);
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge apb_pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle <= ACCESS_LIMIT; cycle++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1)
        break;
      if (cycle == ACCESS_LIMIT) begin
        errors++;
        $error("xcheck_tb: the read of %03h got no pready in %0d cycles", address, ACCESS_LIMIT);
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    $display("xcheck_tb: read %03h: prdata %h, pslverr %b", address, data, error);
    if (data !== expected || error !== expected_error) begin
      errors++;
      $error("xcheck_tb: the read of %03h returned %h with pslverr %b, expected %h with pslverr %b",
             address, data, error, expected, expected_error);
    end
  endtask

  initial begin
    // Hold both resets while the clocks run
    $display("xcheck_tb: both resets asserted from an unknown start");
    repeat (4) @(posedge apb_pclk);
    judge = 1'b1;
    $display("xcheck_tb: %0.1f ns: checking the outputs from here on", $realtime);

    // Release the register reset alone and read while the core is in reset
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(posedge apb_pclk);
    $display("xcheck_tb: %0.1f ns: register reset released, core still in reset", $realtime);
    expect_read(12'h000, 32'h0, 1'b1);

    // Release the core reset and read known registers
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck_tb: %0.1f ns: core reset released", $realtime);
    repeat (10) @(posedge apb_pclk);
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(12'h00C, BANDS_RESET, 1'b0);
    expect_read(12'h008, 32'h0, 1'b0);

    // Idle a while longer
    repeat (100) @(posedge clk);
    $display("xcheck_tb: %0d core and %0d register cycles checked, %0d errors", core_checks, register_checks,
             errors);
    if (errors == 0)
      $display("xcheck_tb: PASS");
    else
      $display("xcheck_tb: FAIL");
    $finish;
  end
endmodule
