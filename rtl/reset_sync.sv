// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  bit_sync u_sync (
    .clock  (clock),
    .reset_n(async_reset_n),
    .d      (1'b1),
    .q      (sync_reset_n)
  );

endmodule
