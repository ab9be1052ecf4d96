/\\u_refiner\.sym_out_valid\$_SDFF_PP0_ /,/;/s/\.SI([^)]*)/.SI(scan_en)/
