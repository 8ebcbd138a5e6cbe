# Plan run: the tree with the floor-following balancing, and the routing layers (6f22dd7 and after)

Run by hand on the databases of the plan run of 32312dc (busplan plan of the source of 0cbc53a),
each stage in a work folder of its own with the ORFS stage command that `make top-plan` uses.
These are estimates before detailed routing, not sign-off.

## Tree step with the balancing of 6f22dd7

ORFS `do-cts` with flow/top/post_cts.tcl on the plan run's 3_place.odb (cts_excerpt.txt): 21 min,
16.6 GB. The first round's target fell from 2,765.8 ps to the floor of 2,641.4 ps after one
restart and ended at 2,652.7 ps; the step ends with the sinks at 2,632.8 to 2,670.7 ps after the
`clk_func` edge, against 2,744 to 2,797 ps at 32312dc, so about 1,850 to 1,880 ps below the mux
output (786.9 ps), 50 to 80 ps over the planned 1,800 ps, with a spread of 38 ps against 53 ps
and busplan's 20 ps. The setup repair found 2,383 failing endpoints (2,963 at 32312dc) and
stopped at -666.5 ps on the same host path; hold repair inserted 502 buffers and ended at
+10.4 ps. check_clock: 174 of 377 segments over their planned clock cost at the slow corner
(207 at 32312dc), worst 259.7 ps against 200 ps, and 84 at the fast corner (93), worst 227.3 ps
against 142.4 ps.

## Layers of the planned nets

busplan times its corridors on M4 to M7 (`--layers`). The global route of 32312dc, with signals
allowed on M2 to M7, put about two thirds of the planned nets' guide length on M2 and M3 (guides
in 5_1_grt.odb: M2 1.56 m, M3 1.05 m, M4 0.38 m, M5 0.77 m, M6 0.22 m, M7 0.07 m, read by a
script not kept in the repository); the router's own demand table is grt_m2_congestion.txt.
M2 and M3 carry 36 to 46 ohm/um, M4 to M7 12 to 20 (the platform's setRC.tcl).

The same global route was run again with flow/top/post_grt.tcl, which writes the routes'
parasitics inside the routing session (the route was the same, 4,158,500 um, 0 overflow, 15 min,
24.3 GB). Flat timing on them (flat_m2_slow_func.txt, flat_m2_fast_func.txt): 38 of 55 buses
miss setup at the slow corner (worst -224.9 ps), against 33 (worst -112.0 ps) on placement
estimates; at the fast corner one bus misses setup (-11.2 ps) and one misses hold (-63.2 ps).
flow/sta/terms.py (terms_m2_slow_func.txt): over the 54 planned worst segments the data path
takes a median 42.8 ps more than busplan's model (8.6 ps on placement estimates), up to 153.9 ps,
and the clock a median 15.4 ps more.

## Signals on M4 to M7

On the tree of 6f22dd7, a global route with signals on M4 to M7 (clock M6 to M7), M3 and M4 at
twice their pitch as in flow/top/pre_grt.tcl, ended its tenth extra iteration with 20,566
overflow in the horizontal channels beside the root and was stopped. With M4 at its own pitch
the overflow fell from 839 after five extra iterations to 48 after 25, and the route ended its
30 iterations with 211 (grt_m4_congestion.txt: M6 113, M7 60, M4 35, M5 3), 51 min and 33.6 GB
with pin access. The stock step's incremental route after power recovery then stopped on that
overflow (GRT-0116). With that route skipped (flow/top/pre_grt.tcl, where repair and power
recovery are off) a third attempt with 10 congestion iterations (12 min of routing) passed it, and
the step then stopped after its antenna repair (0 net and 0 pin violations found), whose
`estimate_parasitics -global_routing` found no routes (EST-0005); the second attempt had stopped
the same way after adding `-allow_congestion` to the incremental route.

The fourth attempt, with the antenna repair off as well (`SKIP_ANTENNA_REPAIR=1`, as the plan run
now has in flow/top.mk; the platform has no antenna diode, GRT-0246), routed with 30 congestion
iterations and wrote the routes' parasitics and netlist in its session: 211 overflow again (M6
113, M7 60, M4 35, M5 3, in single-track spots beside the root's configuration pins, about x 850
um, y 1,700 to 1,820 um), 4,194,580 um, 47 min, 18.5 GB.

### Where the planned nets run

flow/top/guide_layers.awk on the two routes' guides (guides.txt): with signals on M2 to M7, 37%
of the planned nets' guide length lay on M2 and 25% on M3; with signals on M4 to M7, 40% lies on
M4, 37% on M5, 9% on M6 and 7% on M7, and M1 to M3 keep only the pins' via stacks (2.3% each).

### Timing on the routes' parasitics

Flat timing (flow/sta/flat.tcl, the partitions' routed netlists and parasitics, one corner a
session) on the M4 to M7 routes' parasitics (flat_m4_slow_func.txt, flat_m4_fast_func.txt):

| route | slow func: setup misses (worst) | slow func: hold misses | fast func: setup misses | fast func: hold misses (worst) |
|---|---|---|---|---|
| 32312dc, tree of 32312dc, M2 to M7 | 38 of 55 (-224.9 ps) | 0 | 1 (-11.2 ps) | 1 (-63.2 ps) |
| tree of 6f22dd7, M4 to M7 | 9 of 55 (-199.9 ps, cfg_req) | 1 (-90.3 ps, cfg_req) | 0 | 3 (-50.0 ps, cfg_req) |

The test mode has no setup miss and the same hold misses. Other clk_core paths: +0.6 ps setup at
slow, +12.2 ps hold at fast; the host clock's paths (hclk, which no plan touches) miss setup by
324.2 ps at slow. The two routes differ in their trees as well as their layers, so the table does
not separate the two causes.

flow/sta/terms.py (terms_m4_slow_func.txt) over the 52 planned worst segments: the data path now
takes a median 41.1 ps less than busplan's model (42.8 ps more on M2 to M7), and the clock a
median 0.8 ps more (15.3 ps more). The six mesh links that miss (credit_1_0_e, credit_1_1_e,
flit_0_0_e, flit_1_0_e, flit_2_0_w, flit_2_1_w, by 2.6 to 41.2 ps) all miss through the clock
term (25.6 to 61.0 ps over the plan), with their data paths within the model. The three root-level
buses miss by more: cfg_req through the clock (+185.7 ps), cfg_rsp through the data (+102.0 ps),
core_reset through both.

### The routed clock against the tree step's estimate

The tree step balances on placement estimates of the clock wires (`set_wire_rc -clock -layer
M6`). The sinks' slow arrivals on the same database (flow/top/load_slow.tcl with the partitions'
views), on that estimate and on the routes' parasitics:

| parasitics | flops | earliest | 1st percentile | median | 99th percentile | latest |
|---|---|---|---|---|---|---|
| placement estimate | 10,260 | 2,394.7 | 2,395.7 | 2,408.7 | 2,428.5 | 2,432.6 |
| global routes, M4 to M7 | 10,260 | 2,344.4 | 2,349.6 | 2,380.1 | 2,423.5 | 2,589.7 |

On the routes most sinks arrive 20 to 60 ps earlier than estimated, by different amounts, so the
spread between the 1st and 99th percentiles grows from 33 to 74 ps. A few sinks beside the root
arrive later: bp_cfg_req_n2c0_b34 by 169.6 ps, on a BUFx2 pad that drives 37.9 fF through a route
up to M6 in the congested spot beside the root. This is the clock term of the misses above. The
tree is not balanced again after global routing.
