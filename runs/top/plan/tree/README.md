# Plan run with the buffered tree (32312dc)

`make top-plan TOP_THREADS=14` at 32312dc, on the cached masters and floorplan. busplan (the
source of 0cbc53a) ran again for 2,197 s on 14 threads, beside a CI run and the tree experiments,
and wrote the same plan as at 4c7561d: the replayed start database was unchanged, so the place
step was kept (3 links closed, 52 staged and open for their credit loops, 10,260 flops, 59,681
repeaters). Only the tree step and what follows it differ from runs/top/plan/rebalanced. The
placement is the one in runs/top/plan/rebalanced/placement.png.

## Tree step

The tree (doc/floorplan.rst, Clock tree) has 201 trunk, tap and local buffers and 514 leaf and
pin buffers, all BUFx24. See cts_excerpt.txt. Figures are at the slow corner with placement
parasitics, below `clk_core_o`.

| | 4c7561d (shared chains) | 32312dc (buffered tree) |
|---|---|---|
| sinks before padding | 1,484 to 3,316 ps | 917 to 2,766 ps |
| pads, first round | 14,476 | 9,721 |
| sinks after legalization | 3,252 to 3,690 ps | 2,728 to 2,948 ps |
| pads, second round | 7,175 | 781 inserted, 22 removed |
| sinks after the tree step | 3,701 to 3,825 ps | 2,744 to 2,797 ps |
| endpoints failing setup before repair | 7,502 | 2,963 |
| worst setup after repair | -666.5 ps (host_req_ready) | -666.5 ps (host_req_ready) |
| hold endpoints, buffers, worst after repair | 1,928, 1,097, -179.5 ps | 58, 502, +10.4 ps |
| check_clock, segments over their planned clock cost (slow / fast) | 363 / 287 of 377 | 207 / 93 of 377 |
| check_clock, worst (slow / fast) | 454.6 / 395.7 ps | 270.0 / 230.3 ps |

The tree is still about 1,000 ps over the 1,800 ps that busplan planned with. The worst
check_clock lines are the root tree's and core_reset's segments whose two flops share only
`clk_core_root`, and so pay the derate on the whole latency (check_clock_slow.txt,
check_clock_fast.txt). Of the segments over their plan, 109 at the slow corner and 57 at the
fast corner have their planned common point at the clock source (up to 70.0 and 87.9 ps over),
and 98 and 36 have it at a partition's pin buffer (up to 26.4 and 31.2 ps over their planned
35.0 ps), because the local trees take more than the 150 ps below the pin buffer that busplan
assumes.

The step took 24 min and 16.5 GB. The worst setup endpoint is a host path, as on every run
(README, known issues).

Global route: 0 overflow, 4,158,500 um (4,499,445 at 4c7561d), 22.7 min in all and 24.9 GB.
