# The top-level clock at both corners on the routed plan run of 9382abb

The top-level tree of `clk_core` (doc/floorplan.rst, Clock tree) is a trunk of BUFx24 buffers from
`clk_core_root` to every partition pin and tap, with local trees and leaves below, and 12,786
BUFx2 pads that balance its 10,260 flops at the slow corner. busplan plans every segment between
two stage flops with its common point at `u_root/clk_core_o` and clock terms of 200 ps at the slow
corner ((late - early) x 1,800 ps + 20 ps of skew allowance) and 142.4 ps at the fast corner
((late - early) x 1,223.9 ps + 20 ps), the fast latency being 0.680 of the slow one
(doc/busplan.rst, Clock latency assumption). On the routed, extracted chip of 9382abb the hold
misses between stage flops come from the clock, and this record measures why.

The tree was traced on 6_final.v and 6_final.spef (one extraction, which serves both corners)
with chip_func.sdc, the RVT Liberty of each corner and the partitions' views of that corner, one
corner and one delay (late or early) a session: four OpenSTA sessions of 71 to 91 s and 0.7 GB.
flow/sta/clock_corners.py then reads the four trees and plan.json. Its clock terms equal those
of OpenSTA's own checks in the flat timing of that run (launch and capture clock arrival and the
reconvergence credit) on all 95 hold and 143 setup paths between top-level flops in its reports,
within 0.02 ps. Figures are OpenSTA's derated arrivals after the `clk_func` edge, or below
`u_root/clk_core_o`, in ps. Early arrivals were read from OpenSTA and not scaled from the late
ones, because its early slews come out a few percent lower: an early pad takes 0.88 of its late
delay, against 0.905 from the derates alone.

## Sinks at the two corners

| late arrival of the 10,260 flops | p1 | median | p99 | p1 to p99 |
|---|---|---|---|---|
| slow, after the edge | 2,257.9 | 2,387.3 | 2,488.1 | 230.3 |
| slow, below the mux | 1,800.9 | 1,930.4 | 2,031.2 | 230.3 |
| fast, after the edge | 1,218.2 | 1,466.0 | 1,656.5 | 438.3 |
| fast, below the mux | 918.4 | 1,166.3 | 1,356.7 | 438.3 |
| fast / slow below the mux | 0.502 | 0.606 | 0.686 | |

The spread at the fast corner is almost twice the slow one. Cell delay falls to about half at the
fast corner (pads 0.504, trunk buffers 0.538, leaves 0.528) while wire delay stays (trunk wires
0.978), and the balancing traded the two one for one at the slow corner: a sink near the root
carries some 60 pads and little wire, a far sink up to 17 trunk stages and 550 ps of trunk wire
and few pads. At the fast corner the first lose half their padding and arrive about 380 ps before
the second.

| pads on the path | sinks | trunk stages | slow trunk wire | slow below the mux | fast below the mux | fast / slow |
|---|---|---|---|---|---|---|
| 0 to 9 | 995 | 17 | 550.6 | 1,975.0 | 1,337.5 | 0.676 |
| 20 to 29 | 1,695 | 11 | 359.9 | 1,940.6 | 1,188.1 | 0.613 |
| 40 to 49 | 1,434 | 7 | 230.6 | 1,904.8 | 1,091.0 | 0.566 |
| 60 to 69 | 1,110 | 1 | 20.0 | 1,862.0 | 955.5 | 0.513 |

(medians; all bins in corners.txt.) Fitted over all sinks, with trunk wire as the slow delay of
the trunk's wires on the sink's path:

| model of the fast latency below the mux | residual p1 to p99 | R^2 |
|---|---|---|
| 0.491 x slow pad delay + 0.564 x slow delay of the other cells + 0.955 x slow wire delay | -11.1 to 7.2 | 0.999 |
| 932.6 + 0.719 x slow trunk wire | -73.7 to 75.9 | 0.911 |
| 1,109.4 - 2.5 x pads - 19.1 x trunk stages + 0.991 x slow trunk wire | -51.7 to 71.7 | 0.932 |

A sink's fast arrival follows its trunk wire. Once the wire is known, the pad count adds almost
nothing, because the slow balance ties pads and trunk together. Note that the slow spread of
230.3 ps is itself the extraction's (runs/top/plan/layers/clock_gap.txt): the tree was balanced
on the global routes' parasitics.

## Segments between stage flops

For each of the 225 segments the bits of the two registers are paired, the deepest pin shared by
the two clock paths is found, and the term of the worst pair is taken as OpenSTA does: at the fast
corner the late capture less the early launch latency below that pin (hold), at the slow corner
the late launch less the early capture latency (setup). Each term is a skew plus a derate part,
the late less early latency of one side below the common pin, which busplan plans as 122.4 ps at
fast and 180 ps at slow. segments.txt holds every segment with its arrivals at both corners.

