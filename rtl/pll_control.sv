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

  logic       release_enable;
  logic       restart;
  logic [3:0] count;
  logic       released;
  logic       running;
  logic       lock_previous;

  // SYNCHRONIZERS
  // scan_mode resets the release state without a clock edge, because scan_clk may stand still while
  // it is high. Its fall is then synchronized like the release of rst_n.
  reset_sync u_release_sync (
    .clock        (clock),
    .async_reset_n(rst_n & ~scan_mode),
    .sync_reset_n (release_enable)
  );

  bit_sync u_lock_sync (
    .clock  (clock),
    .reset_n(regs_reset_n),
    .d      (lock),
    .q      (lock_synced)
  );

  // RELEASE COUNT
  assign restart = ~release_enable | ~regs_reset_n | hold | setting_write;

  always_ff @(posedge clock) begin
    if (restart) begin
      count <= 4'd0;
    end else if (count != 4'd15) begin
      count <= count + 4'd1;
    end
  end

  // The reset is held while scan_mode is high, and a flop with an asynchronous reset has no scan twin
  // in the kit, so no shift can leave this flop set.
  always_ff @(posedge clock or negedge release_enable) begin
    if (!release_enable) begin
      released <= 1'b0;
    end else begin
      released <= ~restart & (count == 4'd15);
    end
  end

  // The raw scan_mode holds the PLL in reset from the moment it rises.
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
