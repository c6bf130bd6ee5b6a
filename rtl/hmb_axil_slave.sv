// ============================================================================
// hmb_axil_slave.sv: AXI4-Lite slave of the control port
// ============================================================================

module hmb_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Core state
  input  logic        core_ready,
  input  logic        table_busy,

  // AXI4-Lite, byte address bits [1:0] ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Register file access
  output logic        write_strobe,
  output logic [9:0]  write_word,
  output logic [13:0] write_data,
  output logic [1:0]  write_byte_enable,
  output logic [9:0]  read_word,
  output logic        read_busy,
  input  logic [31:0] read_data
);

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Port enable
  // ---------------------------------------------------------------------------

  // The core reset reaches this flop through a synchronizer on this clock, so
  // the readies fall as soon as the core reset is asserted.
  logic port_open;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= core_ready;
    end
  end

  // The ring table busy flag is launched by the core clock and reaches the
  // readies only through this register, so no core path ends at an output.
  logic table_busy_seen;

  always_ff @(posedge clk) begin
    table_busy_seen <= table_busy;
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic address_full;
  logic data_full;
  logic address_accept;
  logic data_accept;
  logic address_held;
  logic data_held;
  logic issue;
  logic write_open;

  assign write_open     = rst_n & port_open & ~table_busy_seen & ~s_axil_bvalid;
  assign s_axil_awready = write_open & ~address_full;
  assign s_axil_wready  = write_open & ~data_full;

  assign address_accept = s_axil_awvalid & s_axil_awready;
  assign data_accept    = s_axil_wvalid & s_axil_wready;
  assign address_held   = address_full | address_accept;
  assign data_held      = data_full | data_accept;
  assign issue          = address_held & data_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      address_full <= address_held & ~issue;
      data_full    <= data_held & ~issue;
      if (issue) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // The core samples these, so they take the reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe      <= 1'b0;
      write_word        <= '0;
      write_data        <= '0;
      write_byte_enable <= '0;
    end else begin
      write_strobe <= issue;
      if (address_accept) begin
        write_word <= s_axil_awaddr[11:2];
      end
      if (data_accept) begin
        write_data        <= s_axil_wdata[13:0];
        write_byte_enable <= s_axil_wstrb[1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic [1:0] read_wait;
  logic       read_accept;

  assign s_axil_arready = rst_n & port_open & ~(|read_wait) & ~s_axil_rvalid;
  assign read_accept    = s_axil_arvalid & s_axil_arready;

  // The register file takes two core edges to register the addressed word,
  // so the data are sampled two cycles of this clock after the address.
  // The core's read stages are enabled by read_busy, so read_wait takes the
  // reset synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
    end else begin
      read_wait <= {read_wait[0], read_accept};
    end
  end

  assign read_busy = |read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= '0;
    end else begin
      if (read_wait[1]) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata  <= read_data;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (read_accept) begin
      read_word <= s_axil_araddr[11:2];
    end
  end

endmodule
