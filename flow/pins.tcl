set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

proc macro_box {wrapper} {
  set box [$::plan_macro($wrapper) getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [macro_box u_coef] coef_x1 coef_y1 coef_x2 coef_y2
lassign [macro_box u_bb2] bb2_x1 bb2_y1 bb2_x2 bb2_y2
lassign [macro_box u_bb0] bb0_x1 bb0_y1 bb0_x2 bb0_y2
lassign [macro_box u_bb1] bb1_x1 bb1_y1 bb1_x2 bb1_y2
set halo $::plan_channel_halo

# PIN PLAN
# The interface pins are placed here, before placement, so that the port
# registers can be put at their own pin's coordinate (flow/port_place.tcl).
# Each edge takes its ports in the order listed, every bus in bit order,
# at one fixed pitch on the edge's layer. The pitch is the largest multiple
# of the track pitch at which all pins fit in the free stretches of the
# edge: the stretch less the spans where a halo reaches into the register
# band (40 um from the edge), so that every pin has band rows beside it.
set ::pin_band_depth 40.0
set ::pin_track(Metal2) 0.48
set ::pin_track(Metal3) 0.42

# Bus ports in bit order, single ports as they are.
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "${name}\[$bit\]"
  }
  return $names
}

# Spans of [low, high] along the edge that no halo or macro blocks within
# the band. 'across' is the coordinate range of the band off the edge.
proc free_stretches {low high vertical across_low across_high} {
  set block [ord::get_db_block]
  set cuts {}
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    if {$vertical} {
      set a1 [um [$box xMin]]; set a2 [um [$box xMax]]
      set b1 [um [$box yMin]]; set b2 [um [$box yMax]]
    } else {
      set a1 [um [$box yMin]]; set a2 [um [$box yMax]]
      set b1 [um [$box xMin]]; set b2 [um [$box xMax]]
    }
    if {$a2 <= $across_low || $a1 >= $across_high} continue
    if {$b2 <= $low || $b1 >= $high} continue
    lappend cuts [list $b1 $b2]
  }
  set stretches {}
  set start $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut b1 b2
    if {$b1 > $start} {
      lappend stretches [list $start $b1]
    }
    set start [expr {max($start, $b2)}]
  }
  if {$start < $high} {
    lappend stretches [list $start $high]
  }
  return $stretches
}

# Places 'names' along one edge. 'vertical' edges (west, east) run in y.
proc place_edge {names edge layer low high} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set track $::pin_track($layer)
  set vertical [expr {$edge in {west east}}]
  if {$edge eq "west"} {
    set band [list [um [$core xMin]] [expr {[um [$core xMin]] + $::pin_band_depth}]]
    set fixed [um [$die xMin]]
  } elseif {$edge eq "east"} {
    set band [list [expr {[um [$core xMax]] - $::pin_band_depth}] [um [$core xMax]]]
    set fixed [um [$die xMax]]
  } else {
    set band [list [um [$core yMin]] [expr {[um [$core yMin]] + $::pin_band_depth}]]
    set fixed [um [$die yMin]]
  }
  set stretches [free_stretches $low $high $vertical {*}$band]
  set count [llength $names]
  # Largest pitch at which every pin fits.
  set pitch 0
  for {set tracks 100} {$tracks >= 1} {incr tracks -1} {
    set trial [expr {$tracks * $track}]
    set fits 0
    foreach stretch $stretches {
      lassign $stretch s1 s2
      incr fits [expr {int(floor(($s2 - $s1) / $trial))}]
    }
    if {$fits >= $count} {
      set pitch $trial
      break
    }
  }
  if {$pitch == 0} {
    error "pins: $count pins do not fit on the $edge edge"
  }
  set size [expr {$vertical ? [list 1.0 0.3] : [list 0.3 1.0]}]
  set index 0
  set positions {}
  foreach stretch $stretches {
    lassign $stretch s1 s2
    set room [expr {int(floor(($s2 - $s1) / $pitch))}]
    set here [expr {min($room, $count - $index)}]
    if {$here <= 0} continue
    # The pins of a stretch are centred in it, on the track grid.
    set first [expr {($s1 + $s2) / 2.0 - ($here - 1) * $pitch / 2.0}]
    set first [expr {round($first / $track) * $track}]
    for {set k 0} {$k < $here} {incr k} {
      set along [expr {$first + $k * $pitch}]
      set name [lindex $names $index]
      if {$vertical} {
        set location [list $fixed $along]
      } else {
        set location [list $along $fixed]
      }
      place_pin -pin_name $name -layer $layer -pin_size $size -location $location -force_to_die_boundary
      incr index
    }
  }
  puts [format "pins: %d pins on the %s edge at a pitch of %.2f um on %s, in %d stretches" \
    $count $edge $pitch $layer [llength $stretches]]
}

# WEST: SAMPLES AND CAPTURE INPUT
# Within the channel height, between the strips' halos, less the span of
# u_fft's halo, which reaches the west edge.
set west [concat smp_clk smp_rst_n smp_valid [bus smp_i 14] [bus smp_q 14] cap_in_valid [bus cap_in_data 128]]
place_edge $west west Metal3 [expr {$coef_y2 + $halo}] [expr {$bb0_y1 - $halo}]

# EAST: CAPTURE OUTPUT AND SYMBOLS
set east [concat cap_out_valid [bus cap_out_data 128] sym_valid [bus sym_data 32] sym_ready]
place_edge $east east Metal3 [expr {$coef_y2 + $halo}] [expr {$bb0_y1 - $halo}]

# SOUTH: APB
set south [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
place_edge $south south Metal2 [expr {$coef_x2 + 5}] [expr {$bb2_x1 - 5}]

# Every interface port must be in the plan.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach prefix {smp_ cap_in_ cap_out_ sym_ apb_} {
    if {[string match "${prefix}*" $name] && $name ni [concat $west $east $south]} {
      error "pins: $name is not in the pin plan"
    }
  }
}

# NORTH: CORE CLOCK, RESET AND TEST
# No signal layer reaches the channel from over a macro, so core_clk enters in
# the gap between u_bb0 and u_bb1 and the rest east of the strip.
set clock_x [expr {round(($bb0_x2 + $bb1_x1) / 2.0 / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer Metal2 -pin_size {0.3 1.0} \
  -location [list $clock_x [um [$die yMax]]] -force_to_die_boundary

# The reset and test pins keep the places that the pin placer gave them in
# release 1.2 (run M3), since the chip holds that abstract.
foreach {name x} {
  scan_in\[1\]  2046.24
  scan_in\[3\]  2047.20
  scan_in\[5\]  2048.16
  scan_in\[6\]  2049.12
  scan_in\[7\]  2050.08
  scan_mode     2051.04
  scan_out\[0\] 2052.00
  scan_out\[2\] 2052.96
  scan_out\[4\] 2053.92
  scan_out\[5\] 2054.88
  scan_out\[6\] 2055.84
  scan_out\[7\] 2056.80
  core_rst_n    2057.76
  scan_in\[4\]  2151.84
  scan_out\[3\] 2164.32
  scan_in\[2\]  2407.20
  scan_out\[1\] 2557.92
  scan_en       2636.64
  scan_in\[0\]  2638.56
} {
  place_pin -pin_name $name -layer Metal2 -pin_size {0.2 0.72} \
    -location [list $x [um [$die yMax]]] -force_to_die_boundary
}
