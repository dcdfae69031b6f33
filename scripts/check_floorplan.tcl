set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/setup.tcl

if {![info exists ::env(CHECK_ODB)]} {
  error "check_floorplan: set CHECK_ODB to the placed database"
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.01

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# FLOW SETTINGS
set settings {}
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set target [expr {[dict get $settings CORE_TARGET_UTILIZATION] / 100.0}]
verdict [expr {$target == 0.5}] "target utilization in flow/config.mk is 50% ([dict get $settings CORE_TARGET_UTILIZATION])"
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "signal routing layers Metal2 to Metal5 ([dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER])"

# OUTLINE
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $::plan_aspect) <= 0.01}] \
  [format "core %.1f x %.1f um, aspect %.3f:1 with the long side east-west" $core_width $core_height $aspect]
verdict [expr {abs($core_width - $::plan_core_width) < 0.005 && abs($core_height - $::plan_core_height) < 0.005}] \
  [format "core matches the fixed outline %.2f x %.2f um" $::plan_core_width $::plan_core_height]

# UTILIZATION
# The tree and hold repair are still to come at placement, so the placed
# cells are grown by their share before the result is held to the target.
set tree_growth [dict get $settings TREE_GROWTH]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set projected [expr {($cell_area * $tree_growth + $macro_area) / $core_area}]
verdict [expr {abs($projected - $target) <= 0.02}] \
  [format "utilization %.1f%% placed, %.1f%% with the tree (x %.2f), target 50%% within 2 points (cells %.0f um2, macros %.0f um2)" \
    [expr {$utilization * 100}] [expr {$projected * 100}] $tree_growth $cell_area $macro_area]

