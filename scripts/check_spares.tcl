set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL check_spares: set CHECK_ODB to a database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER ROLES
# Role, master and the net of each input: lo and hi are the cluster's tie
# nets, reset the core reset network, scan the scan enable.
set roles {
  ff     sg13g2_sdfrbpq_1 {D lo SCD lo CLK lo RESET_B reset SCE scan}
  mux    sg13g2_mux2_1    {A0 lo A1 lo S lo}
  xor    sg13g2_xor2_1    {A lo B lo}
  nand2a sg13g2_nand2_1   {A hi B hi}
  nand2b sg13g2_nand2_1   {A hi B hi}
  nor2a  sg13g2_nor2_1    {A lo B lo}
  nor2b  sg13g2_nor2_1    {A lo B lo}
  aoi21  sg13g2_a21oi_1   {A1 hi A2 hi B1 hi}
  oai21  sg13g2_o21ai_1   {A1 hi A2 hi B1 hi}
  inva   sg13g2_inv_1     {A hi}
  invb   sg13g2_inv_1     {A hi}
  buf4   sg13g2_buf_4     {A hi}
  diode  sg13g2_antennanp {A open}
  tielo  sg13g2_tielo     {}
  tiehi  sg13g2_tiehi     {}
}

# SPARES AND AREAS
set clusters [dict create]
set spare_area [dict create]
set spare_count [dict create]
set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^spare_(c\d+_r\d+)_(\w+)$} $name -> cluster role]} {
    dict lappend clusters $cluster [list $role $inst]
    dict incr spare_count [$master getName]
    dict set spare_area [$master getName] [expr {[dict exists $spare_area [$master getName]] ? [dict get $spare_area [$master getName]] + $area : $area}]
  } elseif {[$inst findITerm CLK] ne "NULL" && [string match sg13g2_*df* [$master getName]]} {
    lappend registers $inst
  }
}
if {![dict size $clusters]} {
  puts "FAIL check_spares: no spare cell in [file tail $::env(CHECK_ODB)]"
  exit 1
}

set total_spare 0.0
puts "spares by master:"
foreach master [lsort [dict keys $spare_count]] {
  puts [format "  %-18s %5d  %9.1f um2" $master [dict get $spare_count $master] [dict get $spare_area $master]]
  set total_spare [expr {$total_spare + [dict get $spare_area $master]}]
}
set share [expr {100.0 * $total_spare / $cell_area}]
verdict [expr {$share >= 2.0 && $share <= 3.0}] \
  [format "spares %.0f um2 in %d clusters, %.2f%% of %.0f um2 of standard cells (fill aside), within 2 to 3%%" \
    $total_spare [dict size $clusters] $share $cell_area]

