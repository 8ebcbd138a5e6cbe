# Plan run (full size)

## busplan at eb604f1

`make top-plan TOP_THREADS=14` ran busplan on arrangement A's floorplan (reach 750 um, die
2903.5 x 2440.3 um, the rebuilt masters' views, `set_clock_latency 1800` on `clk_core`) with
`--local-reach 200 --local-latency 150 --hold-reach 5000`, on 14 threads: 567 s. The report is in
report_excerpt.txt.

    tree: degree 4, 4 nodes, round trip 19 < timeout 21 (service 2)
    total: 55 links, 52 open, 10260 flops, 56404 repeaters
    clock: below u_root/clk_core_o, 1800.0 ps slow (sdc) and 1223.9 ps fast (sdc x 0.680)

| status | links |
|---|---|
| closed: cfg_req (8 registers on its longest path), cfg_rsp (9), core_reset (6 on every branch) | 3 |
| staged and timed to close, open for a credit loop of 10 to 15 cycles > depth 8 (needs depth 10 to 15) | 52 |

Every link's predicted slack is at least 0.0 ps at both corners in both modes, with 2 to 9
stages. Every point-to-point link of the mesh needs at least two stages on this floorplan, so its
credit loop (6 + 2k) is at least 10 cycles against the buffer depth of 8: the specification's
depth and the floorplan's link lengths (0.64 to 2.27 reaches) contradict each other, and busplan
names the depth each pair needs. The open links are staged, committed and replayed, so their
timing is measured in the run.

At 068721b, with hold delay only within 60 um of a sink, 47 mesh links had such a plan, 4 had
none (the last hop missed setup by 510 to 545 ps, or no row site), core_reset had no common stage
count (branch t3 closed only at 4 stages, t6 only at 7), and the tree closed its timing but not
its round trip (21 >= 21): 10,594 flops, 69,276 repeaters. Before that commit the tree edges were
committed after the mesh links, whose stages beside u_tile_1_1 had taken the row sites that
cfg_req and cfg_rsp needed, and the root bus stayed unstaged (about -4 ns after the tree).

### The plan through the flow (aabf8ac)

`make top-plan TOP_THREADS=14` replayed the plan on the floorplan database (66,808 planned
cells, FIXED and dont_touch through placement), ran the stock place step (163 s, 18.3 GB in
legalization) and the tree step. The placement is in placement.png. The tree has 268 chains of
17 stages (2,813 buffers, 293 of them BUFx24) to the 12 partition pins and 256 flop groups, and
5,296 stage flops on 244 leaves beside their partitions' pins. Its 10,272 sinks spread from
1,579 to 3,382 ps below the mux output at the slow corner before padding and from 3,265 to
3,294 ps after it, against the 1,800 ps that the plan assumed (first read as counted from
`clk_func`, with 2,480 ps below the mux; doc/floorplan.rst, Clock tree). The
tree step's stock repair then started from

    setup  6072 endpoints, WNS -705.0 ps (host_req_ready), TNS -819,648 ps

and had reached iteration 3,000 after 37 minutes with the same worst endpoint (host paths, which
no plan touches) and TNS -770,145 ps. With about 1,480 ps more latency below the mux than
planned, a segment whose flops share nothing below the mux pays about 148 ps more derate at the
slow corner than the plan's
slack of 0 to a few ps allows, which would account for most of the 6,072 endpoints; they were not
listed one by one. The step was stopped there (iteration 3,023, TNS -769,709 ps) to leave the
machine's memory to the owner's detailed routing, so the run has no tree database, no routing, extraction, flat
timing, walker, corridor comparison or equivalence check, and no measured slack per link to set
against the predicted one.

### What moved the plan from no link to every link timed

| commit | change | timing-closed links | flops | repeaters |
|---|---|---|---|---|
| 6e66bd2 | common point at the mux for every segment | 0 | 0 | 0 |
| 3388495 | partition-end branches (reach 150 um, X 100 ps), port timing from the views | 0 | 0 | 0 |
| 15e27cc | the fast corner takes L times the trunk estimate's ratio (1,224 ps), not L | 34 | 4,112 | 28,368 |
| 34c90ed | local reach 200 um | 47 | 6,454 | 41,842 |
| 64b7921 | local latency 150 ps | 47 | 6,454 | 42,352 |
| 068721b | root tree committed first (staged, open for its round trip) | 47 | 10,594 | 69,276 |
| eb604f1 | hold delay ahead of any capture flop (`--hold-reach 5000`) | 52 and the 3 root-level buses | 10,260 | 56,404 |

Before 15e27cc the fast corner took the SDC's 1,800 ps as well, and hold on a segment between two
stage flops paid 180 ps of derate at the fast corner where the tree costs about 122 ps; no
segment between two stages had a window. At a local reach of 150 um the two end stages of a
670 um link lie within 150 um of their partitions' pins and the middle segment misses setup by
about 400 ps (flit_0_1_e alone: open at 150 um, two stages at 200 um). The same inputs with
`set_clock_latency` at 2,000 or 2,200 ps close no link (54 segments cannot close), so the plan
holds only where the built tree stays within 1,800 ps below the mux.

