set block [ord::get_db_block]
set chain_count 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a flop, through clock gates and buffers. Clock nets
# have thousands of pins, so each net is traced once.
set ::clock_roots {}
proc clock_root {net} {
  set key [$net getName]
  if {![dict exists $::clock_roots $key]} {
    dict set ::clock_roots $key [trace_clock $net]
  }
  return [dict get $::clock_roots $key]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock port behind [$inst getName]"
  }
  dict lappend flops $root $inst
}

# ORDER
# Each domain is walked in rows of 100 um, alternating direction, so that a
# chain links neighbours. The sample flops open the order and the APB flops
# sit between two halves of the core flops. The chains then change clock
# three times, never directly between smp_clk and apb_clk, which the SDC
# does not relate, and every chain ends on a core flop (scan_out is timed on
# core_clk).
set band [expr {100 * [$block getDbUnitsPerMicron]}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

foreach root [dict keys $flops] {
  if {$root ni {smp_clk apb_clk core_clk}} {
    error "scan: flops on unexpected clock $root"
  }
}
set core [serpentine [dict get $flops core_clk] $band]
set half [expr {[llength $core] / 2}]
set order [concat \
  [serpentine [dict get $flops smp_clk] $band] \
  [lrange $core 0 [expr {$half - 1}]] \
  [serpentine [dict get $flops apb_clk] $band] \
  [lrange $core $half end]]

# CHAINS
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total - $start) / ($chain_count - $chain)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # A chain must not end on a synchronizer's first stage, whose output would
  # then be a scan port.
  for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
    if {![string match "*sync.stage1*" [[lindex $members $index] getName]]} break
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lappend chains $members
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst [lindex $chains $chain] {
    # A lockup latch, open while the launching clock is low, holds the bit
    # across the skew between two clock trees.
    if {$previous ne "" && [clock_root [[$previous findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]} {
      set name "scan_lockup_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr latches
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous $inst
  }

  # The RTL ties the scan outputs low until they are stitched.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set iterms [$old getITerms]
    set tie [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]] && ![llength [$old getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
}

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "scan: $total flops in $chain_count chains ($lengths), $latches lockup latches"
