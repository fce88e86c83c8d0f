// Configuration decoder for stage 0's CONFIG beats, with the context age period and tick.
module hash_config
  import hash_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_enable,
  input  logic        request_start,    // stage 0 request of two cycles ago
  input  logic [1:0]  request_kind,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        age_tick
);

  localparam logic [15:0] PERIOD_ADDR = 16'h0100;
  localparam logic [15:0] PERIOD_RESET = 16'd1024;
  localparam logic [15:0] PERIOD_MIN = 16'd8;

  // DECODE
  logic        config_beat;
  logic [15:0] address;
  logic [31:0] data;
  logic [3:0]  field;
  logic        profile_write;
  logic        period_write;

  assign config_beat = request_start & (request_kind == KIND_CONFIG);
  assign address = request_address;
  assign data = request_data;
  assign field = address[3:0];
  assign profile_write = config_beat & (address[15:8] == 8'h00)
                       & ((field < 4'(LANES)) | (field == 4'd8) | (field == 4'd9));
  assign period_write = config_beat & (address == PERIOD_ADDR);

  // PROFILE WRITES
  // One register set feeds every tile, at the depth of the request band registers.
  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= profile_write;
    end
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (profile_write),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr <= address[7:0];
    cfg_data <= data;
  end

  // AGE PERIOD
  logic [15:0] period;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= PERIOD_RESET;
    end else if (period_write) begin
      period <= (data[15:0] < PERIOD_MIN) ? PERIOD_MIN : data[15:0];
    end
  end

  // AGE TICK
  // The count starts at 0 in the first cycle with ready high, so ticks fall in cycles
  // P, 2P and on from there. A shorter period written later ends the current count
  // at once when it has already passed the new length.
  logic [15:0] count;
  logic        count_end;

  assign count_end = count >= period - 16'd1;

  always_ff @(posedge clk) begin
    count <= (!issue_enable || count_end) ? 16'd0 : count + 16'd1;
    age_tick <= count_end;
  end

endmodule
