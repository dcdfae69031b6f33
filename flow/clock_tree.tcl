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

# Loads per driver, from the kit's clock wire (0.145 fF/um) and the input
# pins below. A star from the group's centre is counted, which is more than
# the router's tree. Edges longer than the limit get repeaters.
set wire_cap 0.145
set pin_caps [dict create sg13g2_buf_2 2.6 sg13g2_buf_4 3.7 sg13g2_buf_8 8.6 sg13g2_slgcp_1 5.0]
set pin_cap 3.0
set leaf_load 80.0
set buffer_load 150.0
set gate_load 20.0
set max_edge [expr {round(300 * $dbu)}]

# Local buffers of core_clk are sized for their load, since every one of
# them toggles every cycle, and sg13g2_buf_8 takes about twice the internal
# energy of buf_4 and four times that of buf_2 (run L's 855 always-on buf_8
# took 11.0 mW of its 49.2). On run L's placement, limits of 50 and 100 fF
# left stages of 0.3 ns at slow and the latest register 0.19 ns later on
# global routes than run L's; 30 and 60 fF kept it at run L's. Below the
# gates, where the clock seldom runs, and in the small trees of smp_clk and
# apb_clk, buf_4 and buf_8 keep those stages short.
set buffer_sizes [list [list 30.0 sg13g2_buf_2] [list 60.0 sg13g2_buf_4] [list 1e9 sg13g2_buf_8]]

# TRUNK
# core_clk is built from the top down. An H-tree over the whole core splits
# it across its longer side five times, into 32 regions of about 330 x 413
# um; the branches of one level have one length and one buffer type
# (sg13g2_buf_8), and a branch over 450 um gets repeaters in the same
# places on both sides. The leaf nodes are the taps. The north pin reaches
# the centre through a root buffer in the channel below the pin's gap.
set trunk_levels 5
set trunk_edge [expr {round(450 * $dbu)}]

# SRAM CLOCKS
# The SRAMs hold their inputs 0.41 ns after the clock at the fast corner,
# and their read data binds setup, while their inputs have over 8 ns to
# spare at slow. Each SRAM clock pin therefore gets a buffer of its own,
# driven from the nearest tap (trunk level 5, of 0 at the centre), which
# leaves it early by the delay of the local levels below the taps, without
# delaying any register. From level 3 (run K) the SRAMs came out 0.84 to
# 1.05 ns ahead of the register mean at slow, over the clock check's 30% of
# the mean (0.73 ns).
set macro_trunk_level 5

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
  set pins 0.0
  foreach node $nodes {
    incr length [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
    set name [[[[lindex $node 0] getInst] getMaster] getName]
    if {[dict exists $::pin_caps $name]} {
      set pins [expr {$pins + [dict get $::pin_caps $name]}]
    } else {
      set pins [expr {$pins + $::pin_cap}]
    }
  }
  return [expr {$length / double($::dbu) * $::wire_cap + $pins}]
}

proc buffer_for {load} {
  foreach size $::buffer_sizes {
    lassign $size limit name
    if {$load <= $limit} {
      return [[ord::get_db] findMaster $name]
    }
  }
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
    if {[spare_node $node]} {
      set driver ""
      foreach iterm [$driver_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      lappend ::spare_reserved [list [[[lindex $node 0] getInst] getName] $driver -1 0.0]
      continue
    }
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $driver_net
  }
}

# SPARE FLOPS
# A spare flop's clock is tied low (flow/spares.tcl). Its clock pin joins
# the grouping of the core_clk leaves as a node that is never connected, so
# that the leaf of its group keeps one of its eight sinks free for a later
# change on metal. A group of spare nodes only gets no buffer: each of its
# nodes moves to the nearest group that has a free sink, or halves the
# nearest full one.
proc spare_node {node} {
  return [expr {[llength $node] > 4}]
}

proc real_nodes {nodes} {
  set real {}
  foreach node $nodes {
    if {![spare_node $node]} {
      lappend real $node
    }
  }
  return $real
}

set ::spare_reserved {}
set ::spare_moved 0
set ::spare_split 0
set ::ungated_leaves {}

