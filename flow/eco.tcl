# ECO ON THE ROUTED DATABASE
# Run by 'make eco' through ORFS's run target, so that the flow's libraries,
# corners and settings apply. Reads 5_3_fillcell.odb, the routed and filled
# database. Its result, routed by the flow's own step, replaces 5_route.odb
# for the finishing stage.
#
# Timing after detailed routing, with extracted parasitics, differs from the
# estimates that placement and global routing repaired against (run C: setup
# -0.007 ns at global route, -1.24 ns at sign-off, on nets of up to 290 fF
# behind drive-1 cells). The round here:
#   1. extract, and read the parasitics for both corners;
#   2. split clock nets whose sink slew is over the target, by a copy of the
#      driving buffer on the same input, so that the latency stays;
#   3. repair_design, repair_timing for setup, then for hold;
#   4. legalize the new and resized cells only, update the global routes of
#      the touched nets, and destroy every signal wire;
#   5. hand the database to the flow's detailed routing step (antenna
#      repair and fill included), which 'make eco' runs as FLOW_VARIANT eco.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_start [clock seconds]
proc eco_log {message} {
  puts "eco: \[[expr {[clock seconds] - $::eco_start}] s\] $message"
}

# Sink slew target on clock nets at the slow corner. Sign-off holds clock
# pins to 150 ps at the typical corner; the slow corner's slews are about
# 1.3 times the typical ones on these trees (run C: 485 and 372 ps on one
# pin), so 180 ps at the slow corner keeps about 10 ps in hand.
set clock_slew_slow [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.18}]
set fanout_limit 8

# PARASITICS
# The platform's rules carry one process corner. As sign-off does, the slow
# corner reads the extraction with its capacitance scaled by 1.12 and the
# fast corner by 0.88 (the SPEF's C_UNIT), resistance as extracted.
define_process_corner -ext_model_index 0 X
set ::eco_c_scale [dict create slow 1.12 fast 0.88 typ 1.0]
proc eco_parasitics {tag} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set scale [dict get $::eco_c_scale $corner]
    set corner_spef $::env(RESULTS_DIR)/5_eco_${tag}_$corner.spef
    set in [open $spef]
    set out [open $corner_spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      error "eco: no '*C_UNIT 1 PF' line in $spef"
    }
  }
  file delete $spef
  eco_read_parasitics $tag
}
proc eco_read_parasitics {tag} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_${tag}_$corner.spef
  }
}

# (The fanout count crashes this OpenSTA build in CheckFanouts::check;
# fanout is left to sign-off.)
proc eco_figures {tag} {
  # The timer's own unit is the second.
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  eco_log [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), slew %d, capacitance %d" \
    $tag $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

eco_parasitics before
eco_figures "before"

# CHANGE RECORD
# Each net's pins and each cell's place and master, to find afterwards the
# nets that need new wires.
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  dict set before_pins [$net getName] [lsort $pins]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# LONG NETS ON WEAK DRIVERS
# The slew and capacitance misses that the extraction shows come from
# wires the estimates do not see: two-pin nets of 170 um span routed
# round a macro behind xnor2_1 (3.7 ns slew), output port buffers of
# drive 1 placed 1.4 mm from their pin (0.42 pF), SRAM outputs and inputs
# at the far end of long wires (run D's first ECO). Each such net gets a
# buffer of drive 8 beside its driver, or the port buffer itself becomes
# one of drive 8.
set report $::env(REPORTS_DIR)/eco_electrical_before.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set handle [open $report]
set weak_nets [dict create]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
  set slash [string last "/" $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  dict set weak_nets [$net getName] $net
}
close $handle
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
set swapped 0
set inserted 0
dict for {name net} $weak_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[llength [$net getBTerms]] && [string match sg13g2_buf_* $driver_master]} {
    $driver_inst swapMaster $strong_master
    incr swapped
    continue
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [$driver_inst getLocation] x y
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_drive_$inserted -net_name eco_drive_${inserted}_net
  incr inserted
}
eco_log "[dict size $weak_nets] nets over their slew or capacitance limit: $swapped port buffers made drive 8, $inserted buffers of drive 8 inserted"

