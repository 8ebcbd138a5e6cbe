# With a dozen partition clock pins over 2.9 mm the stock H-tree stops at one level and reaches
# each pin over a repaired wire of up to 2 mm, with 1.7 ns slews and 2 ns of skew between
# partitions, and its leaves for the stage flops spread by another 1.5 ns. The stock tree is
# therefore replaced by a buffered tree along the channels from its root buffer, to every
# partition pin and to every group of top-level flops.
#
# The tree follows one breadth-first search from the root over the free channel grid, so the
# paths to all targets form one Steiner tree, and its buffers are placed from the targets up:
# a buffer goes where its net would otherwise reach a load more than one spacing away, or hold
# more than three spacings of wire, or more than eight loads. Chains of equal stage count, shared
# per stage point, left branch points driving up to 22 diverging stages over 150 um each, whose
# stages took 95 to 165 ps where a lone one takes 73 ps. The stage count now differs between
# targets, and flow/top/balance.tcl pads each early subtree as high in the tree as it can.
#
# A flop beside a partition port (its output to a partition input or else its input from a
# partition output through repeaters only, within the local reach of the partition's clock pin)
# hangs on a local tree below that partition's pin buffer instead, built the same way. With the
# common point at the root such a segment would pay the derate on the whole latency at both
# corners, and at a partition input the 200 ps hold budget and setup then leave no window. Leaves
# hung straight on the pin's net made it a star of up to 33 loads over 400 um, whose leaves took
# up to 1.2 ns, and six-leaf branch buffers on it still took up to 492 ps.
#
# branches, when not empty, is busplan's clock.branches from plan.json: the partition whose local
# tree each added register group hangs on. Every flop that busplan added (bp_*) then hangs where
# the plan says, wherever placement put it, and below the root when its group is not named;
# only other flops follow the rule above. A tree node's request group (bp_cfg_req_n0) names the
# split flops of all its children (bp_cfg_req_n0c1_b0).
proc ::clock_tree {root_name cell spacing group_size local_reach {branches {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step 10.0
  set columns [expr {int(ceil(([$die xMax] - [$die xMin]) / $dbu / $step))}]
  set rows [expr {int(ceil(([$die yMax] - [$die yMin]) / $dbu / $step))}]

  # grid cells whose centre lies in a blockage or within 2 um of a partition
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  array set blocked {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set c0 [expr {max(0, int(ceil($x0 / $dbu / $step - 0.5)))}]
    set c1 [expr {min($columns - 1, int(floor($x1 / $dbu / $step - 0.5)))}]
    set r0 [expr {max(0, int(ceil($y0 / $dbu / $step - 0.5)))}]
    set r1 [expr {min($rows - 1, int(floor($y1 / $dbu / $step - 0.5)))}]
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} { set blocked($c,$r) 1 }
    }
  }

  set root [$block findInst $root_name]
  set source_net [[$root findITerm Y] getNet]
  lassign [$root getLocation] root_x root_y
  set source [nearest_free [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] $step $columns $rows blocked]
  set master [[ord::get_db] findMaster $cell]

  # targets: partition pins, then flop groups of one 25 um cell
  set targets {}
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set pins [$inst getName] [list $x $y]
    lappend targets [list clock_pin_[$inst getName] $x $y [list $iterm]]
  }
  set local [dict create]
  set cells [dict create]
  set planned_local 0
  foreach inst [$block getInsts] {
    set inst_master [$inst getMaster]
    if {[$inst_master getType] eq "BLOCK" || ![$inst_master isSequential]} continue
    set clock ""
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {CLK clk}} { set clock $term }
    }
    if {$clock eq ""} continue
    lassign [$inst getLocation] x y
    set anchor ""
    if {[dict size $branches] && [string match bp_* [$inst getName]]} {
      set anchor [planned_branch $branches [$inst getName]]
      if {$anchor ne "" && ![dict exists $pins $anchor]} {
        error "clock: [$inst getName] hangs on $anchor in the plan, which has no clock pin"
      }
      if {$anchor ne ""} { incr planned_local }
    } else {
      foreach partition [adjacent_partitions $inst] {
        if {![dict exists $pins $partition]} continue
        lassign [dict get $pins $partition] px py
        if {abs($px - $x) + abs($py - $y) <= $local_reach * $dbu} {
          set anchor $partition
          break
        }
      }
    }
    if {$anchor ne ""} {
      dict lappend local $anchor [list $x $y $clock]
      continue
    }
    dict lappend cells "[expr {$x / (25 * $dbu)}],[expr {$y / (25 * $dbu)}]" [list $x $y $clock]
  }
  set groups 0
  foreach members [flop_groups $cells $group_size] {
    lappend targets [list clock_leaf_$groups {*}[centroid $members] [lmap member $members {lindex $member 2}]]
    incr groups
  }

  # The trunk reaches the partition pins alone, and the flop groups tap it through a buffer at
  # each branch that leaves it. With the groups in the one tree, their short side branches
  # counted against every trunk net's wire, and the path to the farthest pin took 21 stages of
  # up to 110 ps for 2.4 mm.
  array set tree_count {buffers 0}
  array set trunk {}
  build_tree $block [dict create $source $source_net] [lsearch -all -inline -index 0 -glob $targets clock_pin_*] \
    $master $spacing $step $columns $rows blocked clock_tree tree_count trunk 0
  set taps [dict create]
  foreach key [array names trunk] { dict set taps [split $key ,] $trunk($key) }
  array set tapped {}
  build_tree $block $taps [lsearch -all -inline -index 0 -glob $targets clock_leaf_*] \
    $master $spacing $step $columns $rows blocked clock_tap tree_count tapped 1

  # local trees below each partition's pin buffer
  set local_flops 0
  set local_leaves 0
  dict for {partition flops} $local {
    set pin_buffer [$block findInst clock_pin_$partition]
    set pin_net [[$pin_buffer findITerm Y] getNet]
    lassign [$pin_buffer getLocation] bx by
    set start [nearest_free [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] $step $columns $rows blocked]
    set by_cell [dict create]
    foreach flop $flops {
      dict lappend by_cell "[expr {[lindex $flop 0] / (25 * $dbu)}],[expr {[lindex $flop 1] / (25 * $dbu)}]" $flop
    }
    set local_targets {}
    foreach members [flop_groups $by_cell $group_size] {
      lappend local_targets [list clock_leaf_${partition}_$local_leaves {*}[centroid $members] \
        [lmap member $members {lindex $member 2}]]
      incr local_leaves
      incr local_flops [llength $members]
    }
    array unset local_drives
    array set local_drives {}
    build_tree $block [dict create $start $pin_net] $local_targets $master $spacing $step $columns $rows blocked \
      clock_local_$partition tree_count local_drives 0
  }

  set removed [remove_dead_clock_buffers $block]
  global_connect
  puts "clock: tree of $tree_count(buffers) buffers to [dict size $pins] partition pins and $groups flop groups;\
    $local_flops flops on $local_leaves leaves below their partition's pin buffer ($planned_local by the plan's branches);\
    $removed stock tree buffers removed"
}

