// ============================================================================
// hmb_output_slice.sv: grid stream register slice with skid entry
// ============================================================================

module hmb_output_slice (
  input  logic         clk,
  input  logic         rst_n,

  // From the packer
  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic         push_last,
  output logic         ready,

  // Grid stream
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         main_load;
  logic         push;

  // The main register loads from registered terms only, so that the packer's
  // pop does not reach its 128 enables. The ready to the packer is a register
  // of its own, the inverse of skid_valid, because skid_valid also selects
  // the 128 data bits and its buffer tree would otherwise lie on the pop.
  assign main_load = ~m_axis_tvalid | m_axis_tready;
  assign push      = push_valid & ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      ready         <= 1'b1;
    end else begin
      if (main_load) begin
        m_axis_tvalid <= skid_valid | push_valid;
        m_axis_tlast  <= skid_valid ? skid_last : push_last;
        skid_valid    <= 1'b0;
        ready         <= 1'b1;
      end else if (push) begin
        skid_valid <= 1'b1;
        ready      <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
    end else if (main_load && (skid_valid || push_valid)) begin
      m_axis_tdata <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

endmodule
