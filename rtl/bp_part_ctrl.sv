// Partition index port and hold control

module bp_part_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       idx_hold,
  input  logic [8:0] idx_even_index,
  input  logic [7:0] idx_even_weight,
  input  logic [8:0] idx_odd_index,
  input  logic [7:0] idx_odd_weight,

  output logic       tag_shift,
  output logic       write_slot,
  output logic       read_slot,
  output logic       sum_slot,
  output logic [8:0] even_index,
  output logic [7:0] even_weight,
  output logic [8:0] odd_index,
  output logic [7:0] odd_weight
);

  logic [7:1] hold_delay;

  // Capture the broadcast at the pins
  always_ff @(posedge clk) begin
    even_index <= idx_even_index;
    even_weight <= idx_even_weight;
    odd_index <= idx_odd_index;
    odd_weight <= idx_odd_weight;
  end

  // Delay the hold to the request and sum stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_delay <= '0;
    end else begin
      hold_delay <= {hold_delay[6:1], idx_hold};
    end
  end

  // The tags shift at the end of the broadcast cycle itself, so the raw
  // port drives their enables.
  assign tag_shift = ~idx_hold;

  assign write_slot = hold_delay[1];
  assign read_slot = ~hold_delay[1];
  assign sum_slot = ~hold_delay[7];

endmodule
