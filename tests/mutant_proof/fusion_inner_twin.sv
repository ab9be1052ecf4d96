// Twin of the east fusion half's delta register for lane 4, with the pivot difference's bit 15 read as 0 in the inner test.
module fusion_inner_twin #(
  parameter bit CHECK_INNER = 1'b0
) (
  input logic             gated_clock,
  input logic             reset_n,
  input logic             at_11,
  input logic [7:0]       lane_present,
  input logic [7:0][15:0] pivot_difference,
  input logic [7:0]       counted,
  input logic [7:0]       inner,
  input logic [7:0][16:0] inner_delta,
  input logic [7:0][16:0] outer_delta,
  input logic [7:0][16:0] delta
);

  localparam int LANE = 4;

  logic [15:0] difference;
  logic        twin_inner;
  logic [16:0] twin_delta;

  // MUTATED TEST
  // Only the test against 3'b000 sees the stuck bit; the test against 3'b111 reads the real one.
  assign difference = pivot_difference[LANE];
  assign twin_inner = {1'b0, difference[14:13]} == 3'b000 || difference[15:13] == 3'b111;

  always_ff @(posedge gated_clock) begin
    if (at_11) begin
      twin_delta <= !counted[LANE] ? 17'd0 : twin_inner ? inner_delta[LANE] : outer_delta[LANE];
    end
  end

  // PROPERTIES
  // Both registers power up alike, and reset comes in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge gated_clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (twin_delta == delta[LANE]);
      assume (!reset_n);
    end
    if (started) begin
      assert (twin_delta == delta[LANE]);
    end
    if (CHECK_INNER && started && lane_present[LANE]) begin
      assert (twin_inner == inner[LANE]);
    end
  end

endmodule

bind fusion_half fusion_inner_twin #(.CHECK_INNER(`CHECK_INNER)) u_fusion_inner_twin (.*);
