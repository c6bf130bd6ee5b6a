// ============================================================================
// hmb_fit.sv: sector ground fit and cell classification
// ============================================================================

module hmb_fit
  import hmb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [10:0] in_cell,
  input  cell_word_t  in_word,
  input  logic [13:0] in_ring_ref,
  input  logic [3:0]  in_ring_shift,

  input  logic [9:0]  cfg_obstacle,
  input  logic [9:0]  cfg_step,
  input  logic [9:0]  cfg_ground,

  output logic        out_valid,
  output logic [10:0] out_cell,
  output logic [31:0] out_result
);

  // Input to result; the state write follows one cycle later
  localparam int LATENCY = 10;

  // ==========================================================================
  // Fit state
  // ==========================================================================

  typedef struct packed {
    logic [6:0]  n;
    logic [14:0] s1;
    logic [23:0] s2;
    logic [15:0] sz;
    logic [24:0] srz;
  } fit_state_t;

  fit_state_t fit_state [32];

  // ==========================================================================
  // Valid and cell pipeline
  // ==========================================================================

  logic        stage_valid [1:LATENCY-1];
  logic [10:0] stage_cell  [1:LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < LATENCY; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= in_valid;
      for (int i = 2; i < LATENCY; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_cell[1] <= in_cell;
    for (int i = 2; i < LATENCY; i++) begin
      stage_cell[i] <= stage_cell[i-1];
    end
  end

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  cell_word_t  word_s1;
  logic [13:0] ring_ref_s1;
  logic [3:0]  ring_shift_s1;

  always_ff @(posedge clk) begin
    word_s1       <= in_word;
    ring_ref_s1   <= in_ring_ref;
    ring_shift_s1 <= in_ring_shift;
  end

  // ==========================================================================
  // Stage 2: magnitudes and height tests
  // ==========================================================================

  logic [10:0] spread_s1;
  logic [16:0] sz_magnitude_s2;
  logic [19:0] srz_magnitude_s2;
  logic        sz_negative_s2;
  logic        sz_zero_s2;
  logic        signs_differ_s2;
  logic        step_s2;
  logic [11:0] excess_s2;
  logic [6:0]  count_s2;
  logic [9:0]  zmax_s2;
  logic [13:0] ring_ref_s2;
  logic [3:0]  ring_shift_s2;

  assign spread_s1 = {word_s1.zmax[9], word_s1.zmax} - {word_s1.zmin[9], word_s1.zmin};

  always_ff @(posedge clk) begin
    sz_magnitude_s2  <= word_s1.sz[16] ? 17'(-word_s1.sz) : word_s1.sz;
    srz_magnitude_s2 <= word_s1.srz[19] ? 20'(-word_s1.srz) : word_s1.srz;
    sz_negative_s2   <= word_s1.sz[16];
    sz_zero_s2       <= (word_s1.sz == '0);
    signs_differ_s2  <= word_s1.sz[16] ^ word_s1.srz[19];
    step_s2          <= $signed(spread_s1) > $signed({1'b0, cfg_step});
    excess_s2        <= {{2{word_s1.zmax[9]}}, word_s1.zmax} - {2'b00, cfg_obstacle};
    count_s2         <= word_s1.cnt;
    zmax_s2          <= word_s1.zmax;
    ring_ref_s2      <= ring_ref_s1;
    ring_shift_s2    <= ring_shift_s1;
  end

  // ==========================================================================
  // Stages 3 to 8: mean height
  // ==========================================================================

  logic [9:0] zbar_s8;

  hmb_div_mean u_div_mean (
    .clk      (clk),
    .dividend (sz_magnitude_s2),
    .divisor  (count_s2),
    .negative (sz_negative_s2),
    .quotient (zbar_s8)
  );

  // ==========================================================================
  // Stage 3: radial offset, first quotient bits
  // ==========================================================================

  logic [19:0] offset_trial_s2;
  logic        offset_over_s3;
  logic        offset_bit2_s3;
  logic [18:0] offset_rest_s3;
  logic [16:0] sz_magnitude_s3;
  logic [18:0] sz_triple_s3;
  logic        sz_zero_s3;
  logic        signs_differ_s3;
  logic        step_s3;
  logic        empty_fit_high_s3;
  logic [11:0] excess_s3;
  logic [6:0]  count_s3;
  logic [9:0]  zmax_s3;
  logic [13:0] ring_ref_s3;
  logic [3:0]  ring_shift_s3;
  logic [31:0] read_select_s3;

  // A magnitude of 2^19 or more is caught by the 8x test, so the trial drops bit 19
  assign offset_trial_s2 = {1'b0, srz_magnitude_s2[18:0]} - {1'b0, sz_magnitude_s2, 2'b00};

  always_ff @(posedge clk) begin
    offset_over_s3    <= srz_magnitude_s2 >= {sz_magnitude_s2, 3'b000};
    offset_bit2_s3    <= !offset_trial_s2[19];
    offset_rest_s3    <= offset_trial_s2[19] ? srz_magnitude_s2[18:0] : offset_trial_s2[18:0];
    sz_magnitude_s3   <= sz_magnitude_s2;
    sz_triple_s3      <= {2'b00, sz_magnitude_s2} + {1'b0, sz_magnitude_s2, 1'b0};
    sz_zero_s3        <= sz_zero_s2;
    signs_differ_s3   <= signs_differ_s2;
    step_s3           <= step_s2;
    empty_fit_high_s3 <= $signed(excess_s2) > $signed({{2{cfg_ground[9]}}, cfg_ground});
    excess_s3         <= excess_s2;
    count_s3          <= count_s2;
    zmax_s3           <= zmax_s2;
    ring_ref_s3       <= ring_ref_s2;
    ring_shift_s3     <= ring_shift_s2;
  end

  // Ring 0 selects no sector and reads a zero state, so no clear is needed
  // between frames. The select is one-hot so that no line of it fans out
  // to more than one state word.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      read_select_s3[s] <= stage_cell[2][4:0] == 5'(s) && stage_cell[2][10:5] != 6'd0;
    end
  end

  // ==========================================================================
  // Stage 4: radial offset, state read
  // ==========================================================================

  logic       rest_ge1_s3;
  logic       rest_ge2_s3;
  logic       rest_ge3_s3;
  logic [3:0] offset_magnitude_s3;
  logic [3:0] offset_s3;
  fit_state_t read_state_s3;

  logic [3:0]  offset_s4;
  fit_state_t  state_s4;
  logic        step_s4;
  logic        empty_fit_high_s4;
  logic [11:0] excess_s4;
  logic [6:0]  count_s4;
  logic [9:0]  zmax_s4;
  logic [13:0] ring_ref_s4;
  logic [3:0]  ring_shift_s4;

  assign rest_ge1_s3 = offset_rest_s3 >= {2'b00, sz_magnitude_s3};
  assign rest_ge2_s3 = offset_rest_s3 >= {1'b0, sz_magnitude_s3, 1'b0};
  assign rest_ge3_s3 = offset_rest_s3 >= sz_triple_s3;

  always_comb begin
    if (offset_over_s3) begin
      offset_magnitude_s3 = 4'd8;
    end else begin
      offset_magnitude_s3 = {1'b0, offset_bit2_s3, rest_ge2_s3, rest_ge3_s3 | (rest_ge1_s3 & !rest_ge2_s3)};
    end

    if (sz_zero_s3) begin
      offset_s3 = 4'd0;
    end else if (signs_differ_s3) begin
      offset_s3 = -offset_magnitude_s3;
    end else if (offset_over_s3) begin
      offset_s3 = 4'd7;
    end else begin
      offset_s3 = offset_magnitude_s3;
    end
  end

  always_comb begin
    read_state_s3 = '0;
    for (int s = 0; s < 32; s++) begin
      read_state_s3 = read_state_s3 | (fit_state[s] & {$bits(fit_state_t){read_select_s3[s]}});
    end
  end

  always_ff @(posedge clk) begin
    offset_s4         <= offset_s3;
    state_s4          <= read_state_s3;
    step_s4           <= step_s3;
    empty_fit_high_s4 <= empty_fit_high_s3;
    excess_s4         <= excess_s3;
    count_s4          <= count_s3;
    zmax_s4           <= zmax_s3;
    ring_ref_s4       <= ring_ref_s3;
    ring_shift_s4     <= ring_shift_s3;
  end

  // ==========================================================================
  // Stage 5: radius, line sums in carry-save form
  // ==========================================================================

  // Widths below follow from at most 64 ground cells a sector (one a ring)
  // with rho <= 511 and |zbar| <= 512: D < 2^28, |Nb| < 2^29, |A| < 2^17,
  // |X| < 2^15 and |D A - Nb X| < 2^46. Each sum is kept modulo its width.

  // A subtracted product S1 y is summed as S1 (~y) + S1, so that it needs no
  // carry chain ahead of its compressor tree. A signed row g w of k bits
  // leaves out its sign extension, which would load the sign bit with every
  // upper column. It carries !(g & sign) in place of the sign, and the
  // constant row adds -2^(k-1) for it.
  localparam logic [29:0] NB_OFFSET = 30'(-((longint'(8'h7f) << 24) + (longint'(16'h7fff) << 15)));
  localparam logic [17:0] A_OFFSET  = 18'(1 - (longint'(8'h7f) << 11));

  logic signed [15:0] radial_step_s4;
  logic signed [10:0] radius_s4;
  logic [22:0][27:0]  d_rows_s4;
  logic [22:0][29:0]  nb_rows_s4;
  logic [27:0]        d_sum_s4;
  logic [27:0]        d_carry_s4;
  logic [29:0]        nb_sum_s4;
  logic [29:0]        nb_carry_s4;
  logic [8:0][17:0]   a_rows_s4;
  logic [17:0]        a_sum_s4;
  logic [17:0]        a_carry_s4;

  logic [8:0]  rho_s5;
  fit_state_t  state_s5;
  logic [27:0] d_sum_s5;
  logic [27:0] d_carry_s5;
  logic [29:0] nb_sum_s5;
  logic [29:0] nb_carry_s5;
  logic [17:0] a_sum_s5;
  logic [17:0] a_carry_s5;
  logic        step_s5;
  logic        empty_fit_high_s5;
  logic [6:0]  count_s5;
  logic [9:0]  zmax_s5;

  assign radial_step_s4 = 16'($signed(offset_s4)) <<< ring_shift_s4;
  assign radius_s4      = 11'(($signed({2'b00, ring_ref_s4}) + radial_step_s4) >>> 5);

  // D = n S2 - S1^2, Nb = n Srz - S1 Sz and A = (zmax - T_obs) n - Sz
  for (genvar j = 0; j < 7; j++) begin : g_count_rows
    assign d_rows_s4[j]  = state_s4.n[j] ? 28'(state_s4.s2) << j : '0;
    assign nb_rows_s4[j] = 30'({!(state_s4.n[j] & state_s4.srz[24]),
                                state_s4.n[j] ? state_s4.srz[23:0] : 24'd0}) << j;
    assign a_rows_s4[j]  = 18'({!(state_s4.n[j] & excess_s4[11]),
                                state_s4.n[j] ? excess_s4[10:0] : 11'd0}) << j;
  end

  for (genvar j = 0; j < 15; j++) begin : g_s1_rows
    assign d_rows_s4[7+j]  = state_s4.s1[j] ? ~28'(state_s4.s1) << j : '0;
    assign nb_rows_s4[7+j] = 30'({!(state_s4.s1[j] & !state_s4.sz[15]),
                                  state_s4.s1[j] ? ~state_s4.sz[14:0] : 15'd0}) << j;
  end

  assign d_rows_s4[22]  = 28'(state_s4.s1);
  assign nb_rows_s4[22] = 30'(state_s4.s1) | NB_OFFSET;
  assign a_rows_s4[7]   = 18'($signed(~state_s4.sz));
  assign a_rows_s4[8]   = A_OFFSET;

  hmb_carry_save #(.WIDTH(18), .ROWS(9)) u_a_tree (
    .rows  (a_rows_s4),
    .sum   (a_sum_s4),
    .carry (a_carry_s4)
  );

  hmb_carry_save #(.WIDTH(28), .ROWS(23)) u_d_tree (
    .rows  (d_rows_s4),
    .sum   (d_sum_s4),
    .carry (d_carry_s4)
  );

  hmb_carry_save #(.WIDTH(30), .ROWS(23)) u_nb_tree (
    .rows  (nb_rows_s4),
    .sum   (nb_sum_s4),
    .carry (nb_carry_s4)
  );

  always_ff @(posedge clk) begin
    if (radius_s4[10]) begin
      rho_s5 <= 9'd0;
    end else if (radius_s4[9]) begin
      rho_s5 <= 9'd511;
    end else begin
      rho_s5 <= radius_s4[8:0];
    end

    state_s5          <= state_s4;
    d_sum_s5          <= d_sum_s4;
    d_carry_s5        <= d_carry_s4;
    nb_sum_s5         <= nb_sum_s4;
    nb_carry_s5       <= nb_carry_s4;
    a_sum_s5          <= a_sum_s4;
    a_carry_s5        <= a_carry_s4;
    step_s5           <= step_s4;
    empty_fit_high_s5 <= empty_fit_high_s4;
    count_s5          <= count_s4;
    zmax_s5           <= zmax_s4;
  end

  // ==========================================================================
  // Stage 6: line sums
  // ==========================================================================

  logic [8:0]  rho_s6;
  fit_state_t  state_s6;
  logic [27:0] d_s6;
  logic [29:0] nb_s6;
  logic [15:0] x_s6;
  logic [17:0] a_s6;
  logic [17:0] rho_square_s6;
  logic        step_s6;
  logic        empty_fit_high_s6;
  logic [6:0]  count_s6;
  logic [9:0]  zmax_s6;

  always_ff @(posedge clk) begin
    rho_s6            <= rho_s5;
    state_s6          <= state_s5;
    d_s6              <= d_sum_s5 + d_carry_s5;
    nb_s6             <= nb_sum_s5 + nb_carry_s5;
    x_s6              <= 16'(state_s5.n * rho_s5) - {1'b0, state_s5.s1};
    a_s6              <= a_sum_s5 + a_carry_s5;
    rho_square_s6     <= rho_s5 * rho_s5;
    step_s6           <= step_s5;
    empty_fit_high_s6 <= empty_fit_high_s5;
    count_s6          <= count_s5;
    zmax_s6           <= zmax_s5;
  end

  // ==========================================================================
  // Stage 7: line margin in carry-save form
  // ==========================================================================

  // The margin D A - Nb X - 1 is summed from the rows of both products by
  // the rules of stage 5. The correction bits share one row, and the -1
  // joins the sign offsets in the constant row.
  localparam logic [46:0] MARGIN_OFFSET = 47'(-(1 + (longint'(1) << 45) + (longint'(16'hffff) << 29)));

  logic [35:0][46:0] margin_rows_s6;
  logic [46:0]       margin_sum_s6;
  logic [46:0]       margin_carry_s6;

  logic [46:0] margin_sum_s7;
  logic [46:0] margin_carry_s7;
  logic        d_zero_s7;
  logic        a_positive_s7;
  logic        n_zero_s7;
  fit_state_t  state_s7;
  logic [8:0]  rho_s7;
  logic [17:0] rho_square_s7;
  logic        step_s7;
  logic        empty_fit_high_s7;
  logic [6:0]  count_s7;
  logic [9:0]  zmax_s7;

  for (genvar j = 0; j < 17; j++) begin : g_a_rows
    assign margin_rows_s6[j] = a_s6[j] ? 47'(d_s6) << j : '0;
  end

  for (genvar j = 0; j < 15; j++) begin : g_x_rows
    assign margin_rows_s6[18+j] = 47'({!(x_s6[j] & !nb_s6[29]), x_s6[j] ? ~nb_s6[28:0] : 29'd0}) << j;
  end

  assign margin_rows_s6[17] = 47'({!a_s6[17], a_s6[17] ? ~d_s6 : 28'd0}) << 17;
  assign margin_rows_s6[33] = 47'({!(x_s6[15] & nb_s6[29]), x_s6[15] ? nb_s6[28:0] : 29'd0}) << 15;
  assign margin_rows_s6[34] = {29'd0, a_s6[17], 2'b00, x_s6[14:0]};
  assign margin_rows_s6[35] = MARGIN_OFFSET;

  hmb_carry_save #(.WIDTH(47), .ROWS(36)) u_margin_tree (
    .rows  (margin_rows_s6),
    .sum   (margin_sum_s6),
    .carry (margin_carry_s6)
  );

  always_ff @(posedge clk) begin
    margin_sum_s7     <= margin_sum_s6;
    margin_carry_s7   <= margin_carry_s6;
    d_zero_s7         <= (d_s6 == '0);
    a_positive_s7     <= $signed(a_s6) > 0;
    n_zero_s7         <= (state_s6.n == '0);
    state_s7          <= state_s6;
    rho_s7            <= rho_s6;
    rho_square_s7     <= rho_square_s6;
    step_s7           <= step_s6;
    empty_fit_high_s7 <= empty_fit_high_s6;
    count_s7          <= count_s6;
    zmax_s7           <= zmax_s6;
  end

  // ==========================================================================
  // Stage 8: line margin halves
  // ==========================================================================

  // Only the sign of the margin is needed. The low half gives its carry out
  // (a + b overflows exactly when b > ~a), and the high half its top bit and
  // whether a carry in would reach that bit.
  logic        margin_low_carry_s7;
  logic [23:0] margin_high_s7;

  logic        low_carry_s8;
  logic        high_top_s8;
  logic        high_ones_s8;
  logic        d_zero_s8;
  logic        a_positive_s8;
  logic        n_zero_s8;
  fit_state_t  state_s8;
  logic [8:0]  rho_s8;
  logic [17:0] rho_square_s8;
  logic        step_s8;
  logic        empty_fit_high_s8;
  logic [6:0]  count_s8;
  logic [9:0]  zmax_s8;

  assign margin_low_carry_s7 = margin_carry_s7[22:0] > ~margin_sum_s7[22:0];
  assign margin_high_s7      = margin_sum_s7[46:23] + margin_carry_s7[46:23];

  always_ff @(posedge clk) begin
    low_carry_s8      <= margin_low_carry_s7;
    high_top_s8       <= margin_high_s7[23];
    high_ones_s8      <= &margin_high_s7[22:0];
    d_zero_s8         <= d_zero_s7;
    a_positive_s8     <= a_positive_s7;
    n_zero_s8         <= n_zero_s7;
    state_s8          <= state_s7;
    rho_s8            <= rho_s7;
    rho_square_s8     <= rho_square_s7;
    step_s8           <= step_s7;
    empty_fit_high_s8 <= empty_fit_high_s7;
    count_s8          <= count_s7;
    zmax_s8           <= zmax_s7;
  end

  // ==========================================================================
  // Stage 9: line test, height product
  // ==========================================================================

  logic        margin_negative_s8;

  logic        height_high_s9;
  fit_state_t  state_s9;
  logic [8:0]  rho_s9;
  logic [17:0] rho_square_s9;
  logic [9:0]  zbar_s9;
  logic [18:0] rho_zbar_s9;
  logic        step_s9;
  logic [6:0]  count_s9;
  logic [9:0]  zmax_s9;

  assign margin_negative_s8 = high_top_s8 ^ (low_carry_s8 & high_ones_s8);

  always_ff @(posedge clk) begin
    if (n_zero_s8) begin
      height_high_s9 <= empty_fit_high_s8;
    end else if (d_zero_s8) begin
      height_high_s9 <= a_positive_s8;
    end else begin
      height_high_s9 <= !margin_negative_s8;
    end

    state_s9      <= state_s8;
    rho_s9        <= rho_s8;
    rho_square_s9 <= rho_square_s8;
    zbar_s9       <= zbar_s8;
    rho_zbar_s9   <= 19'($signed({1'b0, rho_s8}) * $signed(zbar_s8));
    step_s9       <= step_s8;
    count_s9      <= count_s8;
    zmax_s9       <= zmax_s8;
  end

  // ==========================================================================
  // Stage 10: classification, result and state update
  // ==========================================================================

  logic       obstacle_s9;
  logic       occupied_s9;
  logic       ground_s9;
  logic       ring_zero_s9;
  fit_state_t updated_s9;

  logic [31:0] write_enable;
  fit_state_t  write_state;

  assign obstacle_s9  = step_s9 | height_high_s9;
  assign occupied_s9  = (count_s9 != 7'd0);
  assign ground_s9    = occupied_s9 & !obstacle_s9;
  assign ring_zero_s9 = (stage_cell[9][10:5] == 6'd0);

  assign updated_s9.n   = state_s9.n + 7'd1;
  assign updated_s9.s1  = state_s9.s1 + {6'd0, rho_s9};
  assign updated_s9.s2  = state_s9.s2 + {6'd0, rho_square_s9};
  assign updated_s9.sz  = state_s9.sz + {{6{zbar_s9[9]}}, zbar_s9};
  assign updated_s9.srz = state_s9.srz + {{6{rho_zbar_s9[18]}}, rho_zbar_s9};

  // Ring 0 always writes, so the state left by the previous frame is replaced
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_cell     <= '0;
      out_result   <= '0;
      write_enable <= '0;
    end else begin
      out_valid <= stage_valid[9];
      out_cell  <= stage_cell[9];
      if (!occupied_s9) begin
        out_result <= '0;
      end else if (obstacle_s9) begin
        out_result <= {3'b000, zmax_s9, zbar_s9, count_s9, CLASS_OBSTACLE};
      end else begin
        out_result <= {3'b000, zmax_s9, zbar_s9, count_s9, CLASS_GROUND};
      end
      for (int s = 0; s < 32; s++) begin
        write_enable[s] <= stage_valid[9] && stage_cell[9][4:0] == 5'(s) && (ground_s9 || ring_zero_s9);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_state <= ground_s9 ? updated_s9 : '0;
  end

  // ==========================================================================
  // Stage 11: state write
  // ==========================================================================

  // The sector enables come straight from flops, because each becomes the
  // enable of a clock gate in the flow.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (write_enable[s]) begin
        fit_state[s] <= write_state;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A state read must not meet a write still in the pipeline for its sector,
  // because there is no forwarding. Drain order keeps a sector 32 cells apart.
  logic pending_write_s3;

  always_comb begin
    pending_write_s3 = 1'b0;
    for (int i = 4; i < LATENCY; i++) begin
      if (stage_valid[i] && stage_cell[i][4:0] == stage_cell[3][4:0]) begin
        pending_write_s3 = 1'b1;
      end
    end
    if (out_valid && out_cell[4:0] == stage_cell[3][4:0]) begin
      pending_write_s3 = 1'b1;
    end
  end

  // Every height is at least -512, which bounds the mean divider
  logic [16:0] in_sz_magnitude;

  assign in_sz_magnitude = in_word.sz[16] ? 17'(-in_word.sz) : in_word.sz;

  // The checks hold from the first clock edge at which reset is seen low. A
  // simulation that starts from random register values with reset already
  // low has no reset edge, so until that clock edge the pipeline holds the
  // random start, which the checks must not judge.
`ifndef SYNTHESIS
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(stage_valid[3] && pending_write_s3));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(in_valid && in_sz_magnitude > {1'b0, in_word.cnt, 9'd0}));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(in_valid && in_ring_shift > 4'd10));
`endif

endmodule
