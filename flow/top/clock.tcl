# With a dozen partition clock pins over 2.9 mm the stock H-tree stops at one level and reaches
# each pin over a repaired wire of up to 2 mm, with 1.7 ns slews and 2 ns of skew between
# partitions, and its leaves for the stage flops spread by another 1.5 ns. The stock tree is
# therefore replaced by chains of buffers along the channels from its root buffer: one to each
# partition pin and one to each group of top-level flops, every chain with the longest chain's
# stage count. A short chain takes its extra stages back and forth over its last spacing, so that
# wire and buffers share every chain's delay alike at both corners.
#
# A flop beside a partition port (its output to a partition input or else its input from a
# partition output through repeaters only, within the local reach of the partition's clock pin)
# hangs on that partition's chain beside the pin instead. With the common point at the root such a segment would
# pay the derate on the whole latency at both corners, and at a partition input the 200 ps hold
# budget and setup then leave no window.
proc ::clock_tree {root_name cell spacing group_size local_reach} {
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
    lappend targets [list [$inst getName] $x $y [list $iterm]]
  }
  set local [dict create]
  set cells [dict create]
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
    foreach partition [adjacent_partitions $inst] {
      if {![dict exists $pins $partition]} continue
      lassign [dict get $pins $partition] px py
      if {abs($px - $x) + abs($py - $y) <= $local_reach * $dbu} {
        set anchor $partition
        break
      }
    }
    if {$anchor ne ""} {
      dict lappend local $anchor [list $x $y $clock]
      continue
    }
    dict lappend cells "[expr {$x / (25 * $dbu)}],[expr {$y / (25 * $dbu)}]" [list $x $y $clock]
  }
  set group 0
  dict for {key flops} $cells {
    for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
      set members [lrange $flops $first [expr {$first + $group_size - 1}]]
      lassign [centroid $members] x y
      lappend targets [list group_$group $x $y [lmap member $members {lindex $member 2}]]
      incr group
    }
  }

  # paths and stage counts
  set chains {}
  set longest 0
  foreach target $targets {
    lassign $target name x y terms
    set goal [nearest_free [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $step $columns $rows blocked]
    set path [grid_path $source $goal $columns $rows blocked]
    set stages [expr {max(1, int(ceil(([llength $path] - 1) * $step / $spacing)))}]
    set longest [expr {max($longest, $stages)}]
    lappend chains [list $name $terms $path $stages]
  }

  # Every path comes from one breadth-first search from the source, so the paths form a tree,
  # and chains share the buffer at each stage point they have in common. Without the sharing the
  # root buffer drove 177 chains from one point, which cost 417 ps before the first stage.
  set count 0
  set shared [dict create]
  set per_step [expr {int(round($spacing / $step))}]
  foreach chain $chains {
    lassign $chain name terms path stages
    set points {}
    for {set i 0} {$i < $stages} {incr i} {
      lappend points [lindex $path [expr {min([llength $path] - 1, $i * $per_step)}]]
    }
    set end [lindex $points end]
    set back [lindex $path [expr {max(0, ([llength $path] - 1) - $per_step)}]]
    if {$back eq $end} {
      set back [ring_cell $end $per_step $columns $rows blocked]
    }
    for {set i 0} {$i < $longest - $stages} {incr i} {
      lappend points [expr {$i % 2 ? $end : $back}]
    }
    set drive $source_net
    set index 0
    foreach point $points {
      lassign $point c r
      set key "$index,$c,$r"
      if {$index < $stages - 1 && [dict exists $shared $key]} {
        set drive [dict get $shared $key]
        incr index
        continue
      }
      set drive [clock_buffer $block $master clock_chain_${name}_$index clock_chain_${name}_net_$index $drive \
        [expr {int(($c + 0.5) * $step * $dbu)}] [expr {int(($r + 0.5) * $step * $dbu)}]]
      if {$index < $stages - 1} {
        dict set shared $key $drive
      }
      incr index
      incr count
    }
    foreach term $terms {
      $term disconnect
      $term connect $drive
    }
  }

  # flops beside a partition port on leaves below that partition's last chain net
  set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set leaves 0
  set branches 0
  set local_flops 0
  dict for {partition flops} $local {
    set chain_net [[[$block findInst $partition] findITerm clk] getNet]

    # leaves of one 25 um cell each, since a leaf over flops at several ports of the partition
    # spreads its own sinks by over 150 ps
    set by_cell [dict create]
    foreach flop $flops {
      dict lappend by_cell "[expr {[lindex $flop 0] / (25 * $dbu)}],[expr {[lindex $flop 1] / (25 * $dbu)}]" $flop
    }
    set groups {}
    dict for {key cell_flops} $by_cell {
      for {set first 0} {$first < [llength $cell_flops]} {incr first $group_size} {
        lappend groups [lrange $cell_flops $first [expr {$first + $group_size - 1}]]
      }
    }

    # Leaves hung straight on the chain net made it a star of up to 33 loads over 400 um, and a
    # leaf below it took up to 1.2 ns. They hang instead on branch buffers of up to six leaves
    # each, one per 100 um cell, so that every leaf is one level deeper and the chain net's driver
    # stays the common point of the segments at the partition's ports.
    set by_area [dict create]
    foreach members $groups {
      lassign [centroid $members] x y
      dict lappend by_area "[expr {$x / (100 * $dbu)}],[expr {$y / (100 * $dbu)}]" $members
    }
    dict for {key area_groups} $by_area {
      for {set first 0} {$first < [llength $area_groups]} {incr first 6} {
        set cluster [lrange $area_groups $first [expr {$first + 5}]]
        set points {}
        foreach members $cluster { lappend points [centroid $members] }
        set branch_net [clock_buffer $block $strong clock_branch_${partition}_$branches \
          clock_branch_${partition}_net_$branches $chain_net {*}[centroid $points]]
        incr branches
        foreach members $cluster {
          set net [clock_buffer $block $master clock_leaf_${partition}_$leaves clock_leaf_${partition}_net_$leaves \
            $branch_net {*}[centroid $members]]
          foreach member $members {
            set term [lindex $member 2]
            $term disconnect
            $term connect $net
            incr local_flops
          }
          incr leaves
        }
      }
    }
  }

  # a chain buffer at a branch point, or ahead of a partition pin with its leaves, gets the
  # largest buffer; the partition pins' load cost 220 ps on the last stage with BUFx12f
  set upsized 0
  foreach inst [$block getInsts] {
    if {![string match clock_chain_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads [llength [$net getITerms]]
    set partition 0
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] getType] eq "BLOCK"} { set partition 1 }
    }
    if {$loads > 2 || $partition} {
      $inst swapMaster $strong
      incr upsized
    }
  }

  set removed [remove_dead_clock_buffers $block]
  global_connect
  puts "clock: [llength $chains] chains of $longest stages ($count buffers, $upsized upsized) to [dict size $pins] partition pins\
    and $group flop groups; $local_flops flops on $leaves leaves beside their partition's pin;\
    $removed stock tree buffers removed; $branches branch buffers above the leaves"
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

