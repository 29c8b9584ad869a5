module sram_1r1w #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     ren_in,
  input  logic [$clog2(DEPTH)-1:0] raddr_in,
  output logic [WIDTH-1:0]         rdata_out,
  input  logic                     wen_in,
  input  logic [$clog2(DEPTH)-1:0] waddr_in,
  input  logic [WIDTH-1:0]         wdata_in,
  input  logic [WIDTH-1:0]         wmask_in
);

  // both ports run on the one clock
  if (WIDTH == 64 && DEPTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren_in),
      .raddr_in  (raddr_in),
      .rdata_out (rdata_out),
      .wclk      (clk),
      .wen_in    (wen_in),
      .waddr_in  (waddr_in),
      .wdata_in  (wdata_in),
      .wmask_in  (wmask_in)
    );
  end else if (WIDTH == 64 && DEPTH == 128) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (ren_in),
      .raddr_in  (raddr_in),
      .rdata_out (rdata_out),
      .wclk      (clk),
      .wen_in    (wen_in),
      .waddr_in  (waddr_in),
      .wdata_in  (wdata_in),
      .wmask_in  (wmask_in)
    );
  end

endmodule
