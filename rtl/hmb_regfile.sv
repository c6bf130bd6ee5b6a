// ============================================================================
// hmb_regfile.sv: control registers, frame state and BIST control
// ============================================================================

module hmb_regfile (
  input  logic              clk,
  input  logic              rst_n,

  // From the control slave
  input  logic              write_request,
  input  logic [9:0]        write_word,
  input  logic [13:0]       write_data,
  input  logic [1:0]        write_byte_enable,
  output logic              write_ack,
  input  logic              read_request,
  input  logic [9:0]        read_word,
  output logic              read_ack,
  output logic [31:0]       read_data,
  output logic              core_ready,

  // Ring table
  output logic              ring_write_request,
  output logic [5:0]        ring_write_index,
  output logic [13:0]       ring_write_data,
  output logic [1:0]        ring_write_strobe,
  input  logic [63:0][13:0] bound,
  input  logic              table_hold,
  input  logic              table_done,

  // Partition status
  input  logic [3:0]        part_busy,
  input  logic [3:0]        root_enable,
  input  logic [3:0]        bist_done,
  input  logic [3:0][3:0]   bist_fail,

  // Frame events
  input  logic              return_accept,
  input  logic              accepted,
  input  logic              accepted_last,
  input  logic              grid_last_accept,
  output logic              accept_hold,

  // Configuration
  output logic [3:0]        power,
  output logic [9:0]        cfg_obstacle,
  output logic [9:0]        cfg_step,
  output logic [9:0]        cfg_ground,
  output logic              bist_pending,
  output logic              bist_launch
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_POWER       = 10'h002;
  localparam logic [9:0] WORD_BIST_CTRL   = 10'h003;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h004;
  localparam logic [9:0] WORD_OBSTACLE    = 10'h005;
  localparam logic [9:0] WORD_STEP        = 10'h006;
  localparam logic [9:0] WORD_GROUND      = 10'h007;

  // Ring boundary B[i] is word 64 + i
  localparam logic [3:0] PAGE_RING        = 4'h1;

  localparam logic [31:0] ID_VALUE = 32'h484D_4201;

  // ---------------------------------------------------------------------------
  // Write handshake
  // ---------------------------------------------------------------------------

  // The slave holds a request until the acknowledge rises. A write is taken
  // once the sweep has ended and acts on that edge, except a ring boundary,
  // which is acknowledged when the table has applied it. A core reset clears
  // the acknowledge, so a request that it meets is taken again after the
  // sweep. A request withdrawn by a control reset gets no acknowledge.
  logic write_pulse;
  logic write_ring;
  logic ring_busy;
  logic ring_owned;

  assign write_pulse = write_request & ~write_ack & ~ring_busy & core_ready;
  assign write_ring  = write_word[9:6] == PAGE_RING;

  // The slave samples the acknowledge, so it takes the reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ack  <= 1'b0;
      ring_busy  <= 1'b0;
      ring_owned <= 1'b0;
    end else begin
      if (write_pulse) begin
        write_ack <= ~write_ring;
      end else if (ring_busy && table_done) begin
        write_ack <= ring_owned & write_request;
      end else if (!write_request) begin
        write_ack <= 1'b0;
      end

      if (write_pulse) begin
        ring_busy <= write_ring;
      end else if (table_done) begin
        ring_busy <= 1'b0;
      end

      if (write_pulse) begin
        ring_owned <= 1'b1;
      end else if (!write_request) begin
        ring_owned <= 1'b0;
      end
    end
  end

  function automatic logic [9:0] merge_ten(
    input logic [9:0] current,
    input logic [9:0] data,
    input logic [1:0] byte_enable
  );
    logic [9:0] merged;
    merged[7:0] = byte_enable[0] ? data[7:0] : current[7:0];
    merged[9:8] = byte_enable[1] ? data[9:8] : current[9:8];
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Plain registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power        <= 4'h0;
      cfg_obstacle <= 10'h028;
      cfg_step     <= 10'h03C;
      cfg_ground   <= 10'h338;
    end else if (write_pulse) begin
      if (write_word == WORD_POWER && write_byte_enable[0]) begin
        power <= write_data[3:0];
      end
      if (write_word == WORD_OBSTACLE) begin
        cfg_obstacle <= merge_ten(cfg_obstacle, write_data[9:0], write_byte_enable);
      end
      if (write_word == WORD_STEP) begin
        cfg_step <= merge_ten(cfg_step, write_data[9:0], write_byte_enable);
      end
      if (write_word == WORD_GROUND) begin
        cfg_ground <= merge_ten(cfg_ground, write_data[9:0], write_byte_enable);
      end
    end
  end

  assign ring_write_request = write_pulse & write_ring;
  assign ring_write_index   = write_word[5:0];
  assign ring_write_data    = write_data[13:0];
  assign ring_write_strobe  = write_byte_enable;

  // ---------------------------------------------------------------------------
  // Sweep done
  // ---------------------------------------------------------------------------

  // The control slave samples this flag, so it takes the reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (part_busy == 4'h0) begin
      core_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  // The input slice registers each accept beside the return port, and the
  // state is completed here one edge later from that register, so that the
  // port's valid does not cross the spine within the cycle. frame_open and
  // drain still equal their values after the accepting edge.
  logic frame_open;
  logic drain;
  logic frame_open_q;
  logic drain_q;

  assign frame_open = accepted ? ~accepted_last : frame_open_q;
  assign drain      = drain_q | (accepted & accepted_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      drain_q      <= 1'b0;
    end else begin
      frame_open_q <= frame_open;
      drain_q      <= drain & ~grid_last_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST control
  // ---------------------------------------------------------------------------

  logic       bist_request;
  logic       bist_allowed;
  logic       bist_running;
  logic       bist_ignored;
  logic [3:0] done_cleared;

  assign bist_request = write_pulse & (write_word == WORD_BIST_CTRL)
                      & write_byte_enable[0] & write_data[0];

  // A return accepted on this edge opens a frame, so it also refuses the start
  assign bist_allowed = core_ready & ~frame_open & ~drain & ~return_accept
                      & ~bist_pending & ~bist_running;

  // The start waits for every root gate to be open for a cycle
  assign bist_launch = bist_pending & (&root_enable);

  // A partition clears its done flag a few cycles after the start, so the run
  // ends only when each flag has been seen low and then high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
      bist_ignored <= 1'b0;
      done_cleared <= '0;
    end else begin
      if (bist_request) begin
        bist_pending <= bist_allowed;
        bist_ignored <= ~bist_allowed;
      end else if (bist_launch) begin
        bist_pending <= 1'b0;
      end

      if (bist_launch) begin
        bist_running <= 1'b1;
        done_cleared <= '0;
      end else if (bist_running) begin
        done_cleared <= done_cleared | ~bist_done;
        if ((&done_cleared) && (&bist_done)) begin
          bist_running <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Return acceptance
  // ---------------------------------------------------------------------------

  // The slice holds itself after a tlast that it accepts on this edge
  assign accept_hold = ~core_ready | drain
                     | bist_request | bist_pending | bist_running | table_hold;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The read takes two core edges. The first registers eight ring groups
  // and the other registers when a request is taken, the second picks one
  // of them and raises the acknowledge. The second stage keeps its
  // synchronous reset and no enable, so that the reset tree does not reach a
  // clock gate.
  logic [31:0]      read_value;
  logic             bist_complete;
  logic [7:0][13:0] ring_group;
  logic [31:0]      register_value;
  logic             read_ring;
  logic [2:0]       read_high;

  assign bist_complete = ~bist_pending & ~bist_running & (&bist_done);

  always_comb begin
    read_value = 32'h0;
    case (read_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_STATUS: begin
        read_value[0]    = core_ready;
        read_value[1]    = frame_open;
        read_value[2]    = drain;
        read_value[7:4]  = part_busy;
        read_value[11:8] = root_enable;
      end
      WORD_POWER: begin
        read_value[3:0] = power;
      end
      WORD_BIST_STATUS: begin
        read_value[0]    = bist_pending | bist_running;
        read_value[1]    = bist_complete;
        read_value[2]    = bist_ignored;
        read_value[19:4] = bist_fail;
      end
      WORD_OBSTACLE: begin
        read_value[9:0] = cfg_obstacle;
      end
      WORD_STEP: begin
        read_value[9:0] = cfg_step;
      end
      WORD_GROUND: begin
        read_value[9:0] = cfg_ground;
      end
      default: begin
        read_value = 32'h0;
      end
    endcase
  end

  logic read_take;
  logic read_step;

  assign read_take = read_request & ~read_ack & ~read_step & core_ready;

  // The slave samples the acknowledge, so it takes the reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= 1'b0;
      read_ack  <= 1'b0;
    end else begin
      read_step <= read_take;
      if (read_step) begin
        read_ack <= read_request;
      end else if (!read_request) begin
        read_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      for (int g = 0; g < 8; g++) begin
        ring_group[g] <= bound[{3'(g), read_word[2:0]}];
      end
      register_value <= read_value;
      read_ring      <= (read_word[9:6] == PAGE_RING);
      read_high      <= read_word[5:3];
    end
  end

  // The control slave samples this register, so it takes the reset
  // synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_ring) begin
      read_data <= {18'h0, ring_group[read_high]};
    end else begin
      read_data <= register_value;
    end
  end

endmodule
