# Every SRAM input that a cell other than a tie cell drives, and every gate
# input that an SRAM output drives, has an antenna diode on its net
# (flow/macro_diodes.tcl). CHECK_ODB: the database.
read_db $::env(CHECK_ODB)
source [file dirname [file normalize [info script]]]/../flow/macro_diodes.tcl
set missing [macro_diode_census]
if {$missing} {
  puts "FAIL check_macro_diodes: $missing SRAM pins without a diode on their net"
  exit 1
}
puts "PASS check_macro_diodes: every SRAM pin that takes a diode has one on its net"
