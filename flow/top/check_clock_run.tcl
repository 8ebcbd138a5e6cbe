# busplan's clock check on a built tree, one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${process}_nldm_2*.lib*]] {
  if {![string match *SRAM* $lib]} { read_liberty $lib }
}
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

# the tree's wires as the tree step estimated them (flow/top/pre_cts.tcl); estimate_parasitics
# skips the nets of ideal clocks, so the clocks are made propagated first
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CLOCK_SCRIPT)
