// Holds the SE side of lane 0's sequence gate cell high, inside the cell.
module gate_open_force;

  // The SE port shares one net with the wrapper's test_enable and with scan_en of the whole lane, so
  // a force on it would open every gate of the lane. The cell's own OR of ENA and SE is forced instead.
  initial force cpr_tb.dut.u_tracker_0.u_correlator.u_gate_sequence.u_cell.int_fwire_test = 1'b1;

endmodule

bind cpr_tb gate_open_force u_gate_open_force ();
