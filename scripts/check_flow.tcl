set project [file dirname [file dirname [file normalize [info script]]]]
foreach name {CHECK_ODB CHECK_LIBS} {
  if {![info exists ::env($name)]} {
    error "check_flow: set $name"
  }
}
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUERIES THAT MATCH NOTHING
# Every object query of the SDC is watched, so a pattern that the netlist no
# longer matches stops the flow here.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_clocks get_nets} {
  rename $command ::watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::watched_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# MODES
set endpoint_report {}
foreach mode {func shift} {
  set ::unmatched {}
  set here [pwd]
  cd $project
  read_sdc constraints/$mode.sdc
  cd $here
  verdict [expr {![llength $::unmatched]}] "$mode.sdc: every query matches ([llength $::unmatched] empty: [lrange $::unmatched 0 4])"

  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set report [sta::redirect_string_end]
  set count 0
  regexp {(\d+) unconstrained endpoints} $report -> count
  verdict [expr {$count == 0}] "$mode: $count unconstrained endpoints"
  if {$count} {
    puts [join [lrange [split $report "\n"] 0 20] "\n"]
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getLocation] x y
  set on_grid [expr {$x % 5 == 0 && $y % 5 == 0}]
  set overlaps {}
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$inside && $on_grid && ![llength $overlaps] && $fixed}] \
    "macro [$inst getName]: inside the core $inside, on the 5 nm grid $on_grid, fixed $fixed, overlaps {$overlaps}"
}
verdict [expr {[llength $macros] == 7}] "7 macros ([llength $macros])"

if {[catch {check_placement -verbose} violations]} {
  verdict 0 "check_placement: $violations"
} else {
  if {$violations eq ""} {
    set violations 0
  }
  verdict [expr {$violations == 0}] "check_placement: $violations violations"
}

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $floating]}] "every supply pin on VDD or VSS ([llength $floating] not: [lrange $floating 0 4])"

foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/grid_$net.rpt} message]
  verdict [expr {!$failed}] "check_power_grid $net $message"
}

puts "check_flow: $failures failed"
if {$failures} {
  exit 1
}
