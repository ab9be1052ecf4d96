// Fusion engine split into a west and an east half across the PLL.
module fusion_engine (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             sample,
  input  logic             start,
  input  logic [7:0]       block,
  input  logic             first,
  input  logic [7:0]       lane_enable,
  input  logic [7:0][15:0] lane_offset,
  input  logic [7:0]       est_out_valid,
  input  logic [7:0][7:0]  est_out_block,
  input  logic [7:0][127:0] est_out_data,
  output logic [7:0]       est_in_valid,
  output logic [7:0][7:0]  est_in_block,
  output logic [7:0][127:0] est_in_data,
  output logic [7:0]       estimate_missed
);

  // LANE ORDER OF THE HALVES
  // West takes lanes 0 to 3, east lanes 7 down to 4, so local lane 3 of
  // each half borders the other half.
  logic [3:0]        west_enable;
  logic [3:0][15:0]  west_offset;
  logic [3:0]        west_out_valid;
  logic [3:0][7:0]   west_out_block;
  logic [3:0][127:0] west_out_data;
  logic [3:0]        west_in_valid;
  logic [3:0][7:0]   west_in_block;
  logic [3:0][127:0] west_in_data;
  logic [3:0]        west_missed;

  logic [3:0]        east_enable;
  logic [3:0][15:0]  east_offset;
  logic [3:0]        east_out_valid;
  logic [3:0][7:0]   east_out_block;
  logic [3:0][127:0] east_out_data;
  logic [3:0]        east_in_valid;
  logic [3:0][7:0]   east_in_block;
  logic [3:0][127:0] east_in_data;
  logic [3:0]        east_missed;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      west_enable[j] = lane_enable[j];
      west_offset[j] = lane_offset[j];
      west_out_valid[j] = est_out_valid[j];
      west_out_block[j] = est_out_block[j];
      west_out_data[j] = est_out_data[j];
      east_enable[j] = lane_enable[7 - j];
      east_offset[j] = lane_offset[7 - j];
      east_out_valid[j] = est_out_valid[7 - j];
      east_out_block[j] = est_out_block[7 - j];
      east_out_data[j] = est_out_data[7 - j];
      est_in_valid[j] = west_in_valid[j];
      est_in_block[j] = west_in_block[j];
      est_in_data[j] = west_in_data[j];
      estimate_missed[j] = west_missed[j];
      est_in_valid[7 - j] = east_in_valid[j];
      est_in_block[7 - j] = east_in_block[j];
      est_in_data[7 - j] = east_in_data[j];
      estimate_missed[7 - j] = east_missed[j];
    end
  end

  // EXCHANGE
  logic [3:0][15:0] west_angle;
  logic [3:0]       west_present;
  logic [111:0]     west_matrix;
  logic [3:0][15:0] east_angle;
  logic [3:0]       east_present;
  logic [111:0]     east_matrix;

  // HALVES
  fusion_half #(
    .EAST(1'b0)
  ) u_west (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .sample         (sample),
    .start          (start),
    .block          (block),
    .first          (first),
    .lane_enable    (west_enable),
    .lane_offset    (west_offset),
    .est_out_valid  (west_out_valid),
    .est_out_block  (west_out_block),
    .est_out_data   (west_out_data),
    .est_in_valid   (west_in_valid),
    .est_in_block   (west_in_block),
    .est_in_data    (west_in_data),
    .estimate_missed(west_missed),
    .send_angle     (west_angle),
    .send_present   (west_present),
    .send_matrix    (west_matrix),
    .receive_angle  (east_angle),
    .receive_present(east_present),
    .receive_matrix (east_matrix)
  );

  fusion_half #(
    .EAST(1'b1)
  ) u_east (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .sample         (sample),
    .start          (start),
    .block          (block),
    .first          (first),
    .lane_enable    (east_enable),
    .lane_offset    (east_offset),
    .est_out_valid  (east_out_valid),
    .est_out_block  (east_out_block),
    .est_out_data   (east_out_data),
    .est_in_valid   (east_in_valid),
    .est_in_block   (east_in_block),
    .est_in_data    (east_in_data),
    .estimate_missed(east_missed),
    .send_angle     (east_angle),
    .send_present   (east_present),
    .send_matrix    (east_matrix),
    .receive_angle  (west_angle),
    .receive_present(west_present),
    .receive_matrix (west_matrix)
  );

endmodule
