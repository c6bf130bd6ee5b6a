// ============================================================================
// hmb_top.sv: height-map binner top level
// ============================================================================

module hmb_top
  import hmb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ctrl,
  input  logic         rst_ctrl_n,

  // Return stream
  input  logic [47:0]  s_axis_ret_tdata,
  input  logic         s_axis_ret_tvalid,
  input  logic         s_axis_ret_tlast,
  output logic         s_axis_ret_tready,

  // Grid stream
  output logic [127:0] m_axis_grid_tdata,
  output logic         m_axis_grid_tvalid,
  output logic         m_axis_grid_tlast,
  input  logic         m_axis_grid_tready,

  // Control port
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both pins are sampled, so each reset asserts and releases at an edge of
  // its own clock, and no register that the other domain samples changes
  // between edges. Registers sampled across the domains take these resets
  // synchronously, the rest asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic ctrl_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  hmb_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  hmb_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_sync_ctrl (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_rst_n)
  );

  // The output valids fall as soon as a pin falls, as AXI asks during reset.
  // These synchronizers assert at once and release with the sampled resets,
  // so a pulse that only one edge samples still clears the valids' registers
  // before the port can show them again. They gate the ports alone.
  logic core_valid_rst_n;
  logic ctrl_valid_rst_n;

  hmb_reset_sync u_sync_core_valid (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_valid_rst_n)
  );

  hmb_reset_sync u_sync_ctrl_valid (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_valid_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Control port and registers
  // ---------------------------------------------------------------------------

  logic              write_request;
  logic [9:0]        write_word;
  logic [13:0]       write_data;
  logic [1:0]        write_byte_enable;
  logic              write_ack;
  logic              read_request;
  logic [9:0]        read_word;
  logic              read_ack;
  logic [31:0]       read_data;
  logic              core_ready;
  logic              table_hold;
  logic              table_done;
  logic              ring_write_request;
  logic [5:0]        ring_write_index;
  logic [13:0]       ring_write_data;
  logic [1:0]        ring_write_strobe;
  logic [63:0][13:0] bound;
  logic [63:0][13:0] centre;
  logic [63:0][3:0]  shift;
  logic [3:0]        power;
  logic [9:0]        cfg_obstacle;
  logic [9:0]        cfg_step;
  logic [9:0]        cfg_ground;
  logic              bist_pending;
  logic              bist_launch;
  logic              accept_hold;
  logic [3:0]        part_busy_seen;
  logic [3:0]        bist_done_seen;
  logic [3:0][3:0]   bist_fail_seen;
  logic [3:0]        root_enable;

  hmb_axil_slave u_axil (
    .clk               (clk_ctrl),
    .rst_n             (ctrl_rst_n),
    .valid_rst_n       (ctrl_valid_rst_n),
    .core_rst_n        (core_rst_n),
    .core_ready        (core_ready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .write_request     (write_request),
    .write_word        (write_word),
    .write_data        (write_data),
    .write_byte_enable (write_byte_enable),
    .write_ack         (write_ack),
    .read_request      (read_request),
    .read_word         (read_word),
    .read_ack          (read_ack),
    .read_data         (read_data)
  );

  logic return_accept;
  logic return_accepted;
  logic return_accepted_last;
  logic grid_last_accept;

  hmb_regfile u_regfile (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .write_request      (write_request),
    .write_word         (write_word),
    .write_data         (write_data),
    .write_byte_enable  (write_byte_enable),
    .write_ack          (write_ack),
    .read_request       (read_request),
    .read_word          (read_word),
    .read_ack           (read_ack),
    .read_data          (read_data),
    .core_ready         (core_ready),
    .ring_write_request (ring_write_request),
    .ring_write_index   (ring_write_index),
    .ring_write_data    (ring_write_data),
    .ring_write_strobe  (ring_write_strobe),
    .bound              (bound),
    .table_hold         (table_hold),
    .table_done         (table_done),
    .part_busy          (part_busy_seen),
    .root_enable        (root_enable),
    .bist_done          (bist_done_seen),
    .bist_fail          (bist_fail_seen),
    .return_accept      (return_accept),
    .accepted           (return_accepted),
    .accepted_last      (return_accepted_last),
    .grid_last_accept   (grid_last_accept),
    .accept_hold        (accept_hold),
    .power              (power),
    .cfg_obstacle       (cfg_obstacle),
    .cfg_step           (cfg_step),
    .cfg_ground         (cfg_ground),
    .bist_pending       (bist_pending),
    .bist_launch        (bist_launch)
  );

  logic front_end_empty;

  hmb_ring_table u_ring_table (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .write_request   (ring_write_request),
    .write_index     (ring_write_index),
    .write_data      (ring_write_data),
    .write_strobe    (ring_write_strobe),
    .front_end_empty (front_end_empty),
    .table_hold      (table_hold),
    .table_done      (table_done),
    .bound           (bound),
    .centre          (centre),
    .shift           (shift)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  logic        advance;
  logic        head_valid;
  logic        head_last;
  logic [6:0]  head_sector;
  logic [13:0] head_range;
  logic [9:0]  head_height;
  logic [3:0]  slice_busy;

  hmb_input_slice u_input_slice (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_ret_tdata),
    .s_axis_tvalid (s_axis_ret_tvalid),
    .s_axis_tlast  (s_axis_ret_tlast),
    .s_axis_tready (s_axis_ret_tready),
    .hold          (accept_hold),
    .take          (advance),
    .accept        (return_accept),
    .accepted      (return_accepted),
    .accepted_last (return_accepted_last),
    .head_valid    (head_valid),
    .head_last     (head_last),
    .head_sector   (head_sector),
    .head_range    (head_range),
    .head_height   (head_height),
    .quadrant_busy (slice_busy)
  );

  logic             mapped_valid;
  logic             mapped_last;
  logic [1:0]       mapped_quadrant;
  logic [10:0]      mapped_cell;
  logic [9:0]       mapped_height;
  logic [14:0]      mapped_offset;
  logic [15:0]      mapped_shift_select;
  logic             map_empty;
  logic [3:0]       map_busy;
  logic [3:0][5:0]  drn_ring;
  logic [3:0][13:0] drn_ring_ref;
  logic [3:0][3:0]  drn_ring_shift;

  hmb_ring_map u_ring_map (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .advance          (advance),
    .in_valid         (head_valid),
    .in_last          (head_last),
    .in_sector        (head_sector),
    .in_range         (head_range),
    .in_height        (head_height),
    .bound            (bound),
    .centre           (centre),
    .shift            (shift),
    .out_valid        (mapped_valid),
    .out_last         (mapped_last),
    .out_quadrant     (mapped_quadrant),
    .out_cell         (mapped_cell),
    .out_height       (mapped_height),
    .out_offset       (mapped_offset),
    .out_shift_select (mapped_shift_select),
    .empty            (map_empty),
    .quadrant_busy    (map_busy),
    .table_hold       (table_hold),
    .root_enable      (root_enable),
    .drn_ring         (drn_ring),
    .drn_ring_ref     (drn_ring_ref),
    .drn_ring_shift   (drn_ring_shift)
  );

  assign front_end_empty = ~head_valid & map_empty;

  logic [3:0]       lnk_valid;
  logic [3:0]       lnk_eof;
  logic [3:0][10:0] lnk_cell;
  logic [3:0][9:0]  lnk_z;
  logic [3:0][13:0] lnk_rz;
  logic [3:0]       lnk_credit;
  logic             token_pending;

  hmb_link_tx u_link_tx (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .in_valid        (mapped_valid),
    .in_last         (mapped_last),
    .in_quadrant     (mapped_quadrant),
    .in_cell         (mapped_cell),
    .in_height       (mapped_height),
    .in_offset       (mapped_offset),
    .in_shift_select (mapped_shift_select),
    .advance         (advance),
    .lnk_valid       (lnk_valid),
    .lnk_eof         (lnk_eof),
    .lnk_cell        (lnk_cell),
    .lnk_z           (lnk_z),
    .lnk_rz          (lnk_rz),
    .lnk_credit      (lnk_credit),
    .token_pending   (token_pending)
  );

  // ---------------------------------------------------------------------------
  // Grid output
  // ---------------------------------------------------------------------------

  // The packer counts beats itself and does not need drn_last
  logic [3:0]       drn_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       drn_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][31:0] drn_data;
  logic [3:0]       drn_credit;
  logic             beat_ready;
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic             beat_last;
  logic             grid_valid;

  hmb_packer u_packer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .drn_valid  (drn_valid),
    .drn_data   (drn_data),
    .drn_credit (drn_credit),
    .out_ready  (beat_ready),
    .out_valid  (beat_valid),
    .out_data   (beat_data),
    .out_last   (beat_last)
  );

  hmb_output_slice u_output_slice (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .push_valid    (beat_valid),
    .push_data     (beat_data),
    .push_last     (beat_last),
    .ready         (beat_ready),
    .m_axis_tdata  (m_axis_grid_tdata),
    .m_axis_tvalid (grid_valid),
    .m_axis_tlast  (m_axis_grid_tlast),
    .m_axis_tready (m_axis_grid_tready)
  );

  assign grid_last_accept = grid_valid & m_axis_grid_tready & m_axis_grid_tlast;

  assign m_axis_grid_tvalid = grid_valid & core_valid_rst_n;

  // ---------------------------------------------------------------------------
  // Partitions and root clock gates
  // ---------------------------------------------------------------------------

  logic [3:0]      part_clk;
  logic [3:0]      part_busy;
  logic [3:0]      bist_start;
  logic [3:0]      bist_done;
  logic [3:0][3:0] bist_fail;

  for (genvar q = 0; q < 4; q++) begin : g_root
    hmb_root_gate u_root_gate (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .front_end_busy (slice_busy[q] | map_busy[q] | token_pending),
      .link_sent      (lnk_valid[q]),
      .bist_pending   (bist_pending),
      .bist_launch    (bist_launch),
      .power_force    (power[q]),
      .enable         (root_enable[q]),
      .part_busy_in   (part_busy[q]),
      .bist_done_in   (bist_done[q]),
      .bist_fail_in   (bist_fail[q]),
      .part_busy      (part_busy_seen[q]),
      .bist_done      (bist_done_seen[q]),
      .bist_fail      (bist_fail_seen[q]),
      .bist_start     (bist_start[q])
    );
  end

  hmb_clock_gate u_cg_part0 (
    .clk       (clk_core),
    .enable    (root_enable[0]),
    .scan_en   (scan_en),
    .clk_gated (part_clk[0])
  );

  hmb_clock_gate u_cg_part1 (
    .clk       (clk_core),
    .enable    (root_enable[1]),
    .scan_en   (scan_en),
    .clk_gated (part_clk[1])
  );

  hmb_clock_gate u_cg_part2 (
    .clk       (clk_core),
    .enable    (root_enable[2]),
    .scan_en   (scan_en),
    .clk_gated (part_clk[2])
  );

  hmb_clock_gate u_cg_part3 (
    .clk       (clk_core),
    .enable    (root_enable[3]),
    .scan_en   (scan_en),
    .clk_gated (part_clk[3])
  );

  // Partition resets
  // Each partition takes its core reset from a synchronizer of its own, so
  // that the last flop can be placed beside that partition's ports and the
  // spine wire stays off the port budget. All four release in the same cycle.
  logic [3:0] part_rst_n;

  for (genvar part = 0; part < 4; part++) begin : g_part_reset
    hmb_reset_sync u_sync_part (
      .clk       (clk_core),
      .rst_in_n  (core_rst_n),
      .test_mode (test_mode),
      .rst_out_n (part_rst_n[part])
    );
  end

  hmb_part u_part0 (
    .clk_core       (part_clk[0]),
    .rst_core_n     (part_rst_n[0]),
    .lnk_valid      (lnk_valid[0]),
    .lnk_eof        (lnk_eof[0]),
    .lnk_cell       (lnk_cell[0]),
    .lnk_z          (lnk_z[0]),
    .lnk_rz         (lnk_rz[0]),
    .lnk_credit     (lnk_credit[0]),
    .drn_valid      (drn_valid[0]),
    .drn_last       (drn_last[0]),
    .drn_data       (drn_data[0]),
    .drn_credit     (drn_credit[0]),
    .drn_ring       (drn_ring[0]),
    .drn_ring_ref   (drn_ring_ref[0]),
    .drn_ring_shift (drn_ring_shift[0]),
    .cfg_obstacle   (cfg_obstacle),
    .cfg_step       (cfg_step),
    .cfg_ground     (cfg_ground),
    .bist_start     (bist_start[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .part_busy      (part_busy[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );


  hmb_part u_part1 (
    .clk_core       (part_clk[1]),
    .rst_core_n     (part_rst_n[1]),
    .lnk_valid      (lnk_valid[1]),
    .lnk_eof        (lnk_eof[1]),
    .lnk_cell       (lnk_cell[1]),
    .lnk_z          (lnk_z[1]),
    .lnk_rz         (lnk_rz[1]),
    .lnk_credit     (lnk_credit[1]),
    .drn_valid      (drn_valid[1]),
    .drn_last       (drn_last[1]),
    .drn_data       (drn_data[1]),
    .drn_credit     (drn_credit[1]),
    .drn_ring       (drn_ring[1]),
    .drn_ring_ref   (drn_ring_ref[1]),
    .drn_ring_shift (drn_ring_shift[1]),
    .cfg_obstacle   (cfg_obstacle),
    .cfg_step       (cfg_step),
    .cfg_ground     (cfg_ground),
    .bist_start     (bist_start[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .part_busy      (part_busy[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  hmb_part u_part2 (
    .clk_core       (part_clk[2]),
    .rst_core_n     (part_rst_n[2]),
    .lnk_valid      (lnk_valid[2]),
    .lnk_eof        (lnk_eof[2]),
    .lnk_cell       (lnk_cell[2]),
    .lnk_z          (lnk_z[2]),
    .lnk_rz         (lnk_rz[2]),
    .lnk_credit     (lnk_credit[2]),
    .drn_valid      (drn_valid[2]),
    .drn_last       (drn_last[2]),
    .drn_data       (drn_data[2]),
    .drn_credit     (drn_credit[2]),
    .drn_ring       (drn_ring[2]),
    .drn_ring_ref   (drn_ring_ref[2]),
    .drn_ring_shift (drn_ring_shift[2]),
    .cfg_obstacle   (cfg_obstacle),
    .cfg_step       (cfg_step),
    .cfg_ground     (cfg_ground),
    .bist_start     (bist_start[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .part_busy      (part_busy[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  hmb_part u_part3 (
    .clk_core       (part_clk[3]),
    .rst_core_n     (part_rst_n[3]),
    .lnk_valid      (lnk_valid[3]),
    .lnk_eof        (lnk_eof[3]),
    .lnk_cell       (lnk_cell[3]),
    .lnk_z          (lnk_z[3]),
    .lnk_rz         (lnk_rz[3]),
    .lnk_credit     (lnk_credit[3]),
    .drn_valid      (drn_valid[3]),
    .drn_last       (drn_last[3]),
    .drn_data       (drn_data[3]),
    .drn_credit     (drn_credit[3]),
    .drn_ring       (drn_ring[3]),
    .drn_ring_ref   (drn_ring_ref[3]),
    .drn_ring_shift (drn_ring_shift[3]),
    .cfg_obstacle   (cfg_obstacle),
    .cfg_step       (cfg_step),
    .cfg_ground     (cfg_ground),
    .bist_start     (bist_start[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .part_busy      (part_busy[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Chains 16 to 19 hold the top's own flops once the flow stitches them
  assign scan_out[19:16] = 4'b0000;

endmodule
