// ============================================================================
// hmb_ring_map.sv: ring compare, ring encode and centre offset
// ============================================================================

module hmb_ring_map (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,

  // From the input slice
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic [6:0]            in_sector,
  input  logic [13:0]           in_range,
  input  logic [9:0]            in_height,

  // Ring tables
  input  logic [63:0][13:0]     bound,
  input  logic [63:0][13:0]     centre,
  input  logic [63:0][3:0]      shift,

  // Mapped return
  output logic                  out_valid,
  output logic                  out_last,
  output logic [1:0]            out_quadrant,
  output logic [10:0]           out_cell,
  output logic [9:0]            out_height,
  output logic [14:0]           out_offset,
  output logic [15:0]           out_shift_select,

  output logic                  empty,
  output logic [3:0]            quadrant_busy,

  // Drain ring lookups
  input  logic                  table_hold,
  input  logic [3:0]            root_enable,
  input  logic [3:0][5:0]       drn_ring,
  output logic [3:0][13:0]      drn_ring_ref,
  output logic [3:0][3:0]       drn_ring_shift
);

  // ---------------------------------------------------------------------------
  // Edge 1: boundary compare
  // ---------------------------------------------------------------------------

  // The ring is the count of boundaries at or below the range, also for a
  // table that is not monotonic. Only the compares sit in this stage, because
  // the boundary registers are spread along the spine.
  logic [63:1] at_or_above;

  always_comb begin
    for (int i = 1; i < 64; i++) begin
      at_or_above[i] = (in_range >= bound[i]);
    end
  end

  logic        compare_valid;
  logic        compare_last;
  logic [6:0]  compare_sector;
  logic [13:0] compare_range;
  logic [9:0]  compare_height;
  logic [63:1] compare_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else if (advance) begin
      compare_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      compare_last   <= in_last;
      compare_sector <= in_sector;
      compare_range  <= in_range;
      compare_height <= in_height;
      compare_hit    <= at_or_above;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 2: ring encode
  // ---------------------------------------------------------------------------

  logic [5:0] ring_count;

  always_comb begin
    ring_count = 6'd0;
    for (int i = 1; i < 64; i++) begin
      ring_count = ring_count + 6'(compare_hit[i]);
    end
  end

  logic        encode_valid;
  logic        encode_last;
  logic [6:0]  encode_sector;
  logic [13:0] encode_range;
  logic [9:0]  encode_height;
  logic [5:0]  ring;
  logic [63:0] ring_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
    end else if (advance) begin
      encode_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && compare_valid) begin
      encode_last   <= compare_last;
      encode_sector <= compare_sector;
      encode_range  <= compare_range;
      encode_height <= compare_height;
      ring          <= ring_count;
      for (int i = 0; i < 64; i++) begin
        ring_select[i] <= (ring_count == 6'(i));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 3: centre and shift select, offset
  // ---------------------------------------------------------------------------

  // The ring is also registered one-hot, so that each table entry is gated
  // by a select line of its own instead of a 64:1 mux tree across the spine.
  // The shift leaves one-hot for the same reason, so that the link stage
  // needs no barrel shifter.
  logic [13:0] ring_centre;
  logic [3:0]  ring_shift;

  always_comb begin
    ring_centre = '0;
    ring_shift  = '0;
    for (int i = 0; i < 64; i++) begin
      ring_centre = ring_centre | (centre[i] & {14{ring_select[i]}});
      ring_shift  = ring_shift | (shift[i] & {4{ring_select[i]}});
    end
  end

  // The subtraction after the table select uses the prefix adder
  logic [14:0] offset;

  hmb_prefix_add #(
    .WIDTH (15)
  ) u_offset (
    .a        ({1'b0, encode_range}),
    .b        (~{1'b0, ring_centre}),
    .carry_in (1'b1),
    .sum      (offset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= encode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && encode_valid) begin
      out_last     <= encode_last;
      out_quadrant <= encode_sector[6:5];
      out_cell     <= {ring, encode_sector[4:0]};
      out_height   <= encode_height;
      out_offset   <= offset;
      for (int k = 0; k < 16; k++) begin
        out_shift_select[k] <= (ring_shift == 4'(k));
      end
    end
  end

  assign empty = ~compare_valid & ~encode_valid & ~out_valid;

  always_comb begin
    quadrant_busy = '0;
    if (compare_valid) begin
      quadrant_busy[compare_sector[6:5]] = 1'b1;
    end
    if (encode_valid) begin
      quadrant_busy[encode_sector[6:5]] = 1'b1;
    end
    if (out_valid) begin
      quadrant_busy[out_quadrant] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain ring lookups
  // ---------------------------------------------------------------------------

  // Input register, group register and output register. The group register
  // holds an 8:1 select by the low ring bits for each group of eight rings,
  // and the output register takes the final 8:1 select by the high bits.
  // The high bits are registered one-hot, so each group line drives only the
  // 18 gates of its own group.
  logic [3:0][5:0]       request_ring;
  logic [3:0][5:0]       looked_up_ring;
  logic [3:0][7:0]       request_group;
  logic [3:0][7:0][13:0] group_ref;
  logic [3:0][7:0][3:0]  group_shift;
  logic                  lookup_primed;
  logic [3:0]            lookup_load;
  logic [3:0]            result_load;

  // A partition's drn_ring can change only on an edge that its root gate
  // passes, which follows each cycle with the root enable high. The input
  // register therefore loads one edge after such a cycle and holds while the
  // partition's clock is stopped.
  logic [3:0] ring_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_moved <= '1;
    end else begin
      ring_moved <= root_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ring <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (ring_moved[q]) begin
          request_ring[q] <= drn_ring[q];
        end
      end
    end
  end

  // The group and output registers load only when their ring or the table
  // has changed, so they hold still while the drain is off. The enable is
  // taken from top registers, because drn_ring arrives late from the
  // partition. Each register also loads once after reset.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lookup_load[q] = (request_ring[q] != looked_up_ring[q]) | table_hold | ~lookup_primed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_primed <= 1'b0;
      result_load   <= '1;
    end else begin
      lookup_primed <= 1'b1;
      result_load   <= lookup_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (lookup_load[q]) begin
        looked_up_ring[q] <= request_ring[q];
        for (int g = 0; g < 8; g++) begin
          request_group[q][g] <= (request_ring[q][5:3] == 3'(g));
        end
        for (int g = 0; g < 8; g++) begin
          group_ref[q][g]   <= centre[8 * g + int'(request_ring[q][2:0])];
          group_shift[q][g] <= shift[8 * g + int'(request_ring[q][2:0])];
        end
      end
    end
  end

  logic [3:0][13:0] ring_ref_next;
  logic [3:0][3:0]  ring_shift_next;

  always_comb begin
    ring_ref_next   = '0;
    ring_shift_next = '0;
    for (int q = 0; q < 4; q++) begin
      for (int g = 0; g < 8; g++) begin
        ring_ref_next[q]   = ring_ref_next[q] | (group_ref[q][g] & {14{request_group[q][g]}});
        ring_shift_next[q] = ring_shift_next[q] | (group_shift[q][g] & {4{request_group[q][g]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_ring_ref   <= '0;
      drn_ring_shift <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (result_load[q]) begin
          drn_ring_ref[q]   <= ring_ref_next[q];
          drn_ring_shift[q] <= ring_shift_next[q];
        end
      end
    end
  end

endmodule
