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

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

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

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them at
# 30.24 um, so the 38.8 um VDD! segment is met by at least one stripe.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 30.24 -offset 9.45
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
