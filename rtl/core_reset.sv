// Core-domain reset from rst_n and PLL lock, pipelined to the partitions.
module core_reset (
  input  logic       clock,
  input  logic       rst_n,
  input  logic       lock,
  output logic       handshake_reset_n,   // rst_n alone, for the handshakes
  output logic       core_reset_n,        // top core logic
  output logic [7:0] partition_reset_n
);

  logic lock_synced;
  logic stage_1;
  logic stage_2;

  // SYNCHRONIZERS
  reset_sync u_reset_sync (
    .clock        (clock),
    .async_reset_n(rst_n),
    .sync_reset_n (handshake_reset_n)
  );

  bit_sync u_lock_sync (
    .clock  (clock),
    .reset_n(rst_n),
    .d      (lock),
    .q      (lock_synced)
  );

  // PIPELINE
  // Every stage also takes the synchronized rst_n, so a subsystem reset is
  // complete after the first clock edge while a loss of lock still walks
  // through all three stages.
  always_ff @(posedge clock) begin
    stage_1 <= handshake_reset_n & lock_synced;
    stage_2 <= handshake_reset_n & stage_1;
    core_reset_n <= handshake_reset_n & stage_2;
    partition_reset_n <= {8{handshake_reset_n & stage_2}};
  end

endmodule
