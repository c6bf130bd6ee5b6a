// ============================================================================
// hmb_prefix_add.sv: Sklansky adder with kept prefix levels
// ============================================================================

module hmb_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Each prefix level is kept as a net of its own, because area mapping
  // otherwise folds the adder back into a ripple chain.
  logic [WIDTH-1:0]                       propagate_bit;
  (* keep *) logic [LEVELS:0][WIDTH-1:0]   prefix_generate;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] prefix_propagate;

  assign propagate_bit = a ^ b;

  // Carry-in enters at bit 0
  assign prefix_generate[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (propagate_bit[0] & carry_in)};
  assign prefix_propagate[0] = propagate_bit;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    // The upper half of each block joins the last bit of the lower half
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if ((i / SPAN) % 2 == 1) begin : g_join
        localparam int SOURCE = (i / SPAN) * SPAN - 1;

        assign prefix_generate[level][i] = prefix_generate[level-1][i]
                                         | (prefix_propagate[level-1][i] & prefix_generate[level-1][SOURCE]);
        if (level < LEVELS) begin : g_span
          assign prefix_propagate[level][i] = prefix_propagate[level-1][i]
                                            & prefix_propagate[level-1][SOURCE];
        end
      end else begin : g_pass
        assign prefix_generate[level][i] = prefix_generate[level-1][i];
        if (level < LEVELS) begin : g_span
          assign prefix_propagate[level][i] = prefix_propagate[level-1][i];
        end
      end
    end
  end

  assign sum = propagate_bit ^ {prefix_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