# MACROS
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set boxes {}
foreach wrapper {u_dl u_bb0 u_bb1 u_coef u_bb2 u_bb3 u_fft} {
  set inst [find_macro $wrapper]
  if {$inst eq ""} {
    verdict 0 "macro inside $wrapper exists"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc box_of {wrapper index} {
  return [lindex [dict get $::boxes $wrapper] $index]
}

if {[dict size $boxes] == 7} {
  set expected_x [dict create u_dl $core_llx u_coef $core_llx]
  dict set expected_x u_bb0 [expr {[box_of u_dl 2] + $::plan_strip_gap}]
  dict set expected_x u_bb1 [expr {[box_of u_bb0 2] + $::plan_strip_gap}]
  dict set expected_x u_bb2 [box_of u_bb0 0]
  dict set expected_x u_bb3 [box_of u_bb1 0]

  foreach wrapper {u_dl u_bb0 u_bb1} {
    lassign [dict get $boxes $wrapper] x1 y1 x2 y2 orient status
    verdict [expr {[near $x1 [dict get $expected_x $wrapper]] && [near $y2 $core_ury] && $orient eq "R0"}] \
      [format "%s in the north strip at (%.2f, %.2f) %s, pins south" $wrapper $x1 $y1 $orient]
  }
  foreach wrapper {u_coef u_bb2 u_bb3} {
    lassign [dict get $boxes $wrapper] x1 y1 x2 y2 orient status
    verdict [expr {[near $x1 [dict get $expected_x $wrapper]] && [near $y1 $core_lly] && $orient eq "MX"}] \
      [format "%s in the south strip at (%.2f, %.2f) %s, pins north" $wrapper $x1 $y1 $orient]
  }
  lassign [dict get $boxes u_fft] x1 y1 x2 y2 orient status
  set middle [expr {($y1 + $y2) / 2.0 - ($core_lly + $core_ury) / 2.0}]
  verdict [expr {[near $x1 [expr {$core_llx + $::plan_fft_west}]] && abs($middle) <= 3.78 && $orient eq "MX"}] \
    [format "u_fft at mid-height, %.1f to %.1f um from the west core edge, %s, pins north" \
      [expr {$x1 - $core_llx}] [expr {$x2 - $core_llx}] $orient]

  set north_need [expr {[box_of u_bb1 2] - $core_llx}]
  verdict [expr {$north_need <= $core_width}] [format "north strip needs %.1f um of %.1f um" $north_need $core_width]

  foreach wrapper [dict keys $boxes] {
    set status [box_of $wrapper 5]
    verdict [expr {$status in {FIRM LOCKED COVER}}] "$wrapper is fixed ($status)"
  }
}

# HALOS
# Each required keep-out must lie inside the blockages, and no cell may sit in it.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc covered {x1 y1 x2 y2} {
  set area 0.0
  foreach blockage $::blockages {
    lassign $blockage bx1 by1 bx2 by2
    set width [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set height [expr {min($y2, $by2) - max($y1, $by1)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return [expr {$area >= ($x2 - $x1) * ($y2 - $y1) - 1.0}]
}

set halo $::plan_channel_halo
set keep_outs {}
if {[dict size $boxes] == 7} {
  foreach wrapper {u_dl u_bb0 u_bb1} {
    lassign [dict get $boxes $wrapper] x1 y1 x2 y2
    lappend keep_outs [list "$wrapper channel side" $x1 [expr {$y1 - $halo}] $x2 $y1]
  }
  foreach wrapper {u_coef u_bb2 u_bb3} {
    lassign [dict get $boxes $wrapper] x1 y1 x2 y2
    lappend keep_outs [list "$wrapper channel side" $x1 $y2 $x2 [expr {$y2 + $halo}]]
  }
  foreach {west east} {u_dl u_bb0 u_bb0 u_bb1 u_bb2 u_bb3} {
    lappend keep_outs [list "gap $west to $east" [box_of $west 2] [box_of $west 1] [box_of $east 0] [box_of $west 3]]
  }
  lassign [dict get $boxes u_fft] x1 y1 x2 y2
  lappend keep_outs [list "u_fft all round" $core_llx [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}

foreach keep_out $keep_outs {
  lassign $keep_out what x1 y1 x2 y2
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2} {
      incr intruders
    }
  }
  verdict [expr {[covered $x1 $y1 $x2 $y2] && $intruders == 0}] \
    [format "halo %s (%.1f %.1f %.1f %.1f) blocked, %d cells in it" $what $x1 $y1 $x2 $y2 $intruders]
}

# PINS
set die [$block getDieArea]
set edges [dict create west {smp_* cap_in_*} east {cap_out_* sym_*} south {apb_*} north {core_clk core_rst_n scan_*}]
set misplaced {}
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set actual ""
  if {[$box xMin] <= [$die xMin]} { set actual west }
  if {[$box xMax] >= [$die xMax]} { set actual east }
  if {[$box yMin] <= [$die yMin]} { set actual south }
  if {[$box yMax] >= [$die yMax]} { set actual north }
  set over_macro 0
  dict for {wrapper box} $boxes {
    lassign $box x1 y1 x2 y2
    if {$actual in {north south} && $x > $x1 && $x < $x2 && (($actual eq "north" && [near $y2 $core_ury]) || ($actual eq "south" && [near $y1 $core_lly]))} {
      set over_macro 1
    }
    if {$actual in {west east} && $y > $y1 && $y < $y2 && (($actual eq "west" && [near $x1 $core_llx]) || ($actual eq "east" && [near $x2 $core_urx]))} {
      set over_macro 1
    }
  }
  if {$actual ne $wanted || $over_macro || [$layer getName] ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend misplaced "$name ($actual, [$layer getName])"
  }
}
verdict [expr {![llength $unplaced] && ![llength $misplaced]}] \
  "$pin_count signal pins on their edges and outside the macros' shadow: [llength $misplaced] misplaced [lrange $misplaced 0 9], [llength $unplaced] unplaced"

set clock [$block findBTerm core_clk]
if {$clock ne "NULL" && [dict size $boxes] == 7} {
  set box [[lindex [$clock getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  verdict [expr {$x > [box_of u_bb0 2] && $x < [box_of u_bb1 0]}] \
    [format "core_clk at x %.2f in the gap between u_bb0 and u_bb1" $x]
}

# SUPPLY LAYERS
set top_metal2 0
set supply_pins {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict incr supply_pins "[$bterm getName]/[[$box getTechLayer] getName]"
    }
  }
}
verdict [expr {$top_metal2 == 0}] "nothing on TopMetal2 ($top_metal2 shapes)"
set on_top_metal1 [expr {[dict exists $supply_pins VDD/TopMetal1] && [dict exists $supply_pins VSS/TopMetal1] && [dict size $supply_pins] == 2}]
verdict $on_top_metal1 "supply pins only on TopMetal1 ($supply_pins)"

# SCAN CHAINS
# A chain runs from scan_in[i] through the scan inputs of its flops to
# scan_out[i]. Lockup latches pass the chain on without counting.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set lengths {}
set bad_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    verdict 0 "port scan_out\[$chain\] exists"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      incr length
      if {$last eq ""} {
        set last [$inst getName]
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dl* $master] || [string match sg13g2_buf* $master]} {
      set net [[$inst findITerm [expr {[string match sg13g2_buf* $master] ? "A" : "D"}]] getNet]
    } else {
      break
    }
  }
  set head ""
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set head [$bterm getName]
    }
  }
  if {$head ne "scan_in\[$chain\]"} {
    set length 0
  }
  lappend lengths $length
  if {[string match "*sync.stage1*" $last]} {
    lappend bad_ends "chain $chain ends on $last"
  }
}

set total [tcl::mathop::+ 0 {*}$lengths]
if {$total == 0} {
  verdict 0 "scan chains stitched (none found from scan_in to scan_out)"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {[llength $lengths] == 8 && $shortest > 0}] "8 scan chains from scan_in to scan_out (lengths $lengths)"
  verdict [expr {($longest - $shortest) <= 0.05 * $longest}] "chains balanced within 5% ($shortest to $longest)"
  verdict [expr {![llength $bad_ends]}] "no chain ends on a synchronizer's first stage $bad_ends"
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
