# REPAIR ON THE ROUTED DATABASE
# Run by 'make repair' through ORFS's run target, so that the flow's libraries,
# corners and settings apply. Reads 5_3_fillcell.odb, the routed and filled
# database. Its result, routed by the flow's own step, replaces 5_route.odb
# for the finishing stage.
#
# Timing after detailed routing, with extracted parasitics, differs from the
# estimates that placement and global routing repaired against (run C: setup
# -0.007 ns at global route, -1.24 ns at sign-off, on nets of up to 290 fF
# behind drive-1 cells). The round here:
#   1. extract in a session of its own (REPAIR_EXTRACT), which writes the
#      parasitics of both corners and leaves the wires as the router wrote them;
#   2. read them, then repair_design, repair_timing for setup, then for hold,
#      with the clock tree left as it is;
#   3. legalize the new and resized cells only, update the global routes of
#      the touched nets, and destroy their wires;
#   4. hand the database to the flow's detailed routing step (antenna
#      repair and fill included), which 'make repair' runs as FLOW_VARIANT
#      repair, and which routes only the nets without wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set repair_start [clock seconds]
proc repair_log {message} {
  puts "repair: \[[expr {[clock seconds] - $::repair_start}] s\] $message"
}

# PARASITICS
# The platform's rules carry one process corner. As sign-off does, the slow
# corner reads the extraction with its capacitance scaled by 1.12 and the
# fast corner by 0.88 (the SPEF's C_UNIT), resistance as extracted.
define_process_corner -ext_model_index 0 X
set ::repair_c_scale [dict create slow 1.12 fast 0.88 typ 1.0]
# extract_parasitics rewrites the block's wires as continuous paths and
# drops the router's minimum-area patches, which the kept wires need, so it
# runs in a session of its own that writes nothing but the parasitics.
proc repair_parasitics {tag} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_repair_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set scale [dict get $::repair_c_scale $corner]
    set corner_spef $::env(RESULTS_DIR)/5_repair_${tag}_$corner.spef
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
      error "repair: no '*C_UNIT 1 PF' line in $spef"
    }
  }
  file delete $spef
}
proc repair_read_parasitics {tag} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_repair_${tag}_$corner.spef
  }
}

# After the round's edits, the extraction no longer fits the nets whose
# pins changed, and a new net has none. Read back as it stands, it left
# split nets with the old wire and new ones with no wire at all (1,001
# STA-1651 warnings and a hold figure of -0.278 ns in run F's first round).
# Those nets take placement estimates instead, merged into the extraction.
set ::repair_dir [file dirname [file normalize [info script]]]
proc repair_changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {![dict exists $::before_cells $inst_name] || [lindex [dict get $::before_cells $inst_name] 0] ne [$inst getLocation]} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set name [$net getName]
    if {$moved || ![dict exists $::before_pins $name] || [dict get $::before_pins $name] ne [lsort $pins]} {
      lappend changed $name
    }
  }
  return $changed
}
proc repair_merged_parasitics {} {
  set changed [repair_changed_nets]
  set list_file $::env(RESULTS_DIR)/5_repair_changed_nets.txt
  set handle [open $list_file w]
  puts $handle [join $changed "\n"]
  close $handle
  estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_repair_estimate.spef
  foreach corner $::env(CORNERS) {
    set merged $::env(RESULTS_DIR)/5_repair_merged_$corner.spef
    repair_log [exec python3 $::repair_dir/merge_spef.py $::env(RESULTS_DIR)/5_repair_before_$corner.spef \
      $::env(RESULTS_DIR)/5_repair_estimate_$corner.spef $list_file $merged]
    read_spef -corner $corner $merged
  }
  repair_log "[llength $changed] changed nets take placement estimates"
}

