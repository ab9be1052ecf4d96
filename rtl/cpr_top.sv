// Top level of the CPR subsystem: eight partitions, fusion, registers and PLL.
module cpr_top (
  // SYMBOL LANES
  input  logic [7:0]   sym_in_valid,
  input  logic [7:0]   sym_in_pilot,
  input  logic [511:0] sym_in_data,
  output logic [7:0]   sym_out_valid,
  output logic [511:0] sym_out_data,
  output logic         core_ready,

  // CLOCKS AND RESETS
  output logic         clk_to_eq,
  output logic         clk_to_dm,
  input  logic         ref_clk,
  input  logic         rst_n,
  output logic         pll_lock,
  input  logic         hclk,
  input  logic         hresetn,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // CLOCK ROOTS
  logic pll_clock;
  logic clk_core;
  logic bus_clock;

  clock_mux u_core_clock_mux (
    .clock_0  (pll_clock),
    .clock_1  (scan_clk),
    .select   (scan_mode),
    .clock_out(clk_core)
  );

  clock_mux u_bus_clock_mux (
    .clock_0  (hclk),
    .clock_1  (scan_clk),
    .select   (scan_mode),
    .clock_out(bus_clock)
  );

  assign clk_to_eq = clk_core;
  assign clk_to_dm = clk_core;

  // PLL
  logic        pll_reset_n;
  logic [19:0] pll_setting;

  cpr_pll u_pll (
    .ref_clk(ref_clk),
    .reset_n(pll_reset_n),
    .setting(pll_setting),
    .clk_out(pll_clock),
    .lock   (pll_lock)
  );

  // RESETS
  logic       regs_reset_n;
  logic       handshake_reset_n;
  logic       core_reset_n;
  logic [7:0] partition_reset_n;

  // This synchronizer has no reset, so the register file's reset also asserts on a bus clock edge.
  // It reaches the AHB-Lite response and read data, which must move with hclk alone.
  bit_sync u_bus_reset_sync (
    .clock  (bus_clock),
    .reset_n(1'b1),
    .d      (rst_n),
    .q      (regs_reset_n)
  );

  core_reset u_core_reset (
    .clock            (clk_core),
    .rst_n            (rst_n),
    .lock             (pll_lock),
    .handshake_reset_n(handshake_reset_n),
    .core_reset_n     (core_reset_n),
    .partition_reset_n(partition_reset_n)
  );

  // PLL CONTROL
  logic pll_hold;
  logic setting_write;
  logic lock_synced;
  logic lock_lost;
  logic lock_lost_clear;

  pll_control u_pll_control (
    .clock          (bus_clock),
    .rst_n          (rst_n),
    .regs_reset_n   (regs_reset_n),
    .scan_mode      (scan_mode),
    .hold           (pll_hold),
    .setting_write  (setting_write),
    .lock           (pll_lock),
    .lock_lost_clear(lock_lost_clear),
    .pll_reset_n    (pll_reset_n),
    .lock_synced    (lock_synced),
    .lock_lost      (lock_lost)
  );

  // REGISTERS
  logic             apply_busy;
  logic             clear_busy;
  logic             core_in_reset;
  logic             core_ready_synced;
  logic [7:0]       flags_framing;
  logic [15:0]      flags_estimate;
  logic [7:0]       flags_slip;
  logic             apply_write;
  logic             clear_write;
  logic             control_write_pending;
  logic [7:0][15:0] holding_offset;
  logic [7:0]       holding_enable;
  logic [3:0]       holding_kp_shift;
  logic [3:0]       holding_ki_shift;
  logic [2:0]       holding_window;

  // Burst type and protection are not used by this slave.
  ahb_registers u_registers (
    .clock                (bus_clock),
    .hresetn              (hresetn),
    .regs_reset_n         (regs_reset_n),
    .scan_en              (scan_en),
    .hsel                 (ahb_hsel),
    .haddr                (ahb_haddr),
    .htrans               (ahb_htrans),
    .hwrite               (ahb_hwrite),
    .hsize                (ahb_hsize),
    .hwdata               (ahb_hwdata),
    .hready               (ahb_hready),
    .hreadyout            (ahb_hreadyout),
    .hresp                (ahb_hresp),
    .hrdata               (ahb_hrdata),
    .apply_busy           (apply_busy),
    .clear_busy           (clear_busy),
    .pll_locked           (lock_synced),
    .core_in_reset        (core_in_reset),
    .core_ready           (core_ready_synced),
    .lock_lost            (lock_lost),
    .flags_framing        (flags_framing),
    .flags_estimate       (flags_estimate),
    .flags_slip           (flags_slip),
    .apply_write          (apply_write),
    .clear_write          (clear_write),
    .control_write_pending(control_write_pending),
    .lock_lost_clear      (lock_lost_clear),
    .setting_write        (setting_write),
    .pll_setting          (pll_setting),
    .pll_hold             (pll_hold),
    .holding_offset       (holding_offset),
    .holding_enable       (holding_enable),
    .holding_kp_shift     (holding_kp_shift),
    .holding_ki_shift     (holding_ki_shift),
    .holding_window       (holding_window)
  );

  // APPLY
  logic             core_clock_seen;
  logic             timer_running;
  logic             block_start;
  logic [7:0][15:0] shadow_offset;
  logic [7:0]       shadow_enable;
  logic [7:0]       cfg_enable;
  logic [7:0][2:0]  cfg_window;
  logic [7:0][3:0]  cfg_kp_shift;
  logic [7:0][3:0]  cfg_ki_shift;
  logic [7:0]       cfg_apply;

  config_apply u_config (
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .bus_clock            (bus_clock),
    .regs_reset_n         (regs_reset_n),
    .lock_synced          (lock_synced),
    .apply_write          (apply_write),
    .control_write_pending(control_write_pending),
    .holding_offset       (holding_offset),
    .holding_enable       (holding_enable),
    .holding_kp_shift     (holding_kp_shift),
    .holding_ki_shift     (holding_ki_shift),
    .holding_window       (holding_window),
    .core_clock_seen      (core_clock_seen),
    .apply_busy           (apply_busy),
    .core_in_reset        (core_in_reset),
    .core_ready_synced    (core_ready_synced),
    .core_clock           (clk_core),
    .handshake_reset_n    (handshake_reset_n),
    .core_reset_n         (core_reset_n),
    .timer_running        (timer_running),
    .block_start          (block_start),
    .shadow_offset        (shadow_offset),
    .shadow_enable        (shadow_enable),
    .cfg_enable           (cfg_enable),
    .cfg_window           (cfg_window),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
    .cfg_apply            (cfg_apply),
    .core_ready           (core_ready)
  );

  // STICKY FLAGS
  logic [7:0] status_valid;
  logic [7:0] status_framing;
  logic [7:0] status_hold;
  logic [7:0] status_slip;
  logic [7:0] estimate_missed;

  sticky_flags u_flags (
    .rst_n            (rst_n),
    .bus_clock        (bus_clock),
    .regs_reset_n     (regs_reset_n),
    .core_clock_seen  (core_clock_seen),
    .clear_write      (clear_write),
    .clear_busy       (clear_busy),
    .flags_framing    (flags_framing),
    .flags_estimate   (flags_estimate),
    .flags_slip       (flags_slip),
    .core_clock       (clk_core),
    .handshake_reset_n(handshake_reset_n),
    .core_reset_n     (core_reset_n),
    .status_framing   (status_framing),
    .status_hold      (status_hold),
    .status_slip      (status_slip),
    .estimate_missed  (estimate_missed)
  );

  // BLOCK TIMER
  logic [7:0]      blk_strobe;
  logic [7:0][7:0] blk_index;
  logic            fusion_sample;
  logic            fusion_start;
  logic [7:0]      fusion_block;
  logic            fusion_first;

  block_timer u_timer (
    .clock        (clk_core),
    .reset_n      (core_reset_n),
    .status_valid (status_valid),
    .lane_enable  (shadow_enable),
    .running      (timer_running),
    .block_start  (block_start),
    .blk_strobe   (blk_strobe),
    .blk_index    (blk_index),
    .fusion_sample(fusion_sample),
    .fusion_start (fusion_start),
    .fusion_block (fusion_block),
    .fusion_first (fusion_first)
  );

  // FUSION
  logic [7:0]        est_out_valid;
  logic [7:0][7:0]   est_out_block;
  logic [7:0][127:0] est_out_data;
  logic [7:0]        est_in_valid;
  logic [7:0][7:0]   est_in_block;
  logic [7:0][127:0] est_in_data;

  fusion_engine u_fusion (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .sample         (fusion_sample),
    .start          (fusion_start),
    .block          (fusion_block),
    .first          (fusion_first),
    .lane_enable    (shadow_enable),
    .lane_offset    (shadow_offset),
    .est_out_valid  (est_out_valid),
    .est_out_block  (est_out_block),
    .est_out_data   (est_out_data),
    .est_in_valid   (est_in_valid),
    .est_in_block   (est_in_block),
    .est_in_data    (est_in_data),
    .estimate_missed(estimate_missed)
  );

  // PARTITIONS
  tracker u_tracker_0 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[0]),
    .sym_in_valid  (sym_in_valid[0]),
    .sym_in_pilot  (sym_in_pilot[0]),
    .sym_in_data   (sym_in_data[63:0]),
    .sym_out_valid (sym_out_valid[0]),
    .sym_out_data  (sym_out_data[63:0]),
    .blk_strobe    (blk_strobe[0]),
    .blk_index     (blk_index[0]),
    .est_out_valid (est_out_valid[0]),
    .est_out_block (est_out_block[0]),
    .est_out_data  (est_out_data[0]),
    .est_in_valid  (est_in_valid[0]),
    .est_in_block  (est_in_block[0]),
    .est_in_data   (est_in_data[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_window    (cfg_window[0]),
    .cfg_kp_shift  (cfg_kp_shift[0]),
    .cfg_ki_shift  (cfg_ki_shift[0]),
    .cfg_apply     (cfg_apply[0]),
    .status_valid  (status_valid[0]),
    .status_framing(status_framing[0]),
    .status_hold   (status_hold[0]),
    .status_slip   (status_slip[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  tracker u_tracker_1 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[1]),
    .sym_in_valid  (sym_in_valid[1]),
    .sym_in_pilot  (sym_in_pilot[1]),
    .sym_in_data   (sym_in_data[127:64]),
    .sym_out_valid (sym_out_valid[1]),
    .sym_out_data  (sym_out_data[127:64]),
    .blk_strobe    (blk_strobe[1]),
    .blk_index     (blk_index[1]),
    .est_out_valid (est_out_valid[1]),
    .est_out_block (est_out_block[1]),
    .est_out_data  (est_out_data[1]),
    .est_in_valid  (est_in_valid[1]),
    .est_in_block  (est_in_block[1]),
    .est_in_data   (est_in_data[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_window    (cfg_window[1]),
    .cfg_kp_shift  (cfg_kp_shift[1]),
    .cfg_ki_shift  (cfg_ki_shift[1]),
    .cfg_apply     (cfg_apply[1]),
    .status_valid  (status_valid[1]),
    .status_framing(status_framing[1]),
    .status_hold   (status_hold[1]),
    .status_slip   (status_slip[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  tracker u_tracker_2 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[2]),
    .sym_in_valid  (sym_in_valid[2]),
    .sym_in_pilot  (sym_in_pilot[2]),
    .sym_in_data   (sym_in_data[191:128]),
    .sym_out_valid (sym_out_valid[2]),
    .sym_out_data  (sym_out_data[191:128]),
    .blk_strobe    (blk_strobe[2]),
    .blk_index     (blk_index[2]),
    .est_out_valid (est_out_valid[2]),
    .est_out_block (est_out_block[2]),
    .est_out_data  (est_out_data[2]),
    .est_in_valid  (est_in_valid[2]),
    .est_in_block  (est_in_block[2]),
    .est_in_data   (est_in_data[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_window    (cfg_window[2]),
    .cfg_kp_shift  (cfg_kp_shift[2]),
    .cfg_ki_shift  (cfg_ki_shift[2]),
    .cfg_apply     (cfg_apply[2]),
    .status_valid  (status_valid[2]),
    .status_framing(status_framing[2]),
    .status_hold   (status_hold[2]),
    .status_slip   (status_slip[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  tracker u_tracker_3 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[3]),
    .sym_in_valid  (sym_in_valid[3]),
    .sym_in_pilot  (sym_in_pilot[3]),
    .sym_in_data   (sym_in_data[255:192]),
    .sym_out_valid (sym_out_valid[3]),
    .sym_out_data  (sym_out_data[255:192]),
    .blk_strobe    (blk_strobe[3]),
    .blk_index     (blk_index[3]),
    .est_out_valid (est_out_valid[3]),
    .est_out_block (est_out_block[3]),
    .est_out_data  (est_out_data[3]),
    .est_in_valid  (est_in_valid[3]),
    .est_in_block  (est_in_block[3]),
    .est_in_data   (est_in_data[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_window    (cfg_window[3]),
    .cfg_kp_shift  (cfg_kp_shift[3]),
    .cfg_ki_shift  (cfg_ki_shift[3]),
    .cfg_apply     (cfg_apply[3]),
    .status_valid  (status_valid[3]),
    .status_framing(status_framing[3]),
    .status_hold   (status_hold[3]),
    .status_slip   (status_slip[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  tracker u_tracker_4 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[4]),
    .sym_in_valid  (sym_in_valid[4]),
    .sym_in_pilot  (sym_in_pilot[4]),
    .sym_in_data   (sym_in_data[319:256]),
    .sym_out_valid (sym_out_valid[4]),
    .sym_out_data  (sym_out_data[319:256]),
    .blk_strobe    (blk_strobe[4]),
    .blk_index     (blk_index[4]),
    .est_out_valid (est_out_valid[4]),
    .est_out_block (est_out_block[4]),
    .est_out_data  (est_out_data[4]),
    .est_in_valid  (est_in_valid[4]),
    .est_in_block  (est_in_block[4]),
    .est_in_data   (est_in_data[4]),
    .cfg_enable    (cfg_enable[4]),
    .cfg_window    (cfg_window[4]),
    .cfg_kp_shift  (cfg_kp_shift[4]),
    .cfg_ki_shift  (cfg_ki_shift[4]),
    .cfg_apply     (cfg_apply[4]),
    .status_valid  (status_valid[4]),
    .status_framing(status_framing[4]),
    .status_hold   (status_hold[4]),
    .status_slip   (status_slip[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  tracker u_tracker_5 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[5]),
    .sym_in_valid  (sym_in_valid[5]),
    .sym_in_pilot  (sym_in_pilot[5]),
    .sym_in_data   (sym_in_data[383:320]),
    .sym_out_valid (sym_out_valid[5]),
    .sym_out_data  (sym_out_data[383:320]),
    .blk_strobe    (blk_strobe[5]),
    .blk_index     (blk_index[5]),
    .est_out_valid (est_out_valid[5]),
    .est_out_block (est_out_block[5]),
    .est_out_data  (est_out_data[5]),
    .est_in_valid  (est_in_valid[5]),
    .est_in_block  (est_in_block[5]),
    .est_in_data   (est_in_data[5]),
    .cfg_enable    (cfg_enable[5]),
    .cfg_window    (cfg_window[5]),
    .cfg_kp_shift  (cfg_kp_shift[5]),
    .cfg_ki_shift  (cfg_ki_shift[5]),
    .cfg_apply     (cfg_apply[5]),
    .status_valid  (status_valid[5]),
    .status_framing(status_framing[5]),
    .status_hold   (status_hold[5]),
    .status_slip   (status_slip[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  tracker u_tracker_6 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[6]),
    .sym_in_valid  (sym_in_valid[6]),
    .sym_in_pilot  (sym_in_pilot[6]),
    .sym_in_data   (sym_in_data[447:384]),
    .sym_out_valid (sym_out_valid[6]),
    .sym_out_data  (sym_out_data[447:384]),
    .blk_strobe    (blk_strobe[6]),
    .blk_index     (blk_index[6]),
    .est_out_valid (est_out_valid[6]),
    .est_out_block (est_out_block[6]),
    .est_out_data  (est_out_data[6]),
    .est_in_valid  (est_in_valid[6]),
    .est_in_block  (est_in_block[6]),
    .est_in_data   (est_in_data[6]),
    .cfg_enable    (cfg_enable[6]),
    .cfg_window    (cfg_window[6]),
    .cfg_kp_shift  (cfg_kp_shift[6]),
    .cfg_ki_shift  (cfg_ki_shift[6]),
    .cfg_apply     (cfg_apply[6]),
    .status_valid  (status_valid[6]),
    .status_framing(status_framing[6]),
    .status_hold   (status_hold[6]),
    .status_slip   (status_slip[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  tracker u_tracker_7 (
    .clk           (clk_core),
    .rst_n         (partition_reset_n[7]),
    .sym_in_valid  (sym_in_valid[7]),
    .sym_in_pilot  (sym_in_pilot[7]),
    .sym_in_data   (sym_in_data[511:448]),
    .sym_out_valid (sym_out_valid[7]),
    .sym_out_data  (sym_out_data[511:448]),
    .blk_strobe    (blk_strobe[7]),
    .blk_index     (blk_index[7]),
    .est_out_valid (est_out_valid[7]),
    .est_out_block (est_out_block[7]),
    .est_out_data  (est_out_data[7]),
    .est_in_valid  (est_in_valid[7]),
    .est_in_block  (est_in_block[7]),
    .est_in_data   (est_in_data[7]),
    .cfg_enable    (cfg_enable[7]),
    .cfg_window    (cfg_window[7]),
    .cfg_kp_shift  (cfg_kp_shift[7]),
    .cfg_ki_shift  (cfg_ki_shift[7]),
    .cfg_apply     (cfg_apply[7]),
    .status_valid  (status_valid[7]),
    .status_framing(status_framing[7]),
    .status_hold   (status_hold[7]),
    .status_slip   (status_slip[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // TOP SCAN CHAINS
  // Chains 32 to 35 are stitched through the top logic in the layout.
  assign scan_out[35:32] = 4'd0;

endmodule
