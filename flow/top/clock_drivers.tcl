# driver pins from a clock pin up to clk_core_root, nearest first
proc clock_drivers {iterm} {
  set drivers {}
  for {set depth 0} {$depth < 400} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate; break }
    }
    if {$driver eq ""} break
    lappend drivers $driver
    set inst [$driver getInst]
    if {[$inst getName] eq "clk_core_root"} break
    set next ""
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} { set next $input; break }
    }
    if {$next eq ""} break
    set iterm $next
  }
  return $drivers
}
