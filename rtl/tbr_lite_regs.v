// AXI4-Lite register port. The slave runs on lite_clk and serves one transfer
// at a time, a waiting write before a waiting read. Writes that reach the core
// (grant window, COMMIT, the STATUS clear) are handed over through a request
// and acknowledge pair; the core takes a request only in the cycle after a
// lite_clk edge, so each transfer is taken once, and the B response waits for
// the core's answer. The core side also keeps the core copies of accept and
// of two PDU bases with a count of the contexts holding each, the counters,
// STATUS and the lite_phase checker.
module tbr_lite_regs (
  input              lite_clk,
  input              lite_reset_n,

  input              s_axil_awvalid,
  output reg         s_axil_awready,
  input  [11:0]      s_axil_awaddr,
  input              s_axil_wvalid,
  output reg         s_axil_wready,
  input  [31:0]      s_axil_wdata,
  input  [3:0]       s_axil_wstrb,
  output reg         s_axil_bvalid,
  input              s_axil_bready,
  output reg [1:0]   s_axil_bresp,
  input              s_axil_arvalid,
  output reg         s_axil_arready,
  input  [11:0]      s_axil_araddr,
  output reg         s_axil_rvalid,
  input              s_axil_rready,
  output reg [31:0]  s_axil_rdata,
  output reg [1:0]   s_axil_rresp,

  input              clk,
  input              reset_n,
  input              lite_phase,
  input              core_ready,
  input              loader_busy,
  input              active_bank,

  output reg         core_accept,
  output reg [67:0]  core_bases,
  output reg         core_slot,
  input              base_hold_valid,
  input              base_drop_valid,
  input              base_drop_slot,
  input              base_release_valid,
  input              base_release_slot,
  output reg         commit_valid,
  output reg [7:0]   commit_count,
  input              commit_taken,
  input              commit_refused,
  output reg         grant_write_valid,
  output reg [6:0]   grant_write_index,
  output reg [63:0]  grant_write_data,
  output reg [63:0]  grant_write_mask,

  input  [3:0]       event_block_in,
  input              event_passed,
  input              event_failed,
  input              event_duplicate,
  input              event_rejected,
  input              event_ack,
  input              event_nack,
  input              event_write_error
);

  localparam [1:0] RESPONSE_OKAY = 2'b00;
  localparam [1:0] RESPONSE_SLVERR = 2'b10;

  localparam [1:0] KIND_GRANT = 2'd0;
  localparam [1:0] KIND_COMMIT = 2'd1;
  localparam [1:0] KIND_STATUS = 2'd2;

  localparam [2:0] LITE_IDLE = 3'd0;
  localparam [2:0] LITE_WAIT = 3'd1;
  localparam [2:0] LITE_WRITE_RESPONSE = 3'd2;
  localparam [2:0] LITE_READ_RESPONSE = 3'd3;

  // Core registers read by the lite side
  reg        core_ack;
  reg        core_ack_error;
  reg        phase_error;

  wire [31:0] count_blocks_in;
  wire [31:0] count_passed;
  wire [31:0] count_failed;
  wire [31:0] count_duplicate;
  wire [31:0] count_rejected;
  wire [31:0] count_ack;
  wire [31:0] count_nack;
  wire [31:0] count_write_errors;

  wire       core_busy = !core_ready;
  wire [31:0] status_word = {28'd0, phase_error, active_bank, loader_busy, core_busy};

  // Address channels
  reg        write_address_held;
  reg        write_data_held;
  reg        read_address_held;
  reg [11:0] write_address;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;
  reg [11:0] read_address;
  reg [2:0]  lite_state;

  reg        ctrl_accept;
  reg [39:6] base;

  reg        request_valid;
  reg [1:0]  request_kind;
  reg [6:0]  request_index;
  reg [63:0] request_data;
  reg [63:0] request_mask;
  reg [7:0]  request_count;

  wire write_address_take = s_axil_awvalid && s_axil_awready;
  wire write_data_take = s_axil_wvalid && s_axil_wready;
  wire read_address_take = s_axil_arvalid && s_axil_arready;
  wire write_done = s_axil_bvalid && s_axil_bready;
  wire read_done = s_axil_rvalid && s_axil_rready;

  wire write_address_next = (write_address_held || write_address_take) && !write_done;
  wire write_data_next = (write_data_held || write_data_take) && !write_done;
  wire read_address_next = (read_address_held || read_address_take) && !read_done;

  always @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      read_address_held <= read_address_next;
      s_axil_awready <= !write_address_next;
      s_axil_wready <= !write_data_next;
      s_axil_arready <= !read_address_next;
    end
  end

  always @(posedge lite_clk) begin
    if (write_address_take) begin
      write_address <= s_axil_awaddr;
    end
    if (write_data_take) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (read_address_take) begin
      read_address <= s_axil_araddr;
    end
  end

  // Write decode
  wire [9:0]  write_word = write_address[11:2];
  wire        write_grant_window = write_address[11:10] == 2'b01;
  wire        write_ctrl = write_word == 10'h001;
  wire        write_status = write_word == 10'h002;
  wire        write_base_low = write_word == 10'h003;
  wire        write_base_high = write_word == 10'h004;
  wire        write_commit = write_word == 10'h005;
  wire        write_read_only = (write_word == 10'h000) || ((write_word >= 10'h008) && (write_word <= 10'h00F));
  wire        write_to_core = write_grant_window || write_commit || (write_status && write_strobe[0] && write_data[3]);
  wire        write_refused = (write_grant_window || write_commit) && core_busy;
  wire        write_mapped = write_grant_window || write_ctrl || write_status || write_base_low ||
                             write_base_high || write_commit || write_read_only;
  wire [31:0] strobe_bits = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Read decode
  wire [9:0]  read_word = read_address[11:2];
  reg  [31:0] read_value;
  reg         read_mapped;

  always @(*) begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    if (read_address[11:10] == 2'b01) begin
      read_value = 32'd0;
    end else begin
      case (read_word)
        10'h000: read_value = 32'h54425201;
        10'h001: read_value = {31'd0, ctrl_accept};
        10'h002: read_value = status_word;
        10'h003: read_value = {base[31:6], 6'd0};
        10'h004: read_value = {24'd0, base[39:32]};
        10'h005: read_value = 32'd0;
        10'h008: read_value = count_blocks_in;
        10'h009: read_value = count_passed;
        10'h00A: read_value = count_failed;
        10'h00B: read_value = count_duplicate;
        10'h00C: read_value = count_rejected;
        10'h00D: read_value = count_ack;
        10'h00E: read_value = count_nack;
        10'h00F: read_value = count_write_errors;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // Transfer sequencing
  always @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      lite_state <= LITE_IDLE;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      request_valid <= 1'b0;
      ctrl_accept <= 1'b0;
      base <= 34'd0;
    end else begin
      case (lite_state)
        LITE_IDLE: begin
          if (write_address_held && write_data_held) begin
            if (write_to_core && !write_refused) begin
              if (!core_ack) begin
                request_valid <= 1'b1;
                lite_state <= LITE_WAIT;
              end
            end else begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= (write_mapped && !write_refused) ? RESPONSE_OKAY : RESPONSE_SLVERR;
              lite_state <= LITE_WRITE_RESPONSE;
              if (write_ctrl && write_strobe[0]) begin
                ctrl_accept <= write_data[0];
              end
              if (write_base_low) begin
                base[31:6] <= (base[31:6] & ~strobe_bits[31:6]) | (write_data[31:6] & strobe_bits[31:6]);
              end
              if (write_base_high && write_strobe[0]) begin
                base[39:32] <= write_data[7:0];
              end
            end
          end else if (read_address_held) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
            lite_state <= LITE_READ_RESPONSE;
          end
        end
        LITE_WAIT: begin
          if (core_ack) begin
            request_valid <= 1'b0;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= core_ack_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            lite_state <= LITE_WRITE_RESPONSE;
          end else if (core_busy && (request_kind != KIND_STATUS)) begin
            request_valid <= 1'b0;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= RESPONSE_SLVERR;
            lite_state <= LITE_WRITE_RESPONSE;
          end
        end
        LITE_WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            lite_state <= LITE_IDLE;
          end
        end
        LITE_READ_RESPONSE: begin
          if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            lite_state <= LITE_IDLE;
          end
        end
        default: begin
          lite_state <= LITE_IDLE;
        end
      endcase
    end
  end

  always @(posedge lite_clk) begin
    if (lite_state == LITE_IDLE) begin
      request_kind <= write_grant_window ? KIND_GRANT : (write_commit ? KIND_COMMIT : KIND_STATUS);
      request_index <= write_address[9:3];
      request_data <= {write_data, write_data};
      request_mask <= write_address[2] ? {strobe_bits, 32'd0} : {32'd0, strobe_bits};
      request_count <= write_data[7:0] & strobe_bits[7:0];
    end
  end

  // Core side: lite_phase checker
  reg       phase_q;
  reg       phase_previous;
  reg [1:0] phase_samples;

  wire take = phase_q;
  wire phase_repeat = (phase_samples == 2'd2) && (phase_q == phase_previous);

  always @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= 1'b0;
      phase_previous <= 1'b0;
      phase_samples <= 2'd0;
    end else begin
      phase_q <= lite_phase;
      phase_previous <= phase_q;
      if (phase_samples != 2'd2) begin
        phase_samples <= phase_samples + 2'd1;
      end
    end
  end

  // Core side: requests from the register port
  reg        commit_check;
  reg        commit_waiting;
  reg        hold_accept;
  reg [39:6] hold_base;

  wire request_new = take && request_valid && !core_ack && !commit_waiting;

  // Contexts holding each base. A grant that takes a base counts up on the
  // commit's slot, and a new TB over a held base or a descriptor counts down.
  reg  [8:0] held_count [0:1];
  integer    s;

  always @(posedge clk) begin
    for (s = 0; s < 2; s = s + 1) begin
      if (!reset_n) begin
        held_count[s] <= 9'd0;
      end else begin
        held_count[s] <= held_count[s]
                         + {8'd0, base_hold_valid && core_slot == s[0]}
                         - {8'd0, base_drop_valid && base_drop_slot == s[0]}
                         - {8'd0, base_release_valid && base_release_slot == s[0]};
      end
    end
  end

  // Base slot of a commit: the kept base equal to BASE, or else the other one
  // if no context holds it. The current slot is never taken as free, because
  // the counts of the last grants applied reach here a few cycles late.
  wire base_match0 = core_bases[33:0] == hold_base;
  wire base_match1 = core_bases[67:34] == hold_base;
  wire base_match_current = core_slot ? base_match1 : base_match0;
  wire base_match_other = core_slot ? base_match0 : base_match1;
  wire base_other_free = (core_slot ? held_count[0] : held_count[1]) == 9'd0;
  wire base_pick = base_match_current ? core_slot : !core_slot;
  wire base_room = base_match_current || base_match_other || base_other_free;

  always @(posedge clk) begin
    if (!reset_n) begin
      core_ack <= 1'b0;
      core_ack_error <= 1'b0;
      commit_check <= 1'b0;
      commit_valid <= 1'b0;
      commit_waiting <= 1'b0;
      grant_write_valid <= 1'b0;
      core_accept <= 1'b0;
      core_bases <= 68'd0;
      core_slot <= 1'b0;
      phase_error <= 1'b0;
    end else begin
      grant_write_valid <= 1'b0;

      if (request_new) begin
        case (request_kind)
          KIND_GRANT: begin
            grant_write_valid <= core_ready;
            core_ack <= 1'b1;
            core_ack_error <= !core_ready;
          end
          KIND_COMMIT: begin
            if (core_ready) begin
              commit_check <= 1'b1;
              commit_waiting <= 1'b1;
            end else begin
              core_ack <= 1'b1;
              core_ack_error <= 1'b1;
            end
          end
          default: begin
            core_ack <= 1'b1;
            core_ack_error <= 1'b0;
          end
        endcase
      end else if (take && !request_valid && core_ack) begin
        core_ack <= 1'b0;
      end

      // A commit that needs a third base is refused before the banks swap.
      if (commit_check) begin
        commit_check <= 1'b0;
        if (base_room) begin
          commit_valid <= 1'b1;
        end else begin
          commit_waiting <= 1'b0;
          core_ack <= 1'b1;
          core_ack_error <= 1'b1;
        end
      end

      if (commit_waiting && (commit_taken || commit_refused)) begin
        commit_valid <= 1'b0;
        commit_waiting <= 1'b0;
        core_ack <= 1'b1;
        core_ack_error <= commit_refused;
        if (commit_taken) begin
          core_accept <= hold_accept;
          core_slot <= base_pick;
          if (base_pick) begin
            core_bases[67:34] <= hold_base;
          end else begin
            core_bases[33:0] <= hold_base;
          end
        end
      end

      if (phase_repeat) begin
        phase_error <= 1'b1;
      end else if (request_new && (request_kind == KIND_STATUS)) begin
        phase_error <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (request_new) begin
      grant_write_index <= request_index;
      grant_write_data <= request_data;
      grant_write_mask <= request_mask;
      commit_count <= request_count;
      hold_accept <= ctrl_accept;
      hold_base <= base;
    end
  end

  // Core side: counters
  // Events are registered here first, as most come from across the strip.
  // Each counter is kept in two halves with the lower half's carry registered,
  // and it is read with that carry added, so a read always sees the whole count.
  reg  [3:0]   block_in_q;
  reg  [6:0]   event_q;
  wire [2:0]   blocks_in_step = {2'd0, block_in_q[0]} + {2'd0, block_in_q[1]} +
                                {2'd0, block_in_q[2]} + {2'd0, block_in_q[3]};
  wire [23:0]  count_step = {{2'd0, event_q[6]}, {2'd0, event_q[5]}, {2'd0, event_q[4]},
                             {2'd0, event_q[3]}, {2'd0, event_q[2]}, {2'd0, event_q[1]},
                             {2'd0, event_q[0]}, blocks_in_step};
  wire [255:0] count_value;

  always @(posedge clk) begin
    if (!reset_n) begin
      block_in_q <= 4'd0;
      event_q <= 7'd0;
    end else begin
      block_in_q <= event_block_in;
      event_q <= {event_write_error, event_nack, event_ack, event_rejected,
                  event_duplicate, event_failed, event_passed};
    end
  end

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_count
      reg  [15:0] low_q;
      reg         carry_q;
      reg  [15:0] high_q;
      wire [16:0] low_sum = {1'b0, low_q} + {14'd0, count_step[3*c +: 3]};
      wire [15:0] high = high_q + {15'd0, carry_q};

      always @(posedge clk) begin
        if (!reset_n) begin
          low_q <= 16'd0;
          carry_q <= 1'b0;
          high_q <= 16'd0;
        end else begin
          low_q <= low_sum[15:0];
          carry_q <= low_sum[16];
          high_q <= high;
        end
      end

      assign count_value[32*c +: 32] = {high, low_q};
    end
  endgenerate

  assign count_blocks_in = count_value[31:0];
  assign count_passed = count_value[63:32];
  assign count_failed = count_value[95:64];
  assign count_duplicate = count_value[127:96];
  assign count_rejected = count_value[159:128];
  assign count_ack = count_value[191:160];
  assign count_nack = count_value[223:192];
  assign count_write_errors = count_value[255:224];

endmodule
