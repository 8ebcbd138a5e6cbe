# usage: sta -exit flow/sta/causes.tcl, with flat.tcl's environment and CAUSES_OUT, a folder.
# Setup is explained at the slow corner and hold at the fast corner.
set check [dict get {slow setup fast hold} $::env(FLAT_CORNER)]
set delay [dict get {setup max hold min} $check]
set folder $::env(CAUSES_OUT)

proc read_lines {file} {
  if {![file readable $file]} { error "causes: cannot read $file" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split $text \n]
}

# bus file, as flat.tcl reads it, but every statement and key must be known; it is read before
# the long flat session so that a bad line stops the run at once
set bus_info {}
set line_number 0
foreach line [read_lines $::env(FLAT_BUS)] {
  incr line_number
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  set word [lindex $line 0]
  if {$word in {clock loop_base depth reset_cycles}} {
    if {[llength $line] != 2} { error "causes: $::env(FLAT_BUS):$line_number: $word takes one value" }
    continue
  }
  if {$word ne "bus" || [llength $line] < 3} { error "causes: $::env(FLAT_BUS):$line_number: cannot parse '$line'" }
  set name [lindex $line 1]
  if {[dict exists $bus_info $name]} { error "causes: $::env(FLAT_BUS):$line_number: bus $name given twice" }
  set fields {}
  foreach field [lrange $line 2 end] {
    if {![regexp {^(class|width|from|to|credit|depth|request|timeout|service)=(\S+)$} $field -> key value]} {
      error "causes: $::env(FLAT_BUS):$line_number: unknown field '$field'"
    }
    dict set fields $key $value
  }
  foreach key {class width from to} {
    if {![dict exists $fields $key]} { error "causes: $::env(FLAT_BUS):$line_number: bus $name has no $key" }
  }
  if {![string is integer -strict [dict get $fields width]]} { error "causes: $::env(FLAT_BUS):$line_number: width is not a number" }
  foreach side {from to} {
    foreach end [split [dict get $fields $side] ,] {
      if {![regexp {^[^/]+/[^/]+$} $end]} { error "causes: $::env(FLAT_BUS):$line_number: cannot parse end '$end'" }
    }
  }
  dict set bus_info $name $fields
}
if {[dict size $bus_info] == 0} { error "causes: $::env(FLAT_BUS) has no bus" }

# derate factors of the mode's SDC; flat.tcl gives the SRAM macros the same factors
set factor {early 1.0 late 1.0}
set line_number 0
foreach line [read_lines $::env(FLAT_SDC)] {
  incr line_number
  if {![regexp {^\s*set_timing_derate\M(.*)$} $line -> rest]} continue
  if {![regexp {^\s+-(early|late)\s+([0-9.]+)\s*$} $rest -> side value]} {
    error "causes: $::env(FLAT_SDC):$line_number: only a plain -early or -late derate is understood"
  }
  dict set factor $side $value
}
set launch_factor [dict get $factor [dict get {setup late hold early} $check]]
set capture_factor [dict get $factor [dict get {setup early hold late} $check]]

source [file join [file dirname [info script]] flat.tcl]
file mkdir $folder
set scene ${corner}_${mode}_$check

# bus ends as pins of the linked design, grouped by instance
if {[dict keys $bus_info] ne $buses} { error "causes: the bus file gives other buses than flat.tcl grouped" }
set partitions {}
dict for {name fields} $bus_info {
  foreach side {from to} {
    set ends {}
    foreach end [split [dict get $fields $side] ,] {
      lassign [split $end /] inst port
      set pins [get_pins -quiet [lmap bit [bits $port [dict get $fields width]] {string cat $inst / $bit}]]
      if {[llength $pins] != [dict get $fields width]} {
        error "causes: bus $name: $end has [llength $pins] of [dict get $fields width] pins in the netlist"
      }
      dict set ends $inst $pins
      if {$inst ni $partitions} { lappend partitions $inst }
    }
    dict set bus_info $name $side $ends
  }
}

