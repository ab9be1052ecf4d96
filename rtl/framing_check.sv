// Block framing of one lane against the block strobe.
module framing_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       input_valid,
  input  logic       input_pilot,
  input  logic       blk_strobe,
  input  logic [7:0] blk_index,
  input  logic       lane_enable,
  output logic       block_open,        // block_cycle is meaningful
  output logic [5:0] block_cycle,       // of the symbol in the input register
  output logic       block_good,        // valid in the cycle that holds block cycle 63
  output logic [7:0] ended_block,       // index of the last block that ended
  output logic       block_ended,       // a block ended in the previous cycle
  output logic       end_clear,         // a block ended that was not good
  output logic       status_framing
);

  logic [5:0] valid_history;
  logic [5:0] pilot_history;
  logic       earlier_all_valid;
  logic       earlier_any_valid;
  logic       earlier_pilots_right;
  logic [3:0] lagging_cycle;
  logic       lagging_pilot_due;
  logic [7:0] block_number;
  logic       block_complete;
  logic       block_cut;
  logic       block_end;
  logic       all_valid;
  logic       any_valid;
  logic       pilots_right;

  // LAST SIX INPUT CYCLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_history <= '0;
      pilot_history <= '0;
    end else begin
      valid_history <= {valid_history[4:0], input_valid};
      pilot_history <= {pilot_history[4:0], input_pilot};
    end
  end

  // BLOCK CYCLE
  // The strobe marks block cycle 6 in the input register, so the count is
  // known from cycle 7 on and cycles 0 to 5 are taken from the history.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      block_cycle <= '0;
    end else if (blk_strobe) begin
      block_open <= 1'b1;
      block_cycle <= 6'd7;
    end else if (block_open) begin
      block_open <= (block_cycle != 6'd63);
      block_cycle <= block_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_number <= '0;
    end else if (blk_strobe) begin
      block_number <= blk_index;
    end
  end

  // ACCUMULATION BEHIND THE HISTORY
  // These flags cover the block up to the cycle before the oldest history
  // entry. A strobe that cuts a block short then judges exactly the cycles
  // before the new block cycle 0.
  assign lagging_cycle = block_cycle[3:0] - 4'd6;
  assign lagging_pilot_due = (lagging_cycle == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      earlier_all_valid <= 1'b0;
      earlier_any_valid <= 1'b0;
      earlier_pilots_right <= 1'b0;
    end else if (blk_strobe) begin
      earlier_all_valid <= valid_history[5];
      earlier_any_valid <= valid_history[5];
      earlier_pilots_right <= !pilot_history[5];
    end else if (block_open) begin
      earlier_all_valid <= earlier_all_valid & valid_history[5];
      earlier_any_valid <= earlier_any_valid | valid_history[5];
      earlier_pilots_right <= earlier_pilots_right & (pilot_history[5] == lagging_pilot_due);
    end
  end

  // JUDGEMENT
  assign block_complete = block_open & !blk_strobe & (block_cycle == 6'd63);
  assign block_cut = block_open & blk_strobe;
  assign block_end = block_complete | block_cut;

  assign all_valid = earlier_all_valid & (&valid_history) & input_valid;
  assign pilots_right = earlier_pilots_right & !(|pilot_history) & !input_pilot;
  assign any_valid = block_cut ? earlier_any_valid
                               : (earlier_any_valid | (|valid_history) | input_valid);
  assign block_good = block_complete & lane_enable & all_valid & pilots_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_block <= '0;
      block_ended <= 1'b0;
      end_clear <= 1'b0;
      status_framing <= 1'b0;
    end else begin
      if (block_end) begin
        ended_block <= block_number;
      end
      block_ended <= block_end;
      end_clear <= block_end & !block_good;
      status_framing <= block_end & lane_enable & !block_good & any_valid;
    end
  end

endmodule
