// ============================================================================
// hmb_reset_sync.sv: two-flop reset synchronizer with test bypass
// ============================================================================

module hmb_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // Instances with the same input are kept apart, because each one is placed
  // beside its own loads and synthesis would otherwise merge them.
  if (ASYNC_ASSERT) begin : g_async_assert

    // Assert at once, release after two edges
    (* keep *)
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end

  end else begin : g_sync_assert

    // Assert and release after two edges, so the output changes only at
    // clock edges
    (* keep *)
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_in_n};
    end

  end

  // Shift mode takes the raw pin so that scan controls every reset
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
