module ptw_core
  import ptw_pkg::*;
#(
  parameter int WALK_DEPTH = 64,
  localparam int IndexWidth = $clog2(WALK_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     miss_valid,
  output logic                     miss_ready,
  input  logic [CONTEXT_WIDTH-1:0] miss_context,
  input  logic [VA_WIDTH-1:0]      miss_va,
  input  logic [PA_WIDTH-1:0]      miss_base,
  input  logic [TAG_WIDTH-1:0]     miss_tag,

  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [IndexWidth-1:0]    axi_arid,
  output logic [39:0]              axi_araddr,
  output logic                     axi_rready,
  input  logic                     axi_rvalid,
  input  logic [IndexWidth-1:0]    axi_rid,
  input  logic [63:0]              axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  output logic [1:0]               rsp_valid,
  input  logic [1:0]               rsp_ready,
  output logic [63:0]              rsp_flit0,
  output logic [63:0]              rsp_flit1,
  output logic [1:0]               rsp_marked,

  input  logic                     cache_enable,
  output logic                     init_done,

  input  logic                     command_valid,
  output logic                     command_ready,
  input  logic [1:0]               command_op,
  input  logic [CONTEXT_WIDTH-1:0] command_context,
  input  logic [VA_WIDTH-1:0]      command_va,
  output logic                     core_busy,
  output logic [6:0]               reads_outstanding,

  output logic                     event_walk,
  output logic                     event_join,
  output logic                     event_read,
  output logic                     event_fill_dropped,
  output logic                     event_repeated_walk
);

  // invalidation command
  logic command_take;
  logic mark_valid;
  logic scrub_active;

  assign command_ready = init_done && !scrub_active;
  assign command_take = command_valid && command_ready;
  assign mark_valid = command_take && ((command_op == COMMAND_CONTEXT) || (command_op == COMMAND_ADDRESS));

  // pipeline registers
  op_t                      sel_op;
  logic [CONTEXT_WIDTH-1:0] sel_context;
  logic [VA_WIDTH-1:0]      sel_va;
  logic [TAG_WIDTH-1:0]     sel_tag;
  logic [1:0]               sel_level;
  logic [PA_WIDTH-1:0]      sel_pointer;
  logic                     sel_marked;
  logic                     sel_scrub_address;

  op_t                      rd_op;
  logic [CONTEXT_WIDTH-1:0] rd_context;
  logic [VA_WIDTH-1:0]      rd_va;
  logic [TAG_WIDTH-1:0]     rd_tag;
  logic [1:0]               rd_level;
  logic [PA_WIDTH-1:0]      rd_pointer;
  logic                     rd_marked;
  logic                     rd_scrub_address;

  op_t                      cmp_op;
  logic [CONTEXT_WIDTH-1:0] cmp_context;
  logic [VA_WIDTH-1:0]      cmp_va;
  logic [TAG_WIDTH-1:0]     cmp_tag;
  logic [1:0]               cmp_level;
  logic [PA_WIDTH-1:0]      cmp_pointer;
  logic                     cmp_marked;
  logic                     cmp_stale;

  // fill queue
  logic  fill_push;
  fill_t fill_data;
  logic  fill_full;
  logic  fill_valid;
  fill_t fill_head;
  logic  fill_head_marked;
  logic  fill_pop;
  logic  fill_marked_any;

  ptw_queue #(
    .WIDTH       (FILL_WIDTH),
    .DEPTH       (4),
    .MARKABLE    (1'b1),
    .CONTEXT_LSB (0)
  ) u_fill_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (fill_push && !fill_full),
    .push_data    (fill_data),
    .push_marked  (1'b0),
    .pop          (fill_pop),
    .head_valid   (fill_valid),
    .head_data    (fill_head),
    .head_marked  (fill_head_marked),
    .full         (fill_full),
    .any_marked   (fill_marked_any),
    .mark_valid   (mark_valid),
    .mark_context (command_context)
  );

  // scrub of both pointer caches
  logic                     scrub_pending;
  logic                     scrub_by_address;
  logic [7:0]               scrub_set;
  logic [CONTEXT_WIDTH-1:0] scrub_context;
  logic [VA_WIDTH-1:0]      scrub_va;
  logic                     scrub_issue;
  logic                     scrub_in_flight;

  assign scrub_in_flight = (sel_op == OP_SCRUB) || (rd_op == OP_SCRUB) || (cmp_op == OP_SCRUB);
  assign scrub_active = scrub_pending || scrub_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_pending <= 1'b0;
      scrub_by_address <= 1'b0;
      scrub_set <= '0;
    end else if (mark_valid) begin
      scrub_pending <= 1'b1;
      scrub_by_address <= (command_op == COMMAND_ADDRESS);
      scrub_set <= '0;
    end else if (scrub_issue) begin
      scrub_set <= scrub_set + 1'b1;
      if (scrub_by_address || (scrub_set == 8'hff)) begin
        scrub_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark_valid) begin
      scrub_context <= command_context;
      scrub_va <= command_va;
    end
  end

  // SEL takes fills, then continuations, then the intake head
  logic                     write_ahead;
  logic                     fill_select;
  logic [1:0]               continuation_valid;
  continuation_t            continuation [2];
  logic [1:0]               continuation_marked;
  logic [1:0]               continuation_pop;
  logic                     continuation_turn;
  logic                     continuation_select;
  logic                     continuation_bank;
  logic                     pushback_full;
  logic                     miss_take;

  assign write_ahead = (rd_op == OP_FILL) || (rd_op == OP_SCRUB);
  assign scrub_issue = init_done && scrub_pending && !write_ahead;
  assign fill_pop = fill_valid && (fill_head_marked || fill_select);
  assign fill_select = init_done && !write_ahead && !scrub_active && fill_valid && !fill_head_marked
                       && (sel_op != OP_FILL);
  assign continuation_select = init_done && !write_ahead && !scrub_active && !fill_select && !pushback_full
                               && (|continuation_valid);
  assign continuation_bank = continuation_valid[continuation_turn] ? continuation_turn : !continuation_turn;
  assign continuation_pop[0] = continuation_select && !continuation_bank;
  assign continuation_pop[1] = continuation_select && continuation_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continuation_turn <= 1'b0;
    end else if (continuation_select) begin
      continuation_turn <= !continuation_bank;
    end
  end

  // admission holds an entry and a waiter slot for each new miss until MRG, and
  // compares each bound with one constant for every count held in the pipeline
  logic [7:0] committed_entries;
  logic [7:0] committed_drains;
  logic [1:0] held;
  logic [8:0] free_slots;
  logic       beat_level3;
  logic       entry_room;
  logic       drain_room;
  logic       slot_room;

  assign held = 2'(sel_op == OP_MISS) + 2'(rd_op == OP_MISS) + 2'(cmp_op == OP_MISS);

  always_comb begin
    entry_room = 1'b0;
    drain_room = 1'b0;
    slot_room = 1'b0;
    for (int h = 0; h < 4; h++) begin
      if (held == 2'(h)) begin
        entry_room = committed_entries < (beat_level3 ? 8'(WALK_DEPTH + 1 - h) : 8'(WALK_DEPTH - h));
        drain_room = committed_drains < 8'(WALK_DEPTH + 8 - h);
        slot_room = free_slots > 9'(h);
      end
    end
  end

  assign miss_ready = init_done && !write_ahead && !scrub_active && !fill_select && !continuation_select
                      && !pushback_full && entry_room && drain_room && slot_room;
  assign miss_take = miss_valid && miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_op <= OP_NONE;
    end else if (scrub_issue) begin
      sel_op <= OP_SCRUB;
    end else if (fill_select) begin
      sel_op <= OP_FILL;
    end else if (continuation_select) begin
      sel_op <= OP_CONTINUATION;
    end else if (miss_take) begin
      sel_op <= OP_MISS;
    end else begin
      sel_op <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_marked <= 1'b0;
    end else if (continuation_select) begin
      sel_marked <= continuation_marked[continuation_bank]
                    || (mark_valid && (continuation[continuation_bank].context_slot == command_context));
    end else begin
      sel_marked <= miss_take && (mark_valid && (miss_context == command_context));
    end
  end

  always_ff @(posedge clk) begin
    sel_scrub_address <= scrub_by_address;
    if (scrub_issue) begin
      sel_context <= scrub_context;
      sel_va <= scrub_by_address ? scrub_va : {12'b0, scrub_set[5:0], 1'b0, scrub_set, 9'b0};
    end else if (fill_select) begin
      sel_context <= fill_head.context_slot;
      sel_va <= fill_head.va;
      sel_level <= fill_head.level;
      sel_pointer <= fill_head.pointer;
    end else if (continuation_select) begin
      sel_context <= continuation[continuation_bank].context_slot;
      sel_va <= continuation[continuation_bank].va;
      sel_tag <= continuation[continuation_bank].tag;
      sel_level <= continuation[continuation_bank].start_level;
      sel_pointer <= continuation[continuation_bank].pointer;
    end else begin
      sel_context <= miss_context;
      sel_va <= miss_va;
      sel_tag <= miss_tag;
      sel_level <= 2'd0;
      sel_pointer <= miss_base;
    end
  end

  // a fill that lands after a key read the caches can make that key repeat reads
  logic                     fill_write;
  logic [1:0]               fill_write_level;
  logic [CONTEXT_WIDTH-1:0] fill_write_context;
  logic [26:0]              fill_write_prefix;

  function automatic logic fill_overtakes(input logic write, input logic [1:0] level,
                                          input logic [CONTEXT_WIDTH-1:0] write_context, input logic [26:0] write_prefix,
                                          input logic [CONTEXT_WIDTH-1:0] key_context, input logic [26:0] key_prefix);
    logic same;
    same = write && (write_context == key_context) && (write_prefix[26:18] == key_prefix[26:18]);
    if (level >= 2'd1) begin
      same = same && (write_prefix[17:9] == key_prefix[17:9]);
    end
    if (level >= 2'd2) begin
      same = same && (write_prefix[8:0] == key_prefix[8:0]);
    end
    fill_overtakes = same;
  endfunction

  logic rd_overtaken;
  logic cmp_overtaken;

  assign rd_overtaken = fill_overtakes(fill_write, fill_write_level, fill_write_context, fill_write_prefix,
                                       rd_context, rd_va[35:9]);
  assign cmp_overtaken = fill_overtakes(fill_write, fill_write_level, fill_write_context, fill_write_prefix,
                                        cmp_context, cmp_va[35:9]);

  // RD and CMP registers; a fill of the command's context is dropped at the command edge,
  // and a fill that SEL takes from the queue at that edge is dropped one edge later
  logic sel_fill_dropped;
  logic rd_fill_dropped;
  logic sel_fill_cancelled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_fill_cancelled <= 1'b0;
    end else begin
      sel_fill_cancelled <= fill_select && mark_valid && (fill_head.context_slot == command_context);
    end
  end

  assign sel_fill_dropped = (sel_op == OP_FILL)
                            && (sel_fill_cancelled || (mark_valid && (sel_context == command_context)));
  assign rd_fill_dropped = (rd_op == OP_FILL) && mark_valid && (rd_context == command_context);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_op <= OP_NONE;
      cmp_op <= OP_NONE;
      rd_marked <= 1'b0;
      cmp_marked <= 1'b0;
      cmp_stale <= 1'b0;
    end else begin
      rd_op <= sel_fill_dropped ? OP_NONE : sel_op;
      cmp_op <= rd_fill_dropped ? OP_NONE : rd_op;
      rd_marked <= sel_marked || (mark_valid && (sel_context == command_context));
      cmp_marked <= rd_marked || (mark_valid && (rd_context == command_context));
      cmp_stale <= rd_overtaken;
    end
  end

  always_ff @(posedge clk) begin
    rd_context <= sel_context;
    rd_va <= sel_va;
    rd_tag <= sel_tag;
    rd_level <= sel_level;
    rd_pointer <= sel_pointer;
    rd_scrub_address <= sel_scrub_address;
    cmp_context <= rd_context;
    cmp_va <= rd_va;
    cmp_tag <= rd_tag;
    cmp_level <= rd_level;
    cmp_pointer <= rd_pointer;
  end

  // walk caches
  logic                cmp_level0_hit;
  logic [PA_WIDTH-1:0] cmp_level0_pointer;
  logic                cmp_level1_hit;
  logic [PA_WIDTH-1:0] cmp_level1_pointer;
  logic                cmp_level2_hit;
  logic [PA_WIDTH-1:0] cmp_level2_pointer;

  ptw_walk_cache u_walk_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cache_enable       (cache_enable),
    .init_done          (init_done),
    .sel_op             (sel_op),
    .sel_context        (sel_context),
    .sel_va             (sel_va),
    .sel_fill_level     (sel_level),
    .rd_context         (rd_context),
    .rd_va              (rd_va),
    .rd_scrub_address   (rd_scrub_address),
    .cmp_op             (cmp_op),
    .cmp_context        (cmp_context),
    .cmp_va             (cmp_va),
    .cmp_fill_level     (cmp_level),
    .cmp_fill_pointer   (cmp_pointer),
    .command_take       (command_take),
    .command_op         (command_op),
    .command_context    (command_context),
    .command_va_top     (command_va[35:27]),
    .cmp_level0_hit     (cmp_level0_hit),
    .cmp_level0_pointer (cmp_level0_pointer),
    .cmp_level1_hit     (cmp_level1_hit),
    .cmp_level1_pointer (cmp_level1_pointer),
    .cmp_level2_hit     (cmp_level2_hit),
    .cmp_level2_pointer (cmp_level2_pointer),
    .fill_write         (fill_write),
    .fill_write_level   (fill_write_level),
    .fill_write_context (fill_write_context),
    .fill_write_prefix  (fill_write_prefix)
  );

  // start level and pointer, the deeper of the key's own and the caches'
  logic                  cmp_key;
  logic                  cmp_continuation;
  logic                  mrg_marked;
  logic [1:0]            start_level;
  logic [PA_WIDTH-1:0]   start_pointer;
  logic                  mrg_join;
  logic                  mrg_join_page;
  logic                  mrg_allocate;
  logic [IndexWidth-1:0] allocate_index;
  logic                  mrg_bank;
  logic [SLOT_WIDTH-1:0] mrg_slot;
  waiter_t               mrg_record;

  assign cmp_key = (cmp_op == OP_MISS) || (cmp_op == OP_CONTINUATION);
  assign cmp_continuation = (cmp_op == OP_CONTINUATION);
  assign mrg_marked = cmp_marked || (mark_valid && (cmp_context == command_context));

  always_comb begin
    if (cmp_level2_hit) begin
      start_level = 2'd3;
      start_pointer = cmp_level2_pointer;
    end else if (cmp_level1_hit && (cmp_level <= 2'd2)) begin
      start_level = 2'd2;
      start_pointer = cmp_level1_pointer;
    end else if (cmp_level0_hit && (cmp_level <= 2'd1)) begin
      start_level = 2'd1;
      start_pointer = cmp_level0_pointer;
    end else begin
      start_level = cmp_level;
      start_pointer = cmp_pointer;
    end
  end

  // walk table
  logic [1:0]               slot_candidate_valid;
  logic [SLOT_WIDTH-1:0]    slot_candidate [2];
  logic                     beat_update;
  logic [IndexWidth-1:0]    beat_walk;
  logic                     beat_final;
  logic [1:0]               beat_next_level;
  logic [1:0]               beat_head_valid;
  logic [SLOT_WIDTH-1:0]    beat_head [2];
  logic [1:0]               beat_level;
  logic                     beat_marked;
  logic [CONTEXT_WIDTH-1:0] beat_context;
  logic [VA_WIDTH-1:0]      beat_va;
  logic [IndexWidth-1:0]    drain_read_walk;
  logic [VA_WIDTH-1:0]      drain_read_va;
  logic [1:0]               pushback_write;
  logic [IndexWidth-1:0]    pushback_walk [2];
  logic [SLOT_WIDTH-1:0]    pushback_slot [2];
  logic [1:0]               pushback_shallow;
  logic [1:0]               pushback_head_valid;
  logic [SLOT_WIDTH-1:0]    pushback_head [2];
  logic                     table_marked;
  logic [WALK_DEPTH-1:0]    walk_level3;

  ptw_walk_table #(.WALK_DEPTH(WALK_DEPTH)) u_walk_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .rd_context           (rd_context),
    .rd_va                (rd_va),
    .cmp_key              (cmp_key),
    .cmp_context          (cmp_context),
    .cmp_va               (cmp_va),
    .cmp_tag              (cmp_tag),
    .cmp_start_level      (start_level),
    .cmp_marked           (mrg_marked),
    .slot_candidate_valid (slot_candidate_valid),
    .slot_candidate       (slot_candidate),
    .mrg_join             (mrg_join),
    .mrg_join_page        (mrg_join_page),
    .mrg_allocate         (mrg_allocate),
    .allocate_index       (allocate_index),
    .mrg_bank             (mrg_bank),
    .mrg_slot             (mrg_slot),
    .mrg_record           (mrg_record),
    .beat_update          (beat_update),
    .beat_walk            (beat_walk),
    .beat_final           (beat_final),
    .beat_next_level      (beat_next_level),
    .beat_head_valid      (beat_head_valid),
    .beat_head            (beat_head),
    .beat_read_walk       (beat_walk),
    .beat_read_level      (beat_level),
    .beat_read_marked     (beat_marked),
    .beat_read_context    (beat_context),
    .beat_read_va         (beat_va),
    .drain_read_walk      (drain_read_walk),
    .drain_read_va        (drain_read_va),
    .pushback_write       (pushback_write),
    .pushback_walk        (pushback_walk),
    .pushback_slot        (pushback_slot),
    .pushback_shallow     (pushback_shallow),
    .pushback_head_valid  (pushback_head_valid),
    .pushback_head        (pushback_head),
    .mark_valid           (mark_valid),
    .mark_context         (command_context),
    .marked_any           (table_marked),
    .level3               (walk_level3)
  );

  // sequencer
  logic          finish_request;
  logic [IndexWidth-1:0] finish_walk;
  logic [36:0]   finish_address;
  logic          finish_grant;
  logic          release_valid;
  drain_t        release_drain;
  logic          release_marked;
  logic          read_issued;

  ptw_sequencer #(.WALK_DEPTH(WALK_DEPTH)) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cache_enable      (cache_enable),
    .allocate_valid    (mrg_allocate),
    .allocate_walk     (allocate_index),
    .allocate_address  ({start_pointer, table_index(cmp_va, start_level)}),
    .finish_request    (finish_request),
    .finish_walk       (finish_walk),
    .finish_address    (finish_address),
    .finish_grant      (finish_grant),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_rready        (axi_rready),
    .axi_rvalid        (axi_rvalid),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .beat_update       (beat_update),
    .beat_walk         (beat_walk),
    .beat_final        (beat_final),
    .beat_next_level   (beat_next_level),
    .beat_level3       (beat_level3),
    .walk_level3       (walk_level3),
    .beat_level        (beat_level),
    .beat_marked       (beat_marked),
    .beat_context      (beat_context),
    .beat_va           (beat_va),
    .beat_head_valid   (beat_head_valid),
    .beat_head         (beat_head),
    .release_valid     (release_valid),
    .release_drain     (release_drain),
    .release_marked    (release_marked),
    .fill_push         (fill_push),
    .fill_data         (fill_data),
    .mark_valid        (mark_valid),
    .mark_context      (command_context),
    .reads_outstanding (reads_outstanding),
    .event_read        (read_issued)
  );

  // fan-out
  logic       ended_drain_pop;
  logic [1:0] reservation_return;
  logic       fan_out_marked;

  ptw_fan_out #(.WALK_DEPTH(WALK_DEPTH)) u_fan_out (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .mrg_write            (cmp_key),
    .mrg_miss             (cmp_key && !cmp_continuation),
    .mrg_bank             (mrg_bank),
    .mrg_slot             (mrg_slot),
    .mrg_record           (mrg_record),
    .slot_candidate_valid (slot_candidate_valid),
    .slot_candidate       (slot_candidate),
    .free_slots           (free_slots),
    .release_valid        (release_valid),
    .release_drain        (release_drain),
    .release_marked       (release_marked),
    .ended_drain_pop      (ended_drain_pop),
    .drain_read_walk      (drain_read_walk),
    .drain_read_va        (drain_read_va),
    .pushback_write       (pushback_write),
    .pushback_walk        (pushback_walk),
    .pushback_slot        (pushback_slot),
    .pushback_shallow     (pushback_shallow),
    .pushback_head_valid  (pushback_head_valid),
    .pushback_head        (pushback_head),
    .pushback_full        (pushback_full),
    .finish_request       (finish_request),
    .finish_walk          (finish_walk),
    .finish_address       (finish_address),
    .finish_grant         (finish_grant),
    .continuation_valid   (continuation_valid),
    .continuation         (continuation),
    .continuation_marked  (continuation_marked),
    .continuation_pop     (continuation_pop),
    .rsp_valid            (rsp_valid),
    .rsp_ready            (rsp_ready),
    .rsp_flit0            (rsp_flit0),
    .rsp_flit1            (rsp_flit1),
    .rsp_marked           (rsp_marked),
    .reservation_return   (reservation_return),
    .mark_valid           (mark_valid),
    .mark_context         (command_context),
    .marked_any           (fan_out_marked)
  );

  // a miss at MRG keeps its entry unless it joins at the page depth, and a
  // continuation hands its reservation back only then
  logic [1:0] entry_delta;

  always_comb begin
    if (cmp_op == OP_MISS) begin
      entry_delta = mrg_join_page ? 2'd0 : 2'd1;
    end else begin
      entry_delta = mrg_join_page ? 2'b11 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_entries <= '0;
      committed_drains <= '0;
    end else begin
      committed_entries <= committed_entries + {{6{entry_delta[1]}}, entry_delta} - 8'(beat_update && beat_final)
                           - 8'(reservation_return[0]) - 8'(reservation_return[1]);
      committed_drains <= committed_drains + {{6{entry_delta[1]}}, entry_delta} - 8'(ended_drain_pop)
                          - 8'(reservation_return[0]) - 8'(reservation_return[1]);
    end
  end

  // events and busy
  // event pulses leave from flops, one edge late, ahead of the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_walk <= 1'b0;
      event_join <= 1'b0;
      event_read <= 1'b0;
      event_fill_dropped <= 1'b0;
      event_repeated_walk <= 1'b0;
    end else begin
      event_walk <= mrg_allocate;
      event_join <= mrg_join;
      event_read <= read_issued;
      event_fill_dropped <= fill_push && fill_full;
      event_repeated_walk <= mrg_allocate && (cmp_stale || cmp_overtaken);
    end
  end

  assign core_busy = scrub_active || table_marked || fan_out_marked || fill_marked_any
                     || ((sel_op != OP_NONE) && sel_marked) || ((rd_op != OP_NONE) && rd_marked)
                     || (cmp_key && cmp_marked) || (release_valid && release_marked);

endmodule
