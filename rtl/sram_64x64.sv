// Correlation-history memory with one read and one write port on the core clock.
module sram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic read_clock;
  logic write_clock;

  // PORT CLOCKS
  // The macro draws power on every edge of either port clock, and each port
  // works two cycles a block, so each clock passes only with its enable.
  clock_gate u_gate_read (
    .clock_in    (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .clock_out   (read_clock)
  );

  clock_gate u_gate_write (
    .clock_in    (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .clock_out   (write_clock)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (read_clock),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wclk      (write_clock)
  );

endmodule
