# The clock is estimated on M6 and routed on M6 and M7 (flow/top/pre_cts.tcl). Signals take
# TOP_SIGNAL_LAYERS, M2-M7 unless a run gives its own. busplan times its corridors on the layers of
# its --layers option (M4-M7), but the router, free to use M2 and M3 at the platform's adjustment
# of 0.25, put about two thirds of the planned nets' guides there on the plan run of 32312dc, at
# 36 to 46 ohm/um against 12 to 20 on M4 to M7, and on those routes' parasitics the planned
# segments' data paths took a median 42.8 ps more than busplan's model.
# With signals on M4 to M7 alone (a route with 211 overflow, whose planned data paths then took a
# median 41.1 ps less than the model), detailed routing stopped in its first pass with DRT-0255
# (no path from a pin's access points within its guide) in a crowd of stage cells beside
# u_bank_0's clock pin: the guides gave each pin one routing cell of M1 to M3 to climb through.
# TOP_LOW_LAYER_ADJUSTMENT (LAYER=ADJUSTMENT, comma-separated) therefore keeps M2 and M3 open to
# signals with most of their capacity taken out of the global router's count, so that long
# routes climb to M4 to M7 and pins keep their escape below.
set ::signal_layers [expr {[info exists ::env(TOP_SIGNAL_LAYERS)] && $::env(TOP_SIGNAL_LAYERS) ne "" ? $::env(TOP_SIGNAL_LAYERS) : "M2-M7"}]
set ::clock_layers M6-M7
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set ::low_layer_adjustment {}
if {[info exists ::env(TOP_LOW_LAYER_ADJUSTMENT)]} {
  foreach word [split $::env(TOP_LOW_LAYER_ADJUSTMENT) ", "] {
    if {$word eq ""} continue
    if {![regexp {^(M[0-9])[=:]([0-9.]+)$} $word -> layer adjustment] || $adjustment > 1} {
      error "pre_grt: TOP_LOW_LAYER_ADJUSTMENT takes LAYER=ADJUSTMENT words, not '$word'"
    }
    lappend ::low_layer_adjustment $layer $adjustment
  }
}
foreach {layer adjustment} $::low_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# That did not keep long routes up: at M2=0.8,M3=0.6 the router still ran whole planned repeater
# nets of 110 to 130 um on M2 (24% of the planned guide length on M2 and M3), and their data paths
# took up to 135.7 ps more than the model. OpenROAD gives a layer range of its own to one kind of
# net only, a clock net that reaches no register's clock pin. With TOP_PLANNED_LAYERS the planned
# nets, every signal net with a pin on a cell that busplan's replay added (names bp_...,
# doc/busplan.rst), are therefore routed again on that range once the first route is done and the
# clock balanced on it (flow/top/post_grt.tcl): they are marked as clock nets, the clock range is set to TOP_PLANNED_LAYERS, and an incremental
# route takes them up again, while every other net keeps its first route, M2 and M3 included for
# the pins' escape. Marked for the first route instead, they shared the clock range with the
# tree's own nets, which then ran on M4 and M5 among them, and the sinks arrived up to 580 ps
# later than on M6 and M7. They are signal nets again after their route.
set ::planned_route_nets {}
set ::planned_layers [expr {[info exists ::env(TOP_PLANNED_LAYERS)] ? $::env(TOP_PLANNED_LAYERS) : ""}]
if {$::planned_layers ne ""} {
  set block [ord::get_db_block]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match bp_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lappend ::planned_route_nets $net
    }
  }
  if {[llength $::planned_route_nets] == 0} {
    error "pre_grt: TOP_PLANNED_LAYERS is set, but no net has a pin on a planned cell (bp_...)"
  }
  puts "pre_grt: [llength $::planned_route_nets] planned nets to route again on $::planned_layers"
}

# The planned nets routed again on their own layers, by flow/top/post_grt.tcl once the clock is
# balanced on the first route. An incremental route takes up again only the
# nets whose pins moved: a pin disconnected and connected again, with the net's guides cleared,
# left every planned net on its first route (58% of their guide length on M2 and M3). One pin of
# each planned net is therefore disconnected in one incremental route and connected again in a
# second, which routes each such net again whole.
proc ::route_planned_nets {} {
  set_routing_layers -signal $::signal_layers -clock $::planned_layers
  set held {}
  ::stock_global_route -start_incremental
  foreach net $::planned_route_nets {
    $net setSigType CLOCK
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    lappend held $iterm $net
  }
  ::stock_global_route -end_incremental -allow_congestion
  ::stock_global_route -start_incremental
  foreach {iterm net} $held {
    $iterm connect $net
  }
  ::stock_global_route -end_incremental -allow_congestion
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach net $::planned_route_nets { $net setSigType SIGNAL }
  puts "pre_grt: [llength $::planned_route_nets] planned nets routed again on $::planned_layers, signal nets again"
}

source [file join [file dirname [info script]] legalize.tcl]

# The global router's cell is 15 tracks of the middle of M2, M3 and M4, 0.57 um here, and its
# grid over the 2.9 x 2.4 mm die took 23 GB and minutes an overflow iteration, most of it over
# blockages. The first global route therefore sees M3 and M4 at twice their pitch, which makes
# the cell 1.08 um (7 GB and four times faster on the nominal netlist, with half the M3 and M4
# capacity counted in the channels). The tracks are put back at once, because pin access and
# detailed routing need the partitions' M4 pins on track; the incremental routes of the repair
# steps keep the router's first grid.
# Where signals start at M4, M2 and M3 carry a low-layer adjustment, or planned nets have layers
# of their own, M4 keeps its own pitch: at half its capacity the first global route of the plan
# run on M4 to M7 still overflowed by 20,566 after ten of its extra iterations, in the horizontal
# channels beside the root.
proc ::set_m3_m4_pitch {factor} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layers [expr {[string match M4-* $::signal_layers] || $::low_layer_adjustment ne "" || [llength $::planned_route_nets] ? {M3} : {M3 M4}}]
  foreach layer $layers {
    odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
  }
  make_tracks M3 -x_offset 0.009 -x_pitch [expr {0.036 * $factor}] -y_offset 0.009 -y_pitch [expr {0.036 * $factor}]
  if {"M4" in $layers} {
    make_tracks M4 -x_offset 0.009 -x_pitch [expr {0.036 * $factor}] -y_offset 0.012 -y_pitch [expr {0.048 * $factor}]
  }
}

if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    # The stock step routes again incrementally after its power recovery. With the repair
    # skipped and RECOVER_POWER at 0 nothing has changed by then, and on a first route that kept
    # overflow (211 on the plan run on M4 to M7) the incremental route stopped the step
    # (GRT-0116). It is therefore skipped where power recovery is off. The step's antenna repair
    # on that route then left no routes for the parasitics (EST-0005); the plan run skips it
    # (SKIP_ANTENNA_REPAIR in flow/top.mk).
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      if {[info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) == 0 && $::env(SKIP_INCREMENTAL_REPAIR)} {
        puts "pre_grt: $args skipped, nothing to route again"
        return
      }
      return [::stock_global_route {*}$args]
    }
    set_m3_m4_pitch 2
    set failed [catch {::stock_global_route {*}$args} message]
    set_m3_m4_pitch 1
    if {$failed} { error $message }
  }
}
