source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/port_trace.tcl
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

proc macro_inside {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "port_place: no macro inside $wrapper"
}

# OCCUPIED SITES
# Macros, their halos and the fixed cells are taken out of every row, so
# that the registers land on free, legal sites and need no legalization.
set ::core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]
set ::row_orient [dict create]
foreach row [$block getRows] {
  dict set ::row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc site_free {x y width} {
  foreach box $::taken {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $::row_height > $y1} {
      return 0
    }
  }
  return 1
}

# Each register goes to the free site nearest to its own pin: on the west
# and east edges in the row nearest to the pin's height, packed from the
# edge inwards with a free site between neighbours, at most the band depth
# from the edge; on the south edge in the band's rows from the edge up, at
# the site nearest to the pin's x. A register that several ports reach is
# placed for the mean of their pins. The distance counted is the one the
# layout check holds: Manhattan, from the pin to the cell's centre.
proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_pins {patterns edge low high} {
  set core $::core
  # Register -> the pins that reach it.
  set targets [dict create]
  set insts [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match || [string match *_clk $name] || [string match *_rst_n $name]} continue
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      error "port_place: $name has no pin placed by the pin plan"
    }
    foreach inst [port_registers $bterm] {
      dict lappend targets [$inst getName] [pin_point $bterm]
      dict set insts [$inst getName] $inst
    }
  }
  # Rows of the band.
  set rows {}
  for {set y [$core yMin]} {$y + $::row_height <= [$core yMax]} {incr y $::row_height} {
    if {$edge eq "south"} {
      if {$y < [$core yMin] + 12 * $::row_height} {
        lappend rows $y
      }
    } elseif {$y >= $low && $y + $::row_height <= $high} {
      lappend rows $y
    }
  }
  if {![llength $rows]} {
    error "port_place: no row for the $edge band"
  }
  # Registers in the order of their target along the edge.
  set order {}
  dict for {name points} $targets {
    set tx 0
    set ty 0
    foreach point $points {
      incr tx [lindex $point 0]
      incr ty [lindex $point 1]
    }
    set tx [expr {$tx / [llength $points]}]
    set ty [expr {$ty / [llength $points]}]
    lappend order [list $name $tx $ty]
  }
  set order [lsort -integer -index [expr {$edge eq "south" ? 1 : 2}] [lsort -dictionary -index 0 $order]]
  set longest 0.0
  foreach entry $order {
    lassign $entry name tx ty
    set inst [dict get $insts $name]
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    foreach y $rows {
      set dy [expr {abs($y + $::row_height / 2 - $ty)}]
      if {$dy >= $best_cost} continue
      if {$edge eq "south"} {
        set first [expr {[$core xMin] + int(round(double($tx - $width / 2 - [$core xMin]) / $::site_width)) * $::site_width}]
        for {set k 0} {$k < 4000} {incr k} {
          set offset [expr {(($k + 1) / 2) * ($k % 2 ? 1 : -1) * $::site_width}]
          set left [expr {$first + $offset}]
          set cost [expr {$dy + abs($left + $width / 2 - $tx)}]
          if {$cost >= $best_cost} break
          if {$left < $low || $left + $width > $high} continue
          if {[site_free [expr {$left - $::site_width}] $y [expr {$width + 2 * $::site_width}]]} {
            set best [list $left $y]
            set best_cost $cost
            break
          }
        }
      } else {
        if {$edge eq "west"} {
          set left [$core xMin]
          set step $::site_width
        } else {
          set left [expr {[$core xMax] - $width}]
          set step [expr {-$::site_width}]
        }
        while {($edge eq "west" && $left + $width - [$core xMin] <= $::band_depth) ||
               ($edge eq "east" && [$core xMax] - $left <= $::band_depth)} {
          set cost [expr {$dy + abs($left + $width / 2 - $tx)}]
          if {$cost >= $best_cost} break
          if {[site_free [expr {$left - $::site_width}] $y [expr {$width + 2 * $::site_width}]]} {
            set best [list $left $y]
            set best_cost $cost
            break
          }
          incr left $step
        }
      }
    }
    if {![llength $best]} {
      error "port_place: no free site in the $edge band for $name"
    }
    lassign $best left y
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lappend ::taken [list $left $y [expr {$left + $width}] [expr {$y + $::row_height}]]
    set longest [expr {max($longest, double($best_cost) / $::dbu)}]
  }
  return [list [llength $order] $longest]
}

# Registers stand at most this far from their edge; rows that a halo
# fills that far are skipped.
set ::band_depth [expr {round(40 * $dbu)}]
set halo [expr {round($::plan_channel_halo * $dbu)}]
set coef [[macro_inside u_coef] getBBox]
set bb0 [[macro_inside u_bb0] getBBox]
set bb2 [[macro_inside u_bb2] getBBox]

# WEST: SAMPLES AND CAPTURE STAGE 1
lassign [place_at_pins {smp_* cap_in_*} west [expr {[$coef yMax] + $halo}] [expr {[$bb0 yMin] - $halo}]] count longest
puts [format "port_place: %d registers of smp_* and cap_in_* at the west pins, farthest %.1f um" $count $longest]

# EAST: CAPTURE STAGE 2 AND SYMBOLS
lassign [place_at_pins {cap_out_* sym_*} east [expr {[$coef yMax] + $halo}] [expr {[$bb0 yMin] - $halo}]] count longest
puts [format "port_place: %d registers of cap_out_* and sym_* at the east pins, farthest %.1f um" $count $longest]

# SOUTH: APB
lassign [place_at_pins {apb_*} south [expr {[$coef xMax] + 5 * $dbu}] [expr {[$bb2 xMin] - 5 * $dbu}]] count longest
puts [format "port_place: %d registers of apb_* at the south pins, farthest %.1f um" $count $longest]
