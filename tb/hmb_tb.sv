// ============================================================================
// hmb_tb.sv: self-checking testbench of hmb_top
// ============================================================================

`timescale 1ns/1ps

module hmb_tb;

  import hmb_tb_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int SWEEP_CYCLES       = 512;
  localparam int FIRST_ACCEPT_LIMIT = 540;
  localparam int DRAIN_LIMIT        = 2100;

  // Held-token drain bound from the design specification, section 2. It is
  // tighter than the requirement, so a lost read-order rule fails at depth 8.
  localparam int HELD_DRAIN_LIMIT   = 2092;

  localparam int CTRL_ACCEPT_EDGE   = 3;
  localparam int AXIL_TIMEOUT       = 4000;
  localparam int BIST_TRACE_START   = 5000;
  localparam int MISMATCH_PRINTS    = 16;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_POWER       = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h00C;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h010;
  localparam logic [11:0] ADDR_OBSTACLE    = 12'h014;
  localparam logic [11:0] ADDR_STEP        = 12'h018;
  localparam logic [11:0] ADDR_GROUND      = 12'h01C;
  localparam logic [11:0] ADDR_RING_BOUND  = 12'h100;
  localparam logic [31:0] ID_VALUE         = 32'h484D4201;

  // Loop bounds are variables, so that the simulator keeps the loops that
  // queue returns or call bus tasks rolled instead of inlining every pass.
  // Constant-bound loops in procedures carry Verilator's unroll_disable for
  // the same reason.
  int    ring_count     = 64;
  int    sector_count   = 32;
  int    quadrant_count = 4;

  real   period_ns      = 8.333;
  real   drive_delay_ns = 1.0;
  string test_name      = "workload";
  int    seed           = 1;
  int    error_limit    = 40;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic         clk_core   = 1'b0;
  logic         clk_ctrl   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;

  logic [47:0]  s_axis_ret_tdata   = '0;
  logic         s_axis_ret_tvalid  = 1'b0;
  logic         s_axis_ret_tlast   = 1'b0;
  logic         s_axis_ret_tready;

  logic [127:0] m_axis_grid_tdata;
  logic         m_axis_grid_tvalid;
  logic         m_axis_grid_tlast;
  logic         m_axis_grid_tready = 1'b1;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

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
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Control clock toggles on every core rising edge, so both rise together
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    #(high_ns);
    forever begin
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(high_ns);
      clk_core = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns ERROR: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Cycle counters and reset tracking
  // ==========================================================================

  longint core_cycle          = 0;
  longint core_release_cycle  = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge rst_core_n)
    core_release_cycle = core_cycle;

  // ==========================================================================
  // Sampled resets
  // ==========================================================================

  // A reset takes effect at the second edge of its clock that samples its pin
  // low and ends at the second that samples it high. The pins are sampled at
  // the edges, and the state below is brought up to date at the falling core
  // edge that follows, where the monitors read it. Edges are numbered by
  // core_cycle as it reads after the edge.
  typedef enum int {
    PORT_OPEN,
    PORT_CLOSED,
    PORT_OPENING
  } port_state_t;

  bit          core_pin_sampled = 0;
  bit          ctrl_pin_sampled = 0;
  int          core_low_edges   = 0;
  int          core_high_edges  = 0;
  int          ctrl_low_edges   = 0;
  int          ctrl_high_edges  = 0;
  bit          core_in_reset    = 1;
  bit          ctrl_in_reset    = 1;
  bit          core_sweep       = 1;
  longint      core_effect_edge = 0;
  longint      tready_rise_edge = 0;
  port_state_t port_state       = PORT_CLOSED;
  longint      port_close_edge  = 0;

  always @(posedge clk_core)
    core_pin_sampled = rst_core_n;

  always @(posedge clk_ctrl)
    ctrl_pin_sampled = rst_ctrl_n;

  // Called once per core cycle, after the rising edge. clk_ctrl is high in
  // the core cycle that follows a control edge.
  function automatic void track_resets();
    bit control_edge = clk_ctrl;
    bit core_was_in_reset = core_in_reset;

    if (core_pin_sampled) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
    if (core_low_edges == 2) begin
      core_in_reset    = 1;
      core_sweep       = 1;
      core_effect_edge = core_cycle;
    end
    if (core_high_edges == 2)
      core_in_reset = 0;

    // The sweep has ended once tready is seen to rise after the reset
    if (core_sweep && !core_in_reset && s_axis_ret_tready === 1'b1) begin
      core_sweep       = 0;
      tready_rise_edge = core_cycle;
    end

    if (!control_edge)
      return;

    if (ctrl_pin_sampled) begin
      ctrl_high_edges++;
      ctrl_low_edges = 0;
    end else begin
      ctrl_low_edges++;
      ctrl_high_edges = 0;
    end
    if (ctrl_low_edges == 2)
      ctrl_in_reset = 1;
    if (ctrl_high_edges == 2)
      ctrl_in_reset = 0;

    // The slave closes its readies at the first control edge after the core
    // reset takes effect, and opens them at the first control edge after the
    // sweep. The sweep is taken to end at the ready flag, one edge before
    // tready rises, so the port may open at the first control edge at or
    // after that rise, and must be open by the next.
    if (core_was_in_reset && port_state != PORT_CLOSED) begin
      port_state      = PORT_CLOSED;
      port_close_edge = core_cycle;
    end else if (port_state == PORT_CLOSED && !core_sweep && core_cycle >= tready_rise_edge)
      port_state = (core_cycle == tready_rise_edge) ? PORT_OPENING : PORT_OPEN;
    else if (port_state == PORT_OPENING)
      port_state = PORT_OPEN;
  endfunction

  // ==========================================================================
  // Reference and frame state
  // ==========================================================================

  hmb_reference reference = new();
  logic [3:0]   shadow_power = 4'h0;

  grid_t  expected_grid;
  bit     expected_valid     = 0;
  bit     frame_open         = 0;
  bit     frame_closed       = 0;
  int     beat_index         = 0;
  int     frame_mismatches   = 0;
  int     frames_done        = 0;
  int     returns_accepted   = 0;
  int     frame_returns      = 0;
  bit     grid_stalled_frame = 0;
  real    frame_start_ns     = 0.0;
  real    drain_start_ns     = 0.0;
  real    drain_end_ns       = 0.0;
  longint drain_start_cycle  = 0;
  longint drain_cycles       = 0;
  longint last_accept_cycle  = 0;

  // Optional second expectation read from a case file
  bit     case_grid_valid = 0;
  logic [127:0] case_grid [2048];

  // ==========================================================================
  // Return stream driver
  // ==========================================================================

  typedef struct {
    logic [47:0] data;
    bit          last;
    int          gap;
  } return_item_t;

  return_item_t return_queue [$];
  return_item_t return_next;
  bit           return_pending    = 0;
  bit           return_presenting = 0;
  int           return_gap_left   = 0;

  // Sampled mid-cycle, acted on at the next rising edge
  bit           checks_on   = 0;
  bit           return_fire = 0;
  bit           grid_fire   = 0;

  // Rate measurement
  bit           rate_measure  = 0;
  longint       rate_valid    = 0;
  longint       rate_accepted = 0;

  // Grid ready pattern
  int           grid_ready_pct  = 100;
  int           grid_stall_left = 0;

  function automatic void flush_returns();
    return_queue.delete();
    return_pending    = 0;
    return_presenting = 0;
    return_gap_left   = 0;
  endfunction

  function automatic void push_return(logic [47:0] data, int gap = 0, bit last = 0);
    return_item_t item;
    item.data = data;
    item.last = last;
    item.gap  = gap;
    return_queue.push_back(item);
  endfunction

  function automatic bit returns_idle();
    return return_queue.size() == 0 && !return_pending && !return_presenting;
  endfunction

  function automatic void accept_return(logic [47:0] data, logic last);
    if (frame_closed)
      fail("return accepted between the accepted tlast and the last grid beat");
    if (!frame_open) begin
      frame_open     = 1;
      frame_start_ns = $realtime;
    end
    reference.add_return(data);
    returns_accepted++;
    last_accept_cycle = core_cycle;
    if (last) begin
      frame_open         = 0;
      frame_closed       = 1;
      drain_start_ns     = $realtime;
      drain_start_cycle  = core_cycle;
      beat_index         = 0;
      frame_mismatches   = 0;
      grid_stalled_frame = 0;
      frame_returns      = reference.returns_seen;
      reference.drain(expected_grid);
      expected_valid = 1;
    end
  endfunction

  function automatic void report_beat(int quadrant, logic [31:0] expected, logic [31:0] actual, string source);
    frame_mismatches++;
    if (frame_mismatches <= MISMATCH_PRINTS)
      $display("MISMATCH %s beat %0d quadrant %0d ring %0d sector %0d (global %0d) expected %08h got %08h",
               source, beat_index, quadrant, beat_index / 32, beat_index % 32,
               32 * quadrant + beat_index % 32, expected, actual);
  endfunction

  function automatic void accept_beat(logic [127:0] data, logic last);
    if (!frame_closed || !expected_valid) begin
      fail($sformatf("grid beat %0d accepted with no closed frame", beat_index));
      return;
    end

    /* verilator unroll_disable */ for (int q = 0; q < 4; q++) begin
      if (data[32*q +: 32] !== expected_grid[beat_index][32*q +: 32])
        report_beat(q, expected_grid[beat_index][32*q +: 32], data[32*q +: 32], "reference");
      if (case_grid_valid && data[32*q +: 32] !== case_grid[beat_index][32*q +: 32])
        report_beat(q, case_grid[beat_index][32*q +: 32], data[32*q +: 32], "case file");
    end

    if (last !== (beat_index == 2047))
      fail($sformatf("grid tlast is %b on beat %0d", last, beat_index));

    if (beat_index < 2047) begin
      beat_index++;
      return;
    end

    // Frame complete
    drain_end_ns   = $realtime;
    drain_cycles   = core_cycle - drain_start_cycle;
    frame_closed   = 0;
    expected_valid = 0;
    beat_index     = 0;
    frames_done++;
    $display("%0.1f ns frame %0d of %0d returns drained in %0d cycles", $realtime, frames_done, frame_returns,
             drain_cycles);
    if (frame_mismatches > 0)
      fail($sformatf("frame %0d has %0d mismatching cell results", frames_done, frame_mismatches));
    if (!grid_stalled_frame && drain_cycles > DRAIN_LIMIT)
      fail($sformatf("drain took %0d cycles, required limit %0d", drain_cycles, DRAIN_LIMIT));
  endfunction

  // Handshakes at the rising edge, new inputs shortly after
  always @(posedge clk_core) begin
    if (return_fire && rst_core_n)
      accept_return(s_axis_ret_tdata, s_axis_ret_tlast);
    if (grid_fire && rst_core_n)
      accept_beat(m_axis_grid_tdata, m_axis_grid_tlast);

    #(drive_delay_ns);

    if (return_presenting && return_fire && rst_core_n)
      return_presenting = 0;
    if (!return_presenting) begin
      if (!return_pending && return_queue.size() > 0) begin
        return_next     = return_queue.pop_front();
        return_pending  = 1;
        return_gap_left = return_next.gap;
      end
      if (return_pending) begin
        if (return_gap_left > 0)
          return_gap_left--;
        else begin
          return_pending    = 0;
          return_presenting = 1;
        end
      end
    end
    if (return_presenting) begin
      s_axis_ret_tdata  = return_next.data;
      s_axis_ret_tlast  = return_next.last;
      s_axis_ret_tvalid = 1'b1;
    end else begin
      s_axis_ret_tdata  = {$urandom, $urandom};
      s_axis_ret_tlast  = 1'($urandom);
      s_axis_ret_tvalid = 1'b0;
    end

    if (grid_stall_left > 0) begin
      grid_stall_left--;
      m_axis_grid_tready = 1'b0;
    end else
      m_axis_grid_tready = ($urandom_range(99) < grid_ready_pct);
  end

  // ==========================================================================
  // Mid-cycle sampling and protocol checks
  // ==========================================================================

  bit           grid_stalled    = 0;
  logic [127:0] grid_held_data;
  logic         grid_held_last;

  function automatic void check_ports();
    longint core_since;
    core_since = core_cycle - core_release_cycle;

    // Return stream refused from the accepted tlast to the last grid beat
    if (frame_closed && s_axis_ret_tready === 1'b1)
      fail("s_axis_ret_tready high between the accepted tlast and the last grid beat");

    // Core reset and bank sweep. tready falls at the edge at which the reset
    // takes effect, the grid valid with the pin.
    if (core_in_reset && s_axis_ret_tready !== 1'b0)
      fail("s_axis_ret_tready high while the core reset is in effect");
    if ((!rst_core_n || core_in_reset || core_since < SWEEP_CYCLES) && m_axis_grid_tvalid !== 1'b0)
      fail("m_axis_grid_tvalid not low during core reset or sweep");
    if (port_state == PORT_CLOSED &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      fail($sformatf("AXI4-Lite ready high after the control edge %0d cycles after the core reset took effect, before the sweep ended",
                     port_close_edge - core_effect_edge));

    // Control reset. The readies fall at the edge at which it takes effect,
    // the valids with the pin.
    if (ctrl_in_reset &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
      fail("AXI4-Lite ready high while the control reset is in effect");
    if ((!rst_ctrl_n || ctrl_in_reset) && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("AXI4-Lite bvalid or rvalid high during control reset");

    // Grid stream held while stalled
    if (grid_stalled && rst_core_n) begin
      if (m_axis_grid_tvalid !== 1'b1)
        fail("m_axis_grid_tvalid dropped before the beat was accepted");
      else if (m_axis_grid_tdata !== grid_held_data || m_axis_grid_tlast !== grid_held_last)
        fail("m_axis_grid_tdata or tlast changed before the beat was accepted");
    end
    grid_stalled   = m_axis_grid_tvalid === 1'b1 && !m_axis_grid_tready && rst_core_n;
    grid_held_data = m_axis_grid_tdata;
    grid_held_last = m_axis_grid_tlast;
    if (frame_closed && !m_axis_grid_tready)
      grid_stalled_frame = 1;

    if (rst_core_n && core_since >= SWEEP_CYCLES) begin
      if ($isunknown(s_axis_ret_tready) || $isunknown(m_axis_grid_tvalid))
        fail("stream handshake output unknown");
      if (m_axis_grid_tvalid && $isunknown({m_axis_grid_tdata, m_axis_grid_tlast}))
        fail("grid beat carries unknown bits");
    end
  endfunction

  always @(negedge clk_core) begin
    return_fire = checks_on && s_axis_ret_tvalid && s_axis_ret_tready;
    grid_fire   = checks_on && m_axis_grid_tvalid && m_axis_grid_tready;

    if (rate_measure && s_axis_ret_tvalid) begin
      rate_valid++;
      if (s_axis_ret_tready)
        rate_accepted++;
    end

    track_resets();
    if (checks_on) begin
      check_ports();
      if (clk_ctrl)
        control_edge_taken();
      else
        control_late_sample();
    end
  end

  // ==========================================================================
  // Control port monitor
  // ==========================================================================

  // Outputs are sampled late in each control cycle, where they already hold
  // their value for the next control edge, and the bench's inputs at that
  // edge. The transfers of the edge are worked out in the core cycle after it.
  logic        late_awready = 1'b0;
  logic        late_wready  = 1'b0;
  logic        late_bvalid  = 1'b0;
  logic        late_arready = 1'b0;
  logic        late_rvalid  = 1'b0;
  logic [31:0] late_rdata   = '0;
  logic        edge_awvalid = 1'b0;
  logic        edge_wvalid  = 1'b0;
  logic        edge_bready  = 1'b0;
  logic        edge_arvalid = 1'b0;
  logic        edge_rready  = 1'b0;
  logic        edge_ctrl_n  = 1'b0;
  logic [11:0] edge_awaddr  = '0;

  bit          address_held      = 0;
  bit          data_held         = 0;
  bit          write_open        = 0;
  bit          read_open         = 0;
  bit          write_timed       = 0;
  bit          read_timed        = 0;
  logic [11:0] write_address     = '0;
  longint      write_taken_edge  = 0;
  longint      read_taken_edge   = 0;
  longint      write_last_return = 0;
  longint      bvalid_rise_edge  = -1;
  longint      rvalid_rise_edge  = -1;
  int          write_responses   = 0;
  int          read_responses    = 0;
  logic [31:0] read_response     = '0;

  always @(posedge clk_ctrl) begin
    edge_awvalid = s_axil_awvalid;
    edge_wvalid  = s_axil_wvalid;
    edge_bready  = s_axil_bready;
    edge_arvalid = s_axil_arvalid;
    edge_rready  = s_axil_rready;
    edge_ctrl_n  = rst_ctrl_n;
    edge_awaddr  = s_axil_awaddr;
  end

  // A control reset drops every transfer without a response. The drop is
  // applied once the transfers of the control edge before the pin's fall
  // have been counted.
  bit control_drop = 0;

  function automatic void control_monitor_clear();
    address_held = 0;
    data_held    = 0;
    write_open   = 0;
    read_open    = 0;
    control_drop = 0;
  endfunction

  always @(negedge rst_ctrl_n)
    control_drop = 1;

  // Response timing is checked only for transfers that no reset meets
  always @(negedge rst_core_n) begin
    write_timed = 0;
    read_timed  = 0;
  end

  function automatic bit port_settled();
    return rst_core_n && rst_ctrl_n && !core_in_reset && !ctrl_in_reset && port_state == PORT_OPEN;
  endfunction

  function automatic bit ring_address(logic [11:0] address);
    return address >= ADDR_RING_BOUND && address < ADDR_RING_BOUND + 256;
  endfunction

  function automatic void control_late_sample();
    late_awready = s_axil_awready;
    late_wready  = s_axil_wready;
    late_bvalid  = s_axil_bvalid;
    late_arready = s_axil_arready;
    late_rvalid  = s_axil_rvalid;
    late_rdata   = s_axil_rdata;
  endfunction

  // A write is answered at the first control edge after the edge that takes
  // the last of its address and data, a RING_BOUND write only after the
  // table update, which waits for every return accepted by then to leave
  // the front end (edge 4) and then takes five edges and one more before
  // the acknowledge is sampled. A read is answered at the second control
  // edge after the edge that takes its address.
  function automatic void check_write_timing();
    longint earliest;
    if (!write_timed || !port_settled())
      return;
    if (ring_address(write_address)) begin
      earliest = write_taken_edge + 8;
      if (write_last_return + 11 > earliest)
        earliest = write_last_return + 11;
      if (bvalid_rise_edge < earliest)
        fail($sformatf("RING_BOUND write answered %0d cycles after it was taken and %0d after the last return accepted before it, expected at least %0d and 11",
                       bvalid_rise_edge - write_taken_edge, bvalid_rise_edge - write_last_return, 8));
    end else if (bvalid_rise_edge != write_taken_edge + 2)
      fail($sformatf("write to %03h answered %0d cycles after it was taken, expected 2", write_address,
                     bvalid_rise_edge - write_taken_edge));
  endfunction

  function automatic void check_read_timing();
    if (read_timed && port_settled() && rvalid_rise_edge != read_taken_edge + 4)
      fail($sformatf("read answered %0d cycles after it was taken, expected 4", rvalid_rise_edge - read_taken_edge));
  endfunction

  function automatic void control_edge_taken();
    bit address_fire = late_awready === 1'b1 && edge_awvalid;
    bit data_fire    = late_wready === 1'b1 && edge_wvalid;
    bit write_fire   = late_bvalid === 1'b1 && edge_bready && edge_ctrl_n;
    bit read_fire    = late_arready === 1'b1 && edge_arvalid;
    bit data_out     = late_rvalid === 1'b1 && edge_rready && edge_ctrl_n;

    // Transfers at this edge
    if (write_fire) begin
      if (!write_open)
        fail("write response accepted with no write outstanding");
      write_open = 0;
      write_responses++;
    end
    if (data_out) begin
      if (!read_open)
        fail("read data accepted with no read outstanding");
      read_open     = 0;
      read_response = late_rdata;
      read_responses++;
    end
    if (address_fire) begin
      if (address_held || write_open)
        fail("write address taken while another write is held");
      address_held  = 1;
      write_address = {edge_awaddr[11:2], 2'b00};
    end
    if (data_fire) begin
      if (data_held || write_open)
        fail("write data taken while another write is held");
      data_held = 1;
    end
    if (address_held && data_held) begin
      address_held      = 0;
      data_held         = 0;
      write_open        = 1;
      write_taken_edge  = core_cycle;
      write_last_return = last_accept_cycle + 1;
      write_timed       = port_settled();
      bvalid_rise_edge  = -1;
    end
    if (read_fire) begin
      if (read_open)
        fail("read address taken while another read is outstanding");
      read_open        = 1;
      read_taken_edge  = core_cycle;
      read_timed       = port_settled();
      rvalid_rise_edge = -1;
    end
    if (control_drop)
      control_monitor_clear();

    // Outputs after this edge
    if (s_axil_bvalid === 1'b1 && !write_open)
      fail("s_axil_bvalid high with no write outstanding");
    if (s_axil_rvalid === 1'b1 && !read_open)
      fail("s_axil_rvalid high with no read outstanding");
    if (write_open && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0))
      fail("write ready high while a write waits for its response");
    if (read_open && s_axil_arready !== 1'b0)
      fail("s_axil_arready high while a read waits for its data");

    if (write_open && bvalid_rise_edge < 0) begin
      if (s_axil_bvalid === 1'b1) begin
        bvalid_rise_edge = core_cycle;
        check_write_timing();
      end else if (write_timed && !ring_address(write_address) && core_cycle >= write_taken_edge + 2 &&
                   port_settled()) begin
        fail($sformatf("write to %03h not answered %0d cycles after it was taken", write_address,
                       core_cycle - write_taken_edge));
        write_timed = 0;
      end
    end
    if (read_open && rvalid_rise_edge < 0) begin
      if (s_axil_rvalid === 1'b1) begin
        rvalid_rise_edge = core_cycle;
        check_read_timing();
      end else if (read_timed && core_cycle >= read_taken_edge + 4 && port_settled()) begin
        fail($sformatf("read not answered %0d cycles after it was taken", core_cycle - read_taken_edge));
        read_timed = 0;
      end
    end

    // With the port open and nothing held, every ready is high. From the
    // control pin's fall the slave may still be busy with a transfer that
    // the reset then drops.
    if (port_state == PORT_OPEN && rst_ctrl_n && !ctrl_in_reset && !test_mode) begin
      if (!address_held && !write_open && s_axil_awready !== 1'b1)
        fail("s_axil_awready low with the port open and no write held");
      if (!data_held && !write_open && s_axil_wready !== 1'b1)
        fail("s_axil_wready low with the port open and no write held");
      if (!read_open && s_axil_arready !== 1'b1)
        fail("s_axil_arready low with the port open and no read outstanding");
    end
  endfunction

  // ==========================================================================
  // Output edges
  // ==========================================================================

  // Every output changes only at a rising edge of its clock, except that
  // m_axis_grid_tvalid, s_axil_bvalid and s_axil_rvalid also fall with their
  // reset pin. The top's false path from rst_core_n to m_axis_grid_tvalid
  // rests on the pin's rising edge never raising the port. Test mode
  // selects the raw pins, so it is left out.
  realtime core_edge_time = -1.0;
  realtime ctrl_edge_time = -1.0;
  realtime mode_time      = -1.0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_ctrl)
    ctrl_edge_time = $realtime;

  always @(test_mode or scan_en)
    mode_time = $realtime;

  function automatic bit edges_judged();
    return checks_on && !test_mode && !scan_en && $realtime != mode_time;
  endfunction

  always @(s_axis_ret_tready or m_axis_grid_tdata or m_axis_grid_tlast)
    if (edges_judged() && $realtime != core_edge_time)
      fail("grid or return stream output changed between clk_core edges");

  always @(m_axis_grid_tvalid)
    if (edges_judged() && $realtime != core_edge_time && (m_axis_grid_tvalid !== 1'b0 || rst_core_n !== 1'b0))
      fail($sformatf("m_axis_grid_tvalid went to %b between clk_core edges", m_axis_grid_tvalid));

  always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bresp or s_axil_rdata or s_axil_rresp)
    if (edges_judged() && $realtime != ctrl_edge_time)
      fail("AXI4-Lite ready, response or read data changed between clk_ctrl edges");

  always @(s_axil_bvalid)
    if (edges_judged() && $realtime != ctrl_edge_time && (s_axil_bvalid !== 1'b0 || rst_ctrl_n !== 1'b0))
      fail($sformatf("s_axil_bvalid went to %b between clk_ctrl edges", s_axil_bvalid));

  always @(s_axil_rvalid)
    if (edges_judged() && $realtime != ctrl_edge_time && (s_axil_rvalid !== 1'b0 || rst_ctrl_n !== 1'b0))
      fail($sformatf("s_axil_rvalid went to %b between clk_ctrl edges", s_axil_rvalid));

  always @(scan_out)
    if (edges_judged() && $realtime != core_edge_time)
      fail("scan_out changed between clk_core edges in functional mode");

  // The valids fall as soon as their pin falls
  always @(negedge rst_core_n) begin
    #(0.01);
    if (edges_judged() && m_axis_grid_tvalid !== 1'b0)
      fail("m_axis_grid_tvalid still high after rst_core_n fell");
  end

  always @(negedge rst_ctrl_n) begin
    #(0.01);
    if (edges_judged() && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("s_axil_bvalid or s_axil_rvalid still high after rst_ctrl_n fell");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit axil_random_ready = 0;

  // Each task's body runs as a process of its own (fork begin ... end join,
  // which the caller waits on), so that Verilator compiles it as a function
  // of its own. Inlined into their tests, the tasks made one coroutine of
  // 199,000 lines of C++ (13.7 MB), whose compilation took about ten minutes
  // of the bench's build; split, the largest is about 10,500 lines and the
  // whole build takes about a minute on four cores. Every test's log is
  // unchanged. reg_write, run_ringtable and root_hold_check return early and
  // stay as they were.

  task automatic ctrl_edge();
    fork begin
      @(posedge clk_ctrl);
      #(drive_delay_ns);
    end join
  endtask

  // Late in the control cycle, after the core edge in its middle
  task automatic ctrl_sample();
    fork begin
      do
        @(negedge clk_core);
      while (clk_ctrl);
    end join
  endtask

  task automatic core_cycles(int count);
    fork begin
      repeat (count)
        @(posedge clk_core);
      #(drive_delay_ns);
    end join
  endtask

  // Order 0 sends address and data together, 1 address first, 2 data first
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output bit done, input bit wait_edge = 1);
    fork begin
      bit         address_done = 0;
      bit         data_done    = 0;
      bit         response_seen = 0;
      bit         address_fire;
      bit         data_fire;
      bit         response_fire;
      bit         response_held = 0;
      logic [1:0] response;
      int         cycles = 0;

      if (wait_edge)
        ctrl_edge();
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = strobe;
      s_axil_awvalid = (order != 2);
      s_axil_wvalid  = (order != 1);
      s_axil_bready  = axil_random_ready ? 1'($urandom) : 1'b1;

      while (!response_seen) begin
        ctrl_sample();
        if (!rst_ctrl_n)
          break;
        address_fire  = s_axil_awvalid && s_axil_awready;
        data_fire     = s_axil_wvalid && s_axil_wready;
        response_fire = s_axil_bvalid && s_axil_bready;
        response      = s_axil_bresp;
        if (s_axil_bvalid === 1'b1 && !(address_done && data_done))
          fail($sformatf("bvalid before the write to %03h was accepted", address));
        if (response_held && s_axil_bvalid !== 1'b1)
          fail("bvalid dropped before bready");
        response_held = s_axil_bvalid === 1'b1 && !s_axil_bready;

        ctrl_edge();
        if (!rst_ctrl_n)
          break;
        if (address_fire) begin
          address_done   = 1;
          s_axil_awvalid = 1'b0;
        end
        if (data_fire) begin
          data_done     = 1;
          s_axil_wvalid = 1'b0;
        end
        if (response_fire) begin
          response_seen = 1;
          if (response !== 2'b00)
            fail($sformatf("write to %03h got bresp %b", address, response));
        end
        if (order == 1 && address_done && !data_done)
          s_axil_wvalid = 1'b1;
        if (order == 2 && data_done && !address_done)
          s_axil_awvalid = 1'b1;
        s_axil_bready = axil_random_ready ? 1'($urandom) : 1'b1;
        if (++cycles > AXIL_TIMEOUT) begin
          fail($sformatf("write to %03h timed out", address));
          break;
        end
      end

      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      done = response_seen;
    end join
  endtask

  // accept_edge counts control edges from presenting the address to its handshake
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit done,
                           input bit wait_edge = 1, output int accept_edge);
    fork begin
      bit   address_done = 0;
      bit   address_fire;
      bit   data_fire;
      bit   data_held = 0;
      logic [31:0] held_data;
      int   cycles = 0;

      done        = 0;
      data        = '0;
      accept_edge = -1;
      if (wait_edge)
        ctrl_edge();
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready  = axil_random_ready ? 1'($urandom) : 1'b1;

      while (!done) begin
        ctrl_sample();
        if (!rst_ctrl_n)
          break;
        address_fire = s_axil_arvalid && s_axil_arready;
        data_fire    = s_axil_rvalid && s_axil_rready;
        if (s_axil_rvalid === 1'b1 && !address_done)
          fail($sformatf("rvalid before the read of %03h was accepted", address));
        if (data_held && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_data))
          fail("rvalid or rdata changed before rready");
        data_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
        held_data = s_axil_rdata;
        if (data_fire) begin
          data = s_axil_rdata;
          if (s_axil_rresp !== 2'b00)
            fail($sformatf("read of %03h got rresp %b", address, s_axil_rresp));
          if ($isunknown(s_axil_rdata))
            fail($sformatf("read of %03h returned unknown bits", address));
        end

        ctrl_edge();
        cycles++;
        if (!rst_ctrl_n)
          break;
        if (address_fire) begin
          address_done   = 1;
          accept_edge    = cycles;
          s_axil_arvalid = 1'b0;
        end
        if (data_fire)
          done = 1;
        s_axil_rready = axil_random_ready ? 1'($urandom) : 1'b1;
        if (cycles > AXIL_TIMEOUT) begin
          fail($sformatf("read of %03h timed out", address));
          break;
        end
      end

      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
    end join
  endtask

  // ==========================================================================
  // Register shadow
  // ==========================================================================

  function automatic logic [31:0] field_mask(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == ADDR_POWER)
      return 32'h0000_000F;
    if (word == ADDR_OBSTACLE || word == ADDR_STEP || word == ADDR_GROUND)
      return 32'h0000_03FF;
    if (word >= ADDR_RING_BOUND && word < ADDR_RING_BOUND + 256)
      return 32'h0000_3FFF;
    return 32'h0;
  endfunction

  // STATUS and BIST_STATUS follow the hardware and are not predicted here
  function automatic bit shadow_known(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    return word != ADDR_STATUS && word != ADDR_BIST_STATUS;
  endfunction

  function automatic logic [31:0] shadow_value(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    case (word)
      ADDR_ID:       return ID_VALUE;
      ADDR_POWER:    return {28'h0, shadow_power};
      ADDR_OBSTACLE: return 32'(reference.obstacle);
      ADDR_STEP:     return 32'(reference.step);
      ADDR_GROUND:   return 32'(reference.ground);
      default: begin
        if (word >= ADDR_RING_BOUND && word < ADDR_RING_BOUND + 256)
          return 32'(reference.bound[(word - ADDR_RING_BOUND) >> 2]);
        return 32'h0;
      end
    endcase
  endfunction

  function automatic void shadow_store(logic [11:0] address, logic [31:0] value);
    logic [11:0] word = {address[11:2], 2'b00};
    case (word)
      ADDR_POWER:    shadow_power       = value[3:0];
      ADDR_OBSTACLE: reference.obstacle = int'(value[9:0]);
      ADDR_STEP:     reference.step     = int'(value[9:0]);
      ADDR_GROUND:   reference.ground   = int'(signed'(value[9:0]));
      default: begin
        if (word >= ADDR_RING_BOUND && word < ADDR_RING_BOUND + 256)
          reference.bound[(word - ADDR_RING_BOUND) >> 2] = int'(value[13:0]);
      end
    endcase
  endfunction

  // GROUND is kept sign-extended in the reference, so compare its field only
  function automatic logic [31:0] shadow_read(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word == ADDR_GROUND)
      return {22'h0, 10'(reference.ground)};
    return shadow_value(address);
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0);
    bit          done;
    logic [31:0] merged;
    axil_write(address, data, strobe, order, done);
    if (!done) begin
      fail($sformatf("write to %03h was not completed", address));
      return;
    end
    merged = shadow_read(address);
    /* verilator unroll_disable */ for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    if (field_mask(address) != 0)
      shadow_store(address, merged & field_mask(address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    fork begin
      bit done;
      int accept_edge;
      axil_read(address, data, done, 1, accept_edge);
      if (!done)
        fail($sformatf("read of %03h was not completed", address));
    end join
  endtask

  task automatic reg_check(logic [11:0] address);
    fork begin
      logic [31:0] data;
      reg_read(address, data);
      if (shadow_known(address) && data !== shadow_read(address))
        fail($sformatf("register %03h reads %08h, expected %08h", address, data, shadow_read(address)));
    end join
  endtask

  task automatic status_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    fork begin
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== value)
        fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end join
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Bench state follows a core reset: registers to defaults, frame lost
  function automatic void core_reset_state();
    flush_returns();
    reference.reset_registers();
    reference.clear_cells();
    shadow_power   = 4'h0;
    frame_open     = 0;
    frame_closed   = 0;
    expected_valid = 0;
    beat_index     = 0;
    grid_stalled   = 0;
  endfunction

  task automatic core_reset_pulse(int cycles = 2);
    fork begin
      @(posedge clk_core);
      #(drive_delay_ns);
      rst_core_n = 1'b0;
      core_reset_state();
      core_cycles(cycles);
      rst_core_n = 1'b1;
    end join
  endtask

  // Valids drop with the reset, as a master must
  function automatic void axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_rready  = 1'b0;
  endfunction

  task automatic ctrl_reset_pulse(int cycles = 2);
    fork begin
      ctrl_edge();
      rst_ctrl_n = 1'b0;
      axil_idle();
      repeat (cycles)
        ctrl_edge();
      rst_ctrl_n = 1'b1;
    end join
  endtask

  task automatic wait_ready();
    fork begin
      logic [31:0] status;
      int          polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (!status[0] && polls < 200);
      if (!status[0])
        fail("STATUS ready never set after reset");
    end join
  endtask

  // Outputs are judged only once the reset has had clock edges to act,
  // because a netlist starts from random flop states
  task automatic start_up();
    fork begin
      rst_core_n = 1'b0;
      rst_ctrl_n = 1'b0;
      axil_idle();
      control_monitor_clear();
      repeat (4)
        @(posedge clk_ctrl);
      checks_on = 1;
      repeat (4)
        @(posedge clk_ctrl);
      #(drive_delay_ns);
      rst_core_n = 1'b1;
      rst_ctrl_n = 1'b1;
      wait_ready();
    end join
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  task automatic wait_returns_sent(int limit = 200000);
    fork begin
      int cycles = 0;
      while (!returns_idle() && cycles < limit) begin
        @(posedge clk_core);
        cycles++;
      end
      if (!returns_idle())
        fail($sformatf("returns not accepted within %0d cycles, %0d left", limit, return_queue.size()));
      #(drive_delay_ns);
    end join
  endtask

  task automatic wait_frame_done(int limit = 20000);
    fork begin
      int cycles = 0;
      wait_returns_sent();
      while ((frame_closed || expected_valid) && cycles < limit) begin
        @(posedge clk_core);
        cycles++;
      end
      if (frame_closed)
        fail($sformatf("grid not complete %0d cycles after the frame closed, %0d beats", limit, beat_index));
      #(drive_delay_ns);

      // Every partition idle and its root gate closed unless POWER holds it
      if (!frame_closed && returns_idle()) begin
        core_cycles(100);
        status_expect(ADDR_STATUS, 32'h0000_0FF7, {20'h0, shadow_power, 8'h01});
      end
    end join
  endtask

  // Sets tlast on the newest queued return, or sends one alone
  function automatic void close_frame();
    if (return_queue.size() > 0)
      return_queue[return_queue.size() - 1].last = 1;
    else
      push_return(return_word(0, 0, 100, -190), 0, 1);
  endfunction

  function automatic logic [47:0] return_word(int quadrant, int sector, int range, int height);
    logic [11:0] azimuth;
    azimuth = {2'(quadrant), 5'(sector), 5'($urandom)};
    return {12'($urandom), 10'(height), 14'(range), azimuth};
  endfunction

  function automatic int range_in_ring(int ring);
    return 256 * ring + $urandom_range(255);
  endfunction

  // Range in a ring of the table as written, nondecreasing boundaries
  function automatic int range_in_table(int ring);
    int upper = (ring == 63) ? RANGE_TOP : reference.bound[ring + 1];
    return reference.bound[ring] + $urandom_range(upper - reference.bound[ring] - 1);
  endfunction

  function automatic int ground_height(int range);
    return -190 + range / 1024 + $urandom_range(6) - 3;
  endfunction

  function automatic int random_height();
    return $urandom_range(1023) - 512;
  endfunction

  // One firing, rings rising, with empty cells, pairs and obstacle bands
  function automatic void push_firing(int quadrant, int sector, int gap = 0, bit exact = 0);
    int band_start = 64;
    int band_width = 0;
    int count;
    if (!exact && $urandom_range(3) == 0) begin
      band_start = $urandom_range(63);
      band_width = $urandom_range(4, 1);
    end
    /* verilator unroll_disable */ for (int ring = 0; ring < ring_count; ring++) begin
      count = 1;
      if (!exact) begin
        int draw = $urandom_range(7);
        count = (draw == 0) ? 0 : (draw == 7) ? 2 : 1;
      end
      /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
        int range  = range_in_ring(ring);
        int height = ground_height(range);
        if (ring >= band_start && ring < band_start + band_width)
          height = height + $urandom_range(260, 40);
        push_return(return_word(quadrant, sector, range, height), gap);
      end
    end
  endfunction

  function automatic void push_random(int count, int gap_max = 0);
    /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
      push_return(return_word($urandom_range(3), $urandom_range(31), $urandom_range(16383), random_height()),
                  $urandom_range(gap_max));
    end
  endfunction

  // Sector of a ring that falls in a given bank, one of eight
  function automatic int bank_sector(int ring, int bank, int slot);
    return ((bank - ring) & 3) + 4 * slot;
  endfunction

  function automatic void rate_start();
    rate_valid    = 0;
    rate_accepted = 0;
    rate_measure  = 1;
  endfunction

  // Every valid cycle since rate_start must have been accepted
  task automatic rate_expect_full(string what);
    fork begin
      wait_returns_sent();
      rate_measure = 0;
      if (rate_accepted != rate_valid)
        fail($sformatf("%s: %0d of %0d valid cycles accepted", what, rate_accepted, rate_valid));
    end join
  endtask

  // ==========================================================================
  // Fit threshold cells
  // ==========================================================================

  // Cell of one return, or of two at one range that differ by spread
  function automatic cell_state_t boundary_cell(int range, int ring, int top, int spread);
    cell_state_t word_state;
    word_state.cnt  = (spread > 0) ? 2 : 1;
    word_state.zmax = top;
    word_state.zmin = top - spread;
    word_state.sz   = (spread > 0) ? 2 * top - spread : top;
    word_state.srz  = reference.offset_of(range, ring) * word_state.sz;
    return word_state;
  endfunction

  function automatic bit boundary_obstacle(cell_state_t word_state, int ring, fit_state_t fit);
    fit_state_t  trial  = fit;
    logic [31:0] result = reference.classify(word_state, ring, trial);
    return result[1:0] == 2'd2;
  endfunction

  // Lowest zmax that makes the cell an obstacle, 512 when none does
  function automatic int threshold_top(cell_state_t word_state, int ring, fit_state_t fit, int low);
    int high = 512;
    int middle;
    while (low < high) begin
      middle          = (low + high) >>> 1;
      word_state.zmax = middle;
      if (boundary_obstacle(word_state, ring, fit))
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  // A cell on its sector's obstacle threshold, one above it or below it
  function automatic void push_boundary_cell(int quadrant, int sector, int ring, inout fit_state_t fit);
    int range  = range_in_table(ring);
    int spread = (reference.step < 256 && $urandom_range(4) == 0) ? reference.step + $urandom_range(1) : 0;
    int low;
    int top;
    int draw;

    low  = threshold_top(boundary_cell(range, ring, 0, spread), ring, fit, spread - 512);
    draw = $urandom_range(9);
    top  = (draw < 5) ? low - 1 : (draw < 8) ? low : low - 1 - $urandom_range(40, 1);
    if (top > 511)
      top = 511;
    if (top < spread - 512)
      top = spread - 512;

    void'(reference.classify(boundary_cell(range, ring, top, spread), ring, fit));
    push_return(return_word(quadrant, sector, range, top));
    if (spread > 0)
      push_return(return_word(quadrant, sector, range, top - spread));
  endfunction

  // Every cell follows its sector's fit ring by ring, so a wrong bit in
  // any line sum, threshold or register changes some class
  task automatic boundary_frame(int obstacle, int step, int ground);
    fork begin
      fit_state_t fit [4][32];
      reg_write(ADDR_OBSTACLE, 32'(obstacle));
      reg_write(ADDR_STEP, 32'(step));
      reg_write(ADDR_GROUND, 32'(ground));
      foreach (fit[q, s])
        fit[q][s] = '{default: 0};
      /* verilator unroll_disable */ for (int ring = 0; ring < ring_count; ring++)
        for (int sector = 0; sector < sector_count; sector++)
          for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
            push_boundary_cell(quadrant, sector, ring, fit[quadrant][sector]);
      close_frame();
      wait_frame_done();
    end join
  endtask

  // Ring 2 of every sector holds a cell crossed at 127 by a batch, with
  // heights that nearly cancel, so an error in the batch's offset sum moves
  // the cell's radius by a few steps. Rings 0 and 1 set a steep line, the
  // batch's last return (beyond the count) puts zmax on the threshold, and
  // rings 3 to 31 follow the updated fit.
  task automatic saturated_fit_frame();
    fork begin
      fit_state_t  fit     [4][32];
      int          heights [4][32][127];
      int          ranges  [4][32][127];
      int          start   [4][32];
      int          batch   [4][32];
      int          offset  [4][32];
      int          sum;
      int          highest;
      int          low;
      int          top;
      int          range;
      int          height;
      cell_state_t word_state;

      reg_write(ADDR_OBSTACLE, 32'd120);
      reg_write(ADDR_STEP, 32'h3FF);
      reg_write(ADDR_GROUND, 32'h39C);
      foreach (fit[q, s])
        fit[q][s] = '{default: 0};

      // Line through -100 at ring 0 and +20 at ring 1
      /* verilator unroll_disable */ for (int sector = 0; sector < sector_count; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          for (int ring = 0; ring < 2; ring++) begin
            range = range_in_ring(ring);
            height = (ring == 0) ? -100 : 20;
            void'(reference.classify(boundary_cell(range, ring, height, 0), ring, fit[quadrant][sector]));
            push_return(return_word(quadrant, sector, range, height));
          end

      // Counted heights in cancelling pairs, sum set to 30 to 90 either way
      foreach (start[q, s]) begin
        int room;
        start[q][s]  = 124 + (q + s) % 3;
        room         = 127 - start[q][s];
        batch[q][s]  = room + 1 + $urandom_range(3 - room);
        offset[q][s] = (s / 4) % 2 == 0 ? 0 : $urandom_range(7) - 4;
        sum          = 0;
        /* verilator unroll_disable */ for (int i = 0; i < 127; i++) begin
          heights[q][s][i] = (i % 2 == 0) ? $urandom_range(120) - 60 : $urandom_range(4) - 2 - heights[q][s][i - 1];
          ranges[q][s][i]  = 640 + 16 * offset[q][s] + $urandom_range(15);
          sum             += heights[q][s][i];
        end
        heights[q][s][0] += ($urandom_range(1) ? 1 : -1) * $urandom_range(90, 30) - sum;
      end

      // Counts brought to 124 to 126 one return at a time
      /* verilator unroll_disable */ for (int round = 0; round < 126; round++)
        for (int sector = 0; sector < sector_count; sector++)
          for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
            if (round < start[quadrant][sector])
              push_return(return_word(quadrant, sector, ranges[quadrant][sector][round],
                                      heights[quadrant][sector][round]));

      // Crossing batches, back to back within each quadrant
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        for (int sector = 0; sector < sector_count; sector++) begin
          word_state = '{cnt: 127, zmin: 511, zmax: 0, sz: 0, srz: 0};
          if (batch[quadrant][sector] > 128 - start[quadrant][sector])
            word_state.zmin = -60;
          highest    = -512;
          /* verilator unroll_disable */ for (int i = 0; i < 127; i++) begin
            word_state.sz  += heights[quadrant][sector][i];
            word_state.srz += reference.offset_of(ranges[quadrant][sector][i], 2) * heights[quadrant][sector][i];
            if (heights[quadrant][sector][i] < word_state.zmin)
              word_state.zmin = heights[quadrant][sector][i];
            if (heights[quadrant][sector][i] > highest)
              highest = heights[quadrant][sector][i];
          end
          // With a zero offset every prefix is zero, so zmax goes on the side
          // of the threshold that a larger offset sum would cross
          low = threshold_top(word_state, 2, fit[quadrant][sector], -512);
          top = $urandom_range(1) ? low : low - 1;
          if (offset[quadrant][sector] == 0) begin
            word_state.srz += 256;
            top = (threshold_top(word_state, 2, fit[quadrant][sector], -512) > low) ? low : low - 1;
            word_state.srz -= 256;
          end
          if (top > 511)
            top = 511;
          if (top < highest)
            top = highest;
          word_state.zmax = top;
          void'(reference.classify(word_state, 2, fit[quadrant][sector]));

          /* verilator unroll_disable */ for (int i = start[quadrant][sector]; i < 127; i++)
            push_return(return_word(quadrant, sector, ranges[quadrant][sector][i], heights[quadrant][sector][i]));
          /* verilator unroll_disable */ for (int i = 127; i < start[quadrant][sector] + batch[quadrant][sector] - 1; i++)
            push_return(return_word(quadrant, sector, range_in_ring(2), -60));
          push_return(return_word(quadrant, sector, range_in_ring(2), top));
        end

      /* verilator unroll_disable */ for (int ring = 3; ring < 32; ring++)
        for (int sector = 0; sector < sector_count; sector++)
          for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
            push_boundary_cell(quadrant, sector, ring, fit[quadrant][sector]);
      close_frame();
      wait_frame_done();
    end join
  endtask

  // ==========================================================================
  // Workload run
  // ==========================================================================

  task automatic run_workload();
    fork begin
      int  rotations = 1;
      real accept_pct;
      void'($value$plusargs("rotations=%d", rotations));

      // Four sensors fused, so firings alternate between quadrants
      /* verilator unroll_disable */ for (int rotation = 0; rotation < rotations; rotation++)
        for (int sector = 0; sector < sector_count; sector++)
          for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
            push_firing(quadrant, sector);
      close_frame();
      rate_valid    = 0;
      rate_accepted = 0;
      rate_measure  = 1;

      // Status while loading and while draining
      wait (returns_accepted >= 1000);
      status_expect(ADDR_STATUS, 32'h0000_0007, 32'h0000_0003);
      wait (frame_closed);
      rate_measure = 0;
      status_expect(ADDR_STATUS, 32'h0000_0007, 32'h0000_0005);
      wait_frame_done();

      accept_pct = 100.0 * real'(rate_accepted) / real'(rate_valid);
      $display("workload: %0d returns accepted in %0d valid cycles (%0.2f%%)", rate_accepted, rate_valid, accept_pct);
      $display("FIGURE full_start_ns %0.3f", frame_start_ns);
      $display("FIGURE full_end_ns %0.3f", drain_start_ns);
      $display("FIGURE drain_start_ns %0.3f", drain_start_ns);
      $display("FIGURE drain_end_ns %0.3f", drain_end_ns);
      $display("FIGURE drain_cycles %0d", drain_cycles);
    end join
  endtask

  // ==========================================================================
  // Quadrant run
  // ==========================================================================

  task automatic run_quadrant();
    fork begin
      real rate_pct;

      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        for (int sector = 0; sector < 8; sector++)
          push_firing(quadrant, 8 * quadrant + sector, 0, 1);
      close_frame();
      rate_valid    = 0;
      rate_accepted = 0;
      rate_measure  = 1;
      wait (frame_closed);
      rate_measure = 0;
      wait_frame_done();

      rate_pct = 100.0 * real'(rate_accepted) / real'(rate_valid);
      $display("quadrant: %0d returns accepted in %0d valid cycles", rate_accepted, rate_valid);
      $display("FIGURE quadrant_rate_pct %0.3f", rate_pct);
      if (rate_accepted != rate_valid)
        fail($sformatf("single-quadrant rate %0.3f%% is below 100%%", rate_pct));
    end join
  endtask

  // ==========================================================================
  // Quarter run
  // ==========================================================================

  task automatic run_quarter();
    fork begin
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        for (int sector = 0; sector < 4; sector++)
          push_firing(quadrant, 4 * quadrant + sector, 3, 1);
      close_frame();
      wait (frame_closed);
      $display("FIGURE quarter_start_ns %0.3f", frame_start_ns);
      $display("FIGURE quarter_end_ns %0.3f", drain_start_ns);
      wait_frame_done();

      // Single returns into a gated partition, each followed by a different
      // silence, then a burst that needs every link credit
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++) begin
        /* verilator unroll_disable */ for (int silence = 0; silence <= 24; silence++)
          push_return(return_word(quadrant, $urandom_range(31), range_in_ring($urandom_range(63)), random_height()),
                      silence == 0 ? 80 : silence);
        wait_returns_sent();
        rate_start();
        push_firing(quadrant, 2 * quadrant, 0, 1);
        push_firing(quadrant, 2 * quadrant + 1, 0, 1);
        rate_expect_full($sformatf("burst into quadrant %0d after single returns", quadrant));
        core_cycles(40);
      end

      // Root gate hold after the last link transfer, in every quadrant
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        root_hold_check(quadrant);
      close_frame();
      wait_frame_done();
    end join
  endtask

  // ==========================================================================
  // Idle run
  // ==========================================================================

  task automatic run_idle();
    fork begin
      real    start_ns;
      longint start_cycle;
      int     polls = 0;
  `ifdef HMB_GATING_CHECK
      int     packer_start;
      int     table_start;
      int     part_start [4];
  `endif

      core_cycles(64);
      start_ns    = $realtime;
      start_cycle = core_cycle;
  `ifdef HMB_GATING_CHECK
      packer_start = packer_edges;
      table_start  = table_edges;
      part_start   = part_edges;
  `endif
      while (core_cycle - start_cycle < 3000) begin
        status_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0001);
        polls++;
      end
      reg_check(ADDR_ID);
      $display("idle: %0d STATUS polls", polls);
  `ifdef HMB_GATING_CHECK
      if (packer_edges != packer_start || table_edges != table_start)
        fail($sformatf("idle: packer clock took %0d edges and ring table clock %0d",
                       packer_edges - packer_start, table_edges - table_start));
      $display("idle: packer and ring table clocks stopped");
      /* verilator unroll_disable */ for (int q = 0; q < 4; q++)
        if (part_edges[q] != part_start[q])
          fail($sformatf("idle: partition %0d clock took %0d edges with its root gate closed", q,
                         part_edges[q] - part_start[q]));
      $display("idle: partition clocks stopped");
  `endif
      $display("FIGURE idle_start_ns %0.3f", start_ns);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
    end join
  endtask

  // ==========================================================================
  // Samecell run
  // ==========================================================================

  // Two or three returns to one cell at input cycles 0, a and b, each
  // pattern after a quiet gap, in every quadrant
  function automatic void push_cutoff_patterns();
    int pattern = 0;
    /* verilator unroll_disable */ for (int second = 1; second <= 8; second++)
      for (int third = second + 1; third <= 9; third++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++) begin
          int ring   = pattern % 64;
          int sector = (pattern / 64 + 7 * quadrant) % 32;
          push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()), 16);
          push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()), second - 1);
          if (third <= 8)
            push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()), third - second - 1);
          pattern++;
        end
  endfunction

  // Cells A, B and X of one bank: A at cycle 0, B at 1 and X from cycle
  // 2 + delay for five cycles, so X allocates behind its own entry while
  // the bank is busy with A and B
  function automatic void push_read_after_write(int quadrant, int bank, int delay);
    int ring     = 50;
    int sector_a = bank_sector(ring, bank, delay);
    int sector_b = bank_sector(ring + 1, bank, delay);
    int sector_x = bank_sector(ring + 2, bank, delay);
    push_return(return_word(quadrant, sector_a, range_in_ring(ring), random_height()), 20);
    push_return(return_word(quadrant, sector_b, range_in_ring(ring + 1), random_height()));
    /* verilator unroll_disable */ for (int i = 0; i < 5; i++)
      push_return(return_word(quadrant, sector_x, range_in_ring(ring + 2), random_height()), i == 0 ? delay : 0);
  endfunction

  // Cells brought to counts 121 to 126 with single returns, then each
  // crossed by one batch of one to four back-to-back returns
  function automatic void push_saturation_batches();
    /* verilator unroll_disable */ for (int round = 0; round < 126; round++)
      for (int index = 0; index < 24; index++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          if (round < 121 + index % 6) begin
            int sector = bank_sector(40 + index, index + quadrant, index / 4);
            push_return(return_word(quadrant, sector, range_in_ring(40 + index), random_height()));
          end
    /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
      for (int index = 0; index < 24; index++)
        for (int i = 0; i <= index / 6; i++) begin
          int sector = bank_sector(40 + index, index + quadrant, index / 4);
          int range  = 256 * (40 + index) + ($urandom_range(1) ? 255 : 0);
          int height = $urandom_range(2) == 0 ? random_height() : $urandom_range(1) ? 511 : -512;
          push_return(return_word(quadrant, sector, range, height));
        end
  endfunction

  // Rising heights of one batch at a single range, summing to 4 to 16 either
  // way, with bit 1 of the last height set
  function automatic void rising_heights(int count, output int heights [4]);
    int total;
    int sum;
    bit good;
    do begin
      total = ($urandom_range(1) ? 1 : -1) * $urandom_range(16, 4);
      case (count)
        2: heights[0] = -$urandom_range(400, 200);
        3: begin
          heights[0] = -$urandom_range(450, 250);
          heights[1] = heights[0] + $urandom_range(350, 150);
        end
        default: begin
          heights[0] = -$urandom_range(450, 300);
          heights[1] = heights[0] + $urandom_range(130, 30);
          heights[2] = $urandom_range(200, 50);
        end
      endcase
      sum = 0;
      /* verilator unroll_disable */ for (int i = 0; i < count - 1; i++)
        sum += heights[i];
      heights[count - 1] = total - sum;
      good = heights[count - 1] <= 511 && heights[count - 1] > heights[count - 2] && heights[count - 1][1];
    end while (!good);
  endfunction

  // One cell per sector takes a batch whose later returns reach the window
  // while its read is in flight, behind a backlog in the bank two over.
  // Backlogs of 0 to 4 and 8 to 10 cells put the batch in each of the eight
  // entries. With one offset and a small sum, the cell radius follows every
  // bit of the offset sum, and the sector's later rings sit on the fit
  // threshold.
  task automatic window_copy_frame(int turn);
    fork begin
      int           backlogs   [8] = '{0, 1, 2, 3, 4, 8, 9, 10};
      hmb_reference scratch = new();
      fit_state_t   fit        [4][32];
      int           first_ring [4][32];
      bit           special    [4][2048];
      int           heights    [4];
      int           index;
      int           bank;
      int           variant;
      int           backlog;
      int           count;
      int           ring;
      int           sum;
      int           offset;
      int           range;
      int           gap;
      logic [47:0]  data;

      reg_write(ADDR_OBSTACLE, 32'd40);
      reg_write(ADDR_STEP, 32'h3FF);
      reg_write(ADDR_GROUND, 32'd400);
      foreach (special[q, c])
        special[q][c] = 0;

      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        for (int sector = 0; sector < sector_count; sector++) begin
          index   = 32 * quadrant + sector;
          bank    = index % 4;
          variant = (quadrant + turn) % 4;
          backlog = backlogs[(index / 4) % 8];
          ring    = (bank - sector) & 3;
          first_ring[quadrant][sector] = ring;

          // Backlog
          /* verilator unroll_disable */ for (int i = 0; i < backlog; i++) begin
            int backlog_ring   = 48 + i;
            int backlog_sector = bank_sector(backlog_ring, bank + 2, sector % 8);
            data = return_word(quadrant, backlog_sector, range_in_ring(backlog_ring), random_height());
            push_return(data, i == 0 ? 32 : 0);
            scratch.add_return(data);
            special[quadrant][32 * backlog_ring + backlog_sector] = 1;
          end

          // Batch: three in a row, four in a row, gap after the first, or two
          // returns three cycles apart
          count = (variant == 1) ? 4 : (variant == 3) ? 2 : 3;
          rising_heights(count, heights);
          sum = 0;
          /* verilator unroll_disable */ for (int i = 0; i < count; i++)
            sum += heights[i];
          offset = $urandom_range(2, 1) * ((sum > 0) ? -1 : 1) * ($urandom_range(3) == 0 ? -1 : 1);
          range  = 256 * ring + 128 + 16 * offset + $urandom_range(15);
          /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
            gap = (i == 0 && backlog == 0) ? 32 : (i == 1 && variant == 2) ? 1 : (i == 1 && variant == 3) ? 2 : 0;
            data = return_word(quadrant, sector, range, heights[i]);
            push_return(data, gap);
            scratch.add_return(data);
          end
          special[quadrant][32 * ring + sector] = 1;
        end

      // Every other cell on its sector's threshold
      foreach (fit[q, s])
        fit[q][s] = '{default: 0};
      /* verilator unroll_disable */ for (ring = 0; ring < ring_count; ring++)
        for (int sector = 0; sector < sector_count; sector++)
          for (int quadrant = 0; quadrant < quadrant_count; quadrant++) begin
            if (ring < first_ring[quadrant][sector])
              continue;
            if (special[quadrant][32 * ring + sector])
              void'(reference.classify(scratch.cells[quadrant][32 * ring + sector], ring, fit[quadrant][sector]));
            else
              push_boundary_cell(quadrant, sector, ring, fit[quadrant][sector]);
          end
      close_frame();
      wait_frame_done();
    end join
  endtask

  task automatic run_samecell();
    fork begin
      // Trains of six returns to one cell, idle gaps of 0 to 8 cycles
      /* verilator unroll_disable */ for (int spacing = 0; spacing <= 8; spacing++) begin
        int quadrant = spacing % 4;
        int sector   = 3 * spacing;
        int ring     = 5 + spacing;
        /* verilator unroll_disable */ for (int i = 0; i < 6; i++)
          push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()), i == 0 ? 0 : spacing);
      end

      // Same spacings filled with returns to other cells of the quadrant
      /* verilator unroll_disable */ for (int spacing = 0; spacing <= 8; spacing++) begin
        int quadrant = (spacing + 1) % 4;
        int sector   = 3 * spacing + 1;
        int ring     = 30 + spacing;
        /* verilator unroll_disable */ for (int i = 0; i < 6; i++) begin
          push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()));
          /* verilator unroll_disable */ for (int filler = 0; filler < spacing; filler++)
            push_return(return_word(quadrant, $urandom_range(31), range_in_ring(40 + filler), random_height()));
        end
      end

      // Saturation at extreme heights and offsets, back to back
      /* verilator unroll_disable */ for (int i = 0; i < 200; i++) begin
        int range  = (i % 3 == 0) ? 256 * 50 : 256 * 50 + 255;
        int height = (i % 5 < 2) ? -512 : 511;
        push_return(return_word(2, 17, range, height));
      end

      // Cells brought near 127, then crossed by merged bursts
      /* verilator unroll_disable */ for (int round = 0; round < 127; round++)
        for (int target = 0; target < 8; target++)
          if (round < 119 + target)
            push_return(return_word(target % 4, 20 + target, range_in_ring(60), random_height()));
      /* verilator unroll_disable */ for (int target = 0; target < 8; target++)
        for (int i = 0; i < 8; i++)
          push_return(return_word(target % 4, 20 + target, (i % 2) ? 256 * 60 : 256 * 60 + 255, (i % 2) ? -512 : 511));

      close_frame();
      wait_frame_done();

      // Merge cutoff, nothing contending
      rate_start();
      push_cutoff_patterns();
      rate_expect_full("cutoff patterns");

      // Same-cell read after write behind two other cells of its bank
      rate_start();
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        for (int bank = 0; bank < 4; bank++)
          for (int delay = 1; delay <= 3; delay++)
            push_read_after_write(quadrant, bank, delay);
      rate_expect_full("read after write patterns");
      close_frame();
      wait_frame_done();

      // Saturation by batches of every size
      push_saturation_batches();
      close_frame();
      wait_frame_done();

      // Saturated cells whose offset sum decides their class
      saturated_fit_frame();

      // Batches that change while their reads are in flight, each kind in
      // every quadrant
      /* verilator unroll_disable */ for (int turn = 0; turn < 4; turn++)
        window_copy_frame(turn);

      // Second entries held behind their own cell, in every entry
      held_entry_frame();
    end join
  endtask

  // ==========================================================================
  // Fullwindow run
  // ==========================================================================

  // Distinct cells of one bank (sector plus ring constant), one after another
  function automatic void push_same_bank(int quadrant, int diagonal, int count, int gap = 0);
    int ring = diagonal - 31;
    if (ring < 0)
      ring = 0;
    /* verilator unroll_disable */ for (int i = 0; i < count && ring <= 63 && diagonal - ring >= 0; i++, ring++) begin
      push_return(return_word(quadrant, diagonal - ring, range_in_ring(ring), ground_height(256 * ring)), gap);
    end
  endfunction

  // Random returns over a dozen cells of one bank, a third of them repeating
  // the cell before, so the window stays full and batches close in every entry
  function automatic void push_bank_churn(int quadrant, int bank, int count);
    int rings   [12];
    int sectors [12];
    int pick = 0;
    foreach (rings[i]) begin
      rings[i]   = $urandom_range(63);
      sectors[i] = bank_sector(rings[i], bank, $urandom_range(7));
    end
    /* verilator unroll_disable */ for (int i = 0; i < count; i++) begin
      if ($urandom_range(2) != 0)
        pick = $urandom_range(11);
      push_return(return_word(quadrant, sectors[pick], range_in_ring(rings[pick]), random_height()));
    end
  endfunction

  // Two returns of one cell at extreme heights, STEP or STEP + 1 apart, so
  // that bit 4 of their sum is set when STEP is 15
  function automatic void push_extreme_pair(int quadrant, int sector, int ring, int gap = 0);
    int range = range_in_ring(ring);
    int top   = ($urandom_range(1) ? 1 : -1) * (448 + 32 * $urandom_range(1));
    int drop  = reference.step + $urandom_range(1);
    push_return(return_word(quadrant, sector, range, top), gap);
    push_return(return_word(quadrant, sector, range, top - drop));
  endfunction

  // Cell number "serial" of a bank, a fresh cell for each of 512 numbers
  function automatic int serial_ring(int serial);
    return (serial / 8) % 64;
  endfunction

  function automatic int serial_sector(int serial, int bank);
    return bank_sector(serial_ring(serial), bank, serial % 8);
  endfunction

  // Single return at an extreme height
  function automatic void push_extreme_single(int quadrant, int sector, int ring, int gap = 0);
    push_return(return_word(quadrant, sector, range_in_ring(ring), ($urandom_range(1) ? 1 : -1) *
                            $urandom_range(511, 400)), gap);
  endfunction

  // A cell of five returns behind 0 to 3 cells of its bank, after a backlog
  // of single cells in another bank fills the window, so its second entry is
  // allocated during its first read in many entries. Then a backlog of
  // single and paired cells ends the frame, and the drain folds the entries
  // still waiting for their reads.
  task automatic fold_frame(int quadrant, int bank, int singles);
    fork begin
      int serial [4] = '{default: 0};
      int other;
      int ring;
      int sector;

      reg_write(ADDR_OBSTACLE, 32'h3FF);
      reg_write(ADDR_STEP, 32'd15);
      reg_write(ADDR_GROUND, 32'd0);

      // Second entries
      /* verilator unroll_disable */ for (int backlog = 6; backlog < 12; backlog++)
        for (int queue = 0; queue < 4; queue++) begin
          other = (bank + 1 + 2 * (queue % 2)) % 4;
          /* verilator unroll_disable */ for (int i = 0; i < backlog; i++) begin
            if (i % 3 == 2)
              push_extreme_pair(quadrant, serial_sector(serial[other], other), serial_ring(serial[other]));
            else
              push_extreme_single(quadrant, serial_sector(serial[other], other), serial_ring(serial[other]),
                                  i == 0 ? 32 : 0);
            serial[other]++;
          end
          /* verilator unroll_disable */ for (int i = 0; i < queue; i++) begin
            push_extreme_single(quadrant, serial_sector(serial[bank], bank), serial_ring(serial[bank]));
            serial[bank]++;
          end
          ring   = serial_ring(serial[bank]);
          sector = serial_sector(serial[bank], bank);
          /* verilator unroll_disable */ for (int i = 0; i < 5; i++)
            push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()));
          serial[bank]++;
        end

      // Open entries at the frame end
      /* verilator unroll_disable */ for (int i = 0; i < singles + 4; i++) begin
        ring   = serial_ring(serial[bank]);
        sector = serial_sector(serial[bank], bank);
        if (i < singles)
          push_extreme_single(quadrant, sector, ring, i == 0 ? 32 : 0);
        else
          push_extreme_pair(quadrant, sector, ring);
        serial[bank]++;
      end
      close_frame();
      wait_frame_done();
    end join
  endtask

  // Range of a ring whose offset from the ring centre is "offset", default
  // ring table
  function automatic int range_at_offset(int ring, int offset);
    return 256 * ring + 128 + 16 * offset + $urandom_range(15);
  endfunction

  // Every sector holds a ground cell at ring 0, a pair at ring 1 to 4 and a
  // check cell at ring 16 to 23. The pair has one odd negative offset and odd
  // heights, so its offset sum is an exact multiple of its height sum, and a
  // sum two short moves its radius and the line through both cells. The
  // check cell's zmax lies between its thresholds under the two lines. The
  // pairs of each quadrant share one bank and arrive one quadrant at a time
  // with single cells beyond ring 40 between them, so they merge in every
  // entry of a full window.
  task automatic odd_moment_frame();
    fork begin
      fit_state_t  fit;
      fit_state_t  shifted;
      cell_state_t pair_state;
      int          pair_ring   [4][32];
      int          pair_range  [4][32][2];
      int          pair_height [4][32][2];
      int          filler      [4] = '{default: 0};
      int          offset;
      int          range;
      int          check_ring;
      int          low;
      int          shifted_low;
      int          top;
      int          separated = 0;

      reg_write(ADDR_OBSTACLE, 32'd40);
      reg_write(ADDR_STEP, 32'h3FF);
      reg_write(ADDR_GROUND, 32'h338);

      // Ground and check cells
      /* verilator unroll_disable */ for (int sector = 0; sector < sector_count; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++) begin
          fit                           = '{default: 0};
          pair_ring[quadrant][sector]   = 1 + ((quadrant - sector - 1) & 3);
          offset                        = -1 - 2 * $urandom_range(3);
          pair_state                    = '{cnt: 2, zmin: 511, zmax: -512, sz: 0, srz: 0};
          /* verilator unroll_disable */ for (int i = 0; i < 2; i++) begin
            pair_range[quadrant][sector][i]  = range_at_offset(pair_ring[quadrant][sector], offset);
            pair_height[quadrant][sector][i] = -199 + 2 * (4 * pair_ring[quadrant][sector] + $urandom_range(2));
            pair_state.sz  += pair_height[quadrant][sector][i];
            pair_state.srz += offset * pair_height[quadrant][sector][i];
            if (pair_height[quadrant][sector][i] < pair_state.zmin)
              pair_state.zmin = pair_height[quadrant][sector][i];
            if (pair_height[quadrant][sector][i] > pair_state.zmax)
              pair_state.zmax = pair_height[quadrant][sector][i];
          end

          range = range_at_offset(0, -8);
          void'(reference.classify(boundary_cell(range, 0, -200, 0), 0, fit));
          push_return(return_word(quadrant, sector, range, -200));

          shifted = fit;
          void'(reference.classify(pair_state, pair_ring[quadrant][sector], fit));
          pair_state.srz -= 2;
          void'(reference.classify(pair_state, pair_ring[quadrant][sector], shifted));

          check_ring  = 16 + sector % 8;
          range       = range_at_offset(check_ring, 0);
          low         = threshold_top(boundary_cell(range, check_ring, 0, 0), check_ring, fit, -512);
          shifted_low = threshold_top(boundary_cell(range, check_ring, 0, 0), check_ring, shifted, -512);
          top         = (low <= shifted_low) ? low : low - 1;
          if (low != shifted_low)
            separated++;
          push_return(return_word(quadrant, sector, range, top));
        end
      $display("odd moment frame: %0d of %0d check cells separate the two lines", separated,
               quadrant_count * sector_count);

      // Pairs behind a full window, one quadrant at a time
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++) begin
        /* verilator unroll_disable */ for (int i = 0; i < 12; i++) begin
          push_return(return_word(quadrant, serial_sector(filler[quadrant], quadrant), 40 * 256 +
                                  range_in_ring(serial_ring(filler[quadrant])), random_height()));
          filler[quadrant]++;
        end
        /* verilator unroll_disable */ for (int sector = 0; sector < sector_count; sector++) begin
          /* verilator unroll_disable */ for (int i = 0; i < 2; i++)
            push_return(return_word(quadrant, sector, pair_range[quadrant][sector][i], pair_height[quadrant][sector][i]));
          if (sector % 2 == 1) begin
            push_return(return_word(quadrant, serial_sector(filler[quadrant], quadrant), 40 * 256 +
                                    range_in_ring(serial_ring(filler[quadrant])), random_height()));
            filler[quadrant]++;
          end
        end
      end
      close_frame();
      wait_frame_done();
    end join
  endtask

  task automatic run_fullwindow();
    fork begin
      // Frame ending on same-bank misses in one quadrant
      /* verilator unroll_disable */ for (int sector = 0; sector < 6; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          push_firing(quadrant, sector);
      push_same_bank(2, 31, 32);
      push_same_bank(3, 50, 24);
      push_same_bank(2, 31, 32);
      push_same_bank(0, 40, 32);
      close_frame();
      wait_frame_done();

      // Frame ending on same-bank misses in every quadrant in turn
      /* verilator unroll_disable */ for (int sector = 10; sector < 14; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          push_firing(quadrant, sector);
      /* verilator unroll_disable */ for (int i = 0; i < 16; i++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          push_return(return_word(quadrant, 30 - i - 4 * quadrant, range_in_ring(10 + i),
                                  ground_height(256 * (10 + i))));
      push_same_bank(1, 60, 16);
      close_frame();
      wait_frame_done();

      // Every bank of every partition held at a full window
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        for (int bank = 0; bank < 4; bank++)
          push_bank_churn(quadrant, bank, 120);
      close_frame();
      wait_frame_done();

      // Second entries and open entries, one quadrant and bank at a time
      /* verilator unroll_disable */ for (int frame = 0; frame < 8; frame++)
        fold_frame(frame % 4, (frame + frame / 4) % 4, 4 + frame);

      // Odd offset sums merged in every entry of every partition
      odd_moment_frame();

      // Drain limit with the token held behind one bank
      drain_budget_family(0);
    end join
  endtask

  // Returns to one bank of one quadrant, one a cycle: "distinct" fresh cells,
  // then "repeats" returns to one more cell, then the tlast return to another
  // fresh cell or as a further return to that cell. The window, the FIFO
  // ahead of it and the front end fill, so the token waits longest behind
  // the bank.
  task automatic drain_budget_frame(int quadrant, int bank, int distinct, int repeats, bit last_same);
    fork begin
      int serial = 0;
      int ring;
      int sector;
      /* verilator unroll_disable */ for (int i = 0; i < distinct; i++) begin
        push_return(return_word(quadrant, serial_sector(serial, bank), range_in_ring(serial_ring(serial)),
                                random_height()), i == 0 ? 32 : 0);
        serial++;
      end
      ring   = serial_ring(serial);
      sector = serial_sector(serial, bank);
      serial++;
      /* verilator unroll_disable */ for (int i = 0; i < repeats; i++)
        push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()));
      if (!last_same) begin
        ring   = serial_ring(serial);
        sector = serial_sector(serial, bank);
      end
      push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()), 0, 1);
      wait_frame_done();
    end join
  endtask

  // The drain is longest with four or more returns to the repeated cell and
  // a few more distinct cells than twice the window depth, so the family is
  // placed there for the depth that the bench is built with. The wide
  // family, for depth studies, covers that neighbourhood return by return.
  function automatic string last_name(int last_same);
    if (last_same)
      return "repeating";
    return "on a fresh cell";
  endfunction

  task automatic drain_budget_family(bit wide);
    fork begin
      int window  = hmb_pkg::WINDOW_DEPTH;
      int longest = 0;
      int worst [3];
      int cases [$][3];
      int frame = 0;

      if (wide) begin
        /* verilator unroll_disable */ for (int distinct = 2 * window - 6; distinct <= 2 * window + 8; distinct++)
          for (int repeats = 0; repeats <= 8; repeats++)
            for (int last_same = 0; last_same < 2; last_same++)
              cases.push_back('{distinct, repeats, last_same});
      end else begin
        cases.push_back('{2 * window, 5, 0});
        cases.push_back('{2 * window + 1, 7, 0});
        cases.push_back('{2 * window + 3, 4, 1});
        cases.push_back('{2 * window + 4, 4, 1});
        cases.push_back('{2 * window + 4, 5, 0});
        cases.push_back('{2 * window + 5, 5, 0});
        cases.push_back('{2 * window + 6, 4, 1});
        cases.push_back('{2 * window + 7, 4, 1});
      end

      grid_ready_pct = 100;
      foreach (cases[i]) begin
        drain_budget_frame(frame % 4, (frame + frame / 4) % 4, cases[i][0], cases[i][1], cases[i][2]);
        $display("drain family: depth %0d, %0d distinct, %0d repeats, tlast %0s: %0d cycles", window, cases[i][0],
                 cases[i][1], last_name(cases[i][2]), drain_cycles);
        if (!grid_stalled_frame && drain_cycles > HELD_DRAIN_LIMIT)
          fail($sformatf("held-token drain took %0d cycles, design limit %0d", drain_cycles, HELD_DRAIN_LIMIT));
        if (drain_cycles > longest) begin
          longest = int'(drain_cycles);
          worst   = cases[i];
        end
        frame++;
      end
      $display("drain family: longest %0d cycles at %0d distinct, %0d repeats, tlast %0s", longest, worst[0], worst[1],
               last_name(worst[2]));
      $display("FIGURE drain_family_cycles %0d", longest);
    end join
  endtask

  // ==========================================================================
  // Backpressure run
  // ==========================================================================

  task automatic run_backpressure();
    fork begin
      grid_ready_pct = 50;
      /* verilator unroll_disable */ for (int sector = 0; sector < 4; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          push_firing(quadrant, 8 * sector + quadrant, $urandom_range(2));
      push_random(200, 3);
      close_frame();
      wait_frame_done(60000);

      grid_ready_pct = 85;
      push_random(600, 1);
      close_frame();
      wait (frame_closed);
      while (frame_closed) begin
        core_cycles($urandom_range(200, 50));
        grid_stall_left = $urandom_range(60, 1);
      end
      wait_frame_done(60000);
      grid_ready_pct = 100;
    end join
  endtask

  // ==========================================================================
  // Resets run
  // ==========================================================================

  // First return presented in the first cycle after release
  task automatic first_return_after_core_reset();
    fork begin
      longint release_cycle;
      longint wait_cycles;
      wait (!rst_core_n);
      wait (rst_core_n);
      release_cycle    = core_cycle;
      returns_accepted = 0;
      push_return(return_word(1, 9, range_in_ring(9), -180));
      wait (returns_accepted > 0 && frame_open);
      wait_cycles = last_accept_cycle - release_cycle;
      $display("first return accepted %0d cycles after core reset release", wait_cycles);
      if (wait_cycles < SWEEP_CYCLES || wait_cycles > FIRST_ACCEPT_LIMIT)
        fail($sformatf("first return accepted %0d cycles after core reset, expected %0d to %0d",
                       wait_cycles, SWEEP_CYCLES, FIRST_ACCEPT_LIMIT));
    end join
  endtask

  // --------------------------------------------------------------------------
  // Resets against the control port
  // --------------------------------------------------------------------------

  typedef enum int {
    REQUEST_NONE,
    REQUEST_ADDRESS,
    REQUEST_DATA,
    REQUEST_WRITE,
    REQUEST_READ,
    REQUEST_STATUS
  } request_t;

  typedef enum int {
    RESET_CORE,
    RESET_CTRL,
    RESET_BOTH
  } reset_kind_t;

  // Pins at their minimum lengths, falling just after the control edge at
  // which this is called (half 0) or just after the core edge that follows
  // it (half 1)
  task automatic pulse_resets(reset_kind_t which, int half);
    fork begin
      if (half) begin
        @(posedge clk_core);
        #(drive_delay_ns);
      end
      if (which != RESET_CTRL) begin
        rst_core_n = 1'b0;
        core_reset_state();
      end
      if (which != RESET_CORE) begin
        rst_ctrl_n = 1'b0;
        axil_idle();
      end
      core_cycles(2);
      rst_core_n = 1'b1;
      core_cycles(2);
      rst_ctrl_n = 1'b1;
    end join
  endtask

  // tready falls at the edge at which the core reset takes effect, the
  // second that samples the pin low. Called just after the pin falls.
  task automatic tready_fall_check(string what);
    fork begin
      /* verilator unroll_disable */ for (int edge_count = 1; edge_count <= 2; edge_count++) begin
        @(posedge clk_core);
        @(negedge clk_core);
        if (edge_count == 1 && s_axis_ret_tready !== 1'b1)
          fail($sformatf("%s: s_axis_ret_tready fell before the core reset took effect", what));
        if (edge_count == 2 && s_axis_ret_tready !== 1'b0)
          fail($sformatf("%s: s_axis_ret_tready still high after the core reset took effect", what));
      end
    end join
  endtask

  // One reset meets one request on an idle port. Control edges are counted
  // from the edge that the pins fall after (edge 0). The request is presented
  // after edge "lead", and a write address or data presented alone is
  // completed once the port has opened again. With the core pin falling
  // after edge 0 or one core cycle later, the core reset takes effect at core
  // edge 2 or 3, and the readies fall at control edge 2, which still takes
  // transfers. The control reset takes effect at control edge 2 and ends at
  // edge 4.
  task automatic reset_port_case(reset_kind_t which, int half, request_t kind, int lead);
    fork begin
      logic [11:0] address     = (kind == REQUEST_STATUS) ? ADDR_STATUS : ADDR_OBSTACLE;
      logic [31:0] old_value   = 32'h100 + $urandom_range(255);
      logic [31:0] new_value   = 32'h200 + $urandom_range(255);
      bit          writes      = kind inside {REQUEST_ADDRESS, REQUEST_DATA, REQUEST_WRITE};
      bit          reads       = kind inside {REQUEST_READ, REQUEST_STATUS};
      bit          core_reset  = which != RESET_CTRL;
      bit          second_sent = 0;
      bit          finished    = 0;
      bit          address_fire;
      bit          data_fire;
      bit          read_fire;
      bit          idle_ready;
      bit          done;
      int          accept_edge;
      int          write_count;
      int          read_count;
      int          reopen_count = -1;
      longint      reopen_edge  = -1;
      longint      close_edge   = -1;
      longint      taken_edge;
      longint      answer_edge;
      logic [31:0] expected;
      logic [31:0] data;
      string       what;

      what = $sformatf("%s reset in half %0d, %s after edge %0d", which.name(), half, kind.name(), lead);
      reg_write(ADDR_OBSTACLE, old_value);
      core_cycles(8);
      if (s_axis_ret_tready !== 1'b1 || port_state != PORT_OPEN)
        fail($sformatf("%s: port or return stream not idle at the start", what));
      write_count    = write_responses;
      read_count     = read_responses;
      s_axil_awaddr  = ADDR_OBSTACLE;
      s_axil_wdata   = new_value;
      s_axil_wstrb   = 4'hF;
      s_axil_araddr  = address;
      s_axil_bready  = 1'b1;
      s_axil_rready  = 1'b1;

      ctrl_edge();
      /* verilator unroll_disable */ for (int n = -5; n < 800 && !finished; n++) begin
        if (n == 0) begin
          fork
            pulse_resets(which, half);
            begin
              if (half) begin
                @(posedge clk_core);
                #(drive_delay_ns);
              end
              if (core_reset)
                tready_fall_check(what);
            end
          join_none
        end
        if (n == lead) begin
          s_axil_awvalid = kind inside {REQUEST_ADDRESS, REQUEST_WRITE};
          s_axil_wvalid  = kind inside {REQUEST_DATA, REQUEST_WRITE};
          s_axil_arvalid = reads;
        end
        if (reopen_count >= 0 && n > reopen_count && n > lead && !second_sent) begin
          s_axil_wvalid  = s_axil_wvalid || kind == REQUEST_ADDRESS;
          s_axil_awvalid = s_axil_awvalid || kind == REQUEST_DATA;
          second_sent    = 1;
        end

        // Done once the pins have risen and, after a core reset, the port has
        // opened again and every request has its answer
        if (which == RESET_CTRL)
          finished = n >= 4;
        else
          finished = reopen_count >= 0 && n >= reopen_count + 2 &&
                     (which == RESET_BOTH || !writes || write_responses > write_count) &&
                     (which == RESET_BOTH || !reads || read_responses > read_count);
        if (finished)
          break;

        ctrl_sample();
        address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
        data_fire    = s_axil_wvalid && s_axil_wready === 1'b1;
        read_fire    = s_axil_arvalid && s_axil_arready === 1'b1;

        // Ready of a channel that the request does not use, as left by edge n
        idle_ready = writes ? s_axil_arready === 1'b1 : s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
        if (n <= 1 && !idle_ready)
          fail($sformatf("%s: readies low after control edge %0d, before the reset could close them", what, n));
        if (n == 2) begin
          close_edge = core_cycle - 1;
          if (idle_ready)
            fail($sformatf("%s: readies still high after control edge 2", what));
        end
        if (which == RESET_CTRL && n == 3 && idle_ready)
          fail($sformatf("%s: readies high after control edge 3, while the control reset is in effect", what));
        if (core_reset && n > 2 && idle_ready && reopen_count < 0) begin
          reopen_count = n;
          reopen_edge  = core_cycle - 1;
        end

        ctrl_edge();
        if (address_fire)
          s_axil_awvalid = 1'b0;
        if (data_fire)
          s_axil_wvalid = 1'b0;
        if (read_fire)
          s_axil_arvalid = 1'b0;
      end
      axil_idle();
      if (!finished)
        fail($sformatf("%s: no answer or the port never opened again", what));
      write_count = write_responses - write_count;
      read_count  = read_responses - read_count;
      taken_edge  = writes ? write_taken_edge : read_taken_edge;
      answer_edge = writes ? bvalid_rise_edge : rvalid_rise_edge;

      // An access in the first cycle after the control reset ends is taken at
      // the next control edge
      if (which == RESET_CTRL) begin
        axil_read(ADDR_OBSTACLE, data, done, 0, accept_edge);
        if (!done || accept_edge != 1)
          fail($sformatf("%s: read after the reset taken on control edge %0d, expected 1", what, accept_edge));
      end

      // No further answer
      repeat (6)
        ctrl_edge();

      // A request that the register file met before the core reset took effect
      // is answered before the port opens again, and the reset then restores
      // the default. One held over the sweep is answered after it. A control
      // reset drops a request without an answer.
      if (which == RESET_CORE) begin
        if (writes && write_count != 1)
          fail($sformatf("%s: %0d write responses, expected exactly one", what, write_count));
        if (reads && read_count != 1)
          fail($sformatf("%s: %0d read responses, expected exactly one", what, read_count));
        if ((writes || reads) && taken_edge == close_edge && answer_edge < reopen_edge)
          fail($sformatf("%s: request taken at the closing edge answered before the sweep ended", what));
      end else if (write_count > 1 || read_count > 1)
        fail($sformatf("%s: %0d write and %0d read responses", what, write_count, read_count));

      if (reads && read_count > 0) begin
        if (which == RESET_CORE && answer_edge >= reopen_edge)
          expected = (kind == REQUEST_STATUS) ? 32'h1 : 32'(OBSTACLE_RESET);
        else
          expected = (kind == REQUEST_STATUS) ? 32'h1 : old_value;
        if (kind == REQUEST_STATUS && (read_response & 32'h7) !== expected)
          fail($sformatf("%s: read returned %08h, expected %08h under mask 00000007", what, read_response, expected));
        if (kind == REQUEST_READ && read_response !== expected)
          fail($sformatf("%s: read returned %08h, expected %08h", what, read_response, expected));
      end

      reg_read(ADDR_OBSTACLE, data);
      if (which == RESET_CORE && writes && answer_edge >= reopen_edge)
        expected = new_value;
      else if (core_reset)
        expected = 32'(OBSTACLE_RESET);
      else if (writes && (write_count > 0 || data === new_value))
        expected = new_value;
      else
        expected = old_value;
      if (data !== expected)
        fail($sformatf("%s: OBSTACLE reads %08h, expected %08h", what, data, expected));
      shadow_store(ADDR_OBSTACLE, data);

      if (which != RESET_CORE)
        $display("%s: %0d write and %0d read responses, OBSTACLE %03h", what, write_count, read_count, data);
      else if (writes || reads)
        $display("%s: taken %0d cycles after the closing edge, answered %0d cycles after the port opened %0d cycles after the pin rose",
                 what, taken_edge - close_edge, answer_edge - reopen_edge, reopen_edge - core_release_cycle);
      else
        $display("%s: port opened %0d cycles after the pin rose", what, reopen_edge - core_release_cycle);
    end join
  endtask

  task automatic reset_port_sweep(reset_kind_t which);
    fork begin
      request_t kinds [6] = '{REQUEST_NONE, REQUEST_ADDRESS, REQUEST_DATA, REQUEST_WRITE, REQUEST_READ, REQUEST_STATUS};
      int       last_lead = (which == RESET_CORE) ? 2 : -1;
      /* verilator unroll_disable */ for (int half = 0; half < 2; half++) begin
        reset_port_case(which, half, REQUEST_NONE, 0);
        foreach (kinds[k]) begin
          if (kinds[k] == REQUEST_NONE)
            continue;
          if (which != RESET_CORE && !(kinds[k] inside {REQUEST_WRITE, REQUEST_READ}))
            continue;
          /* verilator unroll_disable */ for (int lead = -4; lead <= last_lead; lead++)
            reset_port_case(which, half, kinds[k], lead);
        end
      end
    end join
  endtask

  task automatic run_resets();
    fork begin
      logic [31:0] data;
      bit          done;
      int          accept_edge;
      logic [31:0] old_obstacle;
      logic [31:0] new_obstacle;

      // Each reset alone against every request, in each cycle of a transfer
      reset_port_sweep(RESET_CORE);
      reset_port_sweep(RESET_CTRL);

      // Core reset alone in mid-frame
      reg_write(ADDR_OBSTACLE, 32'h050);
      reg_write(ADDR_POWER, 32'h5);
      /* verilator unroll_disable */ for (int sector = 0; sector < 8; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          push_firing(quadrant, sector);
      wait (returns_accepted >= 300);
      fork
        first_return_after_core_reset();
        begin
          core_reset_pulse();
          axil_read(ADDR_OBSTACLE, data, done, 0, accept_edge);
          if (!done || data !== 32'h028)
            fail($sformatf("OBSTACLE reads %08h after core reset, expected 00000028", data));
        end
      join
      reg_check(ADDR_POWER);
      push_random(300);
      close_frame();
      wait_frame_done();

      // Core reset alone from idle
      core_cycles(100);
      fork
        first_return_after_core_reset();
        core_reset_pulse();
      join
      push_random(100);
      close_frame();
      wait_frame_done();

      // Core reset alone while the grid streams out
      push_random(400);
      close_frame();
      wait (frame_closed && beat_index >= 300);
      core_reset_pulse();
      core_cycles(4);
      wait_ready();
      push_random(200);
      close_frame();
      wait_frame_done();

      // Core reset at its minimum length while the grid streams, the pin
      // falling and rising early, midway and late in the core cycle, so that
      // neither edge of the pin may move m_axis_grid_tvalid between clock edges
      /* verilator unroll_disable */ for (int step = 0; step < 3; step++) begin
        push_random(100);
        close_frame();
        wait (frame_closed && beat_index >= 200 + 300 * step);
        @(posedge clk_core);
        #((0.1 + 0.35 * step) * period_ns);
        if (m_axis_grid_tvalid !== 1'b1)
          fail("grid not streaming when the core reset pin fell");
        rst_core_n = 1'b0;
        core_reset_state();
        #(2.0 * period_ns);
        rst_core_n = 1'b1;
        wait_ready();
      end
      push_random(200);
      close_frame();
      wait_frame_done();

      // Control reset alone during a write, returns flowing
      reg_write(ADDR_RING_BOUND + 4 * 10, 32'd2600);
      /* verilator unroll_disable */ for (int sector = 16; sector < 22; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          push_firing(quadrant, sector);
      wait (returns_accepted >= 200);
      old_obstacle = shadow_read(ADDR_OBSTACLE);
      new_obstacle = 32'h0A0 + $urandom_range(63);
      fork
        axil_write(ADDR_OBSTACLE, new_obstacle, 4'hF, 0, done);
        begin
          repeat ($urandom_range(3))
            @(posedge clk_ctrl);
          ctrl_reset_pulse();
          axil_read(ADDR_OBSTACLE, data, done, 0, accept_edge);
          if (!done || accept_edge < 0 || accept_edge > CTRL_ACCEPT_EDGE)
            fail($sformatf("read after control reset accepted on edge %0d, expected by %0d",
                           accept_edge, CTRL_ACCEPT_EDGE));
          if (data !== old_obstacle && data !== new_obstacle)
            fail($sformatf("OBSTACLE reads %08h after a dropped write, expected %08h or %08h",
                           data, old_obstacle, new_obstacle));
          shadow_store(ADDR_OBSTACLE, data);
        end
      join
      reg_check(ADDR_POWER);
      reg_check(ADDR_RING_BOUND + 4 * 10);

      // Control reset alone during a read
      fork
        axil_read(ADDR_ID, data, done, 1, accept_edge);
        begin
          @(posedge clk_ctrl);
          ctrl_reset_pulse();
        end
      join
      reg_check(ADDR_ID);
      close_frame();
      wait_frame_done();
    end join
  endtask

  // ==========================================================================
  // Resetboth run
  // ==========================================================================

  task automatic run_resetboth();
    fork begin
      bit done;

      // Both resets together against writes and reads
      reset_port_sweep(RESET_BOTH);

      /* verilator unroll_disable */ for (int phase = 0; phase < 4; phase++) begin
        int state = (phase + seed) % 4;

        // Random start state
        reg_write(ADDR_STEP, 32'h100 + $urandom_range(255));
        push_random($urandom_range(600, 100));
        if (state == 1 || state == 3)
          close_frame();
        if (state == 1) begin
          int beats = $urandom_range(1500);
          wait (frame_closed && beat_index >= beats);
        end
        else if (state == 2)
          wait_returns_sent();
        else
          core_cycles($urandom_range(200, 20));

        // Both resets, asserted at a quarter step of the control cycle
        fork
          if (state != 2)
            begin
              bit write_done;
              axil_write(ADDR_OBSTACLE, 32'h1FF, 4'hF, $urandom_range(2), write_done);
            end
          begin
            @(posedge clk_ctrl);
            #(0.5 * period_ns * phase + 0.25 * period_ns);
            rst_core_n = 1'b0;
            rst_ctrl_n = 1'b0;
            axil_idle();
            core_reset_state();
            #(2.0 * period_ns);
            rst_core_n = 1'b1;
            #(2.0 * period_ns);
            rst_ctrl_n = 1'b1;
          end
        join
        $display("%0.1f ns both resets in phase %0d from state %0d", $realtime, phase, state);

        // Recovery
        wait_ready();
        reg_check(ADDR_ID);
        reg_check(ADDR_POWER);
        reg_check(ADDR_OBSTACLE);
        reg_check(ADDR_STEP);
        reg_check(ADDR_RING_BOUND + 4 * (5 + phase));
        status_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);
        push_random(150);
        close_frame();
        wait_frame_done();
      end

      // Shift mode scrambles every flop, so outputs are not judged until
      // both resets have acted again in functional mode
      checks_on = 0;
      test_mode = 1'b1;
      scan_en   = 1'b1;
      /* verilator unroll_disable */ for (int shift = 0; shift < 64; shift++) begin
        @(posedge clk_core);
        #(drive_delay_ns);
        scan_in = 20'($urandom);
        if (shift == 20)
          rst_core_n = 1'b0;
        if (shift == 24)
          rst_core_n = 1'b1;
      end
      if ($isunknown(scan_out))
        fail("scan_out unknown in shift mode");
      scan_en   = 1'b0;
      test_mode = 1'b0;
      scan_in   = '0;
      core_reset_state();
      start_up();
      reg_check(ADDR_OBSTACLE);
      push_random(150);
      close_frame();
      wait_frame_done();
    end join
  endtask

  // ==========================================================================
  // Bist run
  // ==========================================================================

  task automatic run_bist();
    fork begin
      logic [31:0] status;
      int          polls = 0;
      bit          running_seen = 0;
      bit          second_start = 0;
      longint      start_cycle;

      status_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);

      // Start refused while a frame is open and while it drains
      push_random(300);
      wait_returns_sent();
      reg_write(ADDR_BIST_CTRL, 32'h1);
      status_expect(ADDR_BIST_STATUS, 32'h0000_0007, 32'h0000_0004);
      close_frame();
      wait (frame_closed && beat_index >= 100);
      reg_write(ADDR_BIST_CTRL, 32'h1);
      status_expect(ADDR_BIST_STATUS, 32'h0000_0007, 32'h0000_0004);
      wait_frame_done();
      core_cycles(200);

      // Start from idle, with returns waiting
      reg_write(ADDR_BIST_CTRL, 32'h1);
      start_cycle = core_cycle;
      core_cycles(8);
      returns_accepted = 0;
      push_random(50);
      do begin
        reg_read(ADDR_BIST_STATUS, status);
        polls++;
        if (status[0]) begin
          running_seen = 1;
          if (returns_accepted != 0)
            fail("return accepted while BIST runs");
          if (status[2] && !second_start)
            fail("BIST_STATUS flags an ignored start after an accepted start");
        end
        if (polls == 4 && status[0]) begin
          second_start = 1;
          reg_write(ADDR_BIST_CTRL, 32'h1);
          status_expect(ADDR_BIST_STATUS, 32'h0000_0004, 32'h0000_0004);
        end
        core_cycles(100);
      end while (!status[1] && core_cycle - start_cycle < 8000);

      $display("BIST done after about %0d cycles, status %08h", core_cycle - start_cycle, status);
      if (!running_seen)
        fail("BIST_STATUS never showed BIST running");
      if (status[1:0] !== 2'b10)
        fail($sformatf("BIST_STATUS %08h, expected done and not running", status));
      if (status[19:4] !== 16'h0)
        fail($sformatf("BIST fail bits %04h", status[19:4]));

      // Banks clear afterwards
      close_frame();
      wait_frame_done();

      // Second start after a frame, every partition busy for the whole run
      reg_write(ADDR_BIST_CTRL, 32'h1);
      start_cycle = core_cycle;
      do begin
        reg_read(ADDR_BIST_STATUS, status);
        if (status[0])
          status_expect(ADDR_STATUS, 32'h0000_00F0, 32'h0000_00F0);
        core_cycles(100);
      end while (!status[1] && core_cycle - start_cycle < 4800);
      if (status[1])
        fail($sformatf("second BIST done after %0d cycles, a full run takes about 5130", core_cycle - start_cycle));
      bist_end_trace(start_cycle + BIST_TRACE_START, "second BIST");
      do begin
        reg_read(ADDR_BIST_STATUS, status);
        core_cycles(100);
      end while (!status[1] && core_cycle - start_cycle < 8000);
      $display("second BIST done after about %0d cycles, status %08h", core_cycle - start_cycle, status);
      if (status[19:0] !== 20'h2)
        fail($sformatf("BIST_STATUS %08h after the second run, expected 00000002", status));
      close_frame();
      wait_frame_done();

      // Test mode with scan_en low, in a frame and in a run
      test_mode_frame();
      test_mode_bist();
    end join
  endtask

  // ==========================================================================
  // Bistfault run
  // ==========================================================================

  // Faults are planted in the kit's SRAM model by hierarchical name. The
  // netlists spell those names differently and sign-off's flattened netlists
  // drop them, so this run is compiled only with HMB_BIST_FAULTS defined,
  // and HMB_NETLIST selects the netlist spelling.
`ifdef HMB_BIST_FAULTS
  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_COUPLING
  } fault_kind_t;

  localparam int BIST_RUN_CYCLES = 5000;
  localparam int BIST_RUN_LIMIT  = 8000;

  event        fault_change;
  fault_kind_t fault_kind = FAULT_NONE;
  int          fault_site = -1;
  logic        aggressor_previous [16];

  // Bank b of partition q is site 4 q + b, reported at BIST_STATUS bit
  // 4 + site. Even sites get a read data bit stuck at 1 and an idempotent
  // coupling fault whose rising aggressor sets a victim 9 words above it.
  // Odd sites get a bit stuck at 0 and a falling aggressor that clears a
  // victim 9 words below it, which only the descending March elements see.
  function automatic int coupling_low(int site);
    return (31 * site + 7) % 500;
  endfunction

  function automatic int aggressor_address(int site);
    return coupling_low(site) + (site % 2) * 9;
  endfunction

  function automatic int victim_address(int site);
    return coupling_low(site) + (1 - site % 2) * 9;
  endfunction

  function automatic logic aggressor_edge(int site);
    return 1'(1 - site % 2);
  endfunction

  function automatic string fault_name(fault_kind_t kind);
    return (kind == FAULT_STUCK) ? "stuck" : "coupling";
  endfunction

  // Stuck bit forced on the read data, coupling applied to the array half a
  // cycle after the aggressor's write, before the next access
  `define HMB_FAULT_SITE(site, bit, sram) \
    always @(fault_change) begin \
      if (fault_site == site && fault_kind == FAULT_STUCK && site % 2 == 0) \
        force sram.A_DOUT[bit] = 1'b1; \
      else if (fault_site == site && fault_kind == FAULT_STUCK) \
        force sram.A_DOUT[bit] = 1'b0; \
      else \
        release sram.A_DOUT[bit]; \
    end \
    always @(negedge clk_core) begin \
      if (fault_site == site && fault_kind == FAULT_COUPLING \
          && sram.memory[aggressor_address(site)][bit] === aggressor_edge(site) \
          && aggressor_previous[site] !== aggressor_edge(site)) \
        sram.memory[victim_address(site)][bit] = aggressor_edge(site); \
      aggressor_previous[site] = sram.memory[aggressor_address(site)][bit]; \
    end

  // Fault sites
`ifdef HMB_NETLIST
  `HMB_FAULT_SITE(0,   5, dut.u_part0.\g_bank[0].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(1,  18, dut.u_part0.\g_bank[1].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(2,  31, dut.u_part0.\g_bank[2].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(3,  44, dut.u_part0.\g_bank[3].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(4,  57, dut.u_part1.\g_bank[0].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(5,   6, dut.u_part1.\g_bank[1].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(6,  19, dut.u_part1.\g_bank[2].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(7,  32, dut.u_part1.\g_bank[3].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(8,  45, dut.u_part2.\g_bank[0].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(9,  58, dut.u_part2.\g_bank[1].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(10,  7, dut.u_part2.\g_bank[2].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(11, 20, dut.u_part2.\g_bank[3].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(12, 33, dut.u_part3.\g_bank[0].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(13, 46, dut.u_part3.\g_bank[1].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(14, 59, dut.u_part3.\g_bank[2].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(15,  8, dut.u_part3.\g_bank[3].u_bank.u_sram.u_sram .i_SRAM_1P_behavioral_bm_bist)
`else
  `HMB_FAULT_SITE(0,   5, dut.u_part0.g_bank[0].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(1,  18, dut.u_part0.g_bank[1].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(2,  31, dut.u_part0.g_bank[2].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(3,  44, dut.u_part0.g_bank[3].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(4,  57, dut.u_part1.g_bank[0].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(5,   6, dut.u_part1.g_bank[1].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(6,  19, dut.u_part1.g_bank[2].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(7,  32, dut.u_part1.g_bank[3].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(8,  45, dut.u_part2.g_bank[0].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(9,  58, dut.u_part2.g_bank[1].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(10,  7, dut.u_part2.g_bank[2].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(11, 20, dut.u_part2.g_bank[3].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(12, 33, dut.u_part3.g_bank[0].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(13, 46, dut.u_part3.g_bank[1].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(14, 59, dut.u_part3.g_bank[2].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
  `HMB_FAULT_SITE(15,  8, dut.u_part3.g_bank[3].u_bank.u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist)
