# ANTENNA REPAIR AFTER GLOBAL ROUTING
# Diodes go in where a net's ratio is within 30% of the limit, since detailed
# routing lengthens some wires beyond their global route.
set antenna_start [clock seconds]
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
puts "antenna: repair took [expr {[clock seconds] - $antenna_start}] s"
