// Vectoring CORDIC for pixel polar coordinates

module bp_cordic #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [8:0]           in_x,
  input  logic [8:0]           in_y,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [16:0]          out_magnitude,
  output logic [15:0]          out_angle,
  output logic [TAG_WIDTH-1:0] out_tag
);

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic        [15:0] z;
  } vector_t;

  localparam logic [15:0] ANGLE [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // Rotate by one step. Both updates use the vector from before the step.
  function automatic vector_t rotate(vector_t v, int i);
    vector_t r;
    if (!v.y[18]) begin
      r.x = v.x + ($signed(v.y) >>> i);
      r.y = v.y - ($signed(v.x) >>> i);
      r.z = v.z + ANGLE[i];
    end else begin
      r.x = v.x - ($signed(v.y) >>> i);
      r.y = v.y + ($signed(v.x) >>> i);
      r.z = v.z - ANGLE[i];
    end
    return r;
  endfunction

  // Size the registers after stage s for the largest |X| and |Y| before step
  // 2s over every pixel of the slice. The assertions below guard the widths.
  function automatic int x_width(int s);
    return (s == 1) ? 16 : 17;
  endfunction

  function automatic int y_width(int s);
    case (s)
      1:       return 16;
      2:       return 14;
      3:       return 13;
      4:       return 11;
      5:       return 9;
      default: return 7;
    endcase
  endfunction

  function automatic logic fits(logic signed [18:0] value, int width);
    logic signed [18:0] high;
    high = value >>> (width - 1);
    return (high == 19'sd0) || (high == -19'sd1);
  endfunction

  // Fold the left half-plane onto the right
  logic       fold;
  logic [7:0] x_offset;
  vector_t    start;

  assign fold     = !in_x[8];
  assign x_offset = in_x[7:0] ^ {8{fold}};
  assign start.x  = {4'b0000, x_offset, 1'b1, 6'b000000};
  assign start.y  = {{4{in_y[8] ^ !fold}}, in_y[7:0] ^ {8{fold}}, 1'b1, 6'b000000};
  assign start.z  = {fold, 15'b0};

  for (genvar s = 1; s <= 7; s++) begin : g_stage
    localparam int XW = x_width(s);
    localparam int YW = y_width(s);

    vector_t              vector_in;
    vector_t              vector_out;
    logic                 valid_in;
    logic [TAG_WIDTH-1:0] tag_in;
    logic                 valid_q;
    logic [TAG_WIDTH-1:0] tag_q;
    logic [XW-1:0]        x_q;
    logic [15:0]          z_q;

    if (s == 1) begin : g_first
      assign vector_in = start;
      assign valid_in  = in_valid;
      assign tag_in    = in_tag;
    end else begin : g_next
      assign vector_in.x = 19'(g_stage[s-1].x_q);
      assign vector_in.y = 19'(g_stage[s-1].g_y.y_q);
      assign vector_in.z = g_stage[s-1].z_q;
      assign valid_in    = g_stage[s-1].valid_q;
      assign tag_in      = g_stage[s-1].tag_q;
    end

    assign vector_out = rotate(rotate(vector_in, 2 * s - 2), 2 * s - 1);

    always_ff @(posedge clk) begin
      if (advance) begin
        x_q <= vector_out.x[XW-1:0];
        z_q <= vector_out.z;
      end
    end

    // Drop Y after the last step, once it has converged
    logic y_fits;

    if (s < 7) begin : g_y
      logic signed [YW-1:0] y_q;

      assign y_fits = fits(vector_out.y, YW);

      always_ff @(posedge clk) begin
        if (advance) begin
          y_q <= vector_out.y[YW-1:0];
        end
      end
    end else begin : g_residue
      assign y_fits = fits(vector_out.y, 5);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        tag_q   <= '0;
      end else if (advance) begin
        valid_q <= valid_in;
        tag_q   <= tag_in;
        assert (!valid_in || (!vector_out.x[18] && fits(vector_out.x, XW + 1)))
          else $error("CORDIC X overflows %0d bits after stage %0d", XW, s);
        assert (!valid_in || y_fits)
          else $error("CORDIC Y overflows after stage %0d", s);
      end
    end
  end

  assign out_valid     = g_stage[7].valid_q;
  assign out_magnitude = g_stage[7].x_q;
  assign out_angle     = g_stage[7].z_q;
  assign out_tag       = g_stage[7].tag_q;

endmodule
