source $::env(PROJECT_ROOT)/flow/setup.tcl
source $::env(PROJECT_ROOT)/flow/port_trace.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# A band runs along one edge over the span of its pins. Registers are
# spread evenly over the rows of the span, one per row or more where the
# span has fewer rows, packed from the edge inwards with a free site between
# neighbours. Rows that a macro halo fills are tried again at the end.
proc place_band {registers edge low high} {
  set core $::core
  set registers [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $registers]
  set slots {}
  if {$edge in {west east}} {
    for {set y [$core yMin]} {$y + $::row_height <= [$core yMax]} {incr y $::row_height} {
      if {$y >= $low && $y + $::row_height <= $high} {
        lappend slots $y
      }
    }
  } else {
    for {set y [$core yMin]} {$y < [$core yMin] + 12 * $::row_height} {incr y $::row_height} {
      lappend slots $y
    }
  }
  if {![llength $slots]} {
    error "port_place: no row for the $edge band"
  }
  set per_row [expr {int(ceil(double([llength $registers]) / [llength $slots]))}]
  set rows_used [expr {int(ceil(double([llength $registers]) / $per_row))}]
  set stride [expr {double([llength $slots]) / $rows_used}]
  set spread {}
  for {set row 0} {$row < $rows_used} {incr row} {
    lappend spread [lindex $slots [expr {int($row * $stride + $stride / 2)}]]
  }
  set index 0
  foreach y [concat $spread $slots] {
    if {$edge eq "west"} {
      set x [$core xMin]
      set step $::site_width
    } elseif {$edge eq "east"} {
      set x [$core xMax]
      set step [expr {-$::site_width}]
    } else {
      set x [expr {[$core xMin] + int(ceil(double($low - [$core xMin]) / $::site_width)) * $::site_width}]
      set step $::site_width
    }
    set in_row 0
    while {$in_row < $per_row && $index < [llength $registers]} {
      set inst [lindex $registers $index]
      set width [[$inst getMaster] getWidth]
      set left [expr {$edge eq "east" ? $x - $width : $x}]
      if {$left < [$core xMin] || $left + $width > [$core xMax] || ($edge eq "south" && $left + $width > $high)} {
        break
      }
      if {($edge eq "west" && $left - [$core xMin] > $::band_depth) || ($edge eq "east" && [$core xMax] - $left - $width > $::band_depth)} {
        break
      }
      if {[site_free $left $y $width]} {
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        lappend ::taken [list $left $y [expr {$left + $width}] [expr {$y + $::row_height}]]
        incr index
        incr in_row
        set x [expr {$edge eq "east" ? $left - $::site_width : $left + $width + $::site_width}]
      } else {
        incr x $step
      }
    }
  }
  if {$index < [llength $registers]} {
    error "port_place: $edge band holds $index of [llength $registers] registers"
  }
  return $index
}

# Registers stand at most this far from their edge; rows that a halo
# fills that far are skipped.
set ::band_depth [expr {round(40 * $dbu)}]
set halo [expr {round($::plan_channel_halo * $dbu)}]
set coef [[macro_inside u_coef] getBBox]
set bb0 [[macro_inside u_bb0] getBBox]
set bb2 [[macro_inside u_bb2] getBBox]

# WEST: SAMPLES AND CAPTURE STAGE 1
set west [interface_registers {smp_* cap_in_*}]
set count [place_band $west west [expr {[$coef yMax] + $halo}] [expr {[$bb0 yMin] - $halo}]]
puts "port_place: $count registers of smp_* and cap_in_* at the west pins"

# EAST: CAPTURE STAGE 2 AND SYMBOLS
set east [interface_registers {cap_out_* sym_*}]
set count [place_band $east east [expr {[$coef yMax] + $halo}] [expr {[$bb0 yMin] - $halo}]]
puts "port_place: $count registers of cap_out_* and sym_* at the east pins"

# SOUTH: APB
set south [interface_registers {apb_*}]
set count [place_band $south south [expr {[$coef xMax] + 5 * $dbu}] [expr {[$bb2 xMin] - 5 * $dbu}]]
puts "port_place: $count registers of apb_* at the south pins"
