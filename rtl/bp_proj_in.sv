// Projection stream input and load bus

module bp_proj_in #(
  parameter int PARTS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Projection stream
  input  logic [127:0]             s_axis_proj_tdata,
  input  logic                     s_axis_proj_tvalid,
  output logic                     s_axis_proj_tready,
  input  logic                     s_axis_proj_tlast,

  // Run and view store halves
  input  logic                     run_start,
  input  logic [5:0]               band_first,
  input  logic [5:0]               band_last,
  input  logic [1:0]               half_free,
  output logic                     load_claim,
  output logic                     load_claim_half,
  output logic                     load_done,
  output logic                     load_done_half,
  output logic                     write_slot,
  output logic                     frame_err_set,

  // Load bus, one register set per partition
  output logic [PARTS-1:0][127:0]  ld_data,
  output logic [PARTS-1:0]         ld_valid,
  output logic [PARTS-1:0][8:0]    ld_channel,
  output logic [PARTS-1:0]         ld_half
);

  localparam logic [10:0] LAST_BEAT = 11'd2047;
  localparam logic [3:0] LAST_BATCH = 4'd15;

  // Framing state at the port
  logic        run_open;
  logic [10:0] count;
  logic        dropping;
  logic [3:0]  batch;
  logic [5:0]  band;
  logic [5:0]  band_final;
  logic        tready;

  logic        accept;
  logic        count_max;
  logic        final_batch;
  logic        group_end;
  logic        batch_end;
  logic        missing_last;
  logic        run_done;
  logic        claim;
  logic [1:0]  free;
  logic        free_now;
  logic        free_after;
  logic        tready_next;

  assign accept = s_axis_proj_tvalid && tready;
  assign count_max = count == LAST_BEAT;
  assign final_batch = band == band_final && batch == LAST_BATCH;
  assign group_end = !dropping && count[2:0] == 3'd7;
  assign batch_end = !dropping && (s_axis_proj_tlast || count_max);
  assign missing_last = !dropping && count_max && !s_axis_proj_tlast;
  assign run_done = accept && batch_end && final_batch;
  assign claim = accept && !dropping && count == 11'd0;

  // Mask the half just claimed, because the sweep sees the claim one cycle
  // late and a batch can be a single beat long.
  assign free = half_free & ~(load_claim ? 2'b01 << load_claim_half : 2'b00);

  // Decide whether the next beat may be taken
  // A new batch needs its view store half and dropped beats need nothing.
  // After the eighth beat of a group tready stays low for one cycle, because
  // the port register still holds that beat while the load registers present
  // the group's odd beats.
  assign free_now = dropping || count != 11'd0 || free[batch[0]];

  always_comb begin
    if (dropping) begin
      free_after = !s_axis_proj_tlast || free[batch[0]];
    end else if (!batch_end || missing_last) begin
      free_after = 1'b1;
    end else begin
      free_after = free[~batch[0]];
    end
  end

  assign tready_next = run_open && !run_done && !(accept && group_end) && (accept ? free_after : free_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      count <= '0;
      dropping <= 1'b0;
      batch <= '0;
      band <= '0;
      band_final <= '0;
      tready <= 1'b0;
      load_claim <= 1'b0;
      load_claim_half <= 1'b0;
      frame_err_set <= 1'b0;
    end else begin
      load_claim <= claim && !run_start;
      load_claim_half <= batch[0];
      frame_err_set <= accept && !dropping && (s_axis_proj_tlast != count_max);

      if (run_start) begin
        run_open <= 1'b1;
        count <= '0;
        dropping <= 1'b0;
        batch <= '0;
        band <= band_first;
        band_final <= band_last;
        tready <= 1'b0;
        end else begin
        tready <= tready_next;
        if (accept) begin
          if (dropping) begin
            dropping <= !s_axis_proj_tlast;
          end else if (batch_end) begin
            count <= '0;
            batch <= batch + 4'd1;
            if (batch == LAST_BATCH) begin
              band <= band + 6'd1;
            end
            if (final_batch) begin
              run_open <= 1'b0;
            end else begin
              dropping <= missing_last;
            end
          end else begin
            count <= count + 11'd1;
          end
        end
      end
    end
  end

  assign s_axis_proj_tready = tready;

  // Take the beat straight from the port
  logic [127:0] beat_data;
  logic         beat_valid;
  logic [10:0]  beat_count;
  logic         beat_half;
  logic         beat_end;

  always_ff @(posedge clk) begin
    if (tready) begin
      beat_data <= s_axis_proj_tdata;
    end
    beat_count <= count;
    beat_half <= batch[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_end <= 1'b0;
    end else begin
      beat_valid <= accept && !dropping && !run_start;
      beat_end <= batch_end;
    end
  end

  // Stage the group in the load registers
  // Even beats wait in the load registers and odd beats beside them until the
  // group is complete, so that a batch cut short by tlast leaves no beat in
  // any partition. The eighth beat waits in the port register. The even beats
  // are presented in the cycle after the eighth beat, the odd beats with the
  // write slot in the cycle after that.
  logic                          odd_beat;
  logic                          group_release;
  logic                          odd_phase;
  logic [PARTS-2:0][127:0]       odd_data;

  assign odd_beat = beat_count[2];
  assign group_release = beat_valid && beat_count[2:0] == 3'd7;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic even_here;

    assign even_here = beat_valid && !odd_beat && beat_count[1:0] == 2'(part);

    if (part < PARTS - 1) begin : g_odd
      always_ff @(posedge clk) begin
        if (beat_valid && odd_beat && beat_count[1:0] == 2'(part)) begin
          odd_data[part] <= beat_data;
        end
        if (odd_phase) begin
          ld_data[part] <= odd_data[part];
        end else if (even_here) begin
          ld_data[part] <= beat_data;
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (odd_phase || even_here) begin
          ld_data[part] <= beat_data;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ld_valid[part] <= 1'b0;
        ld_channel[part] <= '0;
        ld_half[part] <= 1'b0;
      end else begin
        ld_valid[part] <= group_release || odd_phase;
        if (odd_phase) begin
          ld_channel[part][0] <= 1'b1;
        end else if (even_here) begin
          ld_channel[part] <= beat_count[10:2];
          ld_half[part] <= beat_half;
        end
      end
    end
  end

  // Hold the chain while the odd beats are presented
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_phase <= 1'b0;
    end else begin
      odd_phase <= group_release;

      // Check that no beat overtakes the group being presented
      assert (!(odd_phase && beat_valid)) else $error("beat arrived while a group was presented");
    end
  end

  assign write_slot = odd_phase;
  assign load_done = beat_valid && beat_end;
  assign load_done_half = beat_half;

endmodule
