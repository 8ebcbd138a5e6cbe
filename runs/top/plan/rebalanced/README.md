# Plan run with the tree balanced after legalization (4c7561d)

`make top-plan TOP_THREADS=14` at 4c7561d rebuilt everything on a new machine from the committed
files: the three masters (identical figures, runs/masters/README.md), the floorplan (36 s),
busplan's plan and the top flow. Two flow changes separate it from the routed run of aabf8ac in
runs/top/plan/routed. Planned cells and their nets stay dont_touch through the tree step's setup
repair and are freed for its hold repair, because on aabf8ac that repair removed 1,972 planned
buffers. The clock sinks are balanced a second time after legalization (6c9d710), which had
spread the owner's sinks from 25 to 260 ps. The final stage skips the stock IR-drop report,
which stopped on the top grid's unconnected M5 shapes (PSM-0069).

## busplan and the replayed netlist

busplan (source of 2ee7b9a) took 1,995 s on 14 threads, much of it on one thread (README,
known issues). Its plan is the one of 9bc736b: 3 links closed (cfg_req, cfg_rsp, core_reset), 52
staged and open for credit loops of 10 to 15 cycles against the depth of 8, 10,260 flops, 59,681
repeaters, predicted slack 0.0 to 13.8 ps (func mode, and hold in test mode). Re-timing the routed masters under its SDCs met all
three at both corners (README, known issue 19).

The replayed floorplan, written out as a netlist before placement, was checked twice:

| check | command | result |
|---|---|---|
| equivalence with the original top netlist and the planned stages | `make equiv-check ORIG=build/top/chip_a.v EDITED=.../start.v PLAN=... BUS=flow/top/chip_a.bus LEF=...` | PASS, 3,835 compared bits, 86 planned pins, 10 cycles, proof 26.4 s, 2 min 44 s in all |
| mesh simulation of the netlist with the cells' models and the partitions' RTL | `make sim-mesh NETLIST=.../start.v PLAN=... BUS=flow/top/chip_a.bus` | 3 passed (mesh, far_config, reset_minimum), 1 failed: full_rate |

full_rate fails as the plan predicts. It asks for runs of 64 back-to-back flits on
flit_1_0_w and flit_bank_0, and both carry at most 6, because each has two stages and so a
credit loop of 10 cycles against the depth of 8. Those are the links that busplan leaves open
for their loops. Building the simulation took most of its 12 minutes.

## Tree step

See cts_excerpt.txt and pads_per_sink.txt. The chains (267 of 17 stages, 2,792 buffers) reach
the 10,272 sinks between 1,484 and 3,316 ps below the mux output at the slow corner. Eight
padding passes bring them to 3,215 to 3,244 ps, legalization spreads them to 3,252 to 3,690 ps,
and the second round ends at 3,701 to 3,825 ps after legalization. The two rounds insert 21,651
BUFx2 cells, and every sink has 30 to 85 of them on its path, because each early sink is padded
at its own pin and legalization scatters that stack over free sites. The latency is more than
twice the 1,800 ps that busplan planned with.

The setup repair then ran for 389 s with the planned cells held (3,568 s on aabf8ac, where it
removed 1,972 buffers). It found 7,502 failing endpoints, resized 192 cells and ended at -666.5
ps (host_req_ready, a host path that no plan touches). Hold repair found 1,928 endpoints,
inserted 1,097 buffers and stopped at -179.5 ps (bp_flit_1_0_w_s1_b80/D). The step took 22 min
and 16.6 GB.

The placement (3_place.odb) is in placement.png.

Global route: 0 overflow, 4,499,445 um, 18 min in all and 25.3 GB.

Detailed routing did not finish. Its first pass ended with 8,897 violations after 94 min on 14
threads (partly beside two CI runs), at 31.5 GB, and the run was stopped a third of the way
through the second pass (5,740 violations). This run therefore has no routed database,
extraction, flat timing, walker or corridor comparison; the tree step's database and the
placement are the ones measured above. The first pass of the aabf8ac run is not in its record,
so the two cannot be compared.
