// Pipelined integer square root

module bp_isqrt #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [17:0]          in_value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic [8:0]           out_root,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int BITS_PER_STAGE = 3;

  // Step k settles root bit 8-k, and a register follows every third step.
  // The remainder never exceeds twice the partial root, so it is kept to
  // k+2 bits.
  for (genvar k = 0; k < 9; k++) begin : g_bit
    localparam int ROOT_WIDTH = k + 1;
    localparam bit REGISTERED = (k % BITS_PER_STAGE == BITS_PER_STAGE - 1) || (k == 8);

    logic [17-2*k:0]      value_in;
    logic [k:0]           rem_in;
    logic [k:0]           root_in;
    logic [TAG_WIDTH-1:0] tag_in;
    logic [k+2:0]         partial;
    logic [k+2:0]         trial;
    logic                 settle;
    logic [k:0]           root_next;
    logic [k:0]           root_out;
    logic [TAG_WIDTH-1:0] tag_out;

    if (k == 0) begin : g_first
      assign value_in = in_value;
      assign rem_in   = '0;
      assign root_in  = '0;
      assign tag_in   = in_tag;
    end else begin : g_next
      assign value_in = g_bit[k-1].g_carry.value_out;
      assign rem_in   = g_bit[k-1].g_carry.rem_out;
      assign root_in  = {1'b0, g_bit[k-1].root_out};
      assign tag_in   = g_bit[k-1].tag_out;
    end

    // Bring down the next bit pair
    assign partial   = {rem_in, value_in[17-2*k -: 2]};
    assign trial     = {root_in, 2'b01};
    assign settle    = partial >= trial;
    assign root_next = ROOT_WIDTH'({root_in, settle});

    if (REGISTERED) begin : g_register
      always_ff @(posedge clk) begin
        root_out <= root_next;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          tag_out <= '0;
        end else begin
          tag_out <= tag_in;
        end
      end
    end else begin : g_pass
      assign root_out = root_next;
      assign tag_out  = tag_in;
    end

    // Carry the remainder and the unused bits on to the next step
    if (k < 8) begin : g_carry
      logic [15-2*k:0] value_next;
      logic [15-2*k:0] value_out;
      logic [k+1:0]    rem_next;
      logic [k+1:0]    rem_out;

      assign value_next = value_in[15-2*k:0];
      assign rem_next   = settle ? partial[k+1:0] - trial[k+1:0] : partial[k+1:0];

      if (REGISTERED) begin : g_register
        always_ff @(posedge clk) begin
          value_out <= value_next;
          rem_out   <= rem_next;
        end
      end else begin : g_pass
        assign value_out = value_next;
        assign rem_out   = rem_next;
      end
    end
  end

  assign out_root = g_bit[8].root_out;
  assign out_tag  = g_bit[8].tag_out;

endmodule
