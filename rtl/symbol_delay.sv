// Fixed 128-cycle delay of the symbol pair with its side bits.
module symbol_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_valid,
  input  logic        input_pilot,
  input  logic [63:0] input_data,
  input  logic        blk_strobe,
  output logic        upcoming_block_start,   // block cycle 0 is at the output next cycle
  output logic        upcoming_valid,
  output logic        delayed_valid,
  output logic        delayed_pilot,
  output logic [63:0] delayed_data
);

  logic [6:0]   write_address;
  logic [6:0]   read_address;
  logic [63:0]  read_data;
  logic [127:0] valid_line;      // bit i is i + 1 cycles behind the input register
  logic [127:0] pilot_line;
  logic [120:0] start_line;      // bit i is i + 7 cycles behind the input register
  logic         line_full;       // every bit of the lines has been shifted since reset

  // BUFFER
  // The read runs two entries ahead of the write, so the data spends 126
  // cycles in the macro, one in its output register and one in ours.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 7'd1;
    end
  end

  assign read_address = write_address + 7'd2;

  sram_128x64 u_buffer (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (input_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    delayed_data <= read_data;
  end

  // SIDE BITS
  // The strobe arrives with block cycle 6 in the input register, so it marks
  // the symbol that is six cycles further down the line.
  always_ff @(posedge clk) begin
    valid_line <= {valid_line[126:0], input_valid};
    start_line <= {start_line[119:0], blk_strobe};
    pilot_line <= {pilot_line[126:0], input_pilot};
  end

  // The lines have no reset. The write address counts the cycles since reset, and an output bit is
  // taken only once a bit shifted in after reset has reached it; until then it reads low, as a
  // reset line would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_full <= 1'b0;
    end else if (write_address == 7'd127) begin
      line_full <= 1'b1;
    end
  end

  assign upcoming_block_start = start_line[120] & (line_full | write_address >= 7'd121);
  assign upcoming_valid = valid_line[126] & (line_full | write_address == 7'd127);
  assign delayed_valid = valid_line[127] & line_full;
  assign delayed_pilot = pilot_line[127];

endmodule
