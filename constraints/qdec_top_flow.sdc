source constraints/qdec_top.sdc

# SCAN CONTROLS

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair. scan_en switches only between shift and capture, on the 10 ns shift
# clock, and the shift mode at sign-off times it against that clock with its
# 4 ns input budget. Its paths here get six core cycles (5,658 ps in the
# standard grade, 4,800 ps in the fast one), less than the 6 ns that shift
# leaves, so that repair builds its tree without timing it to the core clock.
# Hold stays at the launch edge.
set scan_en_cycles 6
set_multicycle_path -setup $scan_en_cycles -from [get_ports scan_en]
set_multicycle_path -hold [expr {$scan_en_cycles - 1}] -from [get_ports scan_en]

# Into the APB registers, whose clock keeps no phase to clk outside shift,
# scan_en gets the same six cycles. The objects are a port and a clock,
# because a register list would be expanded once, before the scan flops
# exist.
set_max_delay [expr {$scan_en_cycles * $clk_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]

# test_mode is held constant in both sign-off modes, so its paths have no
# setup requirement. Only their hold check is kept.
set_false_path -setup -from [get_ports test_mode]

# test_mode reaches apb_pready and apb_pslverr only through the reset bypass,
# and no transfer runs in test mode.
set_false_path -from [get_ports test_mode] -to [get_ports {apb_pready apb_pslverr}]