# CLOCK NETS OVER THE SLEW TARGET
# The worst sink slew of every clock net, from the extracted parasitics.
set split_nets [dict create]
set clock_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    incr clock_sinks
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst > $clock_slew_slow} {
    dict set split_nets [$net getName] $net
  }
}
eco_log "$clock_sinks clock sinks read; [dict size $split_nets] clock nets have a sink over $clock_slew_slow ns"

set clone_count 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
dict for {name net} $split_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  set driver_inst [$driver getInst]
  if {![string match sg13g2_buf* [[$driver_inst getMaster] getName]]} {
    eco_log "clock net $name: driven by [[$driver_inst getMaster] getName], not split"
    continue
  }
  set input_net [[$driver_inst findITerm A] getNet]
  if {[llength [$input_net getITerms]] >= $fanout_limit + 1} {
    eco_log "clock net $name: its driver's input net has no load to spare, not split"
    continue
  }
  # Loads sorted along the longer side of their bounding box; the far half
  # moves to the copy.
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 2} {
    eco_log "clock net $name: one load, not split"
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  lassign [$driver_inst getLocation] driver_x driver_y
  set first [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  set second [lrange $loads [expr {[llength $loads] / 2}] end]
  # The half whose centre is further from the driver moves.
  set centre {}
  foreach half [list $first $second] {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
    lappend centre [list $cx $cy [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]]
  }
  if {[lindex $centre 0 2] > [lindex $centre 1 2]} {
    set moved $first
    lassign [lindex $centre 0] cx cy
  } else {
    set moved $second
    lassign [lindex $centre 1] cx cy
  }
  set copy_name "eco_clkcopy_$clone_count"
  set copy [odb::dbInst_create $block $buffer_master $copy_name]
  $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  set copy_net [odb::dbNet_create $block "${copy_name}_net"]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  # The copy drives as the original does.
  $driver_inst swapMaster $buffer_master
  incr clone_count
}
eco_log "$clone_count clock buffers copied"
# REPAIRS
# repair_design buffers by its own wire estimates: with the extraction
# alone it takes new wires as free, and on run C's database it left the
# long nets over their slew limit (48 pins before, 15 after, 40 once
# routed). It runs here on placement estimates for every net (the
# platform's wire RC), and the extraction is read again for the timing
# repairs.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
eco_figures "after repair_design, placement estimates"
eco_read_parasitics before
eco_figures "after repair_design"
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
eco_figures "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
eco_figures "after hold repair"
# A second pass takes up what the hold buffers cost (a few seconds here).
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
eco_read_parasitics before
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_figures "after the second pass"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_after_repair.rpt

# LEGALIZATION
# Cells that the round did not add or change are held, so that only new and
# resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] location master orient
  if {$master ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $changed_cells $inst_name]} { set moved 1 }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set name [$net getName]
  if {$moved || ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
eco_log "[dict size $changed_cells] cells added, resized or moved; $rerouted nets to route again"

# ROUTING
global_route -end_incremental

# Detailed routing of the touched nets alone, on the wires read back from
# the database, stopped on run C's database with diagonal wire steps that
# the router made itself at pin access points (DRT-1010, on about 40 nets,
# none of them diagonal before it started). Every signal wire is therefore
# destroyed and all nets are routed again on the global routes, which stay
# as they were except on the touched nets.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_log "$destroyed signal wires destroyed for detailed routing"
# The database goes to the flow's own detailed routing step (FLOW_VARIANT
# eco), in a session of its own as in the route stage. Routed in this
# session instead, run D's nets came without the router's minimum-area
# patches: sign-off's routing rules then found 16,140 Metal2, 2,302
# Metal3 and 813 Metal4 shapes under the minimum area, where the route
# stage's database of the same run passes.
set out_dir $::env(ECO_OUT_DIR)
file mkdir $out_dir
orfs_write_db $out_dir/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $out_dir/5_1_grt.sdc
eco_log "$out_dir/5_1_grt.odb written for detailed routing"
