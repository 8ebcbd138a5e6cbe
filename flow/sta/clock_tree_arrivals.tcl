# sta -no_init -exit flow/sta/clock_tree_arrivals.tcl, with in the environment:
#   TREE_NETLIST (top-level netlist), TREE_SPEF, TREE_SDC, TREE_VIEWS (partition Liberty views),
#   TREE_OUT, and optionally TREE_CLOCK (clk_core by default), TREE_CORNER, slow (the default)
#   or fast, which picks the RVT Liberty and the views of that corner, and TREE_DELAY, max (the
#   default, late arrivals) or min (early)
# Every pin of a clock's top-level tree at one corner, traced up from the top's own flops to
# the clock's source pin: one "cell" line a buffer (input pin, output pin, master) and one "wire"
# line a driver and load, each pin with its rising arrival and slew in ps. A "net" line names
# every tree net with its driver and load count. flow/sta/clock_shift.py compares two such files.
foreach name {TREE_NETLIST TREE_SPEF TREE_SDC TREE_VIEWS TREE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_tree_arrivals: $name is not set" }
}
foreach name {TREE_NETLIST TREE_SPEF TREE_SDC} {
  if {![file exists $::env($name)]} { error "clock_tree_arrivals: $name $::env($name) does not exist" }
}

set corner slow
if {[info exists ::env(TREE_CORNER)] && $::env(TREE_CORNER) ne ""} { set corner $::env(TREE_CORNER) }
if {$corner ni {slow fast}} { error "clock_tree_arrivals: TREE_CORNER is $corner, not slow or fast" }
set process [dict get {slow SS fast FF} $corner]
set delay max
if {[info exists ::env(TREE_DELAY)] && $::env(TREE_DELAY) ne ""} { set delay $::env(TREE_DELAY) }
if {$delay ni {min max}} { error "clock_tree_arrivals: TREE_DELAY is $delay, not min or max" }

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${process}_nldm_2*.lib*]] { read_liberty $lib }
foreach lib {tile bank root} { read_liberty $::env(TREE_VIEWS)/${lib}_${corner}.lib }
read_verilog $::env(TREE_NETLIST)
link_design chip
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TREE_SPEF)

set clock clk_core
if {[info exists ::env(TREE_CLOCK)] && $::env(TREE_CLOCK) ne ""} { set clock $::env(TREE_CLOCK) }
set clocks [get_clocks -quiet $clock]
if {[llength $clocks] == 0} { error "clock_tree_arrivals: no clock $clock" }
set sources {}
foreach source [get_property $clocks sources] { lappend sources [get_full_name $source] }

# Early arrivals are read, not scaled from the late ones: OpenSTA's early slews come out a few
# percent lower, so an early pad takes 0.88 of its late delay where the derates give 0.905. The
# root's view gives the early path a negative arc to clk_core_o, so early figures count only
# below that pin.
proc timing {pin} {
  global delay
  set arrival [get_property $pin arrival_${delay}_rise]
  set slew [get_property $pin slew_${delay}_rise]
  if {![string is double -strict $arrival]} { error "clock_tree_arrivals: no arrival at [get_full_name $pin]" }
  return [format "%.2f %.2f" $arrival $slew]
}

# up from each flop to the source, every pin once
set out [open $::env(TREE_OUT) w]
puts $out "# $::env(TREE_NETLIST) $::env(TREE_SPEF) clock $clock, $corner corner, [dict get {max late min early} $delay] rise, ps"
set seen [dict create]
set flops 0
foreach sink [all_registers -clock $clocks -edge_triggered -clock_pins] {
  # a partition's own clock pin (u_NAME/PIN) is a view's pin, not a flop of the top
  if {[regexp {^u_[^/]+/[^/]+$} [get_full_name $sink]]} continue
  incr flops
  puts $out "sink [get_full_name $sink]"
  set load $sink
  while {![dict exists $seen [get_full_name $load]]} {
    dict set seen [get_full_name $load] 1
    set net [get_nets -of_objects $load]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "clock_tree_arrivals: net [get_full_name $net] above [get_full_name $sink] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    puts $out "wire [get_full_name $driver] [timing $driver] [get_full_name $load] [timing $load]"
    if {![dict exists $seen net:[get_full_name $net]]} {
      dict set seen net:[get_full_name $net] 1
      set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
      puts $out "net [get_full_name $net] [get_full_name $driver] $loads"
    }
    if {[get_full_name $driver] in $sources} break
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "clock_tree_arrivals: [get_full_name $cell] ([get_property $cell ref_name]) is not a buffer, above [get_full_name $sink]"
    }
    set input [lindex $inputs 0]
    if {![dict exists $seen cell:[get_full_name $cell]]} {
      dict set seen cell:[get_full_name $cell] 1
      puts $out "cell [get_full_name $input] [timing $input] [get_full_name $driver] [timing $driver] [get_property $cell ref_name]"
    }
    set load $input
  }
}
close $out
if {$flops == 0} { error "clock_tree_arrivals: no flop of $clock" }
puts "clock_tree_arrivals: $flops flops of $clock traced"
