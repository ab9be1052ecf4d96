# Adds the shift constraints as a second mode beside func, with one scene a corner, and returns commands to func. The
# session must have named its first mode func with set_mode ahead of the first read_sdc.
set_mode shift
dict for {corner files} $corner_libraries {
    define_scene shift_$corner -mode shift -liberty $files
}
read_sdc constraints/cpr_top_shift.sdc
set_propagated_clock [all_clocks]
set_mode func
