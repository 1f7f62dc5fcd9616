// Pixel stream output slice

module bp_pix_out (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_last,
  output logic        pix_ready,
  output logic [63:0] m_axis_pix_tdata,
  output logic        m_axis_pix_tvalid,
  output logic        m_axis_pix_tlast,
  input  logic        m_axis_pix_tready,
  output logic        pix_run_done
);

  // Drive the stream from the output registers, with a skid register behind
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        accept;
  logic        output_free;

  assign pix_ready   = !skid_valid;
  assign accept      = pix_valid && !skid_valid;
  assign output_free = !m_axis_pix_tvalid || m_axis_pix_tready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_axis_pix_tvalid <= 1'b0;
      m_axis_pix_tdata  <= '0;
      m_axis_pix_tlast  <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        m_axis_pix_tvalid <= 1'b1;
        m_axis_pix_tdata  <= skid_data;
        m_axis_pix_tlast  <= skid_last;
      end else if (accept) begin
        m_axis_pix_tvalid <= 1'b1;
        m_axis_pix_tdata  <= pix_data;
        m_axis_pix_tlast  <= pix_last;
      end else begin
        m_axis_pix_tvalid <= 1'b0;
        m_axis_pix_tdata  <= '0;
        m_axis_pix_tlast  <= 1'b0;
      end
    end
  end

  // Load the skid data whenever it is empty, so that only its valid bit
  // waits for m_axis_pix_tready
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else begin
      skid_valid <= !output_free && (skid_valid || accept);
      if (!skid_valid) begin
        skid_data <= pix_data;
        skid_last <= pix_last;
      end
    end
  end

  // Signal the run end one cycle after the last beat is taken
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_run_done <= 1'b0;
    end else begin
      pix_run_done <= m_axis_pix_tvalid && m_axis_pix_tready && m_axis_pix_tlast;
    end
  end

endmodule
