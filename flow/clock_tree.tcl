source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_start [clock seconds]
proc tree_log {message} {
  puts "clock_tree: \[[expr {[clock seconds] - $::tree_start}] s\] $message"
}

# SETTINGS
# The kit's fanout limit of 8 holds on every tree net. A clock gate drives a
# single buffer beside it, because the kit has the gate at drive 1 only: in
# run H, with up to four loads spread over its registers, a gate's delay
# came out up to 0.17 ns shorter routed than on global routes.
set fanout 8
set gate_fanout 1
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set tree_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set gate_master sg13g2_slgcp_1

# Loads per driver, from the kit's clock wire (0.145 fF/um) and buffer
# inputs. A star from the group's centre is counted, which is more than the
# router's tree. Edges longer than the limit get repeaters. Run H's limit
# of 500 um left nets whose routed delay was up to 0.15 ns over their
# global-route figure, against a few ps on short nets.
set wire_cap 0.145
set pin_cap 4.0
set leaf_load 80.0
set buffer_load 150.0
set gate_load 20.0
set max_edge [expr {round(300 * $dbu)}]

# SRAM CLOCKS
# The SRAMs hold their inputs 0.41 ns after the clock at the fast corner,
# and their read data binds setup, while their inputs have over 8 ns to
# spare at slow. Each SRAM clock pin therefore gets a buffer of its own and
# joins the tree six levels up, and the balancing leaves it 1.0 ns early at
# slow (about 0.4 ns at fast). Run I's first tree, which clocked u_fft with
# its registers, left hold at its data inputs at -0.47 ns at fast on global
# routes, and the routing stage's hold repair did not converge.
set macro_level 6
set macro_offset 1.0

# NODES
# A node is a pin that a tree net drives (a register or macro clock pin, a
# clock gate's clock pin or a tree buffer's input), kept as its iterm, x, y
# and the number of stages below it.
proc node_of {iterm level} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y $level]
}

# GROUPS
# Recursive bisection across the longer side, until a group has at most
# 'size' nodes and its star of wires from the centre stays under the load
# limit. Every node still gets exactly one parent, so the stage count stays
# even across the level. A pair that is still over the limit stays a pair
# and gets repeaters.
proc group_load {nodes} {
  lassign [centroid $nodes] x y
  set length 0
  foreach node $nodes {
    incr length [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
  }
  return [expr {$length / double($::dbu) * $::wire_cap + [llength $nodes] * $::pin_cap}]
}

proc split_groups {nodes size limit} {
  if {[llength $nodes] <= 1 || ([llength $nodes] <= $size && [group_load $nodes] <= $limit) || [llength $nodes] == 2} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  if {[llength $nodes] <= 2 * $size} {
    set first [expr {[llength $nodes] / 2}]
  } else {
    set groups [expr {int(ceil(double([llength $nodes]) / $size))}]
    set first [expr {$size * int(ceil($groups / 2.0))}]
  }
  return [concat [split_groups [lrange $sorted 0 $first-1] $size $limit] \
    [split_groups [lrange $sorted $first end] $size $limit]]
}

proc centroid {nodes} {
  set x 0
  set y 0
  foreach node $nodes {
    incr x [lindex $node 1]
    incr y [lindex $node 2]
  }
  return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# BUFFERS
set ::buffer_count 0
proc new_buffer {master x y clock} {
  set block [ord::get_db_block]
  set name "ctree_${clock}_[incr ::buffer_count]"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {driver_net nodes} {
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $driver_net
  }
}

# A parent buffer for each group of nodes. An edge over the length limit
# gets repeaters, and in a pair from the centre both edges get the same.
proc build_level {nodes size limit master clock} {
  set parents {}
  set groups [split_groups $nodes $size $limit]
  set longest 0
  set added 0
  set level [expr {[lindex $nodes 0 3] + 1}]
  foreach group $groups {
    lassign [centroid $group] x y
    set parent [new_buffer $master $x $y $clock]
    set net [[$parent findITerm X] getNet]
    set group_repeaters 0
    foreach node $group {
      lassign $node iterm node_x node_y
      set length [expr {abs($node_x - $x) + abs($node_y - $y)}]
      set longest [expr {max($longest, $length)}]
      set repeaters [expr {max(0, int(ceil(double($length) / $::max_edge)) - 1)}]
      set group_repeaters [expr {max($group_repeaters, $repeaters)}]
      set feed $net
      for {set step 1} {$step <= $repeaters} {incr step} {
        set fraction [expr {double($step) / ($repeaters + 1)}]
        set repeater [new_buffer $::tree_buffer \
          [expr {round($x + ($node_x - $x) * $fraction)}] [expr {round($y + ($node_y - $y) * $fraction)}] $clock]
        [$repeater findITerm A] connect $feed
        set feed [[$repeater findITerm X] getNet]
        incr added
      }
      drive $feed [list $node]
    }
    lappend parents [node_of [$parent findITerm A] [expr {$level + $group_repeaters}]]
  }
  return [list $parents $added [expr {$longest / double($::dbu)}] [llength $groups]]
}

# Builds upwards from the nodes until at most 'top' remain within the
# driver's load. Waiting nodes (clock gates) join at their own level.
proc build_up {nodes top top_limit clock {extra {}}} {
  set levels {}
  while {1} {
    set level [lindex $nodes 0 3]
    set joining {}
    set waiting {}
    foreach node $extra {
      if {[lindex $node 3] <= $level} {
        lappend joining $node
      } else {
        lappend waiting $node
      }
    }
    set extra $waiting
    set nodes [concat $nodes $joining]
    if {[llength $nodes] <= $top && [group_load $nodes] <= $top_limit && ![llength $extra]} break
    if {$level == 0} {
      lassign [build_level $nodes $::fanout $::leaf_load $::leaf_buffer $clock] nodes repeaters longest groups
    } else {
      lassign [build_level $nodes $::fanout $::buffer_load $::tree_buffer $clock] nodes repeaters longest groups
    }
    lappend levels [format "level %d: %d buffers, longest edge %.0f um, %d repeaters" $level $groups $longest $repeaters]
  }
  return [list $nodes $levels]
}

# CLOCK TREES
# Each clock's port net is taken apart: its sinks are registers, SRAM
# clock pins and clock gates. A gate's registers get a tree of their own,
# the gate is moved to their centre, and it joins the clock's tree at the
# level that matches the stages below it.
proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::gate_master}]
}

