# PORT REGISTERS RELEASED
# The bands held the port registers through global placement. Repair may
# now resize them, so they become movable and detailed placement legalizes
# them where they stand.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "port_release: $released port registers made movable"