# The group nearest a node among those with fewer than 'room' and at least
# 'least' register pins, or -1. A leaf with a free sink serves every spare
# near it, since a change takes one spare.
proc nearest_group {groups node room least} {
  set best -1
  set best_distance 1e18
  set index 0
  foreach group $groups {
    set real [llength [real_nodes $group]]
    if {$real < $room && $real >= $least} {
      lassign [centroid $group] x y
      set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

proc reserve_spares {groups size} {
  set kept {}
  set orphans {}
  foreach group $groups {
    if {[llength [real_nodes $group]]} {
      lappend kept $group
    } else {
      lappend orphans {*}$group
    }
  }
  foreach node $orphans {
    set best [nearest_group $kept $node $size 1]
    if {$best >= 0} {
      lset kept $best [concat [lindex $kept $best] [list $node]]
      incr ::spare_moved
      continue
    }

    # Every group is full: the nearest one with two registers or more is
    # halved, and its spares and this one join the nearer half.
    set best [nearest_group $kept $node 1000000 2]
    if {$best < 0} {
      error "clock_tree: no leaf for [[[lindex $node 0] getInst] getName]"
    }
    set group [lindex $kept $best]
    set real [real_nodes $group]
    set halves [split_groups $real [expr {([llength $real] + 1) / 2}] 1e18]
    foreach spare [concat [lmap member $group {expr {[spare_node $member] ? $member : [continue]}}] [list $node]] {
      set near 0
      set near_distance 1e18
      for {set half 0} {$half < [llength $halves]} {incr half} {
        lassign [centroid [lindex $halves $half]] x y
        set distance [expr {abs([lindex $spare 1] - $x) + abs([lindex $spare 2] - $y)}]
        if {$distance < $near_distance} {
          set near $half
          set near_distance $distance
        }
      }
      lset halves $near [concat [lindex $halves $near] [list $spare]]
    }
    set kept [concat [lreplace $kept $best $best] $halves]
    incr ::spare_split
  }
  return $kept
}

# A parent buffer for each group of nodes, sized for the group's load or,
# where 'fast' is set, sg13g2_buf_4 at the leaves and buf_8 above. An edge
# over the length limit gets repeaters, and in a pair from the centre both
# edges get the same.
proc build_level {nodes size limit clock {fast 0}} {
  set parents {}
  set groups [reserve_spares [split_groups $nodes $size $limit] $size]
  set longest 0
  set added 0
  set level [expr {[lindex $nodes 0 3] + 1}]
  foreach group $groups {
    set real [real_nodes $group]
    lassign [centroid $real] x y
    if {$fast} {
      set master [expr {$level == 1 ? $::leaf_buffer : $::tree_buffer}]
    } else {
      set master [buffer_for [group_load $group]]
    }
    set parent [new_buffer $master $x $y $clock]
    if {!$fast && $level == 1 && $clock eq "core_clk"} {
      lappend ::ungated_leaves $parent
    }
    set net [[$parent findITerm X] getNet]
    set group_repeaters 0
    foreach node $group {
      lassign $node iterm node_x node_y
      if {[spare_node $node]} {
        set length [expr {abs($node_x - $x) + abs($node_y - $y)}]
        lappend ::spare_reserved [list [[$iterm getInst] getName] [$parent getName] [llength $real] [expr {$length / double($::dbu)}]]
        continue
      }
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
proc build_up {nodes top top_limit clock {extra {}} {fast 1}} {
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
    set limit [expr {$level == 0 ? $::leaf_load : $::buffer_load}]
    lassign [build_level $nodes $::fanout $limit $clock $fast] nodes repeaters longest groups
    lappend levels [format "level %d: %d buffers, longest edge %.0f um, %d repeaters" $level $groups $longest $repeaters]
  }
  return [list $nodes $levels]
}

# LEGAL POINTS
# A tree buffer's ideal point may fall on a macro or a halo (u_fft lies
# across the centre of the west half). It is moved to the nearest point
# outside every such box, 2 um clear, so that legalization moves it little.
set ::hard_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc point_free {x y} {
  set clear [expr {round(2 * $::dbu)}]
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] + 5 * $::dbu || $x > [$core xMax] - 5 * $::dbu ||
      $y < [$core yMin] + 5 * $::dbu || $y > [$core yMax] - 5 * $::dbu} {
    return 0
  }
  foreach box $::hard_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $clear && $x < $x2 + $clear && $y > $y1 - $clear && $y < $y2 + $clear} {
      return 0
    }
  }
  return 1
}

# The nearest free point, searched on rings of growing Manhattan radius in
# steps of 2 um.
proc legal_point {x y} {
  if {[point_free $x $y]} {
    return [list $x $y]
  }
  set step [expr {round(2 * $::dbu)}]
  for {set radius 1} {$radius <= 600} {incr radius} {
    set best {}
    for {set k 0} {$k < $radius} {incr k} {
      set dx [expr {($radius - $k) * $step}]
      set dy [expr {$k * $step}]
      foreach point [list [list [expr {$x + $dx}] [expr {$y + $dy}]] [list [expr {$x - $dy}] [expr {$y + $dx}]] \
                          [list [expr {$x - $dx}] [expr {$y - $dy}]] [list [expr {$x + $dy}] [expr {$y - $dx}]]] {
        if {[point_free {*}$point]} {
          return $point
        }
      }
    }
  }
  error "clock_tree: no free point within 1,200 um of ($x, $y)"
}

proc legal_buffer {master x y clock} {
  lassign [legal_point $x $y] x y
  return [new_buffer $master $x $y $clock]
}

# A chain of repeaters from a driver's net towards a point; returns the net
# that reaches the point.
proc repeat_towards {feed x1 y1 x2 y2 count clock} {
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set repeater [legal_buffer $::tree_buffer \
      [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}] $clock]
    [$repeater findITerm A] connect $feed
    set feed [[$repeater findITerm X] getNet]
    incr ::trunk_repeaters
    lappend ::trunk_insts $repeater
  }
  return $feed
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::gate_master}]
}

