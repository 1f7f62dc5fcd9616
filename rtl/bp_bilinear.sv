// Polar bilinear interpolation

module bp_bilinear #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic signed [31:0]   in_low_even,
  input  logic signed [31:0]   in_low_odd,
  input  logic signed [31:0]   in_high_even,
  input  logic signed [31:0]   in_high_odd,
  input  logic [5:0]           in_angle_weight,
  input  logic signed [7:0]    in_radius_weight,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [31:0]   out_value,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Take the voxels by bank, low and high for even and odd radius and even
  // and odd for the angle. The caller swaps each weight for 64 minus the
  // weight where the lower cell of the pair is odd. These sums then equal
  // the weighted sums of the pixel value exactly.
  //   A_low  = 64 low_even  + wa (low_odd  - low_even)
  //   A_high = 64 high_even + wa (high_odd - high_even)
  //   P      = 64 A_low + wr (A_high - A_low) + 2048

  // Delay the valid bit and the tag by four stages
  logic                 valid_q [4];
  logic [TAG_WIDTH-1:0] tag_q   [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        valid_q[i] <= 1'b0;
        tag_q[i]   <= '0;
      end
    end else begin
      valid_q[0] <= in_valid;
      tag_q[0]   <= in_tag;
      for (int i = 1; i < 4; i++) begin
        valid_q[i] <= valid_q[i-1];
        tag_q[i]   <= tag_q[i-1];
      end
    end
  end

  // Subtract along the angle
  logic signed [31:0] low_even_1;
  logic signed [31:0] high_even_1;
  logic signed [32:0] low_step_1;
  logic signed [32:0] high_step_1;
  logic [5:0]         angle_weight_1;
  logic signed [7:0]  radius_weight_1;

  always_ff @(posedge clk) begin
    low_even_1      <= in_low_even;
    high_even_1     <= in_high_even;
    low_step_1      <= 33'(in_low_odd) - 33'(in_low_even);
    high_step_1     <= 33'(in_high_odd) - 33'(in_high_even);
    angle_weight_1  <= in_angle_weight;
    radius_weight_1 <= in_radius_weight;
  end

  // Weight along the angle
  logic signed [37:0] low_2;
  logic signed [37:0] high_2;
  logic signed [7:0]  radius_weight_2;

  always_ff @(posedge clk) begin
    low_2           <= 38'((39'(low_even_1) <<< 6) + low_step_1 * $signed({1'b0, angle_weight_1}));
    high_2          <= 38'((39'(high_even_1) <<< 6) + high_step_1 * $signed({1'b0, angle_weight_1}));
    radius_weight_2 <= radius_weight_1;
  end

  // Subtract along the radius
  logic signed [37:0] low_3;
  logic signed [38:0] difference_3;
  logic signed [7:0]  radius_weight_3;

  always_ff @(posedge clk) begin
    low_3           <= low_2;
    difference_3    <= 39'(high_2) - 39'(low_2);
    radius_weight_3 <= radius_weight_2;
  end

  // Weight along the radius and add the rounding constant
  logic signed [47:0] p_4;

  always_ff @(posedge clk) begin
    p_4 <= (48'(low_3) <<< 6) + difference_3 * radius_weight_3 + 48'sd2048;
  end

  // Scale and saturate
  logic signed [35:0] scaled;
  logic               in_range;

  assign scaled   = 36'(p_4 >>> 12);
  assign in_range = (scaled[35:31] == 5'b00000) || (scaled[35:31] == 5'b11111);

  always_comb begin
    if (in_range) begin
      out_value = scaled[31:0];
    end else if (scaled[35]) begin
      out_value = 32'sh8000_0000;
    end else begin
      out_value = 32'sh7fff_ffff;
    end
  end

  assign out_valid = valid_q[3];
  assign out_tag   = tag_q[3];

endmodule
