// Sticky error flags of the core and their clear handshake.
module sticky_flags (
  input  logic        rst_n,

  // BUS CLOCK SIDE
  input  logic        bus_clock,
  input  logic        regs_reset_n,
  input  logic        core_clock_seen,
  input  logic        clear_write,
  output logic        clear_busy,
  output logic [7:0]  flags_framing,
  output logic [15:0] flags_estimate,
  output logic [7:0]  flags_slip,

  // CORE CLOCK SIDE
  input  logic        core_clock,
  input  logic        handshake_reset_n,
  input  logic        core_reset_n,
  input  logic [7:0]  status_framing,
  input  logic [7:0]  status_hold,
  input  logic [7:0]  status_slip,
  input  logic [7:0]  estimate_missed
);

  logic clear_request;
  logic clear_ack;

  // CLEAR REQUEST
  logic ack_synced;
  logic ack_seen;

  bit_sync u_ack_sync (
    .clock  (bus_clock),
    .reset_n(regs_reset_n),
    .d      (clear_ack),
    .q      (ack_synced)
  );

  assign ack_seen = ack_synced & core_clock_seen;

  always_ff @(posedge bus_clock) begin
    if (!regs_reset_n) begin
      clear_request <= 1'b0;
    end else if (clear_write) begin
      clear_request <= 1'b1;
    end else if (ack_seen) begin
      clear_request <= 1'b0;
    end
  end

  assign clear_busy = clear_request | ack_seen;

  // CLEAR TAKE
  logic request_synced;
  logic take;

  bit_sync u_request_sync (
    .clock  (core_clock),
    .reset_n(rst_n),
    .d      (clear_request),
    .q      (request_synced)
  );

  assign take = request_synced & ~clear_ack;

  always_ff @(posedge core_clock) begin
    if (!handshake_reset_n) begin
      clear_ack <= 1'b0;
    end else if (take) begin
      clear_ack <= 1'b1;
    end else if (!request_synced) begin
      clear_ack <= 1'b0;
    end
  end

  // EVENT REGISTERS
  logic [7:0] framing_event;
  logic [7:0] hold_event;
  logic [7:0] slip_event;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      framing_event <= '0;
      hold_event <= '0;
      slip_event <= '0;
    end else begin
      framing_event <= status_framing;
      hold_event <= status_hold;
      slip_event <= status_slip;
    end
  end

  // STICKY FLAGS
  logic [31:0] flags;
  logic [31:0] events;

  assign events = {slip_event, hold_event, estimate_missed, framing_event};

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~{32{take}}) | events;
    end
  end

  // FLAG SYNCHRONIZERS
  // Like the acknowledge synchronizer, these reset on bus clock edges because the bus reads them.
  logic [31:0] flags_synced;

  for (genvar i = 0; i < 32; i++) begin : g_flag_sync
    bit_sync u_sync (
      .clock  (bus_clock),
      .reset_n(regs_reset_n),
      .d      (flags[i]),
      .q      (flags_synced[i])
    );
  end

  assign flags_framing = flags_synced[7:0];
  assign flags_estimate = flags_synced[23:8];
  assign flags_slip = flags_synced[31:24];

endmodule