# The net that a gate's enable comes from before the placement's buffers:
# a copy joins it there, so that repair buffers the enable afresh for all
# the copies. Joined to the last buffer of the original's own fanout tree,
# a first trial's copies left a drive-1 buffer driving loads all over the
# channel, and the routed enable of the state ring's gates missed setup by
# 0.99 ns.
proc source_net {net} {
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    # A port's own buffer stays in front of every load (sign-off's port
    # buffer check): in run K the copies of cap_in_valid's gate went on the
    # port's net.
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      return $net
    }
    set net $input
  }
  return $net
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

# REGIONS OF THE H-TREE
# rect: x1 y1 x2 y2 (database units). Level 0 is the whole core; each level
# halves every rectangle of the one above across its longer side.
set core [$block getCoreArea]
set trunk_rects [dict create 0 [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] -1]]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set rects {}
  set index 0
  foreach rect [dict get $trunk_rects [expr {$level - 1}]] {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      set xm [expr {($x1 + $x2) / 2}]
      lappend rects [list $x1 $y1 $xm $y2 $index] [list $xm $y1 $x2 $y2 $index]
    } else {
      set ym [expr {($y1 + $y2) / 2}]
      lappend rects [list $x1 $y1 $x2 $ym $index] [list $x1 $ym $x2 $y2 $index]
    }
    incr index
  }
  dict set trunk_rects $level $rects
}
set leaves [dict get $trunk_rects $trunk_levels]

proc region_of {x y} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach rect $::leaves {
    lassign $rect x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    if {$dx + $dy < $best_distance} {
      set best $index
      set best_distance [expr {$dx + $dy}]
      if {$best_distance == 0} break
    }
    incr index
  }
  return $best
}

proc rect_centre {rect} {
  lassign $rect x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# LOCAL TREES
# Builds a region's tree to the depth that its sinks need, with groups of
# up to 8 on every level; gates join at the level of the stages below
# them. Regions of different depth are balanced afterwards by the trim.
proc build_region {nodes gates clock} {
  set built 0
  set level 0
  while {1} {
    set waiting {}
    foreach gate $gates {
      if {[lindex $gate 3] <= $level} {
        lappend nodes $gate
      } else {
        lappend waiting $gate
      }
    }
    set gates $waiting
    if {[llength $nodes] <= $::fanout && ![llength $gates]} break
    if {[llength $nodes]} {
      set limit [expr {$level == 0 ? $::leaf_load : $::buffer_load}]
      lassign [build_level $nodes $::fanout $limit $clock] nodes repeaters longest groups
      incr built $groups
      incr ::local_repeaters $repeaters
    }
    incr level
  }
  return [list $nodes $built $level]
}

# CORE CLOCK
set clock core_clk
set port [$block findBTerm $clock]
set root_net [$port getNet]
$root_net setSigType CLOCK
set direct {}
set gates {}
set macro_pins {}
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
    lappend macro_pins $iterm
  } else {
    lappend direct [node_of $iterm 0]
  }
}
set region_nodes [dict create]
set region_gates [dict create]
foreach node $direct {
  dict lappend region_nodes [region_of [lindex $node 1] [lindex $node 2]] $node
}

