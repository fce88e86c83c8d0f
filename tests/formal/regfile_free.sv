module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);
  wire [63:0] word;  // driven by the harness

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end
endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);
  wire [63:0] word;  // driven by the harness

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end
endmodule
