# TIMING ROUND ON THE ROUTED DATABASE
# Run by 'make retime' through ORFS's run target as FLOW_VARIANT repair, so
# that it reads the route repair's own result (results/.../repair/
# 5_route.odb), which this round never overwrites. Its database goes to the
# flow's detailed routing as FLOW_VARIANT retime, and the result replaces
# 5_route.odb for the finishing stage.
#
# The route repair times the nets that it sends back to the router on
# placement estimates. Run M2's repair ended at +0.400 ns of setup at slow
# and sign-off read +0.239 ns on its final database (u_dopp_est.iter[0] to
# u_dopp_est.x[17]), under the frozen design's 0.3 ns margin; an own timing
# run on sign-off's slow extraction found three endpoints under 0.3 ns, on
# paths of drive-1 gates with 0.2 to 0.5 ns of slew. This round times the
# routed database on its own extraction and only resizes cells, so that no
# net changes its pins and every net keeps the extraction it was timed
# with:
#   1. extract in a session of its own (RETIME_EXTRACT), as the route
#      repair does;
#   2. read the extraction of both corners, resize cells on the paths within
#      the margin at slow, and report hold and the electrical checks;
#   3. legalize the resized cells only, destroy the wires of the nets that
#      reach a resized or moved cell, and write the database for detailed
#      routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set retime_start [clock seconds]
proc retime_log {message} {
  puts "retime: \[[expr {[clock seconds] - $::retime_start}] s\] $message"
}

# PARASITICS
# As at sign-off and in the route repair: one process corner in the rules,
# the slow corner read with its capacitance scaled by 1.12 and the fast one
# by 0.88. The extraction rewrites the wires it reads, so it runs in a
# session that writes nothing but the parasitics.
define_process_corner -ext_model_index 0 X
set c_scale [dict create slow 1.12 fast 0.88 typ 1.0]
if {[info exists ::env(RETIME_EXTRACT)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/5_retime.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set in [open $spef]
    set out [open $::env(RESULTS_DIR)/5_retime_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT [dict get $c_scale $corner] PF"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      error "retime: no '*C_UNIT 1 PF' line in $spef"
    }
  }
  file delete $spef
  retime_log "extraction of 5_route.odb written"
  exit
}
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/5_retime_$corner.spef
  if {![file exists $spef]} {
    error "retime: no extraction $spef"
  }
  read_spef -corner $corner $spef
}

# The fanout count crashes this OpenSTA build (see the route repair), so
# fanout is left to sign-off.
proc retime_figures {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set ::retime_setup $setup
  set ::retime_hold $hold
  retime_log [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns (%d endpoints)" \
    $tag $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
}
# The pins over their slew or capacitance limit at each corner, from a list
# of the 1,000 worst (report_check_types -violators missed a pin in a
# session of two corners; see the route repair). A list that is all
# violations stops the round.
set violation_rows 1000
proc retime_violations {} {
  set total 0
  foreach corner $::env(CORNERS) {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -scenes $corner -max_count $::violation_rows
      set text [sta::redirect_string_end]
      set count 0
      foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
          incr count
        }
      }
      if {$count >= $::violation_rows} {
        error "retime: $count or more pins over their $check limit at $corner, more than the list holds"
      }
      retime_log "$check at $corner: $count pins over the limit"
      incr total $count
    }
  }
  return $total
}

# Endpoints within the margin at slow, for the record.
set setup_margin [expr {[info exists ::env(RETIME_SETUP_MARGIN)] ? $::env(RETIME_SETUP_MARGIN) : 0.4}]
proc retime_endpoints {tag} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::setup_margin -sort_by_slack]
  retime_log "$tag: [llength $paths] endpoints under $::setup_margin ns at their worst corner"
  foreach path [lrange $paths 0 19] {
    retime_log [format "  %.3f ns %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
  }
}

retime_figures "routed, extracted"
retime_endpoints "routed, extracted"
set violations_before [retime_violations]

