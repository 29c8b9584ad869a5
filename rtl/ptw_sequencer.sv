module ptw_sequencer
  import ptw_pkg::*;
#(
  parameter int WALK_DEPTH = 64,
  localparam int IndexWidth = $clog2(WALK_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     cache_enable,

  input  logic                     allocate_valid,
  input  logic [IndexWidth-1:0]    allocate_walk,
  input  logic [36:0]              allocate_address,

  input  logic                     finish_request,
  input  logic [IndexWidth-1:0]    finish_walk,
  input  logic [36:0]              finish_address,
  output logic                     finish_grant,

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

  output logic                     beat_update,
  output logic [IndexWidth-1:0]    beat_walk,
  output logic                     beat_final,
  output logic [1:0]               beat_next_level,
  output logic                     beat_level3,
  input  logic [WALK_DEPTH-1:0]    walk_level3,
  input  logic [1:0]               beat_level,
  input  logic                     beat_marked,
  input  logic [CONTEXT_WIDTH-1:0] beat_context,
  input  logic [VA_WIDTH-1:0]      beat_va,
  input  logic [1:0]               beat_head_valid,
  input  logic [SLOT_WIDTH-1:0]    beat_head [2],

  output logic                     release_valid,
  output drain_t                   release_drain,
  output logic                     release_marked,

  output logic                     fill_push,
  output fill_t                    fill_data,

  input  logic                     mark_valid,
  input  logic [CONTEXT_WIDTH-1:0] mark_context,

  output logic [6:0]               reads_outstanding,
  output logic                     event_read
);

  // ISS register, loaded at MRG
  logic                  issue_valid;
  logic [IndexWidth-1:0] issue_walk;
  logic [36:0]           issue_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= allocate_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_walk    <= allocate_walk;
    issue_address <= allocate_address;
  end

  // AR queue of walks whose address waits in the table word; a finished drain
  // yields the word's write port to any walk at ISS, so the port's data never
  // waits for the bypass decision
  logic                  queue_valid;
  logic [IndexWidth-1:0] queue_walk;
  logic                  queue_push;
  logic [IndexWidth-1:0] queue_push_walk;
  logic                  queue_pop;
  logic                  fetch_valid;
  logic [IndexWidth-1:0] fetch_walk;
  logic                  address_free;
  logic                  bypass;
  logic                  issue_parked;

  assign address_free = !axi_arvalid || axi_arready;
  assign bypass = issue_valid && !queue_valid && !fetch_valid && address_free;
  assign issue_parked = issue_valid && !bypass;
  assign finish_grant = finish_request && !issue_valid;
  assign queue_push = issue_parked || finish_grant;
  assign queue_push_walk = issue_parked ? issue_walk : finish_walk;
  assign queue_pop = queue_valid && !fetch_valid && address_free;

  ptw_queue #(.WIDTH(IndexWidth), .DEPTH(WALK_DEPTH)) u_address_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_data    (queue_push_walk),
    .push_marked  (1'b0),
    .pop          (queue_pop),
    .head_valid   (queue_valid),
    .head_data    (queue_walk),
    .head_marked  (),
    .full         (),
    .any_marked   (),
    .mark_valid   (1'b0),
    .mark_context ('0)
  );

  // next read address of a walk that could not issue at once
  logic [63:0] word_read;

  sram_1r1w #(.WIDTH(64), .DEPTH(WORD_DEPTH)) u_table_word (
    .clk       (clk),
    .ren_in    (queue_pop),
    .raddr_in  (6'(queue_walk)),
    .rdata_out (word_read),
    .wen_in    (queue_push),
    .waddr_in  (6'(issue_valid ? issue_walk : finish_walk)),
    .wdata_in  ({27'b0, issue_valid ? issue_address : finish_address}),
    .wmask_in  ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    fetch_walk <= queue_walk;
  end

  // AR register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (fetch_valid || bypass) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      axi_arid   <= fetch_walk;
      axi_araddr <= {word_read[36:0], 3'b000};
    end else if (bypass) begin
      axi_arid   <= issue_walk;
      axi_araddr <= {issue_address, 3'b000};
    end
  end

  assign event_read = axi_arvalid && axi_arready;
  assign axi_rready = rst_n;

  // R register
  logic                  beat_valid;
  logic [IndexWidth-1:0] beat_id;
  logic                  beat_abort;
  logic [1:0]            beat_type;
  logic [2:0]            beat_attribute_index;
  logic [1:0]            beat_permission;
  logic [1:0]            beat_shareability;
  logic                  beat_access_flag;
  logic [PA_WIDTH-1:0]   beat_pa;
  logic [1:0]            beat_never_execute;

  // a beat for a walk at level 3 always ends it, so its level is looked up at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_level3 <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid;
      beat_level3 <= axi_rvalid && walk_level3[axi_rid];
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      beat_id       <= axi_rid;
      beat_abort           <= axi_rresp[1];
      beat_type            <= axi_rdata[1:0];
      beat_attribute_index <= axi_rdata[4:2];
      beat_permission      <= axi_rdata[7:6];
      beat_shareability    <= axi_rdata[9:8];
      beat_access_flag     <= axi_rdata[10];
      beat_pa              <= axi_rdata[39:12];
      beat_never_execute   <= axi_rdata[54:53];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
    end else begin
      reads_outstanding <= reads_outstanding + 7'(event_read) - 7'(beat_valid);
    end
  end

  // descriptor decode
  logic     abort;
  logic     table_descriptor;
  logic     leaf;
  logic     fault;
  logic [1:0] fault_kind;
  outcome_t outcome;

  assign abort = beat_abort;
  assign table_descriptor = !abort && (beat_level != 2'd3) && (beat_type == 2'b11);
  assign leaf = !abort && (((beat_level == 2'd1 || beat_level == 2'd2) && (beat_type == 2'b01))
                           || ((beat_level == 2'd3) && (beat_type == 2'b11)));
  assign fault = !table_descriptor && !(leaf && beat_access_flag);

  always_comb begin
    if (abort) begin
      fault_kind = FAULT_EXTERNAL;
    end else if (leaf) begin
      fault_kind = FAULT_ACCESS_FLAG;
    end else begin
      fault_kind = FAULT_TRANSLATION;
    end
  end

  assign outcome.final_level = !table_descriptor;
  assign outcome.fault = fault;
  assign outcome.level = beat_level;
  assign outcome.pa = fault ? {26'b0, fault_kind} : beat_pa;
  assign outcome.attributes = fault ? '0 : {beat_attribute_index, beat_shareability, beat_permission, beat_never_execute};

  assign beat_update = beat_valid;
  assign beat_walk = beat_id;
  assign beat_final = !table_descriptor;
  assign beat_next_level = beat_level + 2'd1;

  // release register, pushed onto the drain queue at the next edge
  logic beat_marking;

  assign beat_marking = mark_valid && (beat_context == mark_context);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid  <= 1'b0;
      release_marked <= 1'b0;
    end else begin
      release_valid  <= beat_valid;
      release_marked <= beat_marked || beat_marking;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      release_drain.walk         <= 6'(beat_id);
      release_drain.outcome      <= outcome;
      release_drain.head_valid   <= beat_head_valid;
      release_drain.head0        <= beat_head[0];
      release_drain.head1        <= beat_head[1];
      release_drain.context_slot <= beat_context;
    end
  end

  // fill of the level-k cache by a table descriptor at k; one of the command's
  // context at this edge is marked by the fill queue and dropped there
  assign fill_push = beat_valid && table_descriptor && cache_enable && !beat_marked;
  assign fill_data.level = beat_level;
  assign fill_data.pointer = beat_pa;
  assign fill_data.va = beat_va;
  assign fill_data.context_slot = beat_context;

endmodule
