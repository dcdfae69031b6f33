# DIODES AT THE SRAMS
# Placed and legalized before the antenna repair (flow/macro_diodes.tcl); the
# nets they join and the cells legalization moves are routed again.
source $::env(PROJECT_ROOT)/flow/macro_diodes.tcl
set diode_start [clock seconds]
global_route -start_incremental
macro_diodes
detailed_placement
global_route -end_incremental
if {[macro_diode_census]} {
  error "antenna: SRAM pins without a diode"
}
puts "antenna: SRAM diodes took [expr {[clock seconds] - $diode_start}] s"

# ANTENNA REPAIR AFTER GLOBAL ROUTING
# Diodes go in where a net's ratio is within 30% of the limit, since detailed
# routing lengthens some wires beyond their global route.
set antenna_start [clock seconds]
repair_antennas -iterations 3 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
puts "antenna: repair took [expr {[clock seconds] - $antenna_start}] s"

# SPARE CELLS FIXED
# The antenna repair legalizes its diodes with their neighbours PLACED, spare
# flops beside a diode included, so the spare cells stand FIRM again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}
