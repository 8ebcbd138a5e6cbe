# On this die the stock tree delivers clk_core to the partitions' clock pins and to the stage
# flops several hundred ps apart: with a dozen partition pins spread over 2.9 mm its H-tree stops
# at one level and reaches each pin over a long repaired wire. Every sink here is balanced to the
# latest one at the slow corner by buffer chains ahead of the early branches. Partition pins are
# balanced at the pin, not at the partitions' internal registers, because every port budget is
# counted from the partition's clock pin.
source [file join [file dirname [info script]] clock.tcl]

# insert_buffer stops OpenROAD with a segmentation fault on this database, so each delay buffer
# is put in front of its load through odb
proc ::pad_pin {block name cell} {
  global balance_count
  set iterm [$block findITerm $name]
  set box [$iterm getBBox]
  set net [clock_buffer $block [[ord::get_db] findMaster $cell] balance_buf_$balance_count \
    balance_net_$balance_count [$iterm getNet] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr balance_count
  $iterm disconnect
  $iterm connect $net
}

proc ::balance_clock {tolerance cell step} {
  global balance_count
  if {![info exists balance_count]} { set balance_count 0 }
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]

  for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set seen [dict create]
    set sinks {}
    foreach pin [concat [get_pins -quiet u_*/clk] [all_registers -edge_triggered -clock_pins]] {
      set name [get_full_name $pin]
      if {[regexp {^u_[^/]*/(clk_func|clk_test|hclk)$} $name] || [dict exists $seen $name]} continue
      dict set seen $name 1
      lappend sinks $pin
    }
    set latest -1e9
    set earliest 1e9
    set arrival [dict create]
    foreach pin $sinks {
      set value [get_property $pin arrival_max_rise]
      dict set arrival [get_full_name $pin] $value
      set latest [expr {max($latest, $value)}]
      set earliest [expr {min($earliest, $value)}]
    }
    set order [lsort -real -stride 2 -index 1 $arrival]
    puts [format "balance: pass %d, %d sinks, %.1f to %.1f ps, earliest %s" $pass [llength $sinks] $earliest $latest [lindex $order 0]]
    if {$latest - $earliest <= $tolerance} break

    # a net whose every load is a sink is padded at its driver for its latest sink; on a net
    # that also feeds other branches each early sink is padded at its own pin
    set leaves [dict create]
    dict for {name value} $arrival {
      dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
    set inserted 0

    # A partition's chain net also feeds the leaves of the flops beside its ports, and the
    # segments at those ports have their common point on that net. The branch is padded ahead of
    # the net as a whole, so that the padding stays above the common point.
    set covered [dict create]
    foreach partition_pin [get_pins -quiet u_*/clk] {
      set branch [get_nets -of_objects $partition_pin]
      set branch_name [get_full_name $branch]
      set leaf_nets {}
      set leaf_insts {}
      foreach load [get_pins -quiet -of_objects $branch -filter "direction == input"] {
        set load_inst [get_cells -of_objects $load]
        if {[string match clock_leaf_* [get_full_name $load_inst]]} {
          lappend leaf_insts $load_inst
        } elseif {[string match clock_branch_* [get_full_name $load_inst]]} {
          set branch_out [get_nets -of_objects [get_pins -of_objects $load_inst -filter "direction == output"]]
          foreach leaf_load [get_pins -quiet -of_objects $branch_out -filter "direction == input"] {
            lappend leaf_insts [get_cells -of_objects $leaf_load]
          }
        }
      }
      foreach load_inst $leaf_insts {
        lappend leaf_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $load_inst -filter "direction == output"]]]
      }
      if {[llength $leaf_nets] == 0} continue
      set driver [get_pins -quiet -of_objects $branch -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set driver_inst [get_cells -of_objects $driver]
      set driver_input [get_pins -quiet -of_objects $driver_inst -filter "direction == input"]
      if {[llength $driver_input] != 1 || [get_full_name $driver_inst] eq "clk_core_root"} continue
      set group_latest -1e9
      foreach net [concat [list $branch_name] $leaf_nets] {
        if {![dict exists $leaves $net]} continue
        foreach name [dict get $leaves $net] { set group_latest [expr {max($group_latest, [dict get $arrival $name])}] }
      }
      set deficit [expr {$latest - $group_latest}]
      if {$deficit > $tolerance} {
        for {set i 0} {$i < max(1, int($deficit / $step))} {incr i} {
          pad_pin $block [get_full_name $driver_input] $cell
          incr inserted
        }
      } else {
        set deficit 0
      }
      foreach net [concat [list $branch_name] $leaf_nets] { dict set covered $net $deficit }
    }

    dict for {net pins} $leaves {
      if {[dict exists $covered $net]} {
        # within a padded branch a leaf is padded ahead of its buffer and the partition pin at
        # the pin, for the spread between them only
        set deficit [dict get $covered $net]
        set net_latest -1e9
        foreach name $pins { set net_latest [expr {max($net_latest, [dict get $arrival $name])}] }
        set driver_inst [get_cells -of_objects [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]]
        if {[string match clock_leaf_* [get_full_name $driver_inst]]} {
          set own [expr {$latest - $net_latest - $deficit}]
          set targets [get_full_name [get_pins -of_objects $driver_inst -filter "direction == input"]]
        } else {
          set own 0
          set targets {}
          foreach name $pins {
            if {[string match u_*/clk $name]} {
              set own [expr {$latest - [dict get $arrival $name] - $deficit}]
              set targets $name
            }
          }
        }
        if {$own > $tolerance} {
          for {set i 0} {$i < max(1, int($own / $step))} {incr i} {
            pad_pin $block $targets $cell
            incr inserted
          }
        }
        continue
      }
      set net_latest -1e9
      foreach name $pins { set net_latest [expr {max($net_latest, [dict get $arrival $name])}] }
      set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
      set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
      set driver_input {}
      if {[llength $driver] == 1} {
        set driver_inst [get_cells -of_objects $driver]
        set driver_input [get_pins -quiet -of_objects $driver_inst -filter "direction == input"]
        if {[get_full_name $driver_inst] eq "clk_core_root"} { set driver_input {} }
      }
      set sinks_only [expr {[llength $loads] == [llength $pins]}]
      set pad_driver [expr {$sinks_only && [llength $driver_input] == 1}]
      set deficit 0
      if {$pad_driver && $latest - $net_latest > $tolerance} {
        set deficit [expr {$latest - $net_latest}]
        for {set i 0} {$i < max(1, int($deficit / $step))} {incr i} {
          pad_pin $block [get_full_name $driver_input] $cell
          incr inserted
        }
      }
      foreach name $pins {
        set own [expr {$latest - [dict get $arrival $name] - $deficit}]
        if {$own <= $tolerance || ($deficit == 0 && $pad_driver)} continue
        if {![string match u_* $name] && $sinks_only} continue
        for {set i 0} {$i < max(1, int($own / $step))} {incr i} {
          pad_pin $block $name $cell
          incr inserted
        }
      }
    }
    global_connect
    puts "balance: pass $pass inserted $inserted buffers"
    if {$inserted == 0} break
  }
}

# spread of the sinks' slow arrivals, as the balance passes count them
proc ::report_sink_spread {} {
  set latest -1e9
  set earliest 1e9
  set count 0
  foreach pin [concat [get_pins -quiet u_*/clk] [all_registers -edge_triggered -clock_pins]] {
    if {[regexp {^u_[^/]*/(clk_func|clk_test|hclk)$} [get_full_name $pin]]} continue
    set value [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $value)}]
    set earliest [expr {min($earliest, $value)}]
    incr count
  }
  puts [format "balance: %d sinks from %.1f to %.1f ps" $count $earliest $latest]
}
