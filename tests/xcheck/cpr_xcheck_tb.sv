`timescale 1ns/1ps

module cpr_xcheck_tb;

  // CLOCKS AND RESETS

  logic ref_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  always #3.2 ref_clk = ~ref_clk;
  always #1.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  // DEVICE UNDER TEST

  logic         pll_lock;
  logic         clk_to_eq;
  logic         clk_to_dm;
  logic         core_ready;
  logic [7:0]   sym_in_valid = '0;
  logic [7:0]   sym_in_pilot = '0;
  logic [511:0] sym_in_data = '0;
  logic [7:0]   sym_out_valid;
  logic [511:0] sym_out_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [35:0]  scan_out;

  cpr_top dut (
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pll_lock      (pll_lock),
    .clk_to_eq     (clk_to_eq),
    .clk_to_dm     (clk_to_dm),
    .core_ready    (core_ready),
    .sym_in_valid  (sym_in_valid),
    .sym_in_pilot  (sym_in_pilot),
    .sym_in_data   (sym_in_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_data  (sym_out_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'h3),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS

  int unknowns = 0;
  bit checking = 0;
  logic [14:0] controls;

  assign controls = {sym_out_valid, core_ready, ahb_hreadyout, ahb_hresp, pll_lock, clk_to_eq, clk_to_dm};

  // Both clocks sample, so a stopped core clock still gets checked.
  always @(posedge hclk or posedge clk_to_dm) begin
    if (checking && $isunknown(controls)) begin
      if (unknowns < 10) $display("unknown control output at %0t: %b", $time, controls);
      unknowns = unknowns + 1;
    end
  end

  // TRAFFIC
  // Lanes send 16QAM levels from a block start, with the pilot on symbol 0.

  bit sending = 0;
  int block_cycle = 0;
  logic [31:0] lfsr = 32'h1;

  always @(posedge clk_to_eq) begin
    if (sending) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int k = 0; k < 8; k++) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          sym_in_data[64 * lane + 8 * k +: 8] <= 8'(32 * int'(lfsr[1:0]) - 48);
        end
        if ((block_cycle & 15) == 8) begin
          sym_in_data[64 * lane +: 32] <= 32'h2020_2020;
        end
      end
      sym_in_valid <= 8'hFF;
      sym_in_pilot <= ((block_cycle & 15) == 8) ? 8'hFF : 8'h00;
      block_cycle = (block_cycle + 1) & 63;
    end else begin
      sym_in_valid <= '0;
      sym_in_pilot <= '0;
    end
  end

  // WATCHDOG
  // The sequence takes about 3 us. A run that hangs must not fill the disk.
  initial begin
    #10000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

  // SEQUENCE

  initial begin
    bit hold_reset;
    int waited;

    hold_reset = $test$plusargs("hold_reset");
    #20;
    hresetn = 1;
    if (!hold_reset) rst_n = 1;

    waited = 0;
    while (core_ready !== 1'b1 && waited < 2000) begin
      #1;
      waited++;
    end
    checking = 1;
    if (core_ready !== 1'b1) $display("core_ready is %b after reset", core_ready);

    repeat (20) @(posedge hclk);
    sending = 1;
    #400;
    sending = 0;
    #200;

    if (core_ready !== 1'b1 || unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknowns);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
