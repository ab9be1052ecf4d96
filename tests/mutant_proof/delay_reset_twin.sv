// Twin of the delay line's write address with the reset value 32, its own buffer and output register, bound beside the original.
module delay_reset_twin #(
  parameter bit EVERY_CYCLE = 1'b0
) (
  input logic         clk,
  input logic         rst_n,
  input logic [63:0]  input_data,
  input logic [6:0]   write_address,
  input logic [6:0]   read_address,
  input logic [63:0]  read_data,
  input logic [63:0]  delayed_data,
  input logic [127:0] valid_line,
  input logic         delayed_valid
);

  logic [6:0]  twin_write_address;
  logic [6:0]  twin_read_address;
  logic [63:0] twin_read_data;
  logic [63:0] twin_delayed_data;

  // TWIN BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twin_write_address <= 7'd32;
    end else begin
      twin_write_address <= twin_write_address + 7'd1;
    end
  end

  assign twin_read_address = twin_write_address + 7'd2;

  sram_128x64 u_twin_buffer (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (twin_write_address),
    .write_data    (input_data),
    .read_enable   (1'b1),
    .read_address  (twin_read_address),
    .read_data     (twin_read_data)
  );

  always_ff @(posedge clk) begin
    twin_delayed_data <= twin_read_data;
  end

  // WRITE HISTORY
  // Both write addresses count from reset alike, so the original fills its
  // words in order from 0 and a reset only starts it over at 0. Words below
  // filled_words have been written since the first reset, and the twin holds
  // each of them 32 words further on. The first cycle writes at the
  // power-up addresses and is not counted.
  logic       started = 1'b0;
  logic [1:0] started_line = '0;
  logic [7:0] filled_words;
  logic [7:0] reset_age;                   // cycles since the last reset, up to 128
  logic       read_written;                // the word read in the last cycle was written
  logic       delayed_written;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    started_line <= {started_line[0], started};
    if (!started) begin
      reset_age <= '0;
      filled_words <= '0;
      read_written <= 1'b0;
      delayed_written <= 1'b0;
    end else begin
      if (!rst_n) begin
        reset_age <= '0;
      end else if (reset_age != 8'd128) begin
        reset_age <= reset_age + 8'd1;
      end
      if (filled_words != 8'd128 && 8'(write_address) == filled_words) begin
        filled_words <= filled_words + 8'd1;
      end
      read_written <= 8'(read_address) < filled_words;
      delayed_written <= read_written;
    end
  end

  // PROPERTIES
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    if (started) begin
      assert (twin_write_address == write_address + 7'd32);
      assert (filled_words <= 8'd128);
      assert (filled_words == 8'd128 || 8'(write_address) <= filled_words);
      assert (reset_age <= filled_words);
      assert (reset_age == 8'd128 || 8'(write_address) == reset_age);

      if (read_written) begin
        assert (twin_read_data == read_data);
      end
      if (delayed_written) begin
        assert (twin_delayed_data == delayed_data);
      end
      if (valid_line[126]) begin
        assert (read_written);
      end
      if (valid_line[127]) begin
        assert (delayed_written);
      end

      // Every word written: from here on the outputs agree in every cycle.
      if (filled_words == 8'd128) begin
        assert (read_written && delayed_written);
        assert (twin_delayed_data == delayed_data);
      end
      if (filled_words == 8'd127 && write_address == 7'd127) begin
        assert (read_written);
      end

      if (delayed_valid) begin
        assert (twin_delayed_data == delayed_data);
      end
      // The bad task asks for equal data in every cycle once the output
      // register holds a read from an address set by reset.
      if (EVERY_CYCLE && started_line[1]) begin
        assert (twin_delayed_data == delayed_data);
      end
    end
  end

  for (genvar address = 0; address < 128; address++) begin : g_word
    always_comb begin
      if (started && address < filled_words) begin
        assert (u_twin_buffer.u_macro.memory[(address + 32) % 128] == u_buffer.u_macro.memory[address]);
      end
    end
  end

  // A valid bit i stage down the line entered more than i cycles after reset.
  for (genvar stage = 0; stage < 128; stage++) begin : g_stage
    always_comb begin
      if (started && valid_line[stage]) begin
        assert (reset_age > 8'(stage));
      end
    end
  end

endmodule

bind symbol_delay delay_reset_twin #(.EVERY_CYCLE(`EVERY_CYCLE)) u_delay_reset_twin (.*);
