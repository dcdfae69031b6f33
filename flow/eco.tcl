source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(ECO_STEP)
set kit $::env(ECO_KIT)
set results $::env(RESULTS_DIR)
set start [clock seconds]
proc eco_log {message} {
  puts "eco: \[[expr {[clock seconds] - $::start}] s\] $message"
}

lassign [dict get {
  1 {eco_0_frozen eco_1_replace}
  2 {eco_1_replace eco_2_repair}
  3 {eco_2_repair 5_1_grt}
  4 {eco_3_routed 5_1_grt}
  5 {6_final {}}
} $step] input output
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
# The global router takes the layers of the flow's routing stage (the tree
# nets on Metal3 to Metal5), so that its incremental runs read the tree's
# guides on their own layers.
source $::env(FASTROUTE_TCL)

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

# UPDATED KIT
set banned [split [string trim [join [read_lines $kit/dont_use.txt]]]]
set_dont_use [concat $banned $::env(DONT_USE_CELLS)]
set classes [dict create]
foreach line [read_lines $kit/cell_classes.tsv] {
  lassign [split $line "\t"] cell class
  dict set classes $cell $class
}

# CHANGE COUNT
# Counted against the frozen database's standard cells, fill and tap cells
# aside. A cell that changes function counts as removed and added.
proc eco_countable {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}
set inventory $results/eco_0_cells.txt
if {$step == 1} {
  set handle [open $inventory w]
  foreach inst [$block getInsts] {
    if {[eco_countable $inst]} {
      puts $handle [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  close $handle
}
set frozen_cells [dict create]
foreach line [read_lines $inventory] {
  dict set frozen_cells {*}$line
}
set budget [expr {int(0.12 * [dict size $frozen_cells])}]

proc eco_class {master} {
  if {[dict exists $::classes $master]} {
    return [dict get $::classes $master]
  }
  return $master
}

proc eco_count {tag} {
  set now [dict create]
  foreach inst [$::block getInsts] {
    if {[eco_countable $inst]} {
      dict set now [$inst getName] [[$inst getMaster] getName]
    }
  }
  lassign {0 0 0} added removed resized
  dict for {name master} $::frozen_cells {
    if {![dict exists $now $name]} {
      incr removed
    } elseif {[dict get $now $name] ne $master} {
      if {[eco_class [dict get $now $name]] eq [eco_class $master]} {
        incr resized
      } else {
        incr removed
        incr added
      }
    }
  }
  dict for {name master} $now {
    if {![dict exists $::frozen_cells $name]} {
      incr added
    }
  }
  set total [expr {$added + $removed + $resized}]
  eco_log [format "%s: %d added, %d removed, %d resized, %d changes of %d allowed (%d cells)" \
    $tag $added $removed $resized $total $::budget [dict size $::frozen_cells]]
  return $total
}

proc eco_banned_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::banned} {
      incr count
    }
  }
  return $count
}

# PARASITICS
# Routed nets take the updated extraction rules. As in the route repair,
# the slow corner reads it with capacitance scaled by 1.12 and the fast
# corner by 0.88.
#
# The extraction rewrites every wire it reads as one continuous path and
# drops the router's minimum-area patches. Kept that way, the first trial's
# wires gave 130,300 violations by 30% of the router's first pass (run G's
# full route: 3,055). The extraction is therefore made in a session of its
# own (ECO_EXTRACT), which writes no database.
#
# Steps 1 and 2 read the frozen database's extraction for every net that
# keeps its wire. Extracted again after the replacement, the kept wires lose
# the coupling to the 6,800 nets that lost theirs. On the trial, kept wires
# read 4.5% less capacitance than once the ECO was routed (one net in ten
# over 14% less, 0.093 against 0.128 pF on a net of the worst path), where
# the frozen extraction came within 0.2% (one in ten beyond -2.7% or +4.4%).
set c_scale [dict create slow 1.12 fast 0.88 typ 1.0]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/macro_diode_repair.tcl
# Step 4 reads the extraction of the routed ECO, and step 5 that of the
# final database.
set extraction [dict get {1 eco_frozen 2 eco_frozen 3 eco_frozen 4 eco_routed 5 eco_extracted} $step]

proc eco_extract {name} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  set spef $::results/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set in [open $spef]
    set out [open $::results/${name}_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT [dict get $::c_scale $corner] PF"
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
}

