# CLOCKS
# All three clocks run at the tester's 25 MHz and in phase while shifting, so
# the chains may cross between them through lockup latches.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# The scan enable is left free: it is high while the chains shift and low in
# the capture cycle between two loads, so this mode times both the shift
# paths into the scan inputs and the capture paths into the functional
# inputs at 25 MHz, and times the scan enable itself, setup and hold, from
# its port budget below to every scan flop's SCE pin and every clock gate's
# test enable.
# The synchronizers' reset bypass holds every internal reset released.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# The tester drives and samples every port 10 ns from the clock edge of the
# port's own domain, resets included.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set smp_clock [at_mean_arrival smp_clk]
set apb_clock [at_mean_arrival apb_clk]

set smp_inputs [get_ports {smp_rst_n smp_valid smp_i[*] smp_q[*]}]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set core_inputs [get_ports {core_rst_n cap_in_* sym_ready scan_en scan_mode scan_in[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_outputs [get_ports {cap_out_* sym_valid sym_data[*] scan_out[*]}]

set_input_delay {*}$smp_clock -max 10.0 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0 $smp_inputs
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# FUNCTIONAL INPUTS OF SCAN FLOPS FROM OTHER CLOCKS
# A scan flop's functional D input is captured only in a capture cycle. A
# path into it from another clock is, in function, one of the asynchronous
# crossings into the synchronizers' first stages and the qualified data
# registers, which have no hold relation there either; with the three trees
# of different depth (the core's is the deepest) the hold check would read
# the tree difference as a miss. Such a flop's captured value is therefore
# undefined in a capture cycle, and a test pattern must not expect it. The
# hold check of these paths is left out; their setup keeps the 40 ns bound,
# and paths of one clock, the chains' lockup latches, the scan inputs and
# the scan enable keep both checks.
foreach capture {core_clk smp_clk apb_clk} {
  set functional_inputs {}
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock [get_clocks $capture] -data_pins]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend functional_inputs $pin
    }
  }
  set launch [lsearch -all -inline -not -exact {core_clk smp_clk apb_clk} $capture]
  set_false_path -hold -from [get_clocks $launch] -to $functional_inputs
}
