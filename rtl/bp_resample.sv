// Band resampler

module bp_resample (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             rs_outer_start,
  input  logic             rs_start,
  input  logic [5:0]       rs_band,
  input  logic             rs_last,
  input  logic [3:0][63:0] rs_rd_data,
  output logic             rs_busy,
  output logic             rs_store_busy,
  output logic             rs_rd_en,
  output logic [3:0][8:0]  rs_rd_addr,
  output logic             pix_valid,
  output logic [63:0]      pix_data,
  output logic             pix_last,
  input  logic             pix_ready
);

  // Reserve a queue place for every pixel past the issue stage, because the
  // band store and the stages after it never stall.
  localparam int QUEUE_DEPTH = 9;
  localparam int INDEX_BITS  = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic       last;
    logic [8:0] x;
    logic [8:0] y;
  } pixel_tag_t;

  // Hold the job
  logic       job_outer;
  logic       job_final;
  logic [5:0] job_band;
  logic       queue_pop;
  logic       head_last;
  logic       store_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      job_outer     <= 1'b0;
      job_final     <= 1'b0;
      job_band      <= '0;
      rs_busy       <= 1'b0;
      rs_store_busy <= 1'b0;
    end else begin
      if (rs_outer_start || rs_start) begin
        job_outer <= rs_outer_start;
        job_final <= rs_start && rs_last;
        job_band  <= rs_band;
      end

      if (rs_outer_start || rs_start) begin
        rs_busy <= 1'b1;
      end else if (queue_pop && head_last) begin
        rs_busy <= 1'b0;
      end

      if (rs_start) begin
        rs_store_busy <= 1'b1;
      end else if (store_last) begin
        rs_store_busy <= 1'b0;
      end

      assert (!((rs_outer_start || rs_start) && rs_busy))
        else $error("resampler started while busy");
    end
  end

  // Advance the front stages while the output queue has room
  logic credit;
  logic issue_valid;
  logic advance;

  assign advance = credit || !issue_valid;

  // Walk the annulus
  logic       walk_valid;
  pixel_tag_t walk_tag;

  bp_resample_walk u_walk (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .outer_start (rs_outer_start),
    .band_start  (rs_start),
    .band        (rs_band),
    .advance     (advance),
    .pixel_valid (walk_valid),
    .pixel_x     (walk_tag.x),
    .pixel_y     (walk_tag.y),
    .pixel_end   (walk_tag.last)
  );

  // Find the polar coordinates
  logic        polar_valid;
  logic [16:0] polar_magnitude;
  logic [15:0] polar_angle;
  pixel_tag_t  polar_tag;

  bp_cordic #(
    .TAG_WIDTH ($bits(pixel_tag_t))
  ) u_cordic (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .advance       (advance),
    .in_valid      (walk_valid),
    .in_x          (walk_tag.x),
    .in_y          (walk_tag.y),
    .in_tag        (walk_tag),
    .out_valid     (polar_valid),
    .out_magnitude (polar_magnitude),
    .out_angle     (polar_angle),
    .out_tag       (polar_tag)
  );

  // Scale the radius and form the bank addresses
  logic        scale_valid;
  pixel_tag_t  scale_tag;
  logic [15:0] rho64;
  logic [5:0]  scale_fa;
  logic        scale_odd_angle;
  logic [8:0]  scale_even_address;
  logic [8:0]  scale_odd_address;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scale_valid <= 1'b0;
    end else if (advance) begin
      scale_valid <= polar_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      scale_tag          <= polar_tag;
      rho64              <= 16'((32'(polar_magnitude) * 32'd19898 + 32'd32768) >> 16);
      scale_fa           <= polar_angle[5:0];
      scale_odd_angle    <= polar_angle[6];
      scale_even_address <= polar_angle[15:7] + 9'(polar_angle[6]);
      scale_odd_address  <= polar_angle[15:7];
    end
  end

  // Clamp the radius cell to the band (ri = 4b + select)
  logic [7:0] radius_cell;
  logic [1:0] select;

  assign radius_cell = rho64[15:8];

  always_comb begin
    if (radius_cell < {2'b00, job_band}) begin
      select = 2'd0;
    end else if (radius_cell > {2'b00, job_band}) begin
      select = 2'd2;
    end else if (rho64[7:6] == 2'd3) begin
      select = 2'd2;
    end else begin
      select = rho64[7:6];
    end
  end

  // Issue the band store read. Load the addresses only with a pixel, so that
  // they are never unknown after reset.
  pixel_tag_t issue_tag;
  logic [5:0] issue_fa;
  logic [7:0] issue_fr;
  logic       issue_odd_radius;
  logic       issue_odd_angle;
  logic       issue_low_half;
  logic       issue_high_half;
  logic [8:0] issue_even_address;
  logic [8:0] issue_odd_address;
  logic       issue;

  function automatic logic radial_fits(logic [15:0] radius, logic [5:0] band, logic [1:0] offset);
    int fraction;
    fraction = int'(radius) - 64 * (4 * int'(band) + int'(offset));
    return fraction >= -128 && fraction <= 127;
  endfunction

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid        <= 1'b0;
      issue_even_address <= '0;
      issue_odd_address  <= '0;
    end else if (advance) begin
      issue_valid <= scale_valid;
      if (scale_valid) begin
        issue_even_address <= scale_even_address;
        issue_odd_address  <= scale_odd_address;
      end
      assert (!scale_valid || job_outer || radial_fits(rho64, job_band, select))
        else $error("pixel (%0d, %0d): radial weight out of range", scale_tag.x, scale_tag.y);
    end
  end

  // Take the low eight bits of fr = rho64 - 64 ri without the full
  // subtraction. The result lies within -33 to 97 for every band pixel.
  always_ff @(posedge clk) begin
    if (advance) begin
      issue_tag        <= scale_tag;
      issue_fa         <= scale_fa;
      issue_fr         <= {rho64[7:6] - select, rho64[5:0]};
      issue_odd_radius <= select[0];
      issue_odd_angle  <= scale_odd_angle;
      issue_low_half   <= select != 2'd0;
      issue_high_half  <= select[1];
    end
  end

  assign issue         = issue_valid && credit;
  assign rs_rd_en      = issue && !job_outer;
  assign rs_rd_addr[0] = issue_even_address;
  assign rs_rd_addr[1] = issue_odd_address;
  assign rs_rd_addr[2] = issue_even_address;
  assign rs_rd_addr[3] = issue_odd_address;

  // Wait out the three cycles of the band store. Swap each weight for 64
  // minus the weight where ri or ji is odd, because that cell then lies in
  // the odd bank.
  typedef struct packed {
    logic       valid;
    pixel_tag_t tag;
    logic [5:0] angle_weight;
    logic [7:0] radius_weight;
    logic       low_half;
    logic       high_half;
  } read_t;

  read_t read_q [3];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_q[i] <= '0;
      end
    end else begin
      read_q[0] <= '{
        valid:         issue,
        tag:           issue_tag,
        angle_weight:  issue_odd_angle ? 6'd0 - issue_fa : issue_fa,
        radius_weight: issue_odd_radius ? 8'd64 - issue_fr : issue_fr,
        low_half:      issue_low_half,
        high_half:     issue_high_half
      };
      read_q[1] <= read_q[0];
      read_q[2] <= read_q[1];
      assert (!issue || job_outer || issue_fa[0])
        else $error("pixel (%0d, %0d): even angle weight", issue_tag.x, issue_tag.y);
    end
  end

  assign store_last = read_q[2].valid && read_q[2].tag.last && !job_outer;

  // Pick the half of each bank (bits 63:32 hold radii 4b+2 and 4b+3)
  read_t       arrival;
  logic [31:0] low_even;
  logic [31:0] low_odd;
  logic [31:0] high_even;
  logic [31:0] high_odd;

  assign arrival   = read_q[2];
  assign low_even  = arrival.low_half ? rs_rd_data[0][63:32] : rs_rd_data[0][31:0];
  assign low_odd   = arrival.low_half ? rs_rd_data[1][63:32] : rs_rd_data[1][31:0];
  assign high_even = arrival.high_half ? rs_rd_data[2][63:32] : rs_rd_data[2][31:0];
  assign high_odd  = arrival.high_half ? rs_rd_data[3][63:32] : rs_rd_data[3][31:0];

  // Interpolate
  logic        value_valid;
  logic [31:0] value;
  pixel_tag_t  value_tag;

  bp_bilinear #(
    .TAG_WIDTH ($bits(pixel_tag_t))
  ) u_bilinear (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .in_valid         (arrival.valid),
    .in_low_even      (low_even),
    .in_low_odd       (low_odd),
    .in_high_even     (high_even),
    .in_high_odd      (high_odd),
    .in_angle_weight  (arrival.angle_weight),
    .in_radius_weight (arrival.radius_weight),
    .in_tag           (arrival.tag),
    .out_valid        (value_valid),
    .out_value        (value),
    .out_tag          (value_tag)
  );

  // Queue the pixels for the output slice
  typedef struct packed {
    pixel_tag_t  tag;
    logic [31:0] value;
  } entry_t;

  entry_t                queue [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] queue_write;
  logic [INDEX_BITS-1:0] queue_read;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] outstanding_next;
  entry_t                queue_head;

  always_ff @(posedge clk) begin
    if (value_valid) begin
      queue[queue_write] <= '{tag: value_tag, value: job_outer ? 32'd0 : value};
    end
  end

  always_comb begin
    queue_head = queue[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_read == INDEX_BITS'(i)) begin
        queue_head = queue[i];
      end
    end
  end

  assign head_last        = queue_head.tag.last;
  assign queue_pop        = pix_valid && pix_ready;
  assign outstanding_next = outstanding + COUNT_BITS'(issue) - COUNT_BITS'(queue_pop);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      outstanding <= '0;
      credit      <= 1'b1;
    end else begin
      if (value_valid) begin
        queue_write <= (queue_write == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(value_valid) - COUNT_BITS'(queue_pop);
      outstanding <= outstanding_next;
      credit      <= outstanding_next < COUNT_BITS'(QUEUE_DEPTH);
      assert (!value_valid || queue_count < COUNT_BITS'(QUEUE_DEPTH))
        else $error("output queue overflow");
    end
  end

  assign pix_valid = queue_count != '0;
  assign pix_data  = {7'b0, queue_head.tag.y, 7'b0, queue_head.tag.x, queue_head.value};
  assign pix_last  = queue_head.tag.last && job_final;

endmodule
