# PORT REGISTERS RELEASED
# The bands held the port registers through global placement. Repair may
# now resize them, so they become movable and detailed placement legalizes
# them where they stand.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "port_release: $released port registers made movable"

# METAL REVISION PAIRS
# Global placement leaves each bit's open tie cell where nothing pulls it.
# It goes beside the tie cell that drives the bit, so that a change of
# revision moves one short wire; detailed placement legalizes the pair.
set block [ord::get_db_block]
set paired 0
for {set bit 0} {$bit < 8} {incr bit} {
  set low [$block findInst "u_metal_rev.u_bit${bit}_lo"]
  set high [$block findInst "u_metal_rev.u_bit${bit}_hi"]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "port_release: metal revision bit $bit has no tie pair"
  }
  set driving [expr {[[$low findITerm L_LO] getNet] ne "NULL" ? $low : $high}]
  set open [expr {$driving eq $low ? $high : $low}]
  lassign [$driving getLocation] x y
  $open setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
  incr paired
}
puts "port_release: $paired metal revision tie pairs put side by side"