proc eco_unrouted_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# NETS WITHOUT WIRES
# Placement estimates on the updated layer RC, merged into the extraction.
# Against the trial's routed nets they read 1.02 to 1.11 times the routed
# capacitance (median) in every size class. Global-route estimates read
# nets under 5 fF 2.2 times high and those over 40 fF no better, and repair
# re-estimates the nets it changes by placement anyway. Run H's repair on
# the larger of the two ended three rounds at -1.107 ns within reach
# (-0.476 ns before), behind eight new buffers in series on u_sync_corr's
# product path whose nets read 1.1 to 1.7 times their placement estimates.
proc eco_parasitics {} {
  set unrouted [eco_unrouted_nets]
  if {![llength $unrouted]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::results/${::extraction}_$corner.spef
    }
    return
  }
  set list_file $::results/eco_unrouted_nets.txt
  set handle [open $list_file w]
  puts $handle [join $unrouted "\n"]
  close $handle
  estimate_parasitics -placement -spef_file $::results/eco_estimate.spef
  foreach corner $::env(CORNERS) {
    set merged $::results/eco_merged_$corner.spef
    exec python3 $::flow_dir/merge_spef.py $::results/${::extraction}_$corner.spef \
      $::results/eco_estimate_$corner.spef $list_file $merged
    read_spef -corner $corner $merged
  }
  eco_log "[llength $unrouted] nets without wires take placement estimates"
}

# In this session of two scenes, report_check_types -violators -scenes
# slow left out place25341/X of run L's ECO at 300.2 fF against its 300 fF
# limit, which the same report without -violators marks VIOLATED and
# sign-off failed. So the worst pins are listed, each marked VIOLATED
# counts, and a list that is all violations stops the step.
set violation_rows 1000
proc eco_violations {check corner} {
  set report $::env(REPORTS_DIR)/eco_${check}_$corner.rpt
  report_check_types -$check -scenes $corner -max_count $::violation_rows > $report
  set count 0
  foreach line [read_lines $report] {
    if {[string match "*(VIOLATED)*" $line]} {
      incr count
    }
  }
  if {$count >= $::violation_rows} {
    error "eco: $count or more pins over their $check limit at $corner, more than the list holds"
  }
  return $count
}

# Setup is given twice, the second time without the paths that no change
# of cells can bring to the margin. On those, the start point's own arrival
# (clock and input delay) leaves less than the margin to the required time
# (scan_in[0] into u_smp_if.in_i[5] in run H, -0.325 ns).
set setup_margin 0.3
set hold_margin 0.1

proc eco_reach {scene} {
  set worst ""
  set beyond 0
  foreach end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack -slack_max $::setup_margin] {
    set room [expr {([$end data_required_time] - [[[$end path] start_path] arrival]) * 1e9}]
    if {$room < $::setup_margin} {
      incr beyond
    } elseif {$worst eq ""} {
      set worst [expr {[$end slack] * 1e9}]
    }
  }
  return [list $worst $beyond]
}

proc eco_figures {tag} {
  set ::figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    # The timer's own unit is the second.
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    lassign [eco_reach $corner] reach beyond
    dict set ::figures $corner [list $reach $hold]
    set reach_text "over $::setup_margin"
    if {$reach ne ""} {
      set reach_text [format %.3f $reach]
    }
    eco_log [format "%s, %s: setup %.3f ns, %s ns without the %d endpoints out of reach, hold %.3f ns, slew %d, capacitance %d" \
      $tag $corner $setup $reach_text $beyond $hold \
      [eco_violations max_slew $corner] [eco_violations max_capacitance $corner]]
  }
}

# TOUCHED NETS
# Every net whose pins changed, or that reaches a cell that was added,
# resized or moved, loses its wire for detailed routing.
proc eco_snapshot {} {
  set ::snapshot_pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::snapshot_pins [$net getName] [eco_pins $net]
  }
  set ::snapshot_cells [dict create]
  foreach inst [$::block getInsts] {
    dict set ::snapshot_cells [$inst getName] [eco_place $inst]
  }
}

proc eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_place {inst} {
  list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]
}

