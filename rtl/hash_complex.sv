// Hash-engine access complex: four stage ports, eight engine tiles and their return calendars.
module hash_complex
  import hash_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [SCAN_W-1:0]        scan_in,
  output logic [SCAN_W-1:0]        scan_out,
  input  logic                     s0_req_valid,
  input  logic [1:0]               s0_req_kind,
  input  logic                     s0_req_last,
  input  logic [KEY_W-1:0]         s0_req_key,
  input  logic [PROFILE_W-1:0]     s0_req_profile,
  input  logic [TAG_W-1:0]         s0_req_tag,
  output logic                     s0_req_ready,
  output logic                     s0_rsp_valid,
  output logic                     s0_rsp_miss,
  output logic [CTX_W:0]           s0_rsp_context,
  output logic [TAG_W-1:0]         s0_rsp_tag,
  output logic [32*(LANES-1)-1:0]  s0_rsp_data,
  input  logic                     s1_req_valid,
  input  logic [1:0]               s1_req_kind,
  input  logic                     s1_req_last,
  input  logic [KEY_W-1:0]         s1_req_key,
  input  logic [PROFILE_W-1:0]     s1_req_profile,
  input  logic [TAG_W-1:0]         s1_req_tag,
  output logic                     s1_req_ready,
  output logic                     s1_rsp_valid,
  output logic                     s1_rsp_miss,
  output logic [CTX_W:0]           s1_rsp_context,
  output logic [TAG_W-1:0]         s1_rsp_tag,
  output logic [32*(LANES-1)-1:0]  s1_rsp_data,
  input  logic                     s2_req_valid,
  input  logic [1:0]               s2_req_kind,
  input  logic                     s2_req_last,
  input  logic [KEY_W-1:0]         s2_req_key,
  input  logic [PROFILE_W-1:0]     s2_req_profile,
  input  logic [TAG_W-1:0]         s2_req_tag,
  output logic                     s2_req_ready,
  output logic                     s2_rsp_valid,
  output logic                     s2_rsp_miss,
  output logic [CTX_W:0]           s2_rsp_context,
  output logic [TAG_W-1:0]         s2_rsp_tag,
  output logic [32*(LANES-1)-1:0]  s2_rsp_data,
  input  logic                     s3_req_valid,
  input  logic [1:0]               s3_req_kind,
  input  logic                     s3_req_last,
  input  logic [KEY_W-1:0]         s3_req_key,
  input  logic [PROFILE_W-1:0]     s3_req_profile,
  input  logic [TAG_W-1:0]         s3_req_tag,
  output logic                     s3_req_ready,
  output logic                     s3_rsp_valid,
  output logic                     s3_rsp_miss,
  output logic [CTX_W:0]           s3_rsp_context,
  output logic [TAG_W-1:0]         s3_rsp_tag,
  output logic [32*(LANES-1)-1:0]  s3_rsp_data
);

  localparam int RESULT_W = 32 * (LANES - 1);

  // RESET
  logic rst_q_n;
  logic issue_enable;

  hash_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_q_n     (rst_q_n),
    .issue_enable(issue_enable)
  );

  // STAGE PORTS
  logic [STAGES-1:0]                port_valid;
  logic [STAGES-1:0][1:0]           port_kind;
  logic [STAGES-1:0]                port_last;
  logic [STAGES-1:0]                port_ready;
  logic [STAGES-1:0][KEY_W-1:0]     beat_key;
  logic [STAGES-1:0][PROFILE_W-1:0] beat_profile;
  logic [STAGES-1:0][TAG_W-1:0]     beat_tag;

  assign port_valid = {s3_req_valid, s2_req_valid, s1_req_valid, s0_req_valid};
  assign port_kind = {s3_req_kind, s2_req_kind, s1_req_kind, s0_req_kind};
  assign port_last = {s3_req_last, s2_req_last, s1_req_last, s0_req_last};
  assign s0_req_ready = port_ready[0];
  assign s1_req_ready = port_ready[1];
  assign s2_req_ready = port_ready[2];
  assign s3_req_ready = port_ready[3];

  hash_port u_port_0 (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .req_valid   (s0_req_valid),
    .req_key     (s0_req_key),
    .req_profile (s0_req_profile),
    .req_tag     (s0_req_tag),
    .req_ready   (port_ready[0]),
    .beat_key    (beat_key[0]),
    .beat_profile(beat_profile[0]),
    .beat_tag    (beat_tag[0])
  );

  hash_port u_port_1 (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .req_valid   (s1_req_valid),
    .req_key     (s1_req_key),
    .req_profile (s1_req_profile),
    .req_tag     (s1_req_tag),
    .req_ready   (port_ready[1]),
    .beat_key    (beat_key[1]),
    .beat_profile(beat_profile[1]),
    .beat_tag    (beat_tag[1])
  );

  hash_port u_port_2 (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .req_valid   (s2_req_valid),
    .req_key     (s2_req_key),
    .req_profile (s2_req_profile),
    .req_tag     (s2_req_tag),
    .req_ready   (port_ready[2]),
    .beat_key    (beat_key[2]),
    .beat_profile(beat_profile[2]),
    .beat_tag    (beat_tag[2])
  );

  hash_port u_port_3 (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .scan_en     (scan_en),
    .req_valid   (s3_req_valid),
    .req_key     (s3_req_key),
    .req_profile (s3_req_profile),
    .req_tag     (s3_req_tag),
    .req_ready   (port_ready[3]),
    .beat_key    (beat_key[3]),
    .beat_profile(beat_profile[3]),
    .beat_tag    (beat_tag[3])
  );

  // RESERVATION
  logic [TILES-1:0][STAGES-1:0]    grant_port;
  logic [TILES-1:0][1:0]           grant_delay;
  logic [TILES-1:0]                grant_late;
  logic [TILES-1:0]                grant_two;
  logic [STAGES-1:0]               request_start;
  logic [STAGES-1:0][1:0]          request_kind;
  logic [STAGES-1:0]               request_granted;
  logic [STAGES-1:0]               request_late;
  logic [STAGES-1:0]               request_two;
  logic [STAGES-1:0]               continue_beat;
  logic [5:0]                      cycle_count;
  logic [STAGES-1:0]               arrival_due;
  logic [STAGES-1:0]               spare_lowest_valid;
  logic [STAGES-1:0]               spare_other_valid;
  logic [STAGES-1:0][CTX_W-1:0]    taken_context;

  hash_reserve u_reserve (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .issue_enable      (issue_enable),
    .port_ready        (port_ready),
    .port_valid        (port_valid),
    .port_kind         (port_kind),
    .port_last         (port_last),
    .spare_lowest_valid(spare_lowest_valid),
    .spare_other_valid (spare_other_valid),
    .grant_port        (grant_port),
    .grant_delay       (grant_delay),
    .grant_late        (grant_late),
    .grant_two         (grant_two),
    .request_start     (request_start),
    .request_kind      (request_kind),
    .request_granted   (request_granted),
    .request_late      (request_late),
    .request_two       (request_two),
    .continue_beat     (continue_beat),
    .cycle_count       (cycle_count),
    .arrival_due       (arrival_due)
  );

  // REQUEST CROSSBAR
  logic [TILES-1:0]                tile_req_valid;
  logic [TILES-1:0]                tile_req_first;
  logic [TILES-1:0]                tile_req_last;
  logic [TILES-1:0][KEY_W-1:0]     tile_req_key;
  logic [TILES-1:0][PROFILE_W-1:0] tile_req_profile;
  logic [TILES-1:0][1:0]           tile_req_delay;
  logic [TILES-1:0][ROUTE_W-1:0]   tile_req_route;
  logic [TILES-1:0]                tile_rsp_valid;
  logic [TILES-1:0][ROUTE_W-1:0]   tile_rsp_route;
  logic [TILES-1:0]                tile_rsp_error;
  logic [TILES-1:0][RESULT_W-1:0]  tile_rsp_data;

  hash_req_xbar u_req_xbar (
    .clk           (clk),
    .rst_n         (rst_q_n),
    .scan_en       (scan_en),
    .grant_port    (grant_port),
    .grant_delay   (grant_delay),
    .grant_late    (grant_late),
    .grant_two     (grant_two),
    .request_two   (request_two),
    .continue_beat (continue_beat),
    .taken_context (taken_context),
    .cycle_count   (cycle_count),
    .beat_key      (beat_key),
    .beat_profile  (beat_profile),
    .req_valid     (tile_req_valid),
    .req_first     (tile_req_first),
    .req_last      (tile_req_last),
    .req_key       (tile_req_key),
    .req_profile   (tile_req_profile),
    .req_delay     (tile_req_delay),
    .req_route     (tile_req_route)
  );

  // CONFIGURATION
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_data;
  logic        age_tick;

  hash_config u_config (
    .clk            (clk),
    .rst_n          (rst_q_n),
    .scan_en        (scan_en),
    .issue_enable   (issue_enable),
    .request_start  (request_start[0]),
    .request_kind   (request_kind[0]),
    .request_address(beat_key[0][15:0]),
    .request_data   (beat_key[0][63:32]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .age_tick       (age_tick)
  );

  // ENGINE TILES
  hash_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .req_valid  (tile_req_valid[0]),
    .req_first  (tile_req_first[0]),
    .req_last   (tile_req_last[0]),
    .req_key    (tile_req_key[0]),
    .req_profile(tile_req_profile[0]),
    .req_delay  (tile_req_delay[0]),
    .req_route  (tile_req_route[0]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[0]),
    .rsp_route  (tile_rsp_route[0]),
    .rsp_error  (tile_rsp_error[0]),
    .rsp_data   (tile_rsp_data[0])
  );

  hash_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .req_valid  (tile_req_valid[1]),
    .req_first  (tile_req_first[1]),
    .req_last   (tile_req_last[1]),
    .req_key    (tile_req_key[1]),
    .req_profile(tile_req_profile[1]),
    .req_delay  (tile_req_delay[1]),
    .req_route  (tile_req_route[1]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[1]),
    .rsp_route  (tile_rsp_route[1]),
    .rsp_error  (tile_rsp_error[1]),
    .rsp_data   (tile_rsp_data[1])
  );

  hash_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .req_valid  (tile_req_valid[2]),
    .req_first  (tile_req_first[2]),
    .req_last   (tile_req_last[2]),
    .req_key    (tile_req_key[2]),
    .req_profile(tile_req_profile[2]),
    .req_delay  (tile_req_delay[2]),
    .req_route  (tile_req_route[2]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[2]),
    .rsp_route  (tile_rsp_route[2]),
    .rsp_error  (tile_rsp_error[2]),
    .rsp_data   (tile_rsp_data[2])
  );

  hash_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .req_valid  (tile_req_valid[3]),
    .req_first  (tile_req_first[3]),
    .req_last   (tile_req_last[3]),
    .req_key    (tile_req_key[3]),
    .req_profile(tile_req_profile[3]),
    .req_delay  (tile_req_delay[3]),
    .req_route  (tile_req_route[3]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[3]),
    .rsp_route  (tile_rsp_route[3]),
    .rsp_error  (tile_rsp_error[3]),
    .rsp_data   (tile_rsp_data[3])
  );

  hash_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .req_valid  (tile_req_valid[4]),
    .req_first  (tile_req_first[4]),
    .req_last   (tile_req_last[4]),
    .req_key    (tile_req_key[4]),
    .req_profile(tile_req_profile[4]),
    .req_delay  (tile_req_delay[4]),
    .req_route  (tile_req_route[4]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[4]),
    .rsp_route  (tile_rsp_route[4]),
    .rsp_error  (tile_rsp_error[4]),
    .rsp_data   (tile_rsp_data[4])
  );

  hash_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .req_valid  (tile_req_valid[5]),
    .req_first  (tile_req_first[5]),
    .req_last   (tile_req_last[5]),
    .req_key    (tile_req_key[5]),
    .req_profile(tile_req_profile[5]),
    .req_delay  (tile_req_delay[5]),
    .req_route  (tile_req_route[5]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[5]),
    .rsp_route  (tile_rsp_route[5]),
    .rsp_error  (tile_rsp_error[5]),
    .rsp_data   (tile_rsp_data[5])
  );

  hash_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .req_valid  (tile_req_valid[6]),
    .req_first  (tile_req_first[6]),
    .req_last   (tile_req_last[6]),
    .req_key    (tile_req_key[6]),
    .req_profile(tile_req_profile[6]),
    .req_delay  (tile_req_delay[6]),
    .req_route  (tile_req_route[6]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[6]),
    .rsp_route  (tile_rsp_route[6]),
    .rsp_error  (tile_rsp_error[6]),
    .rsp_data   (tile_rsp_data[6])
  );

  hash_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (rst_q_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .req_valid  (tile_req_valid[7]),
    .req_first  (tile_req_first[7]),
    .req_last   (tile_req_last[7]),
    .req_key    (tile_req_key[7]),
    .req_profile(tile_req_profile[7]),
    .req_delay  (tile_req_delay[7]),
    .req_route  (tile_req_route[7]),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rsp_valid  (tile_rsp_valid[7]),
    .rsp_route  (tile_rsp_route[7]),
    .rsp_error  (tile_rsp_error[7]),
    .rsp_data   (tile_rsp_data[7])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_W-1:TILES*TILE_CHAINS] = '0;

  // RETURN CROSSBAR
  logic [STAGES-1:0]               result_valid;
  logic [STAGES-1:0]               result_late;
  logic [STAGES-1:0][CTX_W-1:0]    result_index;
  logic [STAGES-1:0]               result_error;
  logic [STAGES-1:0][RESULT_W-1:0] result_data;

  hash_rsp_xbar u_rsp_xbar (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .scan_en      (scan_en),
    .rsp_valid    (tile_rsp_valid),
    .rsp_route    (tile_rsp_route),
    .rsp_error    (tile_rsp_error),
    .rsp_data     (tile_rsp_data),
    .arrival_due  (arrival_due),
    .result_valid (result_valid),
    .result_late  (result_late),
    .result_index (result_index),
    .result_error (result_error),
    .result_data  (result_data)
  );

  // CALENDARS
  hash_calendar #(
    .CONFIG_PORT(1'b1)
  ) u_calendar_0 (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .scan_en           (scan_en),
    .age_tick          (age_tick),
    .request_start     (request_start[0]),
    .request_kind      (request_kind[0]),
    .request_granted   (request_granted[0]),
    .request_late      (request_late[0]),
    .request_two       (request_two[0]),
    .continue_beat     (continue_beat[0]),
    .beat_tag          (beat_tag[0]),
    .beat_context      (beat_key[0][CTX_W-1:0]),
    .result_valid      (result_valid[0]),
    .result_late       (result_late[0]),
    .result_index      (result_index[0]),
    .result_error      (result_error[0]),
    .result_data       (result_data[0]),
    .spare_lowest_valid(spare_lowest_valid[0]),
    .spare_other_valid (spare_other_valid[0]),
    .taken_context     (taken_context[0]),
    .rsp_valid         (s0_rsp_valid),
    .rsp_miss          (s0_rsp_miss),
    .rsp_context       (s0_rsp_context),
    .rsp_tag           (s0_rsp_tag),
    .rsp_data          (s0_rsp_data)
  );

  hash_calendar #(
    .CONFIG_PORT(1'b0)
  ) u_calendar_1 (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .scan_en           (scan_en),
    .age_tick          (age_tick),
    .request_start     (request_start[1]),
    .request_kind      (request_kind[1]),
    .request_granted   (request_granted[1]),
    .request_late      (request_late[1]),
    .request_two       (request_two[1]),
    .continue_beat     (continue_beat[1]),
    .beat_tag          (beat_tag[1]),
    .beat_context      (beat_key[1][CTX_W-1:0]),
    .result_valid      (result_valid[1]),
    .result_late       (result_late[1]),
    .result_index      (result_index[1]),
    .result_error      (result_error[1]),
    .result_data       (result_data[1]),
    .spare_lowest_valid(spare_lowest_valid[1]),
    .spare_other_valid (spare_other_valid[1]),
    .taken_context     (taken_context[1]),
    .rsp_valid         (s1_rsp_valid),
    .rsp_miss          (s1_rsp_miss),
    .rsp_context       (s1_rsp_context),
    .rsp_tag           (s1_rsp_tag),
    .rsp_data          (s1_rsp_data)
  );

  hash_calendar #(
    .CONFIG_PORT(1'b0)
  ) u_calendar_2 (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .scan_en           (scan_en),
    .age_tick          (age_tick),
    .request_start     (request_start[2]),
    .request_kind      (request_kind[2]),
    .request_granted   (request_granted[2]),
    .request_late      (request_late[2]),
    .request_two       (request_two[2]),
    .continue_beat     (continue_beat[2]),
    .beat_tag          (beat_tag[2]),
    .beat_context      (beat_key[2][CTX_W-1:0]),
    .result_valid      (result_valid[2]),
    .result_late       (result_late[2]),
    .result_index      (result_index[2]),
    .result_error      (result_error[2]),
    .result_data       (result_data[2]),
    .spare_lowest_valid(spare_lowest_valid[2]),
    .spare_other_valid (spare_other_valid[2]),
    .taken_context     (taken_context[2]),
    .rsp_valid         (s2_rsp_valid),
    .rsp_miss          (s2_rsp_miss),
    .rsp_context       (s2_rsp_context),
    .rsp_tag           (s2_rsp_tag),
    .rsp_data          (s2_rsp_data)
  );

  hash_calendar #(
    .CONFIG_PORT(1'b0)
  ) u_calendar_3 (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .scan_en           (scan_en),
    .age_tick          (age_tick),
    .request_start     (request_start[3]),
    .request_kind      (request_kind[3]),
    .request_granted   (request_granted[3]),
    .request_late      (request_late[3]),
    .request_two       (request_two[3]),
    .continue_beat     (continue_beat[3]),
    .beat_tag          (beat_tag[3]),
    .beat_context      (beat_key[3][CTX_W-1:0]),
    .result_valid      (result_valid[3]),
    .result_late       (result_late[3]),
    .result_index      (result_index[3]),
    .result_error      (result_error[3]),
    .result_data       (result_data[3]),
    .spare_lowest_valid(spare_lowest_valid[3]),
    .spare_other_valid (spare_other_valid[3]),
    .taken_context     (taken_context[3]),
    .rsp_valid         (s3_rsp_valid),
    .rsp_miss          (s3_rsp_miss),
    .rsp_context       (s3_rsp_context),
    .rsp_tag           (s3_rsp_tag),
    .rsp_data          (s3_rsp_data)
  );

endmodule
