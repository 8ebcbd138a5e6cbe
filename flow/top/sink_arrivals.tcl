# Slow-corner clock arrival at every flop of one clock (CLOCK, clk_core unless set) in a top
# database, and their percentiles.
#
# usage: env DB=... VIEWS=... SDC=... [SPEF=...] OUT=... openroad -no_init -exit flow/top/sink_arrivals.tcl
#
# The database is read with the partitions' slow views (flow/top/load_slow.tcl). With SPEF the
# parasitics are read from it (the global routes' parasitics that flow/top/post_grt.tcl writes,
# or an extraction); without it they are placement estimates with the tree step's clock wire.
# OUT gets one line a flop (pin, arrival in ps) and a last line with the count, the earliest and
# latest arrival and the 1st, 50th and 99th percentiles. Partition clock pins are left out, since
# their arrivals do not include the partitions' own trees. A missing variable or file, or a
# database with no flop, stops the script with an error.
foreach name {DB VIEWS SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "sink_arrivals: $name is not set" }
}
foreach name {DB SDC} {
  if {![file exists $::env($name)]} { error "sink_arrivals: $name $::env($name) does not exist" }
}
source [file join [file dirname [info script]] load_slow.tcl]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} { error "sink_arrivals: SPEF $::env(SPEF) does not exist" }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set values {}
set out [open $::env(OUT) w]
set clock [expr {[info exists ::env(CLOCK)] && $::env(CLOCK) ne "" ? $::env(CLOCK) : "clk_core"}]
if {[llength [get_clocks -quiet $clock]] == 0} { error "sink_arrivals: no clock $clock" }
foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
  # a partition's own pins (u_NAME/PIN) are its views' clock pins, not flops of the top
  if {[regexp {^u_[^/]+/[^/]+$} [get_full_name $pin]]} continue
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { error "sink_arrivals: no arrival at [get_full_name $pin]" }
  puts $out [format "%s %.1f" [get_full_name $pin] $value]
  lappend values $value
}
set count [llength $values]
if {$count == 0} { error "sink_arrivals: no flop of $clock in $::env(DB)" }
set sorted [lsort -real $values]
proc percentile {sorted p} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $p / 100.0))}]]
}
set summary [format "%s flops %d earliest %.1f p1 %.1f median %.1f p99 %.1f latest %.1f" $clock $count \
  [lindex $sorted 0] [percentile $sorted 1] [percentile $sorted 50] [percentile $sorted 99] [lindex $sorted end]]
puts $out "# $summary"
close $out
puts "sink_arrivals: $summary"
