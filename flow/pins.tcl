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

# WEST: SAMPLES AND CAPTURE INPUT
# The west edge is used only between the strips' halos.
set_io_pin_constraint -pin_names [ports {smp_* cap_in_*}] \
  -region [format "left:%.2f-%.2f" [expr {$coef_y2 + $halo}] [expr {$bb0_y1 - $halo}]]

# EAST: CAPTURE OUTPUT AND SYMBOLS
set_io_pin_constraint -pin_names [ports {cap_out_* sym_*}] \
  -region [format "right:%.2f-%.2f" [expr {$coef_y2 + $halo}] [expr {$bb0_y1 - $halo}]]

# SOUTH: APB
set_io_pin_constraint -pin_names [ports {apb_*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$coef_x2 + 5}] [expr {$bb2_x1 - 5}]]

# NORTH: CORE CLOCK, RESET AND TEST
# No signal layer reaches the channel from over a macro, so core_clk enters in
# the gap between u_bb0 and u_bb1 and the rest east of the strip.
set clock_x [expr {round(($bb0_x2 + $bb1_x1) / 2.0 / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer Metal2 -pin_size {0.3 1.0} \
  -location [list $clock_x [um [$die yMax]]] -force_to_die_boundary

set_io_pin_constraint -pin_names [ports {core_rst_n scan_*}] \
  -region [format "top:%.2f-%.2f" [expr {$bb1_x2 + 10}] [expr {[um [$core xMax]] - 5}]]
