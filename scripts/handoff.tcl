set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $::env(HANDOFF_LIB_DIR)

# LIBRARIES
# The SRAMs have no -40 C view, so the fast corner reads their -55 C one.
set conditions [dict create slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
if {![dict exists $conditions $corner]} {
  error "handoff: corner $corner is not slow, typ or fast"
}
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty $cell_lib/sg13g2_stdcell_$cell_condition.lib
foreach size {512x64 512x32 512x16 64x64} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_condition.lib
}

read_db $::env(HANDOFF_ODB)

# A cell that the Liberty lacks would leave its instances untimed without an
# error, as the frozen database's banned cells do under the updated kit.
set unlinked {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[get_lib_cells -quiet [$master getName]] eq ""} {
    dict incr unlinked [$master getName]
  }
}
if {[dict size $unlinked]} {
  error "handoff: no Liberty cell in $cell_lib for [dict size $unlinked] cells of the database: $unlinked"
}

# PARASITICS
# The rules carry one process corner. As at sign-off, the slow corner reads
# the extraction with its capacitance scaled by 1.12 and the fast corner by
# 0.88 (the SPEF's C_UNIT), resistance as extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
set raw $out/vdl2_demod_$corner.raw.spef
write_spef $raw

set in [open $raw]
set spef [open $out/vdl2_demod_$corner.spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
    set line "*C_UNIT $scale PF"
    set scaled 1
  }
  puts $spef $line
}
close $in
close $spef
file delete $raw
if {!$scaled} {
  error "handoff: no '*C_UNIT 1 PF' line in the extraction"
}
read_spef $out/vdl2_demod_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name vdl2_demod_$corner -cell_name vdl2_demod $out/vdl2_demod_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/vdl2_demod.lef

  # Fill and tap cells stay out of the netlist. Antenna diodes stay in,
  # because the SPEF names their pins.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/vdl2_demod.v
}

puts "handoff: $corner views written"