Most repeaters are hold delay. On flit_1_0_w (two stages) each bit has 2 INVx13, 11 BUFx24 and
2 flops; 7 of the BUFx24 stand at one point before the sink, because a tile input asks for
about 165 ps of early data delay (the view's hold constraint, the uncertainty, the skew
allowance and the derated local latency) where its last segment is 68 um long.

### Re-timing the masters under the plan's SDCs (R10)

`make top-plan` at eb604f1 timed each routed master under busplan's SDC of it
(build/top/plan/retime, flow/masters/report.tcl, one corner a session):

| master | slow setup | slow hold | fast setup | fast hold |
|---|---|---|---|---|
| tile | -42.9 ps (outputs) | -68.4 ps (inputs) | +130.3 ps | -17.1 ps (inputs) |
| bank | -57.9 ps (outputs) | -68.6 ps (inputs) | +119.8 ps | -14.5 ps (inputs) |
| root | +96.9 ps | -23.4 ps (inputs) | +266.8 ps | -8.8 ps (inputs) |

The routed masters miss the budgets that busplan wrote. At 068721b the tile's fast-corner hold at
n_flit_i needed 124.3 ps of external minimum delay in the master's own check (its 10 ps hold
uncertainty and the BUFx4 driving cell of flow/masters/constraints.sdc included), where busplan
wrote the view's hold constraint plus the plan's slack, 108.3 ps. busplan checks hold only at the
fast corner, as the requirements ask, and writes one `-min` value, which the master's slow-corner
check (larger clock insertion) misses by about 69 ps. The output `-max` budgets are met by the
view's arcs at no load, while the master is checked with 4 fF on every output. These three
mismatches were read from the reports and not fixed.

## Earlier state (6e66bd2 and 9d3e9c4)

busplan at 6e66bd2 planned the full-size arrangement A floorplan (reach 750 um, die 2903.5 x
2440.3 um, the masters' views and budget SDCs, `set_clock_latency 1800` on `clk_core` in the top
SDCs) with the inputs of `make top-plan`, on 2 threads: 47 s, 0.79 GB.

    total: 55 links, 55 open, 0 flops, 0 repeaters
    tree: degree 4, 4 nodes, round trip 6 < timeout 21 (service 2)
    reset: reset_cycles 32 > drain 8 (cfg_req and cfg_rsp to u_tile_0_0)

Every link is open for the same reason, a segment into a partition input with no window. For
flit_0_0_e (674 um) the report reads:

    no window: the segment from the last stage into the sink needs at least 421.1 ps of data
    delay at the fast corner for hold and allows at most 466.7 ps at the slow corner for setup
    in mode func, and the best chain that fits the rows (DFFHQNx1_ASAP7_75t_R and 15
    BUFx8_ASAP7_75t_R at the pin, no wire, 353.2 um2) is 625.9 ps late for 244.7 ps early, so
    the segment closes only if L is below 124 ps

Cause. busplan takes the common point of every launch and capture clock at the clock mux output
and derates the whole planned latency L on both clock paths (doc/busplan.rst, Clock latency
assumption). At L = 1,800 ps the derate alone costs 180 ps at each corner, and a partition input's
hold budget of 200 ps then asks for more minimum delay at the fast corner than setup allows at
the slow corner. The built tree matches the assumption: the chains share nothing below the root
buffer (doc/floorplan.rst, Clock tree), and the chains cannot be shorter than the root bus span
of 3.3 reaches.

What did not run. Because the plan has no change, its replay would leave the floorplan database
as it is, and the place, tree, routing, flat timing, walker, corridor, equivalence and mesh
simulation steps of `make top-plan` would repeat the nominal run; they were not run. There is no
per-link comparison with the owner's run and no cell count over links that both close.

## Dependence on L

The same inputs with the top SDCs' `set_clock_latency` replaced, busplan at 9d3e9c4 on 4 threads:

| L (ps) | closed / open | flops | repeaters | time | peak memory | open reasons |
|---|---|---|---|---|---|---|
| 1800 | 0 / 55 | 0 | 0 | 31 s | 793 MB | 55 no window |
| 800 | 0 / 55 | 0 | 0 | 112 s | 793 MB | 55 no window |
| 400 | 0 / 55 | 0 | 0 | 157 s | 793 MB | 55 no window |
| 250 | 0 / 55 | 0 | 0 | 193 s | 793 MB | 28 no window within the row room, 27 last hop |
| 100 | 1 / 54 | 84 | 341 | 244 s | 807 MB | 27 last hop, 27 credit loop partner |
| 0 | 9 / 46 | 408 | 6,268 | 340 s | 810 MB | 44 credit loop, 2 tree round trip |

At L = 100 ps only core_reset closes, with 7 stages a branch. At L = 0 the four 668 to 674 um
flit and credit pairs close with one stage (1,476 repeaters on each flit bus, most of them hold
delay), core_reset with 6 stages, 44 links need a credit loop of 9 to 13 cycles against a depth of
8, and the root-bus round trip is 22 cycles against a timeout of 21. The links into tile and bank
inputs close only for L below 92 to 278 ps, depending on the link and the room near its pins; at
L = 800 ps the inputs' `-min` budget would have to be at most 106 to 125 ps, where the abstracts'
own hold constraint at the tile inputs is 87 to 98 ps.