# (The fanout count crashes this OpenSTA build in CheckFanouts::check;
# fanout is left to sign-off.)
proc repair_figures {tag} {
  # The timer's own unit is the second.
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  repair_log [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints), slew %d, capacitance %d" \
    $tag $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {[info exists ::env(REPAIR_EXTRACT)]} {
  repair_parasitics before
  repair_log "extraction of 5_3_fillcell.odb written"
  exit
}
repair_read_parasitics before
repair_figures "before"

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

# SRAM INPUTS
# The macros' inputs allow 0.595 ns at the slow corner, and their nets
# cross the channel from logic placed up to a millimetre away, so the wire
# alone gives the slew (run E: A_DIN of u_bb0 at 0.708 ns behind a drive-8
# buffer). Each input over three quarters of the limit gets a buffer of its
# own just outside the macro edge, which leaves the long wire on the
# buffer's input.
set macro_slew_limit [expr {[info exists ::env(REPAIR_MACRO_SLEW)] ? $::env(REPAIR_MACRO_SLEW) : 0.45}]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] macro_bottom macro_top
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    if {[get_property $pin slew_max] <= $macro_slew_limit} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set gap [ord::microns_to_dbu 4]
    set y [expr {$y - $macro_bottom < $macro_top - $y ? $macro_bottom - $gap : $macro_top + $gap}]
    lappend macro_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
  }
}

# SRAM OUTPUTS
# The macros' outputs allow 64 fF (all four Liberty views), and their
# wires leave pins at the macro edge, where the router's access is crowded
# and which lie off the routing grid, so the round routes most of them
# again (flow/kept_wires.tcl). Routed again, a wire can come back much
# longer: in run I, u_bb3's A_DOUT[57] went from 45.3 fF before the round
# to 75.7 fF after it at slow, with its pins and cells unchanged, and 15 of
# the 368 outputs grew by more than 5 fF. Extracted loads run up to 0.24
# fF per um of pin-to-load distance. Each output whose load is over half
# the limit, or whose farthest load is over 150 um away, gets a buffer of
# drive 4 just outside the macro edge, which leaves the long wire on the
# buffer (133 of the 368 outputs on run I's routed database).
set macro_load_limit [expr {[info exists ::env(REPAIR_MACRO_LOAD)] ? $::env(REPAIR_MACRO_LOAD) : 32.0}]
set macro_reach_limit [expr {[info exists ::env(REPAIR_MACRO_REACH)] ? $::env(REPAIR_MACRO_REACH) : 150.0}]
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] macro_bottom macro_top
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set reach 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [$other getAvgXY] other_found other_x other_y
      if {!$other_found} continue
      set reach [expr {max($reach, abs($other_x - $x) + abs($other_y - $y))}]
    }
    set reach [ord::dbu_to_microns $reach]
    set load [expr {[[sta::find_net [$net getName]] capacitance [sta::find_scene slow] max] * 1e15}]
    if {$load <= $macro_load_limit && $reach <= $macro_reach_limit} continue
    set gap [ord::microns_to_dbu 4]
    set y [expr {$y - $macro_bottom < $macro_top - $y ? $macro_bottom - $gap : $macro_top + $gap}]
    lappend macro_outputs [list [$net getName] $x $y]
  }
}

