# Hand-off views of the final database for one corner (HANDOFF_CORNER),
# written in a session of their own so that no other corner's delays mix in.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# LIBRARIES
set conditions [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}]
lassign [dict get $conditions $corner] cell_condition sram_condition
read_liberty $cell_lib/sg13g2_stdcell_$cell_condition.lib
foreach size {512x64 512x32 512x16 64x64} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_condition.lib
}

read_db $::env(HANDOFF_ODB)

# PARASITICS
# The platform's rules carry one process corner. The slow corner's view has
# the extracted capacitance scaled by 1.12 and the fast corner's by 0.88 (the
# SPEF's C_UNIT), as sign-off reads its corners; resistance as extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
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

# VIEWS
write_timing_model -library_name vdl2_demod_$corner $out/vdl2_demod_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/vdl2_demod.lef
  write_verilog $out/vdl2_demod.v
}
puts "handoff: $corner views written"
