s/^\(\s*assign inner\[i\] = \)pivot_difference\[i\]\[15:13\] == 3'b000 ||/\1{pivot_difference[i][15] \& !(EAST \&\& i == 4), pivot_difference[i][14:13]} == 3'b000 ||/