# The partition that the plan hangs an added flop on, or "" for the root: its group is its name
# without the bit suffix, or for a tree node's split flop also without the child's slot.
proc ::planned_branch {branches name} {
  if {![regexp {^(.*)_b[0-9]+$} $name -> group]} { return "" }
  set found {}
  if {[dict exists $branches $group]} { lappend found [dict get $branches $group] }
  if {[regexp {^(.*_n[0-9]+)c[0-9]+$} $group -> node] && [dict exists $branches $node]} {
    lappend found [dict get $branches $node]
  }
  set found [lsort -unique $found]
  if {[llength $found] > 1} { error "clock: the plan hangs $name on more than one partition: $found" }
  return [lindex $found 0]
}

# clock.branches of a plan.json, or an empty dict when path is empty
proc ::plan_branches {path} {
  if {$path eq ""} { return {} }
  package require json
  set channel [open $path]
  set plan [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $plan clock branches]} { error "clock: $path has no clock.branches" }
  return [dict get $plan clock branches]
}

# flops of each grid cell (a dict of cell to {x y term} members) in groups of at most size
proc ::flop_groups {by_cell size} {
  set groups {}
  dict for {key flops} $by_cell {
    for {set first 0} {$first < [llength $flops]} {incr first $size} {
      lappend groups [lrange $flops $first [expr {$first + $size - 1}]]
    }
  }
  return $groups
}

