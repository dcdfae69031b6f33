set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/setup.tcl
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
  puts "FAIL check_layout: set CHECK_ODB to the final database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($core_width - $::plan_core_width) < 0.005 && abs($core_height - $::plan_core_height) < 0.005}] \
  [format "core %.2f x %.2f um, aspect %.3f:1 east-west, fixed outline %.2f x %.2f um" \
    $core_width $core_height $aspect $::plan_core_width $::plan_core_height]

# UTILIZATION
# Fill is left out. Every other cell counts, antenna diodes and tree buffers included.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= 48.0 && $utilization <= 52.0}] \
  [format "utilization %.1f%% (%d cells %.0f um2, macros %.0f um2), target 50%% within 2 points" \
    $utilization $cells $cell_area $macro_area]

# MACROS
set boxes {}
foreach wrapper {u_dl u_bb0 u_bb1 u_coef u_bb2 u_bb3} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      set box [$inst getBBox]
      dict set boxes $wrapper [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
verdict [expr {[dict size $boxes] == 6}] "strip macros found: [dict keys $boxes]"
if {[dict size $boxes] != 6} {
  # PORT WIRES
# The registers next to each interface's ports stand in a band 40 um deep
# beside the pins (flow/port_place.tcl). The distance from each port's pin
# to its first or last register is held to the band depth and a row pitch
# of spread, plus the pin placer's freedom along the edge.
source $project/flow/port_trace.tcl
set port_wire_limit 150.0
foreach interface {smp_ cap_in_ cap_out_ sym_ apb_} {
  set longest 0.0
  set longest_name ""
  set ports 0
  set lonely {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "${interface}*" $name] || [string match *_clk $name] || [string match *_rst_n $name]} continue
    if {![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set registers [port_registers $bterm]
    if {![llength $registers]} {
      if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
        lappend lonely $name
      }
      continue
    }
    incr ports
    foreach inst $registers {
      set cell [$inst getBBox]
      set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]]
      if {$distance > $longest} {
        set longest $distance
        set longest_name "$name to [$inst getName]"
      }
    }
  }
  verdict [expr {$ports > 0 && ![llength $lonely] && $longest <= $port_wire_limit}] \
    [format "%s ports: %d with registers, longest pin to register %.1f um (%s), limit %.0f um, %d connected ports without a register %s" \
      $interface $ports $longest $longest_name $port_wire_limit [llength $lonely] [lrange $lonely 0 4]]
}

puts "check_layout: $failures failed"
  exit 1
}
lassign [dict get $boxes u_coef] coef_x1 coef_y1 coef_x2 coef_y2
lassign [dict get $boxes u_bb2] bb2_x1 bb2_y1 bb2_x2 bb2_y2
lassign [dict get $boxes u_bb0] bb0_x1 bb0_y1 bb0_x2 bb0_y2
lassign [dict get $boxes u_bb1] bb1_x1 bb1_y1 bb1_x2 bb1_y2
set halo $::plan_channel_halo

# PINS
# Regions as in the floorplan notes: west and east within the channel between
# the strips' halos, south between u_coef and u_bb2, core_clk in the gap
# between u_bb0 and u_bb1, the other north pins east of u_bb1.
set channel [list [expr {$coef_y2 + $halo}] [expr {$bb0_y1 - $halo}]]
set rules [list \
  core_clk   [list north [list $bb0_x2 $bb1_x1] Metal2] \
  smp_*      [list west $channel Metal3] \
  cap_in_*   [list west $channel Metal3] \
  cap_out_*  [list east $channel Metal3] \
  sym_*      [list east $channel Metal3] \
  apb_*      [list south [list $coef_x2 $bb2_x1] Metal2] \
  core_rst_n [list north [list $bb1_x2 [um [$core xMax]]] Metal2] \
  scan_*     [list north [list $bb1_x2 [um [$core xMax]]] Metal2]]

set pins 0
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pins
  set rule ""
  foreach {pattern wanted} $rules {
    if {[string match $pattern $name]} {
      set rule $wanted
      break
    }
  }
  if {$rule eq ""} {
    lappend wrong "$name (no edge in the floorplan notes)"
    continue
  }
  lassign $rule edge range layer
  set placed [$bterm getBPins]
  if {![llength $placed]} {
    lappend wrong "$name (not placed)"
    continue
  }
  set box [[lindex $placed 0] getBBox]
  set shape [lindex [[lindex $placed 0] getBoxes] 0]
  set actual ""
  if {[$box xMin] <= [$die xMin]} { set actual west }
  if {[$box xMax] >= [$die xMax]} { set actual east }
  if {[$box yMin] <= [$die yMin]} { set actual south }
  if {[$box yMax] >= [$die yMax]} { set actual north }
  if {$edge in {west east}} {
    set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  lassign $range low high
  set pin_layer [[$shape getTechLayer] getName]
  if {$actual ne $edge || $position < $low || $position > $high || $pin_layer ne $layer} {
    lappend wrong [format "%s (%s at %.2f on %s, wanted %s %.2f to %.2f on %s)" \
      $name $actual $position $pin_layer $edge $low $high $layer]
  }
}
verdict [expr {$pins > 0 && ![llength $wrong]}] \
  "$pins signal pins on their edges, regions and layers, [llength $wrong] wrong [lrange $wrong 0 4]"

# PORT WIRES
# The registers next to each interface's ports stand in a band 40 um deep
# beside the pins (flow/port_place.tcl). The distance from each port's pin
# to its first or last register is held to the band depth and a row pitch
# of spread, plus the pin placer's freedom along the edge.
source $project/flow/port_trace.tcl
set port_wire_limit 150.0
foreach interface {smp_ cap_in_ cap_out_ sym_ apb_} {
  set longest 0.0
  set longest_name ""
  set ports 0
  set lonely {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "${interface}*" $name] || [string match *_clk $name] || [string match *_rst_n $name]} continue
    if {![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set registers [port_registers $bterm]
    if {![llength $registers]} {
      if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} {
        lappend lonely $name
      }
      continue
    }
    incr ports
    foreach inst $registers {
      set cell [$inst getBBox]
      set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]]
      if {$distance > $longest} {
        set longest $distance
        set longest_name "$name to [$inst getName]"
      }
    }
  }
  verdict [expr {$ports > 0 && ![llength $lonely] && $longest <= $port_wire_limit}] \
    [format "%s ports: %d with registers, longest pin to register %.1f um (%s), limit %.0f um, %d connected ports without a register %s" \
      $interface $ports $longest $longest_name $port_wire_limit [llength $lonely] [lrange $lonely 0 4]]
}

puts "check_layout: $failures failed"
if {$failures} {
  exit 1
}
