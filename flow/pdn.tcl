# SHORT ROWS
# Rows left in the 20 um gaps of a strip and west of u_fft lie inside halos
# and are too short to meet a TopMetal1 stripe of each net, so they go.
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 80 * [$block getDbUnitsPerMicron]} {
    odb::dbRow_destroy $row
  }
}

# SPARE CELLS
# Placed once the short rows are gone, so that every cluster stands on a
# row that stays.
source $::env(PROJECT_ROOT)/flow/spares.tcl

# GLOBAL CONNECTIONS
# global_connect skips dont_touch cells (the spares and the metal revision),
# so their marks are lifted around it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set marked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend marked $inst
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the TopMetal1 stripes. TopMetal2 stays empty
# for the chip. Metal5 stripes sit between two rails (offset 9.45 um, half a
# row off), so the rail vias up to TopMetal1 pass them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAMs' supply pins run upright on Metal4 and are crossed by Metal5
# stripes. At 30.24 um each net meets the 38.8 um VDD! segment of the 512-word
# macros. The 64x64 macro has an 18.9 um VDDARRAY! segment and needs stripes
# every 15.12 um.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 30.24 -offset 9.45
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

define_pdn_grid -name fft_grid -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid fft_grid -layer Metal5 -width 2.0 -pitch 15.12 -offset 5.67
add_pdn_connect -grid fft_grid -layers {Metal4 Metal5}
add_pdn_connect -grid fft_grid -layers {Metal5 TopMetal1}
