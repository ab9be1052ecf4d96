s/^\(\s*assign window_clear_load = \)!rst_n | clear_execute;$/\1clear_execute;/
