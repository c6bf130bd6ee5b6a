// ============================================================================
// hmb_link_tx.sv: offset product, link credits and frame-end token
// ============================================================================

module hmb_link_tx
  import hmb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Mapped return
  input  logic             in_valid,
  input  logic             in_last,
  input  logic [1:0]       in_quadrant,
  input  logic [10:0]      in_cell,
  input  logic [9:0]       in_height,
  input  logic [14:0]      in_offset,
  input  logic [15:0]      in_shift_select,
  output logic             advance,

  // Return links
  output logic [3:0]       lnk_valid,
  output logic [3:0]       lnk_eof,
  output logic [3:0][10:0] lnk_cell,
  output logic [3:0][9:0]  lnk_z,
  output logic [3:0][13:0] lnk_rz,
  input  logic [3:0]       lnk_credit,

  output logic             token_pending
);

  // ---------------------------------------------------------------------------
  // Radial offset and product
  // ---------------------------------------------------------------------------

  // Each shift has its own 4-bit window and its own clamp test on the bits
  // above that window, so that only a one-hot select remains in this stage.
  logic [15:0][3:0] window;
  logic [15:0]      above_any;
  logic [15:0]      above_all;
  logic [3:0]       scaled;
  logic             positive_over;
  logic             negative_over;
  logic             sign;
  logic signed [13:0] scaled_product;
  logic signed [13:0] high_product;
  logic signed [13:0] low_product;
  logic signed [13:0] product;

  localparam logic signed [3:0] OFFSET_HIGH = 4'sd7;
  localparam logic signed [3:0] OFFSET_LOW  = -4'sd8;

  assign sign = in_offset[14];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        window[s][k] = in_offset[(s + k > 14) ? 14 : s + k];
      end
      above_any[s] = 1'b0;
      above_all[s] = 1'b1;
      for (int b = 0; b < 14; b++) begin
        if (b >= s + 3) begin
          above_any[s] = above_any[s] | in_offset[b];
          above_all[s] = above_all[s] & in_offset[b];
        end
      end
    end
  end

  always_comb begin
    scaled        = '0;
    positive_over = 1'b0;
    negative_over = 1'b0;
    for (int s = 0; s < 16; s++) begin
      scaled        = scaled | (window[s] & {4{in_shift_select[s]}});
      positive_over = positive_over | (above_any[s] & in_shift_select[s]);
      negative_over = negative_over | (~above_all[s] & in_shift_select[s]);
    end
  end

  // Both clamp products are formed beside the windowed one, so that the
  // clamp decision only selects after the multiply.
  assign scaled_product = 14'($signed(scaled) * $signed(in_height));
  assign high_product   = 14'(OFFSET_HIGH * $signed(in_height));
  assign low_product    = 14'(OFFSET_LOW * $signed(in_height));

  always_comb begin
    if (!sign && positive_over) begin
      product = high_product;
    end else if (sign && negative_over) begin
      product = low_product;
    end else begin
      product = scaled_product;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [3:0]      credit_return;
  logic [3:0][2:0] credit;
  logic [3:0]      has_credit;
  logic            send_return;
  logic            send_token;
  logic [3:0]      sent;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      has_credit[q] = (credit[q] != 3'd0);
    end
  end

  assign send_return = in_valid & has_credit[in_quadrant] & ~token_pending;
  assign send_token  = token_pending & (&has_credit);
  assign advance     = ~in_valid | send_return;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sent[q] = send_token | (send_return & (in_quadrant == 2'(q)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int q = 0; q < 4; q++) begin
        credit[q] <= 3'(LINK_CREDITS);
      end
    end else begin
      credit_return <= lnk_credit;
      if ((|sent) || (|credit_return)) begin
        for (int q = 0; q < 4; q++) begin
          credit[q] <= credit[q] - 3'(sent[q]) + 3'(credit_return[q]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame-end token
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
    end else if (send_token) begin
      token_pending <= 1'b0;
    end else if (send_return && in_last) begin
      token_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 4: link registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lnk_valid <= '0;
      lnk_eof   <= '0;
      lnk_cell  <= '0;
      lnk_z     <= '0;
      lnk_rz    <= '0;
    end else begin
      lnk_valid <= sent;
      for (int q = 0; q < 4; q++) begin
        if (sent[q]) begin
          lnk_eof[q]  <= send_token;
          lnk_cell[q] <= send_token ? 11'd0 : in_cell;
          lnk_z[q]    <= send_token ? 10'd0 : in_height;
          lnk_rz[q]   <= send_token ? 14'd0 : product;
        end
      end
    end
  end

endmodule
