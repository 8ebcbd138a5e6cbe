# a top database (env DB) as a netlist (env NETLIST) and SPEF of its estimated parasitics (env
# SPEF), so that flat timing, the walker and the link table can run on a run whose detailed route
# did not finish. ESTIMATE is placement (the default) or global_routing.
source [file join [file dirname [info script]] load_slow.tcl]
set_propagated_clock [all_clocks]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
estimate_parasitics -$estimate -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
