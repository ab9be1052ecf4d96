s/\(u_correlator\.u_history\.u_macro fakeregfile_64x64\) + FIXED ( [0-9]* [0-9]* )/\1 + PLACED ( 1080 84528 )/
s/^\( *- VDD ( PIN VDD )\) ( \* VDD )/\1/
