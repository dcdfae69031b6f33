# SPARE CELLS
# Clusters of spare cells for a later change on metal only, placed on a grid
# over the rows once the rows are cut (from flow/pdn.tcl), before global
# placement, and held FIRM. Each cluster is two rows of cells
# with one free site between neighbours; its names are
# spare_c<column>_r<row>_<role>, column and row counted on the grid from the
# core's south-west corner.
#
# Inputs: every gate input and the flop's data, scan input and clock are
# tied through the cluster's own tie-low and tie-high cells. The flop's
# reset joins the core reset network and its scan enable the scan_en port's
# net, both static, so that a change need not load a full driver. Outputs
# and the diode's pin are open. The clock stays tied low; the clock tree
# (flow/clock_tree.tcl) keeps one sink free on the leaf that takes the
# flop's place in its grouping.
#
# Marks: the gates, ties and diode are dont_touch, and so are the tie nets,
# so that no repair, tree, hold or ECO step resizes, removes or buffers
# them. The flop is held FIRM but not dont_touch: the reset and scan-enable
# networks are buffered later, and the resizer stops on a dont_touch load
# of a net that it buffers (RSZ-3006). It has no timing arc to repair, as
# its clock is tied.
#
# ORFS sources this file inside a procedure, hence the '::'.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# The pitch gives the spares 2 to 3% of the standard-cell area and leaves
# every register within about 100 um of a cluster: on this core it rounds to
# 19 x 12 cells of 139 x 138 um, whose half diagonal is 98 um.
set ::spare_pitch 140.0
set ::spare_gap_sites 1

# Role, master and the tie that each input takes (lo or hi). Two rows: the
# flop, mux and XOR in the first, the small gates, buffer, diode and ties in
# the second.
set ::spare_rows {
  {
    {ff    sg13g2_sdfrbpq_1 {D lo SCD lo CLK lo}}
    {mux   sg13g2_mux2_1    {A0 lo A1 lo S lo}}
    {xor   sg13g2_xor2_1    {A lo B lo}}
  }
  {
    {nand2a sg13g2_nand2_1  {A hi B hi}}
    {nand2b sg13g2_nand2_1  {A hi B hi}}
    {nor2a  sg13g2_nor2_1   {A lo B lo}}
    {nor2b  sg13g2_nor2_1   {A lo B lo}}
    {aoi21  sg13g2_a21oi_1  {A1 hi A2 hi B1 hi}}
    {oai21  sg13g2_o21ai_1  {A1 hi A2 hi B1 hi}}
    {inva   sg13g2_inv_1    {A hi}}
    {invb   sg13g2_inv_1    {A hi}}
    {buf4   sg13g2_buf_4    {A hi}}
    {diode  sg13g2_antennanp {}}
    {tielo  sg13g2_tielo    {}}
    {tiehi  sg13g2_tiehi    {}}
  }
}

proc spare_log {message} {
  puts "spares: $message"
}

# OBSTACLES
# Macros, placement blockages (the halos of flow/floorplan.tcl) and clusters
# already placed, as boxes in database units.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x1 y1 x2 y2} {
  foreach box $::spare_obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# ROWS
# Rows by their y, each a list of segments {x1 x2 orientation} after the cut.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_row_segments]]

# Widths of the two rows of a cluster.
set ::spare_widths {}
foreach cells $::spare_rows {
  set width 0
  foreach cell $cells {
    incr width [expr {[[$db findMaster [lindex $cell 1]] getWidth] + $::spare_gap_sites * $site_width}]
  }
  lappend ::spare_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$::spare_widths]

# The segment of the row at y that holds [x1, x2], or "".
proc spare_segment {y x1 x2} {
  if {![dict exists $::spare_row_segments $y]} {
    return ""
  }
  foreach segment [dict get $::spare_row_segments $y] {
    lassign $segment sx1 sx2
    if {$x1 >= $sx1 && $x2 <= $sx2} {
      return $segment
    }
  }
  return ""
}

# A cluster fits with its south-west corner at (x, y0) if both rows exist
# as one segment each there and nothing lies in its box.
proc spare_fits {x y_index width} {
  set y0 [lindex $::spare_row_ys $y_index]
  set y1 [lindex $::spare_row_ys [expr {$y_index + 1}]]
  if {$y1 eq "" || $y1 - $y0 != $::row_height} {
    return 0
  }
  set x2 [expr {$x + $width}]
  if {[spare_segment $y0 $x $x2] eq "" || [spare_segment $y1 $x $x2] eq ""} {
    return 0
  }
  return [spare_free $x $y0 $x2 [expr {$y1 + $::row_height}]]
}
set ::row_height $row_height