proc eco_unwire_touched {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set touched [expr {![dict exists $::snapshot_pins [$net getName]] \
      || [dict get $::snapshot_pins [$net getName]] ne [eco_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$touched} break
      if {![dict exists $::snapshot_cells [$inst getName]] \
        || [dict get $::snapshot_cells [$inst getName]] ne [eco_place $inst]} {
        set touched 1
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Cells that the step did not add or change are locked, so that only new
# and resized cells move.
proc eco_legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::snapshot_cells $name] || [dict get $::snapshot_cells $name] ne [eco_place $inst]} continue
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
}

# The router's antenna repair legalizes its diodes with their neighbours
# PLACED, spare flops beside a diode included, so the spare cells stand FIRM
# again in every database that a step writes.
proc eco_write {} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
    }
  }
  orfs_write_db $::results/$::output.odb
  file copy -force $::results/$::input.sdc $::results/$::output.sdc
  eco_log "$::output.odb written"
}

if {[info exists ::env(ECO_EXTRACT)]} {
  eco_extract $extraction
  eco_log "extraction of $input.odb written"
  exit
}


# REPAIR PROCEDURES
# Margins as in the route repair. Hold repair may use only what is left of
# the budget, less a reserve for the antenna diodes of detailed routing.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set antenna_reserve 200

proc eco_settle {tag} {
  eco_log "[eco_unwire_touched] nets lost their wires"
  eco_parasitics
  eco_figures $tag
  set changes [eco_count $tag]
  if {$changes > $::budget} {
    error "eco: over the change budget $tag"
  }
  return $changes
}

proc eco_hold {changes} {
  set left [expr {$::budget - $changes - $::antenna_reserve}]
  if {$left <= 0} {
    error "eco: no budget left for hold repair ($changes changes of $::budget)"
  }
  set buffer_percent [expr {100.0 * $left / [llength [$::block getInsts]]}]
  # Hold repair must not spend setup slack.
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $buffer_percent
}

# Hold is read to the picosecond, as repair_timing stops at the margin.
proc eco_closed {} {
  dict for {corner figures} $::figures {
    lassign $figures reach hold
    if {($reach ne "" && $reach < $::setup_margin) || $hold < $::hold_margin - 0.001} {
      return 0
    }
  }
  return 1
}

# WEAK DRIVERS
# repair_design misses nets whose kept wire alone breaks the limit (2.8 ns
# of slew behind a drive-1 gate in the first trial). The driver of each
# net that the extraction shows over its slew or capacitance limit takes
# the strongest allowed drive of its own cell, or else a drive-8 buffer
# beside it. The pins are found through the timer: a lookup by database
# name passed over bus bits (u_reg_bank.bin_shift[2] in run J's ECO), and a
# line of the report that is not read stops the step.
proc eco_weak_drivers {} {
  set weak_nets [dict create]
  foreach corner $::env(CORNERS) {
    foreach check {max_slew max_capacitance} {
      foreach line [read_lines $::env(REPORTS_DIR)/eco_${check}_$corner.rpt] {
        if {![string match "*(VIOLATED)*" $line]} continue
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
          error "eco: unread line in eco_${check}_$corner.rpt: $line"
        }
        # The pin is found through the timer, which reads the report's
        # names as written (bus bits included), and its net through the
        # timer's link to the database.
        if {[string first "/" $name] < 0} {
          set net [get_nets -quiet -of_objects [get_ports $name]]
        } else {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {$net eq ""} {
          error "eco: no net at $name, over its limit in eco_${check}_$corner.rpt"
        }
        set db_net [sta::sta_to_db_net $net]
        dict set weak_nets [$db_net getName] $db_net
      }
    }
  }
  set resized 0
  set buffered 0
  dict for {name net} $weak_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    set stronger ""
    if {[regexp {^(.*)_(\d+)$} $master -> stem drive]} {
      foreach candidate [dict keys $::classes ${stem}_*] {
        if {![regexp {_(\d+)$} $candidate -> candidate_drive] || $candidate in $::banned || $candidate in $::env(DONT_USE_CELLS)} continue
        # A flop is a class of its own, and a stronger flop of the same
        # family has the same pins.
        set class [dict get $::classes $master]
        set candidate_class [dict get $::classes $candidate]
        set same [expr {$candidate_class eq $class || ([string match cell:* $class] && [string match cell:* $candidate_class])}]
        if {$candidate_drive > $drive && $same} {
          set stronger $candidate
          set drive $candidate_drive
        }
      }
    }
    if {$stronger ne ""} {
      $driver_inst swapMaster [$::db findMaster $stronger]
      incr resized
      continue
    }
    # insert_buffer stops with EST-0104 on the merged extraction that
    # eco_parasitics reads (run T2's ECO, on a flop output), so only a
    # driver without a stronger drive of its own cell reaches it.
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [$driver_inst getLocation] x y
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$buffered -net_name eco_drive_${buffered}_net
    incr buffered
  }
  eco_log "[dict size $weak_nets] nets over their slew or capacitance limit: $resized drivers resized, $buffered buffers of drive 8 added"
}

