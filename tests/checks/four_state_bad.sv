// Deliberate bad input for the four-state reset check
// A stand-in for rata_bp whose s_axis_proj_tready register has no reset, so it stays unknown after reset.

module rata_bp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic [127:0] s_axis_proj_tdata,
  input  logic         s_axis_proj_tvalid,
  output logic         s_axis_proj_tready,
  input  logic         s_axis_proj_tlast,
  output logic [63:0]  m_axis_pix_tdata,
  output logic         m_axis_pix_tvalid,
  input  logic         m_axis_pix_tready,
  output logic         m_axis_pix_tlast,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Projection ready without a reset
  logic ready;

  always_ff @(posedge clk) begin
    ready <= ready & ~s_axis_proj_tvalid;
  end

  assign s_axis_proj_tready = ready;
  assign m_axis_pix_tdata = '0;
  assign m_axis_pix_tvalid = 1'b0;
  assign m_axis_pix_tlast = 1'b0;
  assign scan_out = '0;

  // Core reset seen from the register clock
  logic core_meta;
  logic core_up;

  always_ff @(posedge apb_pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_meta <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_meta <= 1'b1;
      core_up <= core_meta;
    end
  end

  // Register reads
  logic access;
  logic known;
  logic [31:0] value;

  assign access = apb_psel && apb_penable && !apb_pready;

  always_comb begin
    known = 1'b1;
    case (apb_paddr)
      12'h000: value = 32'h5242_0008;
      12'h008: value = 32'h0;
      12'h00C: value = 32'h3F00;
      default: begin
        value = 32'h0;
        known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && (!core_up || !known);
      apb_prdata <= access && core_up && known && !apb_pwrite ? value : '0;
    end
  end
endmodule
