# sta -no_init -exit flow/sta/segment_arrivals.tcl, with in the environment:
#   ARRIVALS_NETLIST (routed top-level netlist), ARRIVALS_SPEF, ARRIVALS_SEGMENTS (one
#   "from to" pair of planned registers a line, plan.json's names), ARRIVALS_OUT, and optionally
#   ARRIVALS_SPEF_OPTIONS (extra read_spef options, e.g. -coupling_reduction_factor 0) and
#   ARRIVALS_CORNER, slow (the default) or fast
# Worst slow data arrival of each top-level segment from its launching clock pin, derated by
# 1.05 like the data term of flow/sta/terms.py, or at fast its earliest data arrival over the
# bits' hold paths, derated by 0.95. The partitions are left as black boxes and every planned register gets
# an ideal clock, so only the segments' own cells and wires are timed and two parasitics files
# can be compared on exactly the same paths.
set corner slow
if {[info exists ::env(ARRIVALS_CORNER)]} { set corner $::env(ARRIVALS_CORNER) }
if {$corner ni {slow fast}} { error "segment_arrivals: ARRIVALS_CORNER is $corner, not slow or fast" }
set process [dict get {slow SS fast FF} $corner]
set delay [dict get {slow max fast min} $corner]

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${process}_nldm_2*.lib*]] { read_liberty $lib }
read_verilog $::env(ARRIVALS_NETLIST)
link_design chip

# the clock slew is busplan's own figure of the corner, so that clock-to-output matches its model
create_clock -name planned -period 750 [get_pins bp_*/CLK]
set_clock_transition [dict get {slow 30 fast 20} $corner] [get_clocks planned]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set options {}
if {[info exists ::env(ARRIVALS_SPEF_OPTIONS)]} { set options $::env(ARRIVALS_SPEF_OPTIONS) }
read_spef {*}$options $::env(ARRIVALS_SPEF)

# A register group of a tree node (bp_cfg_rsp_n2) stands for its child registers
# (bp_cfg_rsp_n2c0_b5 and so on).
proc registers {name} {
  set cells [get_cells -quiet -regexp "${name}_b\[0-9\]+"]
  if {[llength $cells] == 0} { set cells [get_cells -quiet -regexp "${name}c\[0-9\]+_b\[0-9\]+"] }
  return $cells
}

set handle [open $::env(ARRIVALS_SEGMENTS)]
set pairs [split [string trim [read $handle]] \n]
close $handle
set report [open $::env(ARRIVALS_OUT) w]
puts $report "# $::env(ARRIVALS_SPEF) $options: [dict get {slow {worst slow data arrival, ps, derate 1.05} fast {earliest fast data arrival, ps, derate 0.95}} $corner]"
set problems 0
foreach pair $pairs {
  lassign $pair from to
  set launch [registers $from]
  set capture [registers $to]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    puts $report "error: $from $to: no register"
    incr problems
    continue
  }
  # at fast every bit's hold path, since the earliest arrival need not be the worst slack
  set paths [find_timing_paths -path_delay $delay -from [get_pins -of_objects $launch -filter "name == CLK"] \
               -to [get_pins -of_objects $capture -filter "name == D"] \
               -group_path_count [dict get {slow 1 fast 10000} $corner] -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "error: $from $to: no path"
    incr problems
    continue
  }
  set best {}
  foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$best eq {} || ($corner eq "fast" && $arrival < [lindex $best 0])} { set best [list $arrival $path] }
  }
  lassign $best arrival path
  set start [file dirname [get_full_name [get_property $path startpoint]]]
  set end [file dirname [get_full_name [get_property $path endpoint]]]
  puts $report [format "%s %s %.2f %s %s" $from $to $arrival $start $end]
}
close $report
if {$problems} { error "segment_arrivals: $problems segments without registers or paths (see $::env(ARRIVALS_OUT))" }
