// Partition view store

module bp_view_store #(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write_slot,
  input  logic [LANES-1:0]           tag_valid,
  input  logic [LANES-1:0]           tag_select,
  input  logic [LANES-1:0]           tag_half,
  input  logic [8:0]                 even_index,
  input  logic [7:0]                 even_weight,
  input  logic [8:0]                 odd_index,
  input  logic [7:0]                 odd_weight,

  input  logic [127:0]               ld_data,
  input  logic                       ld_valid,
  input  logic [8:0]                 ld_channel,
  input  logic                       ld_half,

  output logic [LANES/4-1:0][63:0]   even_word,
  output logic [LANES/4-1:0][63:0]   odd_word,
  output logic [LANES/4-1:0]         odd_first,
  output logic [LANES/4-1:0][7:0]    weight
);

  localparam int PAIRS = LANES / 4;

  logic [PAIRS-1:0][63:0] even_stage;
  logic [PAIRS-1:0][63:0] odd_stage;
  logic [8:0]             stage_address;
  logic                   even_staged;
  logic                   odd_staged;
  logic                   even_beat;
  logic                   odd_beat;

  assign even_beat = ld_valid & ~ld_channel[0];
  assign odd_beat = ld_valid & ld_channel[0];

  // Stage one even and one odd beat
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (even_beat) begin
        even_stage[pair] <= ld_data[64*pair +: 64];
      end
      if (odd_beat) begin
        odd_stage[pair] <= ld_data[64*pair +: 64];
      end
    end
    if (ld_valid) begin
      stage_address <= {ld_half, ld_channel[8:1]};
    end
  end

  // Track what the next write slot will store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_staged <= 1'b0;
      odd_staged <= 1'b0;
    end else begin
      even_staged <= even_beat | (even_staged & ~write_slot);
      odd_staged <= odd_beat | (odd_staged & ~write_slot);

      // Check the load order
      if (even_beat && !write_slot) begin
        assert (!even_staged) else $error("second even beat before a write slot");
      end
      if (odd_beat && !write_slot) begin
        assert (!odd_staged) else $error("second odd beat before a write slot");
      end
      if (ld_valid && (even_staged || odd_staged) && !write_slot) begin
        assert (stage_address == {ld_half, ld_channel[8:1]})
          else $error("beats of one write slot name different channel pairs");
      end
      if (write_slot && (even_staged || odd_staged)) begin
        assert (even_staged && odd_staged) else $error("write slot with a single beat staged");
      end
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [3:0] valid;
    logic [3:0] select;
    logic [3:0] half;
    logic       pair_select;
    logic       pair_half;
    logic [8:0] index;
    logic [7:0] pair_weight;
    logic [8:0] even_read_address;
    logic [8:0] odd_read_address;
    logic       men;
    logic [8:0] even_address;
    logic [8:0] odd_address;
    logic [3:1] odd_first_delay;
    logic [7:0] weight_delay [3:1];

    assign valid = tag_valid[4*pair +: 4];
    assign select = tag_select[4*pair +: 4];
    assign half = tag_half[4*pair +: 4];

    // Take segment and half from the first valid tag
    always_comb begin
      pair_select = select[0];
      pair_half = half[0];
      for (int lane = 3; lane >= 0; lane--) begin
        if (valid[lane]) begin
          pair_select = select[lane];
          pair_half = half[lane];
        end
      end
    end

    // Check that the pair names one segment
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (valid[lane]) begin
          assert (select[lane] == pair_select && half[lane] == pair_half)
            else $error("lanes of one pair hold tags of two segments");
        end
      end
    end

    // Form the read addresses
    assign index = pair_select ? odd_index : even_index;
    assign pair_weight = pair_select ? odd_weight : even_weight;
    assign even_read_address = {pair_half, index[8:1] + {7'd0, index[0]}};
    assign odd_read_address = {pair_half, index[8:1]};

    // Write the staged words in a write slot, else read for the valid tags
    assign men = write_slot ? even_staged | odd_staged : |valid;
    assign even_address = write_slot ? stage_address : even_read_address;
    assign odd_address = write_slot ? stage_address : odd_read_address;

    bp_sram_512x64 u_even (
      .clk  (clk),
      .men  (men),
      .wen  (write_slot),
      .addr (even_address),
      .din  (even_stage[pair]),
      .dout (even_word[pair])
    );

    bp_sram_512x64 u_odd (
      .clk  (clk),
      .men  (men),
      .wen  (write_slot),
      .addr (odd_address),
      .din  (odd_stage[pair]),
      .dout (odd_word[pair])
    );

    // Carry sample order and weight alongside the read
    always_ff @(posedge clk) begin
      odd_first_delay <= {odd_first_delay[2:1], index[0]};
      weight_delay[1] <= pair_weight;
      weight_delay[2] <= weight_delay[1];
      weight_delay[3] <= weight_delay[2];
    end

    assign odd_first[pair] = odd_first_delay[3];
    assign weight[pair] = weight_delay[3];
  end

endmodule
