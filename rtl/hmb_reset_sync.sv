// ============================================================================
// hmb_reset_sync.sv: two-flop reset synchronizer with test bypass
// ============================================================================

module hmb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Assert at once, release after two edges. Instances with the same input
  // are kept apart, because each one is placed beside its own loads and
  // synthesis would otherwise merge them into one synchronizer.
  (* keep *)
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Shift mode takes the raw pin so that scan controls every reset
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
