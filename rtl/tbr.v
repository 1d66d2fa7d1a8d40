// Stratford-TBR top. Four decoder ports write their blocks into their own
// bank pairs and send lookups and folds to the tracker through the combiner;
// the egress writes passed blocks to memory and the report unit returns
// feedback and descriptors. The register port runs on lite_clk, which the
// lite gate makes from clk with lite_phase as its enable.
module tbr #(
  parameter ENTRIES = 16
) (
  input          clk,
  input          rst_n,
  input          lite_rst_n,
  input          lite_phase,
  input          scan_en,
  input  [63:0]  scan_in,
  output [63:0]  scan_out,

  input          dec0_tvalid,
  output         dec0_tready,
  input  [63:0]  dec0_tdata,
  input  [7:0]   dec0_tkeep,
  input          dec0_tlast,
  input  [17:0]  dec0_tuser,

  input          dec1_tvalid,
  output         dec1_tready,
  input  [63:0]  dec1_tdata,
  input  [7:0]   dec1_tkeep,
  input          dec1_tlast,
  input  [17:0]  dec1_tuser,

  input          dec2_tvalid,
  output         dec2_tready,
  input  [63:0]  dec2_tdata,
  input  [7:0]   dec2_tkeep,
  input          dec2_tlast,
  input  [17:0]  dec2_tuser,

  input          dec3_tvalid,
  output         dec3_tready,
  input  [63:0]  dec3_tdata,
  input  [7:0]   dec3_tkeep,
  input          dec3_tlast,
  input  [17:0]  dec3_tuser,

  output         m_axi_awvalid,
  input          m_axi_awready,
  output [39:0]  m_axi_awaddr,
  output [7:0]   m_axi_awlen,
  output [2:0]   m_axi_awsize,
  output [1:0]   m_axi_awburst,
  output [3:0]   m_axi_awid,
  output [3:0]   m_axi_awcache,
  output [2:0]   m_axi_awprot,
  output         m_axi_wvalid,
  input          m_axi_wready,
  output [127:0] m_axi_wdata,
  output [15:0]  m_axi_wstrb,
  output         m_axi_wlast,
  input          m_axi_bvalid,
  output         m_axi_bready,
  input  [1:0]   m_axi_bresp,
  input  [3:0]   m_axi_bid,

  output         desc_valid,
  input          desc_ready,
  output [3:0]   desc_ue,
  output [3:0]   desc_harq,
  output [39:0]  desc_address,
  output [17:0]  desc_bytes,
  output         desc_error,

  output         fb_valid,
  input          fb_ready,
  output [3:0]   fb_ue,
  output [3:0]   fb_harq,
  output [1:0]   fb_tx,
  output         fb_ack,
  output [7:0]   fb_cbg,

  input          s_axil_awvalid,
  output         s_axil_awready,
  input  [11:0]  s_axil_awaddr,
  input          s_axil_wvalid,
  output         s_axil_wready,
  input  [31:0]  s_axil_wdata,
  input  [3:0]   s_axil_wstrb,
  output         s_axil_bvalid,
  input          s_axil_bready,
  output [1:0]   s_axil_bresp,
  input          s_axil_arvalid,
  output         s_axil_arready,
  input  [11:0]  s_axil_araddr,
  output         s_axil_rvalid,
  input          s_axil_rready,
  output [31:0]  s_axil_rdata,
  output [1:0]   s_axil_rresp
);

  localparam ENTRY_BITS = $clog2(ENTRIES);

  // Scan chains are stitched after synthesis
  assign scan_out = 64'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_scan_in = |scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // Clocks and resets
  wire lite_clk;
  wire core_reset_n;
  wire lite_reset_n;

  tbr_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_phase),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  tbr_reset_sync u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_reset_n)
  );

  tbr_reset_sync u_lite_reset (
    .clk         (lite_clk),
    .reset_pin_n (lite_rst_n),
    .reset_n     (lite_reset_n)
  );

  // Control from the register port
  wire        core_ready;
  wire        core_accept;
  wire [67:0] core_bases;
  wire        core_slot;
  wire        commit_valid;
  wire [7:0]  commit_count;
  wire        commit_taken;
  wire        commit_refused;
  wire        grant_write_valid;
  wire [6:0]  grant_write_index;
  wire [63:0] grant_write_data;
  wire [63:0] grant_write_mask;
  wire        loader_busy;
  wire        active_bank;

  // Ports to tracker, combiner and egress
  wire [3:0]              lookup_valid;
  wire [31:0]             lookup_context;
  wire [3:0]              lookup_done;
  wire [ENTRY_BITS-1:0]   lookup_entry;
  wire [55:0]             lookup_info;

  wire [3:0]              fold_valid;
  wire [3:0]              fold_ready;
  wire [4*ENTRY_BITS-1:0] fold_entry;
  wire [31:0]             fold_index;
  wire [11:0]             fold_cbg;
  wire [7:0]              fold_status;
  wire [95:0]             fold_residue;
  wire [95:0]             fold_factor;

  wire [3:0]              record_valid;
  wire [3:0]              record_ready;
  wire [35:0]             record_start;
  wire [27:0]             record_words;
  wire [27:0]             record_read;
  wire [4*ENTRY_BITS-1:0] record_entry;
  wire [159:0]            record_address;
  wire [43:0]             record_bytes;

  wire [3:0]              block_event;

  // Rings
  wire [3:0]   word_valid;
  wire [511:0] word_data;
  wire [35:0]  word_address;
  wire [39:0]  ring_free;
  wire [3:0]   read_valid;
  wire [8:0]   read_address;
  wire [3:0]   read_data_valid;
  wire [511:0] read_data;
  wire [3:0]   release_valid;
  wire [6:0]   release_words;

  // Ingress ports
  tbr_ingress #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_port0 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .core_accept    (core_accept),
    .core_bases     (core_bases),
    .stream_tvalid  (dec0_tvalid),
    .stream_tready  (dec0_tready),
    .stream_tdata   (dec0_tdata),
    .stream_tkeep   (dec0_tkeep),
    .stream_tlast   (dec0_tlast),
    .stream_tuser   (dec0_tuser),
    .lookup_valid   (lookup_valid[0]),
    .lookup_context (lookup_context[7:0]),
    .lookup_done    (lookup_done[0]),
    .lookup_entry   (lookup_entry),
    .lookup_info    (lookup_info),
    .fold_valid     (fold_valid[0]),
    .fold_ready     (fold_ready[0]),
    .fold_entry     (fold_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .fold_index     (fold_index[7:0]),
    .fold_cbg       (fold_cbg[2:0]),
    .fold_status    (fold_status[1:0]),
    .fold_residue   (fold_residue[23:0]),
    .fold_factor    (fold_factor[23:0]),
    .record_valid   (record_valid[0]),
    .record_ready   (record_ready[0]),
    .record_start   (record_start[8:0]),
    .record_words   (record_words[6:0]),
    .record_read    (record_read[6:0]),
    .record_entry   (record_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .record_address (record_address[39:0]),
    .record_bytes   (record_bytes[10:0]),
    .word_valid     (word_valid[0]),
    .word_data      (word_data[127:0]),
    .word_address   (word_address[8:0]),
    .ring_free      (ring_free[9:0]),
    .block_event    (block_event[0])
  );

  tbr_ingress #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_port1 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .core_accept    (core_accept),
    .core_bases     (core_bases),
    .stream_tvalid  (dec1_tvalid),
    .stream_tready  (dec1_tready),
    .stream_tdata   (dec1_tdata),
    .stream_tkeep   (dec1_tkeep),
    .stream_tlast   (dec1_tlast),
    .stream_tuser   (dec1_tuser),
    .lookup_valid   (lookup_valid[1]),
    .lookup_context (lookup_context[15:8]),
    .lookup_done    (lookup_done[1]),
    .lookup_entry   (lookup_entry),
    .lookup_info    (lookup_info),
    .fold_valid     (fold_valid[1]),
    .fold_ready     (fold_ready[1]),
    .fold_entry     (fold_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .fold_index     (fold_index[15:8]),
    .fold_cbg       (fold_cbg[5:3]),
    .fold_status    (fold_status[3:2]),
    .fold_residue   (fold_residue[47:24]),
    .fold_factor    (fold_factor[47:24]),
    .record_valid   (record_valid[1]),
    .record_ready   (record_ready[1]),
    .record_start   (record_start[17:9]),
    .record_words   (record_words[13:7]),
    .record_read    (record_read[13:7]),
    .record_entry   (record_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .record_address (record_address[79:40]),
    .record_bytes   (record_bytes[21:11]),
    .word_valid     (word_valid[1]),
    .word_data      (word_data[255:128]),
    .word_address   (word_address[17:9]),
    .ring_free      (ring_free[19:10]),
    .block_event    (block_event[1])
  );

  tbr_ingress #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_port2 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .core_accept    (core_accept),
    .core_bases     (core_bases),
    .stream_tvalid  (dec2_tvalid),
    .stream_tready  (dec2_tready),
    .stream_tdata   (dec2_tdata),
    .stream_tkeep   (dec2_tkeep),
    .stream_tlast   (dec2_tlast),
    .stream_tuser   (dec2_tuser),
    .lookup_valid   (lookup_valid[2]),
    .lookup_context (lookup_context[23:16]),
    .lookup_done    (lookup_done[2]),
    .lookup_entry   (lookup_entry),
    .lookup_info    (lookup_info),
    .fold_valid     (fold_valid[2]),
    .fold_ready     (fold_ready[2]),
    .fold_entry     (fold_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .fold_index     (fold_index[23:16]),
    .fold_cbg       (fold_cbg[8:6]),
    .fold_status    (fold_status[5:4]),
    .fold_residue   (fold_residue[71:48]),
    .fold_factor    (fold_factor[71:48]),
    .record_valid   (record_valid[2]),
    .record_ready   (record_ready[2]),
    .record_start   (record_start[26:18]),
    .record_words   (record_words[20:14]),
    .record_read    (record_read[20:14]),
    .record_entry   (record_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .record_address (record_address[119:80]),
    .record_bytes   (record_bytes[32:22]),
    .word_valid     (word_valid[2]),
    .word_data      (word_data[383:256]),
    .word_address   (word_address[26:18]),
    .ring_free      (ring_free[29:20]),
    .block_event    (block_event[2])
  );

  tbr_ingress #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_port3 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .core_accept    (core_accept),
    .core_bases     (core_bases),
    .stream_tvalid  (dec3_tvalid),
    .stream_tready  (dec3_tready),
    .stream_tdata   (dec3_tdata),
    .stream_tkeep   (dec3_tkeep),
    .stream_tlast   (dec3_tlast),
    .stream_tuser   (dec3_tuser),
    .lookup_valid   (lookup_valid[3]),
    .lookup_context (lookup_context[31:24]),
    .lookup_done    (lookup_done[3]),
    .lookup_entry   (lookup_entry),
    .lookup_info    (lookup_info),
    .fold_valid     (fold_valid[3]),
    .fold_ready     (fold_ready[3]),
    .fold_entry     (fold_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .fold_index     (fold_index[31:24]),
    .fold_cbg       (fold_cbg[11:9]),
    .fold_status    (fold_status[7:6]),
    .fold_residue   (fold_residue[95:72]),
    .fold_factor    (fold_factor[95:72]),
    .record_valid   (record_valid[3]),
    .record_ready   (record_ready[3]),
    .record_start   (record_start[35:27]),
    .record_words   (record_words[27:21]),
    .record_read    (record_read[27:21]),
    .record_entry   (record_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .record_address (record_address[159:120]),
    .record_bytes   (record_bytes[43:33]),
    .word_valid     (word_valid[3]),
    .word_data      (word_data[511:384]),
    .word_address   (word_address[35:27]),
    .ring_free      (ring_free[39:30]),
    .block_event    (block_event[3])
  );

  // Bank pairs
  tbr_bank_pair u_pair0 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .word_valid      (word_valid[0]),
    .word_data       (word_data[127:0]),
    .word_address    (word_address[8:0]),
    .ring_free       (ring_free[9:0]),
    .read_valid      (read_valid[0]),
    .read_address    (read_address),
    .read_data_valid (read_data_valid[0]),
    .read_data       (read_data[127:0]),
    .release_valid   (release_valid[0]),
    .release_words   (release_words)
  );

  tbr_bank_pair u_pair1 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .word_valid      (word_valid[1]),
    .word_data       (word_data[255:128]),
    .word_address    (word_address[17:9]),
    .ring_free       (ring_free[19:10]),
    .read_valid      (read_valid[1]),
    .read_address    (read_address),
    .read_data_valid (read_data_valid[1]),
    .read_data       (read_data[255:128]),
    .release_valid   (release_valid[1]),
    .release_words   (release_words)
  );

  tbr_bank_pair u_pair2 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .word_valid      (word_valid[2]),
    .word_data       (word_data[383:256]),
    .word_address    (word_address[26:18]),
    .ring_free       (ring_free[29:20]),
    .read_valid      (read_valid[2]),
    .read_address    (read_address),
    .read_data_valid (read_data_valid[2]),
    .read_data       (read_data[383:256]),
    .release_valid   (release_valid[2]),
    .release_words   (release_words)
  );

  tbr_bank_pair u_pair3 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .word_valid      (word_valid[3]),
    .word_data       (word_data[511:384]),
    .word_address    (word_address[35:27]),
    .ring_free       (ring_free[39:30]),
    .read_valid      (read_valid[3]),
    .read_address    (read_address),
    .read_data_valid (read_data_valid[3]),
    .read_data       (read_data[511:384]),
    .release_valid   (release_valid[3]),
    .release_words   (release_words)
  );

  // Combiner
  wire [3:0]            feedback_room;
  wire                  apply_valid;
  wire [ENTRY_BITS-1:0] apply_entry;
  wire [ENTRIES-1:0]    apply_entry_onehot;
  wire [7:0]            apply_index;
  wire [151:0]          apply_index_onehot;
  wire [2:0]            apply_cbg;
  wire [7:0]            apply_cbg_onehot;
  wire [1:0]            apply_status;
  wire [23:0]           apply_product;
  wire [1:0]            apply_port;
  wire [7:0]            next_index;
  wire                  next_index_same;

  tbr_combiner #(
    .ENTRIES    (ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_combiner (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .fold_valid         (fold_valid),
    .fold_ready         (fold_ready),
    .fold_entry         (fold_entry),
    .fold_index         (fold_index),
    .fold_cbg           (fold_cbg),
    .fold_status        (fold_status),
    .fold_residue       (fold_residue),
    .fold_factor        (fold_factor),
    .feedback_room      (feedback_room),
    .apply_valid        (apply_valid),
    .apply_entry        (apply_entry),
    .apply_entry_onehot (apply_entry_onehot),
    .apply_index        (apply_index),
    .apply_index_onehot (apply_index_onehot),
    .apply_cbg          (apply_cbg),
    .apply_cbg_onehot   (apply_cbg_onehot),
    .apply_status       (apply_status),
    .apply_product      (apply_product),
    .apply_port         (apply_port),
    .next_index         (next_index),
    .next_index_same    (next_index_same)
  );

  // The tracker takes the one-hot forms alone
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_apply = |{apply_entry, apply_index, apply_cbg};
  /* verilator lint_on UNUSEDSIGNAL */

  // Tracker
  wire                  result_valid;
  wire [1:0]            result_port;
  wire                  result_write;
  wire                  written_valid;
  wire [ENTRY_BITS-1:0] written_entry;
  wire                  written_error;
  wire                  feedback_valid;
  wire [7:0]            feedback_context;
  wire [1:0]            feedback_tx;
  wire                  feedback_ack;
  wire [7:0]            feedback_cbg;
  wire                  pending_set_valid;
  wire [7:0]            pending_set_context;
  wire                  pending_set_error;
  wire                  error_set_valid;
  wire [7:0]            error_set_context;
  wire                  probe_valid;
  wire [7:0]            probe_context;
  wire                  probe_done;
  wire                  probe_clean;
  wire                  tracker_request;
  wire                  tracker_write;
  wire [7:0]            tracker_address;
  wire [255:0]          tracker_write_data;
  wire                  tracker_grant;
  wire                  tracker_read_valid;
  wire [255:0]          store_read_data;
  wire                  event_passed;
  wire                  event_failed;
  wire                  event_duplicate;
  wire                  event_rejected;
  wire                  event_ack;
  wire                  event_nack;
  wire                  event_written_error;

  tbr_tracker #(
    .ENTRIES    (ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_tracker (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_context      (lookup_context),
    .lookup_done         (lookup_done),
    .lookup_entry        (lookup_entry),
    .lookup_info         (lookup_info),
    .apply_valid         (apply_valid),
    .apply_entry_onehot  (apply_entry_onehot),
    .apply_index_onehot  (apply_index_onehot),
    .apply_cbg_onehot    (apply_cbg_onehot),
    .apply_status        (apply_status),
    .apply_product       (apply_product),
    .apply_port          (apply_port),
    .next_index          (next_index),
    .next_index_same     (next_index_same),
    .result_valid        (result_valid),
    .result_port         (result_port),
    .result_write        (result_write),
    .written_valid       (written_valid),
    .written_entry       (written_entry),
    .written_error       (written_error),
    .feedback_valid      (feedback_valid),
    .feedback_context    (feedback_context),
    .feedback_tx         (feedback_tx),
    .feedback_ack        (feedback_ack),
    .feedback_cbg        (feedback_cbg),
    .pending_set_valid   (pending_set_valid),
    .pending_set_context (pending_set_context),
    .pending_set_error   (pending_set_error),
    .error_set_valid     (error_set_valid),
    .error_set_context   (error_set_context),
    .loader_busy         (loader_busy),
    .probe_valid         (probe_valid),
    .probe_context       (probe_context),
    .probe_done          (probe_done),
    .probe_clean         (probe_clean),
    .store_request       (tracker_request),
    .store_write         (tracker_write),
    .store_address       (tracker_address),
    .store_write_data    (tracker_write_data),
    .store_grant         (tracker_grant),
    .store_read_valid    (tracker_read_valid),
    .store_read_data     (store_read_data),
    .event_passed        (event_passed),
    .event_failed        (event_failed),
    .event_duplicate     (event_duplicate),
    .event_rejected      (event_rejected),
    .event_ack           (event_ack),
    .event_nack          (event_nack),
    .event_write_error   (event_written_error)
  );

  // The egress raises the same pulse for the counter
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_event = event_written_error;
  /* verilator lint_on UNUSEDSIGNAL */

  // Context store
  wire         loader_request;
  wire         loader_write;
  wire [7:0]   loader_address;
  wire [255:0] loader_write_data;
  wire         loader_grant;
  wire         loader_read_valid;
  wire         report_request;
  wire [7:0]   report_address;
  wire         report_grant;
  wire         report_read_valid;

  tbr_context_store u_context (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .tracker_request    (tracker_request),
    .tracker_write      (tracker_write),
    .tracker_address    (tracker_address),
    .tracker_write_data (tracker_write_data),
    .tracker_grant      (tracker_grant),
    .tracker_read_valid (tracker_read_valid),
    .loader_request     (loader_request),
    .loader_write       (loader_write),
    .loader_address     (loader_address),
    .loader_write_data  (loader_write_data),
    .loader_grant       (loader_grant),
    .loader_read_valid  (loader_read_valid),
    .report_request     (report_request),
    .report_address     (report_address),
    .report_grant       (report_grant),
    .report_read_valid  (report_read_valid),
    .read_data          (store_read_data),
    .core_ready         (core_ready)
  );

  // Grant table and loader
  wire [7:0] pending_query_context;
  wire       pending_query_bit;
  wire       error_clear_valid;
  wire [7:0] error_clear_context;
  wire       base_hold_valid;
  wire       base_drop_valid;
  wire       base_drop_slot;
  wire       base_release_valid;
  wire       base_release_slot;

  tbr_grant_table u_grants (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .grant_write_valid     (grant_write_valid),
    .grant_write_index     (grant_write_index),
    .grant_write_data      (grant_write_data),
    .grant_write_mask      (grant_write_mask),
    .commit_valid          (commit_valid),
    .commit_count          (commit_count),
    .commit_taken          (commit_taken),
    .commit_refused        (commit_refused),
    .loader_busy           (loader_busy),
    .active_bank           (active_bank),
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
    .store_request         (loader_request),
    .store_write           (loader_write),
    .store_address         (loader_address),
    .store_write_data      (loader_write_data),
    .store_grant           (loader_grant),
    .store_read_valid      (loader_read_valid),
    .store_read_data       (store_read_data)
  );

  // Egress
  wire write_error_event;

  tbr_egress #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_egress (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_start      (record_start),
    .record_words      (record_words),
    .record_read       (record_read),
    .record_entry      (record_entry),
    .record_address    (record_address),
    .record_bytes      (record_bytes),
    .result_valid      (result_valid),
    .result_port       (result_port),
    .result_write      (result_write),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .release_valid     (release_valid),
    .release_words     (release_words),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bid         (m_axi_bid),
    .written_valid     (written_valid),
    .written_entry     (written_entry),
    .written_error     (written_error),
    .write_error_event (write_error_event)
  );

  // Report
  tbr_report u_report (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .feedback_valid        (feedback_valid),
    .feedback_context      (feedback_context),
    .feedback_tx           (feedback_tx),
    .feedback_ack          (feedback_ack),
    .feedback_cbg          (feedback_cbg),
    .feedback_room         (feedback_room),
    .fb_valid              (fb_valid),
    .fb_ready              (fb_ready),
    .fb_ue                 (fb_ue),
    .fb_harq               (fb_harq),
    .fb_tx                 (fb_tx),
    .fb_ack                (fb_ack),
    .fb_cbg                (fb_cbg),
    .pending_set_valid     (pending_set_valid),
    .pending_set_context   (pending_set_context),
    .pending_set_error     (pending_set_error),
    .error_set_valid       (error_set_valid),
    .error_set_context     (error_set_context),
    .error_clear_valid     (error_clear_valid),
    .error_clear_context   (error_clear_context),
    .pending_query_context (pending_query_context),
    .pending_query_bit     (pending_query_bit),
    .store_request         (report_request),
    .store_address         (report_address),
    .store_grant           (report_grant),
    .store_read_valid      (report_read_valid),
    .store_read_data       (store_read_data),
    .core_bases            (core_bases),
    .base_release_valid    (base_release_valid),
    .base_release_slot     (base_release_slot),
    .desc_valid            (desc_valid),
    .desc_ready            (desc_ready),
    .desc_ue               (desc_ue),
    .desc_harq             (desc_harq),
    .desc_address          (desc_address),
    .desc_bytes            (desc_bytes),
    .desc_error            (desc_error)
  );

  // Register port
  tbr_lite_regs u_regs (
    .lite_clk           (lite_clk),
    .lite_reset_n       (lite_reset_n),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .clk                (clk),
    .reset_n            (core_reset_n),
    .lite_phase         (lite_phase),
    .core_ready         (core_ready),
    .loader_busy        (loader_busy),
    .active_bank        (active_bank),
    .core_accept        (core_accept),
    .core_bases         (core_bases),
    .core_slot          (core_slot),
    .base_hold_valid    (base_hold_valid),
    .base_drop_valid    (base_drop_valid),
    .base_drop_slot     (base_drop_slot),
    .base_release_valid (base_release_valid),
    .base_release_slot  (base_release_slot),
    .commit_valid       (commit_valid),
    .commit_count       (commit_count),
    .commit_taken       (commit_taken),
    .commit_refused     (commit_refused),
    .grant_write_valid  (grant_write_valid),
    .grant_write_index  (grant_write_index),
    .grant_write_data   (grant_write_data),
    .grant_write_mask   (grant_write_mask),
    .event_block_in     (block_event),
    .event_passed       (event_passed),
    .event_failed       (event_failed),
    .event_duplicate    (event_duplicate),
    .event_rejected     (event_rejected),
    .event_ack          (event_ack),
    .event_nack         (event_nack),
    .event_write_error  (write_error_event)
  );

endmodule
