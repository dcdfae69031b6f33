set project [file dirname [file dirname [file normalize [info script]]]]
set start [clock seconds]

proc give_up {message} {
  puts "FAIL power_breakdown: $message"
  exit 1
}

proc note {message} {
  puts "power_breakdown: \[[expr {[clock seconds] - $::start}] s\] $message"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# INPUTS
if {![info exists ::env(POWER_SIGNOFF_DIR)]} {
  give_up "POWER_SIGNOFF_DIR is not set"
}
set signoff [file normalize $::env(POWER_SIGNOFF_DIR)]
set power_dir $signoff/power
if {[info exists ::env(POWER_OUT_DIR)]} {
  set out [file normalize $::env(POWER_OUT_DIR)]
} else {
  set out $project/build/power_breakdown/[file tail $signoff]
}
foreach file [list $power_dir/power.tcl $power_dir/ports.sdc] {
  if {![file exists $file]} {
    give_up "no $file"
  }
}

# The libraries, database, SPEF and activity are those that sign-off's own
# power.tcl names. Its settings lines are evaluated in a safe interpreter,
# because the rest of that script runs the tool.
set settings [interp create -safe]
$settings eval {namespace eval ::so {}}
set file [open $power_dir/power.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    $settings eval $line
  }
}
close $file
foreach name {libs odb spef annotate} {
  if {![$settings eval [list info exists ::so::$name]]} {
    give_up "$power_dir/power.tcl sets no ::so::$name"
  }
  set $name [$settings eval [list set ::so::$name]]
}
interp delete $settings
foreach file [concat $libs [list $odb $spef $annotate]] {
  if {![file exists $file]} {
    give_up "no $file (named in $power_dir/power.tcl)"
  }
}
file mkdir $out

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
note "read [llength $libs] libraries and $odb"

# CELL KINDS
proc kind_of {master} {
  if {[$master isBlock]} {
    return sram
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  switch -glob [$master getName] {
    sg13g2_slgcp_* { return gate }
    sg13g2_buf_* { return buffer }
    sg13g2_sdf* - sg13g2_df* - sg13g2_dlh* - sg13g2_dll* { return register }
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK NETWORK
# Every pin that a clock net drives is followed down to the register and
# SRAM clock pins. Each buffer and gate returns its register pins, SRAM
# pins and height. Pads and repair buffers add no height, so that a leaf
# keeps height 1 with pads in front of it.
proc visit {clock iterm driver gated} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  set pin [[$iterm getMTerm] getName]
  set kind [kind_of $master]
  switch $kind {
    register {
      if {$pin ni {CLK GATE GATE_N}} {
        give_up "$clock reaches register $name on $pin"
      }
      lappend ::sinks [list $clock $name register [$master getName] $gated $driver $pin]
      return {1 0 0}
    }
    sram {
      lappend ::sinks [list $clock $name sram [$master getName] $gated $driver $pin]
      return {0 1 0}
    }
    diode {
      return {0 0 0}
    }
    gate - buffer {
      if {$pin ne [expr {$kind eq "gate" ? "CLK" : "A"}]} {
        give_up "$clock reaches $name ([$master getName]) on $pin"
      }
    }
    default {
      give_up "$clock reaches $name ([$master getName]) on $pin, which is neither buffer, gate, register nor SRAM"
    }
  }
  if {[dict exists $::nodes $name]} {
    give_up "$name is reached twice"
  }
  set net [output_net $inst]
  set registers 0
  set srams 0
  set height 0
  set children {}
  set fanout 0
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      # An antenna diode (beside each SRAM clock pin) is a load of the net
      # but no sink of the tree.
      if {[kind_of [[$load getInst] getMaster]] eq "diode"} continue
      incr fanout
      lassign [visit $clock $load $name [expr {$gated || $kind eq "gate"}]] load_registers load_srams load_height
      incr registers $load_registers
      incr srams $load_srams
      set height [expr {max($height, $load_height)}]
      set load_name [plain [[$load getInst] getName]]
      if {[dict exists $::nodes $load_name]} {
        lappend children $load_name
      }
    }
  }
  if {![string match "ctree_${clock}_*" $name] && $kind eq "buffer"} {
    set height [expr {max($height, 1)}]
  } else {
    incr height
  }
  set rule [[$iterm getNet] getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
  dict set ::nodes $name [dict create clock $clock cell [$master getName] kind $kind driver $driver \
    fanout $fanout registers $registers srams $srams height $height gated $gated \
    trunk [expr {$rule eq "clock_trunk"}] children $children]
  return [list $registers $srams $height]
}

set nodes [dict create]
set sinks {}
set roots [dict create]
foreach clock {core_clk smp_clk apb_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no clock port $clock"
  }
  set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    give_up "$clock drives [llength $loads] pins, not a single root buffer"
  }
  visit $clock [lindex $loads 0] $clock 0
  dict set roots $clock [plain [[[lindex $loads 0] getInst] getName]]
}
note "[dict size $nodes] clock network cells, [llength $sinks] register and SRAM clock pins"

