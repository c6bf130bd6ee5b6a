// ============================================================================
// hmb_input_slice.sv: return stream register slice with skid entry
// ============================================================================

module hmb_input_slice (
  input  logic        clk,
  input  logic        rst_n,

  // Return stream, tags and low azimuth bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Flow control
  input  logic        hold,
  input  logic        take,
  output logic        accept,
  output logic        accepted,
  output logic        accepted_last,

  // Head entry
  output logic        head_valid,
  output logic        head_last,
  output logic [6:0]  head_sector,
  output logic [13:0] head_range,
  output logic [9:0]  head_height,

  output logic [3:0]  quadrant_busy
);

  // ---------------------------------------------------------------------------
  // Entry format
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        last;
    logic [6:0]  sector;
    logic [13:0] range;
    logic [9:0]  height;
  } entry_t;

  entry_t incoming;
  entry_t head;
  entry_t skid;
  logic   skid_valid;
  logic   head_load;
  logic   skid_valid_next;

  assign incoming.last   = s_axis_tlast;
  assign incoming.sector = s_axis_tdata[11:5];
  assign incoming.range  = s_axis_tdata[25:12];
  assign incoming.height = s_axis_tdata[35:26];

  assign accept    = s_axis_tvalid & s_axis_tready;
  assign head_load = ~head_valid | take;

  // ---------------------------------------------------------------------------
  // Head and skid
  // ---------------------------------------------------------------------------

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_load) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid    <= skid_valid_next;
      s_axis_tready <= ~skid_valid_next & ~hold & ~(accept & s_axis_tlast);
    end
  end

  // Accept of the previous edge, for the frame state in the register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted      <= 1'b0;
      accepted_last <= 1'b0;
    end else begin
      accepted      <= accept;
      accepted_last <= accept & s_axis_tlast;
    end
  end

  // The head loads only with a return. Its enable takes the port's valid,
  // which reaches one clock gate here rather than 32 flops.
  always_ff @(posedge clk) begin
    if (head_load && (skid_valid || accept)) begin
      head <= skid_valid ? skid : incoming;
    end
    // The skid loads whenever it is open, so the port's valid is not an
    // enable of 31 flops. Its content counts only once skid_valid is set.
    if (!head_load && s_axis_tready) begin
      skid <= incoming;
    end
  end

  assign head_last   = head.last;
  assign head_sector = head.sector;
  assign head_range  = head.range;
  assign head_height = head.height;

  // ---------------------------------------------------------------------------
  // Quadrants held
  // ---------------------------------------------------------------------------

  always_comb begin
    quadrant_busy = '0;
    if (head_valid) begin
      quadrant_busy[head.sector[6:5]] = 1'b1;
    end
    if (skid_valid) begin
      quadrant_busy[skid.sector[6:5]] = 1'b1;
    end
  end

endmodule
