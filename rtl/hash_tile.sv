// Engine tile with its edge registers, profile table, queue, lanes and modulo select.
module hash_tile #(
  parameter int LANES = hash_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // SCAN
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out,

  // REQUEST
  input  logic                          req_valid,
  input  logic                          req_first,
  input  logic                          req_last,
  input  logic [hash_pkg::KEY_W-1:0]    req_key,
  input  logic [hash_pkg::PROFILE_W-1:0] req_profile,
  input  logic [1:0]                    req_delay,
  input  logic [hash_pkg::ROUTE_W-1:0]  req_route,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_data,

  // RESPONSE
  output logic                          rsp_valid,
  output logic [hash_pkg::ROUTE_W-1:0]  rsp_route,
  output logic                          rsp_error,
  output logic [32*(LANES-1)-1:0]       rsp_data
);

  // Scan chains are stitched in the netlist.
  assign scan_out = 4'd0;

  // RESET REGISTER
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // INPUT REGISTERS
  logic                           in_valid;
  logic                           in_first;
  logic                           in_last;
  logic [hash_pkg::KEY_W-1:0]     in_key;
  logic [hash_pkg::PROFILE_W-1:0] in_profile;
  logic [1:0]                     in_delay;
  logic [hash_pkg::ROUTE_W-1:0]   in_route;
  logic                           request_clk;
  logic                           cfg_in_valid;
  logic [7:0]                     cfg_in_addr;
  logic [31:0]                    cfg_in_data;
  logic                           cfg_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      cfg_in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
      cfg_in_valid <= cfg_valid;
    end
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (req_valid),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    in_first <= req_first;
    in_last <= req_last;
    in_key <= req_key;
    in_profile <= req_profile;
    in_delay <= req_delay;
    in_route <= req_route;
  end

  clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_valid),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_in_addr <= cfg_addr;
    cfg_in_data <= cfg_data;
  end

  // PROFILE TABLE
  logic [LANES-1:0][31:0] profile_seeds;
  logic [31:0]            profile_sizes;
  logic [LANES-1:0]       profile_enables;
  logic                   profile_two_beat;

  tile_profile_table #(
    .LANES(LANES)
  ) u_profile_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .write_valid  (cfg_in_valid),
    .write_profile(cfg_in_addr[7:4]),
    .write_field  (cfg_in_addr[3:0]),
    .write_data   (cfg_in_data),
    .read_profile (in_profile),
    .read_seeds   (profile_seeds),
    .read_sizes   (profile_sizes),
    .read_enables (profile_enables),
    .read_two_beat(profile_two_beat)
  );

  // QUEUE
  localparam int ENTRY_W = hash_pkg::KEY_W + 32 * LANES + 32 + LANES + hash_pkg::ROUTE_W + 5;

  logic                         beat_error;
  logic [ENTRY_W-1:0]           queue_write;
  logic [ENTRY_W-1:0]           queue_head;
  logic                         queue_pop;
  logic                         head_valid;
  logic                         head_first;
  logic                         head_last;
  logic [1:0]                   head_delay;
  logic                         head_error;
  logic [hash_pkg::ROUTE_W-1:0] head_route;
  logic [LANES-1:0]             head_enables;
  logic [31:0]                  head_sizes;
  logic [LANES-1:0][31:0]       head_seeds;
  logic [hash_pkg::KEY_W-1:0]   head_key;

  // req_last high on a first beat means one beat, the control bit high means two.
  assign beat_error = in_last == profile_two_beat;

  assign queue_write = {in_key, profile_seeds, profile_sizes, profile_enables, in_route, beat_error, in_delay, in_last, in_first};
  assign {head_key, head_seeds, head_sizes, head_enables, head_route, head_error, head_delay, head_last, head_first} = queue_head;

  tile_queue #(
    .WIDTH(ENTRY_W)
  ) u_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .push      (in_valid),
    .write_data(queue_write),
    .pop       (queue_pop),
    .head_valid(head_valid),
    .head_data (queue_head)
  );

  // LANES
  logic                         hash_valid;
  logic [LANES-1:0][31:0]       hashes;
  logic [hash_pkg::ROUTE_W-1:0] key_route;
  logic                         key_error;
  logic                         key_start;

  tile_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .head_valid  (head_valid),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_delay  (head_delay),
    .head_key    (head_key),
    .head_route  (head_route),
    .head_error  (head_error),
    .head_seeds  (head_seeds),
    .head_sizes  (head_sizes),
    .head_enables(head_enables),
    .pop         (queue_pop),
    .key_start   (key_start),
    .hash_valid  (hash_valid),
    .hashes      (hashes),
    .route       (key_route),
    .error       (key_error)
  );

  // MODULO SELECT AND OUTPUT REGISTER
  tile_result #(
    .LANES(LANES)
  ) u_result (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (reset),
    .hash_valid (hash_valid),
    .hashes     (hashes),
    .route      (key_route),
    .error      (key_error),
    .key_start  (key_start),
    .head_sizes (head_sizes),
    .rsp_valid  (rsp_valid),
    .rsp_route  (rsp_route),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data)
  );

endmodule