# TRUNK
# The trunk of core_clk is the root and every buffer whose input net has
# the rule clock_trunk, less the repeaters towards the SRAM buffers. Those
# carry the rule too, so the tap they start from has the rule on its own
# net. A buffer with such a load is taken as a tap, because the SRAM
# buffers hang on the taps only.
# Pads that the trim put in front of a tap carry the tap's rule on their
# input, so the tap is found through them.
proc through_pads {name} {
  while {[string match ctree_pad_* $name] && [llength [dict get $::nodes $name children]] == 1} {
    set name [lindex [dict get $::nodes $name children] 0]
  }
  return $name
}

proc trunk_loads {name} {
  set loads {}
  foreach child [lmap load [dict get $::nodes $name children] {through_pads $load}] {
    if {![dict get $::nodes $child registers]} {
      return {}
    }
    if {[dict exists $::trunk $child]} {
      lappend loads $child
    }
  }
  return $loads
}

set trunk [dict create]
dict for {name node} $nodes {
  if {[dict get $node clock] eq "core_clk" && [dict get $node trunk] && [dict get $node registers]} {
    dict set trunk [through_pads $name] 1
  }
}
set root [dict get $roots core_clk]
dict set trunk $root 1

# Every branch of one level has the same repeaters, so the nodes of a
# level lie at one depth in stages from the root. The depths where a
# buffer branches, and the depth of the taps, are the levels. A node with
# a single used region below it has one trunk load, like a repeater, and
# is told apart by its depth.
set depths [dict create $root 0]
set pending [list $root]
set node_depths {}
set tap_depths {}
while {[llength $pending]} {
  set pending [lassign $pending name]
  set depth [dict get $depths $name]
  set loads [trunk_loads $name]
  switch [llength $loads] {
    0 { lappend tap_depths $depth }
    1 {}
    2 { lappend node_depths $depth }
    default { give_up "trunk buffer $name has [llength $loads] trunk loads" }
  }
  foreach load $loads {
    dict set depths $load [expr {$depth + 1}]
    lappend pending $load
  }
}
set tap_depths [lsort -unique -integer $tap_depths]
if {[llength $tap_depths] != 1} {
  give_up "the taps of core_clk lie at depths $tap_depths"
}
set node_depths [lsort -unique -integer [concat $node_depths $tap_depths]]
if {[lindex $node_depths end] != $tap_depths} {
  give_up "core_clk branches below its taps"
}

set roles [dict create]
set taps 0
dict for {name depth} $depths {
  set level [lsearch -exact -integer $node_depths $depth]
  if {$name eq $root} {
    dict set roles $name [list root -]
  } elseif {$level >= 0} {
    dict set roles $name [list trunk $level]
    if {$depth == $tap_depths} {
      incr taps
    }
  } elseif {$depth < [lindex $node_depths 0]} {
    dict set roles $name [list centre_repeater -]
  } else {
    set level 0
    foreach node_depth $node_depths {
      if {$node_depth < $depth} {
        incr level
      }
    }
    if {[llength [trunk_loads $name]] != 1} {
      give_up "trunk repeater $name has [llength [trunk_loads $name]] trunk loads"
    }
    dict set roles $name [list trunk_repeater $level]
  }
}
note "core_clk trunk: [llength $node_depths] levels, $taps taps"

# ROLES
dict for {name node} $nodes {
  if {[dict exists $roles $name]} continue
  set clock [dict get $node clock]
  set height [dict get $node height]
  if {[dict get $node kind] eq "gate"} {
    set role gate
  } elseif {[string match ctree_pad_* $name]} {
    set role pad
  } elseif {![string match "ctree_${clock}_*" $name]} {
    set role repair_buffer
  } elseif {$name eq [dict get $roots $clock]} {
    set role root
  } elseif {![dict get $node registers]} {
    set role sram_buffer
  } elseif {[dict get $node gated]} {
    set role [expr {$height == 1 ? "gated_leaf" : "gate_buffer"}]
  } else {
    set role [expr {$height == 1 ? "leaf" : "local"}]
  }
  dict set roles $name [list $role $height]
}