# CLUSTER CONTENTS AND CONNECTIONS
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm core_clk] getNet]
set faults {}
set centres {}
set reset_nets [dict create]
dict for {cluster members} $clusters {
  set found [dict create]
  foreach member $members {
    dict set found [lindex $member 0] [lindex $member 1]
  }
  set xs {}
  set ys {}
  foreach {role master pins} $roles {
    if {![dict exists $found $role]} {
      lappend faults "$cluster has no $role"
      continue
    }
    set inst [dict get $found $role]
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {$role ne "ff" && ![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    foreach {pin want} $pins {
      set net [[$inst findITerm $pin] getNet]
      set name [expr {$net eq "NULL" ? "open" : [$net getName]}]
      switch -- $want {
        lo - hi { set ok [expr {$name eq "spare_${cluster}_$want"}] }
        open { set ok [expr {$name eq "open"}] }
        scan { set ok [expr {$net ne "NULL" && [llength [$net getBTerms]] + [llength [$net getITerms]] > 1}] }
        reset {
          set ok [expr {$net ne "NULL"}]
          if {$ok} { dict incr reset_nets $name }
        }
      }
      if {!$ok} {
        lappend faults "[$inst getName]/$pin on $name, not $want"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$role in {tielo tiehi}} {
          if {![$net isDoNotTouch]} {
            lappend faults "[$net getName] is not dont_touch"
          }
        } elseif {$loads > 0} {
          lappend faults "[$inst getName] output drives [$net getName]"
        }
      }
    }
  }
  set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  dict set centres $cluster $centre
}
verdict [expr {![llength $faults]}] \
  "[dict size $clusters] clusters of 15 cells, fixed, marked, inputs tied, outputs open ([llength $faults] faults: [lrange $faults 0 5])"

# The spare flops' reset nets are part of the core reset network: each is
# driven from the same source as the reset of core_clk's registers.
proc reset_source {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set core_reset_sources [dict create]
foreach inst $registers {
  set clock [[$inst findITerm CLK] getNet]
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr core_reset_sources [reset_source [$reset getNet]]
  }
}
set core_source ""
set most 0
dict for {source count} $core_reset_sources {
  if {$count > $most} {
    set core_source $source
    set most $count
  }
}
set foreign {}
dict for {name count} $reset_nets {
  set source [reset_source [$block findNet $name]]
  if {$source ne $core_source} {
    lappend foreign "$name from $source"
  }
}
verdict [expr {![llength $foreign] && $core_source ne ""}] \
  "spare flop resets on the core reset network from $core_source ([llength $foreign] not: [lrange $foreign 0 3])"

# DISTANCE
# The largest distance from a register to the centre of the nearest cluster.
set farthest 0.0
set farthest_name ""
set centre_list [dict values $centres]
foreach inst $registers {
  lassign [$inst getLocation] x y
  set nearest 1e18
  foreach centre $centre_list {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
verdict [expr {[um $farthest] <= 110.0}] \
  [format "largest distance from a register to a cluster %.1f um (%s), about 100 um asked, 110 um taken as the bound" \
    [um $farthest] $farthest_name]

# FREE CLOCK SINKS
# Each spare flop's clock is tied low, and the ungated core_clk leaf nearest
# it must keep a sink free. Leaves are the tree buffers whose loads are all
# register clock pins; a leaf is gated if a clock gate lies between it and
# the port.
proc gated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match ctree_core_clk_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set sinks 0
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    } else {
      set only_registers 0
    }
  }
  if {$only_registers && $sinks && ![gated [[$inst findITerm A] getNet]]} {
    lappend leaves [list $inst $sinks]
  }
}
set full {}
set farthest 0.0
dict for {cluster members} $clusters {
  set flop [lindex [lsearch -inline -index 0 $members ff] 1]
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst sinks
    set lbox [$inst getBBox]
    set distance [expr {abs(([$lbox xMin] + [$lbox xMax]) / 2 - $x) + abs(([$lbox yMin] + [$lbox yMax]) / 2 - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set farthest [expr {max($farthest, $nearest_distance)}]
  if {$nearest eq "" || [lindex $nearest 1] >= 8} {
    lappend full "$cluster ([expr {$nearest eq "" ? "no leaf" : [[lindex $nearest 0] getName]}])"
  }
}
verdict [expr {![llength $full]}] \
  [format "the ungated core_clk leaf nearest each spare flop keeps a free sink (%d leaves; nearest at most %.1f um; %d full: %s)" \
    [llength $leaves] [um $farthest] [llength $full] [lrange $full 0 5]]

# METAL REVISION
set pairs 0
set pair_far 0.0
set rev_faults {}
for {set bit 0} {$bit < 8} {incr bit} {
  set low [$block findInst "u_metal_rev.u_bit${bit}_lo"]
  set high [$block findInst "u_metal_rev.u_bit${bit}_hi"]
  if {$low eq "NULL" || $high eq "NULL"} {
    lappend rev_faults "bit $bit has no tie pair"
    continue
  }
  foreach inst [list $low $high] {
    if {![$inst isDoNotTouch]} {
      lappend rev_faults "[$inst getName] is not dont_touch"
    }
  }
  lassign [$low getLocation] x1 y1
  lassign [$high getLocation] x2 y2
  set pair_far [expr {max($pair_far, abs($x1 - $x2) + abs($y1 - $y2))}]
  set driven 0
  foreach {inst pin} [list $low L_LO $high L_HI] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr driven
    }
  }
  if {$driven != 1} {
    lappend rev_faults "bit $bit has $driven driving tie cells"
  }
  incr pairs
}
verdict [expr {$pairs == 8 && ![llength $rev_faults] && [um $pair_far] <= 10.0}] \
  [format "metal revision: %d tie pairs, marked, one driving cell each, pairs at most %.2f um apart (%s)" \
    $pairs [um $pair_far] $rev_faults]

# POSITIONS
# name master x y orientation, for comparing databases (scripts/compare_spares.sh).
if {[info exists ::env(SPARE_LIST)]} {
  set out [open $::env(SPARE_LIST) w]
  set lines {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match u_metal_rev.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  puts $out [join [lsort $lines] \n]
  close $out
  puts "positions written to $::env(SPARE_LIST)"
}

puts "check_spares: $failures failed"
exit [expr {$failures > 0}]
