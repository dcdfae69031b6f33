set project [file dirname [file dirname [file normalize [info script]]]]
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
cd $project
if {[info exists ::env(CHECK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max
report_tns
report_worst_slack -min
if {[info exists ::env(CHECK_TREE)]} {
  report_clock_skew
  report_clock_latency -clock core_clk
}

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 -format end
report_checks -path_delay max -fields {fanout} -digits 3

# ENDPOINTS
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\[\d+\]} $pin {[*]} group
  regsub {/[A-Z_]+$} $group {} group
  dict incr endpoints $group
}
puts "failing endpoint groups:"
dict for {group count} $endpoints {
  puts [format "%6d %s" $count $group]
}
