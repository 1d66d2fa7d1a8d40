// One open TB of the tracker. The entry applies folds addressed to it, counts
// lookups in flight and writes outstanding, and reports its own completion one
// cycle after the fold that reached the expected count. Its registers run on
// a private gated clock that is enabled only when the entry changes, all but
// the look-ahead of the next fold's bit.
module tbr_tracker_entry (
  input          clk,
  input          reset_n,
  input          scan_en,

  input          apply_hit,
  input  [151:0] apply_index_onehot,
  input  [7:0]   apply_cbg_onehot,
  input  [1:0]   apply_status,
  input  [23:0]  apply_product,
  input  [7:0]   next_index,
  input          next_index_same,

  input          answer,
  input          wake,
  input          written,
  input          written_error,

  input          allocate,
  input  [7:0]   allocate_context,
  input          fill,
  input  [255:0] fill_data,
  input          writeback_start,
  input          release_entry,

  output [1:0]   state,
  output [7:0]   context_index,
  output [255:0] data,
  output         idle,
  output         close_ack,
  output         close_nack,
  output         error,

  output         fold_set,
  output         fold_duplicate,

  output         feedback_valid,
  output         feedback_ack,
  output [7:0]   feedback_cbg
);

  localparam STATE_FREE = 2'd0;
  localparam STATE_FILL = 2'd1;
  localparam STATE_OPEN = 2'd2;
  localparam STATE_WRITEBACK = 2'd3;

  reg  [1:0]   state_q;
  reg  [7:0]   context_q;
  reg  [255:0] data_q;
  reg  [4:0]   in_flight_q;
  reg  [5:0]   writes_q;
  reg          completing_q;
  reg          ack_q;
  reg          error_q;

  wire [151:0] bitmap = data_q[151:0];
  wire [23:0]  crc = data_q[175:152];
  wire [7:0]   passed = data_q[183:176];
  wire [7:0]   remaining = data_q[191:184];
  wire [7:0]   cbg_fail = data_q[199:192];
  wire [7:0]   blocks = data_q[207:200];
  wire [3:0]   groups = data_q[223:220];
  wire         done = data_q[255];

  // Fold
  wire status_passed = apply_status == 2'd0;
  wire status_failed = apply_status == 2'd1;
  reg  bit_was_set;
  wire set_bit = apply_hit & status_passed & !bit_was_set;
  wire duplicate = apply_hit & status_passed & bit_was_set;
  wire new_failure = apply_hit & status_failed & !bit_was_set;
  wire counted = apply_hit & !apply_status[1];
  wire remaining_nonzero = |remaining;
  wire complete = counted & (remaining == 8'd1);

  wire [151:0] bitmap_folded = bitmap | (apply_index_onehot & {152{set_bit}});
  wire [23:0]  crc_folded = crc ^ (apply_product & {24{set_bit}});
  wire [7:0]   passed_folded = passed + {7'd0, set_bit};
  wire [7:0]   remaining_folded = remaining - {7'd0, counted & remaining_nonzero};
  wire [7:0]   cbg_fail_folded = cbg_fail | (apply_cbg_onehot & {8{new_failure}});

  // Completion check, one cycle after the fold
  wire all_passed = passed == blocks;
  wire crc_zero = crc == 24'd0;
  wire tb_ack = all_passed & crc_zero;
  wire tb_crc_failure = completing_q & all_passed & !crc_zero;

  reg [7:0] group_mask;
  integer g;
  always @(*) begin
    for (g = 0; g < 8; g = g + 1) begin
      group_mask[g] = g < groups;
    end
  end

  // Whether the next fold's bit is already set, found a cycle ahead from the
  // bitmap and the bit that this cycle's fold sets. It runs on the free clock,
  // since the next index changes whether or not the entry does. A fill leaves
  // it stale for one cycle, but no fold reaches an entry that soon after.
  wire [255:0] bitmap_wide = {104'd0, bitmap};

  always @(posedge clk) begin
    bit_was_set <= !tb_crc_failure && (bitmap_wide[next_index] || (set_bit && next_index_same));
  end

  // Entry update. The clock gate's enable is taken from registered terms:
  // wake covers answer and fill, which depend on the context store's read
  // strobe and would reach the gate too late. An enable wider than the
  // changes is safe, since every register below holds when nothing happens.
  wire enable = !reset_n | apply_hit | wake | written | allocate | writeback_start | release_entry | completing_q;
  wire entry_clk;

  tbr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    if (!reset_n) begin
      state_q <= STATE_FREE;
      in_flight_q <= 5'd0;
      writes_q <= 6'd0;
      completing_q <= 1'b0;
    end else begin
      if (release_entry) begin
        state_q <= STATE_FREE;
      end else if (allocate) begin
        state_q <= STATE_FILL;
      end else if (fill) begin
        state_q <= STATE_OPEN;
      end else if (writeback_start) begin
        state_q <= STATE_WRITEBACK;
      end

      if (fill) begin
        in_flight_q <= {4'd0, answer};
      end else begin
        in_flight_q <= in_flight_q + {4'd0, answer} - {4'd0, apply_hit};
      end

      if (allocate) begin
        writes_q <= 6'd0;
      end else begin
        writes_q <= writes_q + {5'd0, set_bit} - {5'd0, written};
      end

      completing_q <= complete;
    end
  end

  always @(posedge entry_clk) begin
    if (allocate) begin
      context_q <= allocate_context;
      error_q <= 1'b0;
    end else if (written & written_error) begin
      error_q <= 1'b1;
    end

    // A refill of a context whose feedback was already given must close
    // without a second descriptor.
    if (allocate) begin
      ack_q <= 1'b0;
    end else if (completing_q) begin
      ack_q <= tb_ack;
    end

    if (fill) begin
      data_q <= fill_data;
    end else begin
      if (tb_crc_failure) begin
        data_q[151:0] <= 152'd0;
        data_q[175:152] <= 24'd0;
        data_q[183:176] <= 8'd0;
      end else begin
        data_q[151:0] <= bitmap_folded;
        data_q[175:152] <= crc_folded;
        data_q[183:176] <= passed_folded;
      end
      data_q[191:184] <= remaining_folded;
      data_q[199:192] <= cbg_fail_folded;
      data_q[255] <= done | complete;
    end
  end

  // Outputs to the tracker
  wire open = state_q == STATE_OPEN;
  wire drained = (in_flight_q == 5'd0) & (writes_q == 6'd0);

  assign state = state_q;
  assign context_index = context_q;
  assign data = data_q;
  assign idle = open & drained & !done & !completing_q;
  assign close_ack = open & drained & done & !completing_q & ack_q;
  assign close_nack = open & drained & done & !completing_q & !ack_q;
  assign error = error_q;
  assign fold_set = set_bit;
  assign fold_duplicate = duplicate;
  assign feedback_valid = completing_q;
  assign feedback_ack = completing_q & tb_ack;
  assign feedback_cbg = (all_passed ? {8{crc_zero}} : ~cbg_fail) & group_mask & {8{completing_q}};

endmodule
