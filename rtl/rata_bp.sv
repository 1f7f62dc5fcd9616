// Rata-BP backprojector

module rata_bp #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // Projection stream
  input  logic [127:0] s_axis_proj_tdata,
  input  logic         s_axis_proj_tvalid,
  output logic         s_axis_proj_tready,
  input  logic         s_axis_proj_tlast,

  // Pixel stream
  output logic [63:0]  m_axis_pix_tdata,
  output logic         m_axis_pix_tvalid,
  input  logic         m_axis_pix_tready,
  output logic         m_axis_pix_tlast,

  // Register port
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PARTS = 4;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_apb_n;

  bp_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  bp_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .arst_n    (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  bp_reset_sync u_core_reset_apb (
    .clk       (apb_pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_apb_n)
  );

  // Registers
  logic        ctrl_start;
  logic [5:0]  ctrl_band_first;
  logic [5:0]  ctrl_band_last;
  logic        cos_req;
  logic        cos_write;
  logic [7:0]  cos_addr;
  logic [31:0] cos_wdata;
  logic        cos_ack;
  logic [31:0] cos_rdata;
  logic        status_busy;
  logic        status_frame_err_set;
  logic [5:0]  progress_band;
  logic [3:0]  progress_batch;

  bp_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .apb_pclk             (apb_pclk),
    .apb_rst_n            (apb_rst_n),
    .core_rst_apb_n       (core_rst_apb_n),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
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

  // Sweep
  logic       run_start;
  logic [1:0] half_free;
  logic       load_claim;
  logic       load_claim_half;
  logic       load_done;
  logic       load_done_half;
  logic       write_slot;
  logic       slot_ready;
  logic       run_active;
  logic [9:0] slot_k;
  logic       slot_valid;
  logic       slot_select;
  logic       slot_half;
  logic [7:0] radius_even;
  logic [7:0] radius_odd;
  logic [9:0] seg_angle;
  logic [1:0] seg_radius;
  logic       seg_first;
  logic       seg_band_end;
  logic       seg_toggle;
  logic       band_written;
  logic       rs_outer_start;
  logic       rs_start;
  logic [5:0] rs_band;
  logic       rs_last;
  logic       rs_busy;
  logic       rs_store_busy;
  logic       pix_run_done;

  bp_sweep u_sweep (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ctrl_start      (ctrl_start),
    .ctrl_band_first (ctrl_band_first),
    .ctrl_band_last  (ctrl_band_last),
    .status_busy     (status_busy),
    .progress_band   (progress_band),
    .progress_batch  (progress_batch),
    .run_start       (run_start),
    .half_free       (half_free),
    .load_claim      (load_claim),
    .load_claim_half (load_claim_half),
    .load_done       (load_done),
    .load_done_half  (load_done_half),
    .slot_ready      (slot_ready),
    .run_active      (run_active),
    .slot_k          (slot_k),
    .slot_valid      (slot_valid),
    .slot_select     (slot_select),
    .slot_half       (slot_half),
    .radius_even     (radius_even),
    .radius_odd      (radius_odd),
    .seg_angle       (seg_angle),
    .seg_radius      (seg_radius),
    .seg_first       (seg_first),
    .seg_band_end    (seg_band_end),
    .seg_toggle      (seg_toggle),
    .band_written    (band_written),
    .rs_outer_start  (rs_outer_start),
    .rs_start        (rs_start),
    .rs_band         (rs_band),
    .rs_last         (rs_last),
    .rs_busy         (rs_busy),
    .rs_store_busy   (rs_store_busy),
    .pix_run_done    (pix_run_done)
  );

  // Projection input
  logic [PARTS-1:0][127:0] ld_data;
  logic [PARTS-1:0]        ld_valid;
  logic [PARTS-1:0][8:0]   ld_channel;
  logic [PARTS-1:0]        ld_half;

  bp_proj_in #(
    .PARTS (PARTS)
  ) u_proj_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .s_axis_proj_tdata  (s_axis_proj_tdata),
    .s_axis_proj_tvalid (s_axis_proj_tvalid),
    .s_axis_proj_tready (s_axis_proj_tready),
    .s_axis_proj_tlast  (s_axis_proj_tlast),
    .run_start          (run_start),
    .band_first         (ctrl_band_first),
    .band_last          (ctrl_band_last),
    .half_free          (half_free),
    .load_claim         (load_claim),
    .load_claim_half    (load_claim_half),
    .load_done          (load_done),
    .load_done_half     (load_done_half),
    .write_slot         (write_slot),
    .frame_err_set      (status_frame_err_set),
    .ld_data            (ld_data),
    .ld_valid           (ld_valid),
    .ld_channel         (ld_channel),
    .ld_half            (ld_half)
  );

  // Index broadcast
  logic [PARTS-1:0]      idx_hold;
  logic [PARTS-1:0][8:0] idx_even_index;
  logic [PARTS-1:0][7:0] idx_even_weight;
  logic [PARTS-1:0][8:0] idx_odd_index;
  logic [PARTS-1:0][7:0] idx_odd_weight;
  logic                  first_tag_valid;
  logic                  first_tag_select;
  logic                  first_tag_half;
  logic                  first_psum_valid;

  bp_index_gen #(
    .PARTS (PARTS)
  ) u_index_gen (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .run_active      (run_active),
    .slot_ready      (slot_ready),
    .slot_k          (slot_k),
    .slot_valid      (slot_valid),
    .slot_select     (slot_select),
    .slot_half       (slot_half),
    .radius_even     (radius_even),
    .radius_odd      (radius_odd),
    .write_slot      (write_slot),
    .idx_hold        (idx_hold),
    .idx_even_index  (idx_even_index),
    .idx_even_weight (idx_even_weight),
    .idx_odd_index   (idx_odd_index),
    .idx_odd_weight  (idx_odd_weight),
    .tag_valid       (first_tag_valid),
    .tag_select      (first_tag_select),
    .tag_half        (first_tag_half),
    .psum_valid      (first_psum_valid),
    .cos_req         (cos_req),
    .cos_write       (cos_write),
    .cos_addr        (cos_addr),
    .cos_wdata       (cos_wdata),
    .cos_ack         (cos_ack),
    .cos_rdata       (cos_rdata)
  );

  // Partition chain, west to east
  logic [PARTS:0]        chain_tag_valid;
  logic [PARTS:0]        chain_tag_select;
  logic [PARTS:0]        chain_tag_half;
  logic [PARTS:0][31:0]  chain_psum_data;
  logic [PARTS:0]        chain_psum_valid;
  logic [PARTS-1:0][3:0] part_scan_in;
  logic [PARTS-1:0][3:0] part_scan_out;

  assign chain_tag_valid[0] = first_tag_valid;
  assign chain_tag_select[0] = first_tag_select;
  assign chain_tag_half[0] = first_tag_half;
  assign chain_psum_data[0] = 32'd0;
  assign chain_psum_valid[0] = first_psum_valid;

  // Keep the partitions at their own default size, because each is hardened once
  // and placed four times; LANES above must equal bp_partition's default.
  bp_partition u_part0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .idx_hold        (idx_hold[0]),
    .idx_even_index  (idx_even_index[0]),
    .idx_even_weight (idx_even_weight[0]),
    .idx_odd_index   (idx_odd_index[0]),
    .idx_odd_weight  (idx_odd_weight[0]),
    .ld_data         (ld_data[0]),
    .ld_valid        (ld_valid[0]),
    .ld_channel      (ld_channel[0]),
    .ld_half         (ld_half[0]),
    .tag_in_valid    (chain_tag_valid[0]),
    .tag_in_select   (chain_tag_select[0]),
    .tag_in_half     (chain_tag_half[0]),
    .tag_out_valid   (chain_tag_valid[1]),
    .tag_out_select  (chain_tag_select[1]),
    .tag_out_half    (chain_tag_half[1]),
    .psum_in_data    (chain_psum_data[0]),
    .psum_in_valid   (chain_psum_valid[0]),
    .psum_out_data   (chain_psum_data[1]),
    .psum_out_valid  (chain_psum_valid[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[0]),
    .scan_out        (part_scan_out[0])
  );

  bp_partition u_part1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .idx_hold        (idx_hold[1]),
    .idx_even_index  (idx_even_index[1]),
    .idx_even_weight (idx_even_weight[1]),
    .idx_odd_index   (idx_odd_index[1]),
    .idx_odd_weight  (idx_odd_weight[1]),
    .ld_data         (ld_data[1]),
    .ld_valid        (ld_valid[1]),
    .ld_channel      (ld_channel[1]),
    .ld_half         (ld_half[1]),
    .tag_in_valid    (chain_tag_valid[1]),
    .tag_in_select   (chain_tag_select[1]),
    .tag_in_half     (chain_tag_half[1]),
    .tag_out_valid   (chain_tag_valid[2]),
    .tag_out_select  (chain_tag_select[2]),
    .tag_out_half    (chain_tag_half[2]),
    .psum_in_data    (chain_psum_data[1]),
    .psum_in_valid   (chain_psum_valid[1]),
    .psum_out_data   (chain_psum_data[2]),
    .psum_out_valid  (chain_psum_valid[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[1]),
    .scan_out        (part_scan_out[1])
  );

  bp_partition u_part2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .idx_hold        (idx_hold[2]),
    .idx_even_index  (idx_even_index[2]),
    .idx_even_weight (idx_even_weight[2]),
    .idx_odd_index   (idx_odd_index[2]),
    .idx_odd_weight  (idx_odd_weight[2]),
    .ld_data         (ld_data[2]),
    .ld_valid        (ld_valid[2]),
    .ld_channel      (ld_channel[2]),
    .ld_half         (ld_half[2]),
    .tag_in_valid    (chain_tag_valid[2]),
    .tag_in_select   (chain_tag_select[2]),
    .tag_in_half     (chain_tag_half[2]),
    .tag_out_valid   (chain_tag_valid[3]),
    .tag_out_select  (chain_tag_select[3]),
    .tag_out_half    (chain_tag_half[3]),
    .psum_in_data    (chain_psum_data[2]),
    .psum_in_valid   (chain_psum_valid[2]),
    .psum_out_data   (chain_psum_data[3]),
    .psum_out_valid  (chain_psum_valid[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[2]),
    .scan_out        (part_scan_out[2])
  );

  bp_partition u_part3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .idx_hold        (idx_hold[3]),
    .idx_even_index  (idx_even_index[3]),
    .idx_even_weight (idx_even_weight[3]),
    .idx_odd_index   (idx_odd_index[3]),
    .idx_odd_weight  (idx_odd_weight[3]),
    .ld_data         (ld_data[3]),
    .ld_valid        (ld_valid[3]),
    .ld_channel      (ld_channel[3]),
    .ld_half         (ld_half[3]),
    .tag_in_valid    (chain_tag_valid[3]),
    .tag_in_select   (chain_tag_select[3]),
    .tag_in_half     (chain_tag_half[3]),
    .tag_out_valid   (chain_tag_valid[4]),
    .tag_out_select  (chain_tag_select[4]),
    .tag_out_half    (chain_tag_half[4]),
    .psum_in_data    (chain_psum_data[3]),
    .psum_in_valid   (chain_psum_valid[3]),
    .psum_out_data   (chain_psum_data[4]),
    .psum_out_valid  (chain_psum_valid[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[3]),
    .scan_out        (part_scan_out[3])
  );

  // Stitch the scan chains through the partitions
  for (genvar chain = 0; chain < 2 * PARTS; chain++) begin : g_scan
    localparam int PART = chain / 2;
    localparam int FIRST = 2 * (chain % 2);

    assign part_scan_in[PART][FIRST] = scan_in[chain];
    assign part_scan_in[PART][FIRST+1] = part_scan_out[PART][FIRST];
    assign scan_out[chain] = part_scan_out[PART][FIRST+1];
  end

  // The last partition's tags are not needed past the chain
  logic unused_tag;

  assign unused_tag = ^{chain_tag_valid[PARTS], chain_tag_select[PARTS], chain_tag_half[PARTS]};

  // Band accumulator
  logic             rs_rd_en;
  logic [3:0][8:0]  rs_rd_addr;
  logic [3:0][63:0] rs_rd_data;

  bp_band_acc u_band_acc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .psum_data     (chain_psum_data[PARTS]),
    .psum_valid    (chain_psum_valid[PARTS]),
    .idx_hold      (idx_hold[PARTS-1]),
    .seg_angle     (seg_angle),
    .seg_radius    (seg_radius),
    .seg_first     (seg_first),
    .seg_band_end  (seg_band_end),
    .seg_toggle    (seg_toggle),
    .band_written  (band_written),
    .rs_store_busy (rs_store_busy),
    .rs_rd_en      (rs_rd_en),
    .rs_rd_addr    (rs_rd_addr),
    .rs_rd_data    (rs_rd_data)
  );

  // Resampler and pixel output
  logic        pix_valid;
  logic [63:0] pix_data;
  logic        pix_last;
  logic        pix_ready;

  bp_resample u_resample (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .rs_outer_start (rs_outer_start),
    .rs_start       (rs_start),
    .rs_band        (rs_band),
    .rs_last        (rs_last),
    .rs_rd_data     (rs_rd_data),
    .rs_busy        (rs_busy),
    .rs_store_busy  (rs_store_busy),
    .rs_rd_en       (rs_rd_en),
    .rs_rd_addr     (rs_rd_addr),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .pix_ready      (pix_ready)
  );

  bp_pix_out u_pix_out (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_last          (pix_last),
    .pix_ready         (pix_ready),
    .m_axis_pix_tdata  (m_axis_pix_tdata),
    .m_axis_pix_tvalid (m_axis_pix_tvalid),
    .m_axis_pix_tlast  (m_axis_pix_tlast),
    .m_axis_pix_tready (m_axis_pix_tready),
    .pix_run_done      (pix_run_done)
  );

endmodule
