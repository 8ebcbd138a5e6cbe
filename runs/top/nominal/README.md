# Nominal run (full size)

`make top-nominal` on the arrangement A floorplan at the measured reach of 750 um (die 2903.5 x
2440.3 um) with the masters' abstracts and budget SDCs at P = 750 ps. No stage is added, and every
step from placement on is the stock ORFS step, except for the top flow's own clock tree and the
measures that the die's size needs (doc/floorplan.rst). Figures below are from the flow's logs,
slow corner unless named.

## Run on the rebuilt masters (1df9e4e)

`make top-nominal TOP_THREADS=4` on the floorplan of the rebuilt masters, with the shared clock
chains of 1df9e4e, was stopped by hand at the start of routing to leave the machine's memory to
the plan run: place 202 s, tree step 424 s. The tree has 12 chains of 17 stages (158 buffers, 19
of them BUFx24) to the 12 partition pins, which spread from 1,653 to 2,318 ps below the mux output `clk_core_o` at
the slow corner before padding and from 2,302 to 2,322 ps after it. These figures were first
read as counted from `clk_func` (doc/floorplan.rst, Clock tree). The tree step's stock repair then read:

    setup  final | 161 resized | 368 inserted | WNS -5116.2 ps | 2884 endpoints (u_root/cfg_rsp_i[12])
    hold   362 hold buffers, worst slack +10.7 ps (u_root/host_req_wdata[0])

The root bus is unstaged in the nominal run, so its setup miss is the whole 2.3 mm of the
cfg_rsp collection. Nothing after the tree step ran.

## Attempts

| attempt | commit | stage | failure | cause | fix |
|---|---|---|---|---|---|
| 1 | cc48aed | place | DPL-0036 on 2 buffers (`wire91630`, `wire91631`) | repair_design put its buffers on the straight line through the compute-tile blockages, beyond the legalizer's search | 1 mm search in the detailed-place stage (cc48aed) |
| 2 | cc48aed | place | one legalization over a quarter of an hour, stopped | the search radius | move cells just outside their blockage first (4da8287): 17,963 cells moved, 29,359 legal in 177 s |
| 3 | 4da8287 | CTS | arrivals 3.4 to 5.4 ns, 1.7 ns slews; after the stage's repair setup -7,947 ps (`u_root/cfg_rsp_i[8]`), hold -469.6 ps after 1,895 hold buffers | the H-tree stopped at one level for 12 partition pins and reached them over wires of up to 2 mm | chains to every partition pin (12ad06e) |
| 4 | 12ad06e | global route | 23 GB, about 2.5 min an overflow iteration, stopped at iteration 12 | 15.6 million router cells of 0.57 um over the die | first global route on doubled M3/M4 tracks (5a79841) |
| 5 | 5a79841 | global route | DRT-0073 (no access point for `u_tile_0_0/e_credit_i[0]`) | pin access saw the doubled tracks | tracks doubled only around the first route (143c5f6) |
| 6 | b61d380 | global route | killed by the kernel's OOM killer in the stage's repair_design, 55 min in, at 24.3 GB | the owner's run was in the same step on the same machine | run again alone |

Attempt 6 routed globally in 48 min on 1.08 um cells (8 GB until the repair) and finished with
congestion:

    Layer   Resource   Demand    Usage   Max H / Max V / Total Overflow
    M3       4182431   675753   16.16%     0 /  2 / 14512
    M4       3075883   233091    7.58%     6 /  0 / 10597
    M5       6288325   622047    9.89%     0 /  1 / 23377
    Total   30812291  3253941   10.56%     8 /  3 / 56225
    [WARNING GRT-0115] Global routing finished with congestion.

## Clock tree and timing after it (attempt 6, b61d380)

The chains reached the 12 partition pins at 2380 to 2471 ps from `clk_func` before padding and
within 18 ps of each other after it (slow corner, placement parasitics). The stage's repair left
setup at -6,379 ps (`u_root/cfg_rsp_i[15]`, 2,884 endpoints), the unstaged response collection
into the root, as expected for a run without stages, and met hold (+10.1 ps) with 359 hold buffers.

## Flat timing of the tree step's database

Attempt 6's route step was killed before the repair after global routing finished, and the run
again was killed there too, by the kernel's OOM killer while flat timing of the owner's run took
13 GB beside it. No detailed route, extraction or timing after routing exists. The tree step's
database was written out with placement parasitics and timed flat with the partitions' routed
netlists and extracted parasitics (flow/sta/flat.tcl), the same way as the owner's
(runs/top/owner/full.md). Worst slack in ps:

| group | slow func setup | slow func hold | fast func setup | fast func hold |
|---|---|---|---|---|
| 52 point-to-point links, worst | -5,407.5 | +330.5 | -4,285.6 | +121.9 |
| links failing setup | 52 | 0 (hold) | 32 | 0 (hold) |
| cfg_req | -2,534.5 | +288.7 | -1,422.4 | +184.5 |
| cfg_rsp | -6,443.8 | +579.5 | -5,075.6 | +229.5 |
| core_reset | -2,470.3 | +238.6 | -1,444.4 | +105.2 |
| other paths of clk_core | -3.0 | +47.0 | +254.6 | +9.7 |
| other paths of hclk | -769.8 | +52.8 | -130.8 | -4.7 |
| max-delay paths (resets, host crossing) | -91.6 | | +219.5 | |

In the test mode (1,000 ps) every link still misses setup at the slow corner (worst -5,157.5 ps,
cfg_rsp -6,193.8 ps) and 4 links at the fast corner; no link misses hold. The host port misses its
budget by the same 770 ps in both runs (item 18 of the README's known issues). The walker found no
stage and every bit in place (flat_cts/walk.txt).
