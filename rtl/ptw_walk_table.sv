module ptw_walk_table
  import ptw_pkg::*;
#(
  parameter int WALK_DEPTH = 64,
  localparam int IndexWidth = $clog2(WALK_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [CONTEXT_WIDTH-1:0] rd_context,
  input  logic [VA_WIDTH-1:0]      rd_va,

  input  logic                     cmp_key,
  input  logic [CONTEXT_WIDTH-1:0] cmp_context,
  input  logic [VA_WIDTH-1:0]      cmp_va,
  input  logic [TAG_WIDTH-1:0]     cmp_tag,
  input  logic [1:0]               cmp_start_level,
  input  logic                     cmp_marked,

  input  logic [1:0]               slot_candidate_valid,
  input  logic [SLOT_WIDTH-1:0]    slot_candidate [2],

  output logic                     mrg_join,
  output logic                     mrg_join_page,
  output logic                     mrg_allocate,
  output logic [IndexWidth-1:0]    allocate_index,
  output logic                     mrg_bank,
  output logic [SLOT_WIDTH-1:0]    mrg_slot,
  output waiter_t                  mrg_record,

  input  logic                     beat_update,
  input  logic [IndexWidth-1:0]    beat_walk,
  input  logic                     beat_final,
  input  logic [1:0]               beat_next_level,
  output logic [1:0]               beat_head_valid,
  output logic [SLOT_WIDTH-1:0]    beat_head [2],

  input  logic [IndexWidth-1:0]    beat_read_walk,
  output logic [1:0]               beat_read_level,
  output logic                     beat_read_marked,
  output logic [CONTEXT_WIDTH-1:0] beat_read_context,
  output logic [VA_WIDTH-1:0]      beat_read_va,

  input  logic [IndexWidth-1:0]    drain_read_walk,
  output logic [VA_WIDTH-1:0]      drain_read_va,

  input  logic [1:0]               pushback_write,
  input  logic [IndexWidth-1:0]    pushback_walk [2],
  input  logic [SLOT_WIDTH-1:0]    pushback_slot [2],
  input  logic [1:0]               pushback_shallow,
  output logic [1:0]               pushback_head_valid,
  output logic [SLOT_WIDTH-1:0]    pushback_head [2],

  input  logic                     mark_valid,
  input  logic [CONTEXT_WIDTH-1:0] mark_context,
  output logic                     marked_any,
  output logic [WALK_DEPTH-1:0]    level3
);

  // entries
  logic [WALK_DEPTH-1:0]    active;
  logic [WALK_DEPTH-1:0]    marked;
  logic [WALK_DEPTH-1:0]    toggle;
  logic [WALK_DEPTH-1:0]    shallow;
  logic [1:0]               level [WALK_DEPTH];
  logic [CONTEXT_WIDTH-1:0] entry_context [WALK_DEPTH];
  logic [VA_WIDTH-1:0]      entry_va [WALK_DEPTH];
  logic [1:0]               head_valid [WALK_DEPTH];
  logic [SLOT_WIDTH-1:0]    head [WALK_DEPTH][2];

  // pre-compare of the key at CMP
  logic [WALK_DEPTH-1:0] cmp_match [4];

  always_ff @(posedge clk) begin
    for (int e = 0; e < WALK_DEPTH; e++) begin
      logic shared0;
      logic shared1;
      logic shared2;
      logic shared3;
      shared0 = (entry_context[e] == rd_context) && (entry_va[e][35:27] == rd_va[35:27]);
      shared1 = entry_va[e][26:18] == rd_va[26:18];
      shared2 = entry_va[e][17:9] == rd_va[17:9];
      shared3 = entry_va[e][8:0] == rd_va[8:0];
      cmp_match[0][e] <= shared0;
      cmp_match[1][e] <= shared0 && shared1;
      cmp_match[2][e] <= shared0 && shared1 && shared2;
      cmp_match[3][e] <= shared0 && shared1 && shared2 && shared3;
    end
  end

  // the pre-compare misses the entry written at the previous edge, which the key
  // ahead of this one wrote, so the two keys are compared while this one is at RD
  logic       last_valid;
  logic [WALK_DEPTH-1:0] last_entry;
  logic [3:0] follow_shared;
  logic [3:0] last_shared;

  always_ff @(posedge clk) begin
    logic shared0;
    shared0 = (cmp_context == rd_context) && (cmp_va[35:27] == rd_va[35:27]);
    follow_shared[0] <= shared0;
    follow_shared[1] <= shared0 && (cmp_va[26:18] == rd_va[26:18]);
    follow_shared[2] <= shared0 && (cmp_va[26:9] == rd_va[26:9]);
    follow_shared[3] <= shared0 && (cmp_va[26:0] == rd_va[26:0]);
  end

  assign last_shared = follow_shared & {4{last_valid}};

  // deepest usable shared depth, where at most one entry is usable because a walk
  // is allocated only when no usable walk reaches its start level
  logic [WALK_DEPTH-1:0] usable [4];
  logic [3:0]            found;
  logic [1:0]            deepest;
  logic [WALK_DEPTH-1:0] chosen;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int e = 0; e < WALK_DEPTH; e++) begin
        logic shared;
        shared = last_entry[e] ? last_shared[d] : cmp_match[d][e];
        usable[d][e] = shared && active[e] && !marked[e] && (level[e] <= 2'(d));
      end
      found[d] = |usable[d];
    end
  end

  always_comb begin
    if (found[3]) begin
      deepest = 2'd3;
      chosen = usable[3];
    end else if (found[2]) begin
      deepest = 2'd2;
      chosen = usable[2];
    end else if (found[1]) begin
      deepest = 2'd1;
      chosen = usable[1];
    end else begin
      deepest = 2'd0;
      chosen = usable[0];
    end
  end

  chosen_single : assert property (@(posedge clk) disable iff (!rst_n) cmp_key |-> $onehot0(chosen));
  slot_held : assert property (@(posedge clk) disable iff (!rst_n) cmp_key |-> slot_candidate_valid[mrg_bank]);

  // free entry, found one edge ahead for both outcomes of this edge
  logic [WALK_DEPTH-1:0] free_entry;
  logic [WALK_DEPTH-1:0] free_kept;
  logic [WALK_DEPTH-1:0] free_taken;
  logic [WALK_DEPTH-1:0] free_after_take;

  assign free_after_take = ~active & ~free_entry;
  assign free_kept = ~active & (active + 1'b1);
  assign free_taken = free_after_take & (~free_after_take + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= '0;
    end else begin
      free_entry <= mrg_allocate ? free_taken : free_kept;
    end
  end

  entry_held : assert property (@(posedge clk) disable iff (!rst_n) mrg_allocate |-> (|free_entry));

  // each walk alternates its joins between the banks and falls back when one is
  // full, continuations included
  logic                  allocate_toggle;
  logic                  allocate_bank;
  logic [WALK_DEPTH-1:0] join_bank;
  logic [SLOT_WIDTH-1:0] bank_slot [2];
  logic                  chosen_bank;
  logic [1:0]            chosen_head_valid;
  logic [SLOT_WIDTH-1:0] chosen_head [2];

  function automatic logic bank_with_room(input logic preferred, input logic [1:0] room);
    bank_with_room = room[preferred] ? preferred : !preferred;
  endfunction

  assign allocate_bank = bank_with_room(allocate_toggle, slot_candidate_valid);
  assign bank_slot[0] = slot_candidate[0];
  assign bank_slot[1] = slot_candidate[1];

  always_comb begin
    allocate_index = '0;
    chosen_bank = 1'b0;
    chosen_head_valid = '0;
    chosen_head[0] = '0;
    chosen_head[1] = '0;
    for (int e = 0; e < WALK_DEPTH; e++) begin
      join_bank[e] = bank_with_room(toggle[e], slot_candidate_valid);
      if (free_entry[e]) begin
        allocate_index = allocate_index | IndexWidth'(e);
      end
      chosen_bank = chosen_bank | (join_bank[e] & chosen[e]);
      chosen_head_valid = chosen_head_valid | (head_valid[e] & {2{chosen[e]}});
      chosen_head[0] = chosen_head[0] | (head[e][0] & {SLOT_WIDTH{chosen[e]}});
      chosen_head[1] = chosen_head[1] | (head[e][1] & {SLOT_WIDTH{chosen[e]}});
    end
  end

  // join or allocate
  logic [1:0] mrg_depth;

  assign mrg_join = cmp_key && (|found) && (deepest >= cmp_start_level);
  assign mrg_allocate = cmp_key && !mrg_join;
  assign mrg_join_page = cmp_key && found[3];
  assign mrg_depth = mrg_join ? deepest : 2'd3;
  assign mrg_bank = mrg_join ? chosen_bank : allocate_bank;
  assign mrg_slot = bank_slot[mrg_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_toggle <= 1'b0;
    end else if (mrg_allocate) begin
      allocate_toggle <= !allocate_toggle;
    end
  end

  assign mrg_record.tag = cmp_tag;
  assign mrg_record.va = cmp_va[26:0];
  assign mrg_record.depth = mrg_depth;
  assign mrg_record.next_valid = mrg_join && chosen_head_valid[mrg_bank];
  assign mrg_record.next = chosen_head[mrg_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_entry <= '0;
    end else begin
      last_valid <= mrg_allocate;
      last_entry <= mrg_allocate ? free_entry : '0;
    end
  end

  // a descriptor edge detaches both lists, including a join made at that same edge,
  // but a table descriptor leaves them live when every waiter shares the walk's page,
  // so that the walk reads on after an empty drain instead of pushing each one back
  logic [1:0]            beat_join;
  logic [1:0]            beat_live_valid;
  logic [SLOT_WIDTH-1:0] beat_live [2];
  logic                  beat_keep;

  assign beat_keep = !beat_final && !shallow[beat_walk] && !(mrg_join && chosen[beat_walk]);

  for (genvar b = 0; b < 2; b++) begin : g_drained_first
    drained_first : assert property (@(posedge clk) disable iff (!rst_n)
                                     beat_update |-> !(pushback_write[b] && (pushback_walk[b] == beat_walk)));
  end

  always_comb begin
    beat_live_valid = head_valid[beat_walk];
    beat_live[0] = head[beat_walk][0];
    beat_live[1] = head[beat_walk][1];
    for (int b = 0; b < 2; b++) begin
      beat_join[b] = mrg_join && chosen[beat_walk] && (join_bank[beat_walk] == 1'(b));
      beat_head_valid[b] = !beat_keep && (beat_join[b] || beat_live_valid[b]);
      beat_head[b] = beat_join[b] ? bank_slot[b] : beat_live[b];
    end
  end

  // entry reads
  assign beat_read_level = level[beat_read_walk];
  assign beat_read_marked = marked[beat_read_walk];
  assign beat_read_context = entry_context[beat_read_walk];
  assign beat_read_va = entry_va[beat_read_walk];
  assign drain_read_va = entry_va[drain_read_walk];

  for (genvar b = 0; b < 2; b++) begin : g_pushback_read
    assign pushback_head_valid[b] = head_valid[pushback_walk[b]][b];
    assign pushback_head[b] = head[pushback_walk[b]][b];
  end

  // entry updates
  for (genvar e = 0; e < WALK_DEPTH; e++) begin : g_entry
    logic allocated;
    logic joined;
    logic beat;
    logic marking;
    logic keep;
    logic pushed_shallow;
    logic key_clk;

    assign allocated = mrg_allocate && free_entry[e];
    assign joined = mrg_join && chosen[e];
    assign beat = beat_update && (beat_walk == IndexWidth'(e));
    assign marking = mark_valid && active[e] && (entry_context[e] == mark_context);
    assign keep = !beat_final && !shallow[e] && !joined;
    assign pushed_shallow = (pushback_write[0] && pushback_shallow[0] && (pushback_walk[0] == IndexWidth'(e)))
                            || (pushback_write[1] && pushback_shallow[1] && (pushback_walk[1] == IndexWidth'(e)));

    // some waiter on the live lists joined short of the walk's page
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shallow[e] <= 1'b0;
      end else if (allocated || (beat && !keep)) begin
        shallow[e] <= 1'b0;
      end else if ((joined && !mrg_join_page) || pushed_shallow) begin
        shallow[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[e] <= 1'b0;
      end else if (allocated) begin
        active[e] <= 1'b1;
      end else if (beat && beat_final) begin
        active[e] <= 1'b0;
      end
    end

    // the mark counts only while the entry is active, so a free leaves it alone
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        marked[e] <= 1'b0;
      end else if (allocated) begin
        marked[e] <= cmp_marked;
      end else if (marking) begin
        marked[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[e] <= '0;
        toggle[e] <= 1'b0;
        level[e] <= '0;
      end else if (allocated) begin
        head_valid[e] <= allocate_bank ? 2'b10 : 2'b01;
        toggle[e] <= !allocate_bank;
        level[e] <= cmp_start_level;
      end else if (beat) begin
        if (!keep) begin
          head_valid[e] <= '0;
        end
        level[e] <= beat_next_level;
      end else begin
        if (joined) begin
          toggle[e] <= !join_bank[e];
        end
        for (int b = 0; b < 2; b++) begin
          if ((joined && (join_bank[e] == 1'(b))) || (pushback_write[b] && (pushback_walk[b] == IndexWidth'(e)))) begin
            head_valid[e][b] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int b = 0; b < 2; b++) begin
        if ((allocated && (allocate_bank == 1'(b))) || (joined && (join_bank[e] == 1'(b)))) begin
          head[e][b] <= bank_slot[b];
        end else if (pushback_write[b] && (pushback_walk[b] == IndexWidth'(e))) begin
          head[e][b] <= pushback_slot[b];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocated),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    logic [CONTEXT_WIDTH-1:0] key_context;
    logic [VA_WIDTH-1:0]      key_va;

    always_ff @(posedge key_clk) begin
      key_context <= cmp_context;
      key_va      <= cmp_va;
    end

    assign entry_context[e] = key_context;
    assign entry_va[e] = key_va;
  end

  assign marked_any = |(active & marked);

  for (genvar e = 0; e < WALK_DEPTH; e++) begin : g_level3
    assign level3[e] = (level[e] == 2'd3);
  end

endmodule
