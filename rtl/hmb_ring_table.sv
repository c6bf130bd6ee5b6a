// ============================================================================
// hmb_ring_table.sv: ring boundaries with derived centres and shifts
// ============================================================================

module hmb_ring_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Register write
  input  logic              write_request,
  input  logic [5:0]        write_index,
  input  logic [13:0]       write_data,
  input  logic [1:0]        write_strobe,
  input  logic              front_end_empty,
  output logic              table_hold,
  output logic              table_done,

  // Tables
  output logic [63:0][13:0] bound,
  output logic [63:0][13:0] centre,
  output logic [63:0][3:0]  shift
);

  typedef enum logic [3:0] {
    IDLE,
    FETCH_UPPER,
    FETCH_LOWER,
    MERGE,
    KEEP_UPPER,
    APPLY,
    UPPER,
    LOWER,
    SETTLE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [5:0]  index;
  logic [13:0] data;
  logic [1:0]  strobe;
  logic [13:0] value;
  logic [14:0] upper_word;
  logic [14:0] fetch_word;
  logic        derive_valid;
  logic        apply_valid;
  logic [5:0]  derive_ring;
  logic [13:0] derive_lower;
  logic [15:0] derive_difference;
  logic [14:0] derive_width;
  logic [14:0] upper;
  logic [13:0] lower;
  logic [15:0] difference;

  // ---------------------------------------------------------------------------
  // Table reset
  // ---------------------------------------------------------------------------

  // The table registers take their reset from a synchronizer of their own,
  // placed beside them, so that their 2,048 clears are not on the core reset
  // net. It asserts with the core reset and releases two edges later, well
  // before anything reads or writes the table.
  logic table_rst_n;

  hmb_reset_sync u_table_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (table_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Table clock gate
  // ---------------------------------------------------------------------------

  // Every register of the table changes only during an update, so one gate
  // ahead of the inferred gates stops the whole branch between updates.
  // The reset synchronizer stays on the core clock, because it must see the
  // reset.
  logic table_active;
  logic table_clk;
  logic table_released;

  // The gate also stays open until the first edge after the table reset.
  // A simulation that starts with the reset already low sees no falling
  // edge, and the table's reset values are then loaded only by clock edges.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_released <= 1'b0;
    end else begin
      table_released <= 1'b1;
    end
  end

  assign table_active = write_request | (state != IDLE) | ~table_released;

  hmb_clock_gate u_gate (
    .clk       (clk),
    .enable    (table_active),
    .scan_en   (scan_en),
    .clk_gated (table_clk)
  );

  // ---------------------------------------------------------------------------
  // Update sequence
  // ---------------------------------------------------------------------------

  // The written entry and both neighbours are fetched first. The write is
  // then held until the front end is empty and applied with both rings it
  // bounds, so that no return sees a boundary and a centre of different
  // tables.
  always_comb begin
    state_next = state;
    case (state)
      IDLE:        if (write_request) state_next = FETCH_UPPER;
      FETCH_UPPER: state_next = FETCH_LOWER;
      FETCH_LOWER: state_next = MERGE;
      MERGE:       state_next = KEEP_UPPER;
      KEEP_UPPER:  state_next = APPLY;
      APPLY:       if (front_end_empty) state_next = UPPER;
      UPPER:       state_next = (index == 6'd0) ? SETTLE : LOWER;
      LOWER:       state_next = SETTLE;
      SETTLE:      if (!derive_valid && !apply_valid) state_next = IDLE;
      default:     state_next = IDLE;
    endcase
  end

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign table_hold = write_request | (state != IDLE);

  // High in the cycle after the last derived pair is written
  assign table_done = (state == SETTLE) & ~derive_valid & ~apply_valid;

  always_ff @(posedge table_clk) begin
    if (state == IDLE && write_request) begin
      index  <= write_index;
      data   <= write_data;
      strobe <= write_strobe;
    end
    if (state == MERGE) begin
      value[13:8] <= strobe[1] ? data[13:8] : fetch_word[13:8];
      value[7:0]  <= strobe[0] ? data[7:0] : fetch_word[7:0];
    end
    if (state == KEEP_UPPER) begin
      upper_word <= fetch_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary fetch
  // ---------------------------------------------------------------------------

  // Two registered levels of eight-way select, so that fetch_word holds the
  // entry addressed two edges earlier. The fetch runs B[index], B[index + 1]
  // and then stays on B[index - 1] until the lower ring is derived.
  logic [5:0]       fetch_index;
  logic             fetch_beyond;
  logic [7:0][13:0] fetch_group;
  logic [2:0]       fetch_high;
  logic             fetch_top;

  always_ff @(posedge table_clk) begin
    case (state)
      IDLE: begin
        if (write_request) begin
          fetch_index  <= write_index;
          fetch_beyond <= 1'b0;
        end
      end
      FETCH_UPPER: begin
        fetch_index  <= index + 6'd1;
        fetch_beyond <= (index == 6'd63);
      end
      FETCH_LOWER: begin
        fetch_index  <= index - 6'd1;
        fetch_beyond <= 1'b0;
      end
      default: begin
        fetch_index  <= fetch_index;
        fetch_beyond <= fetch_beyond;
      end
    endcase
  end

  always_ff @(posedge table_clk) begin
    if (state != IDLE) begin
      for (int g = 0; g < 8; g++) begin
        fetch_group[g] <= bound[{3'(g), fetch_index[2:0]}];
      end
      fetch_high <= fetch_index[5:3];
      fetch_top  <= fetch_beyond;
    end
  end

  // Ring 63 ends at 16,384
  always_ff @(posedge table_clk) begin
    if (state != IDLE) begin
      if (fetch_top) begin
        fetch_word <= 15'd16384;
      end else begin
        fetch_word <= {1'b0, fetch_group[fetch_high]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundaries
  // ---------------------------------------------------------------------------

  always_ff @(posedge table_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      for (int i = 0; i < 64; i++) begin
        bound[i] <= 14'(256 * i);
      end
    end else if (state == APPLY && front_end_empty) begin
      bound[index] <= value;
    end
  end

  // ---------------------------------------------------------------------------
  // Width stage
  // ---------------------------------------------------------------------------

  always_comb begin
    if (state == UPPER) begin
      lower = value;
      upper = upper_word;
    end else begin
      lower = fetch_word[13:0];
      upper = {1'b0, value};
    end
  end

  assign difference = {1'b0, upper} - {2'b00, lower};

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      derive_valid <= 1'b0;
    end else begin
      derive_valid <= (state == UPPER) || (state == LOWER);
    end
  end

  always_ff @(posedge table_clk) begin
    if (state == UPPER || state == LOWER) begin
      derive_ring       <= (state == UPPER) ? index : index - 6'd1;
      derive_lower      <= lower;
      derive_difference <= difference;
    end
  end

  // ---------------------------------------------------------------------------
  // Centre and shift stage
  // ---------------------------------------------------------------------------

  logic [13:0] width_less_one;
  logic [3:0]  width_length;
  logic [13:0] derived_centre;
  logic [3:0]  derived_shift;

  // Widths below one are taken as one
  always_comb begin
    if (derive_difference[15] || derive_difference == 16'd0) begin
      derive_width = 15'd1;
    end else begin
      derive_width = derive_difference[14:0];
    end
  end

  assign width_less_one = 14'(derive_width - 15'd1);

  always_comb begin
    width_length = 4'd0;
    for (int b = 0; b < 14; b++) begin
      if (width_less_one[b]) begin
        width_length = 4'(b + 1);
      end
    end
  end

  assign derived_centre = derive_lower + derive_width[14:1];
  assign derived_shift  = (width_length > 4'd4) ? width_length - 4'd4 : 4'd0;

  // ---------------------------------------------------------------------------
  // Table write stage
  // ---------------------------------------------------------------------------

  // The derived pair is registered with a one-hot ring before it is written,
  // because the table registers are spread along the spine and the adder
  // cannot also drive that fan-out in one cycle.
  logic [63:0] apply_select;
  logic [13:0] apply_centre;
  logic [3:0]  apply_shift;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= derive_valid;
    end
  end

  always_ff @(posedge table_clk) begin
    if (derive_valid) begin
      for (int i = 0; i < 64; i++) begin
        apply_select[i] <= (derive_ring == 6'(i));
      end
      apply_centre <= derived_centre;
      apply_shift  <= derived_shift;
    end
  end

  always_ff @(posedge table_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      for (int i = 0; i < 64; i++) begin
        centre[i] <= 14'(256 * i + 128);
        shift[i]  <= 4'd4;
      end
    end else if (apply_valid) begin
      for (int i = 0; i < 64; i++) begin
        if (apply_select[i]) begin
          centre[i] <= apply_centre;
          shift[i]  <= apply_shift;
        end
      end
    end
  end

endmodule
