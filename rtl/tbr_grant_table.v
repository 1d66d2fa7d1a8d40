// Two grant banks in ping-pong. Grant writes always go to the shadow bank; an
// accepted commit swaps the banks and starts the loader on the new active bank.
// A commit while the loader runs is refused and the banks stay as they are.
module tbr_grant_table (
  input              clk,
  input              reset_n,

  input              grant_write_valid,
  input  [6:0]       grant_write_index,
  input  [63:0]      grant_write_data,
  input  [63:0]      grant_write_mask,

  input              commit_valid,
  input  [7:0]       commit_count,
  output reg         commit_taken,
  output reg         commit_refused,

  output             loader_busy,
  output reg         active_bank,

  output             probe_valid,
  output [7:0]       probe_context,
  input              probe_done,
  input              probe_clean,

  output [7:0]       pending_query_context,
  input              pending_query_bit,

  output             error_clear_valid,
  output [7:0]       error_clear_context,
  input              core_slot,
  output             base_hold_valid,
  output             base_drop_valid,
  output             base_drop_slot,

  output             store_request,
  output             store_write,
  output [7:0]       store_address,
  output [255:0]     store_write_data,
  input              store_grant,
  input              store_read_valid,
  input  [255:0]     store_read_data
);

  // Commit
  wire commit_seen = commit_valid && !commit_taken && !commit_refused;
  wire commit_accept = commit_seen && !loader_busy;
  reg  start_pending;
  reg  [7:0] start_count;

  always @(posedge clk) begin
    if (!reset_n) begin
      active_bank <= 1'b0;
      commit_taken <= 1'b0;
      commit_refused <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      commit_taken <= commit_accept;
      commit_refused <= commit_seen && loader_busy;
      start_pending <= commit_accept;
      if (commit_accept) begin
        active_bank <= !active_bank;
      end
    end
  end

  always @(posedge clk) begin
    if (commit_accept) begin
      start_count <= commit_count;
    end
  end

  // Banks
  wire        read_enable;
  wire [6:0]  read_index;
  wire [63:0] read_bank0;
  wire [63:0] read_bank1;
  reg         read_bank_select;

  always @(posedge clk) begin
    read_bank_select <= active_bank;
  end

  tbr_regfile_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable && !active_bank),
    .read_address  (read_index),
    .read_data     (read_bank0),
    .write_enable  (grant_write_valid && active_bank),
    .write_address (grant_write_index),
    .write_data    (grant_write_data),
    .write_mask    (grant_write_mask)
  );

  tbr_regfile_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable && active_bank),
    .read_address  (read_index),
    .read_data     (read_bank1),
    .write_enable  (grant_write_valid && !active_bank),
    .write_address (grant_write_index),
    .write_data    (grant_write_data),
    .write_mask    (grant_write_mask)
  );

  // Loader
  tbr_grant_loader u_loader (
    .clk                   (clk),
    .reset_n               (reset_n),
    .start                 (start_pending),
    .start_count           (start_count),
    .busy                  (loader_busy),
    .grant_read_enable     (read_enable),
    .grant_read_index      (read_index),
    .grant_read_data       (read_bank_select ? read_bank1 : read_bank0),
    .probe_valid           (probe_valid),
    .probe_context         (probe_context),
    .probe_done            (probe_done),
    .probe_clean           (probe_clean),
    .pending_query_context (pending_query_context),
    .pending_query_bit     (pending_query_bit),
    .error_clear_valid     (error_clear_valid),
    .error_clear_context   (error_clear_context),
    .core_slot             (core_slot),
    .base_hold_valid       (base_hold_valid),
    .base_drop_valid       (base_drop_valid),
    .base_drop_slot        (base_drop_slot),
    .store_request         (store_request),
    .store_write           (store_write),
    .store_address         (store_address),
    .store_write_data      (store_write_data),
    .store_grant           (store_grant),
    .store_read_valid      (store_read_valid),
    .store_read_data       (store_read_data)
  );

endmodule
