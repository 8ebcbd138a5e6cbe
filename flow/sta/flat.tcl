# sta -exit flow/sta/flat.tcl, one session for each corner and mode, with in the environment:
#   FLAT_CORNER slow|fast, FLAT_MODE func|test, FLAT_SDC, FLAT_BUS, FLAT_OUT
#   FLAT_TOP_NETLIST, FLAT_TOP_SPEF (routed top level)
#   FLAT_PARTITIONS: one "master netlist spef" triple per master for flat timing, or one
#   "master liberty" pair per master where only an abstract exists; the word CORNER in a
#   file name is replaced by the session's corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]

# libraries of the corner
set process [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${process}_nldm_2*.lib*]] {
  if {![string match *SRAM* $lib]} { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# netlists, partitions flat where their netlist exists
set flat {}
foreach entry [string map [list CORNER $corner] $::env(FLAT_PARTITIONS)] {
  if {[llength $entry] == 3} {
    lassign $entry master netlist spef
    read_verilog $netlist
    dict set flat $master $spef
  } else {
    lassign $entry master liberty
    read_liberty $liberty
  }
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design chip

read_sdc $::env(FLAT_SDC)
# the SRAM macros have only a typical view
set_timing_derate -cell_delay -early 0.95 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.05 [get_lib_cells */fakeram7_256x32]
set_propagated_clock [all_clocks]

# parasitics: the top level, then each partition copy on its own path
read_spef $::env(FLAT_TOP_SPEF)
dict for {master spef} $flat {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    read_spef -path [get_full_name $inst] $spef
  }
}

# one path group for every bus, from the driving pins to the receiving pins
proc bits {port width} {
  if {$width == 1} { return [list $port] }
  set result {}
  for {set i 0} {$i < $width} {incr i} { lappend result "$port\[$i\]" }
  return $result
}
set buses {}
set handle [open $::env(FLAT_BUS)]
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {[lindex $line 0] ne "bus"} continue
  set bus [dict create name [lindex $line 1]]
  foreach field [lrange $line 2 end] {
    lassign [split $field =] key value
    dict set bus $key $value
  }
  set from {}
  foreach end [split [dict get $bus from] ,] {
    lassign [split $end /] inst port
    foreach bit [bits $port [dict get $bus width]] { lappend from $inst/$bit }
  }
  set to {}
  foreach end [split [dict get $bus to] ,] {
    lassign [split $end /] inst port
    foreach bit [bits $port [dict get $bus width]] { lappend to $inst/$bit }
  }
  # a bus's paths start at its driving pins, end at its receiving pins, or end at one of its
  # stage or tree node flops, which the owner's script and busplan name after the bus
  set name [dict get $bus name]
  set stages [get_pins -quiet [list owner_${name}_s*/D bp_${name}_*/D]]
  group_path -name $name -through [concat [get_pins $from] [get_pins $to] $stages]
  lappend buses $name
}

proc worst {group delay} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} { return - }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $out w]
puts $report "# flat timing, corner $corner, mode $mode (ps)"
puts $report [format "%-16s %10s %10s" bus setup hold]
foreach bus $buses {
  puts $report [format "%-16s %10s %10s" $bus [worst $bus max] [worst $bus min]]
}

# every other path, by the groups the search made
set searched [find_timing_paths -path_delay min_max -group_path_count 1]
set others {}
foreach group [lsort [sta::path_group_names]] {
  if {$group ni $buses} { lappend others $group }
}
if {[llength $others] == 0} {
  close $report
  error "no path group besides the buses"
}
foreach group $others {
  puts $report [format "%-16s %10s %10s" "other:[string map {{ } _} $group]" [worst $group max] [worst $group min]]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > [file rootname $out]_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > [file rootname $out]_hold.rpt
report_check_types -max_slew -max_capacitance -violators > [file rootname $out]_electrical.rpt
check_setup -verbose > [file rootname $out]_check_setup.rpt
