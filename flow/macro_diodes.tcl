# ANTENNA DIODES AT THE SRAMS
# The antenna ratio of a net into an SRAM takes the metal of the macro's own
# wire behind the pin, and measured on the GDS the kit's cumulative ratio
# (metal area summed up the layers over gate area, limit 200) counts the
# metal and gates inside the macro, which check_antennas does not see. A
# diode or driver protects a gate only from the metal layer that joins it.
# So, before the antenna repair of global routing:
#   - every SRAM input whose net has a driver other than a tie cell takes a
#     diode of its own, at the first free row beyond the macro's halo in
#     front of the pin, so that the router joins it to the pin with a short
#     wire on the pin's own layer;
#   - every gate input on a net that an SRAM output drives takes a diode of
#     its own beside its cell.
# Inputs that a tie cell drives keep the tie cell, one per pin, whose own
# diffusion joins the net on Metal1. The diodes are ordinary placed cells:
# the route repair, the timing round and the kit-update ECO keep them.
# Legalization places them with their neighbours; spare cells stay FIRM.

proc macro_diode_log {message} {
  puts "macro_diodes: $message"
}

# The pins that take a diode, as a list of {iterm kind}, kind being
# "input" (an SRAM input) or "load" (a gate that an SRAM output drives).
proc macro_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend pins [list $iterm input]
        }
      } elseif {$io eq "OUTPUT"} {
        foreach other [$net getITerms] {
          if {$other eq $iterm || ![$other isInputSignal]} continue
          set master [[$other getInst] getMaster]
          if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
          lappend pins [list $other load]
        }
      } else {
        error "macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] is neither input nor output"
      }
    }
  }
  return $pins
}

# Macros and placement blockages as boxes {x1 y1 x2 y2} in database units.
proc macro_diode_obstacles {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Whether the box {x1 y1 x2 y2} overlaps one of the obstacles.
proc macro_diode_blocked {obstacles x1 y1 x2 y2} {
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

proc macro_diodes {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp in the library"
  }
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set width [$master getWidth]

  set obstacles [macro_diode_obstacles $block]
  set pins [macro_diode_pins $block]
  if {![llength $pins]} {
    error "macro_diodes: no SRAM pin found"
  }
  set count [dict create input 0 load 0]
  set index 0
  foreach item $pins {
    lassign $item iterm kind
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    if {$kind eq "input"} {
      # Away from the macro on the side of the pin, to the first row whose
      # place at the pin's x is clear of macros and halos.
      set box [$inst getBBox]
      set step [expr {$y - [$box yMin] < [$box yMax] - $y ? -$row_height : $row_height}]
      set x1 [expr {$x - $width / 2}]
      set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $site_width) * $site_width}]
      set y1 [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      while {[macro_diode_blocked $obstacles $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $row_height}]]} {
        incr y1 $step
        if {$y1 < [$core yMin] || $y1 + $row_height > [$core yMax]} {
          error "macro_diodes: no free row in front of [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    } else {
      lassign [$inst getLocation] x1 y1
      set x1 [expr {$x1 + [[$inst getMaster] getWidth]}]
    }
    set name sram_diode_[incr index]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x1 $y1
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    dict incr count $kind
  }
  macro_diode_log "[dict get $count input] diodes at SRAM inputs, [dict get $count load] beside gates that SRAM outputs drive"
}

# Every pin of macro_diode_pins has a diode on its own net; returns the
# number of pins without one.
proc macro_diode_census {} {
  set block [ord::get_db_block]
  set missing 0
  set pins [macro_diode_pins $block]
  foreach item $pins {
    lassign $item iterm kind
    set has 0
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        set has 1
        break
      }
    }
    if {!$has} {
      incr missing
      macro_diode_log "no diode on the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind)"
    }
  }
  macro_diode_log "[llength $pins] SRAM pins, $missing without a diode on their net"
  return $missing
}
