# a top database at the slow corner with its partitions' views and the tree step's clock wire (env DB, VIEWS, SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]] {
  if {![string match *SRAM* $lib]} { read_liberty $lib }
}
foreach lib {tile bank root} { read_liberty $::env(VIEWS)/${lib}_slow.lib }
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