# Spare flops join the leaves of their region, or of the nearest region
# with registers of its own.
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_*_ff [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne "[string range [$inst getName] 0 end-3]_lo"} {
    error "clock_tree: the clock of [$inst getName] is not on its cluster's tie-low"
  }
  set node [concat [node_of $clock_pin 0] spare]
  set region [region_of [lindex $node 1] [lindex $node 2]]
  if {![dict exists $region_nodes $region]} {
    set best_distance 1e18
    dict for {candidate nodes} $region_nodes {
      lassign [rect_centre [lindex $leaves $candidate]] x y
      set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
      if {$distance < $best_distance} {
        set region $candidate
        set best_distance $distance
      }
    }
  }
  dict lappend region_nodes $region $node
  incr spare_count
}

# GATE CLONES
# A gate whose registers lie in more than one region gets a copy for each
# further region, with the same enable and test-enable nets. Each gate or
# copy is moved to the centre of its registers, gets its own tree (one
# buffer beside the gate) and joins its region's tree at the level of the
# stages below it. Run L split a region's registers into groups of 56 as
# well, which gave 546 gates, each a load that toggles every cycle.
set clones 0
set gate_sinks 0
set gate_list {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set by_region [dict create]
  foreach node [sink_nodes $gated_net] {
    if {[is_gate [[lindex $node 0] getInst]]} {
      error "clock_tree: gate [$gate getName] drives another gate"
    }
    dict lappend by_region [region_of [lindex $node 1] [lindex $node 2]] $node
    incr gate_sinks
  }
  set groups {}
  dict for {region nodes} $by_region {
    lappend groups [list $region $nodes]
  }
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $groups]
  set first 1
  set part 0
  foreach entry $groups {
    lassign $entry region sinks
    incr part
    if {$first} {
      set owner $gate
      set first 0
    } else {
      set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r${region}_$part"]
      foreach pin {GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$owner findITerm $pin] connect [source_net $net]
        }
      }
      set net [odb::dbNet_create $block "[$owner getName]_gclk"]
      $net setSigType CLOCK
      [$owner findITerm GCLK] connect $net
      drive $net $sinks
      incr clones
    }
    lappend gate_list [list $owner $region $sinks]
  }
}
foreach entry $gate_list {
  lassign $entry gate region sinks
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [centroid $sinks] x y
  lassign [legal_point $x $y] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lassign [build_up $sinks $::gate_fanout $::gate_load $clock] top levels
  drive $gated_net $top
  dict lappend region_gates $region [node_of [$gate findITerm CLK] [expr {[lindex $top 0 3] + 1}]]
}
tree_log [format "%s: %d gates, %d copies added, %d gated register pins" $clock [llength $gates] $clones $gate_sinks]

# TRUNK NODES
# Only nodes with sinks below them are built.
set used [dict create]
for {set region 0} {$region < [llength $leaves]} {incr region} {
  if {[dict exists $region_nodes $region] || [dict exists $region_gates $region]} {
    set index $region
    for {set level $trunk_levels} {$level >= 0} {incr level -1} {
      dict set used "$level,$index" 1
      set index [lindex [dict get $trunk_rects $level] $index 4]
    }
  }
}

set ::trunk_repeaters 0
set ::trunk_insts {}
set ::local_repeaters 0
# Root buffer in the channel straight below the pin, then repeaters to the
# centre.
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [legal_point $pin_x [expr {[$core yMax] - 5 * $dbu}]] root_x root_y
set root [new_buffer $tree_buffer $root_x $root_y $clock]
[$root findITerm A] connect $root_net
lassign [rect_centre [lindex [dict get $trunk_rects 0] 0]] centre_x centre_y
lassign [legal_point $centre_x $centre_y] centre_x centre_y
set length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
set feed [repeat_towards [[$root findITerm X] getNet] $root_x $root_y $centre_x $centre_y \
  [expr {max(0, int(ceil(double($length) / $max_edge)) - 1)}] $clock]
