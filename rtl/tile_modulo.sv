// Four-stage modulo of a 32-bit hash by a 16-bit group size.
module tile_modulo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        divisor_load,   // first lane cycle of a key
  input  logic [15:0] divisor,
  input  logic [3:0]  load,           // stage k loads at the end of a cycle with load[k-1]
  input  logic [31:0] dividend,
  output logic [15:0] index
);

  // The divisor travels as its odd multiples 1 to 15. The even ones are shifts.
  typedef logic [7:0][19:0] odd_multiples_t;
  typedef logic [15:0][19:0] multiples_t;

  function automatic multiples_t expand(input odd_multiples_t odd);
    multiples_t multiples;
    multiples[0] = 20'd0;
    for (int k = 1; k < 16; k++) begin
      if (k % 2 == 1) begin
        multiples[k] = odd[k / 2];
      end else begin
        multiples[k] = {multiples[k / 2][18:0], 1'b0};
      end
    end
    return multiples;
  endfunction

  // One restoring step that retires two or four dividend bits. Radix-16 steps
  // are used because half as many of them are chained in a cycle as radix-4
  // steps. Every multiple is compared and subtracted at once, and the largest
  // multiple at or below the shifted remainder picks its difference.
  function automatic logic [15:0] divide_step(
    input logic [15:0] remainder,
    input logic [3:0]  bits,
    input int          digit_bits,
    input multiples_t  multiples
  );
    logic [19:0] shifted;
    logic [16:0] above;
    logic [15:0] result;
    shifted = ({4'd0, remainder} << digit_bits) | {16'd0, bits};
    above[16] = 1'b0;
    for (int k = 0; k < 16; k++) begin
      above[k] = k < (1 << digit_bits) && shifted >= multiples[k];
    end
    result = 16'd0;
    for (int k = 0; k < 16; k++) begin
      result = result | ({16{above[k] && !above[k+1]}} & 16'(shifted - multiples[k]));
    end
    return result;
  endfunction

  // Once the top bits are retired the remainder is below 2 ** retired. Masking
  // the bits above lets synthesis build the early steps narrow.
  function automatic logic [15:0] retired_mask(input int retired);
    return 16'((32'd1 << retired) - 32'd1);
  endfunction

  // DIVISOR REGISTER
  logic           divisor_clk;
  odd_multiples_t divisor_odd;
  odd_multiples_t key_odd;

  always_comb begin
    divisor_odd[0] = {4'd0, divisor};
    for (int k = 1; k < 8; k++) begin
      divisor_odd[k] = 20'(divisor) * 20'(2 * k + 1);
    end
  end

  clock_gate u_divisor_gate (
    .clk        (clk),
    .enable     (divisor_load),
    .test_enable(scan_en),
    .gated_clk  (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    key_odd <= divisor_odd;
  end

  // STAGE 1, BITS 31:22
  multiples_t     multiples_0;
  logic [15:0]    remainder_0_next;
  logic           clk_1;
  logic [15:0]    remainder_1;
  logic [21:0]    dividend_1;
  odd_multiples_t odd_1;

  assign multiples_0 = expand(key_odd);

  always_comb begin
    remainder_0_next = divide_step(16'd0, dividend[31:28], 4, multiples_0) & retired_mask(4);
    remainder_0_next = divide_step(remainder_0_next, dividend[27:24], 4, multiples_0) & retired_mask(8);
    remainder_0_next = divide_step(remainder_0_next, {2'b00, dividend[23:22]}, 2, multiples_0) & retired_mask(10);
  end

  clock_gate u_gate_1 (
    .clk        (clk),
    .enable     (load[0]),
    .test_enable(scan_en),
    .gated_clk  (clk_1)
  );

  always_ff @(posedge clk_1) begin
    remainder_1 <= remainder_0_next;
    dividend_1 <= dividend[21:0];
    odd_1 <= key_odd;
  end

  // STAGE 2, BITS 21:14
  multiples_t     multiples_1;
  logic [15:0]    remainder_1_next;
  logic           clk_2;
  logic [15:0]    remainder_2;
  logic [13:0]    dividend_2;
  odd_multiples_t odd_2;

  assign multiples_1 = expand(odd_1);

  always_comb begin
    remainder_1_next = divide_step(remainder_1, dividend_1[21:18], 4, multiples_1) & retired_mask(14);
    remainder_1_next = divide_step(remainder_1_next, dividend_1[17:14], 4, multiples_1);
  end

  clock_gate u_gate_2 (
    .clk        (clk),
    .enable     (load[1]),
    .test_enable(scan_en),
    .gated_clk  (clk_2)
  );

  always_ff @(posedge clk_2) begin
    remainder_2 <= remainder_1_next;
    dividend_2 <= dividend_1[13:0];
    odd_2 <= odd_1;
  end

  // STAGE 3, BITS 13:6
  multiples_t     multiples_2;
  logic [15:0]    remainder_2_next;
  logic           clk_3;
  logic [15:0]    remainder_3;
  logic [5:0]     dividend_3;
  odd_multiples_t odd_3;

  assign multiples_2 = expand(odd_2);

  always_comb begin
    remainder_2_next = divide_step(remainder_2, dividend_2[13:10], 4, multiples_2);
    remainder_2_next = divide_step(remainder_2_next, dividend_2[9:6], 4, multiples_2);
  end

  clock_gate u_gate_3 (
    .clk        (clk),
    .enable     (load[2]),
    .test_enable(scan_en),
    .gated_clk  (clk_3)
  );

  always_ff @(posedge clk_3) begin
    remainder_3 <= remainder_2_next;
    dividend_3 <= dividend_2[5:0];
    odd_3 <= odd_2;
  end

  // STAGE 4, BITS 5:0, INTO THE OUTPUT REGISTER
  multiples_t     multiples_3;
  logic [15:0]    remainder_3_next;
  logic           clk_4;

  assign multiples_3 = expand(odd_3);

  always_comb begin
    remainder_3_next = divide_step(remainder_3, dividend_3[5:2], 4, multiples_3);
    remainder_3_next = divide_step(remainder_3_next, {2'b00, dividend_3[1:0]}, 2, multiples_3);
  end

  clock_gate u_gate_4 (
    .clk        (clk),
    .enable     (load[3]),
    .test_enable(scan_en),
    .gated_clk  (clk_4)
  );

  always_ff @(posedge clk_4) begin
    index <= remainder_3_next;
  end

endmodule