# the expanded text of one path: clock sections, data arrival, adjustments and slack
set options {-format full_clock_expanded -fields {input_pins} -digits 2}
sta::parse_report_path_options causes options full 0
set decimal {-?[0-9]+\.[0-9]+}

proc parse_path {text} {
  global decimal
  set path {edges {} launch {} capture {} uncertainty 0.0 crpr 0.0}
  set section header
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
    if {$section eq "header"} {
      if {[regexp {^(Startpoint|Endpoint|Path Group): } $line] || [regexp {^\s+\(.*\)$} $line]} continue
      if {[regexp {^Path Type: (max|min)$} $line -> type]} { dict set path type $type ; continue }
      if {[regexp {^\s+Delay\s+Time\s+Description$} $line]} { set section launch ; continue }
    } elseif {[regexp "^\\s*($decimal)\\s+($decimal)\\s+clock \\S+ \\((rise|fall) edge\\)\$" $line -> step time]} {
      dict lappend path edges $time
      set section [expr {[llength [dict get $path edges]] == 1 ? "launch" : "capture"}]
      continue
    } elseif {[regexp "^\\s*($decimal)\\s+($decimal)\\s+clock source latency\$" $line]} {
      continue
    } elseif {[regexp "^\\s*($decimal)\\s+($decimal)\\s+\[\\^v\]\\s+(\\S+)\\s+\\(\[^()\]+\\)\$" $line -> step time pin]} {
      if {$section ni {launch capture}} { error "causes: a pin line outside the clock and data sections: '$line'" }
      dict lappend path $section [list $pin $time]
      continue
    } elseif {[regexp "^\\s*($decimal)\\s+data (arrival|required) time\$" $line -> time which]} {
      if {![dict exists $path $which]} {
        dict set path $which $time
        set section [dict get {arrival between required summary} $which]
      }
      continue
    } elseif {[regexp "^\\s*($decimal)\\s+($decimal)\\s+clock uncertainty\$" $line -> step]} {
      dict set path uncertainty $step
      continue
    } elseif {[regexp "^\\s*($decimal)\\s+($decimal)\\s+clock reconvergence pessimism\$" $line -> step]} {
      dict set path crpr $step
      continue
    } elseif {[regexp "^\\s*($decimal)\\s+($decimal)\\s+library (setup|hold|recovery|removal) time\$" $line -> step]} {
      dict set path margin $step
      continue
    } elseif {[regexp "^\\s*($decimal)\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      dict set path slack $slack
      continue
    }
    error "causes: cannot parse the path line '$line'"
  }
  foreach key {type arrival required margin slack} {
    if {![dict exists $path $key]} { error "causes: the path report has no $key" }
  }
  if {[llength [dict get $path edges]] != 2 || [llength [dict get $path capture]] == 0} {
    error "causes: the path report has no launch and capture clock"
  }
  return $path
}

proc region {pin} {
  global partitions
  set parts [split $pin /]
  if {[llength $parts] > 2 && [lindex $parts 0] in $partitions} { return [lindex $parts 0] }
  return top
}

