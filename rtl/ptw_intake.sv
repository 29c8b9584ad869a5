module ptw_intake
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tlb_req_valid,
  input  logic [95:0] tlb_req_flit,
  output logic        tlb_req_credit,

  input  logic        enable,
  input  logic        init_done,

  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [7:0]  miss_context,
  output logic [35:0] miss_va,
  output logic [27:0] miss_base,
  output logic [23:0] miss_tag,

  output logic        event_miss
);

  localparam int Depth = 8;
  localparam int Places = Depth + 1;
  localparam int Room = 3;

  // input register beside the pins, then the fifo
  logic [Depth-1:0][95:0] slot;
  logic [2:0]             read_pointer;
  logic [2:0]             write_pointer;
  logic [3:0]             count;
  logic                   fifo_empty;
  logic                   fifo_full;
  logic                   in_valid;
  logic [95:0]            in_flit;
  logic                   take;
  logic                   push;
  logic                   pop;
  logic                   in_hold;
  logic [3:0]             count_next;

  assign fifo_empty = (count == 4'd0);
  assign fifo_full = (count == 4'(Depth));
  assign take = miss_valid && miss_ready;
  assign pop = take && !fifo_empty;
  assign push = in_valid && !(take && fifo_empty) && (!fifo_full || pop);
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  // the input register keeps its flit only while the fifo is full, and the credit
  // rule then guarantees that no flit arrives
  assign in_hold = in_valid && fifo_full && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_miss    <= 1'b0;
      in_valid      <= 1'b0;
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 4'd0;
    end else begin
      event_miss    <= tlb_req_valid;
      in_valid      <= in_hold || tlb_req_valid;
      read_pointer  <= read_pointer + {2'd0, pop};
      write_pointer <= write_pointer + {2'd0, push};
      count         <= count_next;
    end
  end

  logic in_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (tlb_req_valid && !in_hold),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_flit <= tlb_req_flit;
  end

  // slots gated one by one, written only on a push
  for (genvar i = 0; i < Depth; i++) begin : g_slot
    logic        slot_clk;
    logic [95:0] word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= in_flit;
    end

    assign slot[i] = word;
  end

  // head of queue and field decode
  logic [95:0] head;

  assign miss_valid = in_valid || !fifo_empty;
  assign head = fifo_empty ? in_flit : slot[read_pointer];
  assign miss_context = head[REQUEST_CONTEXT_LSB +: CONTEXT_WIDTH];
  assign miss_va = head[REQUEST_VA_LSB +: VA_WIDTH];
  assign miss_base = head[REQUEST_BASE_LSB +: PA_WIDTH];
  assign miss_tag = head[REQUEST_TAG_LSB +: TAG_WIDTH];

  // credit while at least three places are free after this edge
  logic [3:0] held_next;

  assign held_next = count_next + {3'd0, in_hold || tlb_req_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_req_credit <= 1'b0;
    end else begin
      tlb_req_credit <= enable && init_done && (held_next <= 4'(Places - Room));
    end
  end

endmodule
