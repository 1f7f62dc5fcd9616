// View-lane partition

module bp_partition #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         idx_hold,
  input  logic [8:0]   idx_even_index,
  input  logic [7:0]   idx_even_weight,
  input  logic [8:0]   idx_odd_index,
  input  logic [7:0]   idx_odd_weight,

  input  logic [127:0] ld_data,
  input  logic         ld_valid,
  input  logic [8:0]   ld_channel,
  input  logic         ld_half,

  input  logic         tag_in_valid,
  input  logic         tag_in_select,
  input  logic         tag_in_half,
  output logic         tag_out_valid,
  output logic         tag_out_select,
  output logic         tag_out_half,

  input  logic [31:0]  psum_in_data,
  input  logic         psum_in_valid,
  output logic [31:0]  psum_out_data,
  output logic         psum_out_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int PAIRS = LANES / 4;

  logic                   tag_shift;
  logic                   write_slot;
  logic                   read_slot;
  logic                   sum_slot;
  logic [8:0]             even_index;
  logic [7:0]             even_weight;
  logic [8:0]             odd_index;
  logic [7:0]             odd_weight;

  logic [LANES-1:0]       tag_valid;
  logic [LANES-1:0]       tag_select;
  logic [LANES-1:0]       tag_half;
  logic [LANES-1:0]       sum_valid;
  logic [LANES-1:0][31:0] sum_data;

  logic [PAIRS-1:0][63:0] even_word;
  logic [PAIRS-1:0][63:0] odd_word;
  logic [PAIRS-1:0]       odd_first;
  logic [PAIRS-1:0][7:0]  weight;

  logic                   unused_scan;

  bp_part_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .idx_hold        (idx_hold),
    .idx_even_index  (idx_even_index),
    .idx_even_weight (idx_even_weight),
    .idx_odd_index   (idx_odd_index),
    .idx_odd_weight  (idx_odd_weight),
    .tag_shift       (tag_shift),
    .write_slot      (write_slot),
    .read_slot       (read_slot),
    .sum_slot        (sum_slot),
    .even_index      (even_index),
    .even_weight     (even_weight),
    .odd_index       (odd_index),
    .odd_weight      (odd_weight)
  );

  bp_view_store #(
    .LANES (LANES)
  ) u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_slot  (write_slot),
    .tag_valid   (tag_valid),
    .tag_select  (tag_select),
    .tag_half    (tag_half),
    .even_index  (even_index),
    .even_weight (even_weight),
    .odd_index   (odd_index),
    .odd_weight  (odd_weight),
    .ld_data     (ld_data),
    .ld_valid    (ld_valid),
    .ld_channel  (ld_channel),
    .ld_half     (ld_half),
    .even_word   (even_word),
    .odd_word    (odd_word),
    .odd_first   (odd_first),
    .weight      (weight)
  );

  // Chain the lanes, lane 0 at the inputs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PAIR = lane / 4;
    localparam int SLOT = lane % 4;

    logic        prev_tag_valid;
    logic        prev_tag_select;
    logic        prev_tag_half;
    logic        prev_sum_valid;
    logic [31:0] prev_sum_data;

    if (lane == 0) begin : g_first
      assign prev_tag_valid = tag_in_valid;
      assign prev_tag_select = tag_in_select;
      assign prev_tag_half = tag_in_half;
      assign prev_sum_valid = psum_in_valid;
      assign prev_sum_data = psum_in_data;
    end else begin : g_next
      assign prev_tag_valid = tag_valid[lane-1];
      assign prev_tag_select = tag_select[lane-1];
      assign prev_tag_half = tag_half[lane-1];
      assign prev_sum_valid = sum_valid[lane-1];
      assign prev_sum_data = sum_data[lane-1];
    end

    bp_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .tag_shift       (tag_shift),
      .read_slot       (read_slot),
      .sum_slot        (sum_slot),
      .prev_tag_valid  (prev_tag_valid),
      .prev_tag_select (prev_tag_select),
      .prev_tag_half   (prev_tag_half),
      .tag_valid       (tag_valid[lane]),
      .tag_select      (tag_select[lane]),
      .tag_half        (tag_half[lane]),
      .even_sample     (even_word[PAIR][16*SLOT +: 16]),
      .odd_sample      (odd_word[PAIR][16*SLOT +: 16]),
      .odd_first       (odd_first[PAIR]),
      .weight          (weight[PAIR]),
      .prev_sum_valid  (prev_sum_valid),
      .prev_sum_data   (prev_sum_data),
      .sum_valid       (sum_valid[lane]),
      .sum_data        (sum_data[lane])
    );
  end

  // Drive the outputs from the last lane
  assign tag_out_valid = tag_valid[LANES-1];
  assign tag_out_select = tag_select[LANES-1];
  assign tag_out_half = tag_half[LANES-1];
  assign psum_out_valid = sum_valid[LANES-1];
  assign psum_out_data = sum_data[LANES-1];

  // Leave the scan chains to scan insertion
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