proc instance {pin} {
  set slash [string last / $pin]
  return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

# latency at each pin of one clock section, the clock pin's latency, and the share below the
# last entry into the clock pin's partition, which holds the wire into the partition's clock pin
proc clock_side {pins edge} {
  set times {}
  foreach entry $pins {
    lassign $entry pin time
    dict set times $pin [expr {$time - $edge}]
  }
  set names [dict keys $times]
  set latency [lindex [dict values $times] end]
  set home [region [lindex $names end]]
  set share 0.0
  if {$home ne "top"} {
    set index [expr {[llength $names] - 1}]
    while {$index > 0 && [region [lindex $names $index-1]] eq $home} { incr index -1 }
    if {$index > 0} { set share [expr {$latency - [dict get $times [lindex $names $index-1]]}] }
  }
  return [list $times $latency $share]
}

proc label {bus pin} {
  set where [region $pin]
  if {$where ne "top"} { return $where }
  set inst [instance $pin]
  if {[regexp "^(owner|bp)_${bus}_(.*)\$" $inst -> owner rest]} {
    regsub -all {(^|_)b[0-9]+(?=_|$)} $rest {} rest
    return [string trim $rest _]
  }
  return $inst
}

# one path end taken apart; the slack must come back from the terms
proc explain {bus end} {
  global check launch_factor capture_factor

  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  set text [sta::redirect_string_end]
  set path [parse_path $text]
  set slack [get_property $end slack]
  if {abs($slack - [dict get $path slack]) > 0.02} { error "causes: $bus: report slack [dict get $path slack] against $slack" }

  # data path from the path's own points
  set points [get_property $end points]
  if {[llength $points] == 0} { error "causes: $bus: a path without points" }
  set first [get_full_name [get_property [lindex $points 0] pin]]
  set launch_pins {}
  foreach entry [dict get $path launch] {
    if {[lindex $entry 0] eq $first} break
    lappend launch_pins $entry
  }
  if {[llength $launch_pins] == [llength [dict get $path launch]]} { error "causes: $bus: $first is not in the launch section" }
  lassign [dict get $path edges] launch_edge capture_edge
  lassign [clock_side $launch_pins $launch_edge] launch_times launch_latency launch_share
  lassign [clock_side [dict get $path capture] $capture_edge] capture_times capture_latency capture_share

  set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
  if {[lindex [dict get $path capture] end 0] ne $capture_pin} { error "causes: $bus: capture clock pin is not $capture_pin" }
  if {abs($capture_latency - 1e12 * [$end target_clk_delay]) > 0.02} { error "causes: $bus: capture latency disagrees" }

  set previous [lindex $launch_pins end 0]
  set time [expr {$launch_edge + $launch_latency}]
  set sums {cell 0.0 wire 0.0 top 0.0 partition 0.0 boundary 0.0}
  set widest {0.0 -}
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $time}]
    set kind [expr {[instance $pin] eq [instance $previous] ? "cell" : "wire"}]
    dict set sums $kind [expr {[dict get $sums $kind] + $step}]
    set where [expr {[region $pin] eq [region $previous] ? ([region $pin] eq "top" ? "top" : "partition") : "boundary"}]
    dict set sums $where [expr {[dict get $sums $where] + $step}]
    if {$kind eq "wire" && $step > [lindex $widest 0]} { set widest [list $step "$previous>$pin"] }
    set previous $pin
    set time $arrival
  }
  if {abs($time - [dict get $path arrival]) > 0.02} { error "causes: $bus: points end at $time, report at [dict get $path arrival]" }
  set data [expr {$time - $launch_edge - $launch_latency}]

  # common point: the last pin shared by both clock paths
  set launch_chain [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
  set capture_chain [lreverse [lmap pin [[$end target_clk_path] pins] {get_full_name $pin}]]
  set common -
  foreach a $launch_chain b $capture_chain {
    if {$a ne $b} break
    set common $a
  }
  if {$common eq "-"} {
    set common_launch 0.0
    set common_capture 0.0
  } else {
    if {![dict exists $launch_times $common] || ![dict exists $capture_times $common]} {
      error "causes: $bus: common point $common is not in both clock sections"
    }
    set common_launch [dict get $launch_times $common]
    set common_capture [dict get $capture_times $common]
  }

  # the report subtracts setup time and uncertainty from the required time and adds hold time
  set sign [expr {$check eq "setup" ? -1 : 1}]
  set period [expr {$capture_edge - $launch_edge}]
  set uncertainty [expr {$sign * [dict get $path uncertainty]}]
  set margin [expr {$sign * [dict get $path margin]}]
  if {abs($margin - 1e12 * [$end margin]) > 0.02} { error "causes: $bus: $check time $margin disagrees with the path" }
  set launch_branch [expr {$launch_latency - $common_launch}]
  set capture_branch [expr {$capture_latency - $common_capture}]
  if {$check eq "setup"} {
    set credit [dict get $path crpr]
    set residual [expr {$credit - ($common_launch - $common_capture)}]
    set data_term [expr {$data / $launch_factor + $margin + $uncertainty - $period}]
    set data_derate [expr {$data - $data / $launch_factor}]
    set clock_derate [expr {($launch_branch - $launch_branch / $launch_factor) - ($capture_branch - $capture_branch / $capture_factor)}]
    set skew [expr {$launch_branch / $launch_factor - $capture_branch / $capture_factor - $residual}]
    set skew_partition [expr {$launch_share / $launch_factor - $capture_share / $capture_factor}]
    set expected [expr {$period + $capture_latency - $uncertainty + $credit - $margin - $launch_latency - $data}]
  } else {
    set credit [expr {-[dict get $path crpr]}]
    set residual [expr {$credit - ($common_capture - $common_launch)}]
    set data_term [expr {$margin + $uncertainty + $period - $data / $launch_factor}]
    set data_derate [expr {$data / $launch_factor - $data}]
    set clock_derate [expr {($capture_branch - $capture_branch / $capture_factor) - ($launch_branch - $launch_branch / $launch_factor)}]
    set skew [expr {$capture_branch / $capture_factor - $launch_branch / $launch_factor - $residual}]
    set skew_partition [expr {$capture_share / $capture_factor - $launch_share / $launch_factor}]
    set expected [expr {$launch_latency + $data - $period - $capture_latency - $uncertainty + $credit - $margin}]
  }
  if {abs($expected - $slack) > 0.05} { error "causes: $bus: terms give $expected, OpenSTA $slack" }
  if {abs($data_term + $data_derate + $clock_derate + $skew + $slack) > 0.05} { error "causes: $bus: terms do not add up" }

  set terms [dict create data $data_term data_derate $data_derate skew $skew clock_derate $clock_derate]
  set cause met
  if {$slack < 0} {
    set cause [lindex [lsort -real -decreasing -stride 2 -index 1 $terms] 0]
    if {$cause eq "data"} {
      append cause [expr {[dict get $sums wire] > [dict get $sums cell] ? "/wire" : "/cell"}]
    } elseif {$cause eq "skew"} {
      append cause [expr {abs($skew_partition) > abs($skew - $skew_partition) ? "/partition" : "/top"}]
    }
  }
  return [dict create bus $bus start [label $bus $first] end [label $bus $capture_pin] slack $slack launch $launch_latency capture $capture_latency skew [expr {$launch_latency - $capture_latency}] \
    crpr $credit common $common common_launch $common_launch common_capture $common_capture \
    launch_share $launch_share capture_share $capture_share \
    data $data cell [dict get $sums cell] wire [dict get $sums wire] data_top [dict get $sums top] \
    data_partition [dict get $sums partition] data_boundary [dict get $sums boundary] \
    widest_wire [lindex $widest 0] widest_pins [lindex $widest 1] margin $margin uncertainty $uncertainty \
    term_data $data_term term_data_derate $data_derate term_skew $skew term_skew_partition $skew_partition \
    term_clock_derate $clock_derate cause $cause text $text]
}

