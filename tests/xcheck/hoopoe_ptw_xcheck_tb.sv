`timescale 1ns/1ps

module hoopoe_ptw_xcheck_tb;

  localparam realtime CoreHalf = 1.17647ns / 2;
  localparam realtime CfgHalf = 5ns;
  localparam int InitCycles = 600;
  localparam int AccessTimeout = 2000;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;

  logic        tlb_req_valid = 1'b0;
  logic [95:0] tlb_req_flit = '0;
  logic        tlb_req_credit;
  logic        tlb_rsp0_valid;
  logic [63:0] tlb_rsp0_flit;
  logic        tlb_rsp0_credit = 1'b1;
  logic        tlb_rsp1_valid;
  logic [63:0] tlb_rsp1_flit;
  logic        tlb_rsp1_credit = 1'b1;

  logic        axi_arvalid;
  logic        axi_arready = 1'b1;
  logic [5:0]  axi_arid;
  logic [39:0] axi_araddr;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic [5:0]  axi_rid = '0;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hoopoe_ptw dut (.*);

  always #CoreHalf core_clk = ~core_clk;
  always #CfgHalf cfg_clk = ~cfg_clk;

  // checking starts at the first rising edge after a reset is released and stays on
  logic core_checking = 1'b0;
  logic cfg_checking = 1'b0;
  int   core_checks = 0;
  int   cfg_checks = 0;
  int   failures = 0;
  string phase = "both resets";

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_checking <= 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      cfg_checking <= 1'b1;
    end
  end

  task automatic report_unknown(string name, string value);
    failures++;
    if (failures <= 20) begin
      $error("%s: %s is %s at %t", phase, name, value, $realtime);
    end
  endtask

  // outputs are sampled half a cycle after the edge that changes them
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(tlb_req_credit)) report_unknown("tlb_req_credit", $sformatf("%b", tlb_req_credit));
      if ($isunknown(tlb_rsp0_valid)) report_unknown("tlb_rsp0_valid", $sformatf("%b", tlb_rsp0_valid));
      if ($isunknown(tlb_rsp1_valid)) report_unknown("tlb_rsp1_valid", $sformatf("%b", tlb_rsp1_valid));
      if ($isunknown(axi_arvalid)) report_unknown("axi_arvalid", $sformatf("%b", axi_arvalid));
      if ($isunknown(axi_rready)) report_unknown("axi_rready", $sformatf("%b", axi_rready));
      if (tlb_rsp0_valid === 1'b1 && $isunknown(tlb_rsp0_flit)) report_unknown("tlb_rsp0_flit", $sformatf("%h", tlb_rsp0_flit));
      if (tlb_rsp1_valid === 1'b1 && $isunknown(tlb_rsp1_flit)) report_unknown("tlb_rsp1_flit", $sformatf("%h", tlb_rsp1_flit));
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr})) report_unknown("axi_arid, axi_araddr", $sformatf("%h %h", axi_arid, axi_araddr));
    end
  end

  // responses, counted where the check sees them
  int          responses = 0;
  logic [63:0] last_response;

  always @(negedge core_clk) begin
    if (tlb_rsp0_valid === 1'b1 || tlb_rsp1_valid === 1'b1) begin
      responses++;
      last_response = tlb_rsp0_valid === 1'b1 ? tlb_rsp0_flit : tlb_rsp1_flit;
    end
  end

  // Memory that answers every read at once with an invalid descriptor, so that each walk ends in a fault at
  // level 0. Its inputs change half a cycle away from the rising edge, and axi_arready stays high.
  logic [5:0] read_ids[$];
  logic       rready_seen = 1'b0;

  always @(negedge core_clk) begin
    if (axi_rvalid && rready_seen) begin
      axi_rvalid = 1'b0;
      axi_rlast = 1'b0;
    end
    if (axi_arvalid === 1'b1) begin
      read_ids.push_back(axi_arid);
    end
    if (!axi_rvalid && read_ids.size() > 0) begin
      axi_rid = read_ids.pop_front();
      axi_rdata = '0;
      axi_rresp = 2'd0;
      axi_rlast = 1'b1;
      axi_rvalid = 1'b1;
    end
    rready_seen = axi_rready === 1'b1;
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_checks++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata", $sformatf("%b", reg_rdata));
    end
  end

  // register port, four-phase handshake
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < AccessTimeout) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      failures++;
      $error("%s: no reg_ack for address 0x%02h", phase, address);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < AccessTimeout) begin
      @(negedge cfg_clk);
      cycles++;
    end
  endtask

  task automatic read_status();
    logic [31:0] status;
    access(1'b0, 8'h04, '0, status);
    $display("%s: STATUS %b at %t", phase, status[3:0], $realtime);
  endtask

  task automatic enable_block();
    logic [31:0] ignored;
    access(1'b1, 8'h00, 32'h3, ignored);
  endtask

  // one miss once the credit is up, sent by the credit registered at the previous edge
  task automatic send_miss(input logic [23:0] tag);
    int cycles;
    int previous;
    @(negedge core_clk);
    cycles = 0;
    while (tlb_req_credit !== 1'b1 && cycles < AccessTimeout) begin
      @(negedge core_clk);
      cycles++;
    end
    if (tlb_req_credit !== 1'b1) begin
      failures++;
      $error("%s: tlb_req_credit stays low", phase);
      return;
    end
    previous = responses;
    tlb_req_flit = {8'h01, 36'h0_8040_2010, 28'h000_0100, tag};
    tlb_req_valid = 1'b1;
    @(negedge core_clk);
    tlb_req_valid = 1'b0;
    tlb_req_flit = '0;
    cycles = 0;
    while (responses == previous && cycles < AccessTimeout) begin
      @(negedge core_clk);
      cycles++;
    end
    if (responses == previous) begin
      failures++;
      $error("%s: no response to the miss", phase);
    end else begin
      $display("%s: response %h to miss %h at %t", phase, last_response, tag, $realtime);
    end
  endtask

  task automatic run_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // both resets from power-up, released in different domains a little apart
    run_core_cycles(40);
    #0.3ns core_rst_n = 1'b1;
    #2.9ns cfg_rst_n = 1'b1;
    run_core_cycles(InitCycles);
    enable_block();
    read_status();
    send_miss(24'h000001);
    run_core_cycles(50);

    // core reset alone
    phase = "core reset alone";
    #0.2ns core_rst_n = 1'b0;
    run_core_cycles(20);
    #0.4ns core_rst_n = 1'b1;
    run_core_cycles(InitCycles);
    read_status();
    enable_block();
    send_miss(24'h000002);
    run_core_cycles(50);

    // cfg reset alone
    phase = "cfg reset alone";
    #1.1ns cfg_rst_n = 1'b0;
    #30ns cfg_rst_n = 1'b1;
    run_core_cycles(InitCycles);
    read_status();
    enable_block();
    send_miss(24'h000003);
    run_core_cycles(50);

    $display("checks: %0d core_clk edges, %0d cfg_clk edges", core_checks, cfg_checks);
    if (core_checks == 0 || cfg_checks == 0) begin
      failures++;
      $error("no output was checked");
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
