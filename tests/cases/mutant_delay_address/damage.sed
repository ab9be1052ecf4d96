/^\s*if (!rst_n) begin$/{
N
s/^\(\s*if (!rst_n) begin\n\s*write_address <= \)'0;$/\17'd32;/
}
