read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $env(LIB)
read_verilog $env(NETLIST)
link_design engine_top

create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_timing_derate -late 1.05

# The boundary inputs come from registers of the top, so they get a flop delay.
set_input_delay 0.4 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.0 -clock core_clk [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports rst_n]

# Placement buffers every large net, so fanout is repaired before timing.
set_max_fanout 16 [current_design]
repair_design -pre_placement -buffer_gain 4.0

report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end
puts "worst slack [format %.2f [sta::worst_slack -max]]"
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -fields {fanout} -digits 2
