# Stage flops on their end partitions' clock branches

Until 3a0a8d5 busplan hung only a flop next to a partition port on that partition's clock branch,
and every segment between two stage flops paid the derate on the whole planned latency L =
1,800 ps: 180 ps at the slow corner and 122 ps at the fast one, plus the 20 ps skew allowance.
Hold then needed 172 ps of early delay on such a segment, which took 473 of the 486 ps that setup
allows, and the plan of a5b9f38 needed segments of 86 to 151 um, 273 stages and left every link
open (runs/top/plan/model).

Since 3a0a8d5 every stage flop hangs on a branch by its planned point alone: the sink partition's
within `--local-reach` of its clock pin, else the source partition's, else none. A segment whose
two registers share a branch pays the derate on the local latency X only. plan.json names every
group's branch (`clock.branches`), and the plan run's tree step hangs each flop where the plan
says (flow/top/clock.tcl). `make top-plan` plans at a reach of 700 um and X = 500 ps, so that a
mesh link's stages hang on its two end partitions and one crossing segment pays L. Since af8b451
a root-tree node hangs on the root's branch, or on its nearest endpoint's, by the same rule.

## Plans

| plan | closed | open: credit loop / row room / other | stages | flops | repeaters | root round trip | reset drain | status | busplan time |
|---|---|---|---|---|---|---|---|---|---|
| a5b9f38 (earlier rule, reach 200, X 150) | 0 | 46 (loops 12 to 32) / 8 / 1 | 273 | 10,386 | 88,874 | 43 | 45 | fail | 32 min 40 s |
| 3a0a8d5 (reach 700, X 500) | 9 | 40 (loops 9 to 16) / 6 / 0 | 113 | 4,466 | 45,175 | 34 (root bus open) | 36 | fail | about 20 min |
| af8b451 (tree nodes on branches) | 11 | 43 (loops 9 to 16) / 1 / 0 | 137 | 9,096 | 97,357 | 19 < 21 | 21 | pass | 16 min |

All runs are `make top-plan` on 14 threads; the last two shared the machine with a cargo test run.
At 3a0a8d5 the root bus (cfg_req, cfg_rsp) was left open for row room beside the root: its nodes
had no branch, so every wire out of a node began with a segment that paid the whole L and needed
its hold delay in the rows beside the node. At af8b451 the root bus, core_reset and the eight
short mesh links close; flit_1_0_e is open for row room beside the root, and 43 mesh links for
credit loops of 9 to 16 cycles against the depth of 8 (README, known issue 1). The
excerpts are report_3a0a8d5_excerpt.txt and report_af8b451_excerpt.txt.

The af8b451 plan has one segment that 4c55114 would time on a shared branch
(u_tile_1_1/cfg_rsp_o into node 2's flop, which hangs on u_tile_1_1); af8b451 timed it against
the whole L, so the run's plan is pessimistic there and nowhere optimistic.

## Tree step

`make top-plan` at af8b451 placed the plan in 520 s (placement_af8b451.png) and built the tree in
53 min, 18.1 GB: 269 tree buffers, 8,159 of the 9,120 sinks' flops on 429 leaves below their
partition's pin buffer, all by the plan's branches, and 9,120 sinks balanced to 2,909.8 to
2,949.1 ps after the `clk_func` edge (2,706 to 2,745 ps at a5b9f38). The deepest sink is a stage
flop at the far end of a local tree (bp_flit_2_1_e_s3), which set the target about 100 ps later
than before. Setup repair ended at -627.2 ps on host_req_ready with 2,010 endpoints failing, and
hold repair at -130.4 ps (bp_core_reset_t11_s5_b0/D) after 726 buffers, 1,322 endpoints having
failed before it (cts_af8b451_excerpt.txt).

check_clock on that tree (placement parasitics, check_clock_af8b451_excerpt.txt):

| corner | segments over their planned clock cost | on a partition branch | below the source |
|---|---|---|---|
| slow | 221 of 367 | 146, median +14.1 ps, worst +56.4 ps over 70 ps | 75, median +43.3 ps, worst +94.9 ps over 200 ps |
| fast | 104 of 367 | 44, worst +52.3 ps over 70 ps | 60, median +97.7 ps, worst +182.4 ps over 142.4 ps |

So the local trees take more than the planned 500 ps below the pin buffer on most branch
segments at the slow corner, and the segments that cross between two branches or lie beyond
both reaches still pay more than the planned L, as on every earlier tree. On the tree of the
3a0a8d5 plan, built by the same script without its timing repair, 89 of 261 segments were over
at slow and 49 at fast (check_clock_3a0a8d5_excerpt.txt).

## Flat timing after the tree step

`make top-estimate RUN=plan PARASITICS=placement STAGE=4_cts` timed the whole chip flat (top and
partition views, placement parasitics) at both corners in both modes
(flat_4_cts_af8b451_excerpt.txt). In mode func, 33 of 55 buses miss setup at the slow corner
(median -21.5 ps; worst -635.8 ps on flit_1_0_e, which has no stages because its rows were
full, then -155.9 ps on flit_2_0_w and -149.0 ps on flit_1_1_e), 18 miss hold at the fast corner
(worst -130.4 ps on core_reset, -116.6 ps on flit_2_1_e), and 16 meet both, all of them links
whose segments share a branch or cross at one short segment. No bus misses hold at the slow
corner. In mode test one bus misses setup at the slow corner and 18 miss hold at the fast one.
The walker counts no failure. For comparison, the plan run of 32312dc timed on its global
routes' parasitics missed setup on 33 of 55 buses (worst -112.0 ps) and hold on none
(runs/top/plan/tree); that plan had its root bus staged by the earlier rule.

The misses follow the clock check above: the local trees' latency and spread exceed what the
plan assumed (X = 500 ps, S = 20 ps), and hold repair in the tree step stopped at -130.4 ps.

## Not done

The same make run went on to global routing (0 overflow, 4,460,999 um) and into detailed
routing, which takes over three hours here and had not ended when these records were written,
so there are no routed or extracted figures of these plans. The detailed-route violation count
and overflow lines at the end of links.txt come from an earlier run's reports in the same
folder and are not figures of this run.
