// ============================================================================
// hmb_part.sv: one quadrant partition of the height-map binner
// ============================================================================

module hmb_part
  import hmb_pkg::*;
#(
  parameter int WINDOW_DEPTH_P = hmb_pkg::WINDOW_DEPTH
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Return link
  input  logic        lnk_valid,
  input  logic        lnk_eof,
  input  logic [10:0] lnk_cell,
  input  logic [9:0]  lnk_z,
  input  logic [13:0] lnk_rz,
  output logic        lnk_credit,

  // Drain link
  output logic        drn_valid,
  output logic        drn_last,
  output logic [31:0] drn_data,
  input  logic        drn_credit,
  output logic [5:0]  drn_ring,
  input  logic [13:0] drn_ring_ref,
  input  logic [3:0]  drn_ring_shift,

  // Configuration
  input  logic [9:0]  cfg_obstacle,
  input  logic [9:0]  cfg_step,
  input  logic [9:0]  cfg_ground,

  // Memory test and status
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  output logic        part_busy,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Reset re-timing
  // ==========================================================================

  logic rst_n;

  hmb_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        drn_credit_q;
  logic        bist_start_q;
  logic [13:0] ring_ref_q;
  logic [3:0]  ring_shift_q;
  logic [9:0]  obstacle_q;
  logic [9:0]  step_q;
  logic [9:0]  ground_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drn_credit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      drn_credit_q <= drn_credit;
      bist_start_q <= bist_start;
    end
  end

  // The ring answer and the thresholds change rarely, so each group loads
  // only when its input differs from the copy, which keeps the value of a
  // register loaded on every edge. Both also load on the first edge after
  // reset, so that an unknown copy cannot hold itself in simulation.
  logic copy_reload;
  logic ring_changed;
  logic threshold_changed;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      copy_reload <= 1'b1;
    end else begin
      copy_reload <= 1'b0;
    end
  end

  assign ring_changed      = copy_reload
                           | ({drn_ring_ref, drn_ring_shift} != {ring_ref_q, ring_shift_q});
  assign threshold_changed = copy_reload
                           | ({cfg_obstacle, cfg_step, cfg_ground} != {obstacle_q, step_q, ground_q});

  always_ff @(posedge clk_core) begin
    if (ring_changed) begin
      ring_ref_q   <= drn_ring_ref;
      ring_shift_q <= drn_ring_shift;
    end
    if (threshold_changed) begin
      obstacle_q <= cfg_obstacle;
      step_q     <= cfg_step;
      ground_q   <= cfg_ground;
    end
  end

  // ==========================================================================
  // Return link
  // ==========================================================================

  logic        head_valid;
  logic        head_eof;
  logic [10:0] head_cell;
  logic [9:0]  head_z;
  logic [13:0] head_rz;
  logic        head_accept;
  logic        head_in_fifo;
  logic [10:0] fifo_cell;
  logic [10:0] input_cell;
  logic [3:0]  link_bank_hint;
  logic        link_busy;

  hmb_link_rx u_link_rx (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .lnk_valid    (lnk_valid),
    .lnk_eof      (lnk_eof),
    .lnk_cell     (lnk_cell),
    .lnk_z        (lnk_z),
    .lnk_rz       (lnk_rz),
    .lnk_credit   (lnk_credit),
    .head_valid   (head_valid),
    .head_eof     (head_eof),
    .head_cell    (head_cell),
    .head_z       (head_z),
    .head_rz      (head_rz),
    .head_accept  (head_accept),
    .head_in_fifo (head_in_fifo),
    .fifo_cell    (fifo_cell),
    .input_cell   (input_cell),
    .bank_hint    (link_bank_hint),
    .busy         (link_busy)
  );

  // ==========================================================================
  // Reset sweep
  // ==========================================================================

  logic       sweep_active;
  logic [8:0] sweep_addr;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr   <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'(BANK_WORDS - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Merge window
  // ==========================================================================

  logic                  token_enter;
  logic                  read_hold;
  logic                  bist_busy;
  logic                  probe_valid;
  logic [10:0]           probe_cell;
  logic [3:0]            window_read;
  logic [3:0][8:0]       window_read_addr;
  logic [3:0]            window_write;
  logic [3:0]            batch_load;
  logic [3:0][8:0]       batch_addr;
  logic [3:0][2:0]       batch_count;
  logic [3:0][3:0][11:0] batch_sum_z;
  logic [3:0][3:0][15:0] batch_sum_rz;
  logic [3:0][9:0]       batch_low;
  logic [3:0][9:0]       batch_high;
  logic [2:0]            fold_count;
  logic [3:0][11:0]      fold_sum_z;
  logic [3:0][15:0]      fold_sum_rz;
  logic [9:0]            fold_low;
  logic [9:0]            fold_high;
  logic [3:0]            window_bank_pending;
  logic                  window_busy;

  hmb_merge_window #(
    .DEPTH (WINDOW_DEPTH_P)
  ) u_window (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .src_valid      (head_valid),
    .src_eof        (head_eof),
    .src_cell       (head_cell),
    .src_z          (head_z),
    .src_rz         (head_rz),
    .src_hold       (sweep_active | bist_busy | read_hold),
    .src_in_fifo    (head_in_fifo),
    .src_fifo_cell  (fifo_cell),
    .src_input_cell (input_cell),
    .src_accept     (head_accept),
    .token_enter    (token_enter),
    .read_hold      (read_hold),
    .probe_valid    (probe_valid),
    .probe_cell     (probe_cell),
    .read_valid     (window_read),
    .read_addr      (window_read_addr),
    .write_valid    (window_write),
    .batch_load     (batch_load),
    .batch_addr     (batch_addr),
    .batch_count    (batch_count),
    .batch_sum_z    (batch_sum_z),
    .batch_sum_rz   (batch_sum_rz),
    .batch_low      (batch_low),
    .batch_high     (batch_high),
    .fold_count     (fold_count),
    .fold_sum_z     (fold_sum_z),
    .fold_sum_rz    (fold_sum_rz),
    .fold_low       (fold_low),
    .fold_high      (fold_high),
    .bank_pending   (window_bank_pending),
    .busy           (window_busy)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic              bist_running;
  logic              bist_finished;
  logic [3:0]        bist_failed;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [63:0]       bist_din;
  logic [3:0][63:0]  bank_read_data;

  hmb_bist u_bist (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .start     (bist_start_q),
    .running   (bist_running),
    .done      (bist_finished),
    .fail      (bist_failed),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     (bank_read_data)
  );

  // The bank gates open with the start and stay open three cycles after the
  // run, which covers the capture and compare of the last read.
  logic       bist_armed;
  logic [1:0] bist_tail;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bist_armed <= 1'b0;
      bist_tail  <= '0;
    end else begin
      if (bist_start_q) begin
        bist_armed <= 1'b1;
      end else if (bist_running) begin
        bist_armed <= 1'b0;
      end
      if (bist_running) begin
        bist_tail <= 2'd3;
      end else if (bist_tail != 2'd0) begin
        bist_tail <= bist_tail - 2'd1;
      end
    end
  end

  assign bist_busy = bist_start_q | bist_armed | bist_running | (bist_tail != 2'd0);

  // ==========================================================================
  // Drain and fit
  // ==========================================================================

  logic             drain_read;
  logic [1:0]       drain_read_bank;
  logic [8:0]       drain_read_addr;
  logic             drain_clear;
  logic [1:0]       drain_clear_bank;
  logic [8:0]       drain_clear_addr;
  logic             drain_bank_request;
  logic             drain_busy;
  logic             drn_valid_q;
  logic             drn_last_q;
  logic [31:0]      drn_data_q;
  logic [5:0]       drn_ring_q;

  hmb_drain_ctrl u_drain (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .token_enter    (token_enter),
    .credit_return  (drn_credit_q),
    .read_valid     (drain_read),
    .read_bank      (drain_read_bank),
    .read_addr      (drain_read_addr),
    .clear_valid    (drain_clear),
    .clear_bank     (drain_clear_bank),
    .clear_addr     (drain_clear_addr),
    .bank_read_data (bank_read_data),
    .fold_count     (fold_count),
    .fold_sum_z     (fold_sum_z),
    .fold_sum_rz    (fold_sum_rz),
    .fold_low       (fold_low),
    .fold_high      (fold_high),
    .read_hold      (read_hold),
    .probe_valid    (probe_valid),
    .probe_cell     (probe_cell),
    .drn_ring       (drn_ring_q),
    .ring_ref       (ring_ref_q),
    .ring_shift     (ring_shift_q),
    .cfg_obstacle   (obstacle_q),
    .cfg_step       (step_q),
    .cfg_ground     (ground_q),
    .drn_valid      (drn_valid_q),
    .drn_last       (drn_last_q),
    .drn_data       (drn_data_q),
    .bank_request   (drain_bank_request),
    .busy           (drain_busy)
  );

  assign drn_valid = drn_valid_q;
  assign drn_last  = drn_last_q;
  assign drn_data  = drn_data_q;
  assign drn_ring  = drn_ring_q;

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0] bank_busy;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic gate_request;

    assign gate_request = sweep_active | bist_busy | drain_bank_request
                        | window_bank_pending[b] | link_bank_hint[b];

    hmb_bank_ctrl u_bank (
      .clk               (clk_core),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .gate_request      (gate_request),
      .window_read       (window_read[b]),
      .window_read_addr  (window_read_addr[b]),
      .window_write      (window_write[b]),
      .batch_load        (batch_load[b]),
      .batch_addr        (batch_addr[b]),
      .batch_count       (batch_count[b]),
      .batch_sum_z       (batch_sum_z[b]),
      .batch_sum_rz      (batch_sum_rz[b]),
      .batch_low         (batch_low[b]),
      .batch_high        (batch_high[b]),
      .drain_read        (drain_read && drain_read_bank == 2'(b)),
      .drain_read_addr   (drain_read_addr),
      .drain_clear       (drain_clear && drain_clear_bank == 2'(b)),
      .drain_clear_addr  (drain_clear_addr),
      .sweep             (sweep_active),
      .sweep_addr        (sweep_addr),
      .bist_en           (bist_en),
      .bist_men          (bist_men),
      .bist_wen          (bist_wen),
      .bist_ren          (bist_ren),
      .bist_addr         (bist_addr),
      .bist_din          (bist_din),
      .read_data         (bank_read_data[b]),
      .access_busy       (bank_busy[b])
    );
  end

  // ==========================================================================
  // Status and output registers
  // ==========================================================================

  // part_busy must cover the last credit pulse and the last bank write,
  // because the top stops this clock a few cycles after it falls.
  logic busy_next;
  logic part_busy_q;
  logic bist_done_q;
  logic [3:0] bist_fail_q;

  assign busy_next = link_busy | window_busy | (|bank_busy) | sweep_active
                   | bist_busy | drain_busy;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      part_busy_q <= 1'b1;
      bist_done_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      part_busy_q <= busy_next;
      bist_done_q <= bist_finished;
      bist_fail_q <= bist_failed;
    end
  end

  assign part_busy = part_busy_q;
  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched in the flow
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_in_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_in_unused = scan_in;

endmodule
