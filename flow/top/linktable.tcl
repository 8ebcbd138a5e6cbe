# usage: tclsh flow/top/linktable.tcl RUN_DIR RESULTS_DIR [PLAN_REPORT]
# One row a bus: channel path length, stages, added flops and repeaters from the walker, and
# flat setup and hold slack at each corner and mode; then DRC, overflow and all other paths.
# With busplan's report.txt, each row also gets the predicted slack of every corner and mode
# and the measured flat slack minus it.
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh flow/top/linktable.tcl RUN_DIR RESULTS_DIR \[PLAN_REPORT\]"
  exit 2
}
lassign $argv run results plan_report
set reports [string map {/results/ /reports/} $results]
set logs [string map {/results/ /logs/} $results]

proc lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split $text \n]
}

foreach line [lines $run/start.odb.links] {
  if {[llength $line] == 5 && [lindex $line 0] ne "link"} { set length([lindex $line 0]) [lindex $line 2] }
}
set section stages
foreach line [lines $run/walk.txt] {
  if {[lindex $line 0] eq "bus" && [lindex $line 1] eq "flops"} { set section totals ; continue }
  if {$section eq "stages" && [llength $line] >= 5 && [lindex $line 0] ne "bus"} {
    lappend stages([lindex $line 0]) [lindex $line 2]
  }
  if {$section eq "totals" && [llength $line] == 3} {
    set flops([lindex $line 0]) [lindex $line 1]
    set repeaters([lindex $line 0]) [lindex $line 2]
  }
}
set scenes {slow_func fast_func slow_test fast_test}
foreach scene $scenes {
  foreach line [lines $run/flat/$scene.txt] {
    if {[llength $line] == 3 && [lindex $line 0] ne "bus" && [string index $line 0] ne "#"} {
      set slack($scene,[lindex $line 0]) [lrange $line 1 2]
    }
  }
}

# busplan's predictions: setup at the slow corner, hold at the fast corner
proc fail {message} {
  puts stderr "linktable: $message"
  exit 1
}
if {$plan_report ne ""} {
  if {![file readable $plan_report]} { fail "cannot read $plan_report" }
  set decimal {^(-?[0-9]+\.[0-9]+|-)$}
  set line_number 0
  set header_seen 0
  set rows 0
  foreach line [lines $plan_report] {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {[regexp {^(tree|total|reset|clock|views|status): } $line]} continue
    if {[regexp {^link\s+class\s+length_um\s+bends\s+stages\s+repeaters\s+slow_func\s+fast_func\s+slow_test\s+fast_test\s+loop\s+status\s+reason$} $line]} {
      set header_seen 1
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name class corridor bends stage_count repeater_count
    set status [lindex $fields 11]
    if {!$header_seen || [llength $fields] < 12
        || ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] || $class ni {p2p broadcast collection balanced}
        || ![regexp {^[0-9]+\.[0-9]$} $corridor]
        || ![string is integer -strict $bends] || ![string is integer -strict $stage_count]
        || ![string is integer -strict $repeater_count]
        || ![regexp {^([0-9]+/[0-9]+|-)$} [lindex $fields 10]]
        || $status ni {closed open kept}} {
      fail "$plan_report:$line_number: cannot parse '$line'"
    }
    foreach scene $scenes value [lrange $fields 6 9] {
      if {![regexp $decimal $value]} { fail "$plan_report:$line_number: slack '$value' of $scene is not a number" }
      if {[info exists predicted($scene,$name)]} { fail "$plan_report:$line_number: link $name given twice" }
      set predicted($scene,$name) $value
    }
    incr rows
  }
  if {$rows == 0} { fail "$plan_report: no link rows" }
}

set header [format "%-16s %9s %6s %6s %6s" link length_um stages flops reps]
foreach scene $scenes { append header [format " %17s" "$scene s/h"] }
if {$plan_report ne ""} {
  foreach scene $scenes { append header [format " %17s" "$scene p/d"] }
  foreach key [array names predicted slow_func,*] {
    set name [lindex [split $key ,] 1]
    if {![info exists flops($name)]} { fail "$plan_report: link $name is not a bus of this run" }
  }
  foreach name [array names flops] {
    if {![info exists predicted(slow_func,$name)]} { fail "$plan_report: no row for $name" }
  }
}
puts $header
foreach name [lsort -dictionary [array names flops]] {
  set row [format "%-16s %9s %6s %6s %6s" $name [expr {[info exists length($name)] ? $length($name) : "-"}] \
    [join [lsort -unique -integer $stages($name)] /] $flops($name) $repeaters($name)]
  foreach scene $scenes {
    set pair [expr {[info exists slack($scene,$name)] ? $slack($scene,$name) : {- -}}]
    append row [format " %8s %8s" {*}$pair]
  }
  if {$plan_report ne ""} {
    foreach scene $scenes {
      set measured [lindex [expr {[info exists slack($scene,$name)] ? $slack($scene,$name) : {- -}}] [string match fast_* $scene]]
      set prediction $predicted($scene,$name)
      set difference [expr {$measured eq "-" || $prediction eq "-" ? "-" : [format %.1f [expr {$measured - $prediction}]]}]
      append row [format " %8s %8s" $prediction $difference]
    }
  }
  puts $row
}
puts ""
foreach scene $scenes {
  foreach key [array names slack $scene,other:*] {
    puts [format "%-10s %-24s setup %8s hold %8s" $scene [lindex [split $key ,] 1] {*}$slack($key)]
  }
}

# router's own figures; a run without them fails after the table
set missing 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc [llength [lsearch -all [lines $reports/5_route_drc.rpt] "violation type*"]]
  puts "detailed route DRC violations: $drc"
} else {
  puts "detailed route DRC violations: no report (not routed in detail)"
  set missing 1
}
foreach line [lines $logs/5_1_grt.log] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> h v total]} {
    puts "global route overflow (H / V / total): $h / $v / $total"
  }
}
if {$missing} { exit 1 }