| 225 segments | fast hold term | slow setup term |
|---|---|---|
| plan | 142.4 | 200.0 |
| min / median / max | -77.0 / 110.6 / 288.6 | -17.5 / 177.0 / 350.6 |
| over plan | 73 | 75 (22 of them over at both corners) |
| derate part, median | 94.2 | 185.1 |

The worst bits share only the trunk: 220 of 225 have a trunk buffer as their common pin, 37 of
them `clk_core_root` itself. The two flops of a segment hang on different parts of the tree (a
partition's local tree, a tap, or a leaf straight off the trunk), which meet only there. At the
fast corner the derate part stays under plan (the tree is faster at fast than busplan's
0.680 x 1,800 ps, since the pads shrink to half), so the misses are skew. On the 73 misses the
skew is a median 92.3 ps: 24.5 ps is the slow skew at the pads' ratio of 0.491 and 70.2 ps is
the corners' part, which equals 0.601 x the capture side's excess of slow wire delay below the
common pin (r 0.995 over all 225). On 63 of the 73 the capture side has both more trunk stages
and more wire, and both sides carry pads (a median 49 launch, 35 capture). Two have pads on the
launch side only:

| segment | common pin | hold | skew | of it slow / corners | derate | pads | trunk stages | slow wire |
|---|---|---|---|---|---|---|---|---|
| flit_3_0_n_s1 -> s2 | clock_tree_8 | 288.6 | 179.2 | 47.2 / 132.0 | 109.4 | 18 / 0 | 8 / 12 | 308 / 499 |
| credit_3_1_s_s1 -> s2 | clock_tree_8 | 284.9 | 176.0 | 45.7 / 130.3 | 108.9 | 18 / 0 | 8 / 12 | 308 / 496 |
| flit_2_0_w_s2 -> s3 | clock_tree_34 | 252.1 | 145.2 | 53.8 / 91.3 | 107.0 | 66 / 53 | 0 / 3 | 21 / 191 |
| cfg_req_n3c1_s1 -> s2 | clock_tree_34 | 250.1 | 141.4 | 57.9 / 83.5 | 108.8 | 65 / 53 | 0 / 3 | 37 / 194 |
| flit_1_0_n_s2 -> s3 | clock_tree_37 | 244.4 | 148.8 | 62.6 / 86.2 | 95.6 | 41 / 30 | 4 / 6 | 102 / 262 |
| cfg_req_n0c2 -> n3 | clk_core_root | 232.6 | 122.0 | 57.8 / 64.1 | 110.6 | 65 / 61 | 1 / 0 | 20 / 136 |

(launch / capture below the common pin; the first twenty are in corners.txt.) At flit_3_0_n the
launch leaves the trunk at clock_tree_8 for clock_tree_21 and a padded branch to tile (3,0)'s
local tree, and the capture follows the trunk down twelve more stages to a tap. OpenSTA's report
of that bit in the flat timing:

     1.92 1352.59 ^ bp_flit_3_0_n_s1_b61/CLK (DFFHQx4_ASAP7_75t_R)
     5.02 1716.76 ^ bp_flit_3_0_n_s2_b61/CLK (DFFHQx4_ASAP7_75t_R)
   -76.37 1650.39   clock reconvergence pessimism
  -107.77   slack (VIOLATED)

At the slow corner the misses are the derate as much as the skew. The sinks arrive 1,800.9 to
2,031.2 ps below the mux (p1 to p99) against the planned 1,800 ps, so the derate part alone is a median 185.1 ps over all
segments (206.7 ps on the 75 misses) against 180 ps, and the skew adds a median 40.6 ps.

## What the tree would need

To keep every segment within its planned terms at both corners, the tree needs the following.

1. At the slow corner, the latency below the common pin within the planned 1,800 ps, or the skew
   between the two ends of a segment under about 15 ps, since the derate part already takes a
   median 185.1 of the 200 ps.
2. At the fast corner the derate part takes a median 94.2 of the 142.4 ps, which leaves about
   48 ps of skew. With the slow skew within 15 ps (7.4 ps at the pads' ratio), the capture side's
   slow wire delay below the common pin may exceed the launch side's by about 68 ps at most
   (0.601 ps of fast skew a ps). It exceeds it by more on 94 of the 225 segments (up to 191 ps),
   and on 65 of the 73 misses. Put in ratios, the two ends' fast over slow ratios must agree to
   about 0.025 at 1,900 ps, where the tree's sinks range over 0.50 to 0.69.
3. Both balances on the sign-off extraction, not on the global routes' estimate.

## Estimates

These are calculations on the measured tree, not layouts.

| tree | fast hold term, median / max | over 142.4 | slow term |
|---|---|---|---|
| as built | 110.6 / 288.6 | 73 | setup 177.0 / 350.6, 75 over 200 |
| (a) every stage at the fast / slow ratio of the tree without its pads (0.680) | 121.7 / 265.7 | 79 | as built |
| (a) with the tree also within 200 ps at slow | 136.1 at most | 0 | within plan by assumption |
| (b) both flops below one pin buffer (12 in the tree) | 58.5 / 82.8 | 0 | 83.5 / 109.7 |
| (b) both flops below one local buffer (40) | 27.2 / 68.9 | 0 | 47.5 / 87.2 |
| (c) fast skew allowance of 167 ps | 288.6 against 289.4 | 0 | about 310 ps more late delay a bit |

(a) Balancing at both corners at once, with pads whose delay tracks the trunk (for example pads
that carry wire in the trunk's share, about 36% of their slow delay, since every ASAP7 cell scales
by 0.50 to 0.56 and wire by 0.96 to 0.98), makes every sink's fast latency 0.680 of its slow one.
The fast hold term is then 0.680 of the slow term of the same orientation. On the built tree that
is no better than today (79 over plan), because the slow skew on the extraction is large in the
hold orientation as well (93 of 225 segments over 200 ps). Together with a slow balance within
the plan it bounds every fast term by 0.680 x 200 = 136.1 ps, which is what busplan's fast
latency of 0.680 x 1,800 ps assumes. The ratio of 0.680 happens to be busplan's factor too.

(b) A deeper common point removes the pads and trunk above it from both paths. Measured on the
tree's own subtrees, the worst pair below one pin buffer takes 58.5 ps at fast and 83.5 ps at
slow (medians, latency below 183.8 and 322.5 ps), and below one local buffer 27.2 and 47.5 ps.
Flops of one segment are up to 475 um apart, about the span of a pin buffer's local tree, so the
pin buffer row is the one that applies. Each segment would then sit 60 to 85 ps under its fast
plan and 90 to 117 ps under its slow plan, with the stacks that balance the subtree placed above
it. busplan would then be free to plan such a segment with the subtree's latency rather than
1,800 ps, about 100 ps less early delay a bit at fast (estimate); it does not model that today.

(c) A fast allowance of 167 ps covers all 225 segments (50 ps covers 181, 100 ps 215). It costs
147 ps of early delay a bit, about 94,000 BUFx2 pads at the tree's own 12.5 ps each over the
7,848 capturing bits, and at the slow corner 310 ps of late delay a bit at the pads' ratio,
against a planned setup slack of 0 to 56 ps (median 4). At the late over early ratio of the
plan's own chains (2.75 median), the planned setup slack of each segment carries an allowance
of 21.4 to 42.6 ps, so a shorter segment does not escape: at P = 750 ps with 200 ps of slow
clock terms, a fast allowance much over 20 ps is not reachable by hold delay alone.

So (a) and (b) together with a slow balance on the extraction are what the data supports, and
(c) is not.

## Commands

    TREE_CORNER=slow|fast TREE_DELAY=max|min TREE_NETLIST=6_final.v TREE_SPEF=6_final.spef \
      TREE_SDC=flow/top/chip_func.sdc TREE_VIEWS=build/masters/views TREE_OUT=tree_CORNER_DELAY.txt \
      sta -no_init -exit flow/sta/clock_tree_arrivals.tcl
    python3 flow/sta/clock_corners.py tree_slow_max.txt tree_slow_min.txt tree_fast_max.txt \
      tree_fast_min.txt plan.json --sinks sinks.txt --segments segments.txt \
      --hold-report flat_extracted/fast_func_hold.rpt --setup-report flat_extracted/slow_func_setup.rpt
    python3 flow/sta/clock_shift.py tree_slow_max.txt tree_fast_max.txt

The slow late tree gives the same sinks as clock_gap.txt (spread 230.3 ps). corners.txt is the
output of clock_corners.py, segments.txt its segment table.

## Not checked

- Only the func mode was timed. Segments at partition ports (152 of the 377) were not analysed,
  and their common point on a partition's branch has its own planned latency of 150 ps.
- The partitions were loaded as views. Their early arc to `clk_core_o` is negative in the root's
  view, so early figures count only below that pin; the flat reports, with the partitions' own
  netlists, agree below it within 0.02 ps.
- The extraction has no corner of its own, so the fast corner uses the same RC.
- No tree was built for the estimates. Whether a subtree reaches both ends of a 475 um segment
  with the figures of (b), and where its balancing stacks would fit, was not tried; (c) counts
  BUFx2 pads where busplan places BUFx24 hold stacks.
- Trunk wire is taken as delay, not length.
