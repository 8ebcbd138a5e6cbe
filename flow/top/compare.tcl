# usage: tclsh flow/top/compare.tcl OWNER_LINKS PLAN_LINKS
# Added flops and repeaters of two routed runs, counted over the links that both close (setup
# and hold slack at least 0 in all four scenes of their link tables). Links open in either run
# are listed apart with both counts. With no link closed by both the bar cannot be judged, and
# the script exits 1.
lassign $argv owner_file plan_file
if {$plan_file eq ""} {
  puts stderr "usage: compare.tcl OWNER_LINKS PLAN_LINKS"
  exit 2
}

proc read_table {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  if {[lrange [lindex $lines 0] 0 4] ne {link length_um stages flops reps}} {
    error "$file: no link table header"
  }
  set rows [dict create]
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} break
    if {[llength $line] < 13} { error "$file: short row: $line" }
    lassign $line name length stages flops repeaters
    if {![string is integer -strict $flops] || ![string is integer -strict $repeaters]} {
      error "$file: counts not integers: $line"
    }
    set closed 1
    foreach value [lrange $line 5 12] {
      if {$value eq "-"} {
        set closed 0
      } elseif {![string is double -strict $value]} {
        error "$file: slack not a number: $line"
      } elseif {$value < 0} {
        set closed 0
      }
    }
    dict set rows $name [list $flops $repeaters $closed]
  }
  if {[dict size $rows] == 0} { error "$file: no rows" }
  return $rows
}

if {[catch {
  set owner [read_table $owner_file]
  set plan [read_table $plan_file]
} message]} {
  puts stderr "compare: $message"
  exit 2
}

# every bus in both tables
set names [lsort -dictionary [lsort -unique [concat [dict keys $owner] [dict keys $plan]]]]
foreach name $names {
  if {![dict exists $owner $name] || ![dict exists $plan $name]} {
    puts stderr "compare: $name is in only one table"
    exit 2
  }
}

set both {}
set apart {}
foreach name $names {
  if {[lindex [dict get $owner $name] 2] && [lindex [dict get $plan $name] 2]} {
    lappend both $name
  } else {
    lappend apart $name
  }
}

proc row {name owner plan} {
  lassign [dict get $owner $name] owner_flops owner_repeaters owner_closed
  lassign [dict get $plan $name] plan_flops plan_repeaters plan_closed
  format "%-16s %6d %6d %-6s %6d %6d %-6s" $name $owner_flops $owner_repeaters \
    [expr {$owner_closed ? "closed" : "open"}] $plan_flops $plan_repeaters [expr {$plan_closed ? "closed" : "open"}]
}

puts [format "%-16s %6s %6s %-6s %6s %6s %-6s" link o_flop o_reps owner p_flop p_reps plan]
puts "# closed by both"
set owner_total 0
set plan_total 0
foreach name $both {
  puts [row $name $owner $plan]
  lassign [dict get $owner $name] flops repeaters
  incr owner_total [expr {$flops + $repeaters}]
  lassign [dict get $plan $name] flops repeaters
  incr plan_total [expr {$flops + $repeaters}]
}
puts "# open in one run or both"
foreach name $apart { puts [row $name $owner $plan] }

if {[llength $both] == 0} {
  puts "closed by both: no link, so the cell-count bar cannot be judged"
  exit 1
}
puts [format "closed by both: %d links, owner %d cells, plan %d cells, plan/owner %.3f (bar: at most 0.850)" \
  [llength $both] $owner_total $plan_total [expr {double($plan_total) / $owner_total}]]
