// Controls and counters of the behavioural PLL model, shared with the testbench.
`timescale 1ns/1ps

package pll_model_pkg;

  bit drop_lock;            // forces lock low while set
  int unsigned rule_violations;   // setting changes within 20 ns of the release or after it
  int unsigned releases;          // rising edges of reset_n
  logic [19:0] released_setting;  // setting at the last rising edge of reset_n

endpackage
