package cpr_stimulus_pkg;

  import cpr_pkg::*;

  localparam real PI = 3.14159265358979;

  // RANDOM NUMBERS

  class cpr_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0) state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function real uniform();
      return real'(next() >> 8) / 16777216.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gaussian();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 4; i++) sum += uniform();
      return (sum - 2.0) * 1.7320508;
    endfunction

    function int level();
      return 32 * int'(next() % 4) - 48;
    endfunction
  endclass

  // TRANSMITTED SYMBOLS OF ONE CYCLE

  typedef struct packed {
    logic [7:0]   valid;
    logic [7:0]   pilot;
    logic [511:0] data;
  } lane_symbols_t;

  // CHANNEL AND EQUALIZER OUTPUT

  class cpr_channel;
    cpr_random random;

    real h_re [LANES][4];            // XX, XY, YX, YY
    real h_im [LANES][4];
    real lane_offset [LANES];        // radians, as calibrated
    real lane_phase [LANES];         // radians added to one lane after calibration
    real common_phase;
    real phase_step_size;            // radians of random walk per symbol
    real frequency_offset;           // radians per symbol, a steady laser offset
    real noise;                      // per component, in LSB

    // Subcarriers share the fibre, so the rotation and gain change slowly
    // from lane to lane. The fusion smooths across neighbours on that basis.
    function new(int unsigned seed);
      real base_angle;
      real base_spin;
      real gain_phase;
      real angle;
      real spin;
      real gain;
      real loss;
      random = new(seed);
      common_phase = 2.0 * PI * random.uniform();
      phase_step_size = 0.004;
      frequency_offset = 0.0;
      noise = 1.2;
      base_angle = 0.5 * PI * random.uniform();
      base_spin = 2.0 * PI * random.uniform();
      gain_phase = 2.0 * PI * random.uniform();
      for (int i = 0; i < LANES; i++) begin
        angle = base_angle + 0.03 * (i - 3.5) + 0.01 * random.gaussian();
        spin = base_spin + 0.05 * (i - 3.5) + 0.01 * random.gaussian();
        gain = 0.85 + 0.15 * $cos(gain_phase + 0.3 * i);
        loss = 1.0 - 0.04 - 0.02 * random.uniform();

        // Unitary rotation with unit determinant, then gain and loss on Y
        h_re[i][0] = gain * $cos(angle);
        h_im[i][0] = 0.0;
        h_re[i][1] = -gain * loss * $sin(angle) * $cos(spin);
        h_im[i][1] = gain * loss * $sin(angle) * $sin(spin);
        h_re[i][2] = gain * $sin(angle) * $cos(spin);
        h_im[i][2] = gain * $sin(angle) * $sin(spin);
        h_re[i][3] = gain * loss * $cos(angle);
        h_im[i][3] = 0.0;
        lane_offset[i] = 2.0 * PI * random.uniform();
        lane_phase[i] = 0.0;
      end
    endfunction

    // Calibrated offset as the register takes it
    function logic [15:0] offset_code(int lane);
      real turns;
      turns = lane_offset[lane] / (2.0 * PI);
      return 16'($rtoi(turns * 65536.0 + 0.5));
    endfunction

    function logic [7:0] quantize(real value);
      int code;
      code = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
      if (code > 127) code = 127;
      if (code < -128) code = -128;
      return 8'(code);
    endfunction

    function void add_phase(real radians);
      common_phase += radians;
    endfunction

    function void add_lane_phase(int lane, real radians);
      lane_phase[lane] += radians;
    endfunction

    // The lane's X and Y inputs trade places in the fibre.
    function void swap_polarizations(int lane);
      real swap_re;
      real swap_im;
      for (int row = 0; row < 2; row++) begin
        swap_re = h_re[lane][2 * row];
        swap_im = h_im[lane][2 * row];
        h_re[lane][2 * row] = h_re[lane][2 * row + 1];
        h_im[lane][2 * row] = h_im[lane][2 * row + 1];
        h_re[lane][2 * row + 1] = swap_re;
        h_im[lane][2 * row + 1] = swap_im;
      end
    endfunction

    // One cycle of all lanes. The pilot goes on symbol 0 in block cycles 8,
    // 24, 40 and 56, and a lane whose send bit is low carries zeros.
    function void next_cycle(logic [7:0] send, int block_cycle, logic [7:0] pilot_flags,
                             output lane_symbols_t line, output logic [511:0] sent);
      int j;
      int tx [4];
      real rx_re;
      real rx_im;
      real phase;
      bit pilot_symbol;

      line.valid = send;
      line.pilot = '0;
      line.data = '0;
      sent = '0;
      for (int symbol = 0; symbol < 2; symbol++) begin
        common_phase += frequency_offset + phase_step_size * random.gaussian();
        for (int i = 0; i < LANES; i++) begin
          pilot_symbol = (symbol == 0) && (block_cycle & 15) == 8;
          j = (block_cycle >> 4) & 3;
          if (pilot_symbol) begin
            tx[0] = (j == 0 || j == 3) ? 32 : -32;
            tx[1] = (j == 0 || j == 1) ? 32 : -32;
            tx[2] = (j % 2 == 0) ? tx[0] : -tx[0];
            tx[3] = (j % 2 == 0) ? tx[1] : -tx[1];
          end else begin
            for (int k = 0; k < 4; k++) tx[k] = random.level();
          end
          for (int k = 0; k < 4; k++) sent[64 * i + 32 * symbol + 8 * k +: 8] = 8'(tx[k]);

          phase = common_phase + lane_offset[i] + lane_phase[i];
          for (int row = 0; row < 2; row++) begin
            real a_re;
            real a_im;
            a_re = h_re[i][2 * row] * tx[0] - h_im[i][2 * row] * tx[1] +
                   h_re[i][2 * row + 1] * tx[2] - h_im[i][2 * row + 1] * tx[3];
            a_im = h_re[i][2 * row] * tx[1] + h_im[i][2 * row] * tx[0] +
                   h_re[i][2 * row + 1] * tx[3] + h_im[i][2 * row + 1] * tx[2];
            rx_re = a_re * $cos(phase) - a_im * $sin(phase) + noise * random.gaussian();
            rx_im = a_re * $sin(phase) + a_im * $cos(phase) + noise * random.gaussian();
            line.data[64 * i + 32 * symbol + 16 * row +: 8] = quantize(rx_re);
            line.data[64 * i + 32 * symbol + 16 * row + 8 +: 8] = quantize(rx_im);
          end
        end
      end
      line.pilot = pilot_flags & send;
      for (int i = 0; i < LANES; i++) begin
        if (!send[i]) line.data[64 * i +: 64] = '0;
      end
    endfunction
  endclass

endpackage
