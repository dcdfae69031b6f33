# WORST PATHS
# The full report of the worst setup path at the slow corner or the worst
# hold path at the fast corner of a final database, over every path group:
# the launch and capture clock paths and every stage's cell, delay, slew,
# load and fanout. Extraction with the kit's rules, the capacitance scaled
# by 1.12 at slow and 0.88 at fast as in sign-off. Set WORST_ODB,
# WORST_CORNER (slow or fast) and WORST_LIB_DIR (the cells' Liberty folder:
# the original kit's or the updated kit's) and WORST_RULES. WORST_MODE
# (func by default, or shift) names the constraints, and WORST_FROM, if
# set, a port that every path must start from.
foreach name {WORST_ODB WORST_CORNER WORST_LIB_DIR WORST_RULES} {
  if {![info exists ::env($name)]} {
    puts "FAIL worst_paths: $name is not set"
    exit 1
  }
}
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(WORST_CORNER)
set conditions [dict create slow {slow_1p08V_125C slow_1p08V_125C 1.12 max} fast {fast_1p32V_m40C fast_1p32V_m55C 0.88 min}]
if {![dict exists $conditions $corner]} {
  puts "FAIL worst_paths: corner $corner is not slow or fast"
  exit 1
}
lassign [dict get $conditions $corner] cell_condition sram_condition scale check
foreach file [list $::env(WORST_ODB) $::env(WORST_RULES) $::env(WORST_LIB_DIR)/sg13g2_stdcell_$cell_condition.lib] {
  if {![file exists $file]} {
    puts "FAIL worst_paths: no $file"
    exit 1
  }
}
read_liberty $::env(WORST_LIB_DIR)/sg13g2_stdcell_$cell_condition.lib
foreach size {512x64 512x32 512x16 64x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_condition.lib
}
read_db $::env(WORST_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(WORST_RULES)
close [file tempfile spef /tmp/worst_paths.spef]
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT\s+1\s+PF} $text "*C_UNIT $scale PF" text]} {
  puts "FAIL worst_paths: no '*C_UNIT 1 PF' line in the extraction"
  exit 1
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
read_spef $spef
file delete $spef

set mode func
if {[info exists ::env(WORST_MODE)]} {
  set mode $::env(WORST_MODE)
}
if {![file exists $project/constraints/$mode.sdc]} {
  puts "FAIL worst_paths: no constraints for mode $mode"
  exit 1
}
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set from {}
set source "every path"
if {[info exists ::env(WORST_FROM)]} {
  set port [get_ports -quiet $::env(WORST_FROM)]
  if {$port eq ""} {
    puts "FAIL worst_paths: no port $::env(WORST_FROM)"
    exit 1
  }
  set from [list -from $port]
  set source "paths from $::env(WORST_FROM)"
}

puts "worst_paths: [file tail $::env(WORST_ODB)] at $corner ($cell_condition), $mode mode, [expr {$check eq "max" ? "setup" : "hold"}], $source"
# The worst path over every path group, then its full report.
set worst [lindex [find_timing_paths {*}$from -path_delay $check -sort_by_slack -group_path_count 1] 0]
if {$worst eq ""} {
  puts "FAIL worst_paths: no timed path"
  exit 1
}
set endpoint [get_full_name [get_property $worst endpoint]]
puts [format "worst_paths: worst slack %.3f ns at %s" [get_property $worst slack] $endpoint]
set target [get_pins -quiet $endpoint]
if {$target eq ""} {
  set target [get_ports $endpoint]
}
report_checks {*}$from -path_delay $check -to $target -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3
