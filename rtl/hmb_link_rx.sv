// ============================================================================
// hmb_link_rx.sv: return link input register and credit FIFO
// ============================================================================

module hmb_link_rx
  import hmb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Link port
  input  logic        lnk_valid,
  input  logic        lnk_eof,
  input  logic [10:0] lnk_cell,
  input  logic [9:0]  lnk_z,
  input  logic [13:0] lnk_rz,
  output logic        lnk_credit,

  // Window stage
  output logic        head_valid,
  output logic        head_eof,
  output logic [10:0] head_cell,
  output logic [9:0]  head_z,
  output logic [13:0] head_rz,
  input  logic        head_accept,

  // Both candidate head cells, for the window's parallel match
  output logic        head_in_fifo,
  output logic [10:0] fifo_cell,
  output logic [10:0] input_cell,

  // Status
  output logic [3:0]  bank_hint,
  output logic        busy
);

  localparam int SLOTS = LINK_CREDITS;
  localparam int WIDTH = 36;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic             in_valid;
  logic [WIDTH-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lnk_valid;
    end
  end

  // Every use of the data is qualified by in_valid, so it loads only with
  // a transfer and holds between them.
  always_ff @(posedge clk) begin
    if (lnk_valid) begin
      in_data <= {lnk_eof, lnk_cell, lnk_z, lnk_rz};
    end
  end

  // ==========================================================================
  // Credit FIFO
  // ==========================================================================

  // Slot 0 is the head, so the window stage sees a register and not a
  // pointer mux. Occupied slots form a thermometer code from slot 0.
  logic [SLOTS-1:0] slot_valid;
  logic [WIDTH-1:0] slot_data [SLOTS];

  // The window's accept comes late in the cycle, so the next state is formed
  // for both outcomes and the accept picks one at the flops. A FIFO that is
  // empty when its head is accepted has been bypassed, so nothing is pushed.
  logic [SLOTS-1:0] stay_filled;
  logic [SLOTS-1:0] pop_kept;
  logic [SLOTS-1:0] pop_filled;
  logic             pop_push;

  assign stay_filled = in_valid ? {slot_valid[SLOTS-2:0], 1'b1} : slot_valid;
  assign pop_kept    = slot_valid >> 1;
  assign pop_push    = in_valid & slot_valid[0];
  assign pop_filled  = pop_push ? {pop_kept[SLOTS-2:0], 1'b1} : pop_kept;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (head_accept) begin
      slot_valid <= pop_filled;
    end else begin
      slot_valid <= stay_filled;
    end
  end

  // Copy of slot_valid[0] for the window's match selects only, so that the
  // 36-bit head mux is not on its net. Both registers carry keep, because
  // synthesis merges equal flops and keeps only one of them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_in_fifo <= 1'b0;
    end else if (head_accept) begin
      head_in_fifo <= pop_filled[0];
    end else begin
      head_in_fifo <= stay_filled[0];
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [WIDTH-1:0] behind;
    logic [WIDTH-1:0] stay_data;
    logic [WIDTH-1:0] pop_data;

    if (slot < SLOTS - 1) begin : g_shift
      assign behind = slot_data[slot + 1];
    end else begin : g_last
      assign behind = slot_data[slot];
    end

    always_comb begin
      stay_data = slot_data[slot];
      pop_data  = slot_data[slot];
      if (stay_filled[slot] && !slot_valid[slot]) begin
        stay_data = in_data;
      end
      if (pop_push && pop_filled[slot] && !pop_kept[slot]) begin
        pop_data = in_data;
      end else if (slot_valid[0]) begin
        pop_data = behind;
      end
    end

    always_ff @(posedge clk) begin
      if (head_accept) begin
        slot_data[slot] <= pop_data;
      end else begin
        slot_data[slot] <= stay_data;
      end
    end
  end

  // ==========================================================================
  // Window stage source
  // ==========================================================================

  logic [WIDTH-1:0] head_data;

  assign head_valid = slot_valid[0] | in_valid;
  assign head_data  = slot_valid[0] ? slot_data[0] : in_data;

  assign head_eof  = head_data[35];
  assign head_cell = head_data[34:24];
  assign head_z    = head_data[23:14];
  assign head_rz   = head_data[13:0];

  assign fifo_cell  = slot_data[0][34:24];
  assign input_cell = in_data[34:24];

  // ==========================================================================
  // Credit return
  // ==========================================================================

  logic credit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= head_valid & head_accept;
    end
  end

  assign lnk_credit = credit_q;

  // ==========================================================================
  // Bank gate hints
  // ==========================================================================

  // Both the input register and the FIFO head can allocate next, so either
  // one opens its bank's gate ahead of the read.
  logic [1:0] in_bank;
  logic [1:0] head_bank;

  assign in_bank   = in_data[25:24] + in_data[30:29];
  assign head_bank = slot_data[0][25:24] + slot_data[0][30:29];

  always_comb begin
    bank_hint = '0;
    if (in_valid && !in_data[35]) begin
      bank_hint[in_bank] = 1'b1;
    end
    if (slot_valid[0] && !slot_data[0][35]) begin
      bank_hint[head_bank] = 1'b1;
    end
  end

  assign busy = in_valid | slot_valid[0] | credit_q;

endmodule
