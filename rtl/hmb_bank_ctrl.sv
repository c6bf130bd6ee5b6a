// ============================================================================
// hmb_bank_ctrl.sv: one bank's access registers and SRAM
// ============================================================================

module hmb_bank_ctrl
  import hmb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    gate_request,

  // Window
  input  logic                    window_read,
  input  logic [8:0]              window_read_addr,
  input  logic                    window_write,
  input  logic                    batch_load,
  input  logic [8:0]              batch_addr,
  input  logic [2:0]              batch_count,
  input  logic [3:0][11:0]        batch_sum_z,
  input  logic [3:0][15:0]        batch_sum_rz,
  input  logic [9:0]              batch_low,
  input  logic [9:0]              batch_high,

  // Drain and sweep
  input  logic                    drain_read,
  input  logic [8:0]              drain_read_addr,
  input  logic                    drain_clear,
  input  logic [8:0]              drain_clear_addr,
  input  logic                    sweep,
  input  logic [8:0]              sweep_addr,

  // BIST
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [8:0]              bist_addr,
  input  logic [63:0]             bist_din,

  output logic [63:0]             read_data,
  output logic                    access_busy
);

  // ==========================================================================
  // Bank clock gate
  // ==========================================================================

  logic gate_enable;
  logic bank_clk;
  logic men_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_request | men_q;
    end
  end

  hmb_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (bank_clk)
  );

  // ==========================================================================
  // Access select
  // ==========================================================================

  // Window writes come first. Window and drain requests never meet in one
  // cycle, and the sweep runs alone after reset. The window read is the
  // latest input, so it takes the last mux.
  logic       access;
  logic       access_write;
  logic [8:0] access_addr;
  logic       read_wins;
  logic [8:0] other_addr;
  logic [8:0] write_addr;

  assign read_wins = window_read & ~window_write & ~drain_clear;

  always_comb begin
    other_addr = sweep_addr;
    if (window_write) begin
      other_addr = write_addr;
    end else if (drain_clear) begin
      other_addr = drain_clear_addr;
    end else if (drain_read) begin
      other_addr = drain_read_addr;
    end
  end

  assign access       = window_write | drain_clear | window_read | drain_read | sweep;
  assign access_write = window_write | drain_clear | (sweep & ~window_read & ~drain_read);
  assign access_addr  = read_wins ? window_read_addr : other_addr;

  // ==========================================================================
  // Address, control and write data
  // ==========================================================================

  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] write_data_q;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= access;
      wen_q <= access & access_write;
      ren_q <= access & ~access_write;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (access) begin
      addr_q <= access_addr;
    end
  end

  // Batch copy of the entry whose read this bank issued, taken at e + 2
  logic [2:0]       copy_count;
  logic [3:0][11:0] copy_sum_z;
  logic [3:0][15:0] copy_sum_rz;
  logic [9:0]       copy_low;
  logic [9:0]       copy_high;

  always_ff @(posedge bank_clk) begin
    if (batch_load) begin
      write_addr  <= batch_addr;
      copy_count  <= batch_count;
      copy_sum_z  <= batch_sum_z;
      copy_sum_rz <= batch_sum_rz;
      copy_low    <= batch_low;
      copy_high   <= batch_high;
    end
  end

  // Clears and the sweep write zero, so the register drops to zero
  // whenever no merged word is loaded. It loads only with a merged word and
  // on the edge after one, and once after reset, which gives the same value
  // as loading on every edge.
  cell_word_t merged;
  logic       write_data_held;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_held <= 1'b1;
    end else begin
      write_data_held <= window_write;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (window_write || write_data_held) begin
      write_data_q <= window_write ? merged : '0;
    end
  end

  // ==========================================================================
  // SRAM and read capture
  // ==========================================================================

  logic [63:0] sram_dout;
  logic [63:0] read_data_q;

  hmb_sram_bank u_sram (
    .clk       (bank_clk),
    .test_mode (test_mode),
    .men       (men_q),
    .wen       (wen_q),
    .ren       (ren_q),
    .addr      (addr_q),
    .din       (write_data_q),
    .dout      (sram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // The SRAM keeps its read data until the next read, so the capture loads
  // only on the edge after a functional or BIST read, and once after reset.
  // Clock-to-output leaves about 1 ns, so nothing sits before these flops.
  logic read_capture;

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b1;
    end else begin
      read_capture <= ren_q | (bist_men & bist_ren);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (read_capture) begin
      read_data_q <= sram_dout;
    end
  end

  assign read_data = read_data_q;

  // ==========================================================================
  // Write-stage merge
  // ==========================================================================

  hmb_batch_merge u_merge (
    .word_in      (read_data_q),
    .batch_count  (copy_count),
    .batch_sum_z  (copy_sum_z),
    .batch_sum_rz (copy_sum_rz),
    .batch_min    (copy_low),
    .batch_max    (copy_high),
    .word_out     (merged)
  );

  assign access_busy = men_q;

endmodule
