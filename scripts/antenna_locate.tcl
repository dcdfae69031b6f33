# Instances whose box overlaps each marker box of scripts/antenna_strict.py,
# with the net of the input pin nearest the box's centre.
# LOCATE_ODB: database; LOCATE_BOXES: lines "index x1 y1 x2 y2" in microns.
read_db $::env(LOCATE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(LOCATE_BOXES)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set boxes {}
foreach line $lines {
  lassign $line index x1 y1 x2 y2
  lappend boxes [list $index [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
set found [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach item $boxes {
    lassign $item index x1 y1 x2 y2
    if {$x1 <= [$box xMax] && $x2 >= [$box xMin] && $y1 <= [$box yMax] && $y2 >= [$box yMin]} {
      set cx [expr {($x1 + $x2) / 2}]
      set cy [expr {($y1 + $y2) / 2}]
      set best ""
      set best_distance -1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} continue
        set distance [expr {abs($px - $cx) + abs($py - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best "[[$iterm getMTerm] getName] (net [[$iterm getNet] getName])"
        }
      }
      dict lappend found $index "[$inst getName] [[$inst getMaster] getName] $best"
    }
  }
}
foreach item $boxes {
  set index [lindex $item 0]
  if {[dict exists $found $index]} {
    puts "locate: $index [join [lrange [dict get $found $index] 0 4] {; }]"
  } else {
    puts "locate: $index no instance"
  }
}
puts "locate: done"
