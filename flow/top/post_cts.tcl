# a buffered tree to every partition pin and flop group, every sink padded to one target arrival
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] balance.tcl]
# BUFx12f every 150 um on M6 and M7 takes 0.49 ps/um at the slow corner, against 0.61 every
# 100 um on M5 (OpenSTA on a 12-stage chain), and the tree's latency sets the derated part of
# every segment. A buffer drives at most 150 um of wire. Every tree buffer is a BUFx24, whose
# input has the same 2.19 fF as BUFx12f's in the slow Liberty, so the stronger drive costs the
# stage above nothing. In the nominal and owner's runs, a flop next to a partition port within
# 200 um of the partition's clock pin hangs on a local tree below that partition's pin buffer.
# In the plan run every flop that busplan added hangs where plan.json says: busplan hangs a stage
# flop on its source or sink partition's branch within 700 um of that partition's clock pin
# (--local-reach in flow/top.mk), so that every segment between two flops on one branch pays the
# derate on the local latency only, and plans with 500 ps below the pin buffer (--local-latency):
# about 0.49 ps/um of BUFx24 tree over 700 um, the pin and leaf buffers, and the padding that
# matches the partition's own insertion of 195 to 254 ps.
# In the plan run, TOP_CLOCK_PLAN names busplan's plan.json, and every flop that busplan added
# hangs on the branch that the plan names for it (clock.branches).
set plan_path [expr {[info exists ::env(TOP_CLOCK_PLAN)] ? $::env(TOP_CLOCK_PLAN) : ""}]
clock_tree clk_core_root BUFx24_ASAP7_75t_R 150 32 200 [plan_branches $plan_path]
set target [balance_clock 20 BUFx2_ASAP7_75t_R 40 8 0]
detailed_placement
estimate_parasitics -placement
report_sink_spread

# Legalization moves padding and leaf buffers off the sinks' pins into free sites, and spread the
# owner's sinks from 25 ps to 260 ps, so the sinks are balanced once more on the legal placement,
# to the same target, with every round of pads legalized before the next estimate.
balance_clock 20 BUFx2_ASAP7_75t_R 40 4 1 $target 0
estimate_parasitics -placement
report_clock_latency -clock clk_core
report_sink_spread

# The stock setup repair removed 1,972 planned buffers on the plan run of aabf8ac, most of them
# hold delay ahead of stage flops and partition inputs, and hold repair then missed by 203 ps.
# Planned cells and their nets are therefore dont_touch through setup repair, and free again for
# hold repair, as at the place step.
source [file join [file dirname [info script]] keep.tcl]
set block [ord::get_db_block]
foreach name $::planned_cells {
  [$block findInst $name] setDoNotTouch 1
}
keep_planned_nets $block
repair_timing_helper -setup
foreach name $::planned_cells {
  [$block findInst $name] setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_sink_spread
check_placement -verbose
