module ptw_response
  import ptw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_flit,
  input  logic        rsp_marked,

  input  logic        invalidate_mark,
  output logic        marked_pending,

  output logic        tlb_rsp_valid,
  output logic [63:0] tlb_rsp_flit,
  input  logic        tlb_rsp_credit,

  output logic        event_translation,
  output logic        event_fault
);

  localparam int Depth = 4;

  // credit registered beside the pin
  logic credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= tlb_rsp_credit;
    end
  end

  // queue
  logic [Depth-1:0][63:0] slot;
  logic [Depth-1:0]       occupied;
  logic [Depth-1:0]       marked;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic                   push;
  logic                   launch;

  assign rsp_ready = !occupied[write_pointer];
  assign push = rsp_valid && rsp_ready;
  assign launch = credit && occupied[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      read_pointer  <= read_pointer + {1'b0, launch};
      write_pointer <= write_pointer + {1'b0, push};
    end
  end

  // a mark at the command edge covers every flit held, and one arriving at that edge
  for (genvar i = 0; i < Depth; i++) begin : g_slot
    logic written;
    logic launched;

    assign written = push && (write_pointer == 2'(i));
    assign launched = launch && (read_pointer == 2'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
        marked[i]   <= 1'b0;
      end else if (written) begin
        occupied[i] <= 1'b1;
        marked[i]   <= rsp_marked || invalidate_mark;
      end else if (launched) begin
        occupied[i] <= 1'b0;
        marked[i]   <= 1'b0;
      end else if (invalidate_mark) begin
        marked[i]   <= occupied[i];
      end
    end

    always_ff @(posedge clk) begin
      if (written) begin
        slot[i] <= rsp_flit;
      end
    end
  end

  // output register
  logic out_marked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlb_rsp_valid <= 1'b0;
      out_marked    <= 1'b0;
    end else begin
      tlb_rsp_valid <= launch;
      out_marked    <= launch && (marked[read_pointer] || invalidate_mark);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      tlb_rsp_flit <= slot[read_pointer];
    end
  end

  assign marked_pending = (|marked) || out_marked;

  // events
  assign event_translation = tlb_rsp_valid;
  assign event_fault = tlb_rsp_valid && tlb_rsp_flit[RESPONSE_FAULT_BIT];

endmodule