# NETS TO ROUTE
# Wires of untouched nets are kept, except those that the router would
# misread (flow/kept_wires.tcl), which are routed again as well. The nets
# are listed in the file named.
source $flow_dir/kept_wires.tcl
proc eco_route_prepare {list_file} {
  set handle [open $list_file w]
  set touched [eco_unrouted_nets]
  foreach name $touched {
    puts $handle "$name touched"
  }
  set extension_nets 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[wire_unreadable $net]} {
      puts $handle "[$net getName] extension"
      odb::dbWire_destroy [$net getWire]
      incr extension_nets
    }
  }
  close $handle
  eco_log "nets to route: [llength $touched] touched by the ECO, $extension_nets kept wires with an extension point that the router would misread"
}

# ANTENNAS
# As after the frozen design's global route (flow/antenna.tcl): diodes and
# layer hops where a net's ratio is within 30% of the limit. Run I's ECO
# routed a 1 mm scan net on Metal2 (ratio 759 against 200 at
# u_smp_rst_sync.chain[0]), where the frozen database has it on Metal4, and
# the two diodes of detailed routing's antenna rounds reached the wire only
# through Metal3, so they did not count.
#
# Here, in an incremental global route, the repair leaves wires built from
# the global routes on the nets that had none (8,239 of the 10,180 in a
# trial on run I), which detailed routing would take as routed. Every net
# that had no wire before it, or whose wire changed, loses its wire again,
# and so does every net that gained a diode.
proc eco_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode <= 3} {
      lappend points [[$decoder getLayer] getName]
    } elseif {$opcode == 4} {
      lappend points [$decoder getPoint]
    } elseif {$opcode == 5} {
      lappend points [$decoder getPoint_ext]
    } else {
      lappend points $opcode
    }
  }
  return $points
}

proc eco_antennas {tag} {
  set before [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [eco_wire_signature $net]
  }
  repair_antennas -iterations 3 -ratio_margin 30
  check_placement -verbose
  set cleared 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_wire_signature $net]} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  eco_log "$tag: $cleared wires that the antenna repair built from global routes removed, [eco_unwire_touched] nets with new diodes lost their wires"
  eco_count $tag
}

