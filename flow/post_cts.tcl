set block [ord::get_db_block]

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the clock buffer nearest its pin among those that drive
# registers of its own clock net before the tree was built, and that has a
# load to spare.
foreach entry $::sram_clock_pins {
  lassign $entry pin old_net registers
  set own [dict create]
  foreach name $registers {
    dict set own $name 1
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    # The kit's fanout limit of 8 holds on clock nets too.
    if {[llength [$net getITerms]] > 8} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $own [[$iterm getInst] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  if {![llength $leaves]} {
    error "clock: no leaf of $old_net drives registers for [[$pin getInst] getName]"
  }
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
  puts "clock: [[$pin getInst] getName] on [[[$best findITerm X] getNet] getName] of $old_net, [expr {$best_distance / 1000.0}] um away"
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
