`timescale 1ns/1ps

module hoopoe_ptw_scan_tb;

  localparam int Chains = 8;
  localparam realtime ShiftHalf = 5ns;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;

  logic        tlb_req_valid = 1'b0;
  logic [95:0] tlb_req_flit = '0;
  logic        tlb_req_credit;
  logic        tlb_rsp0_valid;
  logic [63:0] tlb_rsp0_flit;
  logic        tlb_rsp0_credit = 1'b0;
  logic        tlb_rsp1_valid;
  logic [63:0] tlb_rsp1_flit;
  logic        tlb_rsp1_credit = 1'b0;

  logic        axi_arvalid;
  logic        axi_arready = 1'b0;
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

  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  hoopoe_ptw dut (.*);

  // every bit applied at scan_in, by shift
  logic [Chains-1:0] applied[$];
  int unsigned max_length = 20000;
  int unsigned scan_flops = 0;
  int unsigned seed = 32'h1d872b41;
  int failures = 0;

  // One shift is one period of both clocks, in phase. The clocks run only here, so that no edge before the
  // first shift moves a known bit into the chains.
  task automatic shift(input logic [Chains-1:0] value, output logic [Chains-1:0] observed);
    scan_in = value;
    applied.push_back(value);
    #ShiftHalf;
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    #ShiftHalf;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    observed = scan_out;
  endtask

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int          length[Chains];
  int          flushed[Chains];
  logic        parity[Chains];
  int          checked[Chains];
  int          wrong[Chains];

  initial begin
    logic [Chains-1:0] observed;
    logic [31:0] state;
    int pulse_index;
    int longest;
    int total;
    bit pending;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "+scan_flops=N, the netlist's count of scan flops, is missing");
    end
    #ShiftHalf;

    // flush: zeros until every chain shows a known level, which gives its inversion
    for (int chain = 0; chain < Chains; chain++) begin
      flushed[chain] = 0;
    end
    pending = 1'b1;
    while (pending && applied.size() < max_length) begin
      shift('0, observed);
      pending = 1'b0;
      for (int chain = 0; chain < Chains; chain++) begin
        if (flushed[chain] == 0 && !$isunknown(observed[chain])) begin
          flushed[chain] = applied.size();
          parity[chain] = observed[chain];
        end else if (flushed[chain] != 0 && observed[chain] !== parity[chain]) begin
          failures++;
          $error("chain %0d: level %b after the flush, expected %b", chain, observed[chain], parity[chain]);
        end
        pending |= flushed[chain] == 0;
      end
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if (flushed[chain] == 0) begin
        failures++;
        $error("chain %0d: scan_out still unknown after %0d shifts", chain, max_length);
      end
    end

    // length: one 1 at every scan_in, then zeros until it shows at every scan_out
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = 0;
    end
    pulse_index = applied.size();
    shift('1, observed);
    pending = 1'b1;
    while (pending && applied.size() - pulse_index < max_length) begin
      pending = 1'b0;
      for (int chain = 0; chain < Chains; chain++) begin
        if (length[chain] == 0 && flushed[chain] != 0 && observed[chain] !== parity[chain]) begin
          length[chain] = applied.size() - pulse_index;
        end
        pending |= length[chain] == 0 && flushed[chain] != 0;
      end
      if (pending) begin
        shift('0, observed);
      end
    end

    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (length[chain] == 0) begin
        failures++;
        $error("chain %0d: the pulse never reached scan_out", chain);
      end else if (length[chain] != flushed[chain]) begin
        failures++;
        $error("chain %0d: %0d shifts to flush but %0d to pass the pulse", chain, flushed[chain], length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // pseudo-random pattern, long enough that every flop holds and passes on random bits
    state = seed;
    for (int chain = 0; chain < Chains; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    repeat (2 * longest + 16) begin
      state = next_random(state);
      shift(state[Chains-1:0], observed);
      for (int chain = 0; chain < Chains; chain++) begin
        int source;
        logic expected;
        if (length[chain] == 0) begin
          continue;
        end
        source = applied.size() - length[chain];
        expected = applied[source][chain] ^ parity[chain];
        checked[chain]++;
        if (observed[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 5) begin
            $error("chain %0d: shift %0d gave %b, expected %b", chain, applied.size(), observed[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d wrong: %s", chain, length[chain],
               parity[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain],
               length[chain] != 0 && wrong[chain] == 0 && checked[chain] > 2 * length[chain] ? "pass" : "FAIL");
      if (length[chain] == 0 || wrong[chain] != 0 || checked[chain] <= 2 * length[chain]) begin
        failures++;
      end
    end
    total = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      total += length[chain];
    end
    $display("%0d flops on the chains, %0d scan flops in the netlist, %0d shifts", total, scan_flops, applied.size());
    if (total != scan_flops) begin
      failures++;
      $error("the chains hold %0d flops, the netlist %0d", total, scan_flops);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