proc worst_path {bus selection} {
  global delay
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection]
  if {[llength $ends] == 0} { return {} }
  set best [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $best slack]} { set best $end }
  }
  return [explain $bus $best]
}

# stage segments: a collection bus by the register that starts each one, every other bus by the
# register set that ends it, since only there does each set border exactly one segment
set rows {}
set worst {}
foreach bus $buses {
  set info [dict get $bus_info $bus]
  set stages {}
  foreach pin [get_pins -quiet [list owner_${bus}_*/D bp_${bus}_*/D]] {
    set inst [instance [get_full_name $pin]]
    dict lappend stages [label $bus $inst/D] $inst
  }
  set selections {}
  if {[dict get $info class] eq "collection"} {
    dict for {inst pins} [dict get $info from] { lappend selections [list -through $pins] }
    dict for {name insts} $stages { lappend selections [list -from [get_cells $insts]] }
  } else {
    dict for {inst pins} [dict get $info to] { lappend selections [list -through $pins] }
    dict for {name insts} $stages { lappend selections [list -to [get_pins [lmap inst $insts {string cat $inst /D}]]] }
  }
  foreach selection $selections {
    set row [worst_path $bus $selection]
    if {$row eq ""} { error "causes: $bus: no $check path for a segment ([lindex $selection 0] [llength [lindex $selection 1]] objects)" }
    lappend rows $row
  }
  set row [worst_path $bus [list -path_group [list $bus]]]
  if {$row eq ""} { error "causes: $bus: no $check path in its group" }
  dict set worst $bus $row
  puts "causes: $bus [llength $selections] segments, worst [format %.1f [dict get $row slack]] ([dict get $row cause])"
}
if {[llength $rows] == 0} { error "causes: no segment was timed" }

