// Band accumulator and band store

module bp_band_acc (
  input  logic             clk,
  input  logic             rst_n,

  // Chain output of the last partition
  input  logic [31:0]      psum_data,
  input  logic             psum_valid,
  input  logic             idx_hold,

  // Segment announcement from the sweep
  input  logic [9:0]       seg_angle,
  input  logic [1:0]       seg_radius,
  input  logic             seg_first,
  input  logic             seg_band_end,
  input  logic             seg_toggle,
  output logic             band_written,

  // Resampler reads
  input  logic             rs_store_busy,
  input  logic             rs_rd_en,
  input  logic [3:0][8:0]  rs_rd_addr,
  output logic [3:0][63:0] rs_rd_data
);

  typedef struct packed {
    logic [31:0] sum;
    logic [1:0]  bank;
    logic [8:0]  addr;
    logic        high;
    logic        first;
    logic        band_last;
  } voxel_t;

  // Freeze in the cycle in which the last partition repeats its sum
  // A write slot at the partition pins stops every lane's partial sum seven
  // cycles later, so the sum leaving u_part3 repeats eight cycles after it.
  logic [8:1] hold_delay;
  logic       frozen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_delay <= '0;
    end else begin
      hold_delay <= {hold_delay[7:1], idx_hold};
    end
  end

  assign frozen = hold_delay[8];

  // Derive radius and angle of each voxel
  // The sweep announces every segment when it issues the first voxel, long
  // before that voxel arrives here and long before the next announcement.
  logic       take;
  logic       open;
  logic [9:0] count;
  logic [9:0] angle;
  logic [1:0] radius;
  logic       first;
  logic       band_end;
  logic       toggle;
  logic [9:0] next_count;
  logic [9:0] next_angle;
  logic [1:0] next_radius;
  logic       next_first;
  logic       next_band_end;

  assign take = psum_valid && !frozen;
  assign next_count = open ? count + 10'd1 : 10'd0;
  assign next_angle = open ? angle + 10'd1 : seg_angle;
  assign next_radius = open ? radius : seg_radius;
  assign next_first = open ? first : seg_first;
  assign next_band_end = open ? band_end : seg_band_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= '0;
      angle <= '0;
      radius <= '0;
      first <= 1'b0;
      band_end <= 1'b0;
      toggle <= 1'b0;
    end else if (take) begin
      open <= next_count != 10'd1023;
      count <= next_count;
      angle <= next_angle;
      radius <= next_radius;
      first <= next_first;
      band_end <= next_band_end;
      if (!open) begin
        toggle <= seg_toggle;

        // Check that a new segment was announced
        assert (seg_toggle != toggle) else $error("voxel arrived without a segment announcement");
      end
    end
  end

  // Run the read, add and write stages, all frozen together
  // A voxel reads its word from the entry stage, captures it three slots
  // later, adds in the fourth and writes in the fifth. The distance of five
  // is odd, so a read and a write in one cycle always meet different banks.
  localparam int STAGES = 6;

  voxel_t                arriving;
  voxel_t [STAGES-1:0]   stage;
  logic   [STAGES-1:0]   stage_valid;
  logic   [3:0][63:0]    bank_dout;
  logic   [31:0]         old_sum;
  logic   [31:0]         other_sum;
  logic   [31:0]         new_sum;
  logic   [63:0]         new_word;
  logic   [63:0]         write_word;

  assign arriving.sum = psum_data;
  assign arriving.bank = {next_radius[0], next_angle[0]};
  assign arriving.addr = next_angle[9:1];
  assign arriving.high = next_radius[1];
  assign arriving.first = next_first;
  assign arriving.band_last = next_band_end && next_count == 10'd1023;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (!frozen) begin
      stage_valid <= {stage_valid[STAGES-2:0], take};
    end
  end

  always_ff @(posedge clk) begin
    if (!frozen) begin
      stage <= {stage[STAGES-2:0], arriving};
    end
  end

  // Capture the word of the voxel's bank
  // The bank's output still holds the word when a freeze delays the capture
  // by one cycle, because no bank is read in two slots in a row.
  logic [63:0] captured_word;

  assign captured_word = bank_dout[stage[3].bank];

  always_ff @(posedge clk) begin
    if (!frozen) begin
      if (stage[3].first) begin
        old_sum <= '0;
      end else begin
        old_sum <= stage[3].high ? captured_word[63:32] : captured_word[31:0];
      end
      other_sum <= stage[3].high ? captured_word[31:0] : captured_word[63:32];
    end
  end

  // Add into the half word of the voxel's radius
  assign new_sum = old_sum + stage[4].sum;
  assign new_word = stage[4].high ? {new_sum, other_sum} : {other_sum, new_sum};

  always_ff @(posedge clk) begin
    if (!frozen) begin
      write_word <= new_word;
    end
  end

  // Request the banks
  logic [3:0] read_bank;
  logic [3:0] write_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    assign read_bank[bank] = stage_valid[0] && !frozen && stage[0].bank == 2'(bank);
    assign write_bank[bank] = stage_valid[5] && !frozen && stage[5].bank == 2'(bank);
  end

  // Share the banks with the resampler
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       men;
    logic       wen;
    logic [8:0] addr;

    assign men = rs_rd_en || read_bank[bank] || write_bank[bank];
    assign wen = !rs_rd_en && write_bank[bank];

    always_comb begin
      if (rs_rd_en) begin
        addr = rs_rd_addr[bank];
      end else if (write_bank[bank]) begin
        addr = stage[5].addr;
      end else begin
        addr = stage[0].addr;
      end
    end

    bp_sram_512x64 u_bank (
      .clk  (clk),
      .men  (men),
      .wen  (wen),
      .addr (addr),
      .din  (write_word),
      .dout (bank_dout[bank])
    );
  end

  assign rs_rd_data = bank_dout;

  // Report the last voxel of a band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_written <= 1'b0;
    end else begin
      band_written <= stage_valid[5] && !frozen && stage[5].band_last;

      // Check the bank and freeze rules
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(read_bank[bank] && write_bank[bank])) else $error("band bank %0d read and written in one cycle", bank);
      end
      if (frozen) begin
        assert (psum_valid == stage_valid[0] && (!psum_valid || psum_data == stage[0].sum))
          else $error("frozen cycle carries a new voxel");
      end
      assert (!((read_bank != 4'd0 || write_bank != 4'd0) && (rs_rd_en || rs_store_busy)))
        else $error("accumulator used the band store while the resampler owns it");
    end
  end

endmodule
