// One decoder port. Beats are registered at the pins, held in a two-beat
// queue and taken one a cycle into the CRC engines and the beat packer, which
// writes two beats a word into the port's ring. The first beat of a block
// sends a lookup; with the context known the port checks the tag, starts the
// shift factor and CBG index, and at the block's end sends one fold request
// and one block record. A port holds at most one block that is not closed.
module tbr_ingress #(
  parameter ENTRY_BITS = 5
) (
  input                   clk,
  input                   reset_n,
  input                   scan_en,

  input                   core_ready,
  input                   core_accept,
  input  [67:0]           core_bases,

  input                   stream_tvalid,
  output                  stream_tready,
  input  [63:0]           stream_tdata,
  input  [7:0]            stream_tkeep,
  input                   stream_tlast,
  input  [17:0]           stream_tuser,

  output                  lookup_valid,
  output [7:0]            lookup_context,
  input                   lookup_done,
  input  [ENTRY_BITS-1:0] lookup_entry,
  input  [55:0]           lookup_info,

  output                  fold_valid,
  input                   fold_ready,
  output [ENTRY_BITS-1:0] fold_entry,
  output [7:0]            fold_index,
  output [2:0]            fold_cbg,
  output [1:0]            fold_status,
  output [23:0]           fold_residue,
  output [23:0]           fold_factor,

  output                  record_valid,
  input                   record_ready,
  output [8:0]            record_start,
  output [6:0]            record_words,
  output [6:0]            record_read,
  output [ENTRY_BITS-1:0] record_entry,
  output [39:0]           record_address,
  output [10:0]           record_bytes,

  output                  word_valid,
  output [127:0]          word_data,
  output [8:0]            word_address,
  input  [9:0]            ring_free,

  output                  block_event
);

  localparam IDLE = 2'd0;
  localparam STREAM = 2'd1;
  localparam CLOSE = 2'd2;

  localparam [1:0] PASSED = 2'd0;
  localparam [1:0] FAILED = 2'd1;
  localparam [1:0] REJECTED = 2'd2;

  // A block longer than 1,056 bytes fails its length check, and only its
  // first 66 words are kept, so a runaway block cannot fill the ring.
  localparam [7:0] MAX_BEATS = 8'd132;

  // Beats a C >= 2 block carries before its payload can end (P >= 238)
  localparam [7:0] OPEN_BEATS = 8'd28;

  // Words the ring must have free to start a word: covers words between the
  // take and the pair's count, plus the registered compare.
  localparam [9:0] RING_MARGIN = 10'd8;

  // The shift factor is final 18 cycles after its start
  localparam [4:0] SOLVE_CYCLES = 5'd18;

  // Pin registers
  reg         ready_q;
  reg         taken_q;
  reg         in_valid_q;
  reg [63:0]  in_data_q;
  reg [7:0]   in_keep_q;
  reg         in_last_q;
  reg [17:0]  in_user_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      taken_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      taken_q <= ready_q;
      in_valid_q <= stream_tvalid;
    end
  end

  always @(posedge clk) begin
    in_data_q <= stream_tdata;
    in_keep_q <= stream_tkeep;
    in_last_q <= stream_tlast;
    in_user_q <= stream_tuser;
  end

  wire in_beat = in_valid_q && taken_q;

  // Beat queue, bypassed when empty
  wire        take;
  wire        hold_valid;
  wire [90:0] hold_data;
  wire [1:0]  hold_count;

  wire        head_valid = hold_valid || in_beat;
  wire [90:0] head = hold_valid ? hold_data : {in_user_q, in_last_q, in_keep_q, in_data_q};
  wire [63:0] beat_data = head[63:0];
  wire [7:0]  beat_keep = head[71:64];
  wire        beat_last = head[72];
  wire [17:0] beat_user = head[90:73];

  wire hold_push = in_beat && !(take && !hold_valid);
  wire hold_pop = take && hold_valid;

  tbr_fifo #(
    .WIDTH        (91),
    .DEPTH        (2),
    .POINTER_BITS (1),
    .COUNT_BITS   (2)
  ) u_hold (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (hold_push),
    .push_data ({in_user_q, in_last_q, in_keep_q, in_data_q}),
    .pop       (hold_pop),
    .pop_data  (hold_data),
    .valid     (hold_valid),
    .count     (hold_count)
  );

  // The queue takes the beat in the pin register and the beat that the
  // current tready may still admit, so tready looks two beats ahead.
  wire [2:0] hold_next = {1'b0, hold_count} + {2'b0, hold_push} - {2'b0, hold_pop};
  wire       room_next = (hold_next + {2'b0, ready_q}) <= 3'd1;

  reg ring_ok_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      ring_ok_q <= 1'b0;
    end else begin
      ready_q <= core_ready && core_accept && ring_ok_q && room_next;
      ring_ok_q <= ring_free >= RING_MARGIN;
    end
  end

  // Block state
  wire        closing;
  reg         fold_valid_q;
  reg         record_valid_q;
  reg [1:0]   state_q;
  reg [7:0]   beat_count_q;
  reg         keep_ok_q;
  reg [7:0]   last_keep_q;
  reg [6:0]   words_q;
  reg [8:0]   write_pointer_q;
  reg [8:0]   start_word_q;
  reg [63:0]  low_q;
  reg [17:0]  tag_q;

  wire [7:0]  beat_index = (state_q == IDLE) ? 8'd0 : beat_count_q;
  wire        beat_kept = beat_index < MAX_BEATS;
  wire        word_start = !beat_index[0] && beat_kept;
  wire        word_end = beat_kept && (beat_index[0] || beat_last);

  // Context fields and the values derived from them
  reg                  lookup_valid_q;
  reg                  setup_q;
  reg [ENTRY_BITS-1:0] entry_q;
  reg [7:0]            blocks_q;
  reg [10:0]           payload_q;
  reg                  kind_q;
  reg [3:0]            groups_q;
  reg [7:0]            cbgti_q;
  reg [18:0]           offset_q;
  reg                  slot_q;
  reg [1:0]            tx_q;
  reg                  granted_q;
  reg                  done_q;

  reg                  limits_q;
  reg                  multiple_q;
  reg                  reject_q;
  reg [7:0]            end_beat_q;
  // Bit 0 of the last beat's keep is always set, so it is not stored.
  reg [7:1]            end_keep_q;
  reg [8:0]            expect_beats_q;
  reg [7:0]            expect_keep_q;
  reg [10:0]           write_bytes_q;
  reg [6:0]            read_words_q;
  reg [4:0]            solve_q;

  // The new-data flag of the context plays no part in a port's checks
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_ndi = lookup_info[51];
  /* verilator lint_on UNUSEDSIGNAL */

  wire [7:0] tag_index = tag_q[15:8];
  wire [1:0] tag_tx = tag_q[17:16];
  wire       reject_now = !granted_q || done_q || tx_q != tag_tx || tag_index >= blocks_q;

  // Take rules
  wire ring_needed = word_start && !ring_ok_q;
  wire payload_wait = !limits_q && beat_count_q >= OPEN_BEATS;
  wire take_first = (state_q == IDLE) && head_valid && core_ready && !ring_needed;
  wire take_next = (state_q == STREAM) && head_valid && !ring_needed && !payload_wait;
  assign take = take_first || take_next;

  // Where the next beat lies against the payload's end, registered
  reg        end_beat_now_q;
  reg        past_end_q;

  wire [7:0] index_next = !take ? beat_count_q : (beat_index == 8'hFF) ? 8'hFF : beat_index + 8'd1;
  wire       known_next = (state_q != IDLE) && !closing && (limits_q || setup_q);

  always @(posedge clk) begin
    end_beat_now_q <= known_next && multiple_q && index_next == end_beat_q;
    past_end_q <= known_next && multiple_q && index_next > end_beat_q;
  end

  // CRC engines on the gated clock
  wire gated_clk;
  wire gate_enable = (state_q != IDLE) || take_first || !reset_n;

  tbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  wire [63:0] keep_mask;
  wire [7:0]  payload_keep = end_beat_now_q ? (beat_keep & {end_keep_q, 1'b1}) : beat_keep;
  wire [63:0] payload_mask;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_mask
      assign keep_mask[8*b +: 8] = {8{beat_keep[b]}};
      assign payload_mask[8*b +: 8] = {8{payload_keep[b]}};
    end
  endgenerate

  reg  [23:0] crc_b_q;
  reg  [23:0] crc_a_q;
  reg  [15:0] crc_16_q;
  wire [23:0] crc_b_next;
  wire [23:0] crc_a_next;
  wire [15:0] crc_16_next;

  tbr_crc64 #(
    .WIDTH (24),
    .POLY  (24'h800063)
  ) u_crc_b (
    .state (crc_b_q),
    .data  (beat_data & keep_mask),
    .next  (crc_b_next)
  );

  tbr_crc64 #(
    .WIDTH (24),
    .POLY  (24'h864CFB)
  ) u_crc_a (
    .state (crc_a_q),
    .data  (beat_data & payload_mask),
    .next  (crc_a_next)
  );

  tbr_crc64 #(
    .WIDTH (16),
    .POLY  (16'h1021)
  ) u_crc_16 (
    .state (crc_16_q),
    .data  (beat_data & keep_mask),
    .next  (crc_16_next)
  );

  // The engines are cleared as a block closes, so a first beat starts from zero
  always @(posedge gated_clk) begin
    if (!reset_n || closing) begin
      crc_b_q <= 24'd0;
      crc_a_q <= 24'd0;
      crc_16_q <= 16'd0;
    end else if (take) begin
      crc_b_q <= crc_b_next;
      crc_16_q <= crc_16_next;
      if (!past_end_q)
        crc_a_q <= crc_a_next;
    end
  end

  // Shift factor on the gated clock
  wire [23:0] factor;
  wire [2:0]  payload_lane = payload_q[2:0] - 3'd1;

  tbr_shift_factor #(
    .POLY (24'h864CFB)
  ) u_factor (
    .clk     (gated_clk),
    .start   (setup_q),
    .count   (blocks_q - 8'd1 - tag_index),
    .payload (payload_q),
    .zeros   (~payload_lane),
    .factor  (factor)
  );

  // CBG index
  wire       cbg_busy;
  wire [2:0] cbg;

  tbr_cbg_index u_cbg (
    .clk     (clk),
    .reset_n (reset_n),
    .start   (setup_q),
    .blocks  (blocks_q),
    .groups  (groups_q),
    .index   (tag_index),
    .busy    (cbg_busy),
    .cbg     (cbg)
  );

  // Byte offset i P, eight shift-and-add steps
  reg [18:0] offset_product_q;
  reg [7:0]  multiplier_q;
  reg [3:0]  multiply_steps_q;
  reg [25:0] address_partial_q;
  reg [20:0] address_low_q;
  reg [19:0] base_high_q;
  reg [5:0]  partial_high_q;
  reg [39:0] address_q;
  reg [2:0]  address_ready_q;

  always @(posedge clk) begin
    if (setup_q) begin
      offset_product_q <= 19'd0;
      multiplier_q <= tag_index;
      multiply_steps_q <= (tag_index == 8'd0) ? 4'd0 : 4'd8;
    end else if (multiply_steps_q != 4'd0) begin
      offset_product_q <= {offset_product_q[17:0], 1'b0} + (multiplier_q[7] ? {8'd0, payload_q} : 19'd0);
      multiplier_q <= {multiplier_q[6:0], 1'b0};
      multiply_steps_q <= multiply_steps_q - 4'd1;
    end
  end

  // PDU base plus byte offset, in halves over three cycles
  wire [39:0] block_base = {slot_q ? core_bases[67:34] : core_bases[33:0], 6'd0};

  always @(posedge clk) begin
    address_partial_q <= {1'b0, offset_q, 6'd0} + {7'd0, offset_product_q};
    address_low_q <= {1'b0, block_base[19:0]} + {1'b0, address_partial_q[19:0]};
    base_high_q <= block_base[39:20];
    partial_high_q <= address_partial_q[25:20];
    address_q <= {base_high_q + {14'd0, partial_high_q} + {19'd0, address_low_q[20]}, address_low_q[19:0]};
    if (setup_q)
      address_ready_q <= 3'd0;
    else
      address_ready_q <= {address_ready_q[1:0], multiply_steps_q == 4'd0};
  end

  // Close checks
  // The fold leaves as soon as the block's status is known and the record
  // follows once the byte address is ready, since only the record needs it.
  // This keeps the address adders out of the feedback latency.
  reg  fold_sent_q;
  wire solved = limits_q && solve_q == 5'd0 && !cbg_busy && !setup_q;
  wire fold_closing = (state_q == CLOSE) && solved && !fold_sent_q && !fold_valid_q;

  assign closing = (state_q == CLOSE) && fold_sent_q && !record_valid_q && address_ready_q[2];

  wire length_ok = {1'b0, beat_count_q} == expect_beats_q && last_keep_q == expect_keep_q &&
                   expect_beats_q <= {1'b0, MAX_BEATS};
  wire crc_ok = multiple_q ? (crc_b_q == 24'd0) : (kind_q ? (crc_16_q == 16'd0) : (crc_a_q == 24'd0));
  wire cbg_missing = cbgti_q != 8'd0 && !cbgti_q[cbg];
  wire [1:0] status = (reject_q || cbg_missing) ? REJECTED :
                      (keep_ok_q && length_ok && crc_ok) ? PASSED : FAILED;

  // Block state and packer
  always @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      write_pointer_q <= 9'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_first)
            state_q <= beat_last ? CLOSE : STREAM;
        end
        STREAM: begin
          if (take_next && beat_last)
            state_q <= CLOSE;
        end
        CLOSE: begin
          if (closing)
            state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (take && word_end)
        write_pointer_q <= write_pointer_q + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      beat_count_q <= index_next;
      if (beat_last)
        last_keep_q <= beat_keep;
      if (!beat_index[0])
        low_q <= beat_data;
    end
    if (take_first) begin
      keep_ok_q <= 1'b1;
      words_q <= 7'd0;
      start_word_q <= write_pointer_q;
      tag_q <= beat_user;
    end
    if (take && !beat_last && beat_keep != 8'hFF)
      keep_ok_q <= 1'b0;
    if (take && word_end)
      words_q <= (take_first ? 7'd0 : words_q) + 7'd1;
  end

  // Ring word
  reg         word_valid_q;
  reg [127:0] word_data_q;
  reg [8:0]   word_address_q;

  always @(posedge clk) begin
    if (!reset_n)
      word_valid_q <= 1'b0;
    else
      word_valid_q <= take && word_end;
  end

  always @(posedge clk) begin
    if (take && word_end) begin
      word_data_q <= beat_index[0] ? {beat_data, low_q} : {64'd0, beat_data};
      word_address_q <= write_pointer_q;
    end
  end

  // Lookup and context fields
  wire [11:0] expect_length = (lookup_info[7:0] >= 8'd2) ? {1'b0, lookup_info[18:8]} + 12'd3 : {1'b0, lookup_info[18:8]};

  always @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_q <= 1'b0;
      setup_q <= 1'b0;
      limits_q <= 1'b0;
      solve_q <= 5'd0;
    end else begin
      if (take_first)
        lookup_valid_q <= 1'b1;
      else if (lookup_done)
        lookup_valid_q <= 1'b0;
      setup_q <= lookup_valid_q && lookup_done;
      if (take_first)
        limits_q <= 1'b0;
      else if (setup_q)
        limits_q <= 1'b1;
      if (setup_q)
        solve_q <= (multiple_q && !reject_now) ? SOLVE_CYCLES : 5'd0;
      else if (solve_q != 5'd0)
        solve_q <= solve_q - 5'd1;
    end
  end

  // Values that follow from the context alone
  wire [10:0] end_byte = lookup_info[18:8] - 11'd1;
  wire [8:0]  expect_beats = expect_length[11:3] + {8'd0, expect_length[2:0] != 3'd0};

  always @(posedge clk) begin
    if (lookup_valid_q && lookup_done) begin
      entry_q <= lookup_entry;
      blocks_q <= lookup_info[7:0];
      payload_q <= lookup_info[18:8];
      kind_q <= lookup_info[19];
      groups_q <= lookup_info[23:20];
      cbgti_q <= lookup_info[31:24];
      offset_q <= lookup_info[50:32];
      slot_q <= lookup_info[54];
      tx_q <= lookup_info[53:52];
      granted_q <= lookup_info[7:0] != 8'd0;
      done_q <= lookup_info[55];
      multiple_q <= lookup_info[7:0] >= 8'd2;
      end_beat_q <= end_byte[10:3];
      end_keep_q <= 7'h7F >> (3'd7 - end_byte[2:0]);
      expect_beats_q <= expect_beats;
      expect_keep_q <= (expect_length[2:0] == 3'd0) ? 8'hFF : ~(8'hFF << expect_length[2:0]);
    end
    if (setup_q)
      reject_q <= reject_now;
  end

  // Bytes to write from the registered fields, and the words to read from
  // those a cycle later; only the record needs them, at the block's close.
  wire [11:0] write_length = multiple_q ?
                             ((tag_index == blocks_q - 8'd1) ? {1'b0, payload_q} - 12'd3 : {1'b0, payload_q}) :
                             (kind_q ? {1'b0, payload_q} - 12'd2 : {1'b0, payload_q} - 12'd3);

  always @(posedge clk) begin
    if (setup_q)
      write_bytes_q <= write_length[11] ? 11'd0 : write_length[10:0];
    read_words_q <= write_bytes_q[10:4] + {6'd0, write_bytes_q[3:0] != 4'd0};
  end

  // Fold request and block record
  reg [ENTRY_BITS-1:0] fold_entry_q;
  reg [7:0]            fold_index_q;
  reg [2:0]            fold_cbg_q;
  reg [1:0]            fold_status_q;
  reg [23:0]           fold_residue_q;
  reg [23:0]           fold_factor_q;
  reg [ENTRY_BITS-1:0] record_entry_q;
  reg [8:0]            record_start_q;
  reg [6:0]            record_words_q;
  reg [6:0]            record_read_q;
  reg [39:0]           record_address_q;
  reg [10:0]           record_bytes_q;
  reg                  block_event_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      fold_valid_q <= 1'b0;
      fold_sent_q <= 1'b0;
      record_valid_q <= 1'b0;
      block_event_q <= 1'b0;
    end else begin
      if (fold_closing)
        fold_valid_q <= 1'b1;
      else if (fold_ready)
        fold_valid_q <= 1'b0;
      if (take_first)
        fold_sent_q <= 1'b0;
      else if (fold_closing)
        fold_sent_q <= 1'b1;
      if (closing)
        record_valid_q <= 1'b1;
      else if (record_ready)
        record_valid_q <= 1'b0;
      block_event_q <= take_first;
    end
  end

  always @(posedge clk) begin
    if (fold_closing) begin
      fold_entry_q <= entry_q;
      fold_index_q <= tag_index;
      fold_cbg_q <= cbg;
      fold_status_q <= status;
      fold_residue_q <= (multiple_q && status == PASSED) ? crc_a_q : 24'd0;
      fold_factor_q <= (multiple_q && status == PASSED) ? factor : 24'd0;
    end
    if (closing) begin
      record_entry_q <= entry_q;
      record_start_q <= start_word_q;
      record_words_q <= words_q;
      record_read_q <= read_words_q;
      record_address_q <= address_q;
      record_bytes_q <= write_bytes_q;
    end
  end

  assign stream_tready = ready_q;
  assign lookup_valid = lookup_valid_q;
  assign lookup_context = {tag_q[3:0], tag_q[7:4]};
  assign fold_valid = fold_valid_q;
  assign fold_entry = fold_entry_q;
  assign fold_index = fold_index_q;
  assign fold_cbg = fold_cbg_q;
  assign fold_status = fold_status_q;
  assign fold_residue = fold_residue_q;
  assign fold_factor = fold_factor_q;
  assign record_valid = record_valid_q;
  assign record_start = record_start_q;
  assign record_words = record_words_q;
  assign record_read = record_read_q;
  assign record_entry = record_entry_q;
  assign record_address = record_address_q;
  assign record_bytes = record_bytes_q;
  assign word_valid = word_valid_q;
  assign word_data = word_data_q;
  assign word_address = word_address_q;
  assign block_event = block_event_q;

endmodule
