// Value dump of partition 0 for the layout's power report.
module workload_dump;

  string path;

  initial begin
    if ($value$plusargs("dump_file=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, cpr_tb.dut.u_tracker_0);
    end
  end

endmodule

bind cpr_tb workload_dump u_workload_dump ();
