# Owner's run

The owner's run is the fixed-interval baseline that busplan's cell count is measured against. Its
script (flow/owner/stage.tcl) takes each bus's shortest Manhattan path through the channels on a
5 um grid, from bit 0 of the driving pin to bit 0 of every receiving pin, and gives a branch of
length L exactly floor(L / R) stages, every bit of the branch the same. The stages stand one reach
apart. What is left of the length is split between the branch's two ends in the ratio of the
partitions' port budgets there (flow/sdc: 300 or 310 ps for an output, 690 ps for an input), so
the first stage sits about 0.3 of the leftover from the driving pin. A partition output leaves the
top level only its output budget, while a stage flop feeding a partition input has nearly the
whole period, because the partition's registers are clocked after its pin. Stage flops are
DFFHQx4_ASAP7_75t_R (not inverting), placed on the free row site nearest to their point, FIRM
(odb's name for a DEF FIXED cell) and dont_touch, with their nets dont_touch through the place
step (flow/top/keep.tcl). Repeaters and hold buffers are left to the stock repair. A port without
a budget stops the script.

| bus class | staging |
|---|---|
| point to point | one branch, source to sink |
| broadcast (cfg_req) | one branch per endpoint from the root's pin |
| collection (cfg_rsp) | one branch per endpoint to the root's pin, with the OR tree FIRM beside the root's response pins |
| balanced (core_reset) | every branch gets the largest count, a shorter branch takes its extra stages at the root |

## Where the responses are collected

On the 150 um run the responses were staged per endpoint ahead of OR gates that the placer put
wherever their loads pulled them, so the OR tree and its wire to the root formed one unstaged
segment (-697 ps). The script now finds the response OR gates (the OR cells in the fan-in of
u_root/cfg_rsp_i) and places them FIRM on the free sites nearest to the root's response pins, so
every endpoint's response is a plain link to the root, staged like any other. A register after
the OR tree was not added: with the tree beside the root pins it would stand a few um from the
root and add a cycle and 36 flops without shortening any wire. The segment that holds the OR gates
is the root end of each branch, which takes the input share of the leftover and is always shorter
than one reach. At the full size a branch whose root end comes close to one reach can still miss
by the tree's own delay (four OR2 levels, about 170 ps at the slow corner on the 750 um staging
below).

## Stage counts

| floorplan | stage flops | branches of the root bus (cfg_req / cfg_rsp stages) |
|---|---|---|
| 375 um, staged at 375 um | 3,120 | 2 0 0 2 2 1 1 3 3 3 2 |
| 375 um, staged at 750 um | 852 | 1 0 0 1 1 0 0 1 1 1 1 |
| full size (2903 x 2440 um), staged at 750 um, measured only | 3,252 | 1 0 0 2 2 1 1 3 2 2 2 |

Branches are listed in the bus file's order (the eight tiles, then banks 0 to 2). core_reset takes
the root bus's largest count on every branch: 3 at full size and on the 375 um staging, 1 on the
750 um staging. A reduced floorplan keeps the
link ranges in reaches only roughly, because the partitions do not scale with it: flit_0_1_s is
0.96 R at 375 um and 1.08 R at full size, and the root bus branches to tile (0,0) and bank 0 lose a
stage at full size. The counts were taken at commit 98f5315 and again at e568253, which moved
stages along their paths but changed no count.

## Development runs on the 375 um floorplan with the masters' views

`make top-owner TOP_REACH=375 TOP_BUILD=/var/cache/rabaul-bp/owner-dev/r375` (2 or 4 threads), or
the same target of a copy of flow/top.mk where stated, with the masters' LEF and Liberty views
(build/masters/views) and budget SDCs. A second build staged
the same floorplan at 750 um (flow/top/stage.sh run by hand with OWNER_REACH=750), so that its
unstaged segments come close to one reach at P as they will at full size.

Each run below was stopped by the failure in its last column, and the fix went into the next.
Runs 1 and 3 used flow/top as committed at the time; runs 4 and 5 used a copy of flow/top at
5fbffb2 under /var/cache/rabaul-bp/owner-dev/flow with the local changes named in the table. The
timing figures of the CTS stage are the stock repair's own (both corners in one session,
placement parasitics).

