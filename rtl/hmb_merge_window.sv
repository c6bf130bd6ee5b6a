// ============================================================================
// hmb_merge_window.sv: in-flight cell updates and bank read scheduling
// ============================================================================

module hmb_merge_window
  import hmb_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Window stage
  input  logic                  src_valid,
  input  logic                  src_eof,
  input  logic [10:0]           src_cell,
  input  logic [9:0]            src_z,
  input  logic [13:0]           src_rz,
  input  logic                  src_hold,
  input  logic                  src_in_fifo,
  input  logic [10:0]           src_fifo_cell,
  input  logic [10:0]           src_input_cell,
  output logic                  src_accept,
  output logic                  token_enter,

  // Drain
  input  logic                  read_hold,
  input  logic                  probe_valid,
  input  logic [10:0]           probe_cell,

  // Bank requests
  output logic [3:0]            read_valid,
  output logic [3:0][8:0]       read_addr,
  output logic [3:0]            write_valid,

  // Batch copy for each bank's write stage
  output logic [3:0]            batch_load,
  output logic [3:0][8:0]       batch_addr,
  output logic [3:0][2:0]       batch_count,
  output logic [3:0][3:0][11:0] batch_sum_z,
  output logic [3:0][3:0][15:0] batch_sum_rz,
  output logic [3:0][9:0]       batch_low,
  output logic [3:0][9:0]       batch_high,

  // Batch of the entry folded by the drain
  output logic [2:0]            fold_count,
  output logic [3:0][11:0]      fold_sum_z,
  output logic [3:0][15:0]      fold_sum_rz,
  output logic [9:0]            fold_low,
  output logic [9:0]            fold_high,

  // Status
  output logic [3:0]            bank_pending,
  output logic                  busy
);

  // An entry's read loads the bank address register at edge e. It stays in
  // CAPTURE until e + 3, when its write data load, and is then free.
  typedef enum logic [1:0] {
    ENTRY_WAIT    = 2'd0,
    ENTRY_ADDRESS = 2'd1,
    ENTRY_ACCESS  = 2'd2,
    ENTRY_CAPTURE = 2'd3
  } entry_state_t;

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * DEPTH - first - 1) / 2 + (second - first - 1);
  endfunction

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  logic [DEPTH-1:0]  entry_valid;
  entry_state_t      entry_state   [DEPTH];
  logic [DEPTH-1:0]  entry_hold;
  logic [10:0]       entry_cell    [DEPTH];
  logic [3:0]        entry_bank    [DEPTH];
  logic [2:0]        entry_count   [DEPTH];
  logic [3:0][11:0]  entry_sum_z   [DEPTH];
  logic [3:0][15:0]  entry_sum_rz  [DEPTH];
  logic signed [9:0] entry_low     [DEPTH];
  logic signed [9:0] entry_high    [DEPTH];
  logic [PAIRS-1:0]  entry_older;
  logic [DEPTH-1:0]  fold_select;
  logic              fold_stage;

  // Entry with the current return added
  logic [11:0]       append_sum_z  [DEPTH];
  logic [15:0]       append_sum_rz [DEPTH];
  logic [9:0]        append_low    [DEPTH];
  logic [9:0]        append_high   [DEPTH];

  // Bank stages, one-hot over the entries
  logic [3:0][DEPTH-1:0] read_select;
  logic [3:0][DEPTH-1:0] issued;
  logic [3:0][DEPTH-1:0] accessing;
  logic [3:0]            writing;

  // ==========================================================================
  // Entry decode
  // ==========================================================================

  logic [DEPTH-1:0]      is_wait;
  logic [DEPTH-1:0]      is_address;
  logic [DEPTH-1:0]      is_capture;
  logic [DEPTH-1:0]      is_full;
  logic [3:0][DEPTH-1:0] in_bank;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_decode
    assign is_wait[entry]    = entry_state[entry] == ENTRY_WAIT;
    assign is_address[entry] = entry_state[entry] == ENTRY_ADDRESS;
    assign is_capture[entry] = entry_state[entry] == ENTRY_CAPTURE;
    assign is_full[entry]    = entry_count[entry] == 3'(BATCH_MAX);

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign in_bank[b][entry] = entry_valid[entry] & entry_bank[entry][b];
    end
  end

  // Entry "first" was allocated before entry "second"
  logic [DEPTH-1:0] is_older [DEPTH];

  for (genvar first = 0; first < DEPTH; first++) begin : g_age_row
    for (genvar second = 0; second < DEPTH; second++) begin : g_age_col
      if (first < second) begin : g_below
        assign is_older[first][second] = entry_older[pair_index(first, second)];
      end else if (first > second) begin : g_above
        assign is_older[first][second] = ~entry_older[pair_index(second, first)];
      end else begin : g_self
        assign is_older[first][second] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Cell match
  // ==========================================================================

  // The FIFO head and the input register are both compared, and the head
  // select picks a result, so the 36-bit head mux stays off the match. Both
  // results are kept nets, because area mapping would otherwise share one
  // comparator behind the mux again. The drain's fold lookup shares the FIFO
  // comparators, because no return reaches the window while the drain runs.
  logic [10:0]                 fifo_side_cell;
  logic                        use_fifo_match;
  (* keep *) logic [DEPTH-1:0] fifo_match;
  (* keep *) logic [DEPTH-1:0] input_match;
  logic [DEPTH-1:0]            match;

  assign fifo_side_cell = probe_valid ? probe_cell : src_fifo_cell;
  assign use_fifo_match = probe_valid | src_in_fifo;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign fifo_match[entry]  = entry_cell[entry] == fifo_side_cell;
    assign input_match[entry] = entry_cell[entry] == src_input_cell;
    assign match[entry]       = entry_valid[entry]
                              & (use_fifo_match ? fifo_match[entry] : input_match[entry]);
  end

  // ==========================================================================
  // Window stage decision
  // ==========================================================================

  logic [DEPTH-1:0] mergeable;
  logic [DEPTH-1:0] queued;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] alloc_select;
  logic [DEPTH-1:0] alloc_load;
  logic [DEPTH-1:0] merge_load;
  logic             stage_open;
  logic             is_return;
  logic             merge_now;
  logic             alloc_now;
  logic             alloc_hold;

  // A cell has at most one mergeable entry and at most one waiting entry
  assign mergeable = match & ~is_capture & ~is_full;
  assign queued    = match & is_wait & is_full;

  assign free_slot    = ~entry_valid;
  assign alloc_select = free_slot & (~free_slot + DEPTH'(1));

  assign stage_open = src_valid & ~src_hold & ~probe_valid;
  assign is_return  = stage_open & ~src_eof;
  assign merge_now  = is_return & (|mergeable);
  assign alloc_now  = is_return & ~(|mergeable) & ~(|queued) & (|free_slot);

  assign token_enter = stage_open & src_eof;
  assign src_accept  = token_enter | merge_now | alloc_now;

  // A cell's mergeable entry is never free, so each entry's merge needs only
  // its own match and not the OR over the window.
  assign alloc_load = {DEPTH{alloc_now}} & alloc_select;
  assign merge_load = {DEPTH{is_return}} & mergeable;

  // A new entry behind an older one of its cell must read after that
  // entry's write. One cycle of hold behind an entry in ADDRESS, then the
  // write precedence of its bank, delays the read until the write is loaded.
  assign alloc_hold = |(match & is_address);

  // ==========================================================================
  // Read scheduling
  // ==========================================================================

  // A bank whose write stage holds an entry loads that write next, so its
  // reads wait one cycle.
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] issue;
  logic [DEPTH-1:0] entry_urgent;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
    logic bank_writes;

    assign bank_writes = |(entry_bank[entry] & writing);

    assign eligible[entry] = entry_valid[entry] & is_wait[entry] & ~entry_hold[entry]
                           & ~read_hold & ~bank_writes;
  end

  // A return held behind a full waiting entry marks that entry, so that it
  // reads ahead of the older entries of its bank and the return, and the
  // token behind it, do not wait for the whole bank. The mark is registered
  // to keep the cell match off the read select. A cell has one waiting
  // entry, so at most one entry is marked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_urgent <= '0;
    end else begin
      entry_urgent <= {DEPTH{is_return}} & queued;
    end
  end

  // Marked or oldest eligible entry of each bank
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_oldest
    logic [DEPTH-1:0] ahead;

    for (genvar other = 0; other < DEPTH; other++) begin : g_other
      if (other == entry) begin : g_self
        assign ahead[other] = 1'b0;
      end else begin : g_peer
        logic same_bank;
        logic precedes;

        assign same_bank    = |(entry_bank[entry] & entry_bank[other]);
        assign precedes     = entry_urgent[other] | (is_older[other][entry] & ~entry_urgent[entry]);
        assign ahead[other] = eligible[other] & same_bank & precedes;
      end
    end

    assign issue[entry] = eligible[entry] & ~(|ahead);
  end

  // ==========================================================================
  // Entry data
  // ==========================================================================

  logic signed [9:0]  return_z;
  logic signed [13:0] return_rz;

  assign return_z  = src_z;
  assign return_rz = src_rz;

  // Each entry adds the return to its own last prefix, so the match only
  // selects which entry loads.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_data
    logic [1:0] last_slot;

    assign last_slot = entry_count[entry][1:0] - 2'd1;

    // The sums feed the bank copy behind the head mux, so they use the
    // prefix adder
    hmb_prefix_add #(
      .WIDTH (12)
    ) u_append_z (
      .a        (entry_sum_z[entry][last_slot]),
      .b        (12'(return_z)),
      .carry_in (1'b0),
      .sum      (append_sum_z[entry])
    );

    hmb_prefix_add #(
      .WIDTH (16)
    ) u_append_rz (
      .a        (entry_sum_rz[entry][last_slot]),
      .b        (16'(return_rz)),
      .carry_in (1'b0),
      .sum      (append_sum_rz[entry])
    );

    assign append_low[entry]  = (return_z < entry_low[entry]) ? return_z : entry_low[entry];
    assign append_high[entry] = (return_z > entry_high[entry]) ? return_z : entry_high[entry];

    always_ff @(posedge clk) begin
      if (alloc_load[entry]) begin
        entry_cell[entry]  <= src_cell;
        entry_count[entry] <= 3'd1;
        entry_low[entry]   <= return_z;
        entry_high[entry]  <= return_z;
      end else if (merge_load[entry]) begin
        entry_count[entry] <= entry_count[entry] + 3'd1;
        entry_low[entry]   <= append_low[entry];
        entry_high[entry]  <= append_high[entry];
      end
    end

    // Prefix slots load only on allocation and merge, so an entry's sum
    // gates stay closed between its returns. This puts the late merge
    // decision on the enables of all 135 flops of an entry. A merging entry
    // is never full and holds at least one prefix, so slot 0 loads only on
    // allocation.
    always_ff @(posedge clk) begin
      if (alloc_load[entry]) begin
        entry_sum_z[entry][0]  <= 12'(return_z);
        entry_sum_rz[entry][0] <= 16'(return_rz);
      end
      for (int slot = 1; slot < 4; slot++) begin
        if (merge_load[entry] && entry_count[entry][1:0] == 2'(slot)) begin
          entry_sum_z[entry][slot]  <= append_sum_z[entry];
          entry_sum_rz[entry][slot] <= append_sum_rz[entry];
        end
      end
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign read_select[b]  = issue & in_bank[b];
    assign read_valid[b]   = |read_select[b];
    assign write_valid[b]  = writing[b];
    assign bank_pending[b] = |in_bank[b];

    always_comb begin
      read_addr[b] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (read_select[b][entry]) begin
          read_addr[b] = read_addr[b] | entry_cell[entry][10:2];
        end
      end
    end
  end

  // ==========================================================================
  // Batch copy
  // ==========================================================================

  // The bank takes its copy at e + 2 from the entry in ACCESS. A return that
  // merges into that entry at the same edge is added after the select, so
  // the late match stays off the wide mux. The hit compares the return with
  // the one entry in ACCESS instead of going through the window match. That
  // entry's cell is registered as it enters ACCESS, which is safe because an
  // entry's cell never changes in flight.
  logic [3:0][10:0] issued_cell;
  logic [3:0][10:0] access_cell;

  always_comb begin
    issued_cell = '0;
    for (int b = 0; b < 4; b++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (issued[b][entry]) begin
          issued_cell[b] = issued_cell[b] | entry_cell[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (|issued[b]) begin
        access_cell[b] <= issued_cell[b];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_copy
    logic             hit;
    logic             same_cell;
    (* keep *) logic  fifo_hit;
    (* keep *) logic  input_hit;
    logic [2:0]       count;
    logic [3:0][11:0] sum_z;
    logic [3:0][15:0] sum_rz;
    logic [9:0]       low;
    logic [9:0]       high;
    logic             access_open;
    logic [11:0]      next_sum_z;
    logic [15:0]      next_sum_rz;
    logic [9:0]       next_low;
    logic [9:0]       next_high;

    assign fifo_hit  = access_cell[b] == src_fifo_cell;
    assign input_hit = access_cell[b] == src_input_cell;
    assign same_cell = src_in_fifo ? fifo_hit : input_hit;
    assign hit       = is_return & access_open & same_cell;

    always_comb begin
      count       = '0;
      sum_z       = '0;
      sum_rz      = '0;
      low         = '0;
      high        = '0;
      access_open = 1'b0;
      next_sum_z  = '0;
      next_sum_rz = '0;
      next_low    = '0;
      next_high   = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (accessing[b][entry]) begin
          count       = count       | entry_count[entry];
          sum_z       = sum_z       | entry_sum_z[entry];
          sum_rz      = sum_rz      | entry_sum_rz[entry];
          low         = low         | entry_low[entry];
          high        = high        | entry_high[entry];
          access_open = access_open | (entry_valid[entry] & ~is_capture[entry] & ~is_full[entry]);
          next_sum_z  = next_sum_z  | append_sum_z[entry];
          next_sum_rz = next_sum_rz | append_sum_rz[entry];
          next_low    = next_low    | append_low[entry];
          next_high   = next_high   | append_high[entry];
        end
      end
    end

    assign batch_load[b]  = |accessing[b];
    assign batch_addr[b]  = access_cell[b][10:2];
    assign batch_count[b] = hit ? count + 3'd1 : count;
    assign batch_low[b]   = hit ? next_low : low;
    assign batch_high[b]  = hit ? next_high : high;

    // The slot after the batch takes the sum with the current return whether
    // or not it hits, as in the entry itself, so the hit selects only the
    // count and the extremes.
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic fill;

      assign fill                  = ~count[2] && (count[1:0] == 2'(slot));
      assign batch_sum_z[b][slot]  = fill ? next_sum_z : sum_z[slot];
      assign batch_sum_rz[b][slot] = fill ? next_sum_rz : sum_rz[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued    <= '0;
      accessing <= '0;
      writing   <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (read_valid[b] || |issued[b]) begin
          issued[b] <= read_select[b];
        end
        if (|issued[b] || |accessing[b]) begin
          accessing[b] <= issued[b];
        end
      end
      if (|accessing || |writing) begin
        for (int b = 0; b < 4; b++) begin
          writing[b] <= |accessing[b];
        end
      end
    end
  end

  // ==========================================================================
  // Drain fold
  // ==========================================================================

  // Returns have stopped before the drain starts, so the batch of a folded
  // entry is final and can be registered before the captured word is merged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_select <= '0;
      fold_stage  <= 1'b0;
    end else begin
      fold_select <= {DEPTH{probe_valid}} & match & is_wait;
      fold_stage  <= probe_valid;
    end
  end

  logic [2:0]       fold_next_count;
  logic [3:0][11:0] fold_next_sum_z;
  logic [3:0][15:0] fold_next_sum_rz;
  logic [9:0]       fold_next_low;
  logic [9:0]       fold_next_high;

  always_comb begin
    fold_next_count  = '0;
    fold_next_sum_z  = '0;
    fold_next_sum_rz = '0;
    fold_next_low    = '0;
    fold_next_high   = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fold_select[entry]) begin
        fold_next_count  = fold_next_count  | entry_count[entry];
        fold_next_sum_z  = fold_next_sum_z  | entry_sum_z[entry];
        fold_next_sum_rz = fold_next_sum_rz | entry_sum_rz[entry];
        fold_next_low    = fold_next_low    | entry_low[entry];
        fold_next_high   = fold_next_high   | entry_high[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_stage) begin
      fold_count  <= fold_next_count;
      fold_sum_z  <= fold_next_sum_z;
      fold_sum_rz <= fold_next_sum_rz;
      fold_low    <= fold_next_low;
      fold_high   <= fold_next_high;
    end
  end

  // ==========================================================================
  // Entry control
  // ==========================================================================

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_control
    logic [1:0] src_bank;

    assign src_bank = src_cell[1:0] + src_cell[6:5];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_state[entry] <= ENTRY_WAIT;
        entry_hold[entry]  <= 1'b0;
        entry_bank[entry]  <= '0;
      end else if (alloc_now && alloc_select[entry]) begin
        entry_valid[entry] <= 1'b1;
        entry_state[entry] <= ENTRY_WAIT;
        entry_hold[entry]  <= alloc_hold;
        entry_bank[entry]  <= 4'd1 << src_bank;
      end else begin
        entry_hold[entry] <= 1'b0;
        if (fold_select[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        case (entry_state[entry])
          ENTRY_WAIT: begin
            if (issue[entry]) begin
              entry_state[entry] <= ENTRY_ADDRESS;
            end
          end
          ENTRY_ADDRESS: begin
            entry_state[entry] <= ENTRY_ACCESS;
          end
          ENTRY_ACCESS: begin
            entry_state[entry] <= ENTRY_CAPTURE;
          end
          default: begin
            entry_valid[entry] <= 1'b0;
            entry_state[entry] <= ENTRY_WAIT;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Allocation order
  // ==========================================================================

  for (genvar first = 0; first < DEPTH - 1; first++) begin : g_order_row
    for (genvar second = first + 1; second < DEPTH; second++) begin : g_order_col
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_older[pair_index(first, second)] <= 1'b0;
        end else if (alloc_now && alloc_select[second]) begin
          entry_older[pair_index(first, second)] <= 1'b1;
        end else if (alloc_now && alloc_select[first]) begin
          entry_older[pair_index(first, second)] <= 1'b0;
        end
      end
    end
  end

  assign busy = |entry_valid;

endmodule
