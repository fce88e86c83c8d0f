// One CRC-32 hash lane that takes 192 key bits a cycle.
module tile_crc_lane #(
  parameter logic [31:0] POLY = 32'h04C11DB7
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            enable,        // a lane cycle
  input  logic                            seed_select,   // first lane cycle of a key
  input  logic                            clear,         // last lane cycle of a key on a disabled lane
  input  logic [31:0]                     seed,
  input  logic [hash_pkg::HALF_W-1:0]     data,
  output logic [31:0]                     crc
);

  localparam int INPUTS = hash_pkg::HALF_W + 32;

  // Row j lists the data and state bits whose XOR gives bit j after one lane
  // cycle. Data bit k sits at position 32 + k, state bit j at position j. The
  // serial step is applied to data bits from the highest down.
  function automatic logic [31:0][INPUTS-1:0] update_matrix(input logic [31:0] poly);
    logic [31:0][INPUTS-1:0] rows;
    logic [INPUTS-1:0] feedback;
    for (int j = 0; j < 32; j++) begin
      rows[j] = INPUTS'(1) << j;
    end
    for (int k = hash_pkg::HALF_W - 1; k >= 0; k--) begin
      feedback = rows[31] ^ (INPUTS'(1) << (32 + k));
      for (int j = 31; j > 0; j--) begin
        rows[j] = rows[j-1] ^ (poly[j] ? feedback : '0);
      end
      rows[0] = poly[0] ? feedback : '0;
    end
    return rows;
  endfunction

  localparam logic [31:0][INPUTS-1:0] MATRIX = update_matrix(POLY);

  logic [31:0] state;
  logic [31:0] next;
  logic        gated_clk;

  // NEXT STATE
  assign state = seed_select ? seed : crc;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      next[j] = ^(MATRIX[j] & {data, state});
    end
  end

  // STATE REGISTER
  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    crc <= clear ? 32'd0 : next;
  end

endmodule
