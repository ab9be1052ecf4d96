s/^\(\s*\)if (run_step == 4'd2) begin$/\1if (run_step != 4'd2) begin/
