# METAL REVISION
# The sixteen tie cells of u_metal_rev (rtl/metal_rev.v) and their nets are
# marked dont_touch before the floorplan's dead-logic removal and tie
# repair, which would remove the open tie-highs and replace the tie-lows by
# one tie cell at each load. The marks stay in the database, so that no
# later repair resizes, moves into another cell or buffers them.
# ORFS sources this file inside a procedure.
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
  if {![string match "u_metal_rev.u_bit*" [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $net setDoNotTouch 1
    }
  }
  incr marked
}
if {$marked != 16} {
  error "metal_rev: $marked tie cells in u_metal_rev, not 16"
}
puts "metal_rev: 16 tie cells and their nets marked dont_touch"
