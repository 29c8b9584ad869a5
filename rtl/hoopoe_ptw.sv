module hoopoe_ptw #(
  parameter int WALK_DEPTH = 50
) (
  input  logic                          core_clk,
  input  logic                          cfg_clk,
  input  logic                          core_rst_n,
  input  logic                          cfg_rst_n,

  input  logic                          tlb_req_valid,
  input  logic [95:0]                   tlb_req_flit,
  output logic                          tlb_req_credit,

  output logic                          tlb_rsp0_valid,
  output logic [63:0]                   tlb_rsp0_flit,
  input  logic                          tlb_rsp0_credit,
  output logic                          tlb_rsp1_valid,
  output logic [63:0]                   tlb_rsp1_flit,
  input  logic                          tlb_rsp1_credit,

  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [$clog2(WALK_DEPTH)-1:0] axi_arid,
  output logic [39:0]                   axi_araddr,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [$clog2(WALK_DEPTH)-1:0] axi_rid,
  input  logic [63:0]                   axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,

  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n_synced;
  logic cfg_rst_n_synced;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_synced)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_n_synced)
  );

  // intake
  logic        enable;
  logic        cache_enable;
  logic        init_done;
  logic        miss_valid;
  logic        miss_ready;
  logic [7:0]  miss_context;
  logic [35:0] miss_va;
  logic [27:0] miss_base;
  logic [23:0] miss_tag;
  logic        event_miss;

  ptw_intake u_intake (
    .clk            (core_clk),
    .rst_n          (core_rst_n_synced),
    .scan_en        (scan_en),
    .tlb_req_valid  (tlb_req_valid),
    .tlb_req_flit   (tlb_req_flit),
    .tlb_req_credit (tlb_req_credit),
    .enable         (enable),
    .init_done      (init_done),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_context   (miss_context),
    .miss_va        (miss_va),
    .miss_base      (miss_base),
    .miss_tag       (miss_tag),
    .event_miss     (event_miss)
  );

  // lookup pipeline
  logic [1:0]  rsp_valid;
  logic [1:0]  rsp_ready;
  logic [63:0] rsp_flit0;
  logic [63:0] rsp_flit1;
  logic [1:0]  rsp_marked;
  logic        command_valid;
  logic        command_ready;
  logic [1:0]  command_op;
  logic [7:0]  command_context;
  logic [35:0] command_va;
  logic        core_busy;
  logic [6:0]  reads_outstanding;
  logic        event_walk;
  logic        event_join;
  logic        event_read;
  logic        event_fill_dropped;
  logic        event_repeated_walk;

  ptw_core #(
    .WALK_DEPTH (WALK_DEPTH)
  ) u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_synced),
    .scan_en             (scan_en),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_context        (miss_context),
    .miss_va             (miss_va),
    .miss_base           (miss_base),
    .miss_tag            (miss_tag),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_arid            (axi_arid),
    .axi_araddr          (axi_araddr),
    .axi_rready          (axi_rready),
    .axi_rvalid          (axi_rvalid),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .rsp_valid           (rsp_valid),
    .rsp_ready           (rsp_ready),
    .rsp_flit0           (rsp_flit0),
    .rsp_flit1           (rsp_flit1),
    .rsp_marked          (rsp_marked),
    .cache_enable        (cache_enable),
    .init_done           (init_done),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_op          (command_op),
    .command_context     (command_context),
    .command_va          (command_va),
    .core_busy           (core_busy),
    .reads_outstanding   (reads_outstanding),
    .event_walk          (event_walk),
    .event_join          (event_join),
    .event_read          (event_read),
    .event_fill_dropped  (event_fill_dropped),
    .event_repeated_walk (event_repeated_walk)
  );

  // response channels
  logic       invalidate_mark;
  logic [1:0] marked_pending;
  logic [1:0] event_translation;
  logic [1:0] event_fault;

  ptw_response u_response0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_synced),
    .rsp_valid         (rsp_valid[0]),
    .rsp_ready         (rsp_ready[0]),
    .rsp_flit          (rsp_flit0),
    .rsp_marked        (rsp_marked[0]),
    .invalidate_mark   (invalidate_mark),
    .marked_pending    (marked_pending[0]),
    .tlb_rsp_valid     (tlb_rsp0_valid),
    .tlb_rsp_flit      (tlb_rsp0_flit),
    .tlb_rsp_credit    (tlb_rsp0_credit),
    .event_translation (event_translation[0]),
    .event_fault       (event_fault[0])
  );

  ptw_response u_response1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n_synced),
    .rsp_valid         (rsp_valid[1]),
    .rsp_ready         (rsp_ready[1]),
    .rsp_flit          (rsp_flit1),
    .rsp_marked        (rsp_marked[1]),
    .invalidate_mark   (invalidate_mark),
    .marked_pending    (marked_pending[1]),
    .tlb_rsp_valid     (tlb_rsp1_valid),
    .tlb_rsp_flit      (tlb_rsp1_flit),
    .tlb_rsp_credit    (tlb_rsp1_credit),
    .event_translation (event_translation[1]),
    .event_fault       (event_fault[1])
  );

  // register port and its crossing
  logic             cross_request;
  logic [1:0]       cross_op;
  logic [45:0]      cross_data;
  logic             cross_acknowledge;
  logic [3:0]       status;
  logic [8:0][31:0] snapshot;

  ptw_registers u_registers (
    .clk               (cfg_clk),
    .rst_n             (cfg_rst_n_synced),
    .core_rst_n        (core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cross_request     (cross_request),
    .cross_op          (cross_op),
    .cross_data        (cross_data),
    .cross_acknowledge (cross_acknowledge),
    .status            (status),
    .snapshot          (snapshot)
  );

  ptw_command_sync u_command_sync (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_synced),
    .scan_en             (scan_en),
    .cross_request       (cross_request),
    .cross_op            (cross_op),
    .cross_data          (cross_data),
    .cross_acknowledge   (cross_acknowledge),
    .enable              (enable),
    .cache_enable        (cache_enable),
    .command_valid       (command_valid),
    .command_ready       (command_ready),
    .command_op          (command_op),
    .command_context     (command_context),
    .command_va          (command_va),
    .invalidate_mark     (invalidate_mark),
    .core_busy           (core_busy),
    .marked_pending      (marked_pending),
    .init_done           (init_done),
    .reads_outstanding   (reads_outstanding),
    .event_miss          (event_miss),
    .event_walk          (event_walk),
    .event_join          (event_join),
    .event_read          (event_read),
    .event_translation   (event_translation),
    .event_fault         (event_fault),
    .event_fill_dropped  (event_fill_dropped),
    .event_repeated_walk (event_repeated_walk),
    .status              (status),
    .snapshot            (snapshot)
  );

endmodule
