# Reads a hand-off SDC in a plain timer session (sta), with the hand-off
# netlist and the slow Liberty, and nothing of the sign-off tool. It fails
# on an SDC that sources a file or names the tool, and on any error or
# warning while reading (an object that the netlist lacks among them).
foreach name {CHECK_SDC CHECK_NETLIST CHECK_LIB_DIR PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FAIL check_handoff_sdc: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_SDC) $::env(CHECK_NETLIST)] {
  if {![file exists $file]} {
    puts "FAIL check_handoff_sdc: no $file"
    exit 1
  }
}
set file [open $::env(CHECK_SDC)]
set text [read $file]
close $file
if {[string match "*signoff*" $text] || [regexp -line {^\s*source\s} $text]} {
  puts "FAIL check_handoff_sdc: $::env(CHECK_SDC) sources a file or names the sign-off tool"
  exit 1
}
read_liberty $::env(CHECK_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 512x32 512x16 64x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design vdl2_demod
set log [file tempfile log_name /tmp/check_handoff_sdc.log]
close $log
log_begin $log_name
set status [catch {read_sdc $::env(CHECK_SDC)} message]
log_end
set file [open $log_name]
set messages [read $file]
close $file
file delete $log_name
if {$status} {
  puts "FAIL check_handoff_sdc: read_sdc stopped: $message"
  exit 1
}
if {[regexp -line {^(Error|Warning|\[WARNING|\[ERROR).*$} $messages first]} {
  puts "FAIL check_handoff_sdc: $first"
  exit 1
}
puts "PASS check_handoff_sdc: $::env(CHECK_SDC) read with no error or warning"
