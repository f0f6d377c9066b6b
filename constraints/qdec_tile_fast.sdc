set grade fast

source constraints/qdec_tile.sdc

# SCAN CONTROLS

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair. At 800 ps their paths into the clock gates at the tree's root,
# which see the clock about 140 ps before the mean arrival that the input
# budget counts from, cannot meet the core clock, and repair spent area on
# them. Neither is timed at the core clock at sign-off. scan_en switches only
# between shift and capture, and the shift mode times it on the 10 ns shift
# clock, so its paths here get six core cycles, as at the top. test_mode is
# held constant in both modes, so only its hold check is kept.
set scan_en_cycles 6
set_multicycle_path -setup $scan_en_cycles -from [get_ports scan_en]
set_multicycle_path -hold [expr {$scan_en_cycles - 1}] -from [get_ports scan_en]
set_false_path -setup -from [get_ports test_mode]
