module hoopoe_ptw_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ptw_tb_pkg::*;

  // the top's default depth; the workload run fails if the design holds another
  localparam int WALK_DEPTH = 50;
  localparam int K = 3;
  localparam int WATCHDOG_CYCLES = 800000;
  localparam int STALL_CYCLES = 20000;
  localparam real CFG_PERIOD_NS = 10.0;

  localparam bit [7:0] CTRL = 8'h00;
  localparam bit [7:0] STATUS = 8'h04;
  localparam bit [7:0] INV_CONTEXT = 8'h08;
  localparam bit [7:0] INV_VA_LOW = 8'h0C;
  localparam bit [7:0] INV_VA_HIGH = 8'h10;
  localparam bit [7:0] INV_COMMAND = 8'h14;
  localparam bit [7:0] SNAPSHOT = 8'h18;
  localparam bit [7:0] OUTSTANDING_READS = 8'h20;
  localparam bit [7:0] MISSES = 8'h24;
  localparam bit [7:0] WALKS = 8'h28;
  localparam bit [7:0] JOINS = 8'h2C;
  localparam bit [7:0] READS = 8'h30;
  localparam bit [7:0] TRANSLATIONS = 8'h34;
  localparam bit [7:0] FAULTS = 8'h38;
  localparam bit [7:0] FILLS_DROPPED = 8'h3C;
  localparam bit [7:0] REPEATED_WALKS = 8'h40;

  localparam int INIT_DONE = 0;
  localparam int INV_BUSY = 1;
  localparam int READS_IDLE = 2;
  localparam int CORE_ENABLED = 3;

  // clocks and resets
  real period_ns;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  bit core_clk_stopped = 1'b0;

  // a stop holds core_clk low from its next falling edge and keeps the edges on their grid
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.17647;
    forever begin
      #(period_ns / 2.0);
      if (core_clk || !core_clk_stopped)
        core_clk = ~core_clk;
    end
  end

  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  // ports
  logic tlb_req_valid = 1'b0;
  logic [95:0] tlb_req_flit = '0;
  wire tlb_req_credit;
  wire tlb_rsp0_valid;
  wire [63:0] tlb_rsp0_flit;
  logic tlb_rsp0_credit = 1'b1;
  wire tlb_rsp1_valid;
  wire [63:0] tlb_rsp1_flit;
  logic tlb_rsp1_credit = 1'b1;
  wire axi_arvalid;
  wire [5:0] axi_arid;
  wire [39:0] axi_araddr;
  wire axi_rready;
  logic axi_arready = 1'b0;
  logic axi_rvalid = 1'b0;
  logic [5:0] axi_rid = '0;
  logic [63:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  hoopoe_ptw dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tlb_req_valid(tlb_req_valid),
    .tlb_req_flit(tlb_req_flit),
    .tlb_req_credit(tlb_req_credit),
    .tlb_rsp0_valid(tlb_rsp0_valid),
    .tlb_rsp0_flit(tlb_rsp0_flit),
    .tlb_rsp0_credit(tlb_rsp0_credit),
    .tlb_rsp1_valid(tlb_rsp1_valid),
    .tlb_rsp1_flit(tlb_rsp1_flit),
    .tlb_rsp1_credit(tlb_rsp1_credit),
    .axi_arvalid(axi_arvalid),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rready(axi_rready),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int seed;
  longint cycle = 0;
  int errors = 0;
  int error_limit = 8;
  bit finished = 1'b0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // core reset edges seen, for the checks around resets
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int cfg_reset_edges = 0;
  bit core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_run_edges <= 0;
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_edges <= 0;
      core_run_edges <= core_run_edges + 1;
    end
  end

  int cfg_run_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
    cfg_run_edges <= cfg_rst_n ? cfg_run_edges + 1 : 0;
  end

  // scoreboard
  typedef struct {
    request_t request;
    longint sample_cycle;
  } pending_t;

  pending_t pending[bit [23:0]];
  longint dropped_until[bit [23:0]];
  bit [23:0] next_tag = 24'h000001;
  bit old_mapping_allowed = 1'b0;

  // counts since the last core reset, for the counter registers
  longint accepted_count = 0;
  longint response_count = 0;
  longint fault_count = 0;
  longint read_count = 0;

  // counts for the whole run
  longint total_responses = 0;
  longint stale_in_window = 0;
  longint first_window_response = -1;
  longint last_window_response = -1;
  longint window_responses = 0;
  bit response_window = 1'b0;

  // translations of chosen tags, for a window that leaves other responses out
  bit measured[bit [23:0]];
  longint first_measured_response = -1;
  longint last_measured_response = -1;
  longint measured_responses = 0;

  // waiters of one walk, to check that they leave on both channels in turn
  int balance_group[bit [23:0]];
  int balance_count[int][2];

  function automatic void check_response(int channel, logic [63:0] flit);
    response_t got;
    response_t expected;
    response_t old_expected;
    request_t request;
    got = flit;
    if ($isunknown(flit)) begin
      fail($sformatf("response %0d flit has unknown bits: %h", channel, flit));
      return;
    end
    if (!pending.exists(got.tag)) begin
      if (dropped_until.exists(got.tag) && cycle <= dropped_until[got.tag]) begin
        dropped_until.delete(got.tag);
        return;
      end
      fail($sformatf("response %0d with tag %h that is not outstanding (flit %h)", channel, got.tag, flit));
      return;
    end
    request = pending[got.tag].request;
    expected = reference(request, 1'b0);
    if (got != expected) begin
      old_expected = reference(request, 1'b1);
      if (old_mapping_allowed && got == old_expected)
        stale_in_window++;
      else
        fail($sformatf("tag %h slot %0d va %h base %h: got %h expected %h (fault %0d level %0d pa %h)",
                       got.tag, request.slot, {request.va_page, 12'h000}, request.base, flit, expected,
                       expected.fault, expected.level, {expected.pa_page, 12'h000}));
    end
    if (balance_group.exists(got.tag)) begin
      balance_count[balance_group[got.tag]][channel]++;
      balance_group.delete(got.tag);
    end
    pending.delete(got.tag);
    response_count++;
    total_responses++;
    if (got.fault)
      fault_count++;
    if (response_window) begin
      if (first_window_response < 0)
        first_window_response = cycle;
      last_window_response = cycle;
      window_responses++;
    end
    if (measured.exists(got.tag)) begin
      measured.delete(got.tag);
      if (first_measured_response < 0)
        first_measured_response = cycle;
      last_measured_response = cycle;
      measured_responses++;
    end
  endfunction

  // tlb request sender, launching only on the credit registered at the edge before
  request_t send_queue[$];
  int send_idle_percent = 0;
  logic sender_credit = 1'b0;
  bit inject_flit = 1'b0;
  request_t injected;
  longint sent_count = 0;
  longint first_sample_cycle = -1;
  longint last_sample_cycle = -1;
  bit sample_window = 1'b0;
  longint window_samples = 0;
  longint last_sample = 0;

  always @(posedge core_clk) begin
    request_t request;
    sender_credit <= tlb_req_credit;
    if (inject_flit) begin
      inject_flit = 1'b0;
      tlb_req_valid <= 1'b1;
      tlb_req_flit <= injected;
    end else if (core_rst_n && sender_credit === 1'b1 && send_queue.size() != 0 && $urandom_range(99) >= send_idle_percent) begin
      request = send_queue.pop_front();
      tlb_req_valid <= 1'b1;
      tlb_req_flit <= request;
      pending[request.tag] = '{request: request, sample_cycle: cycle + 1};
      accepted_count++;
      sent_count++;
      last_sample = cycle + 1;
      if (log_reads)
        sample_log.push_back(cycle + 1);
      if (sample_window) begin
        if (first_sample_cycle < 0)
          first_sample_cycle = cycle + 1;
        last_sample_cycle = cycle + 1;
        window_samples++;
      end
    end else begin
      tlb_req_valid <= 1'b0;
      tlb_req_flit <= {$urandom, $urandom, $urandom};
    end
  end

  function automatic bit [23:0] send(bit [7:0] slot, bit [35:0] va_page, bit [27:0] base);
    request_t request;
    request.slot = slot;
    request.va_page = va_page;
    request.base = base;
    request.tag = next_tag;
    next_tag = next_tag + 1;
    send_queue.push_back(request);
    return request.tag;
  endfunction

  // tlb response receivers, each with a fixed number of places
  int places[2] = '{K, K};
  int stall_percent[2] = '{0, 0};
  bit withhold[2] = '{1'b0, 1'b0};
  int held[2] = '{0, 0};
  longint channel_count[2] = '{0, 0};
  logic credit_history1[2] = '{1'b1, 1'b1};
  logic credit_history2[2] = '{1'b1, 1'b1};

  always @(posedge core_clk) begin
    logic valid[2];
    logic [63:0] flit[2];
    logic credit[2];
    int room;
    valid[0] = tlb_rsp0_valid;
    valid[1] = tlb_rsp1_valid;
    flit[0] = tlb_rsp0_flit;
    flit[1] = tlb_rsp1_flit;
    credit[0] = tlb_rsp0_credit;
    credit[1] = tlb_rsp1_credit;
    for (int channel = 0; channel < 2; channel++) begin
      if (held[channel] > 0 && !withhold[channel] && $urandom_range(99) >= stall_percent[channel])
        held[channel]--;
      if (core_reset_seen && $isunknown(valid[channel]))
        fail($sformatf("tlb_rsp%0d_valid is unknown", channel));
      // outputs are judged only once a core reset has acted, since a netlist starts in a random state
      if (core_reset_seen && valid[channel] === 1'b1) begin
        if (credit_history2[channel] !== 1'b1)
          fail($sformatf("response %0d launched without credit", channel));
        if (held[channel] >= places[channel])
          fail($sformatf("response %0d receiver overflow: %0d places already held", channel, places[channel]));
        else
          held[channel]++;
        channel_count[channel]++;
        check_response(channel, flit[channel]);
      end
      room = places[channel] - held[channel];
      credit_history2[channel] = credit_history1[channel];
      credit_history1[channel] = credit[channel];
      credit[channel] = !withhold[channel] && room >= K;
    end
    tlb_rsp0_credit <= credit[0];
    tlb_rsp1_credit <= credit[1];
  end

  // memory on the AXI read port
  typedef struct {
    bit [5:0] id;
    bit [39:0] address;
    longint due;
  } read_t;

  read_t reads[$];
  read_t beat;
  bit beat_valid = 1'b0;
  bit [63:0] id_busy = '0;
  int latency_min = 30;
  int latency_max = 30;
  bit out_of_order = 1'b0;
  bit exact_latency = 1'b0;
  int arready_percent = 100;
  bit arready_late = 1'b0;
  logic arready_next = 1'b0;
  int outstanding = 0;
  int peak_outstanding = 0;
  longint ar_count = 0;
  bit ar_waiting = 1'b0;
  bit [5:0] ar_waiting_id;
  bit [39:0] ar_waiting_address;
  bit [39:0] ar_log[$];
  longint ar_cycle_log[$];
  bit [5:0] ar_id_log[$];
  bit [39:0] r_log[$];
  longint r_cycle_log[$];
  bit [5:0] r_id_log[$];
  longint sample_log[$];
  bit log_reads = 1'b0;

  // latency of chosen addresses, in place of the range
  int latency_at[bit [39:0]];

  always @(posedge core_clk) begin
    read_t read;
    int pick;
    int eligible[$];
    if (!core_rst_n) begin
      reads.delete();
      beat_valid = 1'b0;
      id_busy = '0;
      outstanding = 0;
      ar_waiting = 1'b0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
      arready_next = 1'b0;
      if (core_reset_edges >= 1 && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
        fail("axi_arvalid or axi_rready is not low in core reset");
    end else if (core_reset_seen) begin
      if (core_reset_seen && $isunknown(axi_arvalid))
        fail("axi_arvalid is unknown");
      if (core_run_edges >= 4 && axi_rready !== 1'b1)
        fail("axi_rready is not high out of core reset");

      // address channel
      if (ar_waiting && (axi_arvalid !== 1'b1 || axi_arid !== ar_waiting_id || axi_araddr !== ar_waiting_address))
        fail("AR request changed or withdrawn before arready");
      if (axi_arvalid === 1'b1 && accepted_count == 0)
        fail("AR request with no miss taken since core reset");
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if ($isunknown({axi_arid, axi_araddr}))
          fail($sformatf("AR with unknown fields: id %h address %h", axi_arid, axi_araddr));
        if (axi_araddr[2:0] != 3'b000)
          fail($sformatf("AR address %h is not 8-byte aligned", axi_araddr));
        if (id_busy[axi_arid])
          fail($sformatf("AR id %0d reused while its read is outstanding", axi_arid));
        read.id = axi_arid;
        read.address = axi_araddr;
        if (latency_at.exists(axi_araddr))
          read.due = cycle + latency_at[axi_araddr];
        else
          read.due = cycle + ((latency_min == latency_max) ? latency_min : $urandom_range(latency_max, latency_min));
        reads.push_back(read);
        id_busy[axi_arid] = 1'b1;
        outstanding++;
        if (outstanding > peak_outstanding)
          peak_outstanding = outstanding;
        ar_count++;
        read_count++;
        if (log_reads) begin
          ar_log.push_back(axi_araddr);
          ar_cycle_log.push_back(cycle);
          ar_id_log.push_back(axi_arid);
        end
      end
      ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
      ar_waiting_id = axi_arid;
      ar_waiting_address = axi_araddr;
      arready_next = $urandom_range(99) < arready_percent;
      if (!arready_late)
        axi_arready <= arready_next;

      // read data channel, one beat a read
      if (beat_valid && axi_rready === 1'b1) begin
        if (exact_latency && cycle != beat.due)
          fail($sformatf("read id %0d answered at %0d, not at %0d", beat.id, cycle, beat.due));
        beat_valid = 1'b0;
        id_busy[beat.id] = 1'b0;
        outstanding--;
        if (log_reads) begin
          r_log.push_back(beat.address);
          r_cycle_log.push_back(cycle);
          r_id_log.push_back(beat.id);
        end
      end
      if (!beat_valid) begin
        eligible.delete();
        for (int index = 0; index < reads.size(); index++)
          if (reads[index].due <= cycle + 1)
            eligible.push_back(index);
        if (eligible.size() != 0) begin
          pick = eligible[0];
          if (out_of_order)
            pick = eligible[$urandom_range(eligible.size() - 1)];
          else
            foreach (eligible[index])
              if (reads[eligible[index]].due < reads[pick].due)
                pick = eligible[index];
          beat = reads[pick];
          reads.delete(pick);
          beat_valid = 1'b1;
        end
      end
      axi_rvalid <= beat_valid;
      axi_rlast <= beat_valid;
      if (beat_valid) begin
        axi_rid <= beat.id;
        if (aborted.exists(beat.address[39:3])) begin
          axi_rresp <= $urandom_range(1) ? 2'b10 : 2'b11;
          axi_rdata <= {$urandom, $urandom};
        end else begin
          axi_rresp <= 2'b00;
          axi_rdata <= read_descriptor(beat.address, 1'b0);
        end
      end else begin
        axi_rid <= 6'($urandom);
        axi_rresp <= 2'($urandom);
        axi_rdata <= {$urandom, $urandom};
      end
    end
  end

  // late ARREADY, changed after the falling edge because the pin's value may reach the logic behind it at any
  // time before the next rising edge
  always @(posedge core_clk)
    if (arready_late) begin
      #(period_ns * 0.8);
      axi_arready = arready_next;
    end

  // block outputs around core reset
  always @(posedge core_clk) begin
    if (core_reset_seen && $isunknown(tlb_req_credit))
      fail("tlb_req_credit is unknown");
    if (!core_rst_n && core_reset_edges >= 1) begin
      if (tlb_req_credit !== 1'b0)
        fail("tlb_req_credit is not low in core reset");
      if (tlb_rsp0_valid !== 1'b0 || tlb_rsp1_valid !== 1'b0)
        fail("a response is valid in core reset");
    end
    if (core_reset_seen && core_rst_n && core_run_edges < 256 && tlb_req_credit === 1'b1)
      fail($sformatf("tlb_req_credit rose %0d edges after core reset, before the walk caches can be cleared",
                     core_run_edges));
    if (core_reset_seen && $isunknown(scan_out))
      fail("scan_out is unknown");
  end

  // register port host
  bit reg_lock = 1'b0;
  logic previous_request = 1'b0;
  logic previous_ack = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_reset_edges >= 1 && reg_ack !== 1'b0)
        fail("reg_ack is not low in cfg reset");
    end else if (cfg_reset_edges == 0 && core_reset_seen) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && previous_request !== 1'b1)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_request !== 1'b0)
        fail("reg_ack fell while the request was still high");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata is unknown during reg_ack");
    end
    previous_request <= reg_req;
    previous_ack <= reg_ack;
  end

  // crossing accesses never acknowledged in core reset
  string reset_point = "";
  logic ack_edge_core_rst_n = 1'b1;
  bit ack_edge_crossing = 1'b0;
  bit ack_edge_write = 1'b0;
  bit [7:0] ack_edge_address = '0;

  function automatic bit crossing(logic write, logic [7:0] address);
    if (write === 1'b1)
      return address == CTRL || address == INV_COMMAND || address == SNAPSHOT;
    return write === 1'b0 && address >= OUTSTANDING_READS && address <= REPEATED_WALKS;
  endfunction

  always @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_reset_edges == 0 && core_reset_seen && reg_ack === 1'b1 && previous_ack === 1'b0 &&
        ack_edge_crossing && ack_edge_core_rst_n !== 1'b1) begin
      if (ack_edge_write)
        fail($sformatf("reg_ack rose at a cfg_clk edge in core reset, for a write of %h%s", ack_edge_address,
                       reset_point));
      else
        fail($sformatf("reg_ack rose at a cfg_clk edge in core reset, for a read of %h%s", ack_edge_address,
                       reset_point));
    end
    ack_edge_core_rst_n <= core_rst_n;
    ack_edge_crossing <= reg_req === 1'b1 && crossing(reg_write, reg_addr);
    ack_edge_write <= reg_write;
    ack_edge_address <= reg_addr;
  end

  // every access is made by this one process, so that the simulator builds the handshake once
  bit access_pending = 1'b0;
  bit access_write;
  bit [7:0] access_address;
  bit [31:0] access_data;
  bit [31:0] access_value;

  // place of each cfg_clk edge in the core_clk period
  realtime core_edge_time = 0.0;
  realtime core_period_seen = 1.0;

  always @(posedge core_clk) begin
    core_period_seen = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // While a sweep holds the request phase, a request is raised only at a cfg_clk edge that keeps the first
  // one's count of core_clk edges up to each of the next six cfg_clk edges, with no two edges within 2% of a
  // core period. The command then reaches its core edge a fixed number of core cycles after the request,
  // however deep the crossing, although the two clocks drift against each other.
  bit request_phase_held = 1'b0;
  bit request_counts_set = 1'b0;
  int request_counts[6];
  longint request_cycle = 0;
  longint ack_cycle = 0;
  event request_raised;

  function automatic bit request_phase_fits();
    real phase;
    real position;
    int counts[6];
    phase = ($realtime - core_edge_time) / core_period_seen;
    for (int step = 0; step <= 6; step++) begin
      position = phase + step * CFG_PERIOD_NS / core_period_seen;
      if (position - $floor(position) < 0.02 || position - $floor(position) > 0.98)
        return 1'b0;
      if (step > 0)
        counts[step - 1] = $rtoi($floor(position));
    end
    if (!request_counts_set) begin
      request_counts = counts;
      request_counts_set = 1'b1;
    end
    foreach (counts[step])
      if (counts[step] != request_counts[step])
        return 1'b0;
    return 1'b1;
  endfunction

  initial forever begin
    wait (access_pending);
    @(posedge cfg_clk);
    while (request_phase_held && !request_phase_fits())
      @(posedge cfg_clk);
    request_cycle = cycle;
    -> request_raised;
    reg_req <= 1'b1;
    reg_write <= access_write;
    reg_addr <= access_address;
    reg_wdata <= access_data;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b1);
    ack_cycle = cycle;
    access_value = reg_rdata;
    repeat ($urandom_range(3) == 0 ? $urandom_range(3, 1) : 0)
      @(posedge cfg_clk);
    if (reg_ack !== 1'b1)
      fail("reg_ack fell while the request was held");
    reg_req <= 1'b0;
    reg_write <= $urandom_range(1);
    reg_addr <= 8'($urandom);
    reg_wdata <= $urandom;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b0);
    access_pending = 1'b0;
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] value);
    while (reg_lock)
      @(posedge cfg_clk);
    reg_lock = 1'b1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    value = access_value;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write_word(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(bit [7:0] address, output bit [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read_word(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  task automatic wait_status(int bit_index, bit level, int limit_cycles, string what);
    bit [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read_word(STATUS, value);
      if (value[bit_index] == level)
        return;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS bit %0d did not reach %0d in %0d cycles", what, bit_index, level, limit_cycles));
        return;
      end
    end
  endtask

  // waits
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit_cycles, string what);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || pending.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d requests unanswered and %0d unsent after %0d cycles", what, pending.size(),
                       send_queue.size(), limit_cycles));
        pending.delete();
        send_queue.delete();
        return;
      end
    end
    while (outstanding != 0 || beat_valid) begin
      @(posedge core_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d reads still outstanding after every response", what, outstanding));
        return;
      end
    end
    core_cycles(8);
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0)
      @(posedge core_clk);
  endtask

  // watchdog and progress
  initial begin
    longint last_progress;
    longint last_total;
    last_progress = 0;
    last_total = 0;
    forever begin
      core_cycles(1000);
      if (total_responses != last_total || pending.size() == 0) begin
        last_total = total_responses;
        last_progress = cycle;
      end else if (cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("no response for %0d cycles with %0d requests outstanding", STALL_CYCLES, pending.size()));
        $finish;
      end
      if (cycle > WATCHDOG_CYCLES) begin
        fail("watchdog: the run did not end");
        $finish;
      end
    end
  end

  // resets
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    foreach (pending[tag])
      dropped_until[tag] = cycle + 2;
    pending.delete();
    accepted_count = 0;
    response_count = 0;
    fault_count = 0;
    read_count = 0;
    channel_count = '{0, 0};
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_cfg_reset();
    @(posedge cfg_clk);
    #3;
    cfg_rst_n = 1'b0;
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #4;
    cfg_rst_n = 1'b1;
  endtask

  task automatic enable(bit cache_enable);
    reg_write_word(CTRL, {30'd0, cache_enable, 1'b1});
  endtask

  // both resets fall after time 0, so that their synchronizers see the asynchronous assertion
  task automatic start_up();
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    core_cycles(12);
    release_core_reset();
    expect_register(CTRL, 32'h3, 32'h0, "CTRL after reset");
    wait_status(INIT_DONE, 1'b1, 3000, "walk-cache clear after core reset");
    enable(1'b1);
    wait_status(CORE_ENABLED, 1'b1, 1000, "enable");
  endtask

  // counters against the bench's own counts, at a quiet moment
  task automatic check_counters(string what);
    bit [31:0] value;
    bit [31:0] walks;
    bit [31:0] joins;
    reg_write_word(SNAPSHOT, 32'h1);
    reg_read_word(OUTSTANDING_READS, value);
    if (value != 0)
      fail($sformatf("%s: OUTSTANDING_READS %0d when idle", what, value));
    reg_read_word(MISSES, value);
    if (value != 32'(accepted_count))
      fail($sformatf("%s: MISSES %0d, %0d sent", what, value, accepted_count));
    reg_read_word(READS, value);
    if (value != 32'(read_count))
      fail($sformatf("%s: READS %0d, %0d AR handshakes", what, value, read_count));
    reg_read_word(TRANSLATIONS, value);
    if (value != 32'(response_count))
      fail($sformatf("%s: TRANSLATIONS %0d, %0d received", what, value, response_count));
    reg_read_word(FAULTS, value);
    if (value != 32'(fault_count))
      fail($sformatf("%s: FAULTS %0d, %0d received", what, value, fault_count));
    reg_read_word(WALKS, walks);
    reg_read_word(JOINS, joins);
    if (accepted_count != 0 && (walks == 0 || longint'(walks) + longint'(joins) < accepted_count))
      fail($sformatf("%s: WALKS %0d and JOINS %0d cover fewer than the %0d misses", what, walks, joins,
                     accepted_count));
    if (longint'(walks) > read_count)
      fail($sformatf("%s: WALKS %0d exceeds the %0d reads", what, walks, read_count));
    expect_register(STATUS, 32'h6, 32'h4, {what, ": STATUS when idle"});
  endtask

  task automatic read_counter(bit [7:0] address, output bit [31:0] value);
    reg_write_word(SNAPSHOT, 32'h1);
    reg_read_word(address, value);
  endtask

  // walks, joins and reads of a directed step on an idle block, counted exactly
  bit [31:0] walks_mark;
  bit [31:0] joins_mark;
  bit [31:0] reads_mark;

  task automatic mark_counters();
    reg_write_word(SNAPSHOT, 32'h1);
    reg_read_word(WALKS, walks_mark);
    reg_read_word(JOINS, joins_mark);
    reg_read_word(READS, reads_mark);
  endtask

  task automatic expect_counters(int walks, int joins, int reads, string what);
    bit [31:0] walks_now;
    bit [31:0] joins_now;
    bit [31:0] reads_now;
    reg_write_word(SNAPSHOT, 32'h1);
    reg_read_word(WALKS, walks_now);
    reg_read_word(JOINS, joins_now);
    reg_read_word(READS, reads_now);
    if (walks_now - walks_mark != walks || joins_now - joins_mark != joins || reads_now - reads_mark != reads)
      fail($sformatf("%s: WALKS, JOINS and READS rose by %0d, %0d and %0d, expected %0d, %0d and %0d", what,
                     walks_now - walks_mark, joins_now - joins_mark, reads_now - reads_mark, walks, joins, reads));
  endtask

  // contexts and their tables
  bit [27:0] base_of[int];

  function automatic bit [27:0] base_for(int slot);
    if (!base_of.exists(slot))
      base_of[slot] = new_table();
    return base_of[slot];
  endfunction

  function automatic bit [23:0] send_to(int slot, bit [35:0] va_page);
    return send(8'(slot), va_page, base_for(slot));
  endfunction

  function automatic bit [27:0] page_frame(int slot, bit [35:0] va_page);
    return {8'(slot), va_page[19:0]} ^ {va_page[35:27], 19'h0} ^ 28'h5A00000;
  endfunction

  function automatic void map(int slot, bit [35:0] va_page);
    map_page(base_for(slot), va_page, page_frame(slot, va_page));
  endfunction

  // reads made while a directed step runs
  task automatic count_reads_start();
    ar_log.delete();
    ar_cycle_log.delete();
    ar_id_log.delete();
    r_log.delete();
    r_cycle_log.delete();
    r_id_log.delete();
    sample_log.delete();
    log_reads = 1'b1;
  endtask

  task automatic expect_reads(int expected, string what);
    log_reads = 1'b0;
    if (ar_log.size() != expected)
      fail($sformatf("%s: %0d descriptor reads, expected %0d", what, ar_log.size(), expected));
  endtask

  task automatic expect_read_at(int position, bit [39:0] address, string what);
    if (position >= ar_log.size() || ar_log[position] != address)
      fail($sformatf("%s: read %0d is %h, expected %h", what, position,
                     position < ar_log.size() ? ar_log[position] : 40'h0, address));
  endtask

  // A table descriptor that leaves a walk's lists live sends the walk to its next read exactly 8 cycles after
  // its R handshake. That holds only with no other drain queued and no walk at ISS, so a beat or handshake of
  // another read, or a miss, beside the descriptor fails the check as unmeasurable.
  localparam int KEPT_LISTS_CYCLES = 8;

  task automatic expect_kept_lists(bit [39:0] descriptor, bit [39:0] next_read, int level, string what,
                                   output int entry);
    int beat_index;
    int read_index;
    longint beat_cycle;
    longint delay;
    entry = -1;
    beat_index = -1;
    foreach (r_log[index])
      if (r_log[index] == descriptor)
        beat_index = index;
    if (beat_index < 0) begin
      fail($sformatf("%s: no R beat of the level-%0d table descriptor at %h", what, level, descriptor));
      return;
    end
    entry = r_id_log[beat_index];
    beat_cycle = r_cycle_log[beat_index];
    read_index = -1;
    foreach (ar_log[index])
      if (read_index < 0 && ar_cycle_log[index] > beat_cycle && ar_id_log[index] == entry)
        read_index = index;
    if (read_index < 0 || ar_log[read_index] != next_read) begin
      fail($sformatf("%s: walk entry %0d made no read of %h after its level-%0d table descriptor at cycle %0d", what,
                     entry, next_read, level, beat_cycle));
      return;
    end

    // conditions of the rule
    foreach (r_log[index])
      if (index != beat_index && r_cycle_log[index] >= beat_cycle - 12 && r_cycle_log[index] <= beat_cycle + 8)
        fail($sformatf("%s: entry %0d's R beat at cycle %0d is beside the level-%0d descriptor of entry %0d at %0d",
                       what, r_id_log[index], r_cycle_log[index], level, entry, beat_cycle));
    foreach (ar_log[index])
      if (index != read_index && ar_cycle_log[index] >= beat_cycle - 4
          && ar_cycle_log[index] <= ar_cycle_log[read_index])
        fail($sformatf("%s: entry %0d's AR at cycle %0d is beside the level-%0d descriptor of entry %0d at %0d",
                       what, ar_id_log[index], ar_cycle_log[index], level, entry, beat_cycle));
    foreach (sample_log[index])
      if (sample_log[index] >= beat_cycle - 8 && sample_log[index] <= beat_cycle + 8)
        fail($sformatf("%s: a miss sampled at cycle %0d is beside the level-%0d descriptor of entry %0d at %0d",
                       what, sample_log[index], level, entry, beat_cycle));

    delay = ar_cycle_log[read_index] - beat_cycle;
    if (delay != KEPT_LISTS_CYCLES)
      fail({$sformatf("%s: walk entry %0d read level %0d at cycle %0d, %0d cycles after the R handshake", what, entry,
                      level + 1, ar_cycle_log[read_index], delay),
            $sformatf(" of its level-%0d table descriptor at %0d, not %0d", level, beat_cycle, KEPT_LISTS_CYCLES)});
  endtask

  // traffic over a world of mapped, blocked, faulting and aborted addresses. The slots, and the level-0
  // indices after the second, differ from the first in one bit each, so that a bit lost in a stored key
  // makes a false match and a wrong translation.
  typedef struct {
    int slot;
    bit [35:0] va_page;
  } key_t;

  key_t recent[$];
  int world_slots[8] = '{8'h01, 8'h11, 8'h21, 8'h41, 8'h81, 8'h03, 8'h05, 8'h09};
  bit [8:0] world_index0[11] = '{9'h0AA, 9'h155, 9'h0AB, 9'h0A8, 9'h0AE, 9'h0A2, 9'h0BA, 9'h08A, 9'h0EA, 9'h02A, 9'h1AA};
  bit [8:0] world_index1[3] = '{9'h0F0, 9'h10F, 9'h033};
  bit [8:0] world_index2[4] = '{9'h1CC, 9'h033, 9'h0AA, 9'h155};
  localparam bit [8:0] UNMAPPED_INDEX0 = 9'h1FF;
  localparam bit [8:0] ABORTED_INDEX0 = 9'h003;

  // loop bounds held in variables, so that the simulator keeps these loops rolled
  int pages_per_table = 64;
  int walk_entries = WALK_DEPTH;
  int turns = 4;
  int pairs_per_turn = 5;
  int rounds = 2;
  int counter_registers = 9;
  int world_count0 = $size(world_index0);
  int world_count1 = $size(world_index1);
  int world_count2 = $size(world_index2);

  function automatic bit [8:0] world_index3(int position);
    return 9'(position * 73);
  endfunction

  function automatic void build_world(int slot);
    bit [27:0] base;
    bit [35:0] va_page;
    base = base_for(slot);
    for (int a0 = 0; a0 < world_count0; a0++)
      for (int a1 = 0; a1 < world_count1; a1++) begin
        if (a0 == 1 && a1 == 2) begin
          map_block(base, va_of(world_index0[a0], world_index1[a1], 0, 0), 1, {8'(slot), 2'(a1), 18'h0});
          continue;
        end
        for (int a2 = 0; a2 < world_count2; a2++) begin
          va_page = va_of(world_index0[a0], world_index1[a1], world_index2[a2], 0);
          if (a1 == 1 && a2 == 3) begin
            map_block(base, va_page, 2, {8'(slot), 4'(a0), 7'(world_index1[a1]), 9'h0});
            continue;
          end
          if (a0 == 0 && a1 == 2 && a2 == 2) begin
            abort_at(base, va_page, 2);
            continue;
          end
          for (int a3 = 0; a3 < pages_per_table; a3++) begin
            va_page[8:0] = world_index3(a3);
            case ($urandom_range(99)) inside
              [0 : 3]: ;
              [4 : 6]: set_descriptor(base, va_page, 3, leaf_descriptor(3, page_frame(slot, va_page), 1'b0));
              [7 : 8]: abort_at(base, va_page, 3);
              default: map(slot, va_page);
            endcase
          end
        end
      end
    abort_at(base, va_of(ABORTED_INDEX0, 0, 0, 0), 0);
  endfunction

  function automatic void build_worlds(int slots);
    for (int index = 0; index < slots; index++)
      build_world(world_slots[index]);
  endfunction

  function automatic key_t random_key(int slots);
    key_t key;
    int choice;
    if (recent.size() != 0 && $urandom_range(99) < 25)
      key = recent[$urandom_range(recent.size() - 1)];
    else begin
      key.slot = world_slots[$urandom_range(slots - 1)];
      choice = $urandom_range(99);
      key.va_page = va_of(world_index0[$urandom_range($size(world_index0) - 1)], world_index1[$urandom_range(2)],
                          world_index2[$urandom_range(3)], world_index3($urandom_range(63)));
      if (choice < 3)
        key.va_page[35:27] = $urandom_range(1) ? UNMAPPED_INDEX0 : ABORTED_INDEX0;
      if (choice >= 97)
        key.va_page[8:0] = 9'($urandom);
      if (recent.size() != 0 && $urandom_range(99) < 30) begin
        key = recent[$urandom_range(recent.size() - 1)];
        key.va_page[8:0] = world_index3($urandom_range(63));
        if ($urandom_range(1) != 0)
          key.va_page[17:9] = world_index2[$urandom_range(3)];
      end
    end
    recent.push_back(key);
    if (recent.size() > 16)
      void'(recent.pop_front());
    return key;
  endfunction

  bit traffic_stop = 1'b0;

  task automatic random_traffic(int count, int slots, int max_queue);
    key_t key;
    for (int index = 0; index < count && !traffic_stop; index++) begin
      while (send_queue.size() >= max_queue)
        @(posedge core_clk);
      key = random_key(slots);
      void'(send_to(key.slot, key.va_page));
      if ($urandom_range(99) < 3)
        core_cycles($urandom_range(40));
    end
  endtask

  // invalidation commands
  task automatic invalidate(int command, int slot, bit [35:0] va_page);
    reg_write_word(INV_CONTEXT, 32'(slot));
    if (command == 2) begin
      reg_write_word(INV_VA_LOW, va_page[31:0]);
      reg_write_word(INV_VA_HIGH, {28'd0, va_page[35:32]});
    end
    reg_write_word(INV_COMMAND, 32'(command));
  endtask

  task automatic wait_invalidation_done(int limit_cycles, string what);
    wait_status(INV_BUSY, 1'b0, limit_cycles, what);
    old_mapping_allowed = 1'b0;
    old_image.delete();
  endtask

  task automatic open_remap(int slot, bit [35:0] va_page, int level);
    old_mapping_allowed = 1'b1;
    remap(base_for(slot), va_page, level, 28'h0400000);
  endtask

  // throughput figures, then mixed traffic for activity
  task automatic figure_miss_to_read();
    bit [27:0] base;
    bit [35:0] va_page;
    int start_level[5] = '{0, 3, 2, 1, 0};
    bit [35:0] cases[5];
    longint largest;
    longint delay;
    base = base_for(7);
    cases[0] = va_of(1, 1, 1, 1);
    cases[1] = va_of(1, 1, 1, 2);
    cases[2] = va_of(1, 1, 2, 1);
    cases[3] = va_of(1, 2, 1, 1);
    cases[4] = va_of(2, 1, 1, 1);
    foreach (cases[index])
      map(7, cases[index]);
    latency_min = 40;
    latency_max = 40;
    largest = 0;
    foreach (cases[index]) begin
      count_reads_start();
      void'(send_to(7, cases[index]));
      wait_idle(2000, "uncontended miss");
      expect_reads(4 - start_level[index], $sformatf("uncontended miss %0d", index));
      expect_read_at(0, address_for(base, cases[index], start_level[index]), "first read of an uncontended miss");
      if (ar_cycle_log.size() != 0) begin
        delay = ar_cycle_log[0] - last_sample;
        if (delay > 6)
          fail($sformatf("uncontended miss %0d reached its read after %0d cycles, more than 6", index, delay));
        if (delay > largest)
          largest = delay;
      end
      core_cycles(20);
    end
    $display("FIGURE miss_to_read_cycles %0d", largest);
  endtask

  task automatic figure_misses_per_cycle();
    longint start;
    real rate;
    for (int page = 16; page < 32; page++)
      map(7, va_of(1, 1, 1, page));
    latency_min = 128;
    latency_max = 128;
    count_reads_start();
    start = sent_count;
    for (int index = 0; index < 1200; index++)
      void'(send_to(7, va_of(1, 1, 1, 16 + index % 16)));
    while (sent_count < start + 100)
      @(posedge core_clk);
    sample_window = 1'b1;
    while (sent_count < start + 1100)
      @(posedge core_clk);
    sample_window = 1'b0;
    wait_idle(5000, "sustained joins");
    foreach (ar_log[index])
      if (ar_log[index][39:12] != table_for(base_for(7), va_of(1, 1, 1, 0), 3))
        fail($sformatf("sustained joins: read %h is not a level-3 descriptor", ar_log[index]));
    log_reads = 1'b0;
    rate = real'(window_samples) / real'(last_sample_cycle - first_sample_cycle + 1);
    if (rate < 0.99)
      fail($sformatf("%0.3f misses accepted per cycle without fills, less than 0.99", rate));
    $display("FIGURE misses_per_cycle %0.3f", rate);
  endtask

  // walks per round trip from the AR handshakes of a full table, over a whole number of table turns
  task automatic figure_walks_per_round_trip();
    localparam int FIRST = 128;
    localparam int SPAN = 12 * WALK_DEPTH;
    int count;
    real rate;
    for (int page = 0; page < 512; page++) begin
      map(7, va_of(1, 1, 2, page));
      map(7, va_of(1, 2, 1, page));
    end
    latency_min = 128;
    latency_max = 128;
    exact_latency = 1'b1;
    peak_outstanding = 0;
    count_reads_start();
    count = 0;
    for (int page = 2; page < 512; page++) begin
      void'(send_to(7, va_of(1, 1, 2, page)));
      void'(send_to(7, va_of(1, 2, 1, page)));
      count += 2;
    end
    while (ar_log.size() <= FIRST + SPAN)
      @(posedge core_clk);
    if (send_queue.size() <= WALK_DEPTH)
      fail("walks per round trip: the intake ran dry inside the window");
    wait_idle(8000, "one-read walks");
    expect_reads(count, "one-read walks under cached level-2 pointers");
    exact_latency = 1'b0;
    if (peak_outstanding != WALK_DEPTH)
      fail($sformatf("walks per round trip: %0d reads at most outstanding, not %0d", peak_outstanding, WALK_DEPTH));
    rate = real'(SPAN) * 128.0 / real'(ar_cycle_log[FIRST + SPAN] - ar_cycle_log[FIRST]);
    if (rate < 0.95 * WALK_DEPTH)
      fail($sformatf("%0.2f walks per round trip, less than 0.95 of the depth", rate));
    $display("FIGURE walk_table_depth %0d", peak_outstanding);
    $display("FIGURE walks_per_round_trip %0.2f", rate);
  endtask

  task automatic figure_translations_per_cycle();
    real rate;
    latency_min = 400;
    latency_max = 400;
    for (int page = 40; page < 44; page++)
      map(7, va_of(1, 1, 1, page));
    count_reads_start();
    window_responses = 0;
    first_window_response = -1;
    response_window = 1'b1;
    for (int index = 0; index < 256; index++)
      void'(send_to(7, va_of(1, 1, 1, 40 + index % 4)));
    wait_idle(3000, "release of 256 waiters");
    response_window = 1'b0;
    expect_reads(4, "release of 256 waiters over four walks");
    if (window_responses != 256)
      fail($sformatf("release of 256 waiters: %0d translations", window_responses));
    rate = real'(window_responses) / real'(last_window_response - first_window_response + 1);
    if (rate < 1.95)
      fail($sformatf("%0.3f translations per cycle on a release of 256 waiters, less than 1.95", rate));
    $display("FIGURE translations_per_cycle %0.3f", rate);
  endtask

  // cold releases, from a level-0 walk that ends in a 1 GB block
  localparam int COLD_SLOT = 13;

  function automatic bit [35:0] cold_first();
    return va_of(20, 9, 4, 6);
  endfunction

  function automatic bit [35:0] cold_page(int page);
    return va_of(20, 10 + page, 3, 5);
  endfunction

  // pattern 0 takes two pages in turn, 1 four pages in turn, 2 three misses to page 0 for each to page 1
  function automatic int cold_page_of(int pattern, int index);
    case (pattern)
      0: return index % 2;
      1: return index % 4;
      default: return (index % 4 == 3) ? 1 : 0;
    endcase
  endfunction

  task automatic core_reset_when_idle(string what);
    wait_idle(10000, what);
    check_counters(what);
    reg_write_word(CTRL, 32'h2);
    wait_status(CORE_ENABLED, 1'b0, 1000, what);
    wait_status(READS_IDLE, 1'b1, 2000, what);
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    wait_status(INIT_DONE, 1'b1, 3000, what);
    enable(1'b1);
    wait_status(CORE_ENABLED, 1'b1, 1000, what);
  endtask

  task automatic cold_release(int pattern, string what, output real rate);
    bit [27:0] base;
    int pages;
    int expected[bit [39:0]];
    base = base_for(COLD_SLOT);
    pages = (pattern == 1) ? 4 : 2;
    latency_min = 400;
    latency_max = 400;
    exact_latency = 1'b1;
    measured.delete();
    measured_responses = 0;
    first_measured_response = -1;
    last_measured_response = -1;
    mark_counters();
    count_reads_start();
    void'(send_to(COLD_SLOT, cold_first()));
    for (int index = 0; index < 256; index++)
      measured[send_to(COLD_SLOT, cold_page(cold_page_of(pattern, index)))] = 1'b1;
    wait_idle(8000, what);
    exact_latency = 1'b0;

    // each descriptor on the walk paths read exactly once, from level 0 on
    expected[address_for(base, cold_first(), 0)] = 1;
    expected[address_for(base, cold_first(), 1)] = 1;
    for (int page = 0; page < pages; page++)
      for (int level = 1; level < 4; level++)
        expected[address_for(base, cold_page(page), level)] = 1;
    expect_read_at(0, address_for(base, cold_first(), 0), what);
    foreach (ar_log[index])
      if (expected.exists(ar_log[index]) && expected[ar_log[index]] == 1)
        expected[ar_log[index]] = 0;
      else
        fail($sformatf("%s: read %h is off the walk paths or repeated", what, ar_log[index]));
    expect_reads(2 + 3 * pages, what);

    // Each level-0 join holds an entry for its continuation, so only WALK_DEPTH - 1 misses join the level-0
    // walk before its descriptor returns. Those become continuations, and the rest join the page walks.
    expect_counters(1 + pages, 256 + WALK_DEPTH - 1 - pages, 2 + 3 * pages, what);

    if (measured_responses != 256)
      fail($sformatf("%s: %0d of 256 translations", what, measured_responses));
    rate = real'(measured_responses) / real'(last_measured_response - first_measured_response + 1);
    $display("cold release, %s: %0.3f translations per cycle", what, rate);
  endtask

  task automatic figure_translations_per_cycle_cold();
    string names[3] = '{"two pages in turn", "four pages in turn", "three misses to one page for each to another"};
    real rate;
    real lowest;
    map_block(base_for(COLD_SLOT), cold_first(), 1, 28'h3C40000);
    for (int page = 0; page < 4; page++)
      map(COLD_SLOT, cold_page(page));
    lowest = 2.0;
    for (int pattern = 0; pattern < 3; pattern++) begin
      core_reset_when_idle("core reset before a cold release");
      cold_release(pattern, {names[pattern], " after a core reset"}, rate);
      if (rate < lowest)
        lowest = rate;
    end
    invalidate(1, COLD_SLOT, '0);
    wait_invalidation_done(3000, "invalidation by context before a cold release");
    cold_release(0, {names[0], " after an invalidation by context"}, rate);
    if (rate < lowest)
      lowest = rate;
    if (lowest < 1.95)
      fail($sformatf("%0.3f translations per cycle on a cold release of 256 waiters, less than 1.95", lowest));
    $display("FIGURE translations_per_cycle_cold %0.3f", lowest);
  endtask

  task automatic test_workload();
    places = '{K + 1, K + 1};
    figure_miss_to_read();
    figure_misses_per_cycle();
    figure_walks_per_round_trip();
    figure_translations_per_cycle();
    figure_translations_per_cycle_cold();
    build_worlds(4);
    latency_min = 20;
    latency_max = 200;
    out_of_order = 1'b1;
    random_traffic(3000, 4, 48);
  endtask

  // merges at every depth, joins around descriptor returns, full tables and banks, cache enable
  task automatic merge_pair(int depth, bit late, int expected_reads, int expected_walks, int expected_joins);
    bit [35:0] first;
    bit [35:0] second;
    bit [31:0] walks_before;
    bit [31:0] joins_before;
    bit [31:0] walks_after;
    bit [31:0] joins_after;
    int index0;
    string what;
    index0 = 10 + depth + (late ? 4 : 0);
    first = va_of(index0, 1, 1, 1);
    second = first;
    case (depth)
      0: second = va_of(index0, 2, 1, 1);
      1: second = va_of(index0, 1, 2, 1);
      2: second = va_of(index0, 1, 1, 2);
      default: ;
    endcase
    map(2, first);
    map(2, second);
    what = $sformatf("merge at depth %0d%s", depth, late ? " at level 2" : "");
    read_counter(WALKS, walks_before);
    read_counter(JOINS, joins_before);
    count_reads_start();
    void'(send_to(2, first));
    if (late) begin
      while (ar_log.size() < 3)
        @(posedge core_clk);
      core_cycles(20);
    end else
      core_cycles(3);
    void'(send_to(2, second));
    wait_idle(3000, what);
    expect_reads(expected_reads, what);
    read_counter(WALKS, walks_after);
    read_counter(JOINS, joins_after);
    if (walks_after - walks_before != expected_walks || joins_after - joins_before != expected_joins)
      fail($sformatf("%s: %0d walks and %0d joins, expected %0d and %0d", what, walks_after - walks_before,
                     joins_after - joins_before, expected_walks, expected_joins));
  endtask

  task automatic joins_around_returns(int slot, int index0, int count);
    bit [35:0] va_page;
    bit [35:0] first;
    first = va_of(index0, 1, 1, 0);
    for (int page = 0; page < pages_per_table; page++) begin
      map(slot, va_of(index0, 1, 1, page));
      map(slot, va_of(index0, 1, 2, page));
      map(slot, va_of(index0, 2, 1, page));
    end
    void'(send_to(slot, first));
    for (int index = 0; index < count; index++) begin
      case ($urandom_range(99)) inside
        [0 : 69]: va_page = first;
        [70 : 84]: va_page = va_of(index0, 1, 1, $urandom_range(63));
        [85 : 94]: va_page = va_of(index0, 1, 2, $urandom_range(63));
        default: va_page = va_of(index0, 2, 1, $urandom_range(63));
      endcase
      void'(send_to(slot, va_page));
    end
  endtask

  task automatic full_table_then_one_more();
    int slot;
    bit [31:0] value;
    longint start;
    slot = 4;
    latency_min = 300;
    latency_max = 300;
    map(slot, va_of(30, 0, 0, 0));
    for (int index = 1; index <= 40; index++)
      map(slot, va_of(30, index, 0, 0));
    for (int index = 1; index <= 23; index++)
      map(slot, va_of(30, 0, 0, index));
    map(slot, va_of(31, 0, 0, 0));
    count_reads_start();
    start = cycle;
    void'(send_to(slot, va_of(30, 0, 0, 0)));
    for (int index = 1; index <= 40; index++) begin
      void'(send_to(slot, va_of(30, index, 0, 0)));
      if (index <= 23)
        void'(send_to(slot, va_of(30, 0, 0, index)));
    end
    void'(send_to(slot, va_of(31, 0, 0, 0)));
    for (int index = 0; index < 20; index++)
      void'(send_to(slot, va_of(30, 1 + $urandom_range(39), 0, 0)));
    core_cycles(60);
    read_counter(OUTSTANDING_READS, value);
    if (value != 1)
      fail($sformatf("full table of joins: OUTSTANDING_READS %0d, expected 1", value));
    while (cycle - start < 250)
      @(posedge core_clk);
    if (ar_log.size() != 1)
      fail($sformatf("full table of joins: %0d reads before the first descriptor returned, expected 1",
                     ar_log.size()));
    log_reads = 1'b0;
    wait_idle(10000, "full table of joins, then one more miss");
  endtask

  task automatic cache_probe(int slot, bit [35:0] va_page, int expected_reads, string what);
    map(slot, va_page);
    mark_counters();
    count_reads_start();
    void'(send_to(slot, va_page));
    wait_idle(2000, what);
    expect_reads(expected_reads, what);
    expect_counters(1, 0, expected_reads, what);
  endtask

  task automatic cache_enable_case(bit [35:0] va_page, int expected_reads, string what);
    cache_probe(5, va_page, expected_reads, what);
  endtask

  task automatic expect_balanced(string what);
    foreach (balance_count[group])
      if (balance_count[group][0] > balance_count[group][1] + 1 || balance_count[group][1] > balance_count[group][0] + 1)
        fail($sformatf("%s: the waiters of walk %0d left %0d on channel 0 and %0d on channel 1", what, group,
                       balance_count[group][0], balance_count[group][1]));
    balance_count.delete();
  endtask

  // sixteen level-0 entries, filled by cold walks, each then used
  task automatic level0_entries();
    int slots[8] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80};
    latency_min = 20;
    latency_max = 20;
    foreach (slots[index])
      for (int half = 0; half < 2; half++) begin
        map(slots[index], va_of(world_index0[half], 1, 1, 1));
        map(slots[index], va_of(world_index0[half], 2, 1, 1));
      end
    foreach (slots[index])
      for (int half = 0; half < 2; half++)
        cache_probe(slots[index], va_of(world_index0[half], 1, 1, 1), 4, "cold walk");
    foreach (slots[index])
      for (int half = 0; half < 2; half++)
        cache_probe(slots[index], va_of(world_index0[half], 2, 1, 1), 3, "walk from one of 16 level-0 entries");
  endtask

  // one-read walks joined at depth 3, first in most entries, then in the entries allocated last
  task automatic full_table_of_joins();
    latency_min = 400;
    latency_max = 400;
    for (int page = 0; page < pages_per_table; page++)
      map(9, va_of(50, 1, 1, page));
    cache_probe(9, va_of(50, 1, 1, 0), 4, "cold walk");
    count_reads_start();
    for (int round = 0; round < 4; round++)
      for (int page = 1; page <= 48; page++)
        balance_group[send_to(9, va_of(50, 1, 1, page))] = page;
    wait_idle(5000, "a full table of walks joined at depth 3");
    expect_reads(48, "a full table of walks joined at depth 3");
    expect_balanced("a full table of walks joined at depth 3");

    // every entry in use, then joins to the walks that end last
    for (int page = 0; page < WALK_DEPTH; page++)
      map(9, va_of(50, 1, 2, page));
    cache_probe(9, va_of(50, 1, 2, 0), 2, "walk under a cached level-1 pointer");
    for (int page = 0; page < WALK_DEPTH; page++)
      balance_group[send_to(9, va_of(50, 1, 2, page))] = page;
    for (int round = 0; round < 3; round++)
      for (int page = WALK_DEPTH - 1; page >= WALK_DEPTH - 8; page--)
        balance_group[send_to(9, va_of(50, 1, 2, page))] = page;
    wait_idle(5000, "joins to a full table");
    for (int page = 0; page < WALK_DEPTH - 8; page++)
      balance_count.delete(page);
    expect_balanced("joins to a full table");

    // one join to the walk in every entry, in two rounds of an even number of walks, so that each entry is
    // allocated on the same bank both times and its first join must take the other bank
    for (int round = 0; round < rounds; round++) begin
      for (int page = 0; page < walk_entries / 2; page++)
        balance_group[send_to(9, va_of(50, 1, 2, page))] = page;
      for (int page = 0; page < walk_entries / 2; page++)
        balance_group[send_to(9, va_of(50, 1, 2, page))] = page;
      for (int page = walk_entries / 2; page < walk_entries; page++)
        balance_group[send_to(9, va_of(50, 1, 2, page))] = page;
      for (int page = walk_entries - 1; page >= walk_entries / 2; page--)
        balance_group[send_to(9, va_of(50, 1, 2, page))] = page;
      wait_idle(5000, "one join to the walk in every entry");
      expect_balanced("one join to the walk in every entry");
    end
  endtask

  // a level-0 walk in each entry, joined at each depth while it reads level 0. One-read walks that end
  // first hold the entries below it, and each joiner below the page depth starts a walk of its own when
  // it is released. The level-0 walks use other level-2 sets than the one-read walks.
  task automatic joins_in_every_entry();
    int slot;
    int index0;
    int depth;
    int walks;
    int reads;
    int last;
    bit [35:0] second;
    slot = 12;
    for (int page = 0; page < walk_entries; page++)
      map(slot, va_of(1, 1, 1, page));
    latency_min = 30;
    latency_max = 30;
    cache_probe(slot, va_of(1, 1, 1, walk_entries), 4, "cold walk");
    for (int turn = 0; turn < turns; turn++)
      for (int low = 0; low < walk_entries; low += pairs_per_turn) begin
        last = low + pairs_per_turn - 1;
        mark_counters();
        count_reads_start();
        latency_min = 100;
        latency_max = 100;
        for (int page = 0; page < low; page++)
          void'(send_to(slot, va_of(1, 1, 1, page)));
        while (ar_log.size() < low)
          @(posedge core_clk);
        latency_min = 400;
        latency_max = 400;
        walks = low;
        reads = low;
        for (int entry = low; entry <= last; entry++) begin
          index0 = 100 + 64 * turn + entry;
          map(slot, va_of(index0, 1, 5, 1));
          void'(send_to(slot, va_of(index0, 1, 5, 1)));
          walks++;
          reads += 4;
        end
        while (ar_log.size() <= last)
          @(posedge core_clk);
        latency_min = 30;
        latency_max = 30;
        for (int entry = low; entry <= last; entry++) begin
          index0 = 100 + 64 * turn + entry;
          depth = (entry + turn) % 4;
          case (depth)
            0: second = va_of(index0, 2, 5, 1);
            1: second = va_of(index0, 1, 6, 1);
            2: second = va_of(index0, 1, 5, 2);
            default: second = va_of(index0, 1, 5, 1);
          endcase
          map(slot, second);
          void'(send_to(slot, second));
          if (depth < 3) begin
            walks++;
            reads += 3 - depth;
          end
        end
        wait_idle(5000, "joins at every depth in every entry");
        expect_reads(reads, "joins at every depth in every entry");
        expect_counters(walks, pairs_per_turn, reads, $sformatf("joins at every depth to entries %0d to %0d", low,
                                                                last));
      end
  endtask

  // four tags in one set of each pointer cache, filled one after another, then each used
  task automatic cache_ways();
    latency_min = 20;
    latency_max = 20;
    for (int way = 0; way < 4; way++)
      cache_probe(10, va_of(60 + way, 9'h03B, 9'h0F7, 1), 4, "cold walk");
    for (int way = 0; way < 4; way++)
      cache_probe(10, va_of(60 + way, 9'h03B, 9'h0F7, 2), 1, "walk from one of four level-2 ways");
    for (int way = 0; way < 4; way++)
      cache_probe(10, va_of(60 + way, 9'h03B, 9'h0F6, 1), 2, "walk from one of four level-1 ways");
  endtask

  // a walk launched at a core_clk edge of the given parity, which fixes the parity of the edges of its fills
  task automatic cache_probe_on(int parity, int slot, bit [35:0] va_page, int expected_reads, string what);
    map(slot, va_page);
    mark_counters();
    count_reads_start();
    do
      @(negedge core_clk);
    while (cycle % 2 != parity);
    void'(send_to(slot, va_page));
    wait_idle(2000, what);
    expect_reads(expected_reads, what);
    expect_counters(1, 0, expected_reads, what);
  endtask

  // six level-2 tags in one set right after the core reset. The first four take the invalid ways in order, and
  // the fifth and sixth replace ways 0 and 1 as the victim counter advances from its reset value. They are
  // filled on edges of opposite parity, so that a counter bit that flips at every edge replaces another way.
  task automatic level2_replacement();
    bit [35:0] region[6];
    latency_min = 20;
    latency_max = 20;
    foreach (region[index])
      region[index] = va_of(9'h1E0, 9'h0C0 + 9'(index), 9'h0E5, 0);
    for (int index = 0; index < 4; index++)
      cache_probe(11, region[index] | 36'd1, index == 0 ? 4 : 3, "walk filling one level-2 set");
    cache_probe_on(0, 11, region[4] | 36'd1, 3, "walk replacing a level-2 way");
    cache_probe_on(1, 11, region[5] | 36'd1, 3, "walk replacing a level-2 way");
    for (int index = 2; index < 6; index++)
      cache_probe(11, region[index] | 36'd2, 1, "walk under a level-2 tag kept over two replacements");
    cache_probe(11, region[0] | 36'd2, 2, "walk under the level-2 tag that the victim counter replaced");
    expect_read_at(0, address_for(base_for(11), region[0], 2), "walk under the replaced level-2 tag");
  endtask

  // A walk of own-page waiters only in every entry at once, each reading levels 1 to 3. The walks start about
  // 20 cycles apart and memory answers after 1,500, so the table fills before the first descriptor returns and
  // each table descriptor meets no other drain, read or miss.
  task automatic kept_lists_every_entry();
    string what;
    int slot;
    int joins;
    int entry;
    bit [27:0] base;
    bit [35:0] va_page;
    bit [WALK_DEPTH-1:0] entries_seen[3];
    what = "own-page waiters in every entry";
    slot = 14;
    base = base_for(slot);
    latency_min = 20;
    latency_max = 20;
    arready_percent = 100;
    cache_probe(slot, va_of(80, 500, 1, 1), 4, "cold walk");
    for (int walk = 0; walk < walk_entries; walk++)
      map(slot, va_of(80, 10 + walk, 3, 1));
    latency_min = 1500;
    latency_max = 1500;
    exact_latency = 1'b1;
    mark_counters();
    count_reads_start();
    joins = 0;
    for (int walk = 0; walk < walk_entries; walk++) begin
      for (int waiter = 0; waiter < 4 + walk % 2; waiter++)
        void'(send_to(slot, va_of(80, 10 + walk, 3, 1)));
      joins += 3 + walk % 2;
      wait_sent();
      core_cycles(16);
    end
    wait_idle(10000, what);
    exact_latency = 1'b0;
    expect_reads(3 * walk_entries, what);
    expect_counters(walk_entries, joins, 3 * walk_entries, what);

    // both table descriptors of every walk, on every entry
    entries_seen = '{default: '0};
    for (int walk = 0; walk < walk_entries; walk++)
      for (int level = 1; level < 3; level++) begin
        va_page = va_of(80, 10 + walk, 3, 1);
        expect_kept_lists(address_for(base, va_page, level), address_for(base, va_page, level + 1), level, what,
                          entry);
        if (entry >= 0)
          entries_seen[level][entry] = 1'b1;
      end
    for (int level = 1; level < 3; level++)
      for (int index = 0; index < walk_entries; index++)
        if (!entries_seen[level][index])
          fail($sformatf("%s: no walk read its level-%0d table descriptor on entry %0d", what, level, index));
  endtask

  // The last entry can take joins before its first table descriptor only once another entry has freed, because
  // admission holds an entry for every miss. Walks that read slowly hold entries 0 to 48, the walk of the last
  // entry follows, and the first of them is then let go, so that own-page waiters join the last walk while it
  // reads level 1. Its table descriptors must keep the lists.
  task automatic kept_lists_last_entry();
    string what;
    int slot;
    int entry;
    bit [27:0] base;
    bit [35:0] last;
    bit [39:0] first_held;
    what = "own-page waiters in the last entry";
    slot = 14;
    base = base_for(slot);
    last = va_of(81, 200, 3, 1);
    latency_min = 20;
    latency_max = 20;
    arready_percent = 100;
    cache_probe(slot, va_of(81, 500, 1, 1), 4, "cold walk");
    for (int walk = 0; walk < walk_entries - 1; walk++)
      map(slot, va_of(81, 10 + walk, 3, 1));
    map(slot, last);
    first_held = address_for(base, va_of(81, 10, 3, 1), 1);
    latency_at[first_held] = WATCHDOG_CYCLES;
    latency_at[address_for(base, va_of(81, 10, 3, 1), 2)] = 20;
    latency_at[address_for(base, va_of(81, 10, 3, 1), 3)] = 20;
    latency_min = 1500;
    latency_max = 1500;
    mark_counters();
    count_reads_start();
    for (int walk = 0; walk < walk_entries - 1; walk++) begin
      void'(send_to(slot, va_of(81, 10 + walk, 3, 1)));
      wait_sent();
      core_cycles(20);
    end
    void'(send_to(slot, last));
    while (ar_log.size() < walk_entries)
      @(posedge core_clk);
    latency_at.delete(first_held);
    foreach (reads[index])
      if (reads[index].address == first_held)
        reads[index].due = cycle + 1;
    while (r_log.size() < 3)
      @(posedge core_clk);
    for (int waiter = 0; waiter < 3; waiter++)
      void'(send_to(slot, last));
    wait_idle(10000, what);
    latency_at.delete();
    expect_reads(3 * walk_entries, what);
    expect_counters(walk_entries, 3, 3 * walk_entries, what);
    for (int level = 1; level < 3; level++) begin
      expect_kept_lists(address_for(base, last, level), address_for(base, last, level + 1), level, what, entry);
      if (entry >= 0 && entry != walk_entries - 1)
        fail($sformatf("%s: the last walk read on entry %0d, not %0d", what, entry, walk_entries - 1));
    end
  endtask

  // A walk with a waiter at depth k, released as a continuation by its level-k table descriptor, and 49
  // waiters of its own page, 8 of them joined after that descriptor. Its later table descriptors must keep
  // the lists, where a drain of the 49 would hold its next read some 25 cycles longer. The continuation's walk
  // reads its first descriptor only after all of them.
  task automatic kept_lists_after_continuation(int depth);
    string what;
    int slot;
    int index0;
    int entry;
    int reads;
    bit [27:0] base;
    bit [35:0] own;
    bit [35:0] other;
    what = $sformatf("own-page waiters after a continuation from level %0d", depth);
    slot = 14;
    base = base_for(slot);
    index0 = 90 + depth;
    own = va_of(index0, 1, 1, 1);
    other = (depth == 0) ? va_of(index0, 2, 1, 1) : va_of(index0, 1, 2, 1);
    latency_min = 20;
    latency_max = 20;
    arready_percent = 100;
    if (depth == 1)
      cache_probe(slot, va_of(index0, 9, 9, 9), 4, "cold walk");
    map(slot, own);
    map(slot, other);
    latency_min = 150;
    latency_max = 150;
    latency_at[address_for(base, other, depth + 1)] = 1500;
    exact_latency = 1'b1;
    mark_counters();
    count_reads_start();
    for (int index = 0; index < 21; index++)
      void'(send_to(slot, own));
    void'(send_to(slot, other));
    for (int index = 0; index < 20; index++)
      void'(send_to(slot, own));
    while (r_log.size() == 0)
      @(posedge core_clk);
    core_cycles(60);
    for (int index = 0; index < 8; index++)
      void'(send_to(slot, own));
    wait_idle(5000, what);
    exact_latency = 1'b0;
    latency_at.delete();
    reads = (4 - depth) + (3 - depth);
    expect_reads(reads, what);
    expect_counters(2, 49, reads, what);
    for (int level = depth + 1; level < 3; level++) begin
      expect_kept_lists(address_for(base, own, level), address_for(base, own, level + 1), level, what, entry);
      expect_kept_lists(address_for(base, other, level), address_for(base, other, level + 1), level,
                        {what, ", the continuation's walk"}, entry);
    end
  endtask

  // Walks whose flag was set by a waiter short of their page, on every entry, must keep their lists at each
  // table descriptor after the one that detached them. Each pair's walk W starts at level 0 with a waiter at
  // depth 0, whose continuation starts walk V at level 1 while every W still reads, so the pairs hold every
  // entry. V's level-1 read is held until every W has ended, and V then takes a waiter at depth 1, whose own
  // walk reads late.
  task automatic kept_lists_after_detach_every_entry();
    string what;
    int slot;
    int pairs;
    int entry;
    bit [27:0] base;
    bit [35:0] own[$];
    bit [35:0] continued[$];
    bit [35:0] branch[$];
    bit [WALK_DEPTH-1:0] entries_seen;
    what = "own-page waiters after a detach in every entry";
    slot = 15;
    base = base_for(slot);
    pairs = walk_entries / 2;
    for (int pair = 0; pair < pairs; pair++) begin
      own.push_back(va_of(10 + pair, 1, 1, 1));
      continued.push_back(va_of(10 + pair, 2, 1, 1));
      branch.push_back(va_of(10 + pair, 2, 5, 1));
      map(slot, own[pair]);
      map(slot, continued[pair]);
      map(slot, branch[pair]);
      latency_at[address_for(base, continued[pair], 1)] = 6000;
      latency_at[address_for(base, branch[pair], 2)] = 4500;
    end
    latency_min = 1500;
    latency_max = 1500;
    arready_percent = 100;
    exact_latency = 1'b1;
    mark_counters();
    count_reads_start();

    // walks W, the waiter at depth 0 last so that the last pair still finds an entry for its joins
    for (int pair = 0; pair < pairs; pair++) begin
      for (int waiter = 0; waiter < 4; waiter++)
        void'(send_to(slot, own[pair]));
      void'(send_to(slot, continued[pair]));
      wait_sent();
      core_cycles(25);
    end

    // waiters of walks V once every W has ended, the ones at depth 1 last
    while (r_log.size() < 4 * pairs)
      @(posedge core_clk);
    core_cycles(20);
    for (int pair = 0; pair < pairs; pair++)
      for (int waiter = 0; waiter < 3; waiter++)
        void'(send_to(slot, continued[pair]));
    for (int pair = 0; pair < pairs; pair++)
      void'(send_to(slot, branch[pair]));
    wait_idle(20000, what);
    exact_latency = 1'b0;
    latency_at.delete();
    expect_reads(9 * pairs, what);
    expect_counters(3 * pairs, 8 * pairs, 9 * pairs, what);

    entries_seen = '0;
    for (int pair = 0; pair < pairs; pair++) begin
      for (int level = 1; level < 3; level++) begin
        expect_kept_lists(address_for(base, own[pair], level), address_for(base, own[pair], level + 1), level, what,
                          entry);
        if (entry >= 0)
          entries_seen[entry] = 1'b1;
      end
      expect_kept_lists(address_for(base, continued[pair], 2), address_for(base, continued[pair], 3), 2,
                        {what, ", the continuation's walk"}, entry);
      if (entry >= 0)
        entries_seen[entry] = 1'b1;
    end
    for (int index = 0; index < walk_entries; index++)
      if (!entries_seen[index])
        fail($sformatf("%s: no walk kept its lists after a detach on entry %0d", what, index));
  endtask

  // Four walks under cached level-1 pointers, with their level-2 tags in one set, whose table descriptors
  // return on consecutive cycles. Each fill must see the way that the fill before it wrote.
  task automatic fills_back_to_back();
    string what;
    int slot;
    bit [27:0] base;
    bit [35:0] va_page;
    bit [39:0] held[4];
    what = "level-2 fills of one set from consecutive descriptors";
    slot = 17;
    base = base_for(slot);
    latency_min = 20;
    latency_max = 20;
    for (int way = 0; way < 4; way++)
      cache_probe(slot, va_of(130, 1 + way, 9'h0D4, 1), (way == 0) ? 4 : 3, "cold walk");
    for (int way = 0; way < 4; way++) begin
      va_page = va_of(130, 1 + way, 9'h0D3, 1);
      map(slot, va_page);
      held[way] = address_for(base, va_page, 2);
      latency_at[held[way]] = WATCHDOG_CYCLES;
      void'(send_to(slot, va_page));
    end
    foreach (held[way])
      while (!read_waiting(held[way]))
        @(posedge core_clk);
    foreach (held[way]) begin
      latency_at.delete(held[way]);
      foreach (reads[index])
        if (reads[index].address == held[way])
          reads[index].due = cycle + 4;
    end
    wait_idle(2000, what);
    for (int way = 0; way < 4; way++)
      cache_probe(slot, va_of(130, 1 + way, 9'h0D3, 2), 1, "walk under a level-2 tag filled beside three others");
  endtask

  // Walks on every entry, each joined by its own page in every cycle around the return of its level-2 table
  // descriptor, so that one join reaches MRG at the edge that takes the descriptor. All 50 walks are
  // allocated with that read held, and the first four are let go at once, because admission needs a free
  // entry for every miss and would pass joins only one at a time with the table full. Four more walks then
  // take entries 0 to 3 again.
  function automatic bit [35:0] edge_page(int walk);
    return va_of(120, 1, 10 + walk, 1);
  endfunction

  task automatic hold_walks(int slot, int first, int last);
    bit [39:0] held;
    for (int walk = first; walk <= last; walk++) begin
      map(slot, edge_page(walk));
      latency_at[address_for(base_for(slot), edge_page(walk), 2)] = WATCHDOG_CYCLES;
      void'(send_to(slot, edge_page(walk)));
    end
    for (int walk = first; walk <= last; walk++) begin
      held = address_for(base_for(slot), edge_page(walk), 2);
      while (!read_waiting(held))
        @(posedge core_clk);
    end
  endtask

  task automatic release_walk(int slot, int walk, int delay);
    bit [39:0] held;
    held = address_for(base_for(slot), edge_page(walk), 2);
    latency_at.delete(held);
    foreach (reads[index])
      if (reads[index].address == held)
        reads[index].due = cycle + delay;
  endtask

  task automatic joins_at_table_descriptors();
    string what;
    int slot;
    int joins;
    what = "joins at the edge of each walk's table descriptor";
    slot = 16;
    latency_min = 20;
    latency_max = 20;
    out_of_order = 1'b0;
    cache_probe(slot, va_of(120, 1, 400, 1), 4, "cold walk");
    mark_counters();
    joins = 0;
    latency_min = 60;
    latency_max = 60;
    hold_walks(slot, 0, WALK_DEPTH - 1);
    for (int walk = 0; walk < 4; walk++)
      release_walk(slot, walk, 1);
    core_cycles(100);
    for (int walk = 4; walk < WALK_DEPTH + 4; walk++) begin
      if (walk == WALK_DEPTH)
        hold_walks(slot, WALK_DEPTH, WALK_DEPTH + 3);
      release_walk(slot, walk, 9);
      for (int index = 0; index < 12; index++)
        void'(send_to(slot, edge_page(walk)));
      joins += 12;
      wait_sent();
    end
    wait_idle(5000, what);
    expect_counters(WALK_DEPTH + 4, joins, 2 * (WALK_DEPTH + 4), what);
  endtask

  task automatic test_merge();
    level2_replacement();
    level0_entries();
    cache_ways();
    fills_back_to_back();
    joins_at_table_descriptors();
    full_table_of_joins();
    joins_in_every_entry();
    latency_min = 60;
    latency_max = 60;
    for (int depth = 0; depth < 4; depth++)
      merge_pair(depth, 1'b0, 4 + 3 - depth, depth == 3 ? 1 : 2, 1);
    merge_pair(3, 1'b1, 4, 1, 1);
    merge_pair(2, 1'b1, 5, 2, 1);
    merge_pair(1, 1'b1, 6, 2, 0);
    merge_pair(0, 1'b1, 7, 2, 0);

    // joins to one walk in every cycle around each of its descriptor returns
    latency_min = 30;
    latency_max = 30;
    joins_around_returns(3, 20, 230);
    wait_idle(10000, "joins around descriptor returns");
    latency_min = 30;
    latency_max = 50;
    out_of_order = 1'b1;
    joins_around_returns(3, 21, 120);
    joins_around_returns(3, 22, 120);
    wait_idle(10000, "joins around descriptor returns of two walks");
    out_of_order = 1'b0;

    // a full table of level-0 and level-2 joins, then one more miss
    full_table_then_one_more();

    // more waiters than the banks hold, all on one page
    latency_min = 300;
    latency_max = 300;
    map(4, va_of(33, 0, 0, 0));
    for (int index = 0; index < 300; index++)
      void'(send_to(4, va_of(33, 0, 0, 0)));
    wait_idle(10000, "more waiters than bank places");

    // lookups miss and nothing is filled while the caches are disabled, and entries are kept
    latency_min = 30;
    latency_max = 30;
    cache_enable_case(va_of(1, 1, 1, 1), 4, "cold walk");
    cache_enable_case(va_of(1, 1, 1, 2), 1, "walk under a cached level-2 pointer");
    enable(1'b0);
    expect_register(CTRL, 32'h3, 32'h1, "CTRL with the caches disabled");
    cache_enable_case(va_of(1, 1, 1, 3), 4, "walk with the caches disabled");
    cache_enable_case(va_of(2, 1, 1, 1), 4, "walk with the caches disabled, new region");
    cache_enable_case(va_of(2, 1, 1, 2), 4, "walk with the caches disabled, region walked before");
    enable(1'b1);
    cache_enable_case(va_of(1, 1, 1, 4), 1, "cached entry kept while disabled");
    cache_enable_case(va_of(2, 1, 1, 3), 4, "no fill while disabled");

    // level-0 waiters released while a scrub holds every lookup, so that the walk's next read waits for the drain
    latency_min = 250;
    latency_max = 250;
    map(6, va_of(40, 0, 0, 0));
    for (int index = 1; index <= 30; index++)
      map(6, va_of(40, index, 0, 0));
    void'(send_to(6, va_of(40, 0, 0, 0)));
    for (int index = 1; index <= 30; index++) begin
      void'(send_to(6, va_of(40, index, 0, 0)));
      void'(send_to(6, va_of(40, 0, 0, 0)));
    end
    core_cycles(60);
    invalidate(1, 99, '0);
    wait_idle(10000, "level-0 release during a scrub");
    wait_invalidation_done(5000, "scrub of an unused context");

    // table descriptors that keep the lists of own-page waiters
    kept_lists_every_entry();
    kept_lists_last_entry();
    kept_lists_after_continuation(0);
    kept_lists_after_continuation(1);
    kept_lists_after_detach_every_entry();
  endtask

  // faults, blocks and external aborts
  task automatic fault_case(bit [35:0] va_page, string what);
    void'(send_to(8, va_page));
    wait_idle(2000, what);
  endtask

  task automatic test_faults();
    bit [27:0] base;
    base = base_for(8);
    latency_min = 30;
    latency_max = 30;
    map(8, va_of(1, 1, 1, 1));
    fault_case(va_of(1, 1, 1, 1), "page");
    fault_case(va_of(5, 0, 0, 0), "translation fault at level 0");
    set_descriptor(base, va_of(6, 0, 0, 0), 0, leaf_descriptor(1, 28'h0100000, 1'b1));
    fault_case(va_of(6, 0, 0, 0), "block type at level 0");
    fault_case(va_of(1, 7, 0, 0), "translation fault at level 1");
    set_descriptor(base, va_of(1, 8, 0, 0), 1, 64'h0000_0000_0050_0002);
    fault_case(va_of(1, 8, 0, 0), "invalid type at level 1");
    fault_case(va_of(1, 1, 5, 0), "translation fault at level 2");
    fault_case(va_of(1, 1, 1, 9), "translation fault at level 3");
    set_descriptor(base, va_of(1, 1, 1, 10), 3, leaf_descriptor(2, 28'h0200000, 1'b1));
    fault_case(va_of(1, 1, 1, 10), "block type at level 3");
    set_descriptor(base, va_of(1, 9, 0, 0), 1, leaf_descriptor(1, 28'h0300000, 1'b0));
    fault_case(va_of(1, 9, 0, 0), "access flag at level 1");
    set_descriptor(base, va_of(1, 1, 6, 0), 2, leaf_descriptor(2, 28'h0400000, 1'b0));
    fault_case(va_of(1, 1, 6, 0), "access flag at level 2");
    set_descriptor(base, va_of(1, 1, 1, 11), 3, leaf_descriptor(3, 28'h0500000, 1'b0));
    fault_case(va_of(1, 1, 1, 11), "access flag at level 3");
    abort_at(base, va_of(7, 0, 0, 0), 0);
    fault_case(va_of(7, 0, 0, 0), "external abort at level 0");
    abort_at(base, va_of(1, 10, 0, 0), 1);
    fault_case(va_of(1, 10, 0, 0), "external abort at level 1");
    abort_at(base, va_of(1, 1, 7, 0), 2);
    fault_case(va_of(1, 1, 7, 0), "external abort at level 2");
    abort_at(base, va_of(1, 1, 1, 12), 3);
    fault_case(va_of(1, 1, 1, 12), "external abort at level 3");

    // blocks, with their offsets, and not cached
    map_block(base, va_of(2, 0, 0, 0), 1, 28'h0AC0000);
    fault_case(va_of(2, 0, 0, 0), "1 GB block, first page");
    fault_case(va_of(2, 0, 511, 511), "1 GB block, last page");
    count_reads_start();
    fault_case(va_of(2, 0, 100, 37), "1 GB block, again");
    expect_reads(1, "1 GB block under a cached level-0 entry");
    map_block(base, va_of(1, 1, 8, 0), 2, 28'h0ABCE00);
    fault_case(va_of(1, 1, 8, 0), "2 MB block, first page");
    fault_case(va_of(1, 1, 8, 511), "2 MB block, last page");
    count_reads_start();
    fault_case(va_of(1, 1, 8, 123), "2 MB block, again");
    expect_reads(1, "2 MB block under a cached level-1 entry");

    // faults and blocks ending walks that hold waiters at every depth
    latency_min = 80;
    latency_max = 80;
    set_descriptor(base, va_of(3, 1, 0, 0), 1, 64'h0);
    map_block(base, va_of(3, 2, 0, 0), 1, 28'h0F40000);
    map(8, va_of(3, 3, 0, 0));
    map_block(base, va_of(3, 4, 2, 0), 2, 28'h0123400);
    map(8, va_of(3, 4, 3, 0));
    abort_at(base, va_of(3, 5, 0, 7), 3);
    set_descriptor(base, va_of(3, 6, 0, 1), 3, leaf_descriptor(3, 28'h0600000, 1'b0));
    abort_at(base, va_of(4, 0, 0, 0), 0);
    void'(send_to(8, va_of(3, 2, 1, 1)));
    void'(send_to(8, va_of(3, 2, 1, 2)));
    void'(send_to(8, va_of(3, 2, 5, 5)));
    void'(send_to(8, va_of(3, 2, 1, 1)));
    void'(send_to(8, va_of(3, 3, 0, 0)));
    void'(send_to(8, va_of(3, 1, 0, 0)));
    void'(send_to(8, va_of(3, 1, 4, 4)));
    void'(send_to(8, va_of(3, 4, 2, 1)));
    void'(send_to(8, va_of(3, 4, 2, 9)));
    void'(send_to(8, va_of(3, 4, 3, 0)));
    void'(send_to(8, va_of(3, 4, 2, 1)));
    for (int index = 0; index < 3; index++) begin
      void'(send_to(8, va_of(3, 5, 0, 7)));
      void'(send_to(8, va_of(3, 6, 0, 1)));
    end
    void'(send_to(8, va_of(4, 0, 0, 0)));
    void'(send_to(8, va_of(4, 1, 1, 1)));
    void'(send_to(8, va_of(4, 2, 2, 2)));
    void'(send_to(8, va_of(4, 0, 0, 0)));
    wait_idle(3000, "faults and blocks with waiters");

    // mixed traffic with faults, out of order
    build_worlds(3);
    latency_min = 5;
    latency_max = 120;
    out_of_order = 1'b1;
    random_traffic(1500, 3, 32);
  endtask

  // invalidation in mid-traffic
  task automatic stream(int slot, bit [35:0] region, int count, int depth_range);
    bit [35:0] va_page;
    for (int index = 0; index < count; index++) begin
      va_page = region;
      va_page[8:0] = 9'($urandom_range(63));
      if (depth_range > 0 && $urandom_range(3) == 0)
        va_page[17:9] = 9'($urandom_range(depth_range));
      void'(send_to(slot, va_page));
    end
  endtask

  task automatic expect_busy_while_withheld(string what);
    bit [31:0] value;
    for (int index = 0; index < 4; index++) begin
      reg_read_word(STATUS, value);
      if (!value[INV_BUSY])
        fail($sformatf("%s: INV_BUSY is 0 while marked translations are held by withheld credit", what));
    end
  endtask

  task automatic expect_not_busy(string what);
    bit [31:0] value;
    for (int index = 0; index < 2; index++) begin
      reg_read_word(STATUS, value);
      if (value[INV_BUSY])
        fail($sformatf("%s: INV_BUSY is 1 with no invalidation written", what));
    end
  endtask

  // The walk's level-k table descriptor is held and returned a chosen number of core cycles after the request
  // of an invalidation of the walk's context, one cycle later at each point of a sweep, so that the fill that
  // it pushes reaches SEL at the command edge at one point. After each command the table under the descriptor
  // is replaced, and a miss to the same page must walk from level 0 to the new frame.
  localparam int SWEEP_POINTS = 64;

  // Level-2 pages sit in set 0, so that a scrub that starts there has read the set before a fill taken at
  // its command edge is written. They alternate between the two tags that share one level-1 entry.
  function automatic bit [35:0] sweep_page(int level, int point);
    int indices[4] = '{20, 21, 22, 23};
    indices[level] = (level == 2) ? 256 * ((point + 2) % 2) : 100 + point;
    return va_of(indices[0], indices[1], indices[2], indices[3]);
  endfunction

  function automatic bit read_waiting(bit [39:0] address);
    foreach (reads[index])
      if (reads[index].address == address)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic write_sweep_page(bit [35:0] va_page, inout bit [3:0] va_high);
    reg_write_word(INV_VA_LOW, va_page[31:0]);
    if (va_page[35:32] != va_high)
      reg_write_word(INV_VA_HIGH, {28'd0, va_page[35:32]});
    va_high = va_page[35:32];
  endtask

  // an invalidation by address takes the VA registers as written at the point before
  task automatic fill_at_command(int level, int command, int slot, int point, string what, inout bit [3:0] va_high,
                                 output longint beat_after_request, output longint ack_after_request);
    bit [27:0] base;
    bit [35:0] va_page;
    bit [39:0] held;
    longint start;
    longint command_request;
    base = base_for(slot);
    va_page = sweep_page(level, point);
    map(slot, va_page);
    held = address_for(base, va_page, level);
    beat_after_request = -1;
    ack_after_request = -1;

    // first miss, held at its level-k read
    latency_at[held] = WATCHDOG_CYCLES;
    count_reads_start();
    void'(send_to(slot, va_page));
    start = cycle;
    while (!read_waiting(held) && cycle - start < 100)
      @(posedge core_clk);
    latency_at.delete(held);
    if (!read_waiting(held)) begin
      fail($sformatf("%s: the walk made no read of its level-%0d table descriptor", what, level));
      wait_idle(2000, what);
      return;
    end

    // command, with the beat released from its request
    request_phase_held = 1'b1;
    fork
      reg_write_word(INV_COMMAND, 32'(command));
      begin
        @(request_raised);
        command_request = request_cycle;
        foreach (reads[index])
          if (reads[index].address == held)
            reads[index].due = command_request + point + 1;
      end
    join
    request_phase_held = 1'b0;
    ack_after_request = ack_cycle - command_request;
    wait_invalidation_done(2000, what);

    // new tables, then a miss to the same page
    remap(base, va_page, level, 28'h0400000);
    old_image.delete();
    void'(send_to(slot, va_page));
    fork
      wait_idle(2000, what);
      if (command == 2)
        write_sweep_page(sweep_page(level, point + 1), va_high);
    join
    expect_reads(8 - level, what);
    expect_read_at(0, held, what);
    expect_read_at(4 - level, address_for(base, va_page, 0), {what, ", the miss after the command"});
    foreach (r_log[index])
      if (beat_after_request < 0 && r_log[index] == held)
        beat_after_request = r_cycle_log[index] - command_request;
  endtask

  // Sixteen cold walks of other level-0 indices after a core reset, each then used by a walk of three reads,
  // leave all 16 level-0 entries valid and the victim counter at 0 before the sweep. Each point's miss after the
  // command fills its entry again, so the fill at the command edge replaces a valid victim at every period.
  task automatic fill_level0_entries(int slot, string what);
    core_reset_when_idle({what, ", core reset before the sweep"});
    for (int index = 0; index < 16; index++)
      cache_probe(slot, va_of(200 + index, 1, 1, 1), 4, {what, ", cold walk before the sweep"});
    for (int index = 0; index < 16; index++)
      cache_probe(slot, va_of(200 + index, 2, 1, 1), 3, {what, ", walk from one of 16 level-0 entries"});
  endtask

  // Walks of their own context, each ending at a level-1 fault, fill one level-0 entry each in place of the
  // victim. They are sent four cycles apart so that no fill is dropped.
  localparam int VICTIM_SLOT = 30;
  localparam int VICTIM_ENTRY = 7;
  int victim_walks = 0;

  task automatic move_level0_victim(int count, string what);
    bit [35:0] va_page;
    count_reads_start();
    for (int step = 0; step < count; step++) begin
      va_page = va_of(victim_walks % 512, 1, 1, 1);
      victim_walks++;
      void'(table_for(base_for(VICTIM_SLOT), va_page, 1));
      void'(send_to(VICTIM_SLOT, va_page));
      core_cycles(4);
    end
    wait_idle(2000, what);
    expect_reads(2 * count, what);
  endtask

  // The block samples the request at the next cfg_clk edge at the earliest, and the command crosses on through
  // a synchronizer, so a fill that follows the first beat within a few cycles is taken before the command edge.
  // The core's acknowledgement crosses back through a two-flop synchronizer on cfg_clk to the reg_ack register,
  // so the command edge comes more than three cfg_clk periods before the edge that sees reg_ack high, and the
  // sweep ends once a beat falls after that.
  task automatic sweep_fill_at_command(int level, int command, int slot);
    string name;
    string what;
    real cfg_cycles;
    bit [3:0] va_high;
    longint beat;
    longint ack;
    longint first_ack;
    longint first_beat;
    longint last_beat;
    int points;
    int victim;
    name = $sformatf("level-%0d fill at an invalidation by %s", level, (command == 1) ? "context" : "address");
    latency_min = 4;
    latency_max = 4;
    out_of_order = 1'b0;
    reg_write_word(INV_CONTEXT, 32'(slot));
    if (command == 2) begin
      va_high = 4'(sweep_page(level, 0) >> 32);
      reg_write_word(INV_VA_HIGH, {28'd0, va_high});
      write_sweep_page(sweep_page(level, 0), va_high);
    end
    if (level == 0)
      fill_level0_entries(slot, name);
    if (level > 0) begin
      map(slot, sweep_page(level, -1));
      void'(send_to(slot, sweep_page(level, -1)));
      wait_idle(2000, {name, ", warm-up"});
    end
    cfg_cycles = CFG_PERIOD_NS / core_period_seen;
    request_counts_set = 1'b0;
    first_ack = 0;
    first_beat = 0;
    last_beat = 0;
    points = 0;
    victim = 0;
    while (points < SWEEP_POINTS) begin
      what = $sformatf("%s, R beat %0d cycles after the request", name, points + 1);

      // the victim counter back at entry 7, since a fill that lands before the command edge moves it by one
      if (level == 0) begin
        move_level0_victim((VICTIM_ENTRY - victim + 16) % 16, {what, ", walks that move the level-0 victim"});
        victim = VICTIM_ENTRY + 1;
      end

      fill_at_command(level, command, slot, points, what, va_high, beat, ack);
      if (beat != points + 1)
        fail($sformatf("%s: the R beat came %0d cycles after the request", what, beat));
      if (points == 0) begin
        first_ack = ack;
        first_beat = beat;
      end else if (ack != first_ack)
        fail($sformatf("%s: acknowledged %0d cycles after the request, %0d at the first point, so the %s", what,
                       ack, first_ack, "command edge moved"));
      last_beat = beat - ack;
      points++;
      if (real'(last_beat) >= -3.0 * cfg_cycles)
        break;
    end
    if (real'(first_beat) >= cfg_cycles)
      fail($sformatf("%s: the first R beat came %0d cycles after the request, not before the next cfg_clk edge", name,
                     first_beat));
    if (real'(last_beat) < -3.0 * cfg_cycles)
      fail($sformatf("%s: the sweep ended with the R beat %0d cycles before the acknowledgement", name, -last_beat));
    $display("%s: %0d points, R beats %0d to %0d cycles after the request and %0d to %0d before the acknowledgement",
             name, points, first_beat, last_beat + first_ack, first_ack - first_beat, -last_beat);
  endtask

  task automatic read_probe(int slot, bit [35:0] va_page, int expected_reads, string what);
    map(slot, va_page);
    count_reads_start();
    void'(send_to(slot, va_page));
    wait_idle(2000, what);
    expect_reads(expected_reads, what);
  endtask

  // The level-0 indices of the two passes have opposite bits, as have the two contexts.
  function automatic bit [8:0] level0_index(int pass, int entry);
    return (pass == 0) ? (9'h150 | 9'(entry)) : (9'h0A0 | 9'(15 - entry));
  endfunction

  // Right after the core reset, 16 cold walks of one context fill the level-0 entries in order, and each entry is
  // then cleared alone by an invalidation by address, which the next walk of its index must see. The second
  // context's walks replace the first's entries in victim order, and the same is done for them.
  task automatic level0_clears_by_address();
    int slots[2] = '{8'h55, 8'hAA};
    bit [8:0] index0;
    latency_min = 4;
    latency_max = 4;
    out_of_order = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int entry = 0; entry < 16; entry++)
        read_probe(slots[pass], va_of(level0_index(pass, entry), 1, 1, 1), 4, "cold walk filling a level-0 entry");
      for (int entry = 0; entry < 16; entry++) begin
        index0 = level0_index(pass, entry);
        invalidate(2, slots[pass], va_of(index0, 1, 1, 1));
        wait_invalidation_done(2000, "level-0 entry cleared by address");
        read_probe(slots[pass], va_of(index0, 2, 1, 1), 4,
                   $sformatf("walk after level-0 entry %0d was cleared by address", entry));
      end
      for (int entry = 0; entry < 16; entry++)
        read_probe(slots[pass], va_of(level0_index(pass, entry), 3, 1, 1), 3,
                   $sformatf("walk under level-0 entry %0d, kept by the clears of the others", entry));
    end
  endtask

  // STATUS read by driving the port directly, so that reads follow each other at a fixed number of cfg_clk
  // edges
  task automatic poll_busy(output bit busy);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= STATUS;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b1);
    busy = reg_rdata[INV_BUSY];
    reg_req <= 1'b0;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b0);
  endtask

  // One-read walks of one context, each marked by an invalidation by address of another VA while its read is
  // held, with both channels withheld. Each walk's drain passes through the next place of the drain queue, so
  // that a translation from every place must keep INV_BUSY up while it is held. STATUS is read back to back
  // while the beat returns one core cycle later at each place, so that the reads sample every phase of the
  // edges that free the walk and queue its drain.
  task automatic marked_drains_every_place();
    int slot;
    bit [35:0] va_page;
    bit [39:0] held;
    bit busy;
    longint start;
    slot = 19;
    va_page = va_of(150, 1, 1, 1);
    latency_min = 4;
    latency_max = 4;
    out_of_order = 1'b0;
    read_probe(slot, va_page, 4, "cold walk");
    reg_write_word(INV_CONTEXT, 32'(slot));
    reg_write_word(INV_VA_LOW, 32'(va_of(151, 1, 1, 1)));
    reg_write_word(INV_VA_HIGH, 32'd0);
    held = address_for(base_for(slot), va_page, 3);
    for (int place = 0; place < WALK_DEPTH + 8; place++) begin
      latency_at[held] = WATCHDOG_CYCLES;
      void'(send_to(slot, va_page));
      while (!read_waiting(held))
        @(posedge core_clk);
      withhold = '{1'b1, 1'b1};
      reg_write_word(INV_COMMAND, 32'd2);
      while (reg_lock)
        @(posedge cfg_clk);
      reg_lock = 1'b1;
      @(posedge cfg_clk);
      start = cycle;
      latency_at.delete(held);
      foreach (reads[index])
        if (reads[index].address == held)
          reads[index].due = start + 20 + place;
      while (cycle < start + 120) begin
        poll_busy(busy);
        if (!busy)
          fail($sformatf("INV_BUSY is 0 while a marked translation is held or its walk reads, beat %0d cycles on",
                         place));
      end
      reg_lock = 1'b0;
      withhold = '{1'b0, 1'b0};
      wait_invalidation_done(2000, "invalidation that marked a walk");
      wait_idle(2000, "marked walk");
    end
  endtask

  task automatic test_invalidate();
    longint start;
    level0_clears_by_address();
    marked_drains_every_place();
    latency_min = 20;
    latency_max = 60;
    out_of_order = 1'b1;
    for (int page = 0; page < pages_per_table; page++)
      for (int index2 = 0; index2 < 4; index2++) begin
        map(1, va_of(1, 1, index2, page));
        map(2, va_of(1, 1, index2, page));
        map(2, va_of(2, 1, index2, page));
      end
    void'(send_to(1, va_of(1, 1, 0, 0)));
    void'(send_to(2, va_of(1, 1, 0, 0)));
    void'(send_to(2, va_of(2, 1, 0, 0)));
    wait_idle(2000, "warm-up");

    // by address, translations of the old table held in the response queues
    withhold = '{1'b1, 1'b1};
    stream(1, va_of(1, 1, 0, 0), 40, 0);
    core_cycles(300);
    open_remap(1, va_of(1, 1, 0, 0), 2);
    stream(1, va_of(1, 1, 0, 0), 120, 3);
    core_cycles(20);
    invalidate(2, 1, va_of(1, 1, 0, 0));
    stream(1, va_of(1, 1, 0, 0), 60, 0);
    expect_busy_while_withheld("invalidation by address");
    withhold = '{1'b0, 1'b0};
    wait_invalidation_done(10000, "invalidation by address");
    stream(1, va_of(1, 1, 0, 0), 200, 3);
    wait_idle(10000, "after invalidation by address");

    // by context, with walks, continuations and keys of the context in flight
    latency_min = 60;
    latency_max = 160;
    stall_percent = '{50, 50};
    stream(2, va_of(2, 1, 0, 0), 60, 3);
    core_cycles(30);
    open_remap(2, va_of(1, 0, 0, 0), 0);
    open_remap(2, va_of(2, 0, 0, 0), 0);
    stream(2, va_of(2, 1, 1, 0), 60, 3);
    stream(2, va_of(1, 1, 2, 0), 60, 3);
    withhold = '{1'b1, 1'b0};
    invalidate(1, 2, '0);
    fork
      begin
        stream(2, va_of(1, 1, 0, 0), 100, 3);
        stream(2, va_of(2, 1, 3, 0), 100, 3);
      end
      expect_busy_while_withheld("invalidation by context");
    join
    withhold = '{1'b0, 1'b0};
    wait_invalidation_done(10000, "invalidation by context");
    stall_percent = '{0, 0};
    stream(2, va_of(1, 1, 0, 0), 100, 3);
    stream(2, va_of(2, 1, 0, 0), 100, 3);
    wait_idle(10000, "after invalidation by context");

    // a command written while another is in progress
    open_remap(1, va_of(1, 1, 1, 0), 2);
    stream(1, va_of(1, 1, 1, 0), 50, 0);
    invalidate(1, 77, '0);
    start = cycle;
    invalidate(2, 1, va_of(1, 1, 1, 0));
    if (cycle - start < 256)
      fail($sformatf("a command written during a scrub was acknowledged after %0d cycles", cycle - start));
    wait_invalidation_done(10000, "second command behind a scrub");
    stream(1, va_of(1, 1, 1, 0), 100, 0);
    wait_idle(10000, "after two commands");

    // on an idle block a scrub by context keeps INV_BUSY up for about 513 cycles, and a clear by address
    // for a few
    invalidate(1, 2, '0);
    start = cycle;
    expect_register(STATUS, 32'h2, 32'h2, "INV_BUSY after a command by context was acknowledged");
    while (cycle - start < 600)
      @(posedge core_clk);
    expect_register(STATUS, 32'h2, 32'h0, "INV_BUSY 600 cycles after a command by context on an idle block");
    invalidate(2, 1, va_of(1, 1, 1, 0));
    start = cycle;
    while (cycle - start < 100)
      @(posedge core_clk);
    expect_register(STATUS, 32'h2, 32'h0, "INV_BUSY 100 cycles after a command by address on an idle block");

    // fills taken into SEL around the command edge
    sweep_fill_at_command(0, 2, 31);
    sweep_fill_at_command(1, 2, 32);
    sweep_fill_at_command(2, 1, 33);
  endtask

  // both response queues filled behind withheld credit, until each has been full after every count of
  // earlier flits modulo its four places
  task automatic full_response_queues();
    bit [3:0] places_seen[2];
    int count;
    latency_min = 20;
    latency_max = 20;
    for (int page = 0; page < pages_per_table; page++)
      map(11, va_of(70, 1, 1, page));
    places_seen = '{4'h0, 4'h0};
    for (int round = 0; round < 40 && (places_seen[0] != 4'hF || places_seen[1] != 4'hF); round++) begin
      withhold = '{1'b1, 1'b1};
      count = $urandom_range(17, 10);
      for (int index = 0; index < count; index++)
        void'(send_to(11, va_of(70, 1, 1, round)));
      core_cycles(300);
      for (int channel = 0; channel < 2; channel++)
        places_seen[channel][channel_count[channel] % 4] = 1'b1;
      withhold = '{1'b0, 1'b0};
      wait_idle(2000, "response queues full behind withheld credit");
    end
    if (places_seen[0] != 4'hF || places_seen[1] != 4'hF)
      fail($sformatf("full response queues: earlier flits modulo 4 reached only %b and %b", places_seen[0],
                     places_seen[1]));
  endtask

  // With channel 1 withheld, the drain of a walk of 60 waiters stops in bank 1 and leaves 25 of them there.
  // Walks of four waiters each then fill bank 1 while bank 0 still has room, and the walks allocated after
  // that must take bank 0.
  task automatic one_bank_full();
    string what;
    int slot;
    what = "walks allocated while one waiter bank is full";
    slot = 18;
    latency_min = 20;
    latency_max = 20;
    out_of_order = 1'b0;
    cache_probe(slot, va_of(140, 1, 1, 500), 4, "cold walk");
    latency_min = 300;
    latency_max = 300;
    withhold = '{1'b0, 1'b1};
    map(slot, va_of(140, 1, 1, 0));
    for (int index = 0; index < 60; index++)
      void'(send_to(slot, va_of(140, 1, 1, 0)));
    for (int page = 1; page <= 54; page++) begin
      map(slot, va_of(140, 1, 1, page));
      for (int index = 0; index < 4; index++)
        void'(send_to(slot, va_of(140, 1, 1, page)));
    end
    wait_sent();
    core_cycles(400);
    withhold = '{1'b0, 1'b0};
    wait_idle(10000, what);
  endtask

  // back-pressure on every port
  task automatic test_backpressure();
    longint accepted_before;
    longint start;
    full_response_queues();
    one_bank_full();
    build_worlds(3);
    arready_late = 1'b1;
    latency_min = 10;
    latency_max = 150;
    out_of_order = 1'b1;
    arready_percent = 40;
    stall_percent = '{50, 50};
    send_idle_percent = 20;
    random_traffic(1200, 3, 24);
    wait_idle(20000, "random stalls");

    // many ended walks queued while both response credits are withheld
    arready_percent = 100;
    send_idle_percent = 0;
    stall_percent = '{0, 0};
    withhold = '{1'b1, 1'b1};
    random_traffic(300, 3, 400);
    core_cycles(2000);
    expect_not_busy("ended walks behind withheld credit");
    withhold = '{1'b0, 1'b0};
    wait_idle(10000, "ended walks behind withheld credit");

    // one channel withheld for a long time
    withhold = '{1'b0, 1'b1};
    random_traffic(300, 3, 400);
    core_cycles(1500);
    expect_not_busy("one channel withheld");
    withhold = '{1'b0, 1'b0};
    wait_idle(10000, "one channel withheld");

    // AR not accepted for a long time
    arready_percent = 0;
    random_traffic(200, 3, 400);
    core_cycles(800);
    arready_percent = 100;
    wait_idle(10000, "arready held low");

    // intake disabled in mid-traffic, with the misses inside still served
    accepted_before = sent_count;
    random_traffic(300, 3, 400);
    while (sent_count < accepted_before + 50)
      @(posedge core_clk);
    reg_write_word(CTRL, 32'h2);
    core_cycles(4);
    accepted_before = sent_count;
    start = cycle;
    while (pending.size() != 0 || cycle - start < 600) begin
      @(posedge core_clk);
      if (tlb_req_credit !== 1'b0) begin
        fail("tlb_req_credit is high with ENABLE at 0");
        break;
      end
      if (cycle - start > 10000) begin
        fail($sformatf("%0d misses taken before ENABLE fell are still unanswered", pending.size()));
        break;
      end
    end
    if (sent_count != accepted_before)
      fail("misses were sent after ENABLE fell");
    if (send_queue.size() == 0)
      fail("intake disable: the traffic ended before ENABLE fell");
    expect_register(STATUS, 32'h8, 32'h0, "CORE_ENABLED with ENABLE at 0");
    enable(1'b1);
    wait_idle(10000, "intake enabled again");
  endtask

  // A cfg reset shorter than a cfg_clk period, between two edges, after each edge of a SNAPSHOT write's
  // crossing. The write is cut and never acknowledged, and the register side sends CTRL = 0 to the core.
  task automatic short_cfg_resets();
    for (int edges = 1; edges <= 8; edges++) begin
      while (reg_lock)
        @(posedge cfg_clk);
      reg_lock = 1'b1;
      @(posedge cfg_clk);
      reg_req <= 1'b1;
      reg_write <= 1'b1;
      reg_addr <= SNAPSHOT;
      reg_wdata <= 32'h1;
      repeat (edges) @(posedge cfg_clk);
      #3;
      cfg_rst_n = 1'b0;
      #2;
      cfg_rst_n = 1'b1;
      reg_req <= 1'b0;
      repeat (16) @(posedge cfg_clk);
      reg_lock = 1'b0;
      expect_register(CTRL, 32'hFFFFFFFF, 32'h0, $sformatf("CTRL after a short cfg reset at crossing edge %0d", edges));
      wait_status(CORE_ENABLED, 1'b0, 1000, $sformatf("intake disabled by a short cfg reset at crossing edge %0d",
                                                      edges));
      enable(1'b1);
    end
  endtask

  // core resets around crossing accesses
  localparam int CROSSING_CTRL = 0;
  localparam int CROSSING_COMMAND = 1;
  localparam int CROSSING_SNAPSHOT = 2;
  localparam int CROSSING_READ = 3;
  localparam int CROSSING_SLOT = 40;
  localparam int CROSSING_LIMIT_CYCLES = 300;
  localparam int CROSSING_MEASUREMENTS = 4;
  localparam int CROSSING_MARGIN = 4;

  string crossing_names[4] = '{"CTRL write", "INV_COMMAND write", "SNAPSHOT write", "MISSES read"};
  bit [7:0] crossing_addresses[4] = '{CTRL, INV_COMMAND, SNAPSHOT, MISSES};

  function automatic bit [35:0] crossing_page(int page);
    return va_of(5, 6, 7, page);
  endfunction

  function automatic bit [31:0] crossing_data(int kind, int spacing);
    case (kind)
      CROSSING_CTRL: return 32'h3;
      CROSSING_COMMAND: return (spacing % 3 == 0) ? 32'h1 : 32'h2;
      default: return 32'h1;
    endcase
  endfunction

  // The access is driven on the pins, so that a lost reg_ack ends in a time-out rather than a hang. The reset
  // falls 0.3 core periods after core_clk edge spacing + 1 counted from the request, so it precedes reg_ack
  // exactly when the spacing is below ack_edges. A negative spacing gives no reset. A reset_cycles of 0 holds
  // the reset for 30 to 60 core periods; a short reset of n core cycles is held for n + 0.1 core periods.
  task automatic crossing_with_reset(int kind, bit [31:0] data, int spacing, bit stopped, int reset_cycles,
                                     string what, output bit ack_first, output int ack_edges,
                                     output bit [31:0] value);
    longint request_edge;
    longint edge_cycle;
    realtime edge_time;
    realtime ack_time;
    realtime reset_time;
    bit acked;
    bit released;
    int hold;
    int running;
    ack_first = 1'b0;
    ack_edges = -1;
    value = '0;
    acked = 1'b0;
    released = 1'b0;
    reset_time = -1.0;
    ack_time = -1.0;
    while (reg_lock)
      @(posedge cfg_clk);
    reg_lock = 1'b1;

    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= kind != CROSSING_READ;
    reg_addr <= crossing_addresses[kind];
    reg_wdata <= data;
    request_edge = cycle;
    fork
      if (spacing >= 0) begin
        repeat (spacing) @(posedge core_clk);
        assert_core_reset();
        reset_time = $realtime;
        hold = $urandom_range(60, 30);
        if (reset_cycles > 0)
          hold = reset_cycles;
        if (stopped) begin
          running = $urandom_range(4, 1);
          core_cycles(running);
          core_clk_stopped = 1'b1;
          #((hold - running - 4) * period_ns);
          core_clk_stopped = 1'b0;
          core_cycles(3);
        end else
          core_cycles(hold - 1);
        release_core_reset();
      end
      begin
        edge_cycle = cycle;
        edge_time = $realtime;
        for (int edges = 0; edges < CROSSING_LIMIT_CYCLES && !acked; edges++) begin
          @(posedge cfg_clk);
          if (reg_ack === 1'b1)
            acked = 1'b1;
          else begin
            edge_cycle = cycle;
            edge_time = $realtime;
          end
        end
        if (acked) begin
          ack_time = edge_time;
          ack_edges = int'(edge_cycle - request_edge);
          value = reg_rdata;
          reg_req <= 1'b0;
          for (int edges = 0; edges < CROSSING_LIMIT_CYCLES && !released; edges++) begin
            @(posedge cfg_clk);
            released = reg_ack === 1'b0;
          end
        end
      end
    join

    // a cfg reset frees the port after a lost handshake
    if (!acked || !released) begin
      if (acked)
        fail($sformatf("%s: reg_ack did not fall within %0d cfg_clk cycles", what, CROSSING_LIMIT_CYCLES));
      else
        fail($sformatf("%s: reg_ack did not rise within %0d cfg_clk cycles", what, CROSSING_LIMIT_CYCLES));
      assert_cfg_reset();
      reg_req <= 1'b0;
      repeat (4) @(posedge cfg_clk);
      release_cfg_reset();
    end
    reg_lock = 1'b0;
    ack_first = acked && (reset_time < 0.0 || ack_time < reset_time);
  endtask

  // misses on an idle, enabled block, then a snapshot that holds their count
  task automatic crossing_traffic(int count, string what);
    bit [31:0] value;
    for (int page = 0; page < count; page++)
      void'(send_to(CROSSING_SLOT, crossing_page(page)));
    wait_idle(3000, what);
    reg_write_word(SNAPSHOT, 32'h1);
    reg_read_word(MISSES, value);
    if (value != 32'(accepted_count))
      fail($sformatf("%s: MISSES reads %0d after %0d misses since the core reset", what, value, accepted_count));
  endtask

  task automatic measure_crossing(int kind, output int last_edges);
    bit [31:0] data;
    bit [31:0] value;
    bit ack_first;
    int edges;
    string what;
    what = $sformatf("%s without a core reset", crossing_names[kind]);
    last_edges = 0;
    for (int measurement = 0; measurement < CROSSING_MEASUREMENTS; measurement++) begin
      data = (kind == CROSSING_CTRL) ? 32'h2 : crossing_data(kind, measurement);
      crossing_with_reset(kind, data, -1, 1'b0, 0, what, ack_first, edges, value);
      if (kind == CROSSING_COMMAND)
        wait_status(INV_BUSY, 1'b0, 3000, what);
      if (edges > last_edges)
        last_edges = edges;
      core_cycles($urandom_range(40));
    end
  endtask

  // CTRL written 2 before a CTRL point, started and idle before the others. After an INV_COMMAND write,
  // STATUS is read back to back for COMMAND_WATCH_CYCLES from the first read after the reset's release: once
  // the reset has taken effect, INV_BUSY must read 0 when reg_ack came before the reset, since the command
  // then ended with the reset and none is written after it, and 1 at the first read when reg_ack came after
  // the reset and the command is a scrub by context, which keeps INV_BUSY up for about 513 core cycles.
  localparam int COMMAND_WATCH_CYCLES = 700;

  task automatic core_reset_at_crossing(int kind, int spacing, bit stopped, int reset_cycles, string what,
                                        output bit ack_first);
    bit [31:0] snapshot;
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] data;
    int edges;
    int reads;
    longint start;
    snapshot = 32'(accepted_count);
    data = crossing_data(kind, spacing);
    crossing_with_reset(kind, data, spacing, stopped, reset_cycles, what, ack_first, edges, value);
    if (kind == CROSSING_COMMAND) begin
      start = cycle;
      reads = 0;
      while (cycle - start < COMMAND_WATCH_CYCLES) begin
        reg_read_word(STATUS, status);
        if (ack_first && status[INV_BUSY]) begin
          fail($sformatf("%s: INV_BUSY reads 1 %0d core cycles after the reset, with reg_ack before it", what,
                         cycle - start));
          break;
        end
        if (!ack_first && reads == 0 && data == 32'h1 && !status[INV_BUSY])
          fail($sformatf("%s: INV_BUSY reads 0 just after reg_ack of a scrub by context cut by the reset", what));
        reads++;
      end
    end
    if (kind != CROSSING_CTRL)
      reg_write_word(CTRL, 32'h3);
    wait_status(INIT_DONE, 1'b1, 3000, what);

    case (kind)
      CROSSING_CTRL: begin
        expect_register(CTRL, 32'hFFFFFFFF, 32'h3, what);
        reg_read_word(STATUS, status);
        if (ack_first && status[CORE_ENABLED])
          fail($sformatf("%s: CORE_ENABLED reads 1 after INIT_DONE, with reg_ack before the reset", what));
        if (!ack_first && !status[CORE_ENABLED])
          fail($sformatf("%s: CORE_ENABLED reads 0 after INIT_DONE, with reg_ack after the reset", what));
        start = cycle;
        while (tlb_req_credit !== 1'b1 && cycle - start < 32)
          @(posedge core_clk);
        if (ack_first && tlb_req_credit !== 1'b0)
          fail($sformatf("%s: tlb_req_credit rose, although reg_ack came before the reset", what));
        if (!ack_first && tlb_req_credit !== 1'b1)
          fail($sformatf("%s: tlb_req_credit did not rise after INIT_DONE", what));
        reg_write_word(CTRL, 32'h2);
      end
      CROSSING_COMMAND: begin
        wait_status(INV_BUSY, 1'b0, 3000, what);
        crossing_traffic(1 + spacing % 3, what);
      end
      CROSSING_SNAPSHOT: begin
        expect_register(MISSES, 32'hFFFFFFFF, 32'h0, {what, ", MISSES before a new snapshot"});
        crossing_traffic(1 + spacing % 3, what);
      end
      default: begin
        if (ack_first && value != snapshot)
          fail($sformatf("%s: MISSES read %0d with reg_ack before the reset, the snapshot was %0d", what, value,
                         snapshot));
        if (!ack_first && value != 32'h0)
          fail($sformatf("%s: MISSES read %0d with reg_ack after the reset, not the cleared snapshot", what, value));
        expect_register(MISSES, 32'hFFFFFFFF, 32'h0, {what, ", MISSES before a new snapshot"});
        crossing_traffic(1 + spacing % 3, what);
      end
    endcase
  endtask

  // A short sweep holds each reset for 1 to 6 core cycles, less than one cfg_clk period, in turn along the
  // spacings, so that the core may leave the reset before the register side withdraws its request.
  task automatic sweep_core_reset(int kind, bit stopped, bit short_resets, int last_spacing);
    string what;
    string point;
    bit ack_first;
    int first_ack_spacing;
    int errors_before;
    int failing;
    int reset_cycles;
    what = $sformatf("%s, core_clk running in the reset", crossing_names[kind]);
    if (stopped)
      what = $sformatf("%s, core_clk stopped in the reset", crossing_names[kind]);
    if (short_resets)
      what = $sformatf("%s, short core resets", crossing_names[kind]);
    first_ack_spacing = -1;
    failing = 0;
    if (kind == CROSSING_CTRL)
      reg_write_word(CTRL, 32'h2);
    else begin
      reg_write_word(CTRL, 32'h3);
      crossing_traffic(2, {what, ", first snapshot"});
    end

    for (int spacing = 0; spacing <= last_spacing; spacing++) begin
      reset_cycles = short_resets ? 1 + (spacing + kind) % 6 : 0;
      point = $sformatf("%s, core reset %0d core_clk edges after the request", what, spacing);
      if (short_resets)
        point = $sformatf("%s, core reset of %0d core cycles %0d core_clk edges after the request", what,
                          reset_cycles, spacing);
      reset_point = {", ", point};
      errors_before = errors;
      core_reset_at_crossing(kind, spacing, stopped, reset_cycles, point, ack_first);
      reset_point = "";
      if (errors != errors_before)
        failing++;
      if (ack_first && first_ack_spacing < 0)
        first_ack_spacing = spacing;
      if (!ack_first)
        first_ack_spacing = -1;
    end
    if (first_ack_spacing < 0)
      fail($sformatf("%s: reg_ack did not come before the reset at spacing %0d, the end of the sweep", what,
                     last_spacing));
    $display("%s: core reset at spacing 0 to %0d, reg_ack before it from spacing %0d, %0d points failing", what,
             last_spacing, first_ack_spacing, failing);
  endtask

  task automatic core_resets_at_crossings();
    int last_edges;
    int cfg_cycles;
    int saved_latency_min;
    int saved_latency_max;
    bit saved_out_of_order;
    saved_latency_min = latency_min;
    saved_latency_max = latency_max;
    saved_out_of_order = out_of_order;
    latency_min = 2;
    latency_max = 2;
    out_of_order = 1'b0;
    for (int page = 0; page < 3; page++)
      map(CROSSING_SLOT, crossing_page(page));
    reg_write_word(INV_CONTEXT, 32'(CROSSING_SLOT));
    reg_write_word(INV_VA_LOW, crossing_page(0));
    reg_write_word(INV_VA_HIGH, 32'(crossing_page(0) >> 32));
    wait_idle(10000, "before the core reset sweep");

    for (int kind = 0; kind < 4; kind++) begin
      measure_crossing(kind, last_edges);
      $display("%s: reg_ack at most %0d core_clk edges after the request without a reset", crossing_names[kind],
               last_edges);
      sweep_core_reset(kind, 1'b0, 1'b0, last_edges + CROSSING_MARGIN);
      sweep_core_reset(kind, 1'b1, 1'b0, last_edges + CROSSING_MARGIN);
      // short resets run on until one cfg_clk period after the latest reg_ack
      cfg_cycles = int'($ceil(CFG_PERIOD_NS / period_ns));
      sweep_core_reset(kind, 1'b0, 1'b1, last_edges + cfg_cycles + CROSSING_MARGIN);
    end

    latency_min = saved_latency_min;
    latency_max = saved_latency_max;
    out_of_order = saved_out_of_order;
  endtask

  // each reset alone, in mid-traffic
  task automatic test_resets();
    bit [31:0] value;
    bit write_done;
    bit [31:0] snapshot;
    bit [7:0] unknown_addresses[4] = '{8'h1C, 8'h44, 8'h80, 8'hFC};

    // register port
    reg_write_word(INV_CONTEXT, 32'hFFFFFFA5);
    reg_write_word(INV_VA_LOW, 32'hDEADBEEF);
    reg_write_word(INV_VA_HIGH, 32'hFFFFFFFC);
    expect_register(INV_CONTEXT, 32'hFFFFFFFF, 32'hA5, "INV_CONTEXT");
    expect_register(INV_VA_LOW, 32'hFFFFFFFF, 32'hDEADBEEF, "INV_VA_LOW");
    expect_register(INV_VA_HIGH, 32'hFFFFFFFF, 32'hC, "INV_VA_HIGH");
    reg_write_word(CTRL, 32'hFFFFFFFF);
    expect_register(CTRL, 32'hFFFFFFFF, 32'h3, "CTRL");
    expect_register(STATUS, 32'hFFFFFFF0, 32'h0, "STATUS unlisted bits");
    foreach (unknown_addresses[index]) begin
      reg_write_word(unknown_addresses[index], 32'hFFFFFFFF);
      expect_register(unknown_addresses[index], 32'hFFFFFFFF, 32'h0, "unknown address");
    end

    build_worlds(4);
    latency_min = 20;
    latency_max = 100;
    out_of_order = 1'b1;

    // core reset alone, with reads waiting for arready
    fork
      random_traffic(500, 2, 64);
      begin
        core_cycles(600);
        arready_percent = 0;
        core_cycles(100);
        assert_core_reset();
        traffic_stop = 1'b1;
        send_queue.delete();
        arready_percent = 100;
        injected.slot = 8'd1;
        injected.va_page = va_of(1, 1, 1, 7);
        injected.base = base_for(1);
        injected.tag = next_tag;
        next_tag = next_tag + 1;
        dropped_until[injected.tag] = 0;
        inject_flit = 1'b1;
        repeat (5) @(posedge cfg_clk);
        expect_register(STATUS, 32'h1, 32'h0, "INIT_DONE in core reset");
        write_done = 1'b0;
        fork
          begin
            enable(1'b1);
            write_done = 1'b1;
          end
        join_none
        core_cycles(400);
        if (write_done)
          fail("a CTRL write was acknowledged while the core was in reset");
        release_core_reset();
        while (!write_done)
          @(posedge core_clk);
      end
    join
    traffic_stop = 1'b0;
    wait_status(INIT_DONE, 1'b1, 3000, "walk-cache clear after a core reset alone");
    expect_register(CTRL, 32'h3, 32'h3, "CTRL kept over a core reset");
    wait_idle(20000, "after a core reset alone");
    check_counters("after a core reset alone");

    // cold walks one at a time after the reset, whose later reads pass through every place of the AR queue
    latency_min = 20;
    latency_max = 20;
    out_of_order = 1'b0;
    for (int index = 0; index < walk_entries / 3 + 2; index++)
      cache_probe(13, va_of(200 + index, 1, 1, 1), 4, "cold walk after a core reset alone");
    latency_max = 100;
    out_of_order = 1'b1;

    // snapshots hold between SNAPSHOT writes
    read_counter(MISSES, snapshot);
    random_traffic(100, 2, 400);
    wait_idle(10000, "traffic between snapshots");
    expect_register(MISSES, 32'hFFFFFFFF, snapshot, "MISSES without a new snapshot");
    read_counter(MISSES, value);
    if (value != snapshot + 100)
      fail($sformatf("MISSES %0d after 100 more misses, %0d before", value, snapshot));

    // cfg reset alone, with walks running on and intake disabled
    fork
      random_traffic(900, 4, 400);
      begin
        core_cycles(400);
        while (reg_lock)
          @(posedge cfg_clk);
        reg_lock = 1'b1;
        assert_cfg_reset();
        @(posedge cfg_clk);
        reg_req <= 1'b1;
        reg_write <= 1'b0;
        reg_addr <= CTRL;
        repeat (8) @(posedge cfg_clk);
        release_cfg_reset();

        // a read that the register side answers itself, waiting over the release, is acknowledged at the
        // eighth cfg_clk edge, after two synchronizer edges and the CTRL transfer
        do
          @(negedge cfg_clk);
        while (reg_ack !== 1'b1);
        if (cfg_run_edges != 8)
          fail($sformatf("a CTRL read held over a cfg reset was acknowledged at cfg_clk edge %0d, not 8",
                         cfg_run_edges));
        if (reg_rdata[1:0] != 2'b00)
          fail($sformatf("CTRL reads %h in the first access after a cfg reset", reg_rdata));
        reg_req <= 1'b0;
        do
          @(posedge cfg_clk);
        while (reg_ack !== 1'b0);
        reg_lock = 1'b0;
        wait_status(CORE_ENABLED, 1'b0, 1000, "intake disabled by a cfg reset");
        core_cycles(4);
        while (pending.size() != 0) begin
          @(posedge core_clk);
          if (tlb_req_credit !== 1'b0)
            fail("tlb_req_credit is high after a cfg reset");
        end
        if (send_queue.size() == 0)
          fail("cfg reset: the traffic ended before the reset");
        expect_register(INV_CONTEXT, 32'hFF, 32'h0, "INV_CONTEXT after a cfg reset");
        expect_register(INV_VA_LOW, 32'hFFFFFFFF, 32'h0, "INV_VA_LOW after a cfg reset");
        expect_register(INV_VA_HIGH, 32'hF, 32'h0, "INV_VA_HIGH after a cfg reset");
        enable(1'b1);
      end
    join
    wait_idle(20000, "after a cfg reset alone");
    check_counters("after a cfg reset alone");

    // cfg reset alone on an idle block while a read is acknowledged and its request still held, which is
    // answered anew after the reset
    read_counter(MISSES, snapshot);
    reg_write_word(INV_CONTEXT, 32'h5A);
    reg_write_word(INV_VA_LOW, 32'h12345678);
    reg_write_word(INV_VA_HIGH, 32'h9);
    while (reg_lock)
      @(posedge cfg_clk);
    reg_lock = 1'b1;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= INV_CONTEXT;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b1);
    if (reg_rdata != 32'h5A)
      fail($sformatf("INV_CONTEXT reads %h before a cfg reset", reg_rdata));
    repeat (2) @(posedge cfg_clk);
    assert_cfg_reset();
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b1);
    if (reg_rdata != 32'h0)
      fail($sformatf("INV_CONTEXT reads %h in a request held over a cfg reset", reg_rdata));
    reg_req <= 1'b0;
    do
      @(posedge cfg_clk);
    while (reg_ack !== 1'b0);
    reg_lock = 1'b0;
    expect_register(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after a cfg reset alone");
    expect_register(INV_VA_LOW, 32'hFFFFFFFF, 32'h0, "INV_VA_LOW after a cfg reset alone");
    expect_register(INV_VA_HIGH, 32'hFFFFFFFF, 32'h0, "INV_VA_HIGH after a cfg reset alone");
    expect_register(STATUS, 32'hFFFFFFFF, 32'h5, "STATUS after a cfg reset alone on an idle block");
    expect_register(MISSES, 32'hFFFFFFFF, snapshot, "MISSES snapshot kept over a cfg reset");
    enable(1'b1);
    short_cfg_resets();

    // cfg reset during an invalidation, then a second command
    for (int page = 0; page < pages_per_table; page++) begin
      map(3, va_of(1, 1, 1, page));
      map(4, va_of(1, 1, 1, page));
    end
    void'(send_to(3, va_of(1, 1, 1, 0)));
    void'(send_to(4, va_of(1, 1, 1, 0)));
    wait_idle(2000, "warm-up");
    open_remap(3, va_of(1, 0, 0, 0), 0);
    stream(3, va_of(1, 1, 1, 0), 100, 0);
    invalidate(1, 3, '0);
    assert_cfg_reset();
    repeat (5) @(posedge cfg_clk);
    release_cfg_reset();
    expect_register(INV_CONTEXT, 32'hFF, 32'h0, "INV_CONTEXT after a cfg reset");
    enable(1'b1);
    open_remap(4, va_of(1, 1, 1, 0), 2);
    stream(4, va_of(1, 1, 1, 0), 100, 0);
    invalidate(2, 4, va_of(1, 1, 1, 0));
    wait_invalidation_done(10000, "second command after a cfg reset");
    stream(3, va_of(1, 1, 1, 0), 100, 0);
    stream(4, va_of(1, 1, 1, 0), 100, 0);
    wait_idle(10000, "after the second command");

    // an invalidation waiting behind a scrub, cut by a cfg reset, then written again
    open_remap(4, va_of(1, 1, 1, 0), 2);
    stream(4, va_of(1, 1, 1, 0), 100, 0);
    invalidate(1, 3, '0);
    reg_write_word(INV_CONTEXT, 32'd4);
    reg_write_word(INV_VA_LOW, va_of(1, 1, 1, 0));
    while (reg_lock)
      @(posedge cfg_clk);
    reg_lock = 1'b1;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= INV_COMMAND;
    reg_wdata <= 32'd2;
    repeat (20) @(posedge cfg_clk);
    if (reg_ack !== 1'b0)
      fail("an INV_COMMAND write was acknowledged during the scrub before it");
    assert_cfg_reset();
    reg_req <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    release_cfg_reset();
    reg_lock = 1'b0;
    wait_status(CORE_ENABLED, 1'b0, 2000, "intake disabled by a cfg reset that cut a waiting command");
    enable(1'b1);
    invalidate(2, 4, va_of(1, 1, 1, 0));
    wait_invalidation_done(10000, "command written again after a cfg reset cut it");
    stream(4, va_of(1, 1, 1, 0), 100, 0);
    wait_idle(10000, "after the command written again");

    // core reset after disabling and waiting for the reads to end
    random_traffic(200, 4, 400);
    wait_sent();
    reg_write_word(CTRL, 32'h2);
    wait_idle(10000, "disable before a core reset");
    wait_status(READS_IDLE, 1'b1, 2000, "reads idle before a core reset");
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    expect_register(CTRL, 32'hFFFFFFFF, 32'h2, "CTRL kept over a core reset alone");
    expect_register(INV_CONTEXT, 32'hFFFFFFFF, 32'h4, "INV_CONTEXT kept over a core reset alone");
    expect_register(INV_VA_LOW, 32'hFFFFFFFF, 32'(va_of(1, 1, 1, 0)), "INV_VA_LOW kept over a core reset alone");
    for (int index = 0; index < counter_registers; index++)
      expect_register(OUTSTANDING_READS + 8'(4 * index), 32'hFFFFFFFF, 32'h0, "snapshot after a core reset alone");
    wait_status(INIT_DONE, 1'b1, 3000, "walk-cache clear after a core reset");
    expect_register(STATUS, 32'hFFFFFFFF, 32'h5, "STATUS after a core reset alone");
    reg_write_word(SNAPSHOT, 32'h1);
    for (int index = 0; index < counter_registers; index++)
      expect_register(OUTSTANDING_READS + 8'(4 * index), 32'hFFFFFFFF, 32'h0, "counter after a core reset alone");

    // a CTRL write waiting for the core in reset, cut by a cfg reset
    assert_core_reset();
    while (reg_lock)
      @(posedge cfg_clk);
    reg_lock = 1'b1;
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= CTRL;
    reg_wdata <= 32'h3;
    repeat (10) @(posedge cfg_clk);
    if (reg_ack !== 1'b0)
      fail("a CTRL write was acknowledged while the core was in reset");
    assert_cfg_reset();
    reg_req <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    reg_lock = 1'b0;
    core_cycles(50);
    release_core_reset();
    wait_status(INIT_DONE, 1'b1, 3000, "walk-cache clear after both resets");
    expect_register(CTRL, 32'h3, 32'h0, "CTRL after a cfg reset cut its write");
    expect_register(STATUS, 32'h8, 32'h0, "CORE_ENABLED after a cfg reset cut a CTRL write");
    if (tlb_req_credit !== 1'b0)
      fail("tlb_req_credit is high after a cfg reset cut a CTRL write");
    core_resets_at_crossings();
    enable(1'b1);
    random_traffic(300, 4, 400);
  endtask

  // random mix of everything
  task automatic test_random();
    int slots;
    slots = 8;
    build_worlds(slots);
    fork
      begin
        for (int round = 0; round < 6; round++) begin
          latency_min = $urandom_range(40, 1);
          latency_max = latency_min + $urandom_range(300);
          out_of_order = $urandom_range(1) != 0;
          arready_percent = 100 - $urandom_range(60);
          stall_percent[0] = $urandom_range(60);
          stall_percent[1] = $urandom_range(60);
          send_idle_percent = $urandom_range(30);
          random_traffic(500, slots, 48);
        end
      end
      begin
        for (int round = 0; round < 6; round++) begin
          int slot;
          bit [35:0] va_page;
          core_cycles(300 + $urandom_range(600));
          slot = world_slots[$urandom_range(slots - 1)];
          case ($urandom_range(3))
            0: begin
              open_remap(slot, va_of(world_index0[$urandom_range(1)], 0, 0, 0), 0);
              invalidate(1, slot, '0);
            end
            1: begin
              va_page = va_of(world_index0[$urandom_range(1)], world_index1[$urandom_range(1)],
                              world_index2[$urandom_range(1)], 0);
              open_remap(slot, va_page, 2);
              invalidate(2, slot, va_page);
            end
            2: begin
              withhold = '{1'b1, 1'b1};
              core_cycles($urandom_range(400));
              withhold = '{1'b0, 1'b0};
            end
            default: begin
              enable(1'b0);
              core_cycles($urandom_range(300));
              enable(1'b1);
            end
          endcase
          wait_invalidation_done(20000, "random invalidation");
        end
      end
    join
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 8;
    void'($urandom(seed));
    $display("run %s, seed %0d, core clock %0.5f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "merge": test_merge();
      "faults": test_faults();
      "invalidate": test_invalidate();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(STALL_CYCLES, "end of run");
    check_counters("end of run");
    $display("responses %0d, reads %0d, peak outstanding reads %0d, old mappings inside invalidation windows %0d",
             total_responses, ar_count, peak_outstanding, stale_in_window);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  end

endmodule
