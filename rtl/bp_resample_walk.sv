// Row-major walk over an annulus of the slice

module bp_resample_walk (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       outer_start,
  input  logic       band_start,
  input  logic [5:0] band,
  input  logic       advance,
  output logic       pixel_valid,
  output logic [8:0] pixel_x,
  output logic [8:0] pixel_y,
  output logic       pixel_end
);

  // Rows leave the square root three cycles after issue and take at least
  // two cycles each to walk, so four queue places keep the walk busy.
  localparam logic [17:0] EDGE_SQUARE = 18'd261121;
  localparam int          ROW_DEPTH   = 4;
  localparam int          ROW_BITS    = $clog2(ROW_DEPTH);
  localparam int          COUNT_BITS  = $clog2(ROW_DEPTH + 1);

  // Hold the job
  logic       setup;
  logic       job_outer;
  logic [5:0] job_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup     <= 1'b0;
      job_outer <= 1'b0;
      job_band  <= '0;
    end else begin
      setup <= outer_start || band_start;
      if (outer_start || band_start) begin
        job_outer <= outer_start;
        job_band  <= band;
      end
      assert (!(outer_start && band_start))
        else $error("outer and band jobs started together");
    end
  end

  // Derive (8b+7)^2, (8b-1)^2 and (8b+5)^2 from b squared
  logic [11:0] band_square;
  logic [17:0] band_base;
  logic [17:0] outer_bound;
  logic [17:0] inner_bound;
  logic [17:0] first_square;
  logic [8:0]  first_row;
  logic [8:0]  last_row;

  assign band_square  = job_band * job_band;
  assign band_base    = {band_square, 6'b000000};
  assign outer_bound  = band_base + 18'(job_band) * 18'd112 + 18'd49;
  assign inner_bound  = job_outer ? EDGE_SQUARE : band_base - 18'(job_band) * 18'd16 + 18'd1;
  assign first_square = job_outer ? EDGE_SQUARE : band_base + 18'(job_band) * 18'd80 + 18'd25;
  assign first_row    = job_outer ? 9'd0 : 9'd253 - {1'b0, job_band, 2'b00};
  assign last_row     = job_outer ? 9'd511 : 9'd258 + {1'b0, job_band, 2'b00};

  // Issue a row each cycle while the row queue has room
  logic                  row_active;
  logic [8:0]            row_y;
  logic [8:0]            row_last_y;
  logic [17:0]           row_square;
  logic [17:0]           row_outer_bound;
  logic [17:0]           row_inner_bound;
  logic [COUNT_BITS-1:0] rows_pending;
  logic                  row_issue;
  logic                  row_last;
  logic                  row_pop;

  assign row_issue = row_active && (rows_pending < COUNT_BITS'(ROW_DEPTH));
  assign row_last  = row_y == row_last_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
    end else if (setup) begin
      row_active <= 1'b1;
    end else if (row_issue && row_last) begin
      row_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      row_y           <= first_row;
      row_last_y      <= last_row;
      row_square      <= first_square;
      row_outer_bound <= outer_bound;
      row_inner_bound <= inner_bound;
    end else if (row_issue) begin
      row_y      <= row_y + 9'd1;
      row_square <= row_square + 18'({row_y, 3'b000}) - 18'd2040;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_pending <= '0;
    end else begin
      rows_pending <= rows_pending + COUNT_BITS'(row_issue) - COUNT_BITS'(row_pop);
    end
  end

  // Form the root arguments. The odd U with U^2 < D are those up to
  // isqrt(D - 1).
  logic [18:0] outer_room;
  logic [18:0] inner_room;
  logic [17:0] outer_argument;
  logic [17:0] inner_argument;

  assign outer_room     = {1'b0, row_outer_bound} - {1'b0, row_square} - 19'd1;
  assign inner_room     = {1'b0, row_inner_bound} - {1'b0, row_square} - 19'd1;
  assign outer_argument = outer_room[18] ? '0 : outer_room[17:0];
  assign inner_argument = inner_room[18] ? '0 : inner_room[17:0];

  // Take the square roots for both bounds
  logic [8:0] outer_root;
  logic [8:0] inner_root;
  logic       span_valid;
  logic       span_last;
  logic [8:0] span_y;

  bp_isqrt #(
    .TAG_WIDTH (2)
  ) u_outer_root (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_value (outer_argument),
    .in_tag   ({row_issue, row_last}),
    .out_root (outer_root),
    .out_tag  ({span_valid, span_last})
  );

  bp_isqrt #(
    .TAG_WIDTH (9)
  ) u_inner_root (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_value (inner_argument),
    .in_tag   (row_y),
    .out_root (inner_root),
    .out_tag  (span_y)
  );

  // Bound the right-hand span (x from 256 + inner count to 255 + outer count)
  logic [8:0] outer_count;
  logic [8:0] inner_count;
  logic [7:0] span_start;
  logic [7:0] span_stop;

  assign outer_count = 9'((10'(outer_root) + 10'd1) >> 1);
  assign inner_count = 9'((10'(inner_root) + 10'd1) >> 1);
  assign span_start  = inner_count[7:0];
  assign span_stop   = job_outer ? 8'd255 : 8'(outer_count - 9'd1);

  // Queue the rows
  typedef struct packed {
    logic [8:0] y;
    logic [7:0] start;
    logic [7:0] stop;
    logic       last;
  } row_t;

  row_t                  row_queue [ROW_DEPTH];
  logic [ROW_BITS-1:0]   queue_write;
  logic [ROW_BITS-1:0]   queue_read;
  logic [COUNT_BITS-1:0] queue_count;
  row_t                  queue_head;
  logic                  head_valid;

  always_ff @(posedge clk) begin
    if (span_valid) begin
      row_queue[queue_write] <= '{y: span_y, start: span_start, stop: span_stop, last: span_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + ROW_BITS'(span_valid);
      queue_read  <= queue_read + ROW_BITS'(row_pop);
      queue_count <= queue_count + COUNT_BITS'(span_valid) - COUNT_BITS'(row_pop);
      assert (!span_valid || inner_count <= 9'd255)
        else $error("row %0d: inner span %0d is out of range", span_y, inner_count);
      assert (!span_valid || job_outer || (outer_count > inner_count && outer_count <= 9'd256))
        else $error("row %0d: empty span %0d to %0d", span_y, inner_count, outer_count);
      assert (!span_valid || queue_count < COUNT_BITS'(ROW_DEPTH))
        else $error("row queue overflow");
    end
  end

  assign queue_head = row_queue[queue_read];
  assign head_valid = queue_count != '0;

  // Generate the pixels, the mirrored left span first
  logic       walk_valid;
  logic       walk_right;
  logic       walk_last_row;
  logic [8:0] walk_x;
  logic [8:0] walk_y;
  logic [8:0] walk_stop;
  logic [8:0] right_start;
  logic [8:0] right_stop;
  logic       at_stop;
  logic       take;
  logic       need_row;

  assign at_stop  = walk_x == walk_stop;
  assign take     = advance && walk_valid;
  assign need_row = !walk_valid || (take && at_stop && walk_right);
  assign row_pop  = need_row && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid    <= 1'b0;
      walk_right    <= 1'b0;
      walk_last_row <= 1'b0;
    end else if (row_pop) begin
      walk_valid    <= 1'b1;
      walk_right    <= 1'b0;
      walk_last_row <= queue_head.last;
    end else if (need_row) begin
      walk_valid <= 1'b0;
    end else if (take && at_stop) begin
      walk_right <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_pop) begin
      walk_x      <= {1'b0, ~queue_head.stop};
      walk_stop   <= {1'b0, ~queue_head.start};
      walk_y      <= queue_head.y;
      right_start <= {1'b1, queue_head.start};
      right_stop  <= {1'b1, queue_head.stop};
    end else if (take && at_stop) begin
      walk_x    <= right_start;
      walk_stop <= right_stop;
    end else if (take) begin
      walk_x <= walk_x + 9'd1;
    end
  end

  assign pixel_valid = walk_valid;
  assign pixel_x     = walk_x;
  assign pixel_y     = walk_y;
  assign pixel_end   = walk_valid && walk_last_row && walk_right && at_stop;

endmodule