# tables
set columns {
  slack slack launch launch capture capture skew skew crpr crpr common_launch com_lnch common_capture com_capt
  launch_share lnch_par capture_share capt_par data data cell cell wire wire data_top d_top data_partition d_part
  data_boundary d_bound widest_wire wire_max margin margin uncertainty unc term_data t_data
  term_data_derate t_dderat term_skew t_skew term_skew_partition t_skewpa term_clock_derate t_clkder
}
proc table_row {row} {
  global columns
  set line [format "%-14s %-32s" [dict get $row bus] "[dict get $row start]>[dict get $row end]"]
  foreach {column title} $columns { append line [format " %8.1f" [dict get $row $column]] }
  return "$line [dict get $row cause] [dict get $row common] [dict get $row widest_pins]"
}
set header [format "%-14s %-32s" bus segment]
foreach {column title} $columns { append header [format " %8s" $title] }
append header " cause common_point widest_wire_pins"

set handle [open [file join $folder $scene.txt] w]
puts $handle "# $check causes, corner $corner, mode $mode (ps); derate launch $launch_factor capture $capture_factor"
puts $handle "# worst path of each bus"
puts $handle $header
dict for {bus row} $worst { puts $handle [table_row $row] }
puts $handle ""
puts $handle "# worst path of each stage segment"
puts $handle $header
foreach row $rows { puts $handle [table_row $row] }
puts $handle ""
puts $handle "# summary: worst path of the bus group and its segment, worst segment slack (lower than the group's"
puts $handle "# when a segment lies outside flat.tcl's group), segments missing, cause and terms of the worst path,"
puts $handle "# and the causes of every missing segment"
puts $handle [format "%-14s %9s %-30s %9s %7s %-15s %8s %8s %8s %8s %8s  %s" bus slack segment seg_worst missing cause \
  data d_derate skew skew_par clk_der missing_causes]
foreach bus $buses {
  set row [dict get $worst $bus]
  set missing 0
  set total 0
  set lowest {}
  set counts {}
  foreach segment $rows {
    if {[dict get $segment bus] ne $bus} continue
    incr total
    if {$lowest eq "" || [dict get $segment slack] < $lowest} { set lowest [dict get $segment slack] }
    if {[dict get $segment slack] < 0} {
      incr missing
      dict incr counts [dict get $segment cause]
    }
  }
  set tally [join [lmap {cause count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {string cat $cause = $count}] ,]
  puts $handle [format "%-14s %9.1f %-30s %9.1f %3d/%-3d %-15s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
    $bus [dict get $row slack] "[dict get $row start]>[dict get $row end]" $lowest $missing $total [dict get $row cause] \
    [dict get $row term_data] [dict get $row term_data_derate] [dict get $row term_skew] [dict get $row term_skew_partition] \
    [dict get $row term_clock_derate] [expr {$tally eq "" ? "-" : $tally}]]
}
close $handle

set handle [open [file join $folder $scene.rpt] w]
dict for {bus row} $worst { puts $handle "# $bus\n[dict get $row text]" }
close $handle