set centre [new_buffer $tree_buffer $centre_x $centre_y $clock]
[$centre findITerm A] connect $feed
dict set trunk_buffers "0,0" $centre
set pin_repeaters $::trunk_repeaters
tree_log [format "%s: root at (%.0f, %.0f) um, %d repeaters to the centre at (%.0f, %.0f) um, %.0f um" \
  $clock [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] $pin_repeaters \
  [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$length / double($dbu)}]]

for {set level 1} {$level <= $trunk_levels} {incr level} {
  set index 0
  set built 0
  set level_repeaters $::trunk_repeaters
  foreach rect [dict get $trunk_rects $level] {
    if {[dict exists $used "$level,$index"]} {
      set parent_index [lindex $rect 4]
      set parent_rect [lindex [dict get $trunk_rects [expr {$level - 1}]] $parent_index]
      lassign [rect_centre $parent_rect] px py
      lassign [rect_centre $rect] cx cy
      set nominal [expr {abs($cx - $px) + abs($cy - $py)}]
      set count [expr {max(0, int(ceil(double($nominal) / $trunk_edge)) - 1)}]
      set parent [dict get $trunk_buffers "[expr {$level - 1}],$parent_index"]
      lassign [$parent getLocation] ax ay
      set ax [expr {$ax + [[$parent getMaster] getWidth] / 2}]
      set ay [expr {$ay + [[$parent getMaster] getHeight] / 2}]
      lassign [legal_point $cx $cy] bx by
      set feed [repeat_towards [[$parent findITerm X] getNet] $ax $ay $bx $by $count $clock]
      set node [new_buffer $tree_buffer $bx $by $clock]
      [$node findITerm A] connect $feed
      dict set trunk_buffers "$level,$index" $node
      incr built
    }
    incr index
  }
  tree_log [format "%s: trunk level %d: %d buffers, branch %.0f um, %d repeaters" $clock $level $built \
    [expr {$nominal / double($dbu)}] [expr {$::trunk_repeaters - $level_repeaters}]]
}

# REGIONS
set local_buffers 0
for {set region 0} {$region < [llength $leaves]} {incr region} {
  if {![dict exists $used "$trunk_levels,$region"]} continue
  set nodes [expr {[dict exists $region_nodes $region] ? [dict get $region_nodes $region] : {}}]
  set region_gate_nodes [expr {[dict exists $region_gates $region] ? [dict get $region_gates $region] : {}}]
  lassign [build_region $nodes $region_gate_nodes $clock] top built depth
  incr local_buffers $built
  set gate_levels [lsort -unique -integer [lmap node $region_gate_nodes {lindex $node 3}]]
  tree_log [format "%s: region %d: %d registers, %d gates at levels %s, %d levels, %d buffers" $clock $region \
    [llength $nodes] [llength $region_gate_nodes] $gate_levels $depth $built]
  drive [[[dict get $trunk_buffers "$trunk_levels,$region"] findITerm X] getNet] $top
}
tree_log "$clock: $local_buffers local buffers, $::local_repeaters repeaters among them"

