# busplan with the late model on the router's layers (f0c61d6)

The delay model was changed after the routed chip of 9382abb showed the planned data paths a median
49 ps over the model (runs/top/plan/layers): the late model now times corridors on the pair of
`--layers` with the largest RC product (M4 and M5 here, against M6 and M7 before) and puts each
span's coupling share (0.90 and 0.92 on M4 and M5) at its far end, as OpenRCX writes it
(doc/busplan.rst, Delay model). `make top-plan TOP_THREADS=14` was started at f0c61d6 from the build
folder of the 9382abb run, with the same floorplan, bus file, SDCs and arguments. The busplan stage
took 78 min (4,680 s, beside a CI run for its first 16 min), and from the 68th minute, when a stack
was first sampled, to its end it was placing the committed cells on one thread (`Builder::commit`,
`Sites::place_within` in every sampled stack). The plan then failed, so the run was stopped at
placement.

| figure | plan of the 9382abb run | f0c61d6 |
|---|---|---|
| links closed | 3 (cfg_req, cfg_rsp, core_reset) | 0 |
| open for their credit loops | 52 (loops of 10 to 15 against 8) | 40 (loops of 13 to 33) |
| open for want of row room | 0 | 13 (no free row site within the row share of 0.5) |
| other open | 0 | core_reset (no stage count closes every branch), credit_3_0_s with flit_3_0_s (a last stretch of 8 um at -1,597.5 ps) |
| stages over all links | 167 | 290 |
| flops, repeaters | 10,260, 59,681 | 9,380, 77,920 |
| root tree round trip | 19 < 21 | 55 >= 21 |
| reset drain | 21 < 32 | 57 >= 32, status fail |

A 674 um flit link now takes 6 stages and 3,936 repeaters (2 and 1,066 before). Its segments between
stage flops are 86 to 108 um long, each with 8 BUFx24 a bit, and those cells used up the channels'
row room. The stages multiply through hold: on a 108 um segment the model's early delay is 173.4 ps
at the fast corner, which the clock's 142.4 ps ((late - early) x 1,223.9 ps of fast latency plus S)
and the flop's 11.2 ps of hold need, and the same eight repeaters cost 474.5 ps late at the slow
corner, which with the clock's 200 ps and the setup time leaves 15.3 ps of setup slack (plan.json).
By hand, for one 130 um repeater net on M5 the late model gives about 79 ps of wire delay, and the
extraction's Elmore delay of that net is 78 ps; but on the worst segment of the 9382abb chip (four
108 to 134 um nets, 605 ps on the extraction against 512 ps in the old model) the new model comes to
about 750 ps, so it bounds the extraction by some 24% there rather than matching it. The late model
is an Elmore bound by design (Calibration), and OpenSTA's delay on the extracted nets lies below
their Elmore delay; the bound was tight only while the layers' resistance was understated. Five
segments were then timed stage by stage (below); no routed figure exists for the new plan.

The same stage was run again with the faster site search of fe22f5b, by hand with the target's
arguments: it wrote byte-identical plan.json, replay.tcl, route.guide, report.txt and partition
SDCs in 75.6 min (12.0 GB), beside a CI run for its first 26 min. The time goes to the stage
program, which ran on one thread for much of its last half hour (`Problem::solve` in every
sampled stack), not to placement.

report_excerpt.txt has the link table.

## The late model against OpenSTA, stage by stage

The late model was then compared with OpenSTA stage by stage on the worst bit of five routed
segments of the 9382abb chip, with each stage's routed length per layer fed to busplan's own
model (late_gap.txt, flow/sta/segment_stages.tcl, tests/late_gap.rs). It bounds every segment,
by 112 to 168 ps before the derate (133 ps on average; 732 ps against 605 ps derated on the
worst). Most of the gap is in the stage model, not in the wire's RC:

