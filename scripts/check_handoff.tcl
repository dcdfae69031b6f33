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

foreach name {CHECK_ODB CHECK_CORNER CHECK_MODEL CHECK_SDC CHECK_LIB_DIR CHECK_RULES} {
  if {![info exists ::env($name)]} {
    give_up "check_handoff: $name is not set"
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_MODEL) $::env(CHECK_SDC) $::env(CHECK_RULES)] {
  if {![file exists $file]} {
    give_up "check_handoff: no $file"
  }
}
set corner $::env(CHECK_CORNER)

# Allowed difference between a model arc and the block's own figure, in ns.
# Both come from the same timer and delays, and the model's values have five
# decimals, so 1 ps covers rounding and the table lookup many times over
# (0.01 ps seen on run G). An edit of a few picoseconds still shows.
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 0.001}]

# LIBRARIES
# The SRAMs have no -40 C view, so the fast corner reads their -55 C one.
set conditions [dict create slow {slow_1p08V_125C slow_1p08V_125C 1.12} typ {typ_1p20V_25C typ_1p20V_25C 1.0} fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}]
if {![dict exists $conditions $corner]} {
  give_up "check_handoff: corner $corner is not slow, typ or fast"
}
lassign [dict get $conditions $corner] cell_condition sram_condition scale
read_liberty $::env(CHECK_LIB_DIR)/sg13g2_stdcell_$cell_condition.lib
foreach size {512x64 512x32 512x16 64x64} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_condition.lib
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set unlinked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[get_lib_cells -quiet [$master getName]] eq ""} {
    dict incr unlinked [$master getName]
  }
}
if {[dict size $unlinked]} {
  give_up "check_handoff: no Liberty cell in $::env(CHECK_LIB_DIR) for $unlinked"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted here rather than read from the hand-off, so that a SPEF of
# another corner or database shows up as a miss. Read after the SDC,
# because the port loads are timed wrongly until the SPEF is read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
close [file tempfile raw /tmp/check_handoff.spef]
write_spef $raw
close [file tempfile spef /tmp/check_handoff.spef]
set in [open $raw]
set handle [open $spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
    set line "*C_UNIT $scale PF"
    set scaled 1
  }
  puts $handle $line
}
close $in
close $handle
file delete $raw
if {!$scaled} {
  give_up "check_handoff: no '*C_UNIT 1 PF' line in the extraction"
}
read_spef $spef
file delete $spef

# MODEL
# The writer's layout is fixed: a pin group per port, a timing group per
# arc, scalar constraints and one-dimensional load tables.
set model [dict create]
set handle [open $::env(CHECK_MODEL)]
set pin ""
set table ""
set model_corner ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} {
    set model_corner $library
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    dict set model $pin arcs {}
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set arc [dict create related "" type "" index {} rise_constraint {} fall_constraint {} cell_rise {} cell_fall {}]
    set arcs [dict get $model $pin arcs]
    lappend arcs $arc
    dict set model $pin arcs $arcs
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    set arcs [dict get $model $pin arcs]
    lset arcs end [dict replace [lindex $arcs end] related $related]
    dict set model $pin arcs $arcs
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set arcs [dict get $model $pin arcs]
    lset arcs end [dict replace [lindex $arcs end] type $type]
    dict set model $pin arcs $arcs
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> numbers]} {
    if {$table in {cell_rise cell_fall}} {
      set arcs [dict get $model $pin arcs]
      lset arcs end [dict replace [lindex $arcs end] index [split [string map {" " ""} $numbers] ,]]
      dict set model $pin arcs $arcs
    }
  } elseif {[regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> numbers]} {
    if {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
      set arcs [dict get $model $pin arcs]
      lset arcs end [dict replace [lindex $arcs end] $table [split [string map {" " ""} $numbers] ,]]
      dict set model $pin arcs $arcs
    }
  }
}
close $handle
if {![dict size $model]} {
  give_up "check_handoff: no pin read from $::env(CHECK_MODEL)"
}
puts "model $::env(CHECK_MODEL): library $model_corner, [dict size $model] pins"

proc lookup {index values load} {
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "table of [llength $index] loads and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $index [expr {$i + 1}]]} break
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# BLOCK FIGURES
# The timer's unit is the second. An input's figure follows the model's
# definition: the worst over its endpoints of data delay less capture clock
# latency plus setup (or latency less data delay plus hold), the port's own
# arrival taken off. An output's figure is its arrival after the launching
# clock's edge at the clock port. Both are kept by clock.
proc input_figure {port side rf} {
  set worst {}
  foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check] && ![$end is_path_delay]} continue
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$side eq "max"} {
      set value [expr {($data - $latency + [$end margin]) * 1e9}]
    } else {
      set value [expr {($latency - $data + [$end margin]) * 1e9}]
    }
    set clock [get_full_name [$end target_clk]]
    if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
      dict set worst $clock $value
    }
  }
  return $worst
}

proc output_figure {port side rf} {
  set found {}
  foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side -group_path_count 1000 -endpoint_path_count 1000] {
    if {![$end is_output_delay]} continue
    # The path's tag names the launching clock fourth.
    set clock [lindex [[$end path] tag] 3]
    set value [expr {[$end data_arrival_time] * 1e9}]
    if {![dict exists $found $clock] || ($side eq "max" ? $value > [dict get $found $clock] : $value < [dict get $found $clock])} {
      dict set found $clock $value
    }
  }
  return $found
}

proc block_figures {ports} {
  set figures {}
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
      foreach rf {rise fall} {
        if {$direction eq "input"} {
          dict set figures $port $side $rf [input_figure $port $side $rf]
        } else {
          dict set figures $port $side $rf [output_figure $port $side $rf]
        }
      }
    }
  }
  return $figures
}

