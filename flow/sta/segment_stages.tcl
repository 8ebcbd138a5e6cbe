# sta -no_init -exit flow/sta/segment_stages.tcl, with in the environment:
#   STAGES_NETLIST (routed top-level netlist), STAGES_SPEF, STAGES_PATHS (one "launch capture"
#   pair of register instances a line), STAGES_OUT, and optionally STAGES_LAYERS (output of
#   flow/top/net_layers.tcl), STAGES_NETS (output of flow/sta/spef_compare.py), STAGES_CORNER,
#   slow (setup paths, the default) or fast (hold paths), and STAGES_RUN, a note on the run
#   that the report's header repeats
# One row for every driver of the worst setup path at slow, or hold path at fast, between each
# pair: its cell delay, driver slew, total load and effective capacitance, the wire delay and
# slew at the next pin, and the capture flop's library setup or hold time, for dmp_ceff_elmore
# and arnoldi. There is no derate, so the rows add up to the underated arrival.
set corner slow
if {[info exists ::env(STAGES_CORNER)]} { set corner $::env(STAGES_CORNER) }
if {$corner ni {slow fast}} { error "segment_stages: STAGES_CORNER is $corner, not slow or fast" }
set process [dict get {slow SS fast FF} $corner]
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${process}_nldm_2*.lib*]] { read_liberty $lib }
read_verilog $::env(STAGES_NETLIST)
link_design chip

# busplan's clock slew of the corner
create_clock -name planned -period 750 [get_pins bp_*/CLK]
set_clock_transition [dict get {slow 30 fast 20} $corner] [get_clocks planned]
read_spef $::env(STAGES_SPEF)

proc read_columns {variable key} {
  set rows [dict create]
  if {![info exists ::env($variable)]} { return $rows }
  set handle [open $::env($variable)]
  set header {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} { continue }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq $key} {
      set header $words
      continue
    }
    if {$header ne {}} { dict set rows [lindex $words 0] $words }
  }
  close $handle
  return [list $header $rows]
}

proc column {table net name} {
  lassign $table header rows
  set index [lsearch -exact $header $name]
  if {$index < 0 || ![dict exists $rows $net]} { return - }
  return [lindex [dict get $rows $net] $index]
}

set layers [read_columns STAGES_LAYERS net]
set nets [read_columns STAGES_NETS net]

set handle [open $::env(STAGES_PATHS)]
set pairs [split [string trim [read $handle]] \n]
close $handle

set report [open $::env(STAGES_OUT) w]
if {[info exists ::env(STAGES_RUN)]} { puts $report "# $::env(STAGES_RUN)" }
set inputs [list [file tail $::env(STAGES_NETLIST)] [file tail $::env(STAGES_SPEF)] [file tail $::env(STAGES_PATHS)]]
foreach variable {STAGES_LAYERS STAGES_NETS} {
  if {[info exists ::env($variable)]} { lappend inputs "$variable=[file tail $::env($variable)]" }
}
puts $report "# STAGES_CORNER=$corner sta -no_init -exit flow/sta/segment_stages.tcl on [join $inputs {, }]:\
 $corner corner, $check paths, no derate; ps, fF, um, kOhm"
puts $report [join {calc launch stage driver cell edge in_slew cell_delay driver_slew cap ceff wire_delay load_slew load load_cell net
  M2 M3 M4 M5 M6 M7 R_ext Cg_ext Cc_ext elmore_ext check} " "]
set problems 0

foreach calculator {dmp_ceff_elmore arnoldi} {
  set_delay_calculator $calculator
  foreach pair $pairs {
    lassign $pair launch capture
    if {[llength [get_cells -quiet $launch]] == 0 || [llength [get_cells -quiet $capture]] == 0} {
      puts $report "error: $launch $capture: no register"
      incr problems
      continue
    }

    sta::redirect_string_begin
    report_checks -path_delay $delay -from [get_pins $launch/CLK] -to [get_pins $capture/D] \
      -format full -fields {slew cap input_pins} -digits 3
    set text [sta::redirect_string_end]
    set library_check -
    regexp "(-?\\d+\\.\\d+)\\s+\\S+\\s+library $check time" $text -> library_check

    # rows of the data path: output pins carry cap, slew, delay and time, input pins slew,
    # delay and time
    set points {}
    foreach line [split $text \n] {
      if {[string match "*data arrival time*" $line]} { break }
      if {[regexp {^\s*([-0-9. ]+)\s([\^v])\s(\S+)\s\((\S+)\)\s*$} $line -> numbers edge pin cell]} {
        lappend points [list $pin $cell $edge [regexp -all -inline {\S+} $numbers]]
      }
    }
    if {[llength $points] < 3} {
      puts $report "error: $launch $capture: no path"
      incr problems
      continue
    }

    set in_slew [lindex [lindex $points 0 3] 0]
    set stage 0
    for {set i 1} {$i + 1 < [llength $points]} {incr i 2} {
      lassign [lindex $points $i] pin cell edge numbers
      lassign $numbers cap driver_slew cell_delay
      lassign [lindex $points [expr {$i + 1}]] load load_cell - load_numbers
      lassign $load_numbers load_slew wire_delay
      set input [lindex [lindex $points [expr {$i - 1}]] 0]

      set ceff -
      if {$calculator eq "dmp_ceff_elmore"} {
        sta::redirect_string_begin
        report_dcalc -from [get_pins $input] -to [get_pins $pin] -$delay -digits 3
        set arcs [sta::redirect_string_end]
        set output_edge ""
        foreach line [split $arcs \n] {
          regexp {^\S+ [\^v] -> \S+ ([\^v])$} $line -> output_edge
          if {$output_edge eq $edge && [regexp {Ceff=([0-9.]+)} $line -> value]} { set ceff $value }
        }
      }

      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      set row [list $calculator $launch $stage [file dirname $pin] $cell [expr {$edge eq "^" ? "rise" : "fall"}] \
                 $in_slew $cell_delay $driver_slew $cap $ceff $wire_delay $load_slew $load $load_cell $net]
      foreach name {M2_um M3_um M4_um M5_um M6_um M7_um} { lappend row [column $layers $net $name] }
      foreach name {R_B Cg_B Cc_B elmore_B} { lappend row [column $nets $net $name] }
      lappend row $library_check
      puts $report [join $row " "]

      set in_slew $load_slew
      incr stage
    }
  }
}
close $report
if {$problems} { error "segment_stages: $problems pairs without registers or paths (see $::env(STAGES_OUT))" }