| part of the gap | mean, ps |
|---|---|
| OpenSTA's wire delay on the extraction, 0.75 of the Elmore delay on the long repeater nets | 56.0 |
| repeater delay at the total load (about 35 fF) instead of OpenSTA's effective 5 to 7 fF | 33.4 |
| the worse of rise and fall at every cell, where OpenSTA follows one edge | 25.0 |
| the slew bound (221 to 223 ps against OpenSTA's 201 to 213 ps) | 15.0 |
| the far-end coupling and the platform resistance | 10.8 |
| the rules' capacitance, 0 to 7% under the extracted C per um | -7.3 |

Timing each stage as OpenSTA's dmp_ceff_elmore does (the driver at the effective capacitance
of the span's pi model, the load through one pole at the late Elmore delay) would bring these
segments to about 630 to 658 ps derated against 563 to 614 ps, by substitution and not
recomputed; timing rise and fall paths apart would take about 19 ps more off. Spreading the
coupling along the wire instead would fall below OpenSTA on three of the five segments.

## Corridors on M4 and M5 alone

To see whether timing late and early on one pair would stop the stages multiplying, the stage
was run once more by hand with fe22f5b's binary and the target's arguments plus `--layers M4-M5`,
so that both models take M4 and M5 and the corridors count only their tracks (61.7 min, 23.9 GB).
It opened every link as well: 42 for credit loops of 13 to 30, 6 for want of row room, 5 with no
corridor (grid edges over capacity on two layers), core_reset (no common stage count, its
corridor detoured to 4,814 um), and flit_0_1_s with its credit pair. It took 272 stages, 9,184
flops and 69,674 repeaters (290, 9,380 and 77,920 on M4 to M7), flit_0_0_e 5 stages and 2,952
repeaters (6 and 3,936), a root round trip of 35 against 21 and a reset drain of 37 against 32.
The layer pair is therefore not the main cause; the late model's excess over OpenSTA above is.

## The ceff stage model at full size (d6d1768)

The late stage model was then changed to a driver at the pi model's effective capacitance and a
wire timed as the driver's ramp through one pole (doc/busplan.rst, Delay model). On the five
routed segments of 9382abb it is 25.2 to 59.9 ps above OpenSTA, against 111.8 to 168.3 ps for the
bound model (late_gap.txt). busplan of d6d1768 (the same binary as 992c384) was run by hand on
arrangement A with the arguments of `make top-plan` and 14 threads, beside a CI run for its first
27 min: 1 h 52 min 49 s, 12.3 GB peak, exit 0, status fail (report_ceff_excerpt.txt).

| figure | f0c61d6 (bound) | d6d1768 (ceff) |
|---|---|---|
| links left open at the time limit (1,800 s) | 0 | 49 |
| links planned | 55 | 6 |
| flit_bank_2 stages, repeaters | 13, 8,528 | 10, 6,642 |
| flit_3_0_s stages, repeaters | not closed | 16, 13,694 |
| root round trip, reset drain | 55, 57 | 43, 45 (status fail) |

The stage program ran out of its time budget, because a ceff stage costs two table lookups, the
pi model and three crossings of a ramp through a pole where a bound stage costs one lookup. The
plan was not placed. On the two flit links that were planned, the stage count fell by 3 of 13
or less, and 8,200 of flit_3_0_s's repeaters are BUFx2 hold cells: the stages are still set by
hold at the fast corner (the clock's 142.4 ps and the flop's hold need on every segment), not by
the late model alone.

## The early model against OpenSTA

The early (hold) model was compared with OpenSTA at the fast corner in the same way, on six routed
segments between stage flops stage by stage and on all 225 by their earliest bit (early_gap.txt,
tests/early_gap.rs). As planned it is 11.8 to 146.1 ps under OpenSTA, a median 52.5 ps, mostly the
driver's slew taken as the next input slew and its factor of 0.9. It is not a bound of the routed
wire itself, because the bit that sets hold has few neighbours, and none of that margin can be
taken out while the model keeps the capacitance of the corridor spacing. `--early-model ceff`
bounds the routed wire and lies a median 38.4 ps under the share model as planned; it was not run
at full size.

## The ceff model at full size with the faster stage program (a5b9f38)

The stage program then timed each driver over a span once for every distinct set of input slews
that reaches it, pruned only within a stage count, and planned a wire that lost its rows again at
its chosen stage count only (764eed7 to c25f89f). On two full-size links with their credits
(flit_3_0_s and flit_bank_2) the same plan came in 2 min 54 s against 15 min 56 s on 4 threads, and
on the small case in 58 s against 175 s, with byte-identical outputs on both. `make top-plan
TOP_THREADS=14` at a5b9f38 then ran busplan with `--time-limit 7200` in 32 min 40 s, beside a
hold-model study on three cores, and left no link open for time (report_a5b9f38_excerpt.txt).

| figure | f0c61d6 (bound) | d6d1768 (ceff, 1,800 s limit) | a5b9f38 (ceff) |
|---|---|---|---|
| busplan run time, 14 threads | 78 min | 1 h 53 min | 32 min 40 s |
| links left open at the time limit | 0 | 49 | 0 |
| open for credit loops | 40 (13 to 33) | 6 (15 to 32) | 46 (12 to 32) |
| open for want of row room | 13 | 0 | 8, among them cfg_req and cfg_rsp |
| core_reset | no common stage count | time limit | no common stage count (branch t0 closes at 0 to 8, t5 at 14 or more) |
| stages over all links | 290 | not comparable | 273 |
| flops, repeaters | 9,380, 77,920 | not comparable | 10,386, 88,874 |
| root round trip, reset drain | 55, 57 | 43, 45 | 43, 45 (status fail) |

A 674 um flit link takes 5 stages and 3,280 repeaters (6 and 3,936 with the bound model), and the
shortest mesh links (494 um, beside bank 0) take 3. The repeaters are 38,908 BUFx24, 36,170 BUFx8,
5,592 INVx13 and 8,200 BUFx2, the last all on flit_3_0_s. Most stacks of BUFx24 and BUFx8 a bit at
one point are hold delay: every segment between two stage flops is planned at its hold floor and
its setup ceiling together (credit_3_0_s, 151 um: 173.7 ps early at the fast corner against the
142.4 ps of clock terms and 11.2 ps of hold, and 478.6 ps late at the slow corner, 8.1 ps of setup
slack). At that segment's ratio of late to early delay (2.76; the cells alone give about 2.2
between the SS and FF tables, and the derates and the model's margins add the rest), the 172 ps of
early delay that hold needs already cost 473 ps of the 486 ps that setup allows, so the stages are
spaced by what little wire the remainder carries, and every mesh link needs more stages than its
credit loop allows. The plan was placed by the same make run; see the README's status table for
how far it got.

The same make run replayed and placed the plan (698 s; placement_a5b9f38.png) and built the tree:
205 trunk and tap buffers, 3,384 flops on leaves below their partition's pin buffer, and 10,410
sinks balanced to 2,706.4 to 2,744.9 ps after the `clk_func` edge at the slow corner on placement
parasitics (cts_a5b9f38_excerpt.txt). The arrival of the mux output was not read in this run; at
the 787 ps of earlier runs that is 1,919 to 1,958 ps below it, 119 to 158 ps over the plan. The
tree step's setup repair then found 1,436 failing endpoints with the worst at -3,619.2 ps on
u_root/cfg_rsp_i, the root bus that the plan left unstaged for want of row room, and after 50
minutes and 1,030 iterations it stood at -3,312.4 ps. The run was stopped there, since a plan that
leaves the root tree and seven mesh links unstaged cannot close, and no global or detailed route,
extraction or flat timing was made of it.

## What the clock terms cost: the plan at half the latency

The clock study of the routed chip of 9382abb (runs/top/plan/clock_fast) found that two flops
below one partition pin buffer cost at most 82.8 ps of clock terms at the fast corner and 109.7 ps
at the slow one, against the 142.4 and 200 ps that every segment between stage flops is planned
with today. To see what a tree with such common points would give the plan, busplan of 163056c
was run once by hand with the arguments of `make top-plan` on copies of the two top-level SDCs
whose only change is `set_clock_latency 900` (1,800 in the flow). That charges every segment about
110 ps at the slow corner and 81 ps at the fast one, the same as those worst figures. It is a
what-if on the planner's side only: no tree that gives those terms has been built.

| figure | L = 1,800 ps (a5b9f38) | L = 900 ps (what-if) |
|---|---|---|
| busplan run time | 32 min 40 s (14 threads) | 13 min 11 s (12 threads) |
| links closed | 0 | 5: cfg_req, cfg_rsp, core_reset, flit_0_0_s with its credit |
| open for credit loops | 46 (12 to 32) | 50 (9 to 14) |
| open for row room, other | 8, core_reset | 0 |
| stages, flops, repeaters | 273, 10,386, 88,874 | 152, 10,372, 52,656 |
| BUFx2 hold cells | 8,200 | 2,378 |
| segments between stage flops (median, 90th percentile) | 151, 151 um | 346, 432 um |
| root round trip, reset drain | 43, 45 (status fail) | 20 < 21, 22 < 32 (status pass) |

With those clock terms the window between hold and setup opens, segments carry two to three times
the wire, the root tree closes within its timeout, and every mesh link needs two to four stages a
direction, so its credit loop (9 to 14 cycles) still exceeds the depth of 8, as it did with the
optimistic models before f0c61d6 (report_latency900_excerpt.txt).