proc ::ring_cell {start distance columns rows blocked_name} {
  upvar $blocked_name blocked
  array set seen [list [join $start ,] 1]
  set frontier [list $start]
  for {set d 0} {$d < $distance && [llength $frontier]} {incr d} {
    set next {}
    foreach cell $frontier {
      lassign $cell c r
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set cc [expr {$c + $dc}]
        set rr [expr {$r + $dr}]
        if {$cc < 0 || $rr < 0 || $cc >= $columns || $rr >= $rows} continue
        if {[info exists blocked($cc,$rr)] || [info exists seen($cc,$rr)]} continue
        set seen($cc,$rr) 1
        lappend next [list $cc $rr]
      }
    }
    if {[llength $next]} { set frontier $next }
  }
  return [lindex $frontier 0]
}

proc ::grid_path {start goal columns rows blocked_name} {
  upvar $blocked_name blocked
  array set parent [list [join $start ,] {}]
  set frontier [list $start]
  while {[llength $frontier] && ![info exists parent([join $goal ,])]} {
    set next {}
    foreach cell $frontier {
      lassign $cell c r
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set cc [expr {$c + $dc}]
        set rr [expr {$r + $dr}]
        if {$cc < 0 || $rr < 0 || $cc >= $columns || $rr >= $rows} continue
        if {[info exists blocked($cc,$rr)] || [info exists parent($cc,$rr)]} continue
        set parent($cc,$rr) $cell
        lappend next [list $cc $rr]
      }
    }
    set frontier $next
  }
  if {![info exists parent([join $goal ,])]} { error "clock: no channel path from $start to $goal" }
  set path [list $goal]
  set cell $goal
  while {$parent([join $cell ,]) ne ""} {
    set cell $parent([join $cell ,])
    lappend path $cell
  }
  return [lreverse $path]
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
