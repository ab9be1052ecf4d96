// Lane partition that tracks polarization and phase and corrects the symbols.
module tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sym_in_valid,
  input  logic         sym_in_pilot,
  input  logic [63:0]  sym_in_data,
  output logic         sym_out_valid,
  output logic [63:0]  sym_out_data,

  input  logic         blk_strobe,
  input  logic [7:0]   blk_index,

  output logic         est_out_valid,
  output logic [7:0]   est_out_block,
  output logic [127:0] est_out_data,
  input  logic         est_in_valid,
  input  logic [7:0]   est_in_block,
  input  logic [127:0] est_in_data,

  input  logic         cfg_enable,
  input  logic [2:0]   cfg_window,
  input  logic [3:0]   cfg_kp_shift,
  input  logic [3:0]   cfg_ki_shift,
  input  logic         cfg_apply,

  output logic         status_valid,
  output logic         status_framing,
  output logic         status_hold,
  output logic         status_slip,

  input  logic         scan_en,             // also opens every clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic                                 input_valid;
  logic                                 input_pilot;
  logic [63:0]                          input_data;

  logic                                 lane_enable;
  logic [2:0]                           window_log2;
  logic [3:0]                           kp_shift;
  logic [3:0]                           ki_shift;
  logic                                 window_clear;
  logic                                 lane_enable_rise;

  logic [7:0]                           ended_block;
  logic                                 block_ended;
  logic                                 upcoming_block_start;
  logic                                 upcoming_valid;
  logic                                 delayed_valid;
  logic                                 delayed_pilot;
  logic [63:0]                          delayed_data;
  logic [7:0][cpr_pkg::COEFF_WIDTH-1:0] coefficients;
  logic [15:0]                          pilot_phase;
  logic [1:0]                           pilot_number;
  logic                                 symbol_enable;
  logic [7:0][9:0]                      corrected;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_pilot <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      input_valid <= sym_in_valid;
      input_pilot <= sym_in_pilot;
      status_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= sym_in_data;
  end

  // SETTINGS
  // Reset values follow the register file, which the automatic apply after
  // every core reset loads again before output valid can rise.
  assign window_clear = cfg_apply & ((cfg_window != window_log2) | !cfg_enable);
  assign lane_enable_rise = cfg_apply & cfg_enable & !lane_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 1'b1;
      window_log2 <= 3'd4;
      kp_shift <= 4'd4;
      ki_shift <= 4'd10;
    end else if (cfg_apply) begin
      lane_enable <= cfg_enable;
      window_log2 <= cfg_window;
      kp_shift <= cfg_kp_shift;
      ki_shift <= cfg_ki_shift;
    end
  end

  // PILOT CORRELATOR
  pilot_correlator u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .input_valid    (input_valid),
    .input_pilot    (input_pilot),
    .input_symbol   (input_data[31:0]),
    .blk_strobe     (blk_strobe),
    .blk_index      (blk_index),
    .lane_enable    (lane_enable),
    .window_log2    (window_log2),
    .window_clear   (window_clear),
    .test_enable    (scan_en),
    .ended_block    (ended_block),
    .block_ended    (block_ended),
    .est_out_valid  (est_out_valid),
    .est_out_block  (est_out_block),
    .est_out_data   (est_out_data),
    .status_framing (status_framing)
  );

  // DELAY BUFFER
  symbol_delay u_delay (
    .clk                  (clk),
    .rst_n                (rst_n),
    .input_valid          (input_valid),
    .input_pilot          (input_pilot),
    .input_data           (input_data),
    .blk_strobe           (blk_strobe),
    .upcoming_block_start (upcoming_block_start),
    .upcoming_valid       (upcoming_valid),
    .delayed_valid        (delayed_valid),
    .delayed_pilot        (delayed_pilot),
    .delayed_data         (delayed_data)
  );

  // INTERPOLATOR
  estimate_interpolator u_interpolator (
    .clk                  (clk),
    .rst_n                (rst_n),
    .est_in_valid         (est_in_valid),
    .est_in_block         (est_in_block),
    .est_in_data          (est_in_data),
    .ended_block          (ended_block),
    .block_ended          (block_ended),
    .upcoming_block_start (upcoming_block_start),
    .upcoming_valid       (upcoming_valid),
    .delayed_valid        (delayed_valid),
    .lane_enable_rise     (lane_enable_rise),
    .test_enable          (scan_en),
    .coefficients         (coefficients),
    .pilot_phase          (pilot_phase),
    .pilot_number         (pilot_number),
    .symbol_enable        (symbol_enable),
    .status_hold          (status_hold)
  );

  // CORRECTOR
  jones_corrector u_corrector (
    .clk          (clk),
    .symbols      (delayed_data),
    .coefficients (coefficients),
    .corrected    (corrected)
  );

  // REFINER
  phase_refiner u_refiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .corrected     (corrected),
    .pilot_phase   (pilot_phase),
    .symbol_enable (symbol_enable),
    .symbol_pilot  (delayed_pilot),
    .pilot_number  (pilot_number),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .sym_out_valid (sym_out_valid),
    .sym_out_data  (sym_out_data),
    .status_slip   (status_slip)
  );

  // SCAN
  // The chains are stitched in the layout, so the pins are only held here.
  assign scan_out = '0;

endmodule