# A buffered tree from sources, a dict of grid cell {c r} to the net that drives there, to
# every target {name x y terms}: each target gets a buffer of its own at its point, named after
# it, which drives its terms. Paths follow one breadth-first search over the free grid from all
# sources at once, so each target joins its nearest source. Tree buffers (prefix_N) go where the
# net above would pass its bounds, and with tap set, on every branch that leaves a source, so
# that the source net carries no wire of the tree. Adds the number of tree
# buffers to the array element count_name(buffers), and fills the array drives_name with the
# net that drives each cell of the tree.
proc ::build_tree {block sources targets master spacing step columns rows blocked_name prefix count_name drives_name tap} {
  upvar $blocked_name blocked
  upvar $count_name count
  upvar $drives_name drive
  set dbu [$block getDbUnitsPerMicron]
  set max_loads 8

  # one breadth-first search from the sources
  array set parent {}
  array set children {}
  set frontier {}
  dict for {cell net} $sources {
    set key [join $cell ,]
    set parent($key) {}
    set children($key) {}
    set drive($key) $net
    lappend frontier $cell
  }
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      lassign $cell c r
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set cc [expr {$c + $dc}]
        set rr [expr {$r + $dr}]
        if {$cc < 0 || $rr < 0 || $cc >= $columns || $rr >= $rows} continue
        if {[info exists blocked($cc,$rr)] || [info exists parent($cc,$rr)]} continue
        set parent($cc,$rr) $c,$r
        lappend next [list $cc $rr]
      }
    }
    set frontier $next
  }

  # the union of the targets' paths
  array set attached {}
  set index 0
  foreach target $targets {
    lassign $target name x y
    set goal [join [nearest_free [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $step $columns $rows blocked] ,]
    if {![info exists parent($goal)]} { error "clock: no channel path to $goal for $name" }
    lappend attached($goal) $index
    set node $goal
    set below ""
    while {![info exists children($node)]} {
      set children($node) [expr {$below eq "" ? {} : [list $below]}]
      set below $node
      set node $parent($node)
    }
    if {$below ne ""} { lappend children($node) $below }
    incr index
  }

  # pre-order from the sources, then buffers placed from the targets up
  set order {}
  set stack [lmap cell [dict keys $sources] {join $cell ,}]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $node
    lappend stack {*}$children($node)
  }
  # A net is bounded by its longest path from the driver (spacing), its total wire (three
  # spacings) and its loads (eight). With total wire bounded by one spacing, branch points were
  # buffered every few tens of um, and a local tree spent three levels on 200 um.
  array set reach {}
  array set wire {}
  array set loads {}
  array set buffered {}
  set max_wire [expr {3 * $spacing}]
  foreach node [lreverse $order] {
    set items {}
    set longest 0.0
    set total 0.0
    set load [expr {[info exists attached($node)] ? [llength $attached($node)] : 0}]
    foreach child $children($node) {
      set length [expr {$step + $reach($child)}]
      set length_wire [expr {$step + $wire($child)}]
      lappend items [list $child $length $length_wire]
      set longest [expr {max($longest, $length)}]
      set total [expr {$total + $length_wire}]
      incr load $loads($child)
    }
    # the longest branches below are buffered at their own top until the net fits; below a
    # source with tap set, every branch is
    set source [expr {$parent($node) eq ""}]
    set items [lsort -real -decreasing -index 1 $items]
    while {[llength $items]} {
      if {!($source && $tap) && $longest <= $spacing && $total <= $max_wire && $load <= $max_loads} break
      lassign [lindex $items 0] child length length_wire
      set items [lrange $items 1 end]
      if {$buffered($child)} continue
      set buffered($child) 1
      set total [expr {$total - $length_wire + $step}]
      incr load [expr {1 - $loads($child)}]
      set reach($child) 0.0
      set wire($child) 0.0
      set loads($child) 1
      set longest $step
      foreach item $items { set longest [expr {max($longest, [lindex $item 1])}] }
    }
    set buffered($node) 0
    set reach($node) $longest
    set wire($node) $total
    set loads($node) $load
    if {!$source && ($longest + $step > $spacing || $total + $step > $max_wire || $load >= $max_loads)} {
      set buffered($node) 1
      set reach($node) 0.0
      set wire($node) 0.0
      set loads($node) 1
    }
  }

  # buffers from the sources down
  set added 0
  foreach node $order {
    if {$parent($node) ne ""} {
      set drive($node) $drive($parent($node))
      if {$buffered($node)} {
        lassign [split $node ,] c r
        set drive($node) [clock_buffer $block $master ${prefix}_$added ${prefix}_net_$added $drive($node) \
          [expr {int(($c + 0.5) * $step * $dbu)}] [expr {int(($r + 0.5) * $step * $dbu)}]]
        incr added
      }
    }
    if {![info exists attached($node)]} continue
    foreach index $attached($node) {
      lassign [lindex $targets $index] name x y terms
      if {[string match clock_pin_* $name]} {
        # a pin buffer goes to the free cell beside the pin, not onto the partition
        lassign [split $node ,] c r
        set x [expr {int(($c + 0.5) * $step * $dbu)}]
        set y [expr {int(($r + 0.5) * $step * $dbu)}]
      }
      set net [clock_buffer $block $master $name ${name}_net $drive($node) $x $y]
      foreach term $terms {
        $term disconnect
        $term connect $net
      }
    }
  }
  incr count(buffers) $added
  return $added
}