# 1 REPLACE BANNED CELLS
if {$step == 1} {
  eco_parasitics
  eco_figures "frozen design, updated RC"
  eco_log "[eco_banned_count] banned instances before replacement"

  set replacements [dict create]
  foreach line [read_lines $kit/replacements.txt] {
    dict lappend replacements [lindex $line 0] [lrange $line 1 end]
  }

  # Slack at every input of a banned gate, read before the netlist changes.
  set targets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $replacements $master]} continue
    set slacks [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin_name [[$iterm getMTerm] getName]
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      set slack [expr {$pin eq "NULL" || $pin eq "" ? "" : [get_property $pin slack_max]}]
      dict set slacks $pin_name [expr {[string is double -strict $slack] ? $slack : 1e6}]
    }
    lappend targets [list $inst $master $slacks]
  }

  eco_snapshot
  remove_fillers
  global_route -start_incremental

  # Each gate takes the pin order that puts its latest inputs on the
  # shortest arcs (least of delay less slack over its inputs).
  set kinds [dict create]
  foreach target $targets {
    lassign $target inst master slacks
    set choices [dict get $replacements $master]
    if {[lindex $choices 0 0] eq "resize"} {
      set new_master [lindex $choices 0 1]
      $inst swapMaster [$db findMaster $new_master]
      dict lappend kinds "$master resized to $new_master" 1
      continue
    }
    set best ""
    foreach choice $choices {
      lassign $choice kind cells delays
      set cost -1e9
      dict for {pin delay} $delays {
        set cost [expr {max($cost, $delay - [dict get $slacks $pin])}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $cells
        set best_cost $cost
      }
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    foreach cell $best {
      lassign $cell role
      if {$role ne "out"} {
        dict set nets $role [odb::dbNet_create $block "${name}_eco_${role}_net"]
      }
    }
    set shape {}
    foreach cell $best {
      lassign $cell role cell_master sources
      set new_inst [odb::dbInst_create $block [$db findMaster $cell_master] \
        [expr {$role eq "out" ? $name : "${name}_eco_$role"}]]
      $new_inst setOrient $orient
      $new_inst setLocation {*}$location
      $new_inst setPlacementStatus PLACED
      dict for {pin source} $sources {
        [$new_inst findITerm $pin] connect [dict get $nets $source]
      }
      foreach iterm [$new_inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect [expr {$role eq "out" ? $output_net : [dict get $nets $role]}]
        }
      }
      lappend shape $cell_master
    }
    dict lappend kinds "$master split into [join $shape { + }]" [expr {[llength $best] + 1}]
  }
  global_connect

  puts "eco: replacements"
  puts [format "  %-60s %9s %8s" "banned cell and replacement" instances changes]
  dict for {kind changes} $kinds {
    puts [format "  %-60s %9d %8d" $kind [llength $changes] [tcl::mathop::+ {*}$changes]]
  }

  eco_legalize
  eco_log "[eco_unwire_touched] nets lost their wires"
  global_route -end_incremental
  eco_parasitics
  eco_figures "after replacement"
  eco_log "[eco_banned_count] banned instances after replacement"
  if {[eco_count "after replacement"] > $budget} {
    error "eco: the replacements alone exceed the change budget"
  }
  eco_write
}

# 2 REPAIR
if {$step == 2} {
  eco_parasitics
  eco_figures "before repair"
  eco_count "before repair"
  eco_snapshot
  global_route -start_incremental

  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  eco_settle "after repair_design"

  eco_weak_drivers
  set changes [eco_settle "after the weak drivers"]

  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  set changes [eco_settle "after setup repair"]
  eco_hold $changes

  # Legalization moves the upsized cells and the new buffers, so setup and
  # hold are repaired again on legal places, for at most three rounds. In
  # run H fast hold fell back from 0.100 to 0.068 ns (u_dl.u_macro/A_DIN[26])
  # after each of the two legalizations. Two more rounds took setup within
  # reach from -0.255 to -0.447 ns there.
  set round 1
  while {1} {
    eco_legalize
    eco_settle "after legalization $round"
    if {[eco_closed] || $round == 3} break
    repair_timing -setup -setup_margin $setup_margin
    eco_hold [eco_count "after setup repair $round"]
    eco_settle "after setup and hold repair $round, before legalization"
    incr round
  }

  global_route -end_incremental
  eco_antennas "after the antenna repair"
  eco_write
}

# 3 ROUTE
if {$step == 3} {
  eco_route_prepare $results/eco_rerouted_nets.txt
  eco_write
}

# 4 ROUTE REPAIR
# Run I's ECO ended step 2 at -0.072 ns within reach at slow, on placement
# estimates for the 10,180 nets that had lost their wires, and came out of
# routing at -0.190 ns (TNS -0.490 ns) in its own extraction. As the frozen
# design's route repair does, this step times the routed ECO on its own
# extraction with the updated rules, repairs it with the same margins and
# the budget that is left, and routes only the nets that it touches (and
# kept wires that the router would misread) in a second detailed routing.

