// PLL reset release and lock monitoring on the bus clock.
module pll_control (
  input  logic clock,
  input  logic rst_n,
  input  logic regs_reset_n,
  input  logic scan_mode,
  input  logic hold,
  input  logic setting_write,
  input  logic lock,
  input  logic lock_lost_clear,
  output logic pll_reset_n,
  output logic lock_synced,
  output logic lock_lost
);

  logic       scan_synced;
  logic [3:0] count;
  logic       released;
  logic       running;
  logic       lock_previous;

  // SYNCHRONIZERS
  bit_sync u_scan_sync (
    .clock  (clock),
    .reset_n(rst_n),
    .d      (scan_mode),
    .q      (scan_synced)
  );

  bit_sync u_lock_sync (
    .clock  (clock),
    .reset_n(regs_reset_n),
    .d      (lock),
    .q      (lock_synced)
  );

  // RELEASE COUNT
  always_ff @(posedge clock) begin
    if (!regs_reset_n || hold || setting_write || scan_synced) begin
      count <= 4'd0;
      released <= 1'b0;
    end else begin
      if (count != 4'd15) begin
        count <= count + 4'd1;
      end
      released <= (count == 4'd15);
    end
  end

  // The raw scan_mode keeps the PLL in reset during shift, whatever the
  // scan flops of this block hold.
  assign running = released & ~scan_mode;
  assign pll_reset_n = running;

  // LOCK LOST
  always_ff @(posedge clock) begin
    if (!regs_reset_n) begin
      lock_previous <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_previous <= lock_synced;
      lock_lost <= (lock_lost & ~lock_lost_clear) | (lock_previous & ~lock_synced & running);
    end
  end

endmodule
