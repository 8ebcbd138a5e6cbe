package require json

foreach name {BUSPLAN_PLAN BUSPLAN_CHECK} {
  if {![info exists ::env($name)]} {
    error "check_clock: set $name (plan.json, and CORNER_MODE such as slow_func)"
  }
}
set plan_file $::env(BUSPLAN_PLAN)
set check $::env(BUSPLAN_CHECK)
if {![regexp {^(slow|fast)_[A-Za-z0-9]+$} $check -> corner]} {
  error "check_clock: BUSPLAN_CHECK must be CORNER_MODE (slow_func, fast_test, ...), not '$check'"
}
set channel [open $plan_file r]
set plan [json::json2dict [read $channel]]
close $channel
if {[dict get $plan format] ne "busplan-plan 1"} {
  error "check_clock: $plan_file is not a busplan plan"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "check_clock: no design is loaded"
}
if {[llength [all_clocks]] == 0} {
  error "check_clock: no clock is defined, read the SDC first"
}

if {![dict exists $plan options clock]} {
  error "check_clock: $plan_file names no stage clock (options clock)"
}
set stage_clock [dict get $plan options clock]
set clock [get_clocks -quiet $stage_clock]
if {[llength $clock] != 1} {
  error "check_clock: the plan's clock $stage_clock is not defined in the SDC"
}

# estimate_parasitics leaves the nets of an ideal clock without wires, so a tree timed on
# clocks made propagated afterwards has no wire delay at all
if {![[lindex $clock 0] is_propagated]} {
  error "check_clock: $stage_clock is ideal, set it propagated before estimate_parasitics"
}

# added registers by group: bp_x_s1 holds bp_x_s1_b0.., a tree node bp_x_n1 its split flops
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(bp_.*)_b([0-9]+)$} $name -> group bit]} {
    continue
  }
  dict lappend groups $group [list $bit $inst]
  if {[regexp {^(.*_n[0-9]+)c[0-9]+$} $group -> node]} {
    dict lappend groups $node [list $bit $inst]
  }
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      return $iterm
    }
  }
  return ""
}

# clock pins of a register by bit; a partition pin stands for every bit
proc register_clocks {register} {
  global block groups
  if {[string first / $register] >= 0} {
    set inst [$block findInst [lindex [split $register /] 0]]
    if {$inst eq "NULL"} {
      return {}
    }
    set iterm [clock_iterm $inst]
    return [expr {$iterm eq "" ? {} : [list * $iterm]}]
  }
  set out {}
  if {[dict exists $groups $register]} {
    foreach entry [dict get $groups $register] {
      lassign $entry bit inst
      set iterm [clock_iterm $inst]
      if {$iterm ne ""} {
        lappend out $bit $iterm
      }
    }
  }
  return $out
}

# driver pins from a clock pin up to the source, nearest first
proc clock_path {iterm source} {
  set path {}
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend path [$driver getName]
    if {[$driver getName] eq $source} {
      return $path
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return {}
    }
    set iterm $next
  }
  return {}
}

# the planned branch of a partition is the net on its clk pin as the tree step built it; the
# pin's own padding buffers (balance.tcl) drive nothing else, so the walk passes them
proc branch_driver {inst_name} {
  global block
  set iterm [$block findITerm $inst_name/clk]
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    set loads 0
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      } elseif {[$candidate getSigType] ni {POWER GROUND}} {
        incr loads
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {$loads + [llength [$net getBTerms]] > 1 || [llength $inputs] != 1} {
      return [$driver getName]
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# min and max arrival of the stage clock's rising edge at a pin, from OpenSTA's per-clock
# arrivals, by the pin's transition (rise or fall)
set arrivals [dict create]
proc clock_arrival {pin_name} {
  global arrivals stage_clock
  if {[dict exists $arrivals $pin_name]} {
    return [dict get $arrivals $pin_name]
  }
  sta::redirect_string_begin
  report_arrival -digits 4 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  set out {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name rise_min rise_max fall_min fall_max]
        && $name eq $stage_clock} {
      foreach {transition low high} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
        if {[string is double -strict $low] && [string is double -strict $high]} {
          dict set out $transition [list $low $high]
        }
      }
    }
  }
  dict set arrivals $pin_name $out
  return $out
}

# the clock edge passes a common pin as a rise, or as a fall below an inverter
proc common_arrival {pin_name} {
  set values [clock_arrival $pin_name]
  if {[dict size $values] != 1} {
    return {}
  }
  return [lindex $values 1]
}

proc sink_arrival {pin_name} {
  set values [clock_arrival $pin_name]
  return [expr {[dict exists $values rise] ? [dict get $values rise] : {}}]
}

