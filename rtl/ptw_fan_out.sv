module ptw_fan_out
  import ptw_pkg::*;
#(
  parameter int WALK_DEPTH = 64,
  localparam int IndexWidth = $clog2(WALK_DEPTH),
  localparam int DrainDepth = WALK_DEPTH + 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     mrg_write,
  input  logic                     mrg_miss,
  input  logic                     mrg_bank,
  input  logic [SLOT_WIDTH-1:0]    mrg_slot,
  input  waiter_t                  mrg_record,

  output logic [1:0]               slot_candidate_valid,
  output logic [SLOT_WIDTH-1:0]    slot_candidate [2],
  output logic [8:0]               free_slots,

  input  logic                     release_valid,
  input  drain_t                   release_drain,
  input  logic                     release_marked,
  output logic                     ended_drain_pop,

  output logic [IndexWidth-1:0]    drain_read_walk,
  input  logic [VA_WIDTH-1:0]      drain_read_va,

  output logic [1:0]               pushback_write,
  output logic [IndexWidth-1:0]    pushback_walk [2],
  output logic [SLOT_WIDTH-1:0]    pushback_slot [2],
  output logic [1:0]               pushback_shallow,
  input  logic [1:0]               pushback_head_valid,
  input  logic [SLOT_WIDTH-1:0]    pushback_head [2],
  output logic                     pushback_full,

  output logic                     finish_request,
  output logic [IndexWidth-1:0]    finish_walk,
  output logic [36:0]              finish_address,
  input  logic                     finish_grant,

  output logic [1:0]               continuation_valid,
  output continuation_t            continuation [2],
  output logic [1:0]               continuation_marked,
  input  logic [1:0]               continuation_pop,

  output logic [1:0]               rsp_valid,
  input  logic [1:0]               rsp_ready,
  output logic [63:0]              rsp_flit0,
  output logic [63:0]              rsp_flit1,
  output logic [1:0]               rsp_marked,

  output logic [1:0]               reservation_return,

  input  logic                     mark_valid,
  input  logic [CONTEXT_WIDTH-1:0] mark_context,
  output logic                     marked_any
);

  localparam int PushbackWidth = IndexWidth + SLOT_WIDTH + TAG_WIDTH + 27 + 2;

  // drain queue
  logic   queue_valid;
  drain_t queue_head;
  logic   queue_head_marked;
  logic   queue_marked;
  logic   start;

  ptw_queue #(
    .WIDTH       (DRAIN_WIDTH),
    .DEPTH       (DrainDepth),
    .MARKABLE    (1'b1),
    .CONTEXT_LSB (0),
    .GATED       (1'b1)
  ) u_drain_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (release_valid),
    .push_data    (release_drain),
    .push_marked  (release_marked),
    .pop          (start),
    .head_valid   (queue_valid),
    .head_data    (queue_head),
    .head_marked  (queue_head_marked),
    .full         (),
    .any_marked   (queue_marked),
    .mark_valid   (mark_valid),
    .mark_context (mark_context)
  );

  // an ended walk leaves the admission count one edge after its drain starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_drain_pop <= 1'b0;
    end else begin
      ended_drain_pop <= start && queue_head.outcome.final_level;
    end
  end

  // current drain
  logic                     drain_valid;
  logic [5:0]               drain_walk;
  outcome_t                 drain_outcome;
  logic [CONTEXT_WIDTH-1:0] drain_context;
  logic                     drain_marked;
  logic   finishing;
  logic   final_drain;
  logic   traversed;
  logic   complete;

  assign final_drain = drain_outcome.final_level;
  assign drain_read_walk = IndexWidth'(drain_walk);

  // per-bank traversal
  logic [1:0]            reading;
  logic [SLOT_WIDTH-1:0] slot [2];
  waiter_t               record [2];
  logic [1:0]            released;
  logic [1:0]            survivor;
  logic [1:0]            accepted;
  logic [1:0]            stalled;
  logic [1:0]            more;
  logic [1:0]            idle;
  logic [1:0]            continuation_full;
  logic [1:0]            pushback_valid;
  logic [1:0]            pushback_room;
  logic [1:0]            read_enable;
  logic [SLOT_WIDTH-1:0] read_address [2];
  logic [1:0]            free_release;
  logic [1:0]            final_release;
  logic [SLOT_WIDTH-1:0] free_release_slot [2];
  logic [63:0]           bank_read [2];
  logic [63:0]           flit [2];
  logic [8:0]            free_count;
  logic [1:0]            continuation_any_marked;

  // lowest set bit of a free vector, found by a tree of two-way picks
  function automatic logic [SLOT_WIDTH-1:0] lowest_slot(input logic [BANK_DEPTH-1:0] slots);
    logic [BANK_DEPTH-1:0]                 present;
    logic [BANK_DEPTH-1:0][SLOT_WIDTH-1:0] index;
    present = slots;
    index = '0;
    for (int width = 1; width < BANK_DEPTH; width = width * 2) begin
      for (int i = 0; i < BANK_DEPTH; i = i + 2 * width) begin
        if (!present[i]) begin
          index[i] = index[i + width] | SLOT_WIDTH'(width);
        end
        present[i] = present[i] || present[i + width];
      end
    end
    lowest_slot = index[0];
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0]            depth_of_walk;
    logic [PA_WIDTH-1:0]   translated;
    logic [63:0]           write_data;
    logic                  mrg_here;
    logic                  pushback_here;
    logic [PushbackWidth-1:0] pushback_data;
    logic [PushbackWidth-1:0] pushback_head_data;
    logic                  pushback_empty_n;
    logic                  pushback_is_full;
    logic [TAG_WIDTH-1:0]  pushback_tag;
    logic [26:0]           pushback_va;
    logic [1:0]            pushback_depth;
    continuation_t         continuation_data;

    assign record[b] = waiter_t'(bank_read[b][WAITER_WIDTH-1:0]);
    assign depth_of_walk = drain_outcome.level;

    // what the record needs
    assign released[b] = reading[b] && (final_drain || (record[b].depth == depth_of_walk));
    assign survivor[b] = reading[b] && !final_drain && (record[b].depth != depth_of_walk);

    always_comb begin
      if (!reading[b]) begin
        accepted[b] = 1'b0;
      end else if (final_drain) begin
        accepted[b] = rsp_ready[b];
      end else if (released[b]) begin
        accepted[b] = !continuation_full[b];
      end else begin
        accepted[b] = pushback_room[b];
      end
    end

    assign stalled[b] = reading[b] && !accepted[b];
    assign more[b] = accepted[b] && record[b].next_valid;
    assign idle[b] = !reading[b] || (accepted[b] && !record[b].next_valid);

    always_comb begin
      if (stalled[b]) begin
        read_address[b] = slot[b];
      end else if (more[b]) begin
        read_address[b] = record[b].next;
      end else if (b == 0) begin
        read_address[b] = queue_head.head0;
      end else begin
        read_address[b] = queue_head.head1;
      end
    end

    assign read_enable[b] = stalled[b] || more[b] || (start && queue_head.head_valid[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reading[b] <= 1'b0;
      end else begin
        reading[b] <= read_enable[b];
      end
    end

    always_ff @(posedge clk) begin
      slot[b] <= read_address[b];
    end

    // a block takes its low PA bits from the waiter's own VA
    always_comb begin
      if (drain_outcome.fault || (drain_outcome.level == 2'd3)) begin
        translated = drain_outcome.pa;
      end else if (drain_outcome.level == 2'd2) begin
        translated = {drain_outcome.pa[27:9], record[b].va[8:0]};
      end else begin
        translated = {drain_outcome.pa[27:18], record[b].va[17:0]};
      end
    end

    always_comb begin
      flit[b] = '0;
      flit[b][RESPONSE_TAG_LSB +: TAG_WIDTH] = record[b].tag;
      flit[b][RESPONSE_FAULT_BIT] = drain_outcome.fault;
      flit[b][RESPONSE_LEVEL_LSB +: 2] = drain_outcome.level;
      flit[b][RESPONSE_PA_LSB +: PA_WIDTH] = translated;
      flit[b][ATTR_WIDTH-1:0] = drain_outcome.attributes;
    end
    assign rsp_valid[b] = reading[b] && final_drain;
    assign rsp_marked[b] = drain_marked;

    // a released waiter frees its slot, and its continuation takes one again at MRG
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_release[b] <= 1'b0;
        final_release[b] <= 1'b0;
        reservation_return[b] <= 1'b0;
      end else begin
        free_release[b] <= accepted[b] && released[b];
        final_release[b] <= accepted[b] && final_drain;
        reservation_return[b] <= accepted[b] && final_drain && (record[b].depth != 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      free_release_slot[b] <= slot[b];
    end

    // continuation queue
    assign continuation_data.tag = record[b].tag;
    assign continuation_data.start_level = depth_of_walk + 2'd1;
    assign continuation_data.pointer = drain_outcome.pa;
    assign continuation_data.va = {drain_read_va[35:27], record[b].va};
    assign continuation_data.context_slot = drain_context;

    ptw_queue #(
      .WIDTH       (CONTINUATION_WIDTH),
      .DEPTH       (2),
      .MARKABLE    (1'b1),
      .CONTEXT_LSB (0)
    ) u_continuation_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (released[b] && accepted[b] && !final_drain),
      .push_data    (continuation_data),
      .push_marked  (drain_marked),
      .pop          (continuation_pop[b]),
      .head_valid   (continuation_valid[b]),
      .head_data    (continuation[b]),
      .head_marked  (continuation_marked[b]),
      .full         (continuation_full[b]),
      .any_marked   (continuation_any_marked[b]),
      .mark_valid   (mark_valid),
      .mark_context (mark_context)
    );

    // survivors wait here for a write cycle that MRG leaves free
    assign pushback_data = {IndexWidth'(drain_walk), slot[b], record[b].tag, record[b].va, record[b].depth};

    ptw_queue #(.WIDTH(PushbackWidth), .DEPTH(2)) u_pushback (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push         (survivor[b] && accepted[b]),
      .push_data    (pushback_data),
      .push_marked  (1'b0),
      .pop          (pushback_write[b]),
      .head_valid   (pushback_empty_n),
      .head_data    (pushback_head_data),
      .head_marked  (),
      .full         (pushback_is_full),
      .any_marked   (),
      .mark_valid   (1'b0),
      .mark_context ('0)
    );

    assign pushback_valid[b] = pushback_empty_n;
    assign pushback_room[b] = !pushback_is_full;
    assign {pushback_walk[b], pushback_slot[b], pushback_tag, pushback_va, pushback_depth} = pushback_head_data;
    assign pushback_shallow[b] = (pushback_depth != 2'd3);

    // bank write port: MRG first
    assign mrg_here = mrg_write && (mrg_bank == 1'(b));
    assign pushback_here = pushback_valid[b] && !mrg_here;
    assign pushback_write[b] = pushback_here;

    always_comb begin
      if (mrg_here) begin
        write_data = {{(64 - WAITER_WIDTH){1'b0}}, mrg_record};
      end else begin
        write_data = {{(64 - WAITER_WIDTH){1'b0}}, pushback_tag, pushback_va, pushback_depth,
                      pushback_head_valid[b], pushback_head[b]};
      end
    end

    sram_1r1w #(.WIDTH(64), .DEPTH(BANK_DEPTH)) u_waiter_bank (
      .clk       (clk),
      .ren_in    (read_enable[b]),
      .raddr_in  (read_address[b]),
      .rdata_out (bank_read[b]),
      .wen_in    (mrg_here || pushback_here),
      .waddr_in  (mrg_here ? mrg_slot : pushback_slot[b]),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );

    // free slots, with the next candidate found one edge ahead for both outcomes of this edge
    logic [BANK_DEPTH-1:0] free;
    logic [BANK_DEPTH-1:0] candidate_mask;
    logic [BANK_DEPTH-1:0] release_mask;
    logic [BANK_DEPTH-1:0] after_take;
    logic [SLOT_WIDTH-1:0] index_kept;
    logic [SLOT_WIDTH-1:0] index_taken;
    logic                  slot_taken;

    assign slot_taken = mrg_write && (mrg_bank == 1'(b));
    assign candidate_mask = slot_candidate_valid[b] ? (BANK_DEPTH'(1) << slot_candidate[b]) : '0;
    assign release_mask = free_release[b] ? (BANK_DEPTH'(1) << free_release_slot[b]) : '0;
    assign after_take = free & ~candidate_mask;
    assign index_kept = lowest_slot(free);
    assign index_taken = lowest_slot(after_take);

    candidate_free : assert property (@(posedge clk) disable iff (!rst_n)
                                      slot_candidate_valid[b] |-> free[slot_candidate[b]]);
    record_held : assert property (@(posedge clk) disable iff (!rst_n) reading[b] |-> !free[slot[b]]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free <= '1;
        slot_candidate_valid[b] <= 1'b0;
      end else begin
        free <= (slot_taken ? after_take : free) | release_mask;
        slot_candidate_valid[b] <= slot_taken ? (|after_take) : (|free);
      end
    end

    always_ff @(posedge clk) begin
      slot_candidate[b] <= slot_taken ? index_taken : index_kept;
    end
  end

  // free slots of both banks less those kept for continuations between their release
  // and MRG, so only new misses and final translations move the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'(2 * BANK_DEPTH);
    end else begin
      free_count <= free_count - 9'(mrg_miss) + 9'(final_release[0]) + 9'(final_release[1]);
    end
  end

  assign free_slots = free_count;
  assign rsp_flit0 = flit[0];
  assign rsp_flit1 = flit[1];
  assign pushback_full = !pushback_room[0] || !pushback_room[1];

  // a drain ends when both lists are read, and a table descriptor's drain also
  // waits for its survivors to be back on the live list before the walk reads on
  assign traversed = drain_valid && !finishing && idle[0] && idle[1];
  assign finish_request = finishing && !pushback_valid[0] && !pushback_valid[1];
  assign complete = (traversed && final_drain) || (finish_request && finish_grant);
  assign start = queue_valid && (!drain_valid || complete);
  assign finish_walk = IndexWidth'(drain_walk);
  assign finish_address = {drain_outcome.pa, table_index(drain_read_va, drain_outcome.level + 2'd1)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid  <= 1'b0;
      finishing    <= 1'b0;
      drain_marked <= 1'b0;
    end else if (start) begin
      drain_valid  <= 1'b1;
      finishing    <= 1'b0;
      drain_marked <= queue_head_marked || (mark_valid && (queue_head.context_slot == mark_context));
    end else begin
      if (complete) begin
        drain_valid <= 1'b0;
        finishing   <= 1'b0;
      end else if (traversed) begin
        finishing <= 1'b1;
      end
      if (mark_valid && (drain_context == mark_context)) begin
        drain_marked <= drain_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_walk    <= queue_head.walk;
      drain_outcome <= queue_head.outcome;
      drain_context <= queue_head.context_slot;
    end
  end

  assign marked_any = queue_marked || (drain_valid && drain_marked) || (|continuation_any_marked);

endmodule
