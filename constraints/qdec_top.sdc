# CLOCKS

# Shift mode sets clk_period before it sources this file. In shift the
# tester drives clk and pclk in phase from one clock, which shift mode names
# as apb_clock.
source constraints/qdec_grade.tcl
if {![info exists clk_period]} {
  set clk_period $core_period
}
if {![info exists apb_clock]} {
  set apb_clock pclk
}

if {$apb_clock eq "clk"} {
  create_clock -name clk -period $clk_period [get_ports {clk pclk}]
} else {
  create_clock -name clk -period $clk_period [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32}]

# PORTS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival $apb_clock]

# Syndrome stream
set_input_delay {*}$core_outside -max $syndrome_budget [get_ports -filter "direction == input" syn_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" syn_*]
set_output_delay {*}$core_outside -max $syndrome_budget [get_ports -filter "direction == output" syn_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" syn_*]

# Correction stream
set_input_delay {*}$core_outside -max $correction_budget [get_ports -filter "direction == input" cor_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" cor_*]
set_output_delay {*}$core_outside -max $correction_budget [get_ports -filter "direction == output" cor_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" cor_*]

# APB
set_input_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_*]

# Scan ports have 4 ns of the 10 ns shift clock, which shift mode sets as
# scan_budget. At the core clock they carry no data and take a tenth of the
# cycle, which leaves their wires to the far tiles within it. Chain 39 runs
# on the APB clock and every other chain on clk.
if {![info exists scan_budget]} {
  set scan_budget [expr {round(0.1 * $clk_period)}]
}
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[39]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[39]}]]

set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[39]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[39]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[39]}]

# scan_en and test_mode are timed against clk. They are held low in func.
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# RESETS

# Every crossing is bounded by one core period from launch to capture, with
# clock latency left out, and has no hold check. The bound stays at the core
# period in shift.
set crossing_bound $core_period

# Resets enter two-flop synchronizers at their asynchronous pins. In test
# mode they also reach the synchronizers' outputs through the bypass mux.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB reset also masks apb_pready, and through the bypass it reaches that
# port and apb_pslverr combinationally in test mode. No transfer runs in test
# mode, so that port-to-port path is not timed.
set_false_path -from [get_ports presetn] -to [get_ports {apb_pready apb_pslverr}]

# APB BRIDGE CROSSINGS

if {$apb_clock eq "pclk"} {

  # The APB request and the core acknowledge each enter a two-flop
  # synchronizer.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_pins u_bridge.u_request_sync.first_stage*/D]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_bridge.u_acknowledge_sync.first_stage*/D]
  set_false_path -hold -from [get_clocks pclk] -to [get_pins u_bridge.u_request_sync.first_stage*/D]
  set_false_path -hold -from [get_clocks clk] -to [get_pins u_bridge.u_acknowledge_sync.first_stage*/D]

  # Transfer and response words are held while the request or acknowledge
  # that qualifies them crosses, so they are captured two edges later.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_bridge.req_write* u_bridge.req_addr* u_bridge.req_wdata*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_bridge.apb_prdata* u_bridge.apb_error*}]
  set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_bridge.req_write* u_bridge.req_addr* u_bridge.req_wdata*}]
  set_false_path -hold -from [get_clocks clk] -to [get_cells {u_bridge.apb_prdata* u_bridge.apb_error*}]
}
