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
  # Spare flops (flow/spares.tcl) stay off the chains.
  if {[string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan: no clock port behind [$inst getName]"
  }
  dict lappend flops $root $inst
}

# ORDER
# Each domain is walked in rows of 100 um, alternating direction, so that a
# chain links neighbours. The walk starts in the north-east corner, where the
# scan ports are, so that the first chain starts beside its scan input.
set band [expr {100 * [$block getDbUnitsPerMicron]}]
proc serpentine {insts band} {
  set keyed {}
  set top 0
  foreach inst $insts {
    set top [expr {max($top, [lindex [$inst getLocation] 1] / $band)}]
  }
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set rank [expr {$top - $y / $band}]
    set key [expr {$rank % 2 ? $x : -$x}]
    lappend keyed [list $rank $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A synchronizer's first stage goes immediately before its second stage, in
# the same clock domain, so that its output reaches nothing but the second
# stage: no lockup latch, no other domain and no scan output.
proc first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match "*sync.stage1*" $name] || [regexp {_rst_sync\.chain\\?\[0\\?\]} $name]}]
}

proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  set found {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: first stage [$inst getName] drives [llength $found] flops, not one"
  }
  return [lindex $found 0]
}

proc pair_stages {order} {
  set before {}
  set rest {}
  foreach inst $order {
    if {[first_stage $inst]} {
      dict set before [[second_stage $inst] getName] $inst
    } else {
      lappend rest $inst
    }
  }
  set paired {}
  foreach inst $rest {
    if {[dict exists $before [$inst getName]]} {
      lappend paired [dict get $before [$inst getName]]
      dict unset before [$inst getName]
    }
    lappend paired $inst
  }
  if {[dict size $before]} {
    error "scan: second stage of [dict values $before] is in another domain"
  }
  return $paired
}

foreach root [dict keys $flops] {
  if {$root ni {smp_clk apb_clk core_clk}} {
    error "scan: flops on unexpected clock $root"
  }
}
set ::scan_core [pair_stages [serpentine [dict get $flops core_clk] $band]]
set smp [pair_stages [serpentine [dict get $flops smp_clk] $band]]
set apb [pair_stages [serpentine [dict get $flops apb_clk] $band]]

# CHAINS
# Every chain starts and ends on a core flop, since the scan ports are timed
# on core_clk. The sample flops sit in the middle of the first chain and the
# APB flops in the middle of the fifth, so that no chain passes directly
# between smp_clk and apb_clk, which the SDC does not relate. A run of core
# flops never ends between a first stage and its second stage.
# ORFS sources this script inside a procedure, so the core list and its
# cursor are global.
set total [expr {[llength $::scan_core] + [llength $smp] + [llength $apb]}]
set ::scan_next 0
proc take_core {count} {
  set first $::scan_next
  set last [expr {min($first + $count, [llength $::scan_core]) - 1}]
  if {$last >= $first && [first_stage [lindex $::scan_core $last]]} {
    incr last
  }
  set ::scan_next [expr {$last + 1}]
  return [lrange $::scan_core $first $last]
}

set inserts [dict create 0 $smp 4 $apb]
set chains {}
set placed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total - $placed) / ($chain_count - $chain)}]
  if {[dict exists $inserts $chain]} {
    set middle [dict get $inserts $chain]
    set rest [expr {$length - [llength $middle]}]
    if {$rest < 2} {
      error "scan: chain $chain has no room for [llength $middle] flops of another domain"
    }
    set head [take_core [expr {$rest / 2}]]
    set members [concat $head $middle [take_core [expr {$rest - [llength $head]}]]]
  } elseif {$chain == $chain_count - 1} {
    set members [take_core [llength $::scan_core]]
  } else {
    set members [take_core $length]
  }
  if {![llength $members] || [first_stage [lindex $members end]]} {
    error "scan: chain $chain is empty or ends on a first stage"
  }
  set placed [expr {$placed + [llength $members]}]
  lappend chains $members
}
if {$::scan_next != [llength $::scan_core] || $placed != $total} {
  error "scan: $placed of $total flops stitched"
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