set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(smp_|cap_in_|cap_out_|sym_|apb_)} $name] && [$bterm getSigType] ne "CLOCK" && $name ni {smp_clk apb_clk}} {
    lappend ports $name
  }
}
set ports [lsort -dictionary $ports]
puts "corner $corner, [llength $ports] ports of the groups smp_, cap_in_, cap_out_, sym_, apb_ (clocks aside)"

# The block's 5% derates are kept aside for the record. The model is
# written without them, so it is compared with the nominal figures.
set derated [block_figures $ports]
unset_timing_derate
set nominal [block_figures $ports]

# MODEL ARCS
# A constraint must equal the worst figure of its clock. A clock-to-output
# table is read at the port wire's own capacitance, where the writer puts
# the arrival that the block has with the SDC's load.
proc group_of {port} {
  regexp {^(smp_|cap_in_|cap_out_|sym_|apb_)} $port -> group
  return $group
}

set misses {}
set compared {}
set worst_difference {}
set allowance {}
foreach port $ports {
  set group [group_of $port]
  if {![dict exists $model $port]} {
    dict lappend misses $group "$port: not in the model"
    continue
  }
  set arcs [dict get $model $port arcs]
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set checks {max setup_rising min hold_rising}
  } else {
    set checks {max rising_edge}
    set net [get_nets [[[$block findBTerm $port] getNet] getName]]
    set wire_capacitance [expr {([$net capacitance [sta::cmd_scene] max] - [$net pin_capacitance [sta::cmd_scene] max]) * 1e12}]
  }
  foreach {side type} $checks {
    foreach rf {rise fall} {
      set block_values [dict get $nominal $port $side $rf]
      set used {}
      foreach arc $arcs {
        if {[dict get $arc type] ne $type} continue
        set clock [dict get $arc related]
        if {$direction eq "input"} {
          set values [dict get $arc ${rf}_constraint]
          if {![llength $values]} continue
          set value [lindex $values 0]
        } else {
          set values [dict get $arc cell_$rf]
          if {![llength $values]} continue
          set value [lookup [dict get $arc index] $values $wire_capacitance]
        }
        lappend used $clock
        if {![dict exists $block_values $clock]} {
          dict lappend misses $group [format "%s %s %s %s: model %.5f, the block has no path" $port $type $rf $clock $value]
          continue
        }
        set figure [dict get $block_values $clock]
        set difference [expr {$value - $figure}]
        dict incr compared $group
        if {![dict exists $worst_difference $group] || abs($difference) > abs([lindex [dict get $worst_difference $group] 0])} {
          dict set worst_difference $group [list $difference "$port $type $rf $clock"]
        }
        if {abs($difference) > $tolerance} {
          dict lappend misses $group [format "%s %s %s %s: model %.5f, block %.5f" $port $type $rf $clock $value $figure]
        }
      }
      dict for {clock figure} $block_values {
        if {$clock ni $used} {
          dict lappend misses $group [format "%s %s %s %s: block %.5f, no arc in the model" $port $type $rf $clock $figure]
        }
      }
    }
  }
}

# The model has one arc an output, which serves early and late alike. An
# output whose early path is shorter than its late one counts as a miss.
foreach port $ports {
  if {[get_property [get_ports $port] direction] ne "output"} continue
  foreach rf {rise fall} {
    dict for {clock late} [dict get $nominal $port max $rf] {
      if {![dict exists $nominal $port min $rf $clock]} continue
      set early [dict get $nominal $port min $rf $clock]
      if {$late - $early > $tolerance} {
        dict lappend misses [group_of $port] [format "%s %s %s: early arrival %.5f, late %.5f, one arc in the model" $port $rf $clock $early $late]
      }
    }
  }
}

# The derates' share, for the integration notes.
foreach port $ports {
  foreach side {max min} {
    foreach rf {rise fall} {
      dict for {clock figure} [dict get $nominal $port $side $rf] {
        if {![dict exists $derated $port $side $rf $clock]} continue
        set margin [expr {abs([dict get $derated $port $side $rf $clock] - $figure)}]
        set group "[group_of $port] [get_property [get_ports $port] direction]s"
        if {![dict exists $allowance $group $side] || $margin > [dict get $allowance $group $side]} {
          dict set allowance $group $side $margin
        }
      }
    }
  }
}

# VERDICTS
foreach group {smp_ cap_in_ cap_out_ sym_ apb_} {
  set count [expr {[dict exists $compared $group] ? [dict get $compared $group] : 0}]
  set group_misses [expr {[dict exists $misses $group] ? [dict get $misses $group] : {}}]
  foreach miss [lrange $group_misses 0 9] {
    puts "  $miss"
  }
  if {[llength $group_misses] > 10} {
    puts "  ... [expr {[llength $group_misses] - 10}] more"
  }
  set worst "none"
  if {[dict exists $worst_difference $group]} {
    lassign [dict get $worst_difference $group] difference where
    set worst [format "%+.5f ns (%s)" $difference $where]
  }
  verdict [expr {$count > 0 && ![llength $group_misses]}] [format "%s*: %d arcs compared, %d misses over %.3f ns, worst %s" $group $count [llength $group_misses] $tolerance $worst]
}

# DERATES
puts "derates: the block's own figures with its 5% derates, beyond the nominal model"
dict for {group sides} $allowance {
  puts [format "  %-17s setup or late arrival %.3f ns, hold or early arrival %.3f ns" $group [dict get $sides max] [dict get $sides min]]
}

puts "check_handoff: $failures failed"
if {$failures} {
  exit 1
}
