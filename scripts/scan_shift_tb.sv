// ============================================================================
// scan_shift_tb.sv: shift test through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef HMB_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD = 50.0;
  localparam int  RANDOM_MARGIN = 64;
  localparam int  CYCLE_LIMIT = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Resets are held released, because test_mode takes them from the pins.
`ifdef HMB_TOP
  wire [127:0] m_axis_grid_tdata;
  wire         m_axis_grid_tvalid;
  wire         m_axis_grid_tlast;
  wire         s_axis_ret_tready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;

  hmb_top dut (
    .clk_core           (clk),
    .rst_core_n         (1'b1),
    .clk_ctrl           (clk),
    .rst_ctrl_n         (1'b1),
    .s_axis_ret_tdata   (48'd0),
    .s_axis_ret_tvalid  (1'b0),
    .s_axis_ret_tlast   (1'b0),
    .s_axis_ret_tready  (s_axis_ret_tready),
    .m_axis_grid_tdata  (m_axis_grid_tdata),
    .m_axis_grid_tvalid (m_axis_grid_tvalid),
    .m_axis_grid_tlast  (m_axis_grid_tlast),
    .m_axis_grid_tready (1'b0),
    .s_axil_awaddr      (12'd0),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (1'b0),
    .s_axil_araddr      (12'd0),
    .s_axil_arvalid     (1'b0),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (1'b0),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  wire        lnk_credit;
  wire        drn_valid;
  wire        drn_last;
  wire [31:0] drn_data;
  wire [5:0]  drn_ring;
  wire        bist_done;
  wire [3:0]  bist_fail;
  wire        part_busy;

  hmb_part dut (
    .clk_core       (clk),
    .rst_core_n     (1'b1),
    .lnk_valid      (1'b0),
    .lnk_eof        (1'b0),
    .lnk_cell       (11'd0),
    .lnk_z          (10'd0),
    .lnk_rz         (14'd0),
    .lnk_credit     (lnk_credit),
    .drn_valid      (drn_valid),
    .drn_last       (drn_last),
    .drn_data       (drn_data),
    .drn_credit     (1'b0),
    .drn_ring       (drn_ring),
    .drn_ring_ref   (14'd0),
    .drn_ring_shift (4'd0),
    .cfg_obstacle   (10'd0),
    .cfg_step       (10'd0),
    .cfg_ground     (10'd0),
    .bist_start     (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .part_busy      (part_busy),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Chain table from the netlist trace
  // --------------------------------------------------------------------------

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest;

  task automatic read_table(input string path);
    int file;
    int count;
    int index;
    int chain_length;
    int chain_inverted;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL cannot open chain table %s", path);
      $finish;
    end
    if ($fscanf(file, "%d", count) != 1 || count != CHAINS) begin
      $display("SCAN SHIFT FAIL chain table lists %0d chains, the design has %0d", count, CHAINS);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", index, chain_length, chain_inverted) != 3 || index < 0 || index >= CHAINS) begin
        $display("SCAN SHIFT FAIL chain table line %0d unreadable", i + 2);
        $finish;
      end
      length[index]   = chain_length;
      inverted[index] = chain_inverted;
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 1) begin
        $display("SCAN SHIFT FAIL chain %0d missing from the table", i);
        $finish;
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  // Each chain takes a single one, a gap of zeros and a random word, which
  // together are longer than the longest chain, and then zeros until the
  // whole pattern has come out. Before edge c the input holds bit c of the
  // stream, so bit c - L must be at the output of a chain of length L.
  int cycles;
  int pattern;
  int seed;
  bit stream [CHAINS][CYCLE_LIMIT];
  int checked   [CHAINS];
  int errors    [CHAINS];
  int arrival   [CHAINS];
  int failures;
  string path;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL no +chains= table given");
      $finish;
    end
    read_table(path);

    pattern = longest + RANDOM_MARGIN;
    cycles  = pattern + longest;
    if (cycles > CYCLE_LIMIT) begin
      $display("SCAN SHIFT FAIL %0d cycles exceed the stream buffer", cycles);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      seed = 7919 * (i + 1);
      for (int c = 0; c < cycles; c++) begin
        stream[i][c] = (c == 0);
        if (c >= RANDOM_MARGIN && c < pattern) begin
          stream[i][c] = ($random(seed) >> 16) & 1;
        end
      end
      checked[i] = 0;
      errors[i]  = 0;
      arrival[i] = -1;
    end

    // Inputs change mid-cycle, outputs are sampled just before the edge
    @(negedge clk);
    for (int c = 0; c < cycles; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stream[i][c];
      end
      #(PERIOD / 2 - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (stream[i][c - length[i]] ^ inverted[i][0])) begin
            if (errors[i] < 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, c, scan_out[i],
                       stream[i][c - length[i]] ^ inverted[i][0]);
            end
            errors[i]++;
          end
        end
        if (arrival[i] < 0 && (scan_out[i] ^ inverted[i][0]) === 1'b1) begin
          arrival[i] = c;
        end
      end
      @(negedge clk);
    end

    // Result
    failures = 0;
    $display("%5s  %6s  %8s  %7s  %6s", "chain", "length", "measured", "checked", "errors");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d  %6d  %8d  %7d  %6d", i, length[i], arrival[i], checked[i], errors[i]);
      if (errors[i] != 0 || arrival[i] != length[i] || checked[i] < pattern) begin
        failures++;
      end
    end
    $display("%0d cycles at %0.1f ns", cycles, PERIOD);
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