# SRAM CLOCK PINS
set ::macro_taps [dict create]
foreach iterm $macro_pins {
  lassign [node_of $iterm 0] pin_iterm mx my
  set buffer [legal_buffer $tree_buffer $mx $my $clock]
  drive [[$buffer findITerm X] getNet] [list [node_of $iterm 0]]
  lassign [$buffer getLocation] bx by
  set best {}
  set best_distance 1e18
  dict for {key node} $trunk_buffers {
    lassign [split $key ,] level index
    if {$level != $macro_trunk_level} continue
    lassign [$node getLocation] nx ny
    set distance [expr {abs($nx - $bx) + abs($ny - $by)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  dict set ::macro_taps [$best getName] 1
  lassign [$best getLocation] nx ny
  set feed [repeat_towards [[$best findITerm X] getNet] $nx $ny $bx $by \
    [expr {max(0, int(ceil(double($best_distance) / $max_edge)) - 1)}] $clock]
  [$buffer findITerm A] connect $feed
  tree_log [format "%s: %s from %s, %.0f um" $clock [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
set core_buffers $::buffer_count
tree_log [format "%s: %d register pins, %d SRAM clock pins, %d gates (with copies), %d tree buffers, %d trunk repeaters" \
  $clock [llength $direct] [llength $macro_pins] [llength $gate_list] $core_buffers $::trunk_repeaters]
if {[llength $::spare_reserved] != $spare_count} {
  error "clock_tree: [llength $::spare_reserved] of $spare_count spare flops have a free sink on a leaf"
}
tree_log [format "%s: %d spare flops tied low, grouped with the leaves (%d moved from a group of spares only, %d by halving a full group)" \
  $clock $spare_count $::spare_moved $::spare_split]

# SPARE SINKS ON THE NEAREST LEAF
# The grouping reserves a sink near each spare flop, but the leaf nearest
# the flop may still be a full one. Then the register of that leaf nearest
# to a sibling leaf (same parent, same stages) or else a cousin with room
# moves there, so that the nearest leaf keeps a sink free. A leaf that some spare relies on
# never takes its last sink this way.
proc leaf_sinks {leaf} {
  set sinks {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Siblings of a leaf, or its cousins (same grandparent) where no sibling
# has room.
proc net_driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return "NULL"
}

proc leaf_family {leaf} {
  set parent_net [[$leaf findITerm A] getNet]
  set siblings {}
  set cousins {}
  set grand_net [net_driver_input $parent_net]
  foreach other $::ungated_leaves {
    if {$other eq $leaf} continue
    set other_net [[$other findITerm A] getNet]
    if {$other_net eq $parent_net} {
      lappend siblings $other
    } elseif {$grand_net ne "NULL" && [net_driver_input $other_net] eq $grand_net} {
      lappend cousins $other
    }
  }
  set room {}
  foreach candidate $siblings {
    set limit [expr {[dict exists $::relied [$candidate getName]] ? $::fanout - 2 : $::fanout - 1}]
    if {[llength [leaf_sinks $candidate]] <= $limit} {
      lappend room $candidate
    }
  }
  if {[llength $room]} {
    return $room
  }
  foreach candidate $cousins {
    set limit [expr {[dict exists $::relied [$candidate getName]] ? $::fanout - 2 : $::fanout - 1}]
    if {[llength [leaf_sinks $candidate]] <= $limit} {
      lappend room $candidate
    }
  }
  return $room
}

proc free_spare_sinks {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::relied [dict create]
  set spare_leaves {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_ff [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    set nearest ""
    set nearest_distance 1e18
    foreach leaf $::ungated_leaves {
      lassign [inst_centre $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    lappend spare_leaves [list $inst $nearest $nearest_distance]
    dict set ::relied [$nearest getName] 1
  }
  set freed 0
  set full 0
  set farthest 0.0
  foreach entry $spare_leaves {
    lassign $entry inst leaf distance
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    if {[llength [leaf_sinks $leaf]] < $::fanout} {
      tree_log [format "core_clk %s: spare %s keeps a free sink on %s (%d sinks), %.1f um" \
        $tag [$inst getName] [$leaf getName] [llength [leaf_sinks $leaf]] [expr {$distance / double($dbu)}]]
      continue
    }
    set best ""
    set best_distance 1e18
    foreach sibling [leaf_family $leaf] {
      lassign [inst_centre $sibling] sx sy
      foreach sink [leaf_sinks $leaf] {
        lassign [inst_centre [$sink getInst]] rx ry
        set moved [expr {abs($rx - $sx) + abs($ry - $sy)}]
        if {$moved < $best_distance} {
          set best [list $sink $sibling]
          set best_distance $moved
        }
      }
    }
    if {$best eq ""} {
      incr full
      tree_log [format "core_clk %s: spare %s: nearest leaf %s is full and has no sibling or cousin with room" \
        $tag [$inst getName] [$leaf getName]]
      continue
    }
    lassign $best sink sibling
    $sink disconnect
    $sink connect [[$sibling findITerm X] getNet]
    incr freed
    tree_log [format "core_clk %s: spare %s keeps a free sink on %s, %.1f um, after %s moved to %s (%.1f um from it)" \
      $tag [$inst getName] [$leaf getName] [expr {$distance / double($dbu)}] [[$sink getInst] getName] \
      [$sibling getName] [expr {$best_distance / double($dbu)}]]
  }
  tree_log [format "core_clk %s: %d spare flops, nearest ungated leaf at most %.1f um away; %d leaves freed a sink by moving a register to a sibling or cousin, %d nearest leaves stay full" \
    $tag [llength $spare_leaves] $farthest $freed $full]
}
free_spare_sinks "built"

# TREE NETS
# The trunk (root to taps) gets a rule of double spacing; every tree net of
# every clock is routed on Metal3 to Metal5 (flow/fastroute.tcl).
create_ndr -name clock_trunk -spacing {Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunk_nets 0
foreach inst [concat [list $root] [dict values $trunk_buffers] $::trunk_insts] {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
  incr trunk_nets
}
tree_log "$clock: $trunk_nets trunk nets with the double-spacing rule"

# SAMPLE AND APB CLOCKS
# Small trees within their interface bands, built upwards from the sinks.
foreach clock {smp_clk apb_clk} {
  set port [$block findBTerm $clock]
  set root_net [$port getNet]
  $root_net setSigType CLOCK
  set direct {}
  set gate_nodes {}
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] ||
        [string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_inv* [[$inst getMaster] getName]]} {
      error "clock_tree: $clock reaches [$inst getName], which only core_clk may"
    }
    if {[is_gate $inst]} {
      # A gate's registers get a tree of their own, and the gate joins at
      # the level of the stages below it.
      set gated_net [[$inst findITerm GCLK] getNet]
      $gated_net setSigType CLOCK
      set sinks [sink_nodes $gated_net]
      lassign [centroid $sinks] x y
      lassign [legal_point $x $y] x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      lassign [build_up $sinks $::gate_fanout $::gate_load $clock] top levels
      drive $gated_net $top
      lappend gate_nodes [node_of [$inst findITerm CLK] [expr {[lindex $top 0 3] + 1}]]
      continue
    }
    lappend direct [node_of $iterm 0]
  }
  lassign [build_up $direct 1 1e9 $clock $gate_nodes] top levels
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  lassign [legal_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] pin_x pin_y
  set root [new_buffer $tree_buffer $pin_x $pin_y $clock]
  lassign [lindex $top 0] iterm top_x top_y depth
  set length [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
  set feed [repeat_towards [[$root findITerm X] getNet] $pin_x $pin_y $top_x $top_y \
    [expr {max(0, int(ceil(double($length) / $max_edge)) - 1)}] $clock]
  drive $feed $top
  [$root findITerm A] connect $root_net
  tree_log [format "%s: %d register pins, %d stages from the port" $clock [llength $direct] [expr {$depth + 1}]]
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

# METAL REVISION PAIRS
# Legalization after global placement parts some of the revision's tie
# pairs by up to 30 um. Each open tie cell goes back beside the cell that
# drives its bit, and the legalization below moves it to the nearest free
# site.
for {set bit 0} {$bit < 8} {incr bit} {
  set low [$block findInst "u_metal_rev.u_bit${bit}_lo"]
  set high [$block findInst "u_metal_rev.u_bit${bit}_hi"]
  set low_net [[$low findITerm L_LO] getNet]
  if {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1} {
    set driving $low
    set open $high
  } else {
    set driving $high
    set open $low
  }
  lassign [$driving getLocation] x y
  $open setOrient [$driving getOrient]
  $open setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# MEASURE
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

proc tree_output {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]]
}

proc tree_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

proc pin_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "clock_tree: no clock arrival at $pin"
  }
  return [expr {[$path arrival] * 1e9}]
}

# Register arrivals of each clock and the SRAM clock arrivals.
proc measure {tag} {
  sta::redirect_string_begin
  report_checks -path_delay max
  sta::redirect_string_end
  set block [ord::get_db_block]
  foreach clock {core_clk smp_clk apb_clk} {
    set earliest 1e9
    set latest -1e9
    set sum 0.0
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_gate $inst] || [string match sg13g2_buf* [$master getName]]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set clocks [get_property [get_pins $pin] clocks]
        if {[lsearch -exact [lmap c $clocks {get_property $c name}] $clock] < 0} continue
        set arrival [pin_arrival $pin]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    tree_log [format "%s %s: %d register pins from %.3f to %.3f ns (spread %.3f), mean %.3f" \
      $clock $tag $count $earliest $latest [expr {$latest - $earliest}] [expr {$sum / max(1, $count)}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          tree_log [format "core_clk %s: %s at %.3f ns" $tag [$inst getName] \
            [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]]
        }
      }
    }
  }
}

measure placement

# GLOBAL ROUTES
# The tree is measured again on global routes of the tree's layers.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
measure "global routes"

# TRIM
# Regions built to their own depth, and gates against buffers, leave the
# registers of core_clk spread on global routes. Pads of sg13g2_buf_2
# (about 0.1 ns each at slow) go in front of a tree node's input, beside
# it, where every register below the node arrives more than 0.15 ns before
# the latest of all, for the difference less 0.15 ns. Nodes are taken from
# the taps down, so that a region or a branch that is early as a whole
# gets one chain of pads instead of one at each leaf (run L padded 1,318
# leaves with 1,903 pads, 778 of them toggling every cycle). A gate passes
# its share to the buffer below it, on the gated side, and a tap that
# feeds an SRAM buffer passes it to its own loads, since the SRAM clocks
# are meant to be early.
set pad_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set pad_delay 0.10
set trim_margin 0.15

proc tree_children {inst} {
  set children {}
  set registers {}
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[$master isBlock]} continue
    if {[is_gate $sink] || [string match sg13g2_buf* [$master getName]]} {
      lappend children $sink
    } else {
      lappend registers "[$sink getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $children $registers]
}

# Earliest and latest register arrival below each node, or nothing.
proc node_span {inst} {
  set name [$inst getName]
  if {[info exists ::spans($name)]} {
    return $::spans($name)
  }
  lassign [tree_children $inst] children registers
  set early 1e9
  set late -1e9
  foreach pin $registers {
    set arrival [pin_arrival $pin]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  foreach child $children {
    set span [node_span $child]
    if {[llength $span]} {
      set early [expr {min($early, [lindex $span 0])}]
      set late [expr {max($late, [lindex $span 1])}]
    }
  }
  set ::spans($name) [expr {$late > -1e9 ? [list $early $late] : {}}]
  return $::spans($name)
}

proc add_pads {inst count} {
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
  incr ::padded
}

proc trim {inst added} {
  set span [node_span $inst]
  if {![llength $span]} return
  lassign [tree_children $inst] children registers
  set pass [expr {[dict exists $::macro_taps [$inst getName]] || ([is_gate $inst] && [llength $children])}]
  set early [expr {$::target - [lindex $span 1] - $added}]
  if {!$pass && $early > $::trim_margin} {
    set count [expr {int(floor(($early - $::trim_margin) / $::pad_delay + 0.5))}]
    if {$count > 0} {
      add_pads $inst $count
      set added [expr {$added + $count * $::pad_delay}]
    }
  }
  foreach child $children {
    trim $child $added
  }
}

set taps [lmap key [lsort [dict keys $trunk_buffers "$trunk_levels,*"]] {dict get $trunk_buffers $key}]
set target -1e9
foreach tap $taps {
  set span [node_span $tap]
  if {[llength $span]} {
    set target [expr {max($target, [lindex $span 1])}]
  }
}
foreach tap $taps {
  set span [node_span $tap]
  if {[llength $span]} {
    tree_log [format "core_clk tap %s: registers from %.3f to %.3f ns" [$tap getName] {*}$span]
  }
}
set pads 0
set padded 0
foreach tap $taps {
  trim $tap 0.0
}
tree_log [format "core_clk trim: latest register at %.3f ns; %d nodes padded with %d pads" $target $padded $pads]
global_connect
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
measure "global routes after the trim"

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from
# the registers' mean clock arrival. ORFS has dropped SDC_FILE by now.
source $::env(FLOW_SDC_FILE)

# REPAIR
# repair_design first buffers the enables that the gate copies joined.
# Setup is repaired to the 0.3 ns that the frozen design keeps at the slow
# corner for the kit update. Hold waits for the routing stage's repair on
# global routes. Here repair runs on placement estimates, because on
# global-route parasitics it stopped with EST-0104 in this script.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
tree_log "$::buffer_count tree buffers"

# The legalizations moved the leaves, so the spare flops' nearest leaves are
# checked again on the final places.
free_spare_sinks "legalized"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
