// Sweep and run control

module bp_sweep (
  input  logic       clk,
  input  logic       rst_n,

  // Registers
  input  logic       ctrl_start,
  input  logic [5:0] ctrl_band_first,
  input  logic [5:0] ctrl_band_last,
  output logic       status_busy,
  output logic [5:0] progress_band,
  output logic [3:0] progress_batch,

  // Loads
  output logic       run_start,
  output logic [1:0] half_free,
  input  logic       load_claim,
  input  logic       load_claim_half,
  input  logic       load_done,
  input  logic       load_done_half,

  // Slots to the index generator
  input  logic       slot_ready,
  output logic       run_active,
  output logic [9:0] slot_k,
  output logic       slot_valid,
  output logic       slot_select,
  output logic       slot_half,
  output logic [7:0] radius_even,
  output logic [7:0] radius_odd,

  // Segment announcement to the band accumulator
  output logic [9:0] seg_angle,
  output logic [1:0] seg_radius,
  output logic       seg_first,
  output logic       seg_band_end,
  output logic       seg_toggle,
  input  logic       band_written,

  // Resampler
  output logic       rs_outer_start,
  output logic       rs_start,
  output logic [5:0] rs_band,
  output logic       rs_last,
  input  logic       rs_busy,
  input  logic       rs_store_busy,
  input  logic       pix_run_done
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_WAIT = 3'd1;
  localparam logic [2:0] PHASE_SEGMENT = 3'd2;
  localparam logic [2:0] PHASE_GAP = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;

  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_LOADING = 2'd1;
  localparam logic [1:0] HALF_LOADED = 2'd2;
  localparam logic [1:0] HALF_COMPUTING = 2'd3;

  localparam logic [3:0] LAST_BATCH = 4'd15;

  // A half is given back this many cycles after its batch issued the last
  // voxel, which covers the index pipeline, the 31 lanes behind lane 0, the
  // lane read and a few write slots in between.
  localparam logic [6:0] RELEASE_CYCLES = 7'd64;

  logic [2:0] phase;
  logic [5:0] band;
  logic [3:0] batch;
  logic [1:0] segment;
  logic [9:0] voxel;
  logic [1:0] gap;
  logic [9:0] angle;
  logic [5:0] band_final;
  logic [1:0] half_state [2];
  logic [6:0] release_count;
  logic       release_half;
  logic       drain_pending;
  logic [5:0] drain_band;
  logic       drain_written;

  logic       store_free;
  logic       start_ok;
  logic       segment_start;
  logic       segment_end;
  logic       batch_issued;
  logic       band_issued;
  logic       release_done;
  logic       rs_start_next;

  // Decide the current slot
  assign store_free = !drain_pending && !rs_start && !rs_store_busy;
  assign start_ok = segment != 2'd0 || (half_state[batch[0]] == HALF_LOADED && (batch != 4'd0 || store_free));
  assign segment_start = phase == PHASE_WAIT && start_ok;
  assign segment_end = phase == PHASE_SEGMENT && voxel == 10'd1023;
  assign batch_issued = segment_end && segment == 2'd3;
  assign band_issued = batch_issued && batch == LAST_BATCH;

  assign slot_k = angle;
  assign slot_valid = segment_start || phase == PHASE_SEGMENT;
  assign slot_select = segment[0];
  assign slot_half = batch[0];

  // Advance the angle offset in every slot, running or not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else if (slot_ready) begin
      angle <= angle + 10'd1;
    end
  end

  // Step the loop nest once per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      band <= '0;
      batch <= '0;
      segment <= '0;
      voxel <= '0;
      gap <= '0;
      band_final <= '0;
      radius_even <= '0;
      radius_odd <= '0;
      seg_angle <= '0;
      seg_radius <= '0;
      seg_first <= 1'b0;
      seg_band_end <= 1'b0;
      seg_toggle <= 1'b0;
    end else if (phase == PHASE_IDLE) begin
      if (ctrl_start) begin
        phase <= PHASE_WAIT;
        band <= ctrl_band_first;
        batch <= '0;
        segment <= '0;
        band_final <= ctrl_band_last;
      end
    end else if (phase == PHASE_DRAIN) begin
      if (pix_run_done) begin
        phase <= PHASE_IDLE;
      end
    end else if (slot_ready) begin
      case (phase)
        PHASE_WAIT: begin
          if (start_ok) begin
            phase <= PHASE_SEGMENT;
            voxel <= 10'd1;
            seg_angle <= angle + {1'b0, batch, 5'd31};
            seg_radius <= segment;
            seg_first <= batch == 4'd0;
            seg_band_end <= batch == LAST_BATCH && segment == 2'd3;
            seg_toggle <= !seg_toggle;
            if (segment[0]) begin
              radius_odd <= {band, segment};
            end else begin
              radius_even <= {band, segment};
            end
          end
        end

        PHASE_SEGMENT: begin
          voxel <= voxel + 10'd1;
          if (segment_end) begin
            phase <= PHASE_GAP;
            gap <= '0;
            segment <= segment + 2'd1;
            if (batch_issued) begin
              batch <= batch + 4'd1;
              if (band_issued) begin
                if (band == band_final) begin
                  phase <= PHASE_DRAIN;
                end else begin
                  band <= band + 6'd1;
                end
              end
            end
          end
        end

        PHASE_GAP: begin
          gap <= gap + 2'd1;
          if (gap == 2'd2) begin
            phase <= PHASE_WAIT;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign run_active = phase != PHASE_IDLE;
  assign status_busy = run_active;
  assign run_start = ctrl_start && phase == PHASE_IDLE;
  assign progress_band = band;
  assign progress_batch = batch;

  // Track both view store halves
  assign release_done = release_count == 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      release_count <= '0;
      release_half <= 1'b0;
    end else if (run_start) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      release_count <= '0;
    end else begin
      if (release_count != 7'd0) begin
        release_count <= release_count - 7'd1;
      end
      if (slot_ready && batch_issued) begin
        release_count <= RELEASE_CYCLES;
        release_half <= batch[0];
      end

      for (int half = 0; half < 2; half++) begin
        if (load_claim && load_claim_half == half[0]) begin
          half_state[half] <= HALF_LOADING;
        end
        if (load_done && load_done_half == half[0]) begin
          half_state[half] <= HALF_LOADED;
        end
        if (slot_ready && segment_start && segment == 2'd0 && batch[0] == half[0]) begin
          half_state[half] <= HALF_COMPUTING;
        end
        if (release_done && release_half == half[0]) begin
          half_state[half] <= HALF_FREE;
        end
      end

      // Check the order of the half states
      if (load_claim) begin
        assert (half_state[load_claim_half] == HALF_FREE) else $error("load claimed a half that is not free");
      end
      if (load_done) begin
        assert (half_state[load_done_half] == HALF_LOADING || (load_claim && load_claim_half == load_done_half))
          else $error("load finished in a half that was not loading");
      end
      if (slot_ready && batch_issued) begin
        assert (release_count == 7'd0) else $error("two batches finished within the release time");
      end
    end
  end

  assign half_free[0] = half_state[0] == HALF_FREE;
  assign half_free[1] = half_state[1] == HALF_FREE;

  // Hand finished bands to the resampler
  assign rs_start_next = drain_pending && drain_written && !rs_busy && !rs_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_band <= '0;
      drain_written <= 1'b0;
      rs_outer_start <= 1'b0;
      rs_start <= 1'b0;
      rs_band <= '0;
      rs_last <= 1'b0;
    end else begin
      rs_outer_start <= run_start && ctrl_band_first == 6'd0;
      rs_start <= rs_start_next;
      if (rs_start_next) begin
        rs_band <= drain_band;
        rs_last <= drain_band == band_final;
        drain_pending <= 1'b0;
        drain_written <= 1'b0;
      end
      if (band_written) begin
        drain_written <= 1'b1;
      end
      if (slot_ready && band_issued) begin
        drain_pending <= 1'b1;
        drain_band <= band;
      end

      // Check that a band is written only after it was issued
      if (band_written) begin
        assert (drain_pending && !drain_written) else $error("band written before it was issued");
      end
    end
  end

endmodule
