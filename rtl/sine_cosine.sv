// Cosine and sine of a table index, read from one quarter of the cosine table.
module sine_cosine (
  input  logic        [9:0]  angle_index,
  output logic signed [11:0] cosine_value,
  output logic signed [11:0] sine_value
);

  logic        [1:0]  quadrant;
  logic        [7:0]  offset;
  logic signed [11:0] rising;      // q[offset]
  logic signed [11:0] falling;     // q[256 - offset]
  logic signed [11:0] cosine_magnitude;
  logic signed [11:0] sine_magnitude;

  assign quadrant = angle_index[9:8];
  assign offset = angle_index[7:0];

  // QUARTER TABLE
  assign rising = cpr_tables_pkg::cosine({2'b00, offset});
  assign falling = cpr_tables_pkg::cosine(10'd256 - {2'b00, offset});

  // FOLD INTO QUADRANT
  assign cosine_magnitude = quadrant[0] ? falling : rising;
  assign sine_magnitude = quadrant[0] ? rising : falling;
  assign cosine_value = (quadrant[1] ^ quadrant[0]) ? -cosine_magnitude : cosine_magnitude;
  assign sine_value = quadrant[1] ? -sine_magnitude : sine_magnitude;

endmodule
