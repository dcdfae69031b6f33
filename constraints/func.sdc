# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name smp_clk -period 19.531 [get_ports smp_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# The flow sets FLOW_TEST_FREE and leaves the scan enable free, so that repair
# buffers its 12,700 loads and mends hold on the shift paths; sign-off's func
# mode holds it.
if {![info exists ::env(FLOW_TEST_FREE)]} {
  # Scan shift is off in functional mode, so the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The scan enable changes only at the tester's 25 MHz, which
  # constraints/shift.sdc times with 30 ns left after its 10 ns budget. Its
  # setup is bounded at 20 ns here instead of the core period, so that
  # repair builds its network for the shift mode's bound with margin for
  # the kit update.
  set_max_delay 20.0 -from [get_ports scan_en]
}
# The reset bypass of the synchronizers is off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
set core_period [get_property [get_clocks core_clk] period]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set smp_clock [at_mean_arrival smp_clk]
set apb_clock [at_mean_arrival apb_clk]

# Samples
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$smp_clock -max 8.8 $samples
set_input_delay {*}$smp_clock -min 0.0 $samples

# Capture stream
set cap_inputs [get_ports {cap_in_*}]
set cap_outputs [get_ports {cap_out_*}]
set_input_delay {*}$core_clock -max 3.9 $cap_inputs
set_input_delay {*}$core_clock -min 0.0 $cap_inputs
set_output_delay {*}$core_clock -max 3.9 $cap_outputs
set_output_delay {*}$core_clock -min 0.0 $cap_outputs

# Symbol stream
set sym_inputs [get_ports {sym_ready}]
set sym_outputs [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$core_clock -max 3.5 $sym_inputs
set_input_delay {*}$core_clock -min 0.0 $sym_inputs
set_output_delay {*}$core_clock -max 3.5 $sym_outputs
set_output_delay {*}$core_clock -min 0.0 $sym_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Test ports, 40% of the core period
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# RESETS
# The reset ports are asynchronous and reach only the reset synchronizers.
# Their arrival is bounded by one core period instead of a budget.
set reset_ports [get_ports {core_rst_n smp_rst_n apb_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from $reset_ports

# SAMPLE FIFO CROSSINGS
# smp_clk and core_clk are asynchronous. Status bits and the FIFO words,
# which are read only after the Gray pointer says they are written, are
# bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
# The read side's pointer and status travel the other way under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

set gray_first_stages [get_pins {*gray_sync.stage1*/D}]
# The bits of a Gray pointer must arrive within half a core period of each
# other, or a read could see a pointer that never existed.
set_max_delay 4.3 -ignore_clock_latency -to $gray_first_stages

# APB HANDSHAKE CROSSINGS
# apb_clk and core_clk are asynchronous. The request, the acknowledge and the
# reset status are synchronized, and address, data and read data are held
# while the request is high, so one core period bounds every path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge, read data and core reset status travel the other way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