# CHANGE RECORD
# Taken once the filler cells are out; the flow's detailed routing step
# places them again.
remove_fillers
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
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

# RESIZING
# The global router's incremental mode is opened before any cell changes:
# without it, swapMaster's callback crashed the resizer in
# grt::GlobalRouter::addDirtyNet (own trial on run M2's database). The
# layers are those of the routing stage, as in the route repair.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Sizing only: no buffer, no clone and no pin swap, so that every net keeps
# its pins and its extracted wire.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap
retime_figures "after resizing"
retime_endpoints "after resizing"

# CAPACITANCE BY DRIVE STRENGTH
# The route repair times the nets it sends back to the router on placement
# estimates, so a net can end over its capacitance limit once routed (run
# T2: two flop outputs in u_pfb_filter at 310 and 309 fF of 300). Each such
# driver takes the next drive strength of its own cell, which keeps its
# pins and its extracted wire.
set upsized 0
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_capacitance -scenes $corner -max_count $violation_rows
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    # The database keeps the escapes of bus brackets in a name.
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "retime: no instance $inst_name for the pin over its capacitance limit"
    }
    if {[string match spare_* $inst_name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} continue
    foreach stronger {2 4 8 16} {
      if {$stronger <= $drive} continue
      set replacement [[ord::get_db] findMaster ${family}_$stronger]
      if {$replacement ne "NULL"} {
        $inst swapMaster $replacement
        retime_log "$inst_name/$pin_name over its capacitance limit at $corner: $master to ${family}_$stronger"
        incr upsized
        break
      }
    }
  }
}
retime_log "$upsized drivers over their capacitance limit made stronger"
retime_figures "after the capacitance repair"
set violations_after [retime_violations]
if {$violations_after > $violations_before} {
  error "retime: resizing left $violations_after pins over their limits, $violations_before before"
}

foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [lsort $pins]} {
    error "retime: net [$net getName] changed its pins"
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    error "retime: cell $name was added"
  }
  if {[lindex [dict get $before_cells $name] 1] ne [[$inst getMaster] getName]} {
    retime_log "resized $name: [lindex [dict get $before_cells $name] 1] to [[$inst getMaster] getName]"
    incr resized
  }
}
if {[dict size $before_cells] != [llength [$block getInsts]]} {
  error "retime: cells were removed"
}
retime_log "$resized cells resized"

# LEGALIZATION
# Cells that were not resized are held, so that only resized cells move.
set held {}
foreach inst [$block getInsts] {
  if {[lindex [dict get $before_cells [$inst getName]] 1] ne [[$inst getMaster] getName]} continue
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
# Every net that reaches a resized or moved cell loses its wire.
set changed_cells [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [dict get $before_cells $name] location master orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    set distance [ord::dbu_to_microns [expr {abs([lindex $location 0] - [lindex [$inst getLocation] 0]) \
      + abs([lindex $location 1] - [lindex [$inst getLocation] 1])}]]
    retime_log [format "moved %s by %.2f um" $name $distance]
    incr moved
    dict set changed_cells $name 1
  } elseif {$master ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
# The incremental global router's callback already takes the wires of a
# resized cell's nets (own trial on run M2's database: all 15 nets of the 7
# resized cells had none left), so both kinds are counted.
set rerouted 0
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      } else {
        incr unwired
      }
      incr rerouted
      break
    }
  }
}
retime_log "[dict size $changed_cells] cells resized or moved ($moved moved); $rerouted nets to route again ($unwired of them had lost their wires already)"
global_route -end_incremental

# A kept wire that the router would misread goes as well (as in the route
# repair; 1,589 there on run M2, and 1,938 on its result in the trial).
source [file dirname [file normalize [info script]]]/kept_wires.tcl
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[wire_unreadable $net]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
retime_log "$destroyed more wires destroyed for detailed routing"

set out_dir $::env(RETIME_OUT_DIR)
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
retime_log "$out_dir/5_1_grt.odb written for detailed routing"
