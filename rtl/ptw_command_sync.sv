module ptw_command_sync (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cross_request,
  input  logic [1:0]       cross_op,
  input  logic [45:0]      cross_data,
  output logic             cross_acknowledge,

  output logic             enable,
  output logic             cache_enable,

  output logic             command_valid,
  input  logic             command_ready,
  output logic [1:0]       command_op,
  output logic [7:0]       command_context,
  output logic [35:0]      command_va,
  output logic             invalidate_mark,

  input  logic             core_busy,
  input  logic [1:0]       marked_pending,
  input  logic             init_done,
  input  logic [6:0]       reads_outstanding,

  input  logic             event_miss,
  input  logic             event_walk,
  input  logic             event_join,
  input  logic             event_read,
  input  logic [1:0]       event_translation,
  input  logic [1:0]       event_fault,
  input  logic             event_fill_dropped,
  input  logic             event_repeated_walk,

  output logic [3:0]       status,
  output logic [8:0][31:0] snapshot
);

  localparam logic [1:0] OpControl = 2'd1;
  localparam logic [1:0] OpSnapshot = 2'd2;
  localparam logic [1:0] OpInvalidate = 2'd3;

  typedef enum logic [1:0] {
    Idle,
    Captured,
    Command,
    Acknowledged
  } state_t;

  state_t state;
  state_t state_next;

  // request synchronizer
  logic request_synced;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (cross_request),
    .q   (request_synced)
  );

  // After a core reset the request may still be up from an access that the core performed and
  // acknowledged before the reset, until the register side withdraws it at its next edge. A request
  // is therefore taken only once the core has seen the request low since its reset. The register side
  // drops the request at most two cfg_clk edges after a core reset is asserted and raises it again no
  // earlier than three edges after the release, so the core sees it low before any request rises.
  logic request_seen_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_synced) begin
      request_seen_low <= 1'b1;
    end
  end

  // op and data are held by the register side while the request is high
  logic        capture;
  logic [1:0]  op;
  logic [45:0] data;

  assign capture = (state == Idle) && request_synced && request_seen_low;

  always_ff @(posedge clk) begin
    if (capture) begin
      op   <= cross_op;
      data <= cross_data;
    end
  end

  // handshake
  logic owed;
  logic command_edge;

  assign command_edge = command_valid && command_ready;

  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (capture) begin
          state_next = Captured;
        end
      end
      Captured: begin
        if (op == OpInvalidate) begin
          state_next = Command;
        end else begin
          state_next = Acknowledged;
        end
      end
      Command: begin
        if (command_ready && owed) begin
          state_next = Acknowledged;
        end else if (command_ready) begin
          state_next = Idle;
        end
      end
      Acknowledged: begin
        if (!request_synced) begin
          state_next = Idle;
        end
      end
    endcase
  end

  // an acknowledgement goes only to the request that is still up, so that one
  // withdrawn by a register-side reset is never answered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= Idle;
      owed              <= 1'b0;
      cross_acknowledge <= 1'b0;
    end else begin
      state             <= state_next;
      owed              <= capture || (owed && request_synced);
      cross_acknowledge <= (state_next == Acknowledged) && request_synced;
    end
  end

  // enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      cache_enable <= 1'b0;
    end else if (state == Captured && op == OpControl) begin
      enable       <= data[0];
      cache_enable <= data[1];
    end
  end

  // invalidation command
  assign command_valid = (state == Command);
  assign command_op = data[45:44];
  assign command_context = data[43:36];
  assign command_va = data[35:0];
  assign invalidate_mark = command_edge;

  // busy rises at the edge that raises command_valid, at least one edge before the acknowledgement
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (state_next == Command) || command_edge || core_busy || (|marked_pending);
    end
  end

  // status for the register side
  logic init_done_registered;
  logic reads_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_registered <= 1'b0;
      reads_idle           <= 1'b1;
    end else begin
      init_done_registered <= init_done;
      reads_idle           <= (reads_outstanding == 7'd0);
    end
  end

  assign status = {enable, reads_idle, busy, init_done_registered};

  // counters, fed from registered events because several events come straight from ports
  localparam int Counters = 8;

  logic [Counters-1:0][1:0]  increment;
  logic [Counters-1:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {1'b0, event_miss};
      increment[1] <= {1'b0, event_walk};
      increment[2] <= {1'b0, event_join};
      increment[3] <= {1'b0, event_read};
      increment[4] <= {1'b0, event_translation[0]} + {1'b0, event_translation[1]};
      increment[5] <= {1'b0, event_fault[0]} + {1'b0, event_fault[1]};
      increment[6] <= {1'b0, event_fill_dropped};
      increment[7] <= {1'b0, event_repeated_walk};
    end
  end

  for (genvar i = 0; i < Counters; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (!rst_n || (|increment[i])),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + {30'd0, increment[i]};
      end
    end

    assign count[i] = value;
  end

  // snapshot, held through a core reset and cleared at the first edge after it, so that it never
  // changes while the register side may still be loading a word from before the reset
  logic snapshot_clk;
  logic snapshot_clear;
  logic take_snapshot;

  always_ff @(posedge clk) begin
    snapshot_clear <= !rst_n;
  end

  assign take_snapshot = (state == Captured) && (op == OpSnapshot);

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (rst_n && (snapshot_clear || take_snapshot)),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_clear) begin
      snapshot <= '0;
    end else begin
      snapshot[0] <= {25'd0, reads_outstanding};
      for (int i = 0; i < Counters; i++) begin
        snapshot[i + 1] <= count[i];
      end
    end
  end

endmodule
