module ptw_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit MARKABLE = 1'b0,
  parameter int CONTEXT_LSB = 0,
  parameter bit GATED = 1'b0,
  localparam int PointerWidth = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  push_marked,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  head_marked,
  output logic                  full,
  output logic                  any_marked,

  input  logic                  mark_valid,
  input  logic [7:0]            mark_context
);

  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] write_pointer;
  logic [DEPTH-1:0]        occupied;
  logic [DEPTH-1:0]        marked;
  logic [WIDTH-1:0]        slot [DEPTH];
  logic                    take;

  assign take = pop && head_valid;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PointerWidth'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == PointerWidth'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic written;
    logic read;

    assign written = push && (write_pointer == PointerWidth'(i));
    assign read = take && (read_pointer == PointerWidth'(i));

    if (MARKABLE) begin : g_mark
      logic context_match;
      logic push_match;
      assign context_match = mark_valid && (slot[i][CONTEXT_LSB +: 8] == mark_context);
      assign push_match = mark_valid && (push_data[CONTEXT_LSB +: 8] == mark_context);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          marked[i] <= 1'b0;
        end else if (written) begin
          marked[i] <= push_marked || push_match;
        end else if (read) begin
          marked[i] <= 1'b0;
        end else if (context_match && occupied[i]) begin
          marked[i] <= 1'b1;
        end
      end
    end else begin : g_plain
      assign marked[i] = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
      end else if (written) begin
        occupied[i] <= 1'b1;
      end else if (read) begin
        occupied[i] <= 1'b0;
      end
    end

    if (GATED) begin : g_gated
      logic slot_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (written),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [WIDTH-1:0] stored;

      always_ff @(posedge slot_clk) begin
        stored <= push_data;
      end

      assign slot[i] = stored;
    end else begin : g_enabled
      logic [WIDTH-1:0] stored;

      always_ff @(posedge clk) begin
        if (written) begin
          stored <= push_data;
        end
      end

      assign slot[i] = stored;
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);

  // head and tail by decoded pointers, since DEPTH need not be a power of two
  always_comb begin
    head_valid = 1'b0;
    head_data = '0;
    head_marked = 1'b0;
    full = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == PointerWidth'(i)) begin
        head_valid = occupied[i];
        head_data = slot[i];
        head_marked = marked[i];
      end
      if (write_pointer == PointerWidth'(i)) begin
        full = occupied[i];
      end
    end
  end
  assign any_marked = |(occupied & marked);

endmodule
