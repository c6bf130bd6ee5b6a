// ============================================================================
// xcheck_tb.sv: four-state reset and idle check of a netlist
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real PERIOD      = 8.333;
  localparam int  IDLE_CYCLES = 8;
  localparam int  WAIT_LIMIT  = 4000;
  localparam int  RETURNS     = 16;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic checking = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  always #(PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Unknown-value bookkeeping
  // --------------------------------------------------------------------------

  string names [$];
  bit    read [$];
  int    unknown_count [$];
  int    first_unknown [$];

  // A reduction XOR is X when any bit is X or Z
  task automatic expect_known(input string name, input logic [127:0] value, input int width, input bit is_read);
    string text;
    int slot;
    slot = -1;
    for (int i = 0; i < names.size(); i++) begin
      if (names[i] == name) begin
        slot = i;
      end
    end
    if (slot < 0) begin
      slot = names.size();
      names.push_back(name);
      read.push_back(is_read);
      unknown_count.push_back(0);
      first_unknown.push_back(-1);
    end
    if ((^value) === 1'bx) begin
      if (unknown_count[slot] == 0 && is_read) begin
        text = $sformatf("%b", value);
        $display("cycle %0d: %s is %s", cycle, name, text.substr(128 - width, 127));
      end
      if (unknown_count[slot] == 0) begin
        first_unknown[slot] = cycle;
      end
      unknown_count[slot]++;
    end
  endtask

  `define EXPECT_KNOWN(signal) expect_known(`"signal`", signal, $bits(signal), 1'b1)
  `define NOT_READ(signal, when) expect_known({`"signal`", " ", when}, signal, $bits(signal), 1'b0)

  task automatic fail(input string message);
    $display("XCHECK FAIL %s", message);
    failures++;
  endtask

