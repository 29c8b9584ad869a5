module ptw_registers
  import ptw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic             cross_request,
  output logic [1:0]       cross_op,
  output logic [45:0]      cross_data,
  input  logic             cross_acknowledge,

  input  logic [3:0]       status,
  input  logic [8:0][31:0] snapshot
);

  localparam logic [1:0] OpRead = 2'd0;
  localparam logic [1:0] OpControl = 2'd1;
  localparam logic [1:0] OpSnapshot = 2'd2;
  localparam logic [1:0] OpInvalidate = 2'd3;

  localparam logic [7:0] AddressControl = 8'h00;
  localparam logic [7:0] AddressStatus = 8'h04;
  localparam logic [7:0] AddressContext = 8'h08;
  localparam logic [7:0] AddressVaLow = 8'h0C;
  localparam logic [7:0] AddressVaHigh = 8'h10;
  localparam logic [7:0] AddressCommand = 8'h14;
  localparam logic [7:0] AddressSnapshot = 8'h18;
  localparam logic [7:0] AddressCounters = 8'h20;
  localparam logic [7:0] AddressEnd = 8'h44;
  localparam int Snapshots = 9;

  typedef enum logic [1:0] {
    Idle,
    Launch,
    Cross,
    Answer
  } state_t;

  state_t state;

  // synchronizers from the core side
  logic       acknowledge_synced;
  logic [3:0] status_synced;

  sync_2ff u_acknowledge_sync (
    .clk (clk),
    .d   (cross_acknowledge),
    .q   (acknowledge_synced)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (clk),
    .d   (status),
    .q   (status_synced)
  );

  // core reset seen on this side, low from the assertion itself
  logic core_ready;
  logic core_ready_registered;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_ready)
  );

  always_ff @(posedge clk) begin
    core_ready_registered <= core_ready;
  end

  // access decode
  logic       startup;
  logic       access;
  logic       counter_address;
  logic       command_kind;
  logic [3:0] snapshot_index;

  assign access = (state == Idle) && reg_req && !startup;
  assign counter_address = (reg_addr[1:0] == 2'd0) && (reg_addr >= AddressCounters) && (reg_addr < AddressEnd);
  assign command_kind = (reg_wdata[1:0] == COMMAND_CONTEXT) || (reg_wdata[1:0] == COMMAND_ADDRESS);
  assign snapshot_index = 4'(reg_addr[7:2] - AddressCounters[7:2]);

  logic write_control;
  logic write_context;
  logic write_va_low;
  logic write_va_high;
  logic write_command;
  logic write_snapshot;
  logic read_counter;
  logic read_local;
  logic crossing;

  assign write_control = access && reg_write && (reg_addr == AddressControl);
  assign write_context = access && reg_write && (reg_addr == AddressContext);
  assign write_va_low = access && reg_write && (reg_addr == AddressVaLow);
  assign write_va_high = access && reg_write && (reg_addr == AddressVaHigh);
  assign write_command = access && reg_write && (reg_addr == AddressCommand) && command_kind;
  assign write_snapshot = access && reg_write && (reg_addr == AddressSnapshot);
  assign read_counter = access && !reg_write && counter_address;
  assign read_local = access && !reg_write && !counter_address;
  assign crossing = write_control || write_command || write_snapshot || read_counter;

  // registers
  logic [1:0]  control;
  logic [7:0]  inv_context;
  logic [31:0] inv_va_low;
  logic [3:0]  inv_va_high;
  logic        inv_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control     <= 2'd0;
      inv_context <= 8'd0;
      inv_va_low  <= 32'd0;
      inv_va_high <= 4'd0;
    end else begin
      if (write_control) begin
        control <= reg_wdata[1:0];
      end
      if (write_context) begin
        inv_context <= reg_wdata[7:0];
      end
      if (write_va_low) begin
        inv_va_low <= reg_wdata;
      end
      if (write_va_high) begin
        inv_va_high <= reg_wdata[3:0];
      end
    end
  end

  // handshake to the core side, starting with the transfer of CTRL = 0 after reset
  logic acknowledged;

  assign acknowledged = (state == Cross) && acknowledge_synced && core_ready_registered;

  // core_ready falls asynchronously, so only reg_ack and core_ready_registered sample it directly
  // and the rest of the handshake follows them one edge later; an access is acknowledged only while
  // the core has not been reset since the request rose
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= Idle;
      cross_request <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (startup || crossing) begin
            state <= Launch;
          end else if (access) begin
            state   <= Answer;
            reg_ack <= 1'b1;
          end
        end
        Launch: begin
          if (!acknowledge_synced && core_ready_registered) begin
            state         <= Cross;
            cross_request <= 1'b1;
          end
        end
        Cross: begin
          if (reg_ack) begin
            state         <= Answer;
            cross_request <= 1'b0;
          end else if (acknowledged && startup) begin
            state         <= Idle;
            cross_request <= 1'b0;
          end else if (!core_ready_registered) begin
            state         <= Launch;
            cross_request <= 1'b0;
          end else if (acknowledged && core_ready) begin
            reg_ack <= 1'b1;
          end
        end
        Answer: begin
          if (!reg_req) begin
            state   <= Idle;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // op and data held from before the request rises until the next access, and kept
  // through a reset because the core side may still sample them
  always_ff @(posedge clk) begin
    if (state == Idle && startup) begin
      cross_op   <= OpControl;
      cross_data <= '0;
    end else if (write_control) begin
      cross_op   <= OpControl;
      cross_data <= {44'd0, reg_wdata[1:0]};
    end else if (write_command) begin
      cross_op   <= OpInvalidate;
      cross_data <= {reg_wdata[1:0], inv_context, inv_va_high, inv_va_low};
    end else if (write_snapshot) begin
      cross_op   <= OpSnapshot;
      cross_data <= '0;
    end else if (read_counter) begin
      cross_op   <= OpRead;
      cross_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= 1'b1;
    end else if (acknowledged) begin
      startup <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= 1'b0;
    end else if (write_command) begin
      inv_pending <= 1'b1;
    end else if (state == Cross && reg_ack) begin
      inv_pending <= 1'b0;
    end
  end

  // read data
  logic [31:0] local_word;
  logic [31:0] snapshot_word;

  always_comb begin
    case (reg_addr)
      AddressControl: local_word = {30'd0, control};
      AddressStatus: local_word = {28'd0, status_synced[3:2], status_synced[1] || inv_pending, status_synced[0]};
      AddressContext: local_word = {24'd0, inv_context};
      AddressVaLow: local_word = inv_va_low;
      AddressVaHigh: local_word = {28'd0, inv_va_high};
      default: local_word = 32'd0;
    endcase
  end

  always_comb begin
    snapshot_word = 32'd0;
    for (int i = 0; i < Snapshots; i++) begin
      if (snapshot_index == 4'(i)) begin
        snapshot_word = snapshot[i];
      end
    end
  end

  // snapshot words are taken at the edges that see the acknowledgement, until reg_ack rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (acknowledged && !reg_ack && cross_op == OpRead) begin
      reg_rdata <= snapshot_word;
    end else if (read_local) begin
      reg_rdata <= local_word;
    end
  end

endmodule
