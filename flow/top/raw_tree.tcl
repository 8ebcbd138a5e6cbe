# the tree alone on a placed database (env DB), before padding: where the late sinks lose their time
source [file join [file dirname [info script]] load_slow.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] clock_drivers.tcl]
foreach inst [[ord::get_db_block] getInsts] { if {[$inst isDoNotTouch] && [$inst getName] ne "clk_core_root"} { $inst setDoNotTouch 0 } }
clock_tree clk_core_root BUFx24_ASAP7_75t_R 150 32 200

# clocks propagated first, since the estimate leaves the nets of an ideal clock without wire
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set rows {}
foreach pin [concat [get_pins -quiet u_*/clk] [all_registers -edge_triggered -clock_pins]] {
  set name [get_full_name $pin]
  if {[regexp {^u_[^/]*/(clk_func|clk_test|hclk)$} $name]} continue
  lappend rows [list $name [get_property $pin arrival_max_rise]]
}
set rows [lsort -real -decreasing -index 1 $rows]
puts "sinks [llength $rows], latest [lindex $rows 0], earliest [lindex $rows end]"
set histogram [dict create]
foreach row $rows { dict incr histogram [expr {int([lindex $row 1] / 250) * 250}] }
puts "arrival histogram (250 ps bins): [lsort -integer -stride 2 -index 0 $histogram]"
proc show_path {name} {
  global block
  set steps {}
  foreach driver [clock_drivers [$block findITerm $name]] {
    set inst [$driver getInst]
    set fanout [expr {[llength [[$driver getNet] getITerms]] - 1}]
    lappend steps [format "%s(%s,fo%d,%.0f)" [$inst getName] [[$inst getMaster] getName] $fanout \
      [get_property [get_pins [$driver getName]] arrival_max_rise]]
  }
  puts "$name: [join [lreverse $steps] { > }]"
}
foreach row [lrange $rows 0 4] { show_path [lindex $row 0] }
foreach row [lrange $rows end-2 end] { show_path [lindex $row 0] }
set mid [expr {[llength $rows] / 2}]
show_path [lindex [lindex $rows $mid] 0]
