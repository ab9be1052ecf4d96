// AHB-Lite slave with the register file and the holding registers.
module ahb_registers (
  input  logic             clock,
  input  logic             hresetn,
  input  logic             regs_reset_n,
  input  logic             scan_en,

  // AHB-LITE
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,

  // STATUS INPUTS
  input  logic             apply_busy,
  input  logic             clear_busy,
  input  logic             pll_locked,
  input  logic             core_in_reset,
  input  logic             core_ready,
  input  logic             lock_lost,
  input  logic [7:0]       flags_framing,
  input  logic [15:0]      flags_estimate,
  input  logic [7:0]       flags_slip,

  // CONTROL OUTPUTS
  output logic             apply_write,
  output logic             clear_write,
  output logic             control_write_pending,
  output logic             lock_lost_clear,
  output logic             setting_write,
  output logic [19:0]      pll_setting,
  output logic             pll_hold,

  // HOLDING REGISTERS
  output logic [7:0][15:0] holding_offset,
  output logic [7:0]       holding_enable,
  output logic [3:0]       holding_kp_shift,
  output logic [3:0]       holding_ki_shift,
  output logic [2:0]       holding_window
);

  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_PLL_SETTING = 10'h003;
  localparam logic [9:0] WORD_PLL_CONTROL = 10'h004;
  localparam logic [9:0] WORD_ENABLE      = 10'h010;
  localparam logic [9:0] WORD_LOOP_GAIN   = 10'h011;
  localparam logic [9:0] WORD_WINDOW      = 10'h012;
  localparam logic [9:0] WORD_FRAMING     = 10'h014;
  localparam logic [9:0] WORD_ESTIMATE    = 10'h015;
  localparam logic [9:0] WORD_SLIP        = 10'h016;

  localparam logic [31:0] IDENTIFICATION = 32'h4350_5231;
  localparam logic [19:0] SETTING_RESET  = 20'h0_0A41;
  localparam logic [7:0]  GAIN_RESET     = 8'hA4;
  localparam logic [2:0]  WINDOW_RESET   = 3'd4;

  // REGISTER FILE
  logic [7:0][15:0] offset;
  logic [7:0]       lane_enable;
  logic [7:0]       loop_gain;
  logic [2:0]       window;

  // DATA PHASE STATE
  logic       phase_active;   // first data-phase cycle, no error yet
  logic       phase_wait;     // that cycle is a wait for the value check
  logic       phase_finish;   // closing cycle of a checked write
  logic       error_first;
  logic       error_second;
  logic       phase_write;
  logic [9:0] phase_word;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       take;
  logic       is_id;
  logic       is_control;
  logic       is_status;
  logic       is_pll_setting;
  logic       is_pll_control;
  logic       is_offset;
  logic       is_enable;
  logic       is_loop_gain;
  logic       is_window;
  logic       is_flags;
  logic       mapped;
  logic       size_ok;

  assign word = haddr[11:2];
  assign take = hsel & hready & htrans[1];

  assign is_id = (word == WORD_ID);
  assign is_control = (word == WORD_CONTROL);
  assign is_status = (word == WORD_STATUS);
  assign is_pll_setting = (word == WORD_PLL_SETTING);
  assign is_pll_control = (word == WORD_PLL_CONTROL);
  assign is_offset = (word[9:3] == 7'd1);
  assign is_enable = (word == WORD_ENABLE);
  assign is_loop_gain = (word == WORD_LOOP_GAIN);
  assign is_window = (word == WORD_WINDOW);
  assign is_flags = (word == WORD_FRAMING) | (word == WORD_ESTIMATE) | (word == WORD_SLIP);

  assign mapped = is_id | is_control | is_status | is_pll_setting | is_pll_control
                | is_offset | is_enable | is_loop_gain | is_window | is_flags;
  assign size_ok = (hsize == 3'd2) & (haddr[1:0] == 2'd0);

  // DATA PHASE OUTCOME
  logic reset_hit;
  logic value_error;
  logic commit;
  logic check_failed;

  // A reset of the register file during the data phase turns that cycle
  // into the first ERROR cycle, so the transfer never completes with OKAY
  // against a register file in reset. regs_reset_n reaches hreadyout and
  // hresp without a register, so it must change on bus clock edges only.
  assign reset_hit = (phase_active | phase_finish) & ~regs_reset_n;

  always_comb begin
    if (phase_word == WORD_WINDOW) begin
      value_error = hwdata[2] & hwdata[1];
    end else begin
      value_error = (hwdata[0] & apply_busy) | (hwdata[1] & clear_busy);
    end
  end

  // A checked write acts at the end of its closing cycle, when it completes, so hresetn sampled low
  // in its wait cycle or its closing cycle drops it. The master holds hwdata through the wait state.
  assign commit = hresetn & regs_reset_n & phase_write & ((phase_active & ~phase_wait) | phase_finish);
  assign check_failed = phase_active & phase_wait & regs_reset_n & value_error;

  // EARLY ERROR AND CHECK
  logic control_in_flight;
  logic hold_next;
  logic early_error;
  logic needs_check;

  assign control_in_flight = (phase_active | phase_finish) & phase_write & (phase_word == WORD_CONTROL);
  assign hold_next = (commit & (phase_word == WORD_PLL_CONTROL)) ? hwdata[0] : pll_hold;

  assign early_error = ~size_ok
                     | ~mapped
                     | (hwrite & (is_id | is_flags))
                     | ~regs_reset_n
                     | (is_flags & core_in_reset)
                     | (hwrite & is_pll_setting & ~hold_next);

  // Writes whose acceptance depends on the data get one wait state, because
  // hwdata arrives too late in the cycle to decide the first response cycle.
  assign needs_check = hwrite & (is_window | (is_control & (apply_busy | clear_busy | control_in_flight)));

  assign control_write_pending = (take & hwrite & is_control) | control_in_flight;

  // RESPONSE STATE
  always_ff @(posedge clock) begin
    if (!hresetn) begin
      phase_active <= 1'b0;
      phase_wait <= 1'b0;
      phase_finish <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
      phase_write <= 1'b0;
      phase_word <= '0;
    end else begin
      phase_active <= 1'b0;
      phase_wait <= 1'b0;
      phase_finish <= phase_active & phase_wait & regs_reset_n & ~value_error;
      error_first <= check_failed;
      error_second <= error_first | reset_hit;
      if (take) begin
        phase_write <= hwrite;
        phase_word <= word;
        if (early_error) begin
          error_first <= 1'b1;
        end else begin
          phase_active <= 1'b1;
          phase_wait <= needs_check;
        end
      end
    end
  end

  assign hreadyout = ~(error_first | reset_hit | (phase_active & phase_wait));
  assign hresp = error_first | error_second | reset_hit;

  // WRITE STROBES
  assign apply_write = commit & (phase_word == WORD_CONTROL) & hwdata[0];
  assign clear_write = commit & (phase_word == WORD_CONTROL) & hwdata[1];
  assign lock_lost_clear = commit & (phase_word == WORD_STATUS) & hwdata[8];
  assign setting_write = commit & (phase_word == WORD_PLL_SETTING);

  // CLOCK GATE
  // Every register below loads on a committed write or the reset.
  logic gate_enable;
  logic gated_clock;

  assign gate_enable = commit | ~regs_reset_n;

  clock_gate u_gate (
    .clock_in   (clock),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .clock_out  (gated_clock)
  );

  // REGISTER WRITES
  always_ff @(posedge gated_clock) begin
    if (!regs_reset_n) begin
      offset <= '0;
      lane_enable <= 8'hFF;
      loop_gain <= GAIN_RESET;
      window <= WINDOW_RESET;
      pll_setting <= SETTING_RESET;
      pll_hold <= 1'b0;
    end else if (commit) begin
      if (phase_word[9:3] == 7'd1) begin
        offset[phase_word[2:0]] <= hwdata[15:0];
      end
      if (phase_word == WORD_ENABLE) begin
        lane_enable <= hwdata[7:0];
      end
      if (phase_word == WORD_LOOP_GAIN) begin
        loop_gain <= hwdata[7:0];
      end
      if (phase_word == WORD_WINDOW) begin
        window <= hwdata[2:0];
      end
      if (phase_word == WORD_PLL_SETTING) begin
        pll_setting <= hwdata[19:0];
      end
      if (phase_word == WORD_PLL_CONTROL) begin
        pll_hold <= hwdata[0];
      end
    end
  end

  // HOLDING REGISTERS
  // These are read in the core clock domain while the apply request is
  // high, and change only on an accepted apply, which needs the handshake
  // to be idle.
  always_ff @(posedge gated_clock) begin
    if (!regs_reset_n) begin
      holding_offset <= '0;
      holding_enable <= 8'hFF;
      holding_kp_shift <= GAIN_RESET[3:0];
      holding_ki_shift <= GAIN_RESET[7:4];
      holding_window <= WINDOW_RESET;
    end else if (apply_write) begin
      holding_offset <= offset;
      holding_enable <= lane_enable;
      holding_kp_shift <= loop_gain[3:0];
      holding_ki_shift <= loop_gain[7:4];
      holding_window <= window;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (phase_word)
      WORD_ID:          read_data = IDENTIFICATION;
      WORD_STATUS:      read_data = {23'd0, lock_lost, 3'd0, core_ready, core_in_reset, pll_locked, clear_busy, apply_busy};
      WORD_PLL_SETTING: read_data = {12'd0, pll_setting};
      WORD_PLL_CONTROL: read_data = {31'd0, pll_hold};
      WORD_ENABLE:      read_data = {24'd0, lane_enable};
      WORD_LOOP_GAIN:   read_data = {24'd0, loop_gain};
      WORD_WINDOW:      read_data = {29'd0, window};
      WORD_FRAMING:     read_data = {24'd0, flags_framing};
      WORD_ESTIMATE:    read_data = {16'd0, flags_estimate};
      WORD_SLIP:        read_data = {24'd0, flags_slip};
      default: begin
        if (phase_word[9:3] == 7'd1) begin
          read_data = {16'd0, offset[phase_word[2:0]]};
        end
      end
    endcase
  end

  assign hrdata = (phase_active & ~phase_write) ? read_data : '0;

endmodule