| run | stage.tcl | flow | CTS stage: setup WNS | CTS stage: hold WNS, hold buffers | stopped by |
|---|---|---|---|---|---|
| 1 | 98f5315 | cc48aed, stock tree | -783 ps (u_root/cfg_rsp_i) | -575 ps, 11,620, then RSZ-0060 | buffer limit in hold repair |
| 1, 750 um staging | 98f5315 | cc48aed | -1,828 ps (a response stage flop) | -712 ps, 11,895, then RSZ-0060 | buffer limit in hold repair |
| 3 | 98f5315 | 5a79841, chains to the partition pins | -510 ps (planned net left unbuffered) | -262 ps, 11,700 | terminated during global routing |
| 3, 750 um staging | 98f5315 | 5a79841 | -1,428 ps (u_root/cfg_rsp_i) | +11 ps, 14 | terminated during global routing |
| 4 | 98f5315 | 5fbffb2 copy, parasitics before repair_design | -175 ps (u_root/cfg_rsp_i) | -106 ps, 5,772 | replaced by run 5 |
| 5a | e568253 | as run 4 | -377 ps (u_root/cfg_rsp_i) | -177 ps, 2,503 | 885 overflowing gcells on the dead stock tree |
| 5 | e568253 | as run 4, dead clock cells removed | -368 ps (u_root/cfg_rsp_i) | -176 ps, 2,516 | hold repair of the global-route stage too slow |

Run 5 went on into the global-route stage, which routed with no overflow after three extra
iterations. Its repair then inserted 365 buffers on 339 slew violations, left setup WNS -447 ps
(u_root/cfg_rsp_i[24], 1,204 endpoints) after about 20 minutes, and its hold repair advanced at
about nine endpoints a minute with 1,111 to go, so the run was stopped there and did not reach
detailed routing. For the checks, its CTS database was routed again by the stock global-route
step with that repair skipped (SKIP_INCREMENTAL_REPAIR = 1, a development shortcut), and the
copy's top-check-owner_pl target ran the walker, flat timing (partition netlists and parasitics, all
four scenes) and the link table on it. The top level's parasitics are placement estimates with
the clock on M5 (estimate_parasitics -placement after set_wire_rc -clock -layer M5), because the
global-route estimate of this database left more than 1,000 pins without a route (EST-0026) and
put a stage flop's clock 2.1 ns early. The figures are therefore estimates, not sign-off.

| scene | buses failing setup | worst setup | buses failing hold | worst hold |
|---|---|---|---|---|
| slow, func | 41 of 55 | -381.7 ps (cfg_rsp) | 1 | -6.0 ps (flit_2_0_n) |
| fast, func | 3 | -216.8 ps (cfg_req) | 2 | -158.0 ps (core_reset) |
| slow, test | 5 | -131.7 ps (cfg_rsp) | 1 | -6.0 ps (flit_2_0_n) |
| fast, test | 0 | +33.2 ps (cfg_req) | 2 | -158.0 ps (core_reset) |

- Walker (walk_r375.txt): every bit of every bus agrees, 0 failures; 3,120 stage flops and
  8,608 repeaters and hold buffers on bus paths. The CTS stage inserted 2,516 hold buffers.
- Link table (links_r375.txt): global route overflow 0 / 0 / 0; no detailed-route DRC report, so
  the table's script exits with an error, as it must.
- Other paths at the slow corner in func mode: clk_core +6.2 ps setup, hclk -43.1 ps setup.
- In flat timing the partitions' clock pins are up to about 260 ps apart (tile (0,0) against
  tile (1,0)), while OpenROAD's own estimate of the same database puts all twelve within 26 ps.
  The cause was not found. flit_0_0_e, a 290 um link with no stage, fails setup by -144 ps
  because its capture clock arrives about 300 ps before its launch clock; the other links were
  not traced one by one. 36 of the 41 pass in test mode (1,000 ps), so these figures say more
  about the clock than about the staging.

