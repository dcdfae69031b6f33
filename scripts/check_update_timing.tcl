set project [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc give_up {what} {
  puts "FAIL $what"
  exit 1
}

# OpenSTA sees extracted parasitics only once they are read back as SPEF.
# As in sign-off, the slow corner reads the nominal extraction with its
# capacitance scaled by 1.12 and the fast corner by 0.88.
proc load_extraction {rules scale} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile spef /tmp/check_parasitics.spef]
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT\s+1\s+PF} $text "*C_UNIT $scale PF" text]} {
    give_up "check_update_timing: no '*C_UNIT 1 PF' line in the extraction"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef
  file delete $spef
}

# A driver without parasitics counts only if its net has a load.
proc unannotated_loads {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL"} {
      set loads [expr {[$port getNet] eq "NULL" ? 0 : [llength [[$port getNet] getITerms]]}]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set loads [expr {$net eq "" || $net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
    }
    if {$loads} {
      lappend missing $name
    }
  }
  return $missing
}

foreach name {CHECK_ODB CHECK_CORNER KIT_DIR} {
  if {![info exists ::env($name)]} {
    give_up "check_update_timing: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set kit $::env(KIT_DIR)
foreach file [list $::env(CHECK_ODB) $kit/dont_use.txt $kit/setRC.tcl $kit/rcx_patterns.rules] {
  if {![file exists $file]} {
    give_up "check_update_timing: no $file"
  }
}

# LIBRARIES
# The SRAM views have no -40 C corner, so the fast corner takes their -55 C one.
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $cell_corners $corner]} {
  give_up "check_update_timing: corner $corner is neither slow nor fast"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach size {512x64 512x32 512x16 64x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $sram_corners $corner].lib
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# UPDATED PARASITICS
# The rules file holds one model, which the flow uses at both corners.
source $kit/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  load_extraction $kit/rcx_patterns.rules $scale
  set parasitics "extracted with the updated rules, capacitance times $scale"
} elseif {[info exists ::env(CHECK_ESTIMATE)]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes with the updated setRC (no detailed routes)"
} else {
  give_up "check_update_timing: $::env(CHECK_ODB) has no detailed routes to extract"
}

set missing [unannotated_loads]
if {[llength $missing]} {
  give_up "[llength $missing] loaded drivers have no parasitics: [lrange $missing 0 4]"
}

# CONSTRAINTS
# func.sdc holds the scan enable only when FLOW_TEST_FREE is unset.
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# SLACK
puts "corner $corner, func mode, parasitics $parasitics"
foreach {side label} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    verdict 0 "$label at $corner: no constrained path found (worst slack $worst)"
    continue
  }
  verdict [expr {$worst >= 0}] [format "%s at %s: WNS %.3f ns, TNS %.3f ns" $label $corner $worst $total]
}

# BANNED INSTANCES
set list [open $kit/dont_use.txt]
set banned [split [string trim [read $list]]]
close $list
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    dict incr counts $master
  }
}
set total_banned 0
foreach master [lsort [dict keys $counts]] {
  puts [format "  %-18s %6d" $master [dict get $counts $master]]
  incr total_banned [dict get $counts $master]
}
verdict [expr {$total_banned == 0}] "$total_banned instances of the [llength $banned] banned cells"

puts "check_update_timing: $failures failed"
if {$failures} {
  exit 1
}