remove_fillers
# The global router takes the layers of the routing stage (the tree nets
# on Metal3 to Metal5); without them, the first net that repair touched
# under a tree net's guides stopped the step with GRT-0703.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# SRAM CLOCK TRIM
# The clock check holds each SRAM clock pin ahead of the core_clk register
# mean by at most 30% of that mean at slow. The tree takes the SRAM clocks
# from its taps, and on run L's routed database four of them stood 0.747
# to 0.779 ns ahead against 0.736 ns. Each SRAM clock pin more than 25% of
# the mean ahead at slow by this round's extraction gets pads of
# sg13g2_buf_2 (about 0.1 ns each) in front of the buffer that drives it,
# one for each 0.1 ns of the excess, rounded up. It runs once the global
# router is in its incremental mode, so that the pads' nets get global
# routes: added before it, in a first run on run L, the database went to
# detailed routing without them and the router stopped ('Global routing
# failed').
set macro_lead_share [expr {[info exists ::env(REPAIR_MACRO_LEAD)] ? $::env(REPAIR_MACRO_LEAD) : 0.25}]
proc repair_clock_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "repair: no clock arrival at $pin"
  }
  return [expr {[$path arrival] * 1e9}]
}
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
  set register_sum [expr {$register_sum + [repair_clock_arrival [get_full_name $pin]]}]
  incr register_count
}
if {!$register_count} {
  error "repair: no core_clk register clock pin found"
}
set register_mean [expr {$register_sum / $register_count}]
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_pads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set lead [expr {$register_mean - [repair_clock_arrival $pin]}]
    set excess [expr {$lead - $macro_lead_share * $register_mean}]
    set count [expr {$excess > 0 ? int(ceil($excess / 0.1)) : 0}]
    repair_log [format "SRAM clock %s %.3f ns ahead of the register mean %.3f ns (%d registers), %d pads" \
      $pin $lead $register_mean $register_count $count]
    if {!$count} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "repair: the clock of $pin is not driven by a buffer"
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    lassign [$driver getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set name "repair_sram_clock_pad_[incr clock_pads]"
      set pad [odb::dbInst_create $block $pad_master $name]
      set pad_net [odb::dbNet_create $block "${name}_net"]
      $pad_net setSigType CLOCK
      [$pad findITerm X] connect $pad_net
      [$pad findITerm A] connect $feed
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set feed $pad_net
    }
    $input disconnect
    $input connect $feed
  }
}
global_connect
repair_log "$clock_pads pads in front of SRAM clock buffers"


# LONG NETS ON WEAK DRIVERS
# The slew and capacitance misses that the extraction shows come from
# wires the estimates do not see: two-pin nets of 170 um span routed
# round a macro behind xnor2_1 (3.7 ns slew), output port buffers of
# drive 1 placed 1.4 mm from their pin (0.42 pF), SRAM outputs and inputs
# at the far end of long wires (run D's first round). Each such net gets a
# buffer of drive 8 beside its driver, or the port buffer itself becomes
# one of drive 8.
# The pins over a limit are taken from a list of the 1,000 worst of each
# check at each corner. In a session of two corners, report_check_types
# -violators left out place25341/X at 300.2 fF of its 300 fF limit (the
# kit-update ECO on run L), which sign-off failed. A list that is all
# violations stops the round.
set violation_rows 1000
proc repair_violations {report} {
  set handle [open $report w]
  foreach corner $::env(CORNERS) {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -scenes $corner -max_count $::violation_rows
      set text [sta::redirect_string_end]
      set count 0
      foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
          puts $handle $line
          incr count
        }
      }
      if {$count >= $::violation_rows} {
        error "repair: $count or more pins over their $check limit at $corner, more than the list holds"
      }
      repair_log "$check at $corner: $count pins over the limit"
    }
  }
  close $handle
}
set report $::env(REPORTS_DIR)/repair_electrical_before.rpt
repair_violations $report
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
    -buffer_name repair_drive_$inserted -net_name repair_drive_${inserted}_net
  incr inserted
}
repair_log "[dict size $weak_nets] nets over their slew or capacitance limit: $swapped port buffers made drive 8, $inserted buffers of drive 8 inserted"

set macro_buffers 0
foreach entry $macro_pins {
  lassign $entry name x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin $name]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name repair_macro_$macro_buffers -net_name repair_macro_${macro_buffers}_net
  incr macro_buffers
}
repair_log "$macro_buffers SRAM inputs over $macro_slew_limit ns buffered at the macro edge"

# An output that the step above already buffered, over its limit, keeps
# that buffer alone.
set output_buffers 0
foreach entry $macro_outputs {
  lassign $entry name x y
  if {[dict exists $weak_nets $name]} continue
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name repair_macro_out_$output_buffers -net_name repair_macro_out_${output_buffers}_net
  incr output_buffers
}
repair_log "$output_buffers SRAM outputs over $macro_load_limit fF or with a load over $macro_reach_limit um away buffered at the macro edge"

