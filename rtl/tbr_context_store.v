// The 256 contexts of 256 bits, low half in u_ram_low and high half in
// u_ram_high at the context index. After core reset a walk writes every
// context to zero and then raises core_ready. An arbiter serves the tracker,
// the grant loader and the report unit in that order, one access a cycle;
// read data is registered and valid two cycles after the granted cycle.
module tbr_context_store (
  input              clk,
  input              reset_n,

  input              tracker_request,
  input              tracker_write,
  input  [7:0]       tracker_address,
  input  [255:0]     tracker_write_data,
  output reg         tracker_grant,
  output reg         tracker_read_valid,

  input              loader_request,
  input              loader_write,
  input  [7:0]       loader_address,
  input  [255:0]     loader_write_data,
  output reg         loader_grant,
  output reg         loader_read_valid,

  input              report_request,
  input  [7:0]       report_address,
  output reg         report_grant,
  output reg         report_read_valid,

  output reg [255:0] read_data,
  output reg         core_ready
);

  reg        walking;
  reg  [7:0] walk_address;
  reg  [2:0] read_pending;

  // Arbitration
  wire tracker_wins = tracker_request && !tracker_grant && !walking;
  wire loader_wins = loader_request && !loader_grant && !walking && !tracker_wins;
  wire report_wins = report_request && !report_grant && !walking && !tracker_wins && !loader_wins;

  reg         ram_enable;
  reg         ram_write;
  reg [7:0]   ram_address;
  reg [255:0] ram_write_data;

  always @(*) begin
    ram_enable = walking | tracker_wins | loader_wins | report_wins;
    if (walking) begin
      ram_write = 1'b1;
      ram_address = walk_address;
      ram_write_data = 256'd0;
    end else if (tracker_wins) begin
      ram_write = tracker_write;
      ram_address = tracker_address;
      ram_write_data = tracker_write_data;
    end else if (loader_wins) begin
      ram_write = loader_write;
      ram_address = loader_address;
      ram_write_data = loader_write_data;
    end else begin
      ram_write = 1'b0;
      ram_address = report_address;
      ram_write_data = loader_write_data;
    end
  end

  // Context halves
  wire [127:0] read_low;
  wire [127:0] read_high;

  tbr_sram_256x128 u_ram_low (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:0]),
    .read_data  (read_low)
  );

  tbr_sram_256x128 u_ram_high (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[255:128]),
    .read_data  (read_high)
  );

  // Grants, walk and read data
  always @(posedge clk) begin
    if (!reset_n) begin
      walking <= 1'b1;
      walk_address <= 8'd0;
      core_ready <= 1'b0;
      tracker_grant <= 1'b0;
      loader_grant <= 1'b0;
      report_grant <= 1'b0;
      read_pending <= 3'd0;
      tracker_read_valid <= 1'b0;
      loader_read_valid <= 1'b0;
      report_read_valid <= 1'b0;
    end else begin
      if (walking) begin
        walk_address <= walk_address + 8'd1;
        if (walk_address == 8'd255) begin
          walking <= 1'b0;
          core_ready <= 1'b1;
        end
      end
      tracker_grant <= tracker_wins;
      loader_grant <= loader_wins;
      report_grant <= report_wins;
      read_pending <= {report_wins, loader_wins && !loader_write, tracker_wins && !tracker_write};
      tracker_read_valid <= read_pending[0];
      loader_read_valid <= read_pending[1];
      report_read_valid <= read_pending[2];
    end
  end

  always @(posedge clk) begin
    if (|read_pending) begin
      read_data <= {read_high, read_low};
    end
  end

endmodule
