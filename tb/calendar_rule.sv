// Checker of the calendar's late-result rule, bound into every calendar.
module calendar_rule
  import hash_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic [(1 << CTX_W)-1:0] fill,
  input logic [(1 << CTX_W)-1:0] state_free
);
  // The rule is checked out of reset and out of scan shift, once a reset of at least two cycles
  // has ended. A random start state or scan noise may hold any result, and in reset every
  // context's state register is loaded, so a fill there changes nothing.
  logic armed = 1'b0;
  logic low_before = 1'b0;

  always @(posedge clk) begin
    low_before <= !rst_n;
    if (!rst_n && low_before) begin
      armed <= 1'b1;
    end
    if (rst_n && !scan_en && armed && |(fill & state_free)) begin
      $error("CALENDAR RULE %m: a late result fills free contexts %h at %0t", fill & state_free, $realtime);
    end
  end
endmodule

bind hash_calendar calendar_rule u_calendar_rule (.clk, .rst_n, .scan_en, .fill, .state_free);
