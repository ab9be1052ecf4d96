// Apply handshake between the bus and core clocks, with the core shadows.
module config_apply (
  input  logic             rst_n,
  input  logic             scan_en,

  // BUS CLOCK SIDE
  input  logic             bus_clock,
  input  logic             regs_reset_n,
  input  logic             lock_synced,
  input  logic             apply_write,
  input  logic             control_write_pending,
  input  logic [7:0][15:0] holding_offset,
  input  logic [7:0]       holding_enable,
  input  logic [3:0]       holding_kp_shift,
  input  logic [3:0]       holding_ki_shift,
  input  logic [2:0]       holding_window,
  output logic             core_clock_seen,
  output logic             apply_busy,
  output logic             core_in_reset,
  output logic             core_ready_synced,

  // CORE CLOCK SIDE
  input  logic             core_clock,
  input  logic             handshake_reset_n,
  input  logic             core_reset_n,
  input  logic             timer_running,
  input  logic             block_start,
  output logic [7:0][15:0] shadow_offset,
  output logic [7:0]       shadow_enable,
  output logic [7:0]       cfg_enable,
  output logic [7:0][2:0]  cfg_window,
  output logic [7:0][3:0]  cfg_kp_shift,
  output logic [7:0][3:0]  cfg_ki_shift,
  output logic [7:0]       cfg_apply,
  output logic             core_ready
);

  localparam logic [3:0] KP_RESET = 4'h4;
  localparam logic [3:0] KI_RESET = 4'hA;
  localparam logic [2:0] WINDOW_RESET = 3'd4;

  logic apply_request;
  logic apply_ack;
  logic reload_pending;
  logic ready;

  // BUS SIDE SYNCHRONIZERS
  // These reset with the register file on bus clock edges rather than from rst_n at once, because
  // their outputs reach the bus response and the read data.
  logic ack_synced;
  logic reload_synced;
  logic active_synced;
  logic ready_synced;

  bit_sync u_ack_sync (
    .clock  (bus_clock),
    .reset_n(regs_reset_n),
    .d      (apply_ack),
    .q      (ack_synced)
  );

  bit_sync u_reload_sync (
    .clock  (bus_clock),
    .reset_n(regs_reset_n),
    .d      (reload_pending),
    .q      (reload_synced)
  );

  bit_sync u_active_sync (
    .clock  (bus_clock),
    .reset_n(regs_reset_n),
    .d      (core_reset_n),
    .q      (active_synced)
  );

  bit_sync u_ready_sync (
    .clock  (bus_clock),
    .reset_n(regs_reset_n),
    .d      (ready),
    .q      (ready_synced)
  );

  // CORE CLOCK SEEN
  // Until the PLL has locked once after rst_n, the core clock has not run
  // and the core-side handshake flops hold no reset value, so the bus side
  // ignores them.
  always_ff @(posedge bus_clock) begin
    if (!regs_reset_n) begin
      core_clock_seen <= 1'b0;
    end else if (lock_synced) begin
      core_clock_seen <= 1'b1;
    end
  end

  logic ack_seen;
  logic reload_seen;

  assign ack_seen = ack_synced & core_clock_seen;
  assign reload_seen = reload_synced & core_clock_seen;
  assign core_in_reset = ~(active_synced & lock_synced & core_clock_seen);
  assign core_ready_synced = ready_synced & core_clock_seen;

  // APPLY REQUEST
  // The automatic apply after a core reset reuses the holding registers. It
  // is not raised around a CONTROL write, which may load them.
  always_ff @(posedge bus_clock) begin
    if (!regs_reset_n) begin
      apply_request <= 1'b0;
    end else if (apply_write) begin
      apply_request <= 1'b1;
    end else if (ack_seen) begin
      apply_request <= 1'b0;
    end else if (reload_seen && !control_write_pending) begin
      apply_request <= 1'b1;
    end
  end

  assign apply_busy = apply_request | ack_seen;

  // CORE SIDE SYNCHRONIZER
  logic request_synced;

  bit_sync u_request_sync (
    .clock  (core_clock),
    .reset_n(rst_n),
    .d      (apply_request),
    .q      (request_synced)
  );

  // TAKE AND ACKNOWLEDGE
  logic take;

  assign take = request_synced & ~apply_ack & core_reset_n & (~timer_running | block_start);

  always_ff @(posedge core_clock) begin
    if (!handshake_reset_n) begin
      apply_ack <= 1'b0;
    end else if (take) begin
      apply_ack <= 1'b1;
    end else if (!request_synced) begin
      apply_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      reload_pending <= 1'b1;
    end else if (take) begin
      reload_pending <= 1'b0;
    end
  end

  // CLOCK GATE
  // The shadows load on a take or a reset, and the partition settings in
  // the cycle after, which shadow_loaded marks.
  logic shadow_loaded;
  logic gate_enable;
  logic gated_clock;

  always_ff @(posedge core_clock) begin
    shadow_loaded <= take | ~core_reset_n;
  end

  assign gate_enable = take | ~core_reset_n | shadow_loaded;

  clock_gate u_gate (
    .clock_in   (core_clock),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .clock_out  (gated_clock)
  );

  // SHADOWS
  // Holding registers cross from the bus clock here. They are stable while
  // request_synced is high.
  logic [3:0] shadow_kp_shift;
  logic [3:0] shadow_ki_shift;
  logic [2:0] shadow_window;

  always_ff @(posedge gated_clock) begin
    if (!core_reset_n) begin
      shadow_offset <= '0;
      shadow_enable <= 8'hFF;
      shadow_kp_shift <= KP_RESET;
      shadow_ki_shift <= KI_RESET;
      shadow_window <= WINDOW_RESET;
    end else if (take) begin
      shadow_offset <= holding_offset;
      shadow_enable <= holding_enable;
      shadow_kp_shift <= holding_kp_shift;
      shadow_ki_shift <= holding_ki_shift;
      shadow_window <= holding_window;
    end
  end

  // PARTITION SETTINGS
  // The apply strobe passes three registers, as the block strobe does, and
  // the settings one, so they are stable whenever cfg_apply is high.
  logic apply_stage_1;
  logic apply_stage_2;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      apply_stage_1 <= 1'b0;
      apply_stage_2 <= 1'b0;
      cfg_apply <= '0;
    end else begin
      apply_stage_1 <= take;
      apply_stage_2 <= apply_stage_1;
      cfg_apply <= {8{apply_stage_2}};
    end
  end

  // A shadow changes only at an edge that sets shadow_loaded, so these
  // copies still trail the shadows by exactly one cycle.
  always_ff @(posedge gated_clock) begin
    if (shadow_loaded) begin
      cfg_enable <= shadow_enable;
      cfg_window <= {8{shadow_window}};
      cfg_kp_shift <= {8{shadow_kp_shift}};
      cfg_ki_shift <= {8{shadow_ki_shift}};
    end
  end

  // CORE READY
  always_ff @(posedge core_clock) begin
    if (!handshake_reset_n || !core_reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~reload_pending;
    end
  end

  // The synchronized rst_n forces the pin low at once, also while the core
  // clock is stopped and the register cannot be reset.
  assign core_ready = ready & handshake_reset_n;

endmodule
