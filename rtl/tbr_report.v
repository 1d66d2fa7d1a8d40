// Feedback and descriptors. Feedback from the tracker goes through an
// eight-deep queue to the registered fb_* port. Descriptor-pending and error
// bits are kept per context; a round-robin scan over sixteen groups of
// sixteen contexts picks a pending context, reads its C, P, offset and base
// slot from the context store, clears its bits and forms the descriptor in
// three stages, releasing the context's hold on its base.
module tbr_report (
  input              clk,
  input              reset_n,

  input              feedback_valid,
  input  [7:0]       feedback_context,
  input  [1:0]       feedback_tx,
  input              feedback_ack,
  input  [7:0]       feedback_cbg,
  output reg [3:0]   feedback_room,

  output reg         fb_valid,
  input              fb_ready,
  output reg [3:0]   fb_ue,
  output reg [3:0]   fb_harq,
  output reg [1:0]   fb_tx,
  output reg         fb_ack,
  output reg [7:0]   fb_cbg,

  input              pending_set_valid,
  input  [7:0]       pending_set_context,
  input              pending_set_error,
  input              error_set_valid,
  input  [7:0]       error_set_context,
  input              error_clear_valid,
  input  [7:0]       error_clear_context,
  input  [7:0]       pending_query_context,
  output reg         pending_query_bit,

  output reg         store_request,
  output reg [7:0]   store_address,
  input              store_grant,
  input              store_read_valid,
  input  [255:0]     store_read_data,

  input  [67:0]      core_bases,
  output reg         base_release_valid,
  output reg         base_release_slot,

  output reg         desc_valid,
  input              desc_ready,
  output reg [3:0]   desc_ue,
  output reg [3:0]   desc_harq,
  output reg [39:0]  desc_address,
  output reg [17:0]  desc_bytes,
  output reg         desc_error
);

  localparam DESC_SCAN = 3'd0;
  localparam DESC_PICK = 3'd1;
  localparam DESC_READ = 3'd2;
  localparam DESC_WAIT = 3'd3;
  localparam DESC_SUM = 3'd4;
  localparam DESC_TOTAL = 3'd5;
  localparam DESC_FINAL = 3'd6;
  localparam DESC_OUT = 3'd7;

  // Feedback queue
  reg [18:0] queue [0:7];
  reg [2:0]  queue_read;
  reg [2:0]  queue_write;
  reg [3:0]  queue_count;

  wire        output_free = !fb_valid || fb_ready;
  wire        queue_pop = output_free && (queue_count != 4'd0);
  wire        bypass = output_free && (queue_count == 4'd0) && feedback_valid;
  wire        queue_push = feedback_valid && !bypass;
  wire [3:0]  queue_count_next = queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
  wire [18:0] queue_head = queue[queue_read];
  wire [18:0] feedback_word = {feedback_context, feedback_tx, feedback_ack, feedback_cbg};
  wire [18:0] output_word = queue_pop ? queue_head : feedback_word;

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
      feedback_room <= 4'd8;
      fb_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count_next;
      feedback_room <= 4'd8 - queue_count_next;
      if (output_free) begin
        fb_valid <= queue_pop || bypass;
      end
    end
  end

  always @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= feedback_word;
    end
    if (output_free) begin
      {fb_ue, fb_harq, fb_tx, fb_ack, fb_cbg} <= output_word;
    end
  end

  // Pending and error bits
  reg  [255:0] pending;
  reg  [255:0] error_bits;
  reg  [2:0]   desc_state;
  reg  [7:0]   desc_context;
  wire         fields_taken = (desc_state == DESC_WAIT) && store_read_valid;
  integer n;

  always @(posedge clk) begin
    if (!reset_n) begin
      pending <= 256'd0;
      error_bits <= 256'd0;
    end else begin
      for (n = 0; n < 256; n = n + 1) begin
        if (pending_set_valid && pending_set_context == n[7:0]) begin
          pending[n] <= 1'b1;
        end else if (fields_taken && desc_context == n[7:0]) begin
          pending[n] <= 1'b0;
        end
        if ((pending_set_valid && pending_set_error && pending_set_context == n[7:0]) ||
            (error_set_valid && error_set_context == n[7:0])) begin
          error_bits[n] <= 1'b1;
        end else if ((fields_taken && desc_context == n[7:0]) ||
                     (error_clear_valid && error_clear_context == n[7:0])) begin
          error_bits[n] <= 1'b0;
        end
      end
    end
  end

  // A pending bit in flight from the tracker counts as set.
  always @(posedge clk) begin
    pending_query_bit <= pending[pending_query_context] ||
                         (pending_set_valid && pending_set_context == pending_query_context);
  end

  // Descriptor scan
  reg  [15:0] group_any;
  reg  [3:0]  group_last;
  reg  [3:0]  group_pick;
  reg  [3:0]  group_candidate;
  reg  [3:0]  member_pick;
  reg  [15:0] member_bits;
  integer step;

  always @(posedge clk) begin
    for (n = 0; n < 16; n = n + 1) begin
      group_any[n] <= |pending[16*n +: 16];
    end
  end

  always @(*) begin
    group_pick = group_last;
    for (step = 16; step >= 1; step = step - 1) begin
      group_candidate = group_last + step[3:0];
      if (group_any[group_candidate]) begin
        group_pick = group_candidate;
      end
    end
    member_bits = pending[16*desc_context[7:4] +: 16];
    member_pick = 4'd0;
    for (step = 15; step >= 0; step = step - 1) begin
      if (member_bits[step]) begin
        member_pick = step[3:0];
      end
    end
  end

  // Descriptor fields
  reg [7:0]  blocks;
  reg [10:0] payload;
  reg        crc16_single;
  reg        base_slot;
  reg [18:0] offset_units;
  reg [33:0] address_units;
  reg        error_flag;
  reg [10:0] product0;
  reg [10:0] product1;
  reg [10:0] product2;
  reg [9:0]  product3;
  reg [13:0] sum_low;
  reg [13:0] sum_high;

  always @(posedge clk) begin
    if (!reset_n) begin
      desc_state <= DESC_SCAN;
      group_last <= 4'd15;
      store_request <= 1'b0;
      desc_valid <= 1'b0;
      base_release_valid <= 1'b0;
    end else begin
      base_release_valid <= desc_state == DESC_SUM;
      case (desc_state)
        DESC_SCAN: begin
          if (|group_any) begin
            desc_context[7:4] <= group_pick;
            group_last <= group_pick;
            desc_state <= DESC_PICK;
          end
        end
        DESC_PICK: begin
          if (|member_bits) begin
            desc_context[3:0] <= member_pick;
            store_request <= 1'b1;
            desc_state <= DESC_READ;
          end else begin
            desc_state <= DESC_SCAN;
          end
        end
        DESC_READ: begin
          if (store_grant) begin
            store_request <= 1'b0;
            desc_state <= DESC_WAIT;
          end
        end
        DESC_WAIT: begin
          if (store_read_valid) begin
            desc_state <= DESC_SUM;
          end
        end
        DESC_SUM: begin
          desc_state <= DESC_TOTAL;
        end
        DESC_TOTAL: begin
          desc_state <= DESC_FINAL;
        end
        DESC_FINAL: begin
          desc_valid <= 1'b1;
          desc_state <= DESC_OUT;
        end
        DESC_OUT: begin
          if (desc_ready) begin
            desc_valid <= 1'b0;
            desc_state <= DESC_SCAN;
          end
        end
        default: begin
          desc_state <= DESC_SCAN;
        end
      endcase
    end
  end

  // The context stays as picked until its fields are read, since a context
  // of the same group with a lower number can become pending meanwhile.
  always @(posedge clk) begin
    if (desc_state == DESC_PICK) begin
      store_address <= {desc_context[7:4], member_pick};
    end
    if (fields_taken) begin
      blocks <= store_read_data[207:200];
      payload <= store_read_data[218:208];
      crc16_single <= store_read_data[219] && (store_read_data[207:200] == 8'd1);
      offset_units <= store_read_data[250:232];
      base_slot <= store_read_data[254];
      error_flag <= error_bits[desc_context];
    end
    // The hold is released after the base is read, so a commit cannot
    // replace this base before the descriptor has it.
    if (desc_state == DESC_SUM) begin
      address_units <= (base_slot ? core_bases[67:34] : core_bases[33:0]) + {15'd0, offset_units};
      base_release_slot <= base_slot;
      product0 <= blocks * {8'd0, payload[2:0]};
      product1 <= blocks * {8'd0, payload[5:3]};
      product2 <= blocks * {8'd0, payload[8:6]};
      product3 <= {2'd0, blocks} * {8'd0, payload[10:9]};
    end
    if (desc_state == DESC_TOTAL) begin
      sum_low <= {3'd0, product0} + {product1, 3'd0};
      sum_high <= {3'd0, product2} + {1'b0, product3, 3'd0};
    end
    if (desc_state == DESC_FINAL) begin
      desc_ue <= desc_context[7:4];
      desc_harq <= desc_context[3:0];
      desc_address <= {address_units, 6'd0};
      desc_bytes <= {4'd0, sum_low} + {sum_high[11:0], 6'd0} - (crc16_single ? 18'd2 : 18'd3);
      desc_error <= error_flag;
    end
  end

endmodule