# SLOW STAGES
# Run J's ECO came out of the route repair at -0.136 ns at slow on two
# endpoints, u_demod_dp.lane1_lo[21] and [27], whose last gates, an
# sg13g2_xnor2_1 and an sg13g2_xor2_1 (the kit has no stronger drive of
# either), drove 49 and 78 fF of wire to the capturing register: 0.66 and
# 1.02 ns of slew at D, 0.56 and 0.88 ns of delay, and 0.50 and 0.56 ns of
# setup time. The setup repair left both; why its buffering passed them
# over was not traced. In that final database six more outputs over
# 0.4 ns stood on the worst paths of the 17 endpoints within the margin,
# among them an o21ai_1 at 2.35 ns. On the five worst paths at slow of
# each endpoint within the setup margin, every output with more than
# 0.4 ns of slew takes the strongest allowed drive of its own cell, or else
# a buffer beside it, of drive 8 above 0.1 pF and of drive 4 below. This
# is done in rounds, at most three, until the paths show no such output.
#
# A net that has lost its wire reads a placement estimate, and a long one
# can come back from the router much slower. A first version of this step
# buffered _086021_ (a nand2_2 at 1.16 ns of slew behind 0.24 pF of wire
# to its one load, 517 um away) and left its neighbour _085988_, whose
# 450 um net to its one load had lost its wire to a pin swap of the setup
# repair and read a placement estimate that kept its paths out of the
# margin. Routed again, that net read 0.25 pF and 1.21 ns of slew, and
# u_pfb_filter.product_im[28] went from within the margin to -0.210 ns.
# A window 0.3 ns wider than the margin for such nets did not take it in
# either. So every net without a wire whose pins span more than 300 um
# takes the same cure first, unless its driver is a buffer or inverter
# of drive 4 or 8.
#
# The same cure serves the pins that the extraction still shows over their
# slew or capacitance limit once the setup repair is done. In run J's ECO
# the weak-driver procedure above still looked a pin up by the database's
# name, in which the brackets of a bus bit are escaped, and so passed over
# u_reg_bank.bin_shift[2] Q, which kept 0.31 pF against 0.30 at slow to
# the end. Both now find the pins through the timer.
set slow_slew 0.4
set unwired_span 300
# The buffers go in before any driver is resized: on run L's ECO,
# insert_buffer after a swapMaster in the same call stopped the step with
# EST-0104 (inconsistent parasitics state), and once the parasitics were
# estimated again it went in. Every load is read before the first change.
proc eco_strengthen {pins tag} {
  set scene [sta::find_scene slow]
  set resized 0
  set buffered 0
  set resizes {}
  set inserts {}
  dict for {name why} $pins {
    set driver [sta::sta_to_db_pin [get_pins $name]]
    if {$driver eq "NULL"} {
      error "eco: $tag: no pin $name in the database"
    }
    set inst [$driver getInst]
    set load [expr {[[get_nets -of_objects [get_pins $name]] capacitance $scene max] * 1e12}]
    set master [[$inst getMaster] getName]
    set stronger ""
    if {[regexp {^(.*)_(\d+)$} $master -> stem drive]} {
      foreach candidate [dict keys $::classes ${stem}_*] {
        if {![regexp {_(\d+)$} $candidate -> candidate_drive] || $candidate in $::banned || $candidate in $::env(DONT_USE_CELLS)} continue
        if {$candidate_drive > $drive && [dict get $::classes $candidate] eq [dict get $::classes $master]} {
          set stronger $candidate
          set drive $candidate_drive
        }
      }
    }
    if {$stronger ne ""} {
      lappend resizes [list $name $why $load $master $stronger]
    } else {
      lappend inserts [list $name $why $load $master]
    }
  }
  foreach item $inserts {
    lassign $item name why load master
    set driver [sta::sta_to_db_pin [get_pins $name]]
    set inst [$driver getInst]
    set net [$driver getNet]
    set cell [expr {$load > 0.1 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set index [incr ::stage_buffers]
    insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_stage_$index -net_name eco_stage_${index}_net
    eco_log [format "%s: %s (%s, %s, %.3f pF): %s beside it" $tag $name $master $why $load $cell]
    incr buffered
  }
  foreach item $resizes {
    lassign $item name why load master stronger
    [[sta::sta_to_db_pin [get_pins $name]] getInst] swapMaster [$::db findMaster $stronger]
    incr resized
    eco_log [format "%s: %s (%s, %s, %.3f pF): resized to %s" $tag $name $master $why $load $stronger]
  }
  eco_log "$tag: [dict size $pins] outputs, $resized drivers resized, $buffered buffers added"
}
set stage_buffers 0

proc eco_slow_stages {} {
  set done [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    set pins [dict create]
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
        -endpoint_path_count 5 -unique_paths_to_endpoint -sort_by_slack -slack_max $::setup_margin] {
      set path [$end path]
      set start_pin [[$path start_path] pin]
      foreach pin [$path pins] {
        set name [get_full_name $pin]
        if {[sta::pin_direction $pin] eq "output" && [get_property $pin slew_max] > $::slow_slew \
            && ![dict exists $done $name]} {
          dict set pins $name [format "%.3f ns of slew" [get_property $pin slew_max]]
          dict set done $name 1
        }
        if {$pin eq $start_pin} break
      }
    }
    if {![dict size $pins]} break
    eco_strengthen $pins "slow stage, round $round"
    eco_settle "after the slow stages, round $round"
  }
}

# Every net without a wire whose pins span more than 300 um, unless its
# driver is a buffer or inverter of drive 4 or 8.
proc eco_long_unwired {} {
  set pins [dict create]
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net getWire] ne "NULL"} continue
    set box [$db_net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span <= $::unwired_span} continue
    foreach pin [get_pins -of_objects $net] {
      if {[sta::pin_direction $pin] ne "output"} continue
      if {[regexp {^sg13g2_(buf|inv)_[48]$} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict set pins [get_full_name $pin] [format "%.0f um without a wire" $span]
    }
  }
  eco_strengthen $pins "long net without a wire"
}

