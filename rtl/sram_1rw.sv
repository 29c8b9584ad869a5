module sram_1rw #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(DEPTH)-1:0] addr_in,
  input  logic [WIDTH-1:0]         wd_in,
  output logic [WIDTH-1:0]         rd_out
);

  // only the four walk-cache sizes exist as macros
  if (WIDTH == 21 && DEPTH == 64) begin : g_64x21
    fakeram7_64x21 u_macro (
      .clk     (clk),
      .ce_in   (ce_in),
      .we_in   (we_in),
      .addr_in (addr_in),
      .wd_in   (wd_in),
      .rd_out  (rd_out)
    );
  end else if (WIDTH == 28 && DEPTH == 64) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk     (clk),
      .ce_in   (ce_in),
      .we_in   (we_in),
      .addr_in (addr_in),
      .wd_in   (wd_in),
      .rd_out  (rd_out)
    );
  end else if (WIDTH == 34 && DEPTH == 256) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk     (clk),
      .ce_in   (ce_in),
      .we_in   (we_in),
      .addr_in (addr_in),
      .wd_in   (wd_in),
      .rd_out  (rd_out)
    );
  end else if (WIDTH == 32 && DEPTH == 256) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (ce_in),
      .we_in   (we_in),
      .addr_in (addr_in),
      .wd_in   (wd_in),
      .rd_out  (rd_out)
    );
  end

endmodule
