set results $::env(CPR_TOP_RESULTS)

read_db $results/eco.odb
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
