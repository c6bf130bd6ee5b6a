// ============================================================================
// hmb_axil_slave.sv: AXI4-Lite slave of the control port
// ============================================================================

module hmb_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_rst_n,

  // Core state
  input  logic        core_rst_n,
  input  logic        core_ready,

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

  // Register file requests
  output logic        write_request,
  output logic [9:0]  write_word,
  output logic [13:0] write_data,
  output logic [1:0]  write_byte_enable,
  input  logic        write_ack,
  output logic        read_request,
  output logic [9:0]  read_word,
  input  logic        read_ack,
  input  logic [31:0] read_data
);

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Port enable
  // ---------------------------------------------------------------------------

  // The core reset and the end of the sweep are sampled here, so the readies
  // change only at clk_ctrl edges. A transfer taken before they fall is held
  // until the core answers it after the sweep.
  logic port_open;

  always_ff @(posedge clk) begin
    port_open <= core_rst_n & core_ready;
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
  logic response_valid;

  assign write_open     = rst_n & port_open & ~write_request & ~response_valid;
  assign s_axil_awready = write_open & ~address_full;
  assign s_axil_wready  = write_open & ~data_full;

  assign address_accept = s_axil_awvalid & s_axil_awready;
  assign data_accept    = s_axil_wvalid & s_axil_wready;
  assign address_held   = address_full | address_accept;
  assign data_held      = data_full | data_accept;
  assign issue          = address_held & data_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_full   <= 1'b0;
      data_full      <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      address_full <= address_held & ~issue;
      data_full    <= data_held & ~issue;
      if (write_request && write_ack) begin
        response_valid <= 1'b1;
      end else if (s_axil_bready) begin
        response_valid <= 1'b0;
      end
    end
  end

  // The request stays up until the core has applied the write, so the
  // response follows the write's effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request     <= 1'b0;
      write_word        <= '0;
      write_data        <= '0;
      write_byte_enable <= '0;
    end else begin
      if (issue) begin
        write_request <= 1'b1;
      end else if (write_ack) begin
        write_request <= 1'b0;
      end
      if (address_accept) begin
        write_word <= s_axil_awaddr[11:2];
      end
      if (data_accept) begin
        write_data        <= s_axil_wdata[13:0];
        write_byte_enable <= s_axil_wstrb[1:0];
      end
    end
  end

  // The valids also fall with the pin, as AXI asks during reset
  assign s_axil_bvalid = response_valid & valid_rst_n;

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic read_accept;
  logic read_valid;

  assign s_axil_arready = rst_n & port_open & ~read_request & ~read_valid;
  assign read_accept    = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_word    <= '0;
    end else begin
      if (read_accept) begin
        read_request <= 1'b1;
        read_word    <= s_axil_araddr[11:2];
      end else if (read_ack) begin
        read_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      if (read_request && read_ack) begin
        read_valid   <= 1'b1;
        s_axil_rdata <= read_data;
      end else if (s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  assign s_axil_rvalid = read_valid & valid_rst_n;

endmodule
