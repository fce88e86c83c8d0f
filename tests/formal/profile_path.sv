module profile_path
  import hash_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 issue_enable,
  input logic                 request_start,
  input logic [1:0]           request_kind,
  input logic [15:0]          request_address,
  input logic [31:0]          request_data,
  input logic                 req_valid,
  input logic                 req_first,
  input logic                 req_last,
  input logic [KEY_W-1:0]     req_key,
  input logic [PROFILE_W-1:0] req_profile,
  input logic [1:0]           req_delay,
  input logic [ROUTE_W-1:0]   req_route
);
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;

  // DECODER AND ONE TILE, CONNECTED AS AT THE TOP
  hash_config u_config (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .issue_enable(issue_enable), .request_start(request_start),
    .request_kind(request_kind), .request_address(request_address), .request_data(request_data),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data), .age_tick()
  );

  hash_tile u_tile (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(4'd0), .scan_out(), .req_valid(req_valid),
    .req_first(req_first), .req_last(req_last), .req_key(req_key), .req_profile(req_profile),
    .req_delay(req_delay), .req_route(req_route), .cfg_valid(cfg_valid), .cfg_addr(cfg_addr),
    .cfg_data(cfg_data), .rsp_valid(), .rsp_route(), .rsp_error(), .rsp_data()
  );

  // WRITES AT THE PROFILE TABLE
  // The first two edges load the decoder's and the tile's registers from the start state,
  // which is free, so the rule is checked from the third edge on.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) if (edges != 2'd2) edges <= edges + 2'd1;

  profile_rule u_rule (
    .checked(edges == 2'd2), .write_valid(u_tile.u_profile_table.write_valid),
    .write_field(u_tile.u_profile_table.write_field)
  );
endmodule
