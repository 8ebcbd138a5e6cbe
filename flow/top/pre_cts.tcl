# The clock chains are routed on M6 and M7 (flow/top/pre_grt.tcl), 12 ohm/um against the
# platform's clock wire estimate of 51. M6 is the slower of the two.
set_wire_rc -clock -layer M6

source [file join [file dirname [info script]] legalize.tcl]

# Planned cells and their nets are free again for the tree's repair and hold repair. They are
# PLACED as well, because repair_design resizes some of them and a FIXED cell that grew
# overlaps its neighbours, which stops the tree step's placement check (DPL-0033 on ten
# upsized tree repeaters and their neighbours in the plan run of eb604f1).
set block [ord::get_db_block]
set freed 0
set ::planned_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] getType] ne "BLOCK" && [$inst getName] ne "clk_core_root"} {
    $inst setDoNotTouch 0
    lappend ::planned_cells [$inst getName]
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} { $inst setPlacementStatus PLACED }
    incr freed
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
puts "pre_cts: $freed planned cells freed"

# the place step left the planned nets unrepaired, and the stage itself runs only timing repair;
# with no parasitics loaded repair_design sees no violation at all
estimate_parasitics -placement
repair_design_helper
detailed_placement
