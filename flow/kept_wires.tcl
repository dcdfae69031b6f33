# KEPT WIRES
# A wire kept for incremental detailed routing must read back as the router
# wrote it. The router joins a point with an extension (the end on an
# off-grid port or SRAM pin) to the point two before it, and where the wire
# turns in between, the result is a diagonal segment and the router stops
# with DRT-1010 (cap_out_data[95]: 2556,253.68 up to 2556,254.1 and on to
# 2634.72,254.1, read as one wire). Such a net is routed again.
proc wire_turns {first middle last} {
  lassign $first x1 y1
  lassign $middle x2 y2
  lassign $last x3 y3
  expr {!(($x1 == $x2 && $x2 == $x3) || ($y1 == $y2 && $y2 == $y3))}
}

# Opcodes of dbWireDecoder: 0 to 3 start a path, 4 is a point, 5 a point
# with extension, 6 and 7 vias, 12 the end. A run of points on one layer
# goes on across a via, and into a new path on the same layer that starts
# where the run ends. The router's own segments are single paths, so an
# extended one that meets another on its layer counts too.
proc wire_unreadable {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set run {}
  set layer ""
  set fresh 0
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      set path_layer [[$decoder getLayer] getName]
      set fresh 1
      lappend paths [list $path_layer {} 0]
    } elseif {$opcode == 6 || $opcode == 7} {
      set run [lrange $run end end]
      set layer ""
    } elseif {$opcode == 4 || $opcode == 5} {
      set point [expr {$opcode == 4 ? [$decoder getPoint] : [lrange [$decoder getPoint_ext] 0 1]}]
      lset paths end 1 [concat [lindex $paths end 1] [list $point]]
      if {$opcode == 5} {
        lset paths end 2 1
      }
      if {$fresh} {
        set fresh 0
        if {$path_layer eq $layer && [lrange [lindex $run end] 0 1] eq $point} {
          lset run end 2 [expr {[lindex $run end 2] || $opcode == 5}]
          continue
        }
        set run {}
        set layer $path_layer
      }
      lappend run [list {*}$point [expr {$opcode == 5}]]
      if {[llength $run] < 3} continue
      lassign [lrange $run end-2 end] first middle last
      if {([lindex $first 2] || [lindex $last 2]) && [wire_turns $first $middle $last]} {
        return 1
      }
    }
  }
  foreach first $paths {
    if {![lindex $first 2]} continue
    foreach second $paths {
      if {$second eq $first || [lindex $second 0] ne [lindex $first 0]} continue
      foreach point [lindex $first 1] {
        if {$point in [lindex $second 1]} {
          return 1
        }
      }
    }
  }
  return 0
}
