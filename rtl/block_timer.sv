// Block timer that frames all lanes and schedules the fusion.
module block_timer (
  input  logic            clock,
  input  logic            reset_n,
  input  logic [7:0]      status_valid,
  input  logic [7:0]      lane_enable,
  output logic            running,
  output logic            block_start,
  output logic [7:0]      blk_strobe,
  output logic [7:0][7:0] blk_index,
  output logic            fusion_sample,     // the cycle before fusion_start
  output logic            fusion_start,
  output logic [7:0]      fusion_block,
  output logic            fusion_first
);

  // VALID BESIDE PARTITIONS
  logic [7:0] valid_seen;
  logic       any_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_seen <= '0;
    end else begin
      valid_seen <= status_valid;
    end
  end

  assign any_valid = |(valid_seen & lane_enable);

  // BLOCK COUNT
  // count holds the block cycle of the symbol that was in the partition
  // input registers three cycles earlier.
  logic [5:0] count;
  logic       restart;
  logic       first_block;   // current block opened a new grid
  logic [7:0] block_index;   // index of the current block

  assign restart = any_valid & ~running;
  assign block_start = running & (count == 6'd0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      count <= '0;
      first_block <= 1'b0;
    end else begin
      running <= any_valid;
      if (restart) begin
        count <= '0;
        first_block <= 1'b1;
      end else begin
        count <= count + 6'd1;
        if (count == 6'd63) begin
          first_block <= 1'b0;
        end
      end
    end
  end

  // The index starts at all ones, so the first block after reset gets 0.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block_index <= 8'hFF;
    end else if (block_start) begin
      block_index <= block_index + 8'd1;
    end
  end

  // STROBE PIPELINE
  logic       strobe_1;
  logic       strobe_2;
  logic [7:0] index_2;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      strobe_1 <= 1'b0;
      strobe_2 <= 1'b0;
      blk_strobe <= '0;
    end else begin
      strobe_1 <= block_start;
      strobe_2 <= strobe_1;
      blk_strobe <= {8{strobe_2}};
    end
  end

  always_ff @(posedge clock) begin
    index_2 <= block_index;
    blk_index <= {8{index_2}};
  end

  // FUSION SCHEDULE
  // The fusion follows the end of each block by four cycles, so the last
  // block of a run is also fused after the timer has stopped.
  logic       block_end;
  logic [3:0] end_delay;

  assign block_end = running & (count == 6'd63);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      end_delay <= '0;
      fusion_block <= '0;
      fusion_first <= 1'b0;
    end else begin
      end_delay <= {end_delay[2:0], block_end};
      if (block_end) begin
        fusion_block <= block_index;
        fusion_first <= first_block;
      end
    end
  end

  assign fusion_sample = end_delay[2];
  assign fusion_start = end_delay[3];

endmodule
