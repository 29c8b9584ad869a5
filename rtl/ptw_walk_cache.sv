module ptw_walk_cache
  import ptw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     cache_enable,
  output logic                     init_done,

  input  op_t                      sel_op,
  input  logic [CONTEXT_WIDTH-1:0] sel_context,
  input  logic [VA_WIDTH-1:0]      sel_va,
  input  logic [1:0]               sel_fill_level,
  input  logic [CONTEXT_WIDTH-1:0] rd_context,
  input  logic [VA_WIDTH-1:0]      rd_va,
  input  logic                     rd_scrub_address,
  input  op_t                      cmp_op,
  input  logic [CONTEXT_WIDTH-1:0] cmp_context,
  input  logic [VA_WIDTH-1:0]      cmp_va,
  input  logic [1:0]               cmp_fill_level,
  input  logic [PA_WIDTH-1:0]      cmp_fill_pointer,

  input  logic                     command_take,
  input  logic [1:0]               command_op,
  input  logic [CONTEXT_WIDTH-1:0] command_context,
  input  logic [8:0]               command_va_top,

  output logic                     cmp_level0_hit,
  output logic [PA_WIDTH-1:0]      cmp_level0_pointer,
  output logic                     cmp_level1_hit,
  output logic [PA_WIDTH-1:0]      cmp_level1_pointer,
  output logic                     cmp_level2_hit,
  output logic [PA_WIDTH-1:0]      cmp_level2_pointer,

  output logic                     fill_write,
  output logic [1:0]               fill_write_level,
  output logic [CONTEXT_WIDTH-1:0] fill_write_context,
  output logic [26:0]              fill_write_prefix
);

  localparam int Ways = 4;
  localparam int Level0Entries = 16;

  logic       init_active;
  logic [8:0] init_count;

  // tag clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
    end
  end

  assign init_active = !init_count[8];
  assign init_done = init_count[8];

  // invalidation hits on work in flight
  logic command_context_op;
  logic command_address_op;

  assign command_context_op = command_take && (command_op == COMMAND_CONTEXT);
  assign command_address_op = command_take && (command_op == COMMAND_ADDRESS);

  logic cmp_cancelled;

  assign cmp_cancelled = (cmp_op == OP_FILL) && (command_context_op || command_address_op) && (cmp_context == command_context);

  // RD stage
  logic key_read;

  assign key_read = ((sel_op == OP_MISS) || (sel_op == OP_CONTINUATION)) && cache_enable;

  logic                     rd_level0_hit;
  logic [Level0Entries-1:0] rd_level0_match;
  logic [PA_WIDTH-1:0]      rd_level0_pointer;
  logic                     rd_lookup;

  // level-0 entries
  logic [Level0Entries-1:0] level0_valid;
  logic [CONTEXT_WIDTH-1:0] level0_context [Level0Entries];
  logic [8:0]               level0_va [Level0Entries];
  logic [PA_WIDTH-1:0]      level0_pointer [Level0Entries];
  logic [Level0Entries-1:0] level0_match;
  logic [PA_WIDTH-1:0]      level0_found;

  always_comb begin
    level0_found = '0;
    for (int i = 0; i < Level0Entries; i++) begin
      level0_match[i] = level0_valid[i] && (level0_context[i] == sel_context) && (level0_va[i] == sel_va[35:27]);
      level0_found = level0_found | (level0_pointer[i] & {PA_WIDTH{level0_match[i]}});
    end
  end

  always_ff @(posedge clk) begin
    rd_level0_match   <= level0_match;
    rd_level0_hit     <= (|level0_match) && cache_enable;
    rd_level0_pointer <= level0_found;
    rd_lookup         <= key_read;
  end

  // macro read ports
  logic [Ways-1:0][20:0] level1_tag_read;
  logic [Ways-1:0][27:0] level1_data_read;
  logic [Ways-1:0][33:0] level2_tag_read;
  logic [Ways-1:0][31:0] level2_data_read;

  // CMP stage
  logic [Level0Entries-1:0] cmp_level0_match;
  logic [Ways-1:0]          cmp_level1_match;
  logic [Ways-1:0]          cmp_level1_valid;
  logic [Ways-1:0]          cmp_level1_scrub;
  logic [Ways-1:0]          cmp_level2_match;
  logic [Ways-1:0]          cmp_level2_valid;
  logic [Ways-1:0]          cmp_level2_scrub;

  // tag compare beside the macros
  logic [Ways-1:0]     level1_match;
  logic [Ways-1:0]     level1_valid;
  logic [Ways-1:0]     level1_scrub;
  logic [Ways-1:0]     level2_match;
  logic [Ways-1:0]     level2_valid;
  logic [Ways-1:0]     level2_scrub;
  logic [PA_WIDTH-1:0] level1_found;
  logic [PA_WIDTH-1:0] level2_found;

  always_comb begin
    level1_found = '0;
    level2_found = '0;
    for (int w = 0; w < Ways; w++) begin
      level1_valid[w] = level1_tag_read[w][20];
      level1_match[w] = (level1_tag_read[w] == {1'b1, rd_context, rd_va[35:24]});
      level1_scrub[w] = level1_valid[w] && (level1_tag_read[w][19:12] == rd_context)
                        && (!rd_scrub_address || (level1_tag_read[w][11:0] == rd_va[35:24]));
      level2_valid[w] = level2_tag_read[w][27];
      level2_match[w] = (level2_tag_read[w][27:0] == {1'b1, rd_context, rd_va[35:17]});
      level2_scrub[w] = level2_valid[w] && (level2_tag_read[w][26:19] == rd_context)
                        && (!rd_scrub_address || (level2_tag_read[w][18:0] == rd_va[35:17]));
      level1_found = level1_found | (level1_data_read[w] & {PA_WIDTH{level1_match[w]}});
      level2_found = level2_found | (level2_data_read[w][27:0] & {PA_WIDTH{level2_match[w]}});
    end
  end

  always_ff @(posedge clk) begin
    cmp_level0_match   <= rd_level0_match;
    cmp_level0_hit     <= rd_level0_hit;
    cmp_level0_pointer <= rd_level0_pointer;
    cmp_level1_match   <= level1_match;
    cmp_level1_valid   <= level1_valid;
    cmp_level1_scrub   <= level1_scrub;
    cmp_level2_match   <= level2_match;
    cmp_level2_valid   <= level2_valid;
    cmp_level2_scrub   <= level2_scrub;
    cmp_level1_hit     <= (|level1_match) && rd_lookup;
    cmp_level1_pointer <= level1_found;
    cmp_level2_hit     <= (|level2_match) && rd_lookup;
    cmp_level2_pointer <= level2_found;
  end

  // a fill writes the hit way, else an invalid way, else the victim
  logic                     fill_live;
  logic [1:0]               level1_victim;
  logic [1:0]               level2_victim;
  logic [3:0]               level0_victim;
  logic [Ways-1:0]          level1_fill_way;
  logic [Ways-1:0]          level2_fill_way;
  logic [Level0Entries-1:0] level0_fill_entry;
  logic                     level1_uses_victim;
  logic                     level2_uses_victim;
  logic                     level0_uses_victim;

  function automatic logic [Ways-1:0] choose_way(input logic [Ways-1:0] match, input logic [Ways-1:0] valid,
                                                 input logic [1:0] victim);
    logic [Ways-1:0] chosen;
    chosen = '0;
    if (|match) begin
      for (int w = Ways - 1; w >= 0; w--) begin
        if (match[w]) begin
          chosen = Ways'(1) << w;
        end
      end
    end else if (!(&valid)) begin
      for (int w = Ways - 1; w >= 0; w--) begin
        if (!valid[w]) begin
          chosen = Ways'(1) << w;
        end
      end
    end else begin
      chosen = Ways'(1) << victim;
    end
    choose_way = chosen;
  endfunction

  always_comb begin
    level0_fill_entry = '0;
    if (|cmp_level0_match) begin
      for (int i = Level0Entries - 1; i >= 0; i--) begin
        if (cmp_level0_match[i]) begin
          level0_fill_entry = Level0Entries'(1) << i;
        end
      end
    end else if (!(&level0_valid)) begin
      for (int i = Level0Entries - 1; i >= 0; i--) begin
        if (!level0_valid[i]) begin
          level0_fill_entry = Level0Entries'(1) << i;
        end
      end
    end else begin
      level0_fill_entry = Level0Entries'(1) << level0_victim;
    end
  end

  // a fill landing at the command edge itself is left to the scrub that follows,
  // except in the level-0 flops, which the command clears at that edge
  assign fill_live = (cmp_op == OP_FILL) && cache_enable;
  assign level1_fill_way = choose_way(cmp_level1_match, cmp_level1_valid, level1_victim);
  assign level2_fill_way = choose_way(cmp_level2_match, cmp_level2_valid, level2_victim);
  assign level0_uses_victim = fill_live && (cmp_fill_level == 2'd0) && !(|cmp_level0_match) && (&level0_valid);
  assign level1_uses_victim = fill_live && (cmp_fill_level == 2'd1) && !(|cmp_level1_match) && (&cmp_level1_valid);
  assign level2_uses_victim = fill_live && (cmp_fill_level == 2'd2) && !(|cmp_level2_match) && (&cmp_level2_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level0_victim <= '0;
      level1_victim <= '0;
      level2_victim <= '0;
    end else begin
      level0_victim <= level0_victim + 4'(level0_uses_victim);
      level1_victim <= level1_victim + 2'(level1_uses_victim);
      level2_victim <= level2_victim + 2'(level2_uses_victim);
    end
  end

  assign fill_write = fill_live;
  assign fill_write_level = cmp_fill_level;
  assign fill_write_context = cmp_context;
  assign fill_write_prefix = cmp_va[35:9];

  // level-0 entry update, cleared by an invalidation at the command edge
  for (genvar i = 0; i < Level0Entries; i++) begin : g_level0
    logic written;
    logic cleared;
    logic entry_clk;

    assign written = fill_live && (cmp_fill_level == 2'd0) && level0_fill_entry[i];
    assign cleared = (command_context_op && (level0_context[i] == command_context))
                     || (command_address_op && (level0_context[i] == command_context)
                         && (level0_va[i] == command_va_top));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level0_valid[i] <= 1'b0;
      end else if (cleared) begin
        level0_valid[i] <= 1'b0;
      end else if (written && !cmp_cancelled) begin
        level0_valid[i] <= 1'b1;
      end
    end

    // a fill cancelled at the command edge writes nothing, or a valid entry that it replaced would keep its bit
    clock_gate u_gate (
      .clk         (clk),
      .enable      (written && !cmp_cancelled),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [CONTEXT_WIDTH-1:0] stored_context;
    logic [8:0]               stored_va;
    logic [PA_WIDTH-1:0]      stored_pointer;

    always_ff @(posedge entry_clk) begin
      stored_context <= cmp_context;
      stored_va      <= cmp_va[35:27];
      stored_pointer <= cmp_fill_pointer;
    end

    assign level0_context[i] = stored_context;
    assign level0_va[i] = stored_va;
    assign level0_pointer[i] = stored_pointer;
  end

  // the clear after reset comes first, then the CMP-stage write, then the SEL-stage read
  logic level1_read;
  logic level2_read;
  logic scrub_write;

  assign level1_read = key_read || ((sel_op == OP_FILL) && (sel_fill_level == 2'd1)) || (sel_op == OP_SCRUB);
  assign level2_read = key_read || ((sel_op == OP_FILL) && (sel_fill_level == 2'd2)) || (sel_op == OP_SCRUB);
  assign scrub_write = (cmp_op == OP_SCRUB);

  for (genvar w = 0; w < Ways; w++) begin : g_way
    logic        level1_tag_ce;
    logic        level1_tag_we;
    logic [5:0]  level1_tag_address;
    logic [20:0] level1_tag_write;
    logic        level1_data_ce;
    logic        level1_data_we;
    logic        level2_tag_ce;
    logic        level2_tag_we;
    logic [7:0]  level2_tag_address;
    logic [33:0] level2_tag_write;
    logic        level2_data_ce;
    logic        level2_data_we;
    logic        level1_fill;
    logic        level2_fill;
    logic        level1_clear;
    logic        level2_clear;

    assign level1_fill = fill_live && (cmp_fill_level == 2'd1) && level1_fill_way[w];
    assign level2_fill = fill_live && (cmp_fill_level == 2'd2) && level2_fill_way[w];
    assign level1_clear = scrub_write && cmp_level1_scrub[w];
    assign level2_clear = scrub_write && cmp_level2_scrub[w];

    always_comb begin
      if (init_active) begin
        level1_tag_ce      = 1'b1;
        level1_tag_we      = 1'b1;
        level1_tag_address = init_count[5:0];
        level1_tag_write   = '0;
      end else if (level1_fill || level1_clear) begin
        level1_tag_ce      = 1'b1;
        level1_tag_we      = 1'b1;
        level1_tag_address = cmp_va[23:18];
        level1_tag_write   = level1_fill ? {1'b1, cmp_context, cmp_va[35:24]} : '0;
      end else begin
        level1_tag_ce      = level1_read;
        level1_tag_we      = 1'b0;
        level1_tag_address = sel_va[23:18];
        level1_tag_write   = '0;
      end

      if (init_active) begin
        level2_tag_ce      = 1'b1;
        level2_tag_we      = 1'b1;
        level2_tag_address = init_count[7:0];
        level2_tag_write   = '0;
      end else if (level2_fill || level2_clear) begin
        level2_tag_ce      = 1'b1;
        level2_tag_we      = 1'b1;
        level2_tag_address = cmp_va[16:9];
        level2_tag_write   = level2_fill ? {6'b0, 1'b1, cmp_context, cmp_va[35:17]} : '0;
      end else begin
        level2_tag_ce      = level2_read;
        level2_tag_we      = 1'b0;
        level2_tag_address = sel_va[16:9];
        level2_tag_write   = '0;
      end
    end

    assign level1_data_ce = level1_fill || (key_read && !init_active);
    assign level1_data_we = level1_fill;
    assign level2_data_ce = level2_fill || (key_read && !init_active);
    assign level2_data_we = level2_fill;

    sram_1rw #(.WIDTH(21), .DEPTH(64)) u_level1_tag (
      .clk     (clk),
      .ce_in   (level1_tag_ce),
      .we_in   (level1_tag_we),
      .addr_in (level1_tag_address),
      .wd_in   (level1_tag_write),
      .rd_out  (level1_tag_read[w])
    );

    sram_1rw #(.WIDTH(28), .DEPTH(64)) u_level1_data (
      .clk     (clk),
      .ce_in   (level1_data_ce),
      .we_in   (level1_data_we),
      .addr_in (level1_data_we ? cmp_va[23:18] : sel_va[23:18]),
      .wd_in   (cmp_fill_pointer),
      .rd_out  (level1_data_read[w])
    );

    sram_1rw #(.WIDTH(34), .DEPTH(256)) u_level2_tag (
      .clk     (clk),
      .ce_in   (level2_tag_ce),
      .we_in   (level2_tag_we),
      .addr_in (level2_tag_address),
      .wd_in   (level2_tag_write),
      .rd_out  (level2_tag_read[w])
    );

    sram_1rw #(.WIDTH(32), .DEPTH(256)) u_level2_data (
      .clk     (clk),
      .ce_in   (level2_data_ce),
      .we_in   (level2_data_we),
      .addr_in (level2_data_we ? cmp_va[16:9] : sel_va[16:9]),
      .wd_in   ({4'b0, cmp_fill_pointer}),
      .rd_out  (level2_data_read[w])
    );
  end

endmodule
