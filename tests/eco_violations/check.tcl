# The ECO's violation count (eco_violations of flow/eco.tcl, taken from the
# file as it stands) on the frozen database timed with the updated kit, as
# step 1 times it, with both corners loaded. With a list of 1,000 rows it
# counts the pins over their limits; with a list of one row, which the
# count fills, it must stop.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_frozen.odb eco_0_frozen.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_frozen_$corner.spef
}
proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}
# From the line that sets violation_rows to the end of the procedure.
set code {}
set taking 0
foreach line [read_lines $::env(ECO_TCL)] {
  if {[string match "set violation_rows *" $line]} {
    set taking 1
  }
  if {$taking} {
    append code $line "\n"
    if {$line eq "\}"} break
  }
}
if {![string match "*proc eco_violations*" $code]} {
  puts "FAIL eco_violations: no procedure found in $::env(ECO_TCL)"
  exit 1
}
eval $code
set failed 0
foreach check {max_slew max_capacitance} {
  set count [eco_violations $check slow]
  puts "eco_violations: $count pins over their $check limit at slow"
  if {$count < 1} {
    puts "FAIL eco_violations: the frozen database with the updated kit has pins over $check at slow, and none was counted"
    incr failed
  }
}
# For the record: the same count from the form with -violators.
foreach check {max_slew max_capacitance} {
  set file $::env(REPORTS_DIR)/eco_violations_test_$check.rpt
  report_check_types -$check -violators -scenes slow -max_count 1000000 > $file
  set count 0
  foreach line [read_lines $file] {
    if {[string match "*(VIOLATED)*" $line]} {
      incr count
    }
  }
  puts "with -violators: $count pins over their $check limit at slow"
}
set ::violation_rows 1
if {[catch {eco_violations max_slew slow} message]} {
  puts "PASS eco_violations stops on a full list: $message"
} else {
  puts "FAIL eco_violations: a list of one row full of violations did not stop it"
  incr failed
}
puts "eco_violations test: $failed failed"
exit [expr {$failed ? 1 : 0}]
