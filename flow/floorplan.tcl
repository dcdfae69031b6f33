set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc plan_macro {macros wrapper} {
  foreach inst $macros {
    if {[string match "$wrapper.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

foreach wrapper {u_dl u_bb0 u_bb1 u_coef u_bb2 u_bb3 u_fft} {
  set ::plan_macro($wrapper) [plan_macro $macros $wrapper]
}

# OUTLINE
# The core is a fixed figure (derived in doc/floorplan.rst from the routed
# frozen design), so that a rebuild keeps the outline whatever the
# synthesized area. The synthesized area is only reported.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width $::plan_core_width
set core_height $::plan_core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: the core $core_width x $core_height um is off the site grid"
}

puts [format "floorplan: cells %.0f um2 at synthesis, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# NORTH STRIP CHECK
set strip_need [expr {$::plan_strip_gap * 2}]
foreach wrapper {u_dl u_bb0 u_bb1} {
  set strip_need [expr {$strip_need + double([[$::plan_macro($wrapper) getMaster] getWidth]) / $dbu}]
}
if {$core_width < $strip_need} {
  error [format "floorplan: the core is %.1f um wide and the north strip needs %.1f um" \
    $core_width $strip_need]
}

# DIE AND CORE
# The margin is rounded to whole sites and rows so that the core keeps its
# corners where they are asked for.
set margin_x [expr {ceil($::plan_core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($::plan_core_margin / $row_height) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site [$site getName]

set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up), which
# the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The north strip faces its pins south (R0) and the south strip north (MX).
set x $core_llx
foreach wrapper {u_dl u_bb0 u_bb1} {
  lassign [macro_size $::plan_macro($wrapper)] width height
  put_macro $::plan_macro($wrapper) $x [expr {$core_ury - $height}] R0
  set ::plan_x($wrapper) $x
  set x [expr {$x + $width + $::plan_strip_gap}]
}
put_macro $::plan_macro(u_coef) $core_llx $core_lly MX
put_macro $::plan_macro(u_bb2) $::plan_x(u_bb0) $core_lly MX
put_macro $::plan_macro(u_bb3) $::plan_x(u_bb1) $core_lly MX

lassign [macro_size $::plan_macro(u_fft)] fft_width fft_height
set fft_y [expr {round(($core_lly + $core_ury - $fft_height) / 2.0 / $row_height) * $row_height}]
put_macro $::plan_macro(u_fft) [expr {$core_llx + $::plan_fft_west}] $fft_y MX

# HALOS
# A strip macro keeps clear only its channel side and the gap to its
# neighbour, and u_fft keeps 40 um all round, up to the west core edge. The
# halos are hard placement blockages.
proc halo {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

set halo $::plan_channel_halo
foreach strip [list {u_dl u_bb0 u_bb1} {u_coef u_bb2 u_bb3}] {
  set previous_end {}
  foreach wrapper $strip {
    set inst $::plan_macro($wrapper)
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set y1 [expr {double([$box yMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    set y2 [expr {double([$box yMax]) / $dbu}]
    if {[lindex $strip 0] eq "u_dl"} {
      halo $x1 [expr {$y1 - $halo}] $x2 $y1
    } else {
      halo $x1 $y2 $x2 [expr {$y2 + $halo}]
    }
    if {$previous_end ne "" && $x1 - $previous_end <= 2 * $::plan_strip_gap} {
      if {[lindex $strip 0] eq "u_dl"} {
        halo $previous_end [expr {$y1 - $halo}] $x1 $y2
      } else {
        halo $previous_end $y1 $x1 [expr {$y2 + $halo}]
      }
    }
    set previous_end $x2
  }
}

set box [$::plan_macro(u_fft) getBBox]
halo $core_llx [expr {double([$box yMin]) / $dbu - $halo}] \
  [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]

# SCAN FLOPS
# Scan flops go in before the power grid, because scan_replace crashes once
# the grid is built.
source $::env(PROJECT_ROOT)/flow/scan.tcl
