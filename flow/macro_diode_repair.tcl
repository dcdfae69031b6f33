# SRAM DIODES AFTER A REPAIR
# A repair that buffers an SRAM pin moves the pin onto a new net: a buffer
# in front of an SRAM input leaves the input's diode of flow/macro_diodes.tcl
# on the buffer's input, and a buffer behind an SRAM output is a new gate
# that the output drives. So after each repair that adds cells (the route
# repair, the kit-update ECO), every pin of macro_diode_pins whose net has
# no diode takes one, placed as flow/macro_diodes.tcl places them, before
# the repair's own legalization. The new diodes are named sram_diode_<tag>_N.
source [file join [file dirname [file normalize [info script]]] macro_diodes.tcl]

proc macro_diode_on_net {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

# Returns the number of diodes added.
proc macro_diode_repair {tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "macro_diodes: no sg13g2_antennanp in the library"
  }
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set obstacles [macro_diode_obstacles $block]

  set count [dict create input 0 load 0]
  set index 0
  foreach item [macro_diode_pins $block] {
    lassign $item iterm kind
    if {[macro_diode_on_net $iterm]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    if {$kind eq "input"} {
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
    while {[$block findInst sram_diode_${tag}_[incr index]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master sram_diode_${tag}_$index]
    $diode setLocation $x1 $y1
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    dict incr count $kind
  }
  macro_diode_log "$tag: [dict get $count input] diodes added at SRAM inputs, [dict get $count load] beside gates that SRAM outputs drive"
  return [expr {[dict get $count input] + [dict get $count load]}]
}
