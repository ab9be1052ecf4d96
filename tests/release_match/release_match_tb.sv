// Runs the current top and the top of an earlier release side by side and compares every output.
`timescale 1ns/1ps

module release_match_tb;

  import cpr_pkg::*;
  import cpr_stimulus_pkg::*;

  localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h008;
  localparam logic [11:0] PLL_SETTING_ADDRESS = 12'h00C;
  localparam logic [11:0] PLL_CONTROL_ADDRESS = 12'h010;
  localparam logic [11:0] OFFSET_ADDRESS      = 12'h020;
  localparam logic [11:0] LANE_ENABLE_ADDRESS = 12'h040;
  localparam logic [11:0] LOOP_GAIN_ADDRESS   = 12'h044;
  localparam logic [11:0] WINDOW_ADDRESS      = 12'h048;
  localparam logic [11:0] ESTIMATE_ADDRESS    = 12'h054;

  // Asynchronous inputs change 0.15 ns past a half nanosecond, where no clock edge or sample can
  // fall, so both designs see every change in the same order against their clocks.
  localparam realtime ASYNC_SKEW = 0.15;

  // CLOCKS AND RESETS

  logic ref_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic rst_n;
  logic hresetn = 0;

  always #3.2 ref_clk = ~ref_clk;
  always #1.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  // SHARED INPUTS

  logic [LANES-1:0]       sym_in_valid = '0;
  logic [LANES-1:0]       sym_in_pilot = '0;
  logic [64*LANES-1:0]    sym_in_data = '0;
  logic                   ahb_hsel = 0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [2:0]             ahb_hburst = 3'd0;
  logic [3:0]             ahb_hprot = 4'b0011;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready;
  logic                   scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // CURRENT DESIGN

  logic                   pll_lock;
  logic                   clk_to_eq;
  logic                   clk_to_dm;
  logic                   core_ready;
  logic [LANES-1:0]       sym_out_valid;
  logic [64*LANES-1:0]    sym_out_data;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // UNGATED DESIGN

  logic                   reference_pll_lock;
  logic                   reference_clk_to_eq;
  logic                   reference_clk_to_dm;
  logic                   reference_core_ready;
  logic [LANES-1:0]       reference_sym_out_valid;
  logic [64*LANES-1:0]    reference_sym_out_data;
  logic                   reference_ahb_hreadyout;
  logic                   reference_ahb_hresp;
  logic [31:0]            reference_ahb_hrdata;
  logic [SCAN_CHAINS-1:0] reference_scan_out;

  reference_cpr_top reference (
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pll_lock      (reference_pll_lock),
    .clk_to_eq     (reference_clk_to_eq),
    .clk_to_dm     (reference_clk_to_dm),
    .core_ready    (reference_core_ready),
    .sym_in_valid  (sym_in_valid),
    .sym_in_pilot  (sym_in_pilot),
    .sym_in_data   (sym_in_data),
    .sym_out_valid (reference_sym_out_valid),
    .sym_out_data  (reference_sym_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (reference_ahb_hreadyout),
    .ahb_hresp     (reference_ahb_hresp),
    .ahb_hrdata    (reference_ahb_hrdata),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // Both slaves take the current design's ready, so that their inputs stay equal. A difference in
  // hreadyout is reported in the same cycle.
  assign ahb_hready = ahb_hreadyout;

  // RUN STATE

  longint target_cycles = 120000;
  int unsigned seed = 1;
  bit scan_en_off = 0;
  bit short_lock_drops = 0;
  bit flag_polls = 0;
  cpr_random random;
  cpr_channel channel;

  longint core_cycles = 0;
  longint samples = 0;
  longint unknown_samples = 0;
  longint output_symbols = 0;
  bit comparing = 0;

  int rst_n_pulses = 0;
  int hresetn_pulses = 0;
  int hold_pulses = 0;
  int lock_drops = 0;
  int scan_en_pulses = 0;
  int phase_steps = 0;
  int runs_started = 0;
  int lane_gaps = 0;
  int moved_pilots = 0;
  int cut_runs = 0;
  int garbage_cycles = 0;
  int transfers = 0;
  int error_responses = 0;
  int applies = 0;

  initial begin
    void'($value$plusargs("cycles=%d", target_cycles));
    void'($value$plusargs("seed=%d", seed));
    scan_en_off = $test$plusargs("scan_en_off");
    short_lock_drops = $test$plusargs("short_lock_drops");
    flag_polls = $test$plusargs("flag_polls");
    random = new(seed);
    channel = new(seed + 1);
  end

  function automatic int below(int limit);
    return int'(random.next() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int one_in);
    return below(one_in) == 0;
  endfunction

  // COMPARISON

  task automatic mismatch(string port, logic [511:0] current, logic [511:0] reference);
    $display("RELEASE MATCH FAILED at %0t ps (core cycle %0d, scan_en %b): port %s, rtl %0h, reference %0h",
             $realtime, core_cycles, scan_en, port, current, reference);
    $error("release match: %s differs", port);
    $finish;
  endtask

  `define COMPARE(port) \
    if (port !== reference_``port) mismatch(`"port`", port, reference_``port);

  always @(posedge rst_n) comparing = 1;

  initial begin
    #0.25;
    forever begin
      if (comparing) begin
        `COMPARE(sym_out_valid)
        `COMPARE(sym_out_data)
        `COMPARE(core_ready)
        `COMPARE(clk_to_eq)
        `COMPARE(clk_to_dm)
        `COMPARE(pll_lock)
        `COMPARE(ahb_hreadyout)
        `COMPARE(ahb_hresp)
        `COMPARE(ahb_hrdata)
        `COMPARE(scan_out)
        if ($isunknown({sym_out_valid, sym_out_data, core_ready, pll_lock, ahb_hreadyout, ahb_hresp, ahb_hrdata}))
          unknown_samples++;
        samples++;
      end
      #0.5;
    end
  end

  always @(posedge clk_to_eq) begin
    if (comparing) begin
      core_cycles++;
      output_symbols += 2 * $countones(sym_out_valid);
    end
  end

  // EQUALIZER SIDE

  bit running = 0;
  int block_cycle = 0;
  int blocks_left = 0;
  int idle_left = 50;
  int lane_gap_left [LANES];
  int moved_pilot_lane = -1;
  int moved_pilot_cycle = 0;
  int garbage_left = 0;

  initial foreach (lane_gap_left[lane]) lane_gap_left[lane] = 0;

  always @(negedge clk_to_eq) begin
    lane_symbols_t line;
    logic [511:0] sent;
    logic [7:0] send;
    logic [7:0] pilot_flags;

    if (core_ready !== 1'b1) begin
      running = 0;
      idle_left = between(1, 40);
    end else if (!running) begin
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        running = 1;
        block_cycle = 0;
        blocks_left = chance(4) ? between(1, 4) : between(8, 80);
        runs_started++;
      end
    end else begin
      block_cycle = (block_cycle + 1) & 63;
      if (block_cycle == 0) begin
        blocks_left--;
        if (blocks_left == 0) begin
          running = 0;
          idle_left = chance(3) ? between(1, 8) : between(20, 600);
        end
      end else if (chance(40000)) begin
        running = 0;
        idle_left = between(1, 100);
        cut_runs++;
      end
    end

    send = running ? 8'hFF : 8'h00;
    if (running && chance(25000)) begin
      lane_gap_left[below(LANES)] = between(1, 70);
      lane_gaps++;
    end
    foreach (lane_gap_left[lane]) begin
      if (lane_gap_left[lane] > 0) begin
        send[lane] = 0;
        lane_gap_left[lane]--;
      end
    end

    pilot_flags = (running && (block_cycle & 15) == 8) ? 8'hFF : 8'h00;
    if (running && moved_pilot_lane < 0 && chance(25000)) begin
      moved_pilot_lane = below(LANES);
      moved_pilot_cycle = below(64);
      moved_pilots++;
    end
    if (moved_pilot_lane >= 0 && running) begin
      if ((block_cycle & 15) == 8) pilot_flags[moved_pilot_lane] = 0;
      if (block_cycle == moved_pilot_cycle) begin
        pilot_flags[moved_pilot_lane] = 1;
        moved_pilot_lane = -1;
      end
    end

    channel.next_cycle(send, running ? block_cycle : 0, pilot_flags, line, sent);

    if (garbage_left == 0 && chance(60000)) begin
      garbage_left = between(1, 6);
      garbage_cycles += garbage_left;
    end
    if (garbage_left > 0) begin
      for (int word = 0; word < 16; word++) line.data[32 * word +: 32] = random.next();
      line.valid = 8'(random.next());
      line.pilot = 8'(random.next());
      garbage_left--;
    end

    sym_in_valid = line.valid;
    sym_in_pilot = line.pilot;
    sym_in_data = line.data;
  end

  // AHB-LITE MASTER

  typedef struct {
    bit          selected;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } transfer_t;

  transfer_t requests [$];
  bit busy_spell = 0;
  int spell_left = 0;
  logic ready_seen = 1;
  logic reset_seen = 0;
  logic response_seen = 0;
  bit data_phase = 0;
  bit data_phase_write = 0;
  logic [11:0] data_phase_address = '0;
  logic [31:0] data_phase_data = '0;

  always @(posedge hclk) begin
    ready_seen <= ahb_hready;
    reset_seen <= (hresetn === 1'b0);
    response_seen <= ahb_hresp;
  end

  function automatic logic [31:0] register_data(logic [11:0] address);
    case (address)
      CONTROL_ADDRESS:     return chance(6) ? 32'h3 : (chance(3) ? 32'h2 : 32'h1);
      STATUS_ADDRESS:      return 32'(below(2)) << 8;
      PLL_SETTING_ADDRESS: return {random.next() & 32'hFFF0_0000} | 32'h0_0A41;   // unchanged setting
      PLL_CONTROL_ADDRESS: return 32'h0;
      LANE_ENABLE_ADDRESS: return chance(3) ? {24'(random.next()), 8'(random.next())} : 32'hFF;
      LOOP_GAIN_ADDRESS:   return chance(3) ? random.next() : {random.next() & 32'hFFFF_FF00} | 32'hA4;
      WINDOW_ADDRESS:      return {random.next() & 32'hFFFF_FFF8} | 32'(below(8));
      default: begin
        if (address >= OFFSET_ADDRESS && address < OFFSET_ADDRESS + 32 && chance(2))
          return {16'(random.next()), channel.offset_code((address - OFFSET_ADDRESS) >> 2)};
        return random.next();
      end
    endcase
  endfunction

  localparam logic [11:0] NAMED_ADDRESSES [11] = '{12'h000, CONTROL_ADDRESS, STATUS_ADDRESS,
    PLL_SETTING_ADDRESS, PLL_CONTROL_ADDRESS, LANE_ENABLE_ADDRESS, LOOP_GAIN_ADDRESS, WINDOW_ADDRESS,
    12'h050, 12'h054, 12'h058};

  function automatic transfer_t random_transfer();
    transfer_t pick;
    int choice;
    pick.selected = !chance(40);
    choice = below(100);
    if (choice < 30) pick.address = OFFSET_ADDRESS + 12'(4 * below(8));
    else if (choice < 95) pick.address = NAMED_ADDRESSES[below(11)];
    else pick.address = 12'(random.next());
    pick.write = chance(2) ? 1 : 0;
    if (pick.address == CONTROL_ADDRESS && chance(2)) pick.write = 1;
    pick.data = register_data(pick.address);
    pick.size = chance(50) ? 3'(below(8)) : 3'd2;
    if (chance(80)) pick.address[1:0] = 2'(below(4));
    return pick;
  endfunction

  always @(negedge hclk) begin
    transfer_t next;
    bit start;

    if (ready_seen === 1'b1 || reset_seen) begin
      data_phase = ahb_hsel && ahb_htrans[1] && !reset_seen;
      data_phase_write = ahb_hwrite;
      data_phase_address = ahb_haddr;
      ahb_hwdata = data_phase ? data_phase_data : 32'(random.next());
      if (data_phase) begin
        transfers++;
        if (data_phase_write && data_phase_address == CONTROL_ADDRESS && data_phase_data[0]) applies++;
      end

      if (spell_left == 0) begin
        busy_spell = chance(3);
        spell_left = busy_spell ? between(100, 1000) : between(1000, 10000);
      end
      spell_left--;

      start = requests.size() > 0 || chance(busy_spell ? 4 : 150);
      if (reset_seen || hresetn !== 1'b1) start = 0;
      if (start) begin
        next = (requests.size() > 0) ? requests.pop_front() : random_transfer();
        ahb_hsel = next.selected;
        ahb_htrans = chance(10) ? 2'b11 : 2'b10;
        ahb_haddr = next.address;
        ahb_hwrite = next.write;
        ahb_hsize = next.size;
        ahb_hburst = 3'(below(8));
        ahb_hprot = 4'(random.next());
        data_phase_data = next.data;
      end else begin
        ahb_hsel = chance(20) ? 1 : 0;
        ahb_htrans = chance(20) ? 2'b01 : 2'b00;
        ahb_haddr = 12'(random.next());
        ahb_hwrite = random.next() & 1;
      end
    end
  end

  always @(posedge hclk) begin
    if (ahb_hreadyout === 1'b1 && response_seen === 1'b1 && ahb_hresp === 1'b1) error_responses++;
  end

  task automatic request_write(logic [11:0] address, logic [31:0] data);
    transfer_t write;
    write.selected = 1;
    write.write = 1;
    write.address = address;
    write.data = data;
    write.size = 3'd2;
    requests.push_back(write);
  endtask

  task automatic request_read(logic [11:0] address);
    transfer_t read;
    read.selected = 1;
    read.write = 0;
    read.address = address;
    read.data = '0;
    read.size = 3'd2;
    requests.push_back(read);
  endtask

  // The estimate flags are read every 20 ns for 600 ns after a reset, so that a hold event in the
  // first blocks after it is seen before a later event or a clear can hide it.
  task automatic poll_flags();
    if (flag_polls) begin
      repeat (30) begin
        request_read(ESTIMATE_ADDRESS);
        #20;
      end
    end
  endtask

  // EVENTS

  task automatic async_wait(int nanoseconds);
    #(nanoseconds);
    @(negedge hclk);
    #(ASYNC_SKEW);
  endtask

  // rst_n starts unknown and falls after time 0, because an asynchronous reset acts on an edge and
  // a variable's starting value makes none.
  initial begin
    int kind;
    #(ASYNC_SKEW);
    rst_n = 0;
    #20;
    rst_n = 1;
    #4;
    @(negedge hclk);
    hresetn = 1;

    // Calibrated offsets and a short window
    for (int lane = 0; lane < LANES; lane++)
      request_write(OFFSET_ADDRESS + 12'(4 * lane), {16'h0, channel.offset_code(lane)});
    request_write(WINDOW_ADDRESS, 32'd2);
    request_write(CONTROL_ADDRESS, 32'h1);

    forever begin
      async_wait(between(500, 6000));
      kind = below(100);
      if (kind < 22) begin
        rst_n = 0;
        rst_n_pulses++;
        async_wait(between(8, 60));
        rst_n = 1;
        poll_flags();
      end else if (kind < 34) begin
        @(negedge hclk);
        hresetn = 0;
        hresetn_pulses++;
        repeat (between(2, 6)) @(negedge hclk);
        hresetn = 1;
      end else if (kind < 44) begin
        request_write(PLL_CONTROL_ADDRESS, 32'h1);
        async_wait(between(40, 600));
        if (chance(2)) request_write(PLL_SETTING_ADDRESS, 32'h0_0A41);
        request_write(PLL_CONTROL_ADDRESS, 32'h0);
        hold_pulses++;
      end else if (kind < 54 && short_lock_drops) begin
        // A drop that ends before the next ref_clk edge leaves the model's lock count alone, so
        // lock returns at once and the core domain gets a reset of one to three cycles.
        @(posedge ref_clk);
        @(negedge hclk);
        #(ASYNC_SKEW);
        pll_model_pkg::drop_lock = 1;
        lock_drops++;
        #(between(1, 3));
        pll_model_pkg::drop_lock = 0;
        poll_flags();
      end else if (kind < 54) begin
        pll_model_pkg::drop_lock = 1;
        lock_drops++;
        async_wait(between(5, 200));
        pll_model_pkg::drop_lock = 0;
        poll_flags();
      end else if (kind < 74 && !scan_en_off) begin
        scan_en = 1;
        scan_en_pulses++;
        async_wait(between(1, 300));
        scan_en = 0;
      end else begin
        if (chance(2)) channel.add_phase(2.0 * PI * random.uniform());
        else channel.add_lane_phase(below(LANES), 2.0 * PI * random.uniform());
        phase_steps++;
      end
    end
  end

  // Scan inputs
  always @(negedge hclk) begin
    #(ASYNC_SKEW);
    scan_in = {4'(random.next()), random.next()};
  end

  // END OF RUN

  initial begin
    realtime limit;
    limit = 5.0 * target_cycles + 10000.0;
    while (core_cycles < target_cycles && $realtime < limit) #100;
    $display("NOTE events: %0d rst_n, %0d hresetn, %0d PLL holds, %0d lock drops, %0d scan_en pulses, %0d phase steps",
             rst_n_pulses, hresetn_pulses, hold_pulses, lock_drops, scan_en_pulses, phase_steps);
    $display("NOTE traffic: %0d runs, %0d lane gaps, %0d moved pilots, %0d cut runs, %0d noise cycles, %0d output symbols",
             runs_started, lane_gaps, moved_pilots, cut_runs, garbage_cycles, output_symbols);
    $display("NOTE bus: %0d transfers, %0d ERROR responses, %0d applies", transfers, error_responses, applies);
    $display("NOTE samples with an unknown output: %0d of %0d", unknown_samples, samples);
    if (core_cycles < target_cycles) begin
      $display("RELEASE MATCH FAILED: the core clock gave %0d of %0d cycles by %0t ps", core_cycles, target_cycles, $realtime);
      $error("release match: core clock stalled");
    end else begin
      $display("RELEASE MATCH PASS cycles=%0d compared=%0d", core_cycles, samples);
    end
    $finish;
  end

endmodule
