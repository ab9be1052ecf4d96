/\\u_fusion\.u_east\.delta\[7\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(scan_en)/