# REPAIRS
# repair_design buffers by its own wire estimates: with the extraction
# alone it takes new wires as free, and on run C's database it left the
# long nets over their slew limit (48 pins before, 15 after, 40 once
# routed). It runs here on placement estimates for every net (the
# platform's wire RC), and the extraction is read again for the timing
# repairs.
set slew_margin [expr {[info exists ::env(REPAIR_SLEW_MARGIN)] ? $::env(REPAIR_SLEW_MARGIN) : 10}]
# Rerouting moves slack both ways: run E lost 0.38 ns of setup and 0.075
# ns of hold on some paths between this round's figures and sign-off's, so
# the repairs aim well clear of zero. Setup aims 0.1 ns past the frozen
# design's 0.3 ns, because run M's round reached +0.319 ns and sign-off
# then read +0.274 ns (u_bb_ctrl.read_pick[1] to u_demod_dp.cx[17]).
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0.4}]
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 0.1}]
# repair_design passes over nets that case analysis holds constant, such as
# scan_mode's nets to the reset synchronizers' bypass gates, and run I's
# routed database had one of 3.5 mm at 3.63 ns of slew. The constant is
# lifted while it runs.
proc repair_design_all {margin} {
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_mode]
}
estimate_parasitics -placement
repair_design_all $slew_margin
repair_figures "after repair_design, placement estimates"
repair_merged_parasitics
repair_figures "after repair_design"
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_figures "after setup repair"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_figures "after hold repair"
# A second pass takes up what the hold buffers cost (a few seconds here).
estimate_parasitics -placement
repair_design_all $slew_margin
repair_merged_parasitics
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_figures "after the second pass"
repair_violations $::env(REPORTS_DIR)/repair_electrical_after.rpt

# SRAM DIODES
# The buffers at the macro edge and the repairs move SRAM pins onto new
# nets; each such pin takes a diode of its own (flow/macro_diode_repair.tcl).
source $::repair_dir/macro_diode_repair.tcl
macro_diode_repair repair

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
repair_log "[dict size $changed_cells] cells added, resized or moved; $rerouted nets to route again"

# ROUTING
global_route -end_incremental

# Which wires go. Every wire that the round did not touch is kept, so
# that the clock tree and the untouched paths reach sign-off as this
# round timed them (run H, which routed every net again: core_clk skew
# 0.704 ns at slow before, 0.933 after). A kept wire that the router would
# misread goes as well. 'all' destroys every wire, as runs E to H did.
source $::repair_dir/kept_wires.tcl
set reroute [expr {[info exists ::env(REPAIR_REROUTE)] ? $::env(REPAIR_REROUTE) : "touched"}]
if {$reroute ni {all touched}} {
  error "repair: REPAIR_REROUTE is $reroute, not all or touched"
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$reroute eq "all" || [wire_unreadable $net]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
repair_log "reroute $reroute: $destroyed more wires destroyed for detailed routing"
# The database goes to the flow's own detailed routing step (FLOW_VARIANT
# repair), in a session of its own as in the route stage. Routed in this
# session instead, run D's nets came without the router's minimum-area
# patches: sign-off's routing rules then found 16,140 Metal2, 2,302
# Metal3 and 813 Metal4 shapes under the minimum area, where the route
# stage's database of the same run passes.
set out_dir $::env(REPAIR_OUT_DIR)
file mkdir $out_dir

# SPARE CELLS FIXED
# The detailed router's antenna repair legalizes its diodes with their
# neighbours PLACED, spare flops beside a diode included, so the spare cells
# stand FIRM again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}

orfs_write_db $out_dir/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $out_dir/5_1_grt.sdc
repair_log "$out_dir/5_1_grt.odb written for detailed routing"