# The built cost is the clock's share of the segment's check as OpenSTA times the path between
# the two registers: at slow the late launch less the early capture latency of the stage clock
# less the reconvergence credit (max less min arrival at the deepest shared pin), at fast the
# late capture less the early launch latency less the same credit.
set segments 0
set checked 0
set worse {}
set problems {}
foreach link [dict get $plan links] {
  if {![dict exists $link segments]} {
    continue
  }
  foreach segment [dict get $link segments] {
    incr segments
    set label "[dict get $segment wire] [dict get $segment from] -> [dict get $segment to]"
    if {![dict exists $segment clock_penalty_ps $check]} {
      lappend problems "$label: no clock_penalty_ps $check in the plan"
      continue
    }
    set planned [dict get $segment clock_penalty_ps $check]
    set point [dict get $segment common_point]
    if {[regexp {^(\S+)/clk branch$} $point -> partition]} {
      set source [branch_driver $partition]
      if {$source eq ""} {
        lappend problems "$label: $partition/clk is missing or undriven"
        continue
      }
    } elseif {[string first " " $point] < 0} {
      set source $point
    } else {
      lappend problems "$label: common point '$point' is neither a pin nor a partition branch"
      continue
    }
    set launch [register_clocks [dict get $segment from]]
    set capture [register_clocks [dict get $segment to]]
    if {$launch eq {} || $capture eq {}} {
      lappend problems "$label: a register or its clock pin is missing"
      continue
    }

    # pairs bit by bit, and a partition pin with every bit of the other end
    set pairs {}
    foreach {bit iterm} $launch {
      foreach {other target} $capture {
        if {$bit eq "*" || $other eq "*" || $bit == $other} {
          lappend pairs [list $bit $iterm $target]
        }
      }
    }
    set worst ""
    set problem ""
    foreach pair $pairs {
      lassign $pair bit from to
      set from_pin [$from getName]
      set to_pin [$to getName]
      set from_path [clock_path $from $source]
      set to_path [clock_path $to $source]
      if {$from_path eq {} || $to_path eq {}} {
        set problem "$label: bit $bit: a clock path does not reach $source (planned $point)"
        continue
      }
      foreach pin $from_path {
        if {$pin in $to_path} {
          set common $pin
          break
        }
      }
      set from_arrival [sink_arrival $from_pin]
      set to_arrival [sink_arrival $to_pin]
      set common_arrival [common_arrival $common]
      if {$from_arrival eq {} || $to_arrival eq {} || $common_arrival eq {}} {
        set problem "$label: bit $bit: no $stage_clock arrival at $from_pin, $to_pin or $common"
        continue
      }
      set credit [expr {[lindex $common_arrival 1] - [lindex $common_arrival 0]}]
      if {$corner eq "slow"} {
        set late [lindex $from_arrival 1]
        set early [lindex $to_arrival 0]
        set built [expr {$late - $early - $credit}]
        set ends [format "launch %s late %.1f, capture %s early %.1f" $from_pin $late $to_pin $early]
      } else {
        set late [lindex $to_arrival 1]
        set early [lindex $from_arrival 0]
        set built [expr {$late - $early - $credit}]
        set ends [format "launch %s early %.1f, capture %s late %.1f" $from_pin $early $to_pin $late]
      }
      if {$worst eq "" || $built > [lindex $worst 0]} {
        set worst [list $built $bit $ends $common $credit]
      }
    }
    if {$problem eq "" && $worst eq ""} {
      set problem "$label: no bit of [dict get $segment from] pairs with one of [dict get $segment to]"
    }
    if {$problem ne ""} {
      lappend problems $problem
      continue
    }
    incr checked
    lassign $worst built bit ends common credit
    if {$built > $planned + 0.1} {
      lappend worse [list [expr {$built - $planned}] [format "%s: bit %s clock costs %.1f ps > planned %.1f (%s, common point %s credit %.1f, planned %s at %s)" \
        $label $bit $built $planned $ends $common $credit $point $source]]
    }
  }
}

foreach line $problems {
  puts "check_clock: $line"
}
foreach entry [lsort -real -decreasing -index 0 $worse] {
  puts "check_clock: [lindex $entry 1]"
}
if {$segments == 0} {
  error "check_clock: $plan_file has no segment records"
}
set summary "$check: $segments segments, $checked checked, [llength $worse] worse than planned, [llength $problems] not checked"
if {[llength $problems] > 0 || [llength $worse] > 0} {
  error "check_clock: $summary"
}
puts "check_clock: $summary, every one within the planned clock assumption"
