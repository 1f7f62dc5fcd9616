// View and band SRAM, 512 x 64

module bp_sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic        request_men;
  logic        request_wen;
  logic [8:0]  request_addr;
  logic [63:0] request_din;
  logic        macro_clk;
  logic [63:0] macro_dout;
  logic [63:0] pin_dout;

  // Register the request
  always_ff @(posedge clk) begin
    request_men <= men;
    request_wen <= wen;
    request_addr <= addr;
    request_din <= din;
  end

  // The macro runs on the falling edge, half a cycle after the request
  // registers, which gives hold margin without buffers.
  assign macro_clk = ~clk;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (request_men),
    .A_WEN       (request_wen),
    .A_REN       (~request_wen),
    .A_ADDR      (request_addr),
    .A_DIN       (request_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Capture read data at the pins one falling edge later
  always_ff @(negedge clk) begin
    pin_dout <= macro_dout;
  end

  // Hand over to the rising edge
  always_ff @(posedge clk) begin
    dout <= pin_dout;
  end

endmodule