`endif

  `undef HMB_FAULT_SITE

  task automatic plant_fault(int site, fault_kind_t kind);
    fork begin
      fault_site = site;
      fault_kind = kind;
      -> fault_change;
      core_cycles(1);
    end join
  endtask

  // A start that is not taken would leave the last run's status in place,
  // so the run must be seen running for its full length
  task automatic bist_expect(logic [15:0] fail_expected, string what);
    fork begin
      logic [31:0] status;
      logic [31:0] status_expected;
      bit          running_seen = 0;
      longint      start_cycle;
      longint      cycles;

      reg_write(ADDR_BIST_CTRL, 32'h1);
      start_cycle = core_cycle;
      do begin
        core_cycles(100);
        reg_read(ADDR_BIST_STATUS, status);
        if (status[0])
          running_seen = 1;
      end while (!status[1] && core_cycle - start_cycle < BIST_RUN_LIMIT);
      cycles = core_cycle - start_cycle;

      status_expected = {12'h0, fail_expected, 4'h2};
      $display("%0.1f ns %s: BIST_STATUS %08h after about %0d cycles", $realtime, what, status, cycles);
      if (!running_seen || cycles < BIST_RUN_CYCLES)
        fail($sformatf("%s: BIST not seen running for a full run, done after %0d cycles", what, cycles));
      if (status !== status_expected)
        fail($sformatf("%s: BIST_STATUS %08h, expected %08h", what, status, status_expected));
    end join
  endtask
`endif

  // ==========================================================================
  // Register holds
  // ==========================================================================

  // Each window sum slot and batch address of every partition must hold
  // between the cycles that load it (an allocation for slot 0, a merge at
  // the slot's count for the others), the packer, ring table and partition
  // clocks must stay stopped at idle, and no drain branch clock may tick
  // while returns are binned. The monitor reads RTL names, so it is
  // compiled only with HMB_GATING_CHECK defined and never on a netlist.
`ifdef HMB_GATING_CHECK
  localparam int WINDOW_ENTRIES = hmb_pkg::WINDOW_DEPTH;

  int packer_edges = 0;
  int table_edges  = 0;

  always @(posedge dut.u_packer.packer_clk) packer_edges++;
  always @(posedge dut.u_ring_table.table_clk) table_edges++;

  // Root gates of the partitions
  int part_edges [4] = '{default: 0};

  always @(posedge dut.part_clk[0]) part_edges[0]++;
  always @(posedge dut.part_clk[1]) part_edges[1]++;
  always @(posedge dut.part_clk[2]) part_edges[2]++;
  always @(posedge dut.part_clk[3]) part_edges[3]++;

  // Drain and fit branch gates stay closed while returns are binned. Their
  // hold after a drain is 22 cycles, so edges count only from cycle 64 of
  // an open frame. A core reset opens every gate at once, so no edge counts
  // while it is asserted.
  longint frame_open_cycles = 0;

  always @(negedge clk_core)
    frame_open_cycles = (frame_open && rst_core_n && !test_mode) ? frame_open_cycles + 1 : 0;

  `define HMB_BRANCH_CHECK(PART) \
  always @(posedge dut.PART.u_drain.branch_clk) \
    if (rst_core_n && frame_open && frame_open_cycles > 64) \
      fail($sformatf("%s: drain branch clock ticked %0d cycles into an open frame", `"PART`", frame_open_cycles));

  `HMB_BRANCH_CHECK(u_part0)
  `HMB_BRANCH_CHECK(u_part1)
  `HMB_BRANCH_CHECK(u_part2)
  `HMB_BRANCH_CHECK(u_part3)
  `undef HMB_BRANCH_CHECK

  // Values are compared at each falling edge with those of the one before,
  // against the load conditions seen there.
  `define HMB_HOLD_CHECK(PART) \
  if (1) begin : g_hold_``PART \
    logic [3:0][11:0]          sum_z [WINDOW_ENTRIES]; \
    logic [3:0][15:0]          sum_rz [WINDOW_ENTRIES]; \
    logic [3:0]                slot_loaded [WINDOW_ENTRIES]; \
    logic [3:0][10:0]          access_cell; \
    logic [3:0]                access_loaded; \
    bit                        armed = 0; \
    always @(negedge clk_core) begin \
      if (armed) begin \
        for (int e = 0; e < WINDOW_ENTRIES; e++) \
          for (int slot = 0; slot < 4; slot++) \
            if (!slot_loaded[e][slot] && (dut.PART.u_window.entry_sum_z[e][slot] !== sum_z[e][slot] \
                                          || dut.PART.u_window.entry_sum_rz[e][slot] !== sum_rz[e][slot])) \
              fail($sformatf("%s: window entry %0d slot %0d changed without its allocation or merge", `"PART`", e, slot)); \
        for (int b = 0; b < 4; b++) \
          if (!access_loaded[b] && dut.PART.u_window.access_cell[b] !== access_cell[b]) \
            fail($sformatf("%s: bank %0d batch address changed without an issued read", `"PART`", b)); \
      end \
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin \
        sum_z[e]          = dut.PART.u_window.entry_sum_z[e]; \
        sum_rz[e]         = dut.PART.u_window.entry_sum_rz[e]; \
        slot_loaded[e][0] = dut.PART.u_window.alloc_load[e]; \
        for (int slot = 1; slot < 4; slot++) \
          slot_loaded[e][slot] = dut.PART.u_window.merge_load[e] \
                               && dut.PART.u_window.entry_count[e][1:0] == 2'(slot); \
      end \
      for (int b = 0; b < 4; b++) begin \
        access_cell[b]   = dut.PART.u_window.access_cell[b]; \
        access_loaded[b] = |dut.PART.u_window.issued[b]; \
      end \
      armed = 1; \
    end \
  end

  `HMB_HOLD_CHECK(u_part0)
  `HMB_HOLD_CHECK(u_part1)
  `HMB_HOLD_CHECK(u_part2)
  `HMB_HOLD_CHECK(u_part3)
`endif

  task automatic run_bistfault();
    fork begin
  `ifdef HMB_BIST_FAULTS
      int          first_site = 0;
      int          last_site  = 15;
      fault_kind_t kinds [2]  = '{FAULT_STUCK, FAULT_COUPLING};
      string       where;

      void'($value$plusargs("first_site=%d", first_site));
      void'($value$plusargs("last_site=%d", last_site));
      status_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);

      /* verilator unroll_disable */ for (int site = first_site; site <= last_site; site++) begin
        foreach (kinds[k]) begin
          where = $sformatf("partition %0d bank %0d %s fault", site / 4, site % 4, fault_name(kinds[k]));
          plant_fault(site, kinds[k]);
          bist_expect(16'(1 << site), where);
          plant_fault(-1, FAULT_NONE);
          bist_expect(16'h0, {where, " removed"});
        end
      end
  `else
      fail("test bistfault needs the bench compiled with HMB_BIST_FAULTS");
  `endif
    end join
  endtask

  // ==========================================================================
  // Registers run
  // ==========================================================================

  task automatic check_all_registers();
    fork begin
      /* verilator unroll_disable */ for (int address = 0; address < 12'h020; address += 4) begin
        reg_check(12'(address));
      end
      /* verilator unroll_disable */ for (int ring = 0; ring < ring_count; ring++) begin
        reg_check(ADDR_RING_BOUND + 12'(4 * ring));
      end
    end join
  endtask

  task automatic write_ring_table(int table_values [64]);
    fork begin
      /* verilator unroll_disable */ for (int ring = 0; ring < ring_count; ring++) begin
        reg_write(ADDR_RING_BOUND + 12'(4 * ring), 32'(table_values[ring]), 4'hF, ring % 3);
      end
    end join
  endtask

  task automatic ring_table_frame(int table_values [64], int count);
    fork begin
      int lower;
      write_ring_table(table_values);
      reg_write(ADDR_OBSTACLE, $urandom_range(120, 10));
      reg_write(ADDR_STEP, $urandom_range(200, 20));
      reg_write(ADDR_GROUND, 32'($urandom_range(1023)));
      push_random(count);
      /* verilator unroll_disable */ for (int ring = 0; ring < ring_count; ring++) begin
        lower = table_values[ring];
        push_return(return_word($urandom_range(3), $urandom_range(31), lower, random_height()));
        if (lower > 0)
          push_return(return_word($urandom_range(3), $urandom_range(31), lower - 1, random_height()));
      end
      close_frame();
      wait_frame_done();
    end join
  endtask

  task automatic run_registers();
    fork begin
      logic [31:0] data;
      int          table_values [64];
      int          position;
      logic [11:0] writable [4] = '{ADDR_POWER, ADDR_OBSTACLE, ADDR_STEP, ADDR_GROUND};

      // Reset values
      check_all_registers();
      status_expect(ADDR_STATUS, 32'hFFFF_F0F7, 32'h0000_0001);

      // Read and write with every write order
      foreach (table_values[ring])
        table_values[ring] = 256 * ring;
      foreach (writable[i]) begin
        reg_write(writable[i], 32'hFFFF_FFFF, 4'hF, i % 3);
        reg_check(writable[i]);
        reg_write(writable[i], 32'h0, 4'hF, (i + 1) % 3);
        reg_check(writable[i]);
        reg_write(writable[i], $urandom, 4'hF, (i + 2) % 3);
        reg_check(writable[i]);
      end
      /* verilator unroll_disable */ for (int ring = 0; ring < ring_count; ring++) begin
        reg_write(ADDR_RING_BOUND + 12'(4 * ring), $urandom, 4'hF, ring % 3);
      end
      check_all_registers();

      // Byte strobes
      /* verilator unroll_disable */ for (int lane = 0; lane < 4; lane++) begin
        reg_write(ADDR_OBSTACLE, $urandom, 4'(1 << lane));
        reg_check(ADDR_OBSTACLE);
        reg_write(ADDR_RING_BOUND + 12'h40, $urandom, 4'(1 << lane));
        reg_check(ADDR_RING_BOUND + 12'h40);
      end
      reg_write(ADDR_STEP, $urandom, 4'h0);
      reg_check(ADDR_STEP);

      // Unmapped and read-only addresses, low address bits ignored
      reg_write(12'h020, 32'hFFFF_FFFF);
      reg_write(12'h0FC, 32'hFFFF_FFFF);
      reg_write(12'h200, 32'hFFFF_FFFF);
      reg_write(12'hFFC, 32'hFFFF_FFFF);
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_BIST_CTRL, 32'h0);
      reg_check(12'h020);
      reg_check(12'h0FC);
      reg_check(12'h200);
      reg_check(12'h7F0);
      reg_check(12'hFFC);
      reg_check(ADDR_OBSTACLE + 12'h3);
      reg_write(ADDR_STEP + 12'h2, 32'h155);
      reg_check(ADDR_STEP + 12'h1);
      check_all_registers();
      status_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0);

      // Power state forces the root gates open
      reg_write(ADDR_POWER, 32'hA);
      core_cycles(8);
      status_expect(ADDR_STATUS, 32'h0000_0F00, 32'h0000_0A00);
      reg_write(ADDR_POWER, 32'h0);
      core_cycles(40);
      status_expect(ADDR_STATUS, 32'h0000_0FF7, 32'h0000_0001);

      // Random ready on the responses
      axil_random_ready = 1;
      reg_write(ADDR_GROUND, $urandom);
      reg_check(ADDR_GROUND);
      reg_check(ADDR_ID);
      axil_random_ready = 0;

      // All boundaries zero, so ring 63 is 16384 wide with shift 10
      foreach (table_values[ring])
        table_values[ring] = 0;
      ring_table_frame(table_values, 250);

      // All boundaries equal and above zero
      foreach (table_values[ring])
        table_values[ring] = 9000;
      ring_table_frame(table_values, 250);

      // Widths 1, 16, 17 and 2048, steps back and B[0] above zero
      table_values[0] = 100;
      table_values[1] = 101;
      table_values[2] = 117;
      table_values[3] = 134;
      table_values[4] = 2182;
      position = 2182;
      /* verilator unroll_disable */ for (int ring = 5; ring < ring_count; ring++) begin
        position += $urandom_range(230, 1);
        table_values[ring] = position;
      end
      table_values[20] = table_values[19] - 40;
      table_values[41] = table_values[38];
      table_values[63] = 16383;
      ring_table_frame(table_values, 400);

      // Wide first and last rings, with moments that push the cell radius
      // past both ends of the range, so the clamps act
      table_values[0] = 0;
      /* verilator unroll_disable */ for (int ring = 1; ring < ring_count; ring++)
        table_values[ring] = 14000;
      table_values[63] = 4096;
      write_ring_table(table_values);
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++) begin
        push_return(return_word(quadrant, 5, 0, 100));
        push_return(return_word(quadrant, 5, 4095, -99));
        push_return(return_word(quadrant, 6, 15000, 100));
        push_return(return_word(quadrant, 6, 14400, -99));
        push_return(return_word(quadrant, 7, 15000, -150));
      end
      push_random(200);
      close_frame();
      wait_frame_done();

      // Boundary written while the front end is busy with other rings
      foreach (table_values[ring])
        table_values[ring] = 256 * ring;
      write_ring_table(table_values);
      /* verilator unroll_disable */ for (int sector = 0; sector < sector_count; sector++)
        for (int ring = 0; ring < 30; ring++)
          push_return(return_word(sector % 4, sector, range_in_ring(ring), ground_height(256 * ring)));
      core_cycles(100);
      reg_write(ADDR_RING_BOUND + 12'(4 * 40), 32'd10000);
      if (returns_idle())
        fail("front end idle before the boundary write completed");
      wait_returns_sent();
      /* verilator unroll_disable */ for (int sector = 0; sector < sector_count; sector++)
        for (int ring = 38; ring < 42; ring++)
          push_return(return_word(sector % 4, sector, range_in_ring(ring), ground_height(256 * ring)));
      close_frame();
      wait_frame_done();
      check_all_registers();

      // Boundary written while a full window stalls the link, so the front
      // end still holds returns when the update is ready to apply. Ring 60
      // lies above every return of the frame.
      /* verilator unroll_disable */ for (int round = 0; round < 4; round++)
        push_same_bank(1, 31, 32);
      core_cycles(40);
      reg_write(ADDR_RING_BOUND + 12'(4 * 60), 32'(256 * 60 + 100));
      if (returns_idle())
        fail("front end idle before the boundary write completed");
      close_frame();
      wait_frame_done();
      reg_check(ADDR_RING_BOUND + 12'(4 * 60));

      // Boundary write answered only after its update, with the link stalled
      // for a few cycles and for longer
      ring_bound_order_frame(20);
      ring_bound_order_frame(40);

      // Classes on the fit threshold, GROUND odd and even with each bit
      // both ways
      foreach (table_values[ring])
        table_values[ring] = 256 * ring;
      write_ring_table(table_values);
      boundary_frame(5, 20, -199);
      boundary_frame(40, 60, 198);
      boundary_frame(341, 170, -300);

      // RING_BOUND read against its update edge
      ring_bound_read_edge();
    end join
  endtask

  // RING_BOUND[5] goes from 0x500 to 0x507 while returns to distinct cells
  // of one bank wait for link credits. Counted from the first return, they
  // arrive one a cycle from cycle 0, and the write is presented at the even
  // cycle "write_cycle". Every read taken after the response must return the
  // new boundary, and returns accepted after it fall in rings 4 and 5 of the
  // new table.
  task automatic ring_bound_order_frame(int write_cycle);
    fork begin
      logic [11:0] address  = ADDR_RING_BOUND + 12'h14;
      int          quadrant = 2;
      int          bank     = 1;
      int          ring;
      int          count;
      int          refused  = 0;
      bit          done;
      int          accept_edge;
      logic [31:0] data;

      reg_write(address, 32'h500);
      core_cycles(8);
      count = returns_accepted;

      // The first return is presented just after a control edge, so the
      // write is too
      ctrl_sample();
      /* verilator unroll_disable */ for (int i = 0; i < 64; i++) begin
        ring = 10 + i / 8;
        push_return(return_word(quadrant, bank_sector(ring, bank, i % 8), range_in_ring(ring), random_height()));
      end
      @(posedge clk_core);
      /* verilator unroll_disable */ for (int cycle = 0; cycle < write_cycle; cycle++) begin
        @(negedge clk_core);
        if (s_axis_ret_tready !== 1'b1)
          refused++;
      end
      @(posedge clk_core);
      #(drive_delay_ns);
      $display("ring bound order: %0d returns accepted and %0d cycles refused by cycle %0d", returns_accepted - count,
               refused, write_cycle);

      axil_write(address, 32'h507, 4'hF, 0, done, 0);
      if (!done)
        fail("RING_BOUND[5] write not answered");
      shadow_store(address, 32'h507);
      $display("ring bound order: response %0d cycles after the write was taken, %0d after the last return accepted before it",
               bvalid_rise_edge - write_taken_edge, bvalid_rise_edge - write_last_return);
      /* verilator unroll_disable */ for (int i = 0; i < 3; i++) begin
        axil_read(address, data, done, 0, accept_edge);
        if (!done || data !== 32'h507)
          fail($sformatf("RING_BOUND[5] read %0d after the write's response returned %08h, expected 00000507", i, data));
      end

      // Ranges 1280 to 1286 are ring 4 of the new table
      /* verilator unroll_disable */ for (int i = 0; i < 16; i++)
        push_return(return_word(i % 4, $urandom_range(31), 1280 + $urandom_range(13), random_height()));
      close_frame();
      wait_frame_done();
      reg_write(address, 32'h500);
    end join
  endtask

  // RING_BOUND[40] is rewritten while returns to one bank keep the front
  // end busy, and read through an address accepted "lead" control edges
  // after the write's. The update edge u comes from the ready's rise at
  // u + 6, and is kept only where the response at u + 7 confirms it, which
  // leaves the updates that fall between two control edges.
  task automatic ring_bound_read_trial(int ahead, int lead, logic [31:0] value, output longint update_edge,
                                       output longint read_edge, output logic [31:0] data);
    fork begin
      logic [11:0] address   = ADDR_RING_BOUND + 12'(4 * 40);
      longint      rise_edge = -1;
      bit          done;
      bit          read_done;
      int          accept_edge;

      ctrl_sample();
      /* verilator unroll_disable */ for (int i = 0; i < 4 * ahead + 8; i++)
        push_return(return_word(2, bank_sector(10 + i / 8, 1, i % 8), range_in_ring(10 + i / 8), random_height()));
      fork
        begin
          repeat (ahead)
            @(posedge clk_ctrl);
          axil_write(address, value, 4'hF, 0, done);
        end
        begin
          repeat (ahead + lead)
            @(posedge clk_ctrl);
          axil_read(address, data, read_done, 1, accept_edge);
          read_edge = read_taken_edge;
          if (!read_done)
            fail("RING_BOUND[40] read not answered");
        end
        begin
          wait (write_open);
          /* verilator unroll_disable */ for (int cycle = 0; cycle < 400 && rise_edge < 0; cycle++) begin
            @(negedge clk_core);
            if (core_cycle > write_taken_edge + 1 && s_axis_ret_tready === 1'b1)
              rise_edge = core_cycle;
          end
        end
      join
      if (!done)
        fail("RING_BOUND[40] write not answered");
      shadow_store(address, value);

      update_edge = -1;
      if (rise_edge > 0 && (rise_edge - write_taken_edge) % 2 == 1 && bvalid_rise_edge == rise_edge + 1)
        update_edge = rise_edge - 6;
      wait_returns_sent();
      core_cycles(60);
    end join
  endtask

  // A read returns the boundary that the first core edge after the
  // accepting control edge samples. The read accepted at u - 1 must still
  // see the old value, and the one at u + 1 the new.
  task automatic ring_bound_read_edge();
    fork begin
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] data;
      longint      update_edge;
      longint      read_edge;
      longint      offset;
      int          lead;
      bit          found = 0;

      /* verilator unroll_disable */ for (int ahead = 0; ahead < 16 && !found; ahead++) begin
        previous = shadow_read(ADDR_RING_BOUND + 12'(4 * 40));
        value    = previous ^ 32'h5;
        ring_bound_read_trial(ahead, 1, value, update_edge, read_edge, data);
        if (update_edge < 0)
          continue;
        offset = update_edge - write_taken_edge;

        /* verilator unroll_disable */ for (int step = -1; step <= 1; step += 2) begin
          lead     = int'((offset + step) / 2);
          previous = shadow_read(ADDR_RING_BOUND + 12'(4 * 40));
          value    = previous ^ 32'h5;
          ring_bound_read_trial(ahead, lead, value, update_edge, read_edge, data);
          $display("ring bound read: u at write + %0d, read taken at u %s %0d, read %04h, old %04h, new %04h",
                   offset, (read_edge < update_edge) ? "-" : "+",
                   (read_edge < update_edge) ? update_edge - read_edge : read_edge - update_edge,
                   data, previous, value);
          if (update_edge < 0)
            continue;
          if (data !== ((update_edge <= read_edge) ? value : previous))
            fail($sformatf("RING_BOUND[40] read taken %0d cycles after its update returned %08h, expected %08h",
                           read_edge - update_edge, data, (update_edge <= read_edge) ? value : previous));
          else if (read_edge == update_edge - 1)
            found = 1;
        end
      end
      if (!found)
        fail("no RING_BOUND read was taken at the control edge before its update");
      close_frame();
      wait_frame_done();
    end join
  endtask

  // ==========================================================================
  // Ringtable run
  // ==========================================================================

  // Rings 0 to 62 cycle through shifts 0 to 3, with wider rings of shifts 4
  // to 9 placed among them. The last write derives rings 63 and 62, so ring
  // 62 keeps a narrow shift unlike the shift-7 rings before it.
  function automatic void shift_table(output int table_values [64]);
    int shifts [64];
    int position = 0;
    int low;
    int high;
    foreach (shifts[ring])
      shifts[ring] = ring % 4;
    shifts[5]  = 9;
    shifts[12] = 8;
    shifts[20] = 7;
    shifts[25] = 4;
    shifts[30] = 6;
    shifts[35] = 4;
    shifts[44] = 7;
    shifts[50] = 5;
    /* verilator unroll_disable */ for (int ring = 0; ring < ring_count; ring++) begin
      table_values[ring] = position;
      low  = (shifts[ring] == 0) ? 1 : (1 << (shifts[ring] + 3)) + 1;
      high = (shifts[ring] == 0) ? 16
           : (shifts[ring] > 3) ? low + (1 << (shifts[ring] + 1)) - 1
           : 1 << (shifts[ring] + 4);
      position += $urandom_range(high, low);
    end
  endfunction

  task automatic run_ringtable();
    string        case_dir = "tests/cases/ring_table";
    logic [15:0]  table_file  [64];
    logic [11:0]  config_file [3];
    logic [51:0]  return_file [4096];
    int           table_values [64];
    int           count = 0;
    void'($value$plusargs("case_dir=%s", case_dir));

    // A missing or short file only warns, so unread lines keep a marker
    // that no valid line can hold
    foreach (table_file[i])
      table_file[i] = '1;
    foreach (config_file[i])
      config_file[i] = '1;
    foreach (return_file[i])
      return_file[i] = '1;
    foreach (case_grid[i])
      case_grid[i] = '1;
    $readmemh({case_dir, "/table.hex"}, table_file);
    $readmemh({case_dir, "/cfg.hex"}, config_file);
    $readmemh({case_dir, "/returns.hex"}, return_file);
    $readmemh({case_dir, "/grid.hex"}, case_grid);

    foreach (table_file[i])
      if (table_file[i][15:14] != 0) begin
        fail($sformatf("%s/table.hex is missing or has no line %0d", case_dir, i));
        return;
      end
    foreach (config_file[i])
      if (config_file[i][11:10] != 0) begin
        fail($sformatf("%s/cfg.hex is missing or has no line %0d", case_dir, i));
        return;
      end
    foreach (case_grid[i])
      if (case_grid[i] == '1) begin
        fail($sformatf("%s/grid.hex is missing or has no line %0d", case_dir, i));
        return;
      end

    foreach (table_values[ring])
      table_values[ring] = int'(table_file[ring]);
    write_ring_table(table_values);
    reg_write(ADDR_OBSTACLE, 32'(config_file[0]));
    reg_write(ADDR_STEP, 32'(config_file[1]));
    reg_write(ADDR_GROUND, 32'(config_file[2]));
    check_all_registers();

    foreach (return_file[i]) begin
      if (return_file[i][51:49] != 0)
        break;
      push_return(return_file[i][47:0], 0, return_file[i][48]);
      count++;
      if (return_file[i][48])
        break;
    end
    if (count == 0 || !return_file[count - 1][48]) begin
      fail($sformatf("%s/returns.hex is missing or has no line with tlast", case_dir));
      flush_returns();
      return;
    end
    $display("ringtable: %0d returns from %s", count, case_dir);
    case_grid_valid = 1;
    wait_frame_done();
    case_grid_valid = 0;

    // Flat ground at -200 over rings 16 wide centred on 100, 116 and 132.
    // Ranges 100 and 123 give both points one rho, so the fit has no slope
    // and the third cell must be ground.
    foreach (table_values[ring])
      table_values[ring] = 92 + 16 * ring;
    write_ring_table(table_values);
    reg_write(ADDR_OBSTACLE, 32'd5);
    reg_write(ADDR_STEP, 32'h03C);
    reg_write(ADDR_GROUND, 32'h338);
    /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
      for (int sector = 0; sector < sector_count; sector++) begin
        push_return(return_word(quadrant, sector, 100, -200));
        push_return(return_word(quadrant, sector, 123, -200));
        push_return(return_word(quadrant, sector, 132, -200));
        if (sector >= 16)
          for (int ring = 3; ring < 12; ring++)
            push_return(return_word(quadrant, sector, 100 + 16 * ring, -200));
      end
    close_frame();
    wait (frame_closed);
    /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
      for (int sector = 0; sector < sector_count; sector++)
        if (expected_grid[64 + sector][32 * quadrant +: 2] !== 2'd1)
          fail($sformatf("reference puts flat ground at ring 2 of quadrant %0d sector %0d in class %0d",
                         quadrant, sector, expected_grid[64 + sector][32 * quadrant +: 2]));
    wait_frame_done();

    // Every shift from 0 to 9 under cells on the fit threshold
    shift_table(table_values);
    write_ring_table(table_values);
    boundary_frame(5, 20, -400);
  endtask

  // ==========================================================================
  // Reset release timing
  // ==========================================================================

  // The partitions leave reset six edges after rst_core_n rises (two flops
  // of the top's synchronizer, two beside each partition and two inside
  // it), and their sweep then writes 512 words through the banks' address
  // and control registers. part_busy is registered on both sides of the
  // partition boundary, the ready flag that STATUS shows is a register, and
  // tready is registered, so tready cannot rise before edge 523 after the
  // release. In test mode the synchronizers are bypassed, so no release is
  // timed there.
  localparam int READY_EARLIEST = 6 + 512 + 1 + 2 + 1 + 1;

  bit release_timed = 0;

  always @(posedge rst_core_n)
    release_timed = checks_on && !test_mode;

  always @(negedge clk_core) begin
    if (!rst_core_n)
      release_timed = 0;
    else if (release_timed && s_axis_ret_tready === 1'b1) begin
      release_timed = 0;
      if (core_cycle - core_release_cycle < READY_EARLIEST)
        fail($sformatf("s_axis_ret_tready rose %0d cycles after core reset release, expected at least %0d",
                       core_cycle - core_release_cycle, READY_EARLIEST));
    end
  end

  // ==========================================================================
  // Entries held behind their own cell
  // ==========================================================================

  // Each pattern sends single returns to other cells of bank B (that of
  // cell X), C (two banks on) or D (one bank on) in the order given, a full
  // batch of X before entry "lead" of that order, and a fifth return to X
  // last. The fifth return waits for the batch's read and allocates a second
  // entry of X while that read is in its address register, with nothing
  // older waiting in bank B, so without its hold the new entry would read
  // before the older write. Over the patterns the held entry is placed in
  // entries 0 to 6 of the window. The orders come from a search over random
  // orders on the current window, and a change of window timing may move
  // them, which weakens the run but cannot fail it.
  localparam int HELD_PATTERNS = 10;

  string held_order [HELD_PATTERNS] = '{"BBBBBB", "BBBBBBBBBBBBDDCD", "BBBBBBBBBBDBBCCCDC", "BBBBBBBBBBBBDDCCCC",
                                        "BBBBBBBBBBDBBCDCDCDD", "BBBBBBDCCD", "BCBCBDDCBCBBBBBBDCCC",
                                        "BDBBBBBBDDDC", "BDBCBBCBBBBBDCCD", "DBDBBBBBBDCDD"};
  int    held_lead  [HELD_PATTERNS] = '{6, 13, 13, 15, 13, 6, 16, 8, 12, 9};

  function automatic void push_held_entry(int quadrant, int bank, int pattern);
    int    slot     = pattern % 8;
    int    sector_x = bank_sector(22, bank, slot);
    int    quiet    = 40;
    string order    = held_order[pattern];
    int    target;

    /* verilator unroll_disable */ for (int i = 0; i <= order.len(); i++) begin
      if (i == held_lead[pattern]) begin
        /* verilator unroll_disable */ for (int j = 0; j < 4; j++) begin
          push_return(return_word(quadrant, sector_x, range_in_ring(22), random_height()), quiet);
          quiet = 0;
        end
      end
      if (i == order.len())
        break;
      target = (order[i] == "B") ? bank : (order[i] == "C") ? (bank + 2) % 4 : (bank + 1) % 4;
      push_return(return_word(quadrant, bank_sector(24 + i, target, slot), range_in_ring(24 + i), random_height()), quiet);
      quiet = 0;
    end
    push_return(return_word(quadrant, sector_x, range_in_ring(22), random_height()));
  endfunction

  task automatic held_entry_frame();
    fork begin
      /* verilator unroll_disable */ for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
        for (int pattern = 0; pattern < HELD_PATTERNS; pattern++)
          push_held_entry(quadrant, (quadrant + pattern) % 4, pattern);
      close_frame();
      wait_frame_done();
    end join
  endtask

  // ==========================================================================
  // Test mode with scan_en low
  // ==========================================================================

  // test_mode forces every SRAM enable low and selects the raw reset pins.
  // With scan_en low nothing shifts and no clock gate is forced open, so
  // the logic runs on in every netlist and only the arrays stand still.

  task automatic set_test_mode(logic value);
    fork begin
      @(posedge clk_core);
      #(drive_delay_ns);
      test_mode = value;
    end join
  endtask

  // Returns binned in test mode read stale data and lose their writes, so
  // the cleared banks stay cleared and only the later returns are counted
  task automatic test_mode_frame();
    fork begin
      set_test_mode(1'b1);
      /* verilator unroll_disable */ for (int sector = 0; sector < 4; sector++)
        for (int quadrant = 0; quadrant < quadrant_count; quadrant++)
          push_firing(quadrant, 8 * sector + 2 * quadrant, 0, 1);
      wait_returns_sent();
      core_cycles(64);
      status_expect(ADDR_STATUS, 32'h0000_00F0, 32'h0);
      set_test_mode(1'b0);
      reference.clear_cells();
      push_random(200);
      close_frame();
      wait_frame_done();
    end join
  endtask

  // Writes of up(r0, w1) that fall in test mode are lost, so up(r1, w0)
  // reads zero there and every bank of every partition fails
  task automatic test_mode_bist();
    fork begin
      logic [31:0] status;
      longint      start_cycle;
      reg_write(ADDR_BIST_CTRL, 32'h1);
      start_cycle = core_cycle;
      core_cycles(800);
      set_test_mode(1'b1);
      core_cycles(200);
      set_test_mode(1'b0);
      do begin
        core_cycles(100);
        reg_read(ADDR_BIST_STATUS, status);
      end while (!status[1] && core_cycle - start_cycle < 4800);
      bist_end_trace(start_cycle + BIST_TRACE_START + 4, "BIST with test mode");
      while (!status[1] && core_cycle - start_cycle < 8000) begin
        core_cycles(100);
        reg_read(ADDR_BIST_STATUS, status);
      end
      $display("BIST with test mode done after about %0d cycles, status %08h", core_cycle - start_cycle, status);
      if (status !== 32'h000F_FFF2)
        fail($sformatf("BIST_STATUS %08h after a run with lost writes, expected 000FFFF2", status));
    end join
  endtask

  // ==========================================================================
  // Root gate hold after a link transfer
  // ==========================================================================

  // Two returns to one cell, accepted at edges a - 3 and a. The second
  // merges at the last edge that rule 1 of the merge window allows, so the
  // pair is written at edge a + 8 and the partition holds nothing after it.
  // Its link transfer is at edge a + 4, so with part_busy registered on both
  // sides of the boundary and the enable a register, the root gate must be
  // closed at edge a + 12. STATUS returns the state after the control edge
  // that accepts the read, so the read is accepted at edge a + 12, which the
  // bench places on a control edge.
  task automatic root_hold_check(int quadrant);
    logic [31:0] status;
    logic [31:0] expected;
    bit          done;
    int          accept_edge;
    int          sector  = $urandom_range(31);
    int          ring    = $urandom_range(63);
    int          count   = returns_accepted;
    longint      second;

    core_cycles(40);
    status_expect(ADDR_STATUS, 32'h0000_0FF0, {20'h0, shadow_power, 4'h0, 4'h0});

    // The first return is presented one core cycle after a control edge, so
    // it is accepted on the edge after the next one and the second three
    // edges later, on a control edge
    @(posedge clk_ctrl);
    @(negedge clk_core);
    @(negedge clk_core);
    push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()));
    push_return(return_word(quadrant, sector, range_in_ring(ring), random_height()), 2);
    wait (returns_accepted >= count + 2);
    @(negedge clk_core);
    second = core_cycle;
    if (clk_ctrl !== 1'b1) begin
      fail($sformatf("root hold check in quadrant %0d: second return accepted between control edges", quadrant));
      return;
    end

    // Five control edges take the bench to edge a + 10
    repeat (5)
      ctrl_edge();
    if (core_cycle != second + 10) begin
      fail($sformatf("root hold check in quadrant %0d: read presented at edge a + %0d", quadrant,
                     core_cycle - second));
      return;
    end
    axil_read(ADDR_STATUS, status, done, 0, accept_edge);
    expected = {20'h0, shadow_power, 4'h0, 4'h0};
    if (!done || accept_edge != 1 || (status & 32'h0000_0FF0) !== expected)
      fail($sformatf("root hold check in quadrant %0d: STATUS %08h at edge 12 after the last return, expected %08h under mask 00000FF0",
                     quadrant, status, expected));
  endtask

  // ==========================================================================
  // Partitions leaving BIST in step
  // ==========================================================================

  // The four partitions start BIST on one edge and run the same March C-
  // sequence, so their part_busy bits must fall together, and so must their
  // root enables. STATUS is read back to back, one sample every four
  // control cycles, from "from_cycle" until every partition is idle with its
  // gate closed. A read samples the core edge after its control edge, and
  // the two runs that call this start their traces two control cycles
  // apart, so between them they sample one core cycle in four.
  task automatic bist_end_trace(longint from_cycle, string what);
    fork begin
      logic [31:0] status;
      bit          done;
      int          accept_edge;
      int          samples   = 0;
      bit          busy_seen = 0;

      while (core_cycle < from_cycle)
        ctrl_edge();
      do begin
        axil_read(ADDR_STATUS, status, done, 0, accept_edge);
        samples++;
        if (status[7:4] == 4'hF)
          busy_seen = 1;
        if (!(status[7:4] inside {4'h0, 4'hF}) || !(status[11:8] inside {4'h0, 4'hF}))
          fail($sformatf("%s: STATUS %08h, the partitions leave BIST out of step", what, status));
      end while (status[11:4] != 8'h0 && samples < 100);
      $display("%s: partitions idle after %0d STATUS samples", what, samples);
      if (!busy_seen)
        fail($sformatf("%s: STATUS trace began after the partitions left BIST", what));
      if (status[11:4] != 8'h0)
        fail($sformatf("%s: STATUS %08h after %0d samples, partitions not idle", what, status, samples));
    end join
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    real    timeout_ns;
    int     timeout_cycles = 200000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    drive_delay_ns = 0.2 * period_ns;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        timeout_ns = period_ns * real'(timeout_cycles);
        #(timeout_ns);
        fail($sformatf("watchdog after %0d cycles", timeout_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_up();

    case (test_name)
      "workload":     run_workload();
      "quadrant":     run_quadrant();
      "quarter":      run_quarter();
      "idle":         run_idle();
      "samecell":     run_samecell();
      "fullwindow":   run_fullwindow();
      "backpressure": run_backpressure();
      "resets":       run_resets();
      "resetboth":    run_resetboth();
      "bist":         run_bist();
      "bistfault":    run_bistfault();
      "registers":    run_registers();
      "ringtable":    run_ringtable();
      "drainfamily":  drain_budget_family($test$plusargs("wide"));
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing left over
    core_cycles(40);
    if (!returns_idle())
      fail($sformatf("%0d returns never accepted", return_queue.size()));
    if (frame_closed || expected_valid)
      fail("a frame was closed but its grid did not complete");
    finish_run();
  end

endmodule