`ifdef HMB_TOP
  // ==========================================================================
  // Top level
  // ==========================================================================

  // The control clock is derived from the core clock, so their rising edges
  // coincide as the specification requires.
  logic         clk_ctrl = 1'b0;
  logic         rst_ctrl_n = 1'b1;
  logic [47:0]  s_axis_ret_tdata = '0;
  logic         s_axis_ret_tvalid = 1'b0;
  logic         s_axis_ret_tlast = 1'b0;
  wire          s_axis_ret_tready;
  wire  [127:0] m_axis_grid_tdata;
  wire          m_axis_grid_tvalid;
  wire          m_axis_grid_tlast;
  logic         m_axis_grid_tready = 1'b1;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  wire  [19:0]  scan_out;

  always @(posedge clk_core) begin
    clk_ctrl <= ~clk_ctrl;
  end

  hmb_top dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_ctrl           (clk_ctrl),
    .rst_ctrl_n         (rst_ctrl_n),
    .s_axis_ret_tdata   (s_axis_ret_tdata),
    .s_axis_ret_tvalid  (s_axis_ret_tvalid),
    .s_axis_ret_tlast   (s_axis_ret_tlast),
    .s_axis_ret_tready  (s_axis_ret_tready),
    .m_axis_grid_tdata  (m_axis_grid_tdata),
    .m_axis_grid_tvalid (m_axis_grid_tvalid),
    .m_axis_grid_tlast  (m_axis_grid_tlast),
    .m_axis_grid_tready (m_axis_grid_tready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (20'd0),
    .scan_out           (scan_out)
  );

  // Control outputs of the interface specification, sections 1.2 to 1.4.
  // Data outputs are checked only while their valid is high, and scan_out is
  // not read in functional mode.
  always @(negedge clk_core) begin
    if (checking) begin
      `EXPECT_KNOWN(s_axis_ret_tready);
      `EXPECT_KNOWN(m_axis_grid_tvalid);
      `EXPECT_KNOWN(m_axis_grid_tlast);
      `EXPECT_KNOWN(s_axil_awready);
      `EXPECT_KNOWN(s_axil_wready);
      `EXPECT_KNOWN(s_axil_bvalid);
      `EXPECT_KNOWN(s_axil_bresp);
      `EXPECT_KNOWN(s_axil_arready);
      `EXPECT_KNOWN(s_axil_rvalid);
      `EXPECT_KNOWN(s_axil_rresp);
      if (m_axis_grid_tvalid === 1'b1) begin
        `EXPECT_KNOWN(m_axis_grid_tdata);
      end else begin
        `NOT_READ(m_axis_grid_tdata, "(tvalid low)");
      end
      if (s_axil_rvalid === 1'b1) begin
        `EXPECT_KNOWN(s_axil_rdata);
      end else begin
        `NOT_READ(s_axil_rdata, "(rvalid low)");
      end
      `NOT_READ(scan_out, "(func mode)");
    end
  end

  // --------------------------------------------------------------------------
  // Control port transfers
  // --------------------------------------------------------------------------

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    @(posedge clk_ctrl);
    #1;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hf;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_done   = 0;
    data_done      = 0;
    waited         = 0;
    while (!(address_done && data_done) && waited < WAIT_LIMIT) begin
      @(posedge clk_ctrl);
      address_done |= s_axil_awready === 1'b1;
      data_done    |= s_axil_wready === 1'b1;
      #1;
      if (address_done) s_axil_awvalid = 1'b0;
      if (data_done) s_axil_wvalid = 1'b0;
      waited++;
    end
    while (s_axil_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk_ctrl);
      #1;
      waited++;
    end
    @(posedge clk_ctrl);
    #1;
    s_axil_bready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("write of 0x%03h got no response", address));
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_ctrl);
    #1;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    waited         = 0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < WAIT_LIMIT);
    #1;
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge clk_ctrl);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < WAIT_LIMIT);
    data = s_axil_rdata;
    #1;
    s_axil_rready = 1'b0;
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("read of 0x%03h got no response", address));
    end
  endtask

  // --------------------------------------------------------------------------
  // Grid stream sink
  // --------------------------------------------------------------------------

  int beats = 0;
  int last_beat = -1;

  always @(posedge clk_core) begin
    if (checking && m_axis_grid_tvalid === 1'b1 && m_axis_grid_tready === 1'b1) begin
      if (m_axis_grid_tlast === 1'b1) begin
        last_beat = beats;
      end
      beats++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  int          waited;
  int          sent;
  logic [11:0] azimuth;
  logic [13:0] range;
  logic [9:0]  height;

  initial begin
    repeat (3) @(posedge clk_core);

    // Both resets at their minimum length, asserted together from an unknown state
    @(posedge clk_ctrl);
    #1;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    @(posedge clk_ctrl);
    #1;
    rst_ctrl_n = 1'b1;
    checking = 1'b1;
    $display("cycle %0d: resets released", cycle);

    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Control port, once the sweep lets it accept
    axil_read(12'h000, read_value);
    $display("cycle %0d: ID reads 0x%08h", cycle, read_value);
    if (read_value !== 32'h484D4201) begin
      fail($sformatf("ID reads 0x%08h", read_value));
    end
    axil_write(12'h014, 32'h028);
    axil_read(12'h004, read_value);
    $display("cycle %0d: STATUS reads 0x%08h", cycle, read_value);

    // One short frame over all four quadrants
    waited = 0;
    sent = 0;
    while (sent < RETURNS && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      if (s_axis_ret_tvalid === 1'b1 && s_axis_ret_tready === 1'b1) begin
        sent++;
      end
      #1;
      azimuth = 12'((sent % 4) * 1024 + sent * 37);
      range   = 14'(300 + sent * 517);
      height  = 10'(sent * 13 - 60);
      s_axis_ret_tdata  = {12'h000, height, range, azimuth};
      s_axis_ret_tvalid = sent < RETURNS;
      s_axis_ret_tlast  = sent == RETURNS - 1;
      waited++;
    end
    s_axis_ret_tvalid = 1'b0;
    s_axis_ret_tlast  = 1'b0;
    if (sent < RETURNS) begin
      fail($sformatf("%0d of %0d returns accepted", sent, RETURNS));
    end
    $display("cycle %0d: %0d returns accepted", cycle, sent);

    waited = 0;
    while (last_beat < 0 && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    $display("cycle %0d: %0d grid beats, tlast on beat %0d", cycle, beats, last_beat);
    if (beats != 2048 || last_beat != 2047) begin
      fail($sformatf("grid gave %0d beats with tlast on beat %0d", beats, last_beat));
    end

    repeat (IDLE_CYCLES) @(posedge clk_core);
    finish_run();
  end

`else
  // ==========================================================================
  // Partition
  // ==========================================================================

  logic        lnk_valid = 1'b0;
  logic        lnk_eof = 1'b0;
  logic [10:0] lnk_cell = '0;
  logic [9:0]  lnk_z = '0;
  logic [13:0] lnk_rz = '0;
  wire         lnk_credit;
  wire         drn_valid;
  wire         drn_last;
  wire  [31:0] drn_data;
  logic        drn_credit = 1'b0;
  wire  [5:0]  drn_ring;
  logic [13:0] drn_ring_ref;
  logic [3:0]  drn_ring_shift;
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire  [3:0]  bist_fail;
  wire         part_busy;
  wire  [3:0]  scan_out;

  hmb_part dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .lnk_valid      (lnk_valid),
    .lnk_eof        (lnk_eof),
    .lnk_cell       (lnk_cell),
    .lnk_z          (lnk_z),
    .lnk_rz         (lnk_rz),
    .lnk_credit     (lnk_credit),
    .drn_valid      (drn_valid),
    .drn_last       (drn_last),
    .drn_data       (drn_data),
    .drn_credit     (drn_credit),
    .drn_ring       (drn_ring),
    .drn_ring_ref   (drn_ring_ref),
    .drn_ring_shift (drn_ring_shift),
    .cfg_obstacle   (10'h028),
    .cfg_step       (10'h03c),
    .cfg_ground     (10'h338),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .part_busy      (part_busy),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Control outputs of the interface specification, section 2. drn_ring is
  // read by the top in every cycle. drn_data is checked only with drn_valid,
  // and scan_out is not read in functional mode.
  always @(negedge clk_core) begin
    if (checking) begin
      `EXPECT_KNOWN(lnk_credit);
      `EXPECT_KNOWN(drn_valid);
      `EXPECT_KNOWN(drn_last);
      `EXPECT_KNOWN(drn_ring);
      `EXPECT_KNOWN(bist_done);
      `EXPECT_KNOWN(bist_fail);
      `EXPECT_KNOWN(part_busy);
      if (drn_valid === 1'b1) begin
        `EXPECT_KNOWN(drn_data);
      end else begin
        `NOT_READ(drn_data, "(drn_valid low)");
      end
      `NOT_READ(scan_out, "(func mode)");
    end
  end

  // --------------------------------------------------------------------------
  // Top side of the links
  // --------------------------------------------------------------------------

  // Ring lookup three cycles behind drn_ring, from the reset ring table
  logic [5:0] ring_delay [3];
  logic [2:0] credit_delay = '0;
  int         credits = 0;
  int         results = 0;
  int         last_result = -1;

  always @(posedge clk_core) begin
    ring_delay[0] <= drn_ring;
    ring_delay[1] <= ring_delay[0];
    ring_delay[2] <= ring_delay[1];
    drn_ring_ref   <= {ring_delay[2], 8'd128};
    drn_ring_shift <= 4'd4;

    credit_delay <= {credit_delay[1:0], drn_valid === 1'b1};
    drn_credit   <= credit_delay[2];

    if (lnk_credit === 1'b1) begin
      credits <= credits + 1;
    end
    if (checking && drn_valid === 1'b1) begin
      if (drn_last === 1'b1) begin
        last_result <= results;
      end
      results <= results + 1;
    end
  end

  task automatic link_send(input logic token, input logic [10:0] address, input logic [9:0] value, input logic [13:0] product);
    int waited;
    waited = 0;
    while (credits == 0 && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      #1;
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail("no link credit came back");
    end
    lnk_valid = 1'b1;
    lnk_eof   = token;
    lnk_cell  = address;
    lnk_z     = value;
    lnk_rz    = product;
    credits   = credits - 1;
    @(posedge clk_core);
    #1;
    lnk_valid = 1'b0;
    lnk_eof   = 1'b0;
    lnk_cell  = '0;
    lnk_z     = '0;
    lnk_rz    = '0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int         waited;
  logic [9:0] height;

  initial begin
    repeat (3) @(posedge clk_core);

    // Reset at its minimum length, asserted from an unknown state
    #1;
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    credits    = 6;
    checking   = 1'b1;
    $display("cycle %0d: reset released", cycle);

    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Wait for the bank sweep
    waited = 0;
    while (part_busy !== 1'b0 && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    $display("cycle %0d: part_busy low", cycle);
    if (waited >= WAIT_LIMIT) begin
      fail("part_busy never fell after reset");
    end
    repeat (IDLE_CYCLES) @(posedge clk_core);
    #1;

    // A few returns, two of them to one cell, then the frame-end token
    for (int i = 0; i < RETURNS; i++) begin
      height = 10'(i * 13 - 60);
      link_send(1'b0, {6'(i * 5), 5'(i * 7)}, height, 14'((i % 16 - 8) * $signed(height)));
    end
    link_send(1'b0, {6'd0, 5'd0}, 10'd5, 14'd20);
    link_send(1'b1, '0, '0, '0);
    $display("cycle %0d: %0d returns and the token sent", cycle, RETURNS + 1);

    // Drain
    waited = 0;
    while (last_result < 0 && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    $display("cycle %0d: %0d results, drn_last on result %0d", cycle, results, last_result);
    if (results != 2048 || last_result != 2047) begin
      fail($sformatf("drain gave %0d results with drn_last on result %0d", results, last_result));
    end

    waited = 0;
    while (part_busy !== 1'b0 && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail("part_busy never fell after the drain");
    end
    repeat (IDLE_CYCLES) @(posedge clk_core);
    finish_run();
  end
`endif

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("%-36s  %-8s  %8s  %12s", "output", "checked", "unknown", "first cycle");
    for (int i = 0; i < names.size(); i++) begin
      if (unknown_count[i] == 0) begin
        $display("%-36s  %-8s  %8d  %12s", names[i], read[i] ? "yes" : "no", 0, "-");
      end else begin
        $display("%-36s  %-8s  %8d  %12d", names[i], read[i] ? "yes" : "no", unknown_count[i], first_unknown[i]);
      end
      if (read[i] && unknown_count[i] != 0) begin
        failures++;
      end
    end
    if (names.size() == 0) begin
      fail("no output was checked");
    end
    $display("%0d cycles", cycle);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", failures);
    end
    $finish;
  endtask

endmodule
