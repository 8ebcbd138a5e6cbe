# padding cells on every clock sink's path, from a tree step database (env DB)
source [file join [file dirname [info script]] load_slow.tcl]
source [file join [file dirname [info script]] clock_drivers.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set root_arrival [get_property [get_pins clk_core_root/A] arrival_max_rise]
puts "root buffer input arrival $root_arrival"
set histogram [dict create]
set rows {}
foreach pin [concat [get_pins -quiet u_*/clk] [all_registers -edge_triggered -clock_pins]] {
  set name [get_full_name $pin]
  if {[regexp {^u_[^/]*/(clk_func|clk_test|hclk)$} $name]} continue
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} continue
  set insts [lmap driver [clock_drivers $iterm] {[$driver getInst] getName}]
  set pads 0
  foreach inst $insts { if {[string match balance_buf_* $inst]} { incr pads } }
  dict incr histogram [expr {$pads / 5 * 5}]
  if {$pads <= 1} {
    set chain [lsearch -inline -regexp $insts {^clock_(tree|tap|local)_}]
    lappend rows [format "%s pads %d arrival %.1f stages %d nearest_tree_buffer %s" $name $pads [get_property $pin arrival_max_rise] [llength $insts] $chain]
  }
}
puts "pads per sink (bucket of 5): [lsort -integer -stride 2 -index 0 $histogram]"
puts "[llength $rows] sinks with at most one pad:"
foreach row [lrange $rows 0 60] { puts $row }
