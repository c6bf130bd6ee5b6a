// ============================================================================
// hmb_packer.sv: drain result buffers and grid beat packing
// ============================================================================

module hmb_packer
  import hmb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Drain links
  input  logic [3:0]       drn_valid,
  input  logic [3:0][31:0] drn_data,
  output logic [3:0]       drn_credit,

  // To the output slice
  input  logic             out_ready,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic             out_last
);

  localparam int DEPTH      = DRAIN_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // Result bits [31:29] are zero by definition and are not stored
  localparam int KEPT_BITS = 29;

  // ---------------------------------------------------------------------------
  // Drain input registers
  // ---------------------------------------------------------------------------

  logic [3:0]                 arrive_valid;
  logic [3:0][KEPT_BITS-1:0]  arrive_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= drn_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (drn_valid[q]) begin
        arrive_data[q] <= drn_data[q][KEPT_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result buffers
  // ---------------------------------------------------------------------------

  // Each buffer has a head register in front of its storage, so that the
  // beat is taken from registers and the 32:1 storage select has a cycle of
  // its own. A result that finds the buffer empty goes straight to the head.
  logic [KEPT_BITS-1:0]      storage [4][DEPTH];
  logic [3:0][INDEX_BITS:0]  write_pointer;
  logic [3:0][INDEX_BITS:0]  read_pointer;
  logic [3:0]                stored;
  logic [3:0]                head_load;
  logic [3:0]                head_valid;
  logic [3:0][KEPT_BITS-1:0] head_data;
  logic                      pop;

  assign out_valid = &head_valid;
  assign pop       = out_valid & out_ready;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      stored[q]    = (write_pointer[q] != read_pointer[q]);
      head_load[q] = ~head_valid[q] | pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Packer clock gate
  // ---------------------------------------------------------------------------

  // Every register below changes only while a result arrives, is held or
  // waits for its credit pulse to end, so one gate ahead of the inferred
  // gates stops the whole branch between drains. The input registers stay
  // on the core clock, because drn_valid arrives late from the partitions.
  logic packer_active;
  logic packer_clk;

  assign packer_active = (|arrive_valid) | (|head_valid) | (|stored) | (|drn_credit);

  hmb_clock_gate u_gate (
    .clk       (clk),
    .enable    (packer_active),
    .scan_en   (scan_en),
    .clk_gated (packer_clk)
  );

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      head_valid    <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (arrive_valid[q] && (stored[q] || !head_load[q])) begin
          write_pointer[q] <= write_pointer[q] + 1'b1;
        end
        if (head_load[q]) begin
          head_valid[q] <= stored[q] | arrive_valid[q];
          if (stored[q]) begin
            read_pointer[q] <= read_pointer[q] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge packer_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (arrive_valid[q] && (stored[q] || !head_load[q])) begin
        storage[q][write_pointer[q][INDEX_BITS-1:0]] <= arrive_data[q];
      end
      if (head_load[q] && stored[q]) begin
        head_data[q] <= storage[q][read_pointer[q][INDEX_BITS-1:0]];
      end else if (head_load[q] && arrive_valid[q]) begin
        head_data[q] <= arrive_data[q];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  logic [10:0] beat;

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat       <= '0;
      drn_credit <= '0;
    end else begin
      drn_credit <= {4{pop}};
      if (pop) begin
        beat <= beat + 11'd1;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      out_data[32*q +: 32] = {3'b000, head_data[q]};
    end
  end

  assign out_last = (beat == 11'(CELLS - 1));

endmodule
