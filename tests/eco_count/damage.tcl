foreach name {DAMAGE_IN DAMAGE_OUT DAMAGE_KIND} {
  if {![info exists ::env($name)]} {
    puts "FAIL damage: $name is not set"
    exit 1
  }
}
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Swaps up to count instances of one cell to another with the same pins.
proc swap {from to count} {
  set master [$::db findMaster $to]
  set done 0
  foreach inst [lrange [instances_of $from] 0 [expr {$count - 1}]] {
    $inst swapMaster $master
    incr done
  }
  return $done
}

switch $::env(DAMAGE_KIND) {
  macro {
    # One macro moves a cell pitch east.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 480}] $y
        $inst setPlacementStatus $status
        puts "moved [$inst getName] from $x $y to [expr {$x + 480}] $y"
        break
      }
    }
  }
  pin {
    # One signal pin moves two tracks along its edge.
    foreach port [$block getBTerms] {
      if {[$port getSigType] ne "SIGNAL"} continue
      set pin [lindex [$port getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      lassign $corners x1 y1 x2 y2
      odb::dbBox_create $pin $layer [expr {$x1 + 960}] $y1 [expr {$x2 + 960}] $y2
      $pin setPlacementStatus PLACED
      puts "moved [$port getName] from $corners by 960 units in x"
      break
    }
  }
  pin_swap {
    # Two signal pins exchange places, so that the edge holds them in the other order.
    set ports {}
    foreach port [$block getBTerms] {
      if {[$port getSigType] eq "SIGNAL" && [llength $ports] < 2} {
        lappend ports $port
      }
    }
    set shapes {}
    foreach port $ports {
      set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach port $ports shape [lreverse $shapes] {
      odb::dbBPin_destroy [lindex [$port getBPins] 0]
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin {*}$shape
      $pin setPlacementStatus PLACED
    }
    puts "moved [[lindex $ports 0] getName] and [[lindex $ports 1] getName] to each other's place"
  }
  changes {
    # Known numbers of each kind of change: 9,000 resizes, 50 changes of
    # function, 20 removals and 30 additions.
    set resized [swap sg13g2_buf_1 sg13g2_buf_2 6000]
    incr resized [swap sg13g2_inv_1 sg13g2_inv_2 [expr {9000 - $resized}]]
    set refunctioned [swap sg13g2_nand2_1 sg13g2_nor2_1 50]
    set removed 0
    foreach inst [lrange [instances_of sg13g2_tielo] 0 19] {
      odb::dbInst_destroy $inst
      incr removed
    }
    set buffer [$db findMaster sg13g2_buf_4]
    for {set index 0} {$index < 30} {incr index} {
      odb::dbInst_create $block $buffer damage_added_$index
    }
    puts "resized $resized, function changed $refunctioned, removed $removed, added 30"
  }
  unbanned {
    # Every banned instance is removed. The copy has lost their logic, so it
    # serves only the count.
    set list [open $::env(DAMAGE_KIT)/dont_use.txt]
    set banned [split [string trim [read $list]]]
    close $list
    set removed 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $banned} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "removed $removed banned instances"
  }
  default {
    puts "FAIL damage: unknown kind $::env(DAMAGE_KIND)"
    exit 1
  }
}

write_db $::env(DAMAGE_OUT)