The owner's run therefore does not close on the reduced floorplan. The root bus (cfg_req,
cfg_rsp, core_reset) fails setup in every scene but fast test, and most mesh and bank links fail
setup in func mode at the slow corner. Hold fails on three buses: core_reset (-158 ps at the fast
corner, from the last extra stage at the root to a branch's own stage), cfg_rsp (-10 ps) and
flit_2_0_n (-6 ps).

Run 2 (98f5315, a local balance of the stock tree) went through the CTS stage, but its 750 um
twin failed global routing with 850 overflowing gcells on one register-tree net that joined two
channels outside its bounding box, and run 2 itself had three such nets when it was stopped. The
chains of 12ad06e and 8fd2395 replaced that tree. Runs 4 and 5 needed two more changes in the CTS
stage, both local: repair_design on the freed planned nets with placement parasitics (without
them it repaired none of 9,455 nets), and removal of the stock tree's dummy loads and of the
buffers they keep alive (137 cells in run 5).

What the runs showed about the staging itself:

- With the top-level tree at 2.0 to 2.4 ns and its common point at clk_core_root, every segment
  pays the 5% derate on about 1.5 ns of clock path at each end, about 150 ps at the slow corner.
  On the 375 um floorplan that is the largest single loss on the root bus.
- A tile output reaches its pin about 390 ps after the tile's clock pin at the slow corner
  (internal insertion 256 ps plus clock to output), so the top level has about 310 ps after a
  partition output and, since the partition captures its inputs after its own insertion delay,
  about 800 ps before a partition input. The port budgets (300 and 690 ps) stand in about the
  same ratio, which is why e568253 splits the leftover by them instead of halving it. On the
  response bus the receiving end also holds the OR tree, and the split lengthens it: the root end
  of tile (0,1)'s response branch went from 0.98 R to 1.37 R, and that branch set the CTS stage's
  worst slack in run 5 (-368 ps against -175 ps with halving in run 4). The script does not yet
  count the OR tree against the root's input budget.
- Stock repair_design buffers a planned net along its Steiner tree, which crosses compute tiles.
  The legalizer then moves those buffers to the tiles' edges and leaves one long unbuffered hop:
  370 to 400 ps on single hops of the response bus in runs 3 and 5.
- On the 750 um staging the stock RVT repair took 797 ps over 660 um (u_tile_1_1 to the root's
  response pins), 1.2 ps/um against the reach table's 0.72 ps/um with LVT inverters. 5a79841 lets
  the top repair with LVT cells, but the floorplan database holds only the RVT LEF library, so
  run 5 still had no LVT cell (69,347 RVT cells in its CTS database).

## Full-size runs of this build (rebuilt masters)

`make top-owner` on the floorplan of the rebuilt masters, 6 threads, each from the same start
database (3,252 stage flops) and placement (126 to 196 s, 17.7 GB), with the clock tree of the
commit named:

| clock tree | chains | balanced (slow, below clk_core_o) | setup after the tree's repair | hold after it | next step |
|---|---|---|---|---|---|
| 29450ac, 100 um on M5, not shared | 177 chains of 25 stages, 4,425 buffers | 2,878 to 2,905 ps before legalization | -1,390.2 ps, 6,072 endpoints (u_root/cfg_rsp_i[19]) | -18.2 ps after 631 hold buffers | first global route, then its repair stopped by hand (7,000 of 36,962 nets in 20 min, 24 GB) |
| 1df9e4e, 150 um on M6, shared | 177 chains of 17 stages, 1,770 buffers (214 BUFx24) | 2,686 to 2,711 ps before legalization, 2,720 to 2,980 ps after | -1,305.4 ps, 6,027 endpoints (u_root/cfg_rsp_i[19]) | -14.2 ps after 638 hold buffers | first global route with no repair after it: 0 overflow, 3,756,435 um; detailed routing killed by the kernel's OOM killer at 20% (26.3 GB, beside a 12 GB busplan trial and a 16 GB tree step) |

The worst setup path ends at the same response input of the root in both, and the faster tree
took 85 ps off it.

The same run with the tree step of aabf8ac (freed planned flops PLACED before the repair), on 10
threads, went through routing:

| step | elapsed | peak memory | result |
|---|---|---|---|
| place | 144 s | 17.7 GB | passed |
| tree and repair | 347 s | 16 GB | balanced 2,686 to 2,711 ps before legalization; setup -1,271.1 ps, 6,015 endpoints (u_root/cfg_rsp_i[19]); hold +3.8 ps after 627 hold buffers |
| first global route, no repair after it | about 5 min | | 0 overflow, 3,752,448 um |
| detailed route | 4,786 s | 29.0 GB | 4 violations left after 58 iterations (3,644 after the first, 323 after the second), 3,655,481 um, 300,059 vias |

The 4 violations are two shorts to VDD on M5 at (1340.9, 833.4) um, on nets net13446 and
net31107, and their two end-of-line keep-outs (5_route_drc.rpt). The final step's OpenRCX
extraction wrote 6_final.spef (34,818 nets); the step was stopped after it, before its reports
and the GDS merge.

Flat timing of the routed, extracted chip (flow/sta/flat.tcl, top and every partition's routed
netlist and parasitics, one corner a session, both modes; flat_routed/ holds the four tables):

| corner, mode | worst link setup | links missing setup | worst link hold | links missing hold | other clk_core paths (setup / hold) | hclk |
|---|---|---|---|---|---|---|
| slow, func | -2,135.5 ps (cfg_req) | 54 of 55 | -662.0 ps (flit_2_0_w) | 15 | -7.4 / +47.0 ps | -449.8 ps |
| fast, func | -1,469.9 ps (cfg_req) | | -641.6 ps (flit_2_0_w) | 22 | +253.3 / +3.8 ps | +94.9 ps |

The bus walker (flow/walker/walk.tcl) on the routed netlist found no bus with a lost stage or an
odd inversion count (failures 0). The misses are larger than after the tree step (-1,271 ps).
The skipped repair after global routing, the routed wires and the flat reading of the
partitions' clock pins (README, Known issues) all bear on that, and were not separated. DRC by
signoff and the per-link table of flow/top/linktable.tcl were not run.


## Full-size run (earlier build)

A full-size owner's run that reaches detailed routing is still to come. The first attempt
(full.md, stage.tcl 98f5315, 3,252 stage flops) was stopped in the repair after global routing,
with every link missing setup in its tree step's flat timing. Besides the two CTS-stage changes of
runs 4 and 5, a full-size run needs the LVT LEF library in the floorplan database and a
global-route repair that finishes. Since e568253 the script reads the partitions' budget SDCs
(flow/sdc, or OWNER_SDC_DIR), which the owner's start stamp should then list among its inputs.

## Development run at 150 um with stand-in views

`make top-owner TOP_REACH=150` at commit 9e503d7, with the stand-in views, a 400 ps period and the
older script (stages at every reach from one end, responses staged ahead of the OR gates). Its
figures below are superseded by the runs above; the failures and fixes still stand.

| stage | elapsed | peak memory | result |
|---|---|---|---|
| owner's script | 1:00 | | 2,600 flops; channel paths 45 to 345 um on mesh links, 460 to 490 um on the root bus |
| place | 2:40 | 1.4 GB | passed (after the fix below) |
| CTS and repair | 1:06 | 1.3 GB | 279 setup buffers, 4,179 hold buffers; setup WNS -417 ps (u_root/cfg_rsp_i), hold WNS +2.5 ps |
| global route | 19:02 (3:35 of routing) | 3.2 GB | 0 overflow after 7 congestion iterations, 724,434 um on 11,214 nets |

| attempt | failure | cause | fix |
|---|---|---|---|
| 1 | place step stopped: ODB-1211, RSZ-3006 | odb refuses to buffer a net before a dont_touch load, and timing-driven repair_design treats it as fatal | planned nets dont_touch through placement, cells and nets freed in PRE_CTS_TCL (271f183) |
| 2 | CTS stage: DPL-0036 on 19 clock buffers | CTS put branch buffers in blockages, beyond the legalizer's default reach | legalizer reach of 1 mm in the CTS and global-route stages (010f8d1) |
| 3 | CTS stage: RSZ-0060 (buffer limit) after 5,667 hold buffers, setup WNS -1,352 ps, hold WNS -1,405 ps | 1.7 ns of skew from the obstruction-aware register tree | CTS without obstruction awareness (9e503d7) |

The checks (walker, flat timing, link table) ran on that run's globally routed database with the
stage's repair skipped (links_after_grt.txt, walk_after_grt.txt): every bit of every bus agreed,
and the root response bus failed setup by 697 ps through the unstaged OR tree, which led to the
change above.