proc sink_nodes {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend nodes [node_of $iterm 0]
    }
  }
  return $nodes
}

foreach clock {core_clk smp_clk apb_clk} {
  set port [$block findBTerm $clock]
  set root_net [$port getNet]
  $root_net setSigType CLOCK
  set direct {}
  set gates {}
  set macro_nodes {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "clock_tree: $clock reaches [$inst getName] on [[$iterm getMTerm] getName]"
      }
      lappend gates $inst
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_inv* [[$inst getMaster] getName]]} {
      error "clock_tree: $clock already has a buffer, [$inst getName]"
    } elseif {[[$inst getMaster] isBlock]} {
      lassign [node_of $iterm 0] pin_iterm pin_x pin_y
      set buffer [new_buffer $tree_buffer $pin_x $pin_y $clock]
      drive [[$buffer findITerm X] getNet] [list [node_of $iterm 0]]
      lappend macro_nodes [node_of [$buffer findITerm A] $macro_level]
    } else {
      lappend direct [node_of $iterm 0]
    }
  }

  # Gated groups
  set gate_nodes {}
  set gate_sinks 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set sinks [sink_nodes $gated_net]
    foreach node $sinks {
      if {[is_gate [[lindex $node 0] getInst]]} {
        error "clock_tree: gate [$gate getName] drives another gate"
      }
    }
    incr gate_sinks [llength $sinks]
    lassign [centroid $sinks] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lassign [build_up $sinks $::gate_fanout $::gate_load $clock] top levels
    drive $gated_net $top
    lappend gate_nodes [node_of [$gate findITerm CLK] [expr {[lindex $top 0 3] + 1}]]
  }

  # Clock's own tree
  lassign [build_up $direct 1 1e9 $clock [concat $gate_nodes $macro_nodes]] top levels
  # Root buffer beside the pin, so that the port drives a short wire
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  set pin_x [expr {min(max($pin_x, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set pin_y [expr {min(max($pin_y, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  set root [new_buffer $tree_buffer $pin_x $pin_y $clock]
  set feed [[$root findITerm X] getNet]
  lassign [lindex $top 0] iterm top_x top_y depth
  set length [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
  set repeaters [expr {max(0, int(ceil(double($length) / $max_edge)) - 1)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set repeater [new_buffer $tree_buffer \
      [expr {round($pin_x + ($top_x - $pin_x) * $fraction)}] [expr {round($pin_y + ($top_y - $pin_y) * $fraction)}] $clock]
    [$repeater findITerm A] connect $feed
    set feed [[$repeater findITerm X] getNet]
  }
  drive $feed $top
  [$root findITerm A] connect $root_net
  set depth [expr {$depth + 1 + $repeaters}]
  tree_log [format "%s: %d register pins, %d SRAM clock pins, %d gates with %d pins, %d stages from the port" \
    $clock [llength $direct] [llength $macro_nodes] [llength $gates] $gate_sinks $depth]
  foreach line $levels {
    tree_log "$clock: $line"
  }
}

# FANOUT
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > $fanout} {
    error "clock_tree: [$net getName] drives $loads pins"
  }
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# BALANCING
# The stage counts are even, but the wires and the clock gates are not: the
# state ring's entries spread their registers over much of the channel and
# get deeper trees under their gates. Each tree node whose registers all
# arrive early (slow corner, placement estimates) gets buffers in front of
# it, as high in the tree as the margin allows. Three passes, because a
# pad's delay depends on where it lands, and a fourth that only measures.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set pad_buffer [[ord::get_db] findMaster sg13g2_buf_2]

proc pin_arrival {inst pin} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "clock_tree: no clock arrival at [$inst getName]/$pin"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc tree_output {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]]
}

proc tree_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# Latest register arrival below each tree node.
proc latest_below {inst} {
  set latest -1e9
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set child [$iterm getInst]
    set master [[$child getMaster] getName]
    if {[is_gate $child] || [string match sg13g2_buf* $master]} {
      set arrival [latest_below $child]
    } elseif {[[$child getMaster] isBlock]} {
      set arrival [expr {[pin_arrival $child [[$iterm getMTerm] getName]] + $::macro_offset}]
      lappend ::macro_arrivals [list [$child getName] [expr {$arrival - $::macro_offset}]]
    } else {
      set arrival [pin_arrival $child [[$iterm getMTerm] getName]]
      set ::earliest [expr {min($::earliest, $arrival)}]
      incr ::sinks_read
    }
    set latest [expr {max($latest, $arrival)}]
  }
  dict set ::latest $inst $latest
  return $latest
}

proc pad_below {inst target applied} {
  set count [expr {int(floor(($target - [dict get $::latest $inst] - $applied) / $::pad_delay))}]
  if {$count > 0} {
    set input [tree_input $inst]
    set feed [$input getNet]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set pad [new_buffer $::pad_buffer $x $y pad]
      [$pad findITerm A] connect $feed
      set feed [[$pad findITerm X] getNet]
    }
    $input disconnect
    $input connect $feed
    incr ::pads $count
    set applied [expr {$applied + $count * $::pad_delay}]
  }
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set child [$iterm getInst]
    if {[is_gate $child] || [string match sg13g2_buf* [[$child getMaster] getName]]} {
      pad_below $child $target $applied
    }
  }
}

# The timing report brings the timer's arrivals up to date. The skew
# report would too, but it aborted in this flow after parasitics changed.
proc balance_pass {tag pad} {
  sta::redirect_string_begin
  report_checks -path_delay max
  sta::redirect_string_end
  foreach clock {core_clk smp_clk apb_clk} {
    set root [[lindex [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] 0] getInst]
    set ::latest [dict create]
    set ::sinks_read 0
    set ::earliest 1e9
    set ::macro_arrivals {}
    set target [latest_below $root]
    set ::pads 0
    if {$pad} {
      pad_below $root $target 0.0
    }
    tree_log [format "%s %s: %d sinks from %.3f to %.3f ns, %d pads" \
      $clock $tag $::sinks_read $::earliest $target $::pads]
    foreach macro $::macro_arrivals {
      tree_log [format "%s %s: %s at %.3f ns" $clock $tag {*}$macro]
    }
  }
}

set pad_delay 0.10
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  balance_pass "placement pass $pass" [expr {$pass < 4}]
  if {$pass < 4} {
    global_connect
    detailed_placement
  }
}

# BALANCING ON GLOBAL ROUTES
# Global routes of the tree differ from placement's straight wires where
# they go round a macro: the first global route of run H put about 120
# registers by u_fft 0.6 to 1.0 ns late and spread the rest from 3.2 to
# 3.9 ns. Three more passes pad against global-route parasitics, and a
# fourth measures.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
foreach pass {1 2 3 4} {
  estimate_parasitics -global_routing
  if {$pass < 4} {
    global_route -start_incremental
  }
  balance_pass "global-route pass $pass" [expr {$pass < 4}]
  if {$pass < 4} {
    global_connect
    detailed_placement
    global_route -end_incremental -allow_congestion
  }
}


# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from
# the registers' mean clock arrival. ORFS has dropped SDC_FILE by now.
source $::env(FLOW_SDC_FILE)

# REPAIR
# Setup is repaired to the 0.3 ns that the frozen design keeps at the slow
# corner for the kit update. Hold waits for the routing stage's repair on
# global routes: the tree is balanced on them, and placement estimates show
# thousands of false hold misses (3,934 endpoints in a trial on run H's
# placement). Here repair runs on placement estimates, because on
# global-route parasitics it stopped with EST-0104 in this script.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
tree_log "$::buffer_count tree buffers"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
