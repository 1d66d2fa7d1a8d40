// Applies the grants of the active bank to their contexts, in order. A front
// pipeline reads each grant into one of four slots and computes its expected
// block count (C / M by a two-bit-a-cycle divider, then the blocks of the
// CBGs named by cbgti). A probe unit asks the tracker to give up the context,
// running up to one grant ahead, and the back end reads the context, waits
// while its descriptor is pending, merges the grant and writes it back. A
// grant that starts a TB, or reaches a context that holds no base, stores the
// commit's base slot in the context and reports the hold.
module tbr_grant_loader (
  input              clk,
  input              reset_n,

  input              start,
  input  [7:0]       start_count,
  output reg         busy,

  output reg         grant_read_enable,
  output reg [6:0]   grant_read_index,
  input  [63:0]      grant_read_data,

  output reg         probe_valid,
  output reg [7:0]   probe_context,
  input              probe_done,
  input              probe_clean,

  output reg [7:0]   pending_query_context,
  input              pending_query_bit,

  output reg         error_clear_valid,
  output reg [7:0]   error_clear_context,

  input              core_slot,
  output reg         base_hold_valid,
  output reg         base_drop_valid,
  output reg         base_drop_slot,

  output reg         store_request,
  output reg         store_write,
  output reg [7:0]   store_address,
  output [255:0]     store_write_data,
  input              store_grant,
  input              store_read_valid,
  input  [255:0]     store_read_data
);

  localparam BACK_IDLE = 2'd0;
  localparam BACK_READ = 2'd1;
  localparam BACK_WRITE = 2'd2;

  // Slots
  reg [3:0]  slot_taken;
  reg [3:0]  slot_ready;
  reg [3:0]  slot_probed;
  reg [3:0]  slot_clean;
  reg [63:0] slot_grant [0:3];
  reg [7:0]  slot_count [0:3];
  reg [3:0]  slot_groups [0:3];
  reg [7:0]  slot_cbgti [0:3];

  reg [7:0]  grant_count;
  reg [7:0]  issued;
  reg [7:0]  applied;
  reg [1:0]  issue_slot;
  reg [1:0]  back_slot;
  reg [1:0]  probe_slot;
  reg        probe_busy;

  // Front issue
  wire issue = busy && (issued != grant_count) && !slot_taken[issue_slot];

  reg       read_valid;
  reg [1:0] read_issue_slot;
  reg [1:0] read_slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      grant_read_enable <= 1'b0;
    end else begin
      read_valid <= grant_read_enable;
      grant_read_enable <= issue;
    end
  end

  always @(posedge clk) begin
    grant_read_index <= issued[6:0];
    read_issue_slot <= issue_slot;
    read_slot <= read_issue_slot;
  end

  // Divider input: M of 0 counts as 1 and M never exceeds C
  wire [7:0] grant_blocks = grant_read_data[18:11];
  wire [3:0] grant_groups_raw = grant_read_data[35:32];
  wire [7:0] blocks_min = (grant_blocks == 8'd0) ? 8'd1 : grant_blocks;
  wire [3:0] groups_min = (grant_groups_raw == 4'd0) ? 4'd1 : grant_groups_raw;
  wire [3:0] groups_effective = ({4'd0, groups_min} > blocks_min) ? blocks_min[3:0] : groups_min;

  reg [7:0] divide_blocks [0:4];
  reg [3:0] divide_groups [0:4];
  reg [7:0] divide_cbgti [0:4];
  reg [7:0] divide_quotient [0:4];
  reg [3:0] divide_remainder [0:4];
  reg [1:0] divide_slot [0:4];
  reg [4:0] divide_valid;

  always @(posedge clk) begin
    divide_blocks[0] <= blocks_min;
    divide_groups[0] <= groups_effective;
    divide_cbgti[0] <= grant_read_data[43:36];
    divide_quotient[0] <= 8'd0;
    divide_remainder[0] <= 4'd0;
    divide_slot[0] <= read_slot;
  end

  // Divider, two quotient bits a stage
  function automatic [4:0] divide_step;
    input [3:0] remainder;
    input       dividend_bit;
    input [3:0] divisor;
    reg   [4:0] trial;
    begin
      trial = {remainder, dividend_bit};
      if (trial >= {1'b0, divisor}) begin
        divide_step = {1'b1, trial[3:0] - divisor};
      end else begin
        divide_step = {1'b0, trial[3:0]};
      end
    end
  endfunction

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_divide
      wire [4:0] first = divide_step(divide_remainder[s], divide_blocks[s][7 - 2*s], divide_groups[s]);
      wire [4:0] second = divide_step(first[3:0], divide_blocks[s][6 - 2*s], divide_groups[s]);

      always @(posedge clk) begin
        divide_blocks[s + 1] <= divide_blocks[s];
        divide_groups[s + 1] <= divide_groups[s];
        divide_cbgti[s + 1] <= divide_cbgti[s];
        divide_slot[s + 1] <= divide_slot[s];
        divide_remainder[s + 1] <= second[3:0];
        divide_quotient[s + 1] <= divide_quotient[s];
        divide_quotient[s + 1][7 - 2*s] <= first[4];
        divide_quotient[s + 1][6 - 2*s] <= second[4];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      divide_valid <= 5'd0;
    end else begin
      divide_valid <= {divide_valid[3:0], read_valid};
    end
  end

  // Expected count: K2 blocks a selected group, one more in each of the first M1
  reg [7:0] groups_mask;
  reg [7:0] long_mask;
  integer g;
  always @(*) begin
    for (g = 0; g < 8; g = g + 1) begin
      groups_mask[g] = g < divide_groups[4];
      long_mask[g] = g < divide_remainder[4];
    end
  end

  function automatic [3:0] popcount;
    input [7:0] vector;
    integer i;
    begin
      popcount = 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        popcount = popcount + {3'd0, vector[i]};
      end
    end
  endfunction

  reg       count_valid;
  reg [1:0] count_slot;
  reg [7:0] count_short;
  reg [3:0] count_selected;
  reg [3:0] count_long;
  reg [3:0] count_groups;
  reg [7:0] count_cbgti;

  always @(posedge clk) begin
    if (!reset_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= divide_valid[4];
    end
  end

  always @(posedge clk) begin
    count_slot <= divide_slot[4];
    count_short <= divide_quotient[4];
    count_selected <= popcount(divide_cbgti[4] & groups_mask);
    count_long <= popcount(divide_cbgti[4] & groups_mask & long_mask);
    count_groups <= divide_groups[4];
    count_cbgti <= divide_cbgti[4] & groups_mask;
  end

  wire [11:0] count_product = count_short * count_selected;
  wire [7:0]  expected = count_product[7:0] + {4'd0, count_long};
  wire [3:0]  count_unused = count_product[11:8];

  // Slot state
  wire slot_release;
  wire probe_finish = probe_busy && probe_done;

  always @(posedge clk) begin
    if (!reset_n) begin
      slot_taken <= 4'd0;
      slot_ready <= 4'd0;
      slot_probed <= 4'd0;
    end else begin
      if (issue) begin
        slot_taken[issue_slot] <= 1'b1;
      end
      if (count_valid) begin
        slot_ready[count_slot] <= 1'b1;
      end
      if (probe_finish) begin
        slot_probed[probe_slot] <= 1'b1;
      end
      if (slot_release) begin
        slot_taken[back_slot] <= 1'b0;
        slot_ready[back_slot] <= 1'b0;
        slot_probed[back_slot] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      slot_grant[read_slot] <= grant_read_data;
    end
    if (count_valid) begin
      slot_count[count_slot] <= expected;
      slot_groups[count_slot] <= count_groups;
      slot_cbgti[count_slot] <= count_cbgti;
    end
    if (probe_finish) begin
      slot_clean[probe_slot] <= probe_clean;
    end
  end

  // Probe, at most one grant ahead of the back end
  wire [7:0] probe_tag = slot_grant[probe_slot][7:0];
  wire probe_ahead_limit = (probe_slot == back_slot + 2'd2);
  wire probe_start = busy && !probe_busy && slot_ready[probe_slot] && !slot_probed[probe_slot] && !probe_ahead_limit;

  always @(posedge clk) begin
    if (!reset_n) begin
      probe_busy <= 1'b0;
      probe_valid <= 1'b0;
      probe_slot <= 2'd0;
    end else begin
      if (start) begin
        probe_slot <= 2'd0;
      end else if (probe_start) begin
        probe_busy <= 1'b1;
        probe_valid <= 1'b1;
      end else if (probe_finish) begin
        probe_busy <= 1'b0;
        probe_valid <= 1'b0;
        probe_slot <= probe_slot + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (probe_start) begin
      probe_context <= {probe_tag[3:0], probe_tag[7:4]};
    end
  end

  // Back end
  reg  [1:0]   back_state;
  reg          data_ready;
  reg          read_after_probe;
  reg  [255:0] context_data;

  wire [62:8]  back_grant = slot_grant[back_slot][62:8];
  wire         back_probed = slot_probed[back_slot] || (probe_finish && probe_slot == back_slot);
  wire         back_clean = slot_probed[back_slot] ? slot_clean[back_slot] : probe_clean;
  wire         data_now = data_ready || store_read_valid;
  wire [255:0] context_now = store_read_valid ? store_read_data : context_data;
  wire         data_stale = !back_clean && !read_after_probe;
  wire         merge = (back_state == BACK_READ) && data_now && back_probed && !data_stale && !pending_query_bit && !store_request;
  wire         reread = (back_state == BACK_READ) && data_now && back_probed && data_stale && !store_request;
  wire         write_granted = (back_state == BACK_WRITE) && store_request && store_grant;

  // The next grant starts in the cycle its predecessor's write is granted.
  wire [1:0]   next_slot = write_granted ? back_slot + 2'd1 : back_slot;
  wire [7:0]   next_applied = write_granted ? applied + 8'd1 : applied;
  wire [7:0]   next_tag = slot_grant[next_slot][7:0];
  wire [7:0]   next_context = {next_tag[3:0], next_tag[7:4]};
  wire         next_probed = slot_probed[next_slot] || (probe_finish && probe_slot == next_slot);
  wire         back_start = busy && ((back_state == BACK_IDLE) || write_granted) && slot_ready[next_slot] && (next_applied != grant_count);

  assign slot_release = write_granted;

  // Merge
  // A context holds its base from the grant that starts its TB until its
  // descriptor is taken. The walk leaves C at 0, and a grant never stores 0,
  // so a context has been granted exactly when its C is not 0.
  wire         granted = context_now[207:200] != 8'd0;
  wire         acknowledged = context_now[255] && (context_now[183:176] == context_now[207:200]) &&
                              (context_now[175:152] == 24'd0);
  wire         holds_base = granted && !acknowledged;
  wire         new_tb = (back_grant[8] != context_now[251]) || !granted;
  wire         take_base = new_tb || !holds_base;
  wire [3:0]   merge_groups = slot_groups[back_slot];
  wire [7:0]   merge_cbgti = slot_cbgti[back_slot];
  wire         every_block = merge_cbgti == 8'd0;
  reg  [7:0]   merge_groups_mask;
  always @(*) begin
    for (g = 0; g < 8; g = g + 1) begin
      merge_groups_mask[g] = g < merge_groups;
    end
  end

  wire [7:0]   merge_blocks = (back_grant[18:11] == 8'd0) ? 8'd1 : back_grant[18:11];
  wire [7:0]   merge_sent = every_block ? merge_groups_mask : merge_cbgti;

  // A CBG that this transmission does not resend keeps its failed mark, so
  // its feedback bit stays 0 until a transmission carries it again.
  wire [7:0]   merge_cbg_fail = new_tb ? 8'd0 : (context_now[199:192] & ~merge_sent);

  wire [255:0] merged = {
    1'b0,
    take_base ? core_slot : context_now[254],
    back_grant[10:9],
    back_grant[8],
    back_grant[62:44],
    merge_sent,
    merge_groups,
    back_grant[30],
    back_grant[29:19],
    merge_blocks,
    merge_cbg_fail,
    every_block ? merge_blocks : slot_count[back_slot],
    new_tb ? 8'd0 : context_now[183:176],
    new_tb ? 24'd0 : context_now[175:152],
    new_tb ? 152'd0 : context_now[151:0]
  };

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      back_state <= BACK_IDLE;
      store_request <= 1'b0;
      data_ready <= 1'b0;
      error_clear_valid <= 1'b0;
      base_hold_valid <= 1'b0;
      base_drop_valid <= 1'b0;
      issue_slot <= 2'd0;
      back_slot <= 2'd0;
      issued <= 8'd0;
      applied <= 8'd0;
    end else begin
      error_clear_valid <= 1'b0;
      base_hold_valid <= 1'b0;
      base_drop_valid <= 1'b0;

      if (start) begin
        busy <= (start_count != 8'd0);
        grant_count <= (start_count > 8'd128) ? 8'd128 : start_count;
        issued <= 8'd0;
        applied <= 8'd0;
        issue_slot <= 2'd0;
        back_slot <= 2'd0;
      end else if (issue) begin
        issued <= issued + 8'd1;
        issue_slot <= issue_slot + 2'd1;
      end

      if (store_read_valid) begin
        data_ready <= 1'b1;
      end

      case (back_state)
        BACK_READ: begin
          if (store_request && store_grant) begin
            store_request <= 1'b0;
          end
          if (reread) begin
            store_request <= 1'b1;
            data_ready <= 1'b0;
            read_after_probe <= 1'b1;
          end else if (merge) begin
            store_request <= 1'b1;
            store_write <= 1'b1;
            back_state <= BACK_WRITE;
            error_clear_valid <= new_tb;
            base_hold_valid <= take_base;
            base_drop_valid <= holds_base && new_tb;
          end
        end
        BACK_WRITE: begin
          if (write_granted) begin
            store_request <= 1'b0;
            back_slot <= next_slot;
            applied <= next_applied;
            back_state <= BACK_IDLE;
            if (next_applied == grant_count) begin
              busy <= 1'b0;
            end
          end
        end
        default: begin
          back_state <= BACK_IDLE;
        end
      endcase

      if (back_start) begin
        store_request <= 1'b1;
        store_write <= 1'b0;
        data_ready <= 1'b0;
        read_after_probe <= next_probed;
        back_state <= BACK_READ;
      end
    end
  end

  // The top bit of a merged context is constant and is not stored.
  reg [254:0] write_body;
  assign store_write_data = {merged[255], write_body};

  always @(posedge clk) begin
    if (back_start) begin
      store_address <= next_context;
      pending_query_context <= next_context;
    end
    if (store_read_valid) begin
      context_data <= store_read_data;
    end
    if (merge) begin
      write_body <= merged[254:0];
      error_clear_context <= store_address;
      base_drop_slot <= context_now[254];
    end
  end

endmodule
