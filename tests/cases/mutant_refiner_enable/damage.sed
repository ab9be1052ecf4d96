/^\s*if (!rst_n) begin$/{
N
s/^\(\s*\)if (!rst_n) begin\(\n\s*enable_pipe <= '0;\)$/\1if (1'b0) begin\2/
}
