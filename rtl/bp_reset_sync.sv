// Reset synchroniser

module bp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic first_stage;
  logic second_stage;

  // Keep the two flops out of reset in test mode as well, so that a low reset
  // pin cannot disturb the scan chain that passes through them.
  assign clear_n = arst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = second_stage | test_mode;

endmodule