proc eco_limit_pins {} {
  set pins [dict create]
  foreach corner $::env(CORNERS) {
    foreach check {max_slew max_capacitance} {
      foreach line [read_lines $::env(REPORTS_DIR)/eco_${check}_$corner.rpt] {
        if {![string match "*(VIOLATED)*" $line]} continue
        if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name] || [string first "/" $name] < 0} {
          error "eco: unread line in eco_${check}_$corner.rpt: $line"
        }
        set driven 0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
          if {[sta::pin_direction $pin] eq "output"} {
            dict set pins [get_full_name $pin] "$check at $corner"
            set driven 1
          }
        }
        if {!$driven} {
          error "eco: no cell drives the net of $name, over its limit in eco_${check}_$corner.rpt"
        }
      }
    }
  }
  eco_strengthen $pins "over its limit"
}

if {$step == 4} {
  eco_parasitics
  eco_figures "routed, before the route repair"
  eco_count "routed, before the route repair"
  eco_snapshot
  remove_fillers
  global_route -start_incremental

  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  eco_settle "after the routed repair_design"
  eco_weak_drivers
  set changes [eco_settle "after the routed weak drivers"]
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  eco_settle "after the routed setup repair"
  eco_long_unwired
  eco_settle "after the long nets without wires"
  eco_slow_stages
  eco_limit_pins
  set changes [eco_settle "after the pins over their limits"]
  eco_hold $changes

  # The ECO's buffers move SRAM pins onto new nets; each such pin takes a
  # diode of its own (flow/macro_diode_repair.tcl).
  macro_diode_repair eco
  eco_count "after the SRAM diodes"

  # One legalization only. Run J's ECO stood at -0.102 ns after it, and a
  # second round of setup and hold repair and legalization took it to
  # -0.774 ns on the same estimates.
  eco_legalize
  eco_settle "after the routed legalization"
  report_checks -path_delay max -scenes slow -fields {capacitance slew fanout}

  global_route -end_incremental
  eco_antennas "after the routed antenna repair"
  eco_route_prepare $results/eco_rerouted_nets_4.txt
  eco_write
}

# 5 CHECK
if {$step == 5} {
  eco_extract $extraction
  eco_parasitics
  eco_figures "routed ECO"
  # The worst paths of each corner, for the ECO's record.
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end \
      > $::env(REPORTS_DIR)/eco_setup_$corner.rpt
    report_checks -path_delay max -scenes $corner -fields {capacitance slew fanout} \
      >> $::env(REPORTS_DIR)/eco_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end \
      > $::env(REPORTS_DIR)/eco_hold_$corner.rpt
  }
  set remaining [eco_banned_count]
  set changes [eco_count "routed ECO"]
  set bare [macro_diode_census]
  eco_log "$remaining banned instances, $bare SRAM pins without a diode"
  if {$remaining > 0 || $changes > $budget || $bare > 0} {
    error "eco: check failed, $remaining banned instances, $bare SRAM pins without a diode and $changes changes of $budget"
  }
  eco_log "check passed"
}