# a placed clock buffer driven from a net, at a point in dbu; returns the net it drives
proc ::clock_buffer {block master name net_name source x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} { $term connect $source }
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# mean location of {x y ...} members, in dbu
proc ::centroid {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# stock tree buffers left without a load
proc ::remove_dead_clock_buffers {block} {
  set removed 0

  # the stock tree's dummy loads would keep its upper levels alive, with nets across the blockages
  foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK" || [$inst isDoNotTouch]} continue
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      lappend dead $inst
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

proc ::nearest_free {x y step columns rows blocked_name} {
  upvar $blocked_name blocked
  set c [expr {int($x / $step)}]
  set r [expr {int($y / $step)}]
  for {set radius 0} {$radius < 50} {incr radius} {
    for {set dc -$radius} {$dc <= $radius} {incr dc} {
      foreach dr [list [expr {$radius - abs($dc)}] [expr {abs($dc) - $radius}]] {
        set cc [expr {$c + $dc}]
        set rr [expr {$r + $dr}]
        if {$cc >= 0 && $rr >= 0 && $cc < $columns && $rr < $rows && ![info exists blocked($cc,$rr)]} {
          return [list $cc $rr]
        }
      }
    }
  }
  error "clock: no free channel near $x $y"
}



proc ::signal_terms {inst io} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND CLOCK} || [$term getIoType] ne $io} continue
    if {[[$term getMTerm] getSigType] eq "CLOCK"} continue
    lappend terms $term
  }
  return $terms
}

proc ::is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isSequential]} { return 0 }
  return [expr {[llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1}]
}

# partitions beside a flop: the one whose input its output reaches through repeaters only, then
# the one whose output its input comes from
proc ::adjacent_partitions {inst} {
  set found {}
  foreach term [signal_terms $inst OUTPUT] {
    set frontier [list [$term getNet]]
    for {set depth 0} {[llength $frontier] && $depth < 200} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {[$load getIoType] ne "INPUT"} continue
          set to [$load getInst]
          if {[[$to getMaster] getType] eq "BLOCK"} {
            if {[$to getName] ni $found} { lappend found [$to getName] }
          } elseif {[is_repeater $to]} {
            lappend next [[lindex [signal_terms $to OUTPUT] 0] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  foreach term [signal_terms $inst INPUT] {
    set net [$term getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
      }
      if {$driver eq ""} break
      set from [$driver getInst]
      if {[[$from getMaster] getType] eq "BLOCK"} {
        if {[$from getName] ni $found} { lappend found [$from getName] }
        break
      }
      if {![is_repeater $from]} break
      set net [[lindex [signal_terms $from INPUT] 0] getNet]
    }
  }
  return $found
}