# The nearest fit to a point within half a pitch, or "": candidates every
# ten sites on every row, tried in order of distance.
proc spare_place_near {gx gy width} {
  set half [expr {round($::spare_pitch / 2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set step [expr {10 * $::site_width}]
  set candidates {}
  set index 0
  foreach y $::spare_row_ys {
    if {abs($y + $::row_height - $gy) <= $half} {
      foreach segment [dict get $::spare_row_segments $y] {
        lassign $segment sx1 sx2
        set x_min [expr {max($sx1, $gx - $width / 2 - $half)}]
        set x_max [expr {min($sx2 - $width, $gx - $width / 2 + $half)}]
        set x_min [expr {$sx1 + int(ceil(double($x_min - $sx1) / $::site_width)) * $::site_width}]
        for {set x $x_min} {$x <= $x_max} {incr x $step} {
          lappend candidates [list [expr {abs($x + $width / 2 - $gx) + abs($y + $::row_height - $gy)}] $x $index]
        }
      }
    }
    incr index
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x index
    if {[spare_fits $x $index $width]} {
      return [list $x $index]
    }
  }
  return ""
}
set ::site_width $site_width

# NETS THAT THE FLOP JOINS
# The core reset network: the reset net most used by registers clocked
# straight from core_clk. The scan enable: the scan_en port's net.
set core_clock_net [[$block findBTerm core_clk] getNet]
set reset_use [dict create]
foreach iterm [$core_clock_net getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    dict incr reset_use [[$reset getNet] getName]
  }
}
set core_reset ""
set most 0
dict for {name count} $reset_use {
  if {$count > $most} {
    set core_reset [$block findNet $name]
    set most $count
  }
}
if {$core_reset eq ""} {
  error "spares: no reset net among core_clk's registers"
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "spares: scan_en has no net"
}
spare_log "flops join reset net [$core_reset getName] ($most core_clk registers) and [$scan_enable getName]"

# CLUSTERS
proc spare_cluster {column row x y_index core_reset scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_c%02d_r%02d" $column $row]
  set nets [dict create \
    lo [odb::dbNet_create $block "${prefix}_lo"] \
    hi [odb::dbNet_create $block "${prefix}_hi"]]
  set instances {}
  foreach cells $::spare_rows {
    set y [lindex $::spare_row_ys $y_index]
    set orientation [lindex [spare_segment $y $x [expr {$x + 1}]] 2]
    set cx $x
    foreach cell $cells {
      lassign $cell role master_name ties
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "${prefix}_$role"]
      $inst setOrient $orientation
      $inst setLocation $cx $y
      $inst setPlacementStatus FIRM
      foreach {pin tie} $ties {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      switch -- $role {
        tielo { [$inst findITerm L_LO] connect [dict get $nets lo] }
        tiehi { [$inst findITerm L_HI] connect [dict get $nets hi] }
        ff {
          [$inst findITerm RESET_B] connect $core_reset
          [$inst findITerm SCE] connect $scan_enable
        }
      }
      if {$role ne "ff"} {
        $inst setDoNotTouch 1
      }
      lappend instances $inst
      set cx [expr {$cx + [$master getWidth] + $::spare_gap_sites * $::site_width}]
    }
    incr y_index
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  return $instances
}

# The grid: whole columns and rows across the core at about the pitch, each
# grid point in the centre of its cell, so that the cells reach the core's
# edges.
set core [$block getCoreArea]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($::spare_pitch * $dbu)))}]
set rows [expr {max(1, round(([$core yMax] - [$core yMin]) / ($::spare_pitch * $dbu)))}]
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $rows}]
set x0 [expr {[$core xMin] + $pitch_x / 2}]
set y0 [expr {[$core yMin] + $pitch_y / 2}]
set clusters 0
set dropped 0
set moved_most 0.0
set area 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set gx [expr {round($x0 + $column * $pitch_x)}]
    set gy [expr {round($y0 + $row * $pitch_y)}]
    set spot [spare_place_near $gx $gy $cluster_width]
    if {$spot eq ""} {
      incr dropped
      continue
    }
    lassign $spot x y_index
    set instances [spare_cluster $column $row $x $y_index $core_reset $scan_enable]
    foreach inst $instances {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set y [lindex $::spare_row_ys $y_index]
    set moved [expr {hypot($x + $cluster_width / 2 - $gx, $y + $row_height - $gy) / $dbu}]
    set moved_most [expr {max($moved_most, $moved)}]
    lappend ::spare_obstacles [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
    incr clusters
  }
}
spare_log [format "%d clusters on a %d x %d grid at %.1f x %.1f um (%d grid points on macros or halos), %.0f um2, largest shift from a grid point %.1f um" \
  $clusters $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $dropped $area $moved_most]
if {$clusters == 0} {
  error "spares: no cluster placed"
}