set file [open $out/clock_network.tsv w]
puts $file [join {clock instance role level cell fanout registers srams gated driver} \t]
dict for {name node} $nodes {
  lassign [dict get $roles $name] role level
  puts $file [join [list [dict get $node clock] $name $role $level [dict get $node cell] [dict get $node fanout] \
    [dict get $node registers] [dict get $node srams] [dict get $node gated] [dict get $node driver]] \t]
}
foreach sink $sinks {
  lassign $sink clock name role cell gated driver
  puts $file [join [list $clock $name $role - $cell - - - $gated $driver] \t]
}
close $file
note "wrote $out/clock_network.tsv"

# LOGIC UNITS
# Synthesis flattened the logic into cells named _N_, so their names give
# no unit. Each logic cell is given the unit of the nearest register, SRAM
# or output port in its fanout, by a search backwards from all of them at
# once.
proc unit_of {name} {
  return [expr {[string match u_* $name] ? [lindex [split $name .] 0] : ""}]
}

set clocked [dict create]
foreach sink $sinks {
  lassign $sink clock name role cell gated driver pin
  dict set clocked $name $pin
}
set pending {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set unit [unit_of $name]
  if {![dict exists $clocked $name] || $unit eq ""} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne [dict get $clocked $name] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] $unit 1]
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
    lappend pending [list [$port getNet] ports 1]
  }
}

set units [dict create]
set seen [dict create]
for {set index 0} {$index < [llength $pending]} {incr index} {
  lassign [lindex $pending $index] net unit depth
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[dict exists $clocked $name] || [dict exists $nodes $name] || [dict exists $units $name]} continue
    dict set units $name [list $unit $depth]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [list [$input getNet] $unit [expr {$depth + 1}]]
      }
    }
  }
}
set file [open $out/logic_units.tsv w]
puts $file [join {instance unit depth} \t]
dict for {name entry} $units {
  puts $file [join [list $name {*}$entry] \t]
}
close $file
note "[dict size $units] logic cells given a unit, wrote $out/logic_units.tsv"

if {[info exists ::env(POWER_WALK_ONLY)] && $::env(POWER_WALK_ONLY)} {
  exit 0
}

# SIGN-OFF'S POWER SETUP
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $annotate
note "read $spef and the activity"

# REGISTER POWER
# Each register's power is taken as sign-off has it, and again with the
# toggle density of every pin but the clock pin set to zero. The duty is
# kept, because the clock pin's energy tables depend on the state of D,
# SCD, SCE, RESET_B and Q, and a duty of zero would hold RESET_B asserted.
set clock_pins [dict create]
foreach sink $sinks {
  lassign $sink clock name role cell gated driver pin
  if {$role eq "register"} {
    dict set clock_pins $name $pin
  }
}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  if {[dict exists $clock_pins $name]} {
    lappend registers [list $name $inst]
  }
}
if {[llength $registers] != [dict size $clock_pins]} {
  give_up "found [llength $registers] of [dict size $clock_pins] registers in the timer's network"
}

set scene [sta::cmd_scene]
set signoff_power [dict create]
foreach entry $registers {
  lassign $entry name inst
  dict set signoff_power $name [sta::instance_power $inst $scene]
}
note "[llength $registers] registers with sign-off's activity"

# Every duty is read before the first change, because reading an activity
# after a change propagates the activity of the whole design again.
set data_pins {}
foreach entry $registers {
  lassign $entry name inst
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq [dict get $clock_pins $name]} continue
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
      give_up "[get_full_name $pin] has no activity from $annotate"
    }
    lappend data_pins [list $pin $duty]
  }
}
foreach entry $data_pins {
  lassign $entry pin duty
  sta::set_power_pin_activity $pin 0 $duty
}
set file [open $out/registers.tsv w]
puts $file [join {instance cell internal_w switching_w leakage_w total_w clock_internal_w clock_switching_w clock_leakage_w clock_total_w} \t]
foreach entry $registers {
  lassign $entry name inst
  puts $file [join [list $name [get_property $inst ref_name] {*}[dict get $signoff_power $name] \
    {*}[sta::instance_power $inst $scene]] \t]
}
close $file
note "[llength $data_pins] register pins set to zero density, wrote $out/registers.tsv"
