set block [ord::get_db_block]

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the clock buffer nearest its pin that drives registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {![llength $leaves]} {
  error "clock: no register leaf found for the SRAM clock pins"
}
foreach entry $::sram_clock_pins {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [[$best findITerm X] getNet]
}
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from
# the registers' mean clock arrival. ORFS has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
