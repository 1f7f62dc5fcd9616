// View lane

module bp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        tag_shift,
  input  logic        read_slot,
  input  logic        sum_slot,

  input  logic        prev_tag_valid,
  input  logic        prev_tag_select,
  input  logic        prev_tag_half,
  output logic        tag_valid,
  output logic        tag_select,
  output logic        tag_half,

  input  logic [15:0] even_sample,
  input  logic [15:0] odd_sample,
  input  logic        odd_first,
  input  logic [7:0]  weight,

  input  logic        prev_sum_valid,
  input  logic [31:0] prev_sum_data,
  output logic        sum_valid,
  output logic [31:0] sum_data
);

  logic               request_active;
  logic [7:2]         active;
  logic               pipe_enable;
  logic               sum_enable;
  logic               pipe_clk;
  logic               sum_clk;

  logic signed [15:0] first_sample;
  logic signed [15:0] second_sample;
  logic signed [15:0] difference_base;
  logic signed [16:0] difference;
  logic        [7:0]  difference_weight;
  logic signed [15:0] product_base;
  logic signed [20:0] low_product;
  logic signed [19:0] high_product;
  logic signed [23:0] rounded;
  logic signed [22:0] value;
  logic signed [31:0] addend;

  // Shift the look-ahead tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_select <= 1'b0;
      tag_half <= 1'b0;
    end else if (tag_shift) begin
      tag_valid <= prev_tag_valid;
      tag_select <= prev_tag_select;
      tag_half <= prev_tag_half;
    end
  end

  // Follow the voxel down the pipeline
  assign request_active = tag_valid & read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= {active[6:2], request_active};
    end
  end

  // Move the partial-sum valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (sum_slot) begin
      sum_valid <= prev_sum_valid;
      // The top starts each partial sum seven slots behind its tag, so a
      // mismatch here means that the two chains have slipped.
      assert (active[7] == prev_sum_valid) else $error("partial sum and tag out of step");
    end
  end

  // Gate the pipeline and the partial sum apart. The partial sum must hold
  // through a write slot while voxels behind it still move down the pipeline.
  assign pipe_enable = active[4] | active[5] | active[6];
  assign sum_enable = sum_slot & prev_sum_valid;

  bp_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  bp_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  // Select the samples and take the difference
  assign first_sample = odd_first ? odd_sample : even_sample;
  assign second_sample = odd_first ? even_sample : odd_sample;

  always_ff @(posedge pipe_clk) begin
    difference_base <= first_sample;
    difference <= 17'(second_sample) - 17'(first_sample);
    difference_weight <= weight;
  end

  // Multiply by the two weight nibbles
  always_ff @(posedge pipe_clk) begin
    product_base <= difference_base;
    low_product <= difference * $signed({1'b0, difference_weight[3:0]});
    high_product <= difference * $signed({1'b0, difference_weight[7:4]});
  end

  // Add the base sample and round. The rounding 1 sits in the low byte of
  // x0 * 256, which is zero, and only the low 24 bits of the sum are needed,
  // so the high product keeps 20 bits.
  assign rounded = {product_base, 8'h01} + 24'(low_product) + {high_product, 4'd0};

  always_ff @(posedge pipe_clk) begin
    value <= 23'(rounded >>> 1);
  end

  // Add the value to the partial sum
  assign addend = active[7] ? 32'(value) : 32'd0;

  always_ff @(posedge sum_clk) begin
    sum_data <= prev_sum_data + addend;
  end

endmodule
