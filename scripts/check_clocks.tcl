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
proc load_extraction {rules} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile spef /tmp/check_parasitics.spef]
  write_spef $spef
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

foreach name {CHECK_ODB CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)]} {
    give_up "check_clocks: $name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc $project/constraints/$mode.sdc
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach file [list $::env(CHECK_ODB) $sdc $rules] {
  if {![file exists $file]} {
    give_up "check_clocks: no $file"
  }
}

# LIBRARIES
# The SRAM views have no -40 C corner, so the fast corner takes their -55 C one.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  give_up "check_clocks: corner $corner is not slow, typ or fast"
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach size {512x64 512x32 512x16 64x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $sram_corners $corner].lib
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# PARASITICS
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  load_extraction $rules
  set parasitics "extracted with the kit's rules"
} elseif {[info exists ::env(CHECK_ESTIMATE)]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes (no detailed routes)"
} else {
  give_up "check_clocks: $::env(CHECK_ODB) has no detailed routes to extract"
}

set missing [unannotated_loads]
if {[llength $missing]} {
  give_up "[llength $missing] loaded drivers have no parasitics: [lrange $missing 0 4]"
}

# CONSTRAINTS
unset -nocomplain ::env(FLOW_TEST_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "corner $corner, mode $mode, parasitics $parasitics"

set file [open $sdc]
set sdc_text [read $file]
close $file
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text]} {
  puts "$mode.sdc sets set_max_transition -clock_path, and the timer applies it at every clock pin below"
} else {
  puts "$mode.sdc sets no set_max_transition -clock_path, so the clock tree is held to the Liberty limits"
}

# TREE
# A load whose cell drives a clock onward (buffer, inverter, clock gate) is
# part of the tree; any other load is a sink.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc carries_clock {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

proc walk_tree {clock} {
  set nets {}
  set sinks {}
  set queue {}
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend queue [get_nets [[$port getNet] getName]]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      set onward {}
      foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL" && [carries_clock $output]} {
          lappend onward $next
        }
      }
      if {[llength $onward]} {
        lappend queue {*}$onward
      } elseif {[carries_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  return [list $nets $sinks]
}

# The arrival of the clock's rising source edge at a pin, midway between
# early and late, which with the SDC's equal 5% derates is the underated one.
proc insertion_delay {pin clock} {
  set name [get_name $clock]
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
      if {$path eq "NULL"} continue
      if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> source] && $source eq $name} {
        lappend times [expr {[$path arrival] - [$clock time rise]}]
      }
    }
  }
  if {[llength $times] != 2} {
    return ""
  }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# INSERTION DELAY AND SKEW
# The specification holds the port registers within 2% of the period or
# 300 ps (the larger) of their mean arrival. A spread of twice that window
# is the most that still lets every register of the clock sit inside it, so
# the tree's register skew is held to it (0.6 ns on core_clk). The SRAM
# clock pins are left early on purpose, 1.0 ns at slow or about a fifth of
# the register mean (flow/clock_tree.tcl), for hold at their inputs and
# setup on their read paths. Each must arrive ahead of the register mean,
# by at most 30% of it.
set macro_share 0.30
set trees {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  lassign [walk_tree $clock] nets sinks
  dict set trees $name $nets

  set register_delays {}
  set macro_delays {}
  set unread {}
  foreach pin $sinks {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set is_macro [dict exists $macros $inst]
    if {!$is_macro && ![dict exists $registers $inst]} continue
    set delay [insertion_delay $pin $clock]
    if {$delay eq ""} {
      lappend unread [get_full_name $pin]
    } elseif {$is_macro} {
      lappend macro_delays [list [get_full_name $pin] $delay]
    } else {
      lappend register_delays $delay
    }
  }
  verdict [expr {![llength $unread]}] "$name: insertion delay read at every sink ([llength $unread] unread [lrange $unread 0 4])"
  if {![llength $register_delays]} {
    verdict 0 "$name: no register clock pin found on the tree"
    continue
  }

  lassign [statistics $register_delays] earliest mean latest
  set skew [expr {$latest - $earliest}]
  set window [expr {max(0.02 * $period, 0.300)}]
  puts [format "%s: period %.3f ns, %d nets, %d register and %d macro clock pins" \
    $name $period [llength $nets] [llength $register_delays] [llength $macro_delays]]
  puts [format "%s: register insertion delay min %.3f mean %.3f max %.3f ns" $name $earliest $mean $latest]
  verdict [expr {$skew <= 2 * $window}] [format "%s: skew over registers %.3f ns (%.3f to %.3f), limit %.3f ns" \
    $name $skew $earliest $latest [expr {2 * $window}]]
  foreach entry $macro_delays {
    lassign $entry pin delay
    set lead [expr {$mean - $delay}]
    verdict [expr {$lead >= 0 && $lead <= $macro_share * $mean}] \
      [format "%s: %s at %.3f ns, %.3f ns ahead of the register mean, limit 0 to %.3f ns" $name $pin $delay $lead [expr {$macro_share * $mean}]]
  }
}

# SLEW
# The timer's slew check of each tree net gives every pin's limit, from the
# Liberty and from any SDC limit. The typical corner also holds every pin of
# the tree to the specification's 150 ps for clock pins.
set typical_limit 0.150
dict for {name nets} $trees {
  set pins 0
  set over {}
  set worst_slew 0.0
  set worst_pin ""
  set unparsed 0
  foreach net $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -net $net -max_count 100000 -digits 4
    set report [sta::redirect_string_end]
    set expected [llength [get_pins -quiet -of_objects $net]]
    set rows 0
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} continue
      incr rows
      if {$corner eq "typ"} {
        set limit [expr {min($limit, $typical_limit)}]
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin
      }
      if {$slew > $limit} {
        lappend over [format "%s %.4f > %.4f" $pin $slew $limit]
      }
    }
    if {$rows < $expected} {
      incr unparsed
    }
    incr pins $rows
  }
  verdict [expr {$unparsed == 0}] "$name: slew read at every pin of [llength $nets] tree nets ($unparsed nets short of rows)"
  verdict [expr {![llength $over]}] [format "%s: slew at %d tree pins, worst %.4f ns at %s, %d over the limit %s" \
    $name $pins $worst_slew $worst_pin [llength $over] [lrange $over 0 4]]
}

puts "check_clocks: $failures failed"
if {$failures} {
  exit 1
}
