// Cosine table SRAM, 256 x 32

module bp_sram_256x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic        request_men;
  logic        request_wen;
  logic [7:0]  request_addr;
  logic [31:0] request_din;
  logic        macro_clk;
  logic [31:0] macro_dout;
  logic [31:0] pin_dout;

  // Register the request
  always_ff @(posedge clk) begin
    request_men <= men;
    request_wen <= wen;
    request_addr <= addr;
    request_din <= din;
  end

  // Clock the macro on the falling edge, half a cycle after the request
  // registers, so that hold is met without buffers.
  assign macro_clk = ~clk;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (request_men),
    .A_WEN       (request_wen),
    .A_REN       (~request_wen),
    .A_ADDR      (request_addr),
    .A_DIN       (request_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture read data at the pins on the next falling edge
  always_ff @(negedge clk) begin
    pin_dout <= macro_dout;
  end

  // Hand over to the rising edge
  always_ff @(posedge clk) begin
    dout <= pin_dout;
  end

endmodule
