# Owner's run with the buffered tree (32312dc)

`make top-owner TOP_THREADS=14` at 32312dc rebuilt the owner's staging (3,252 stage flops) and
placement from the committed files and built the buffered tree of doc/floorplan.rst. The run was
stopped after the tree step, and flat timing ran on that database with placement-estimated
parasitics (the commands of `make top-estimate RUN=owner STAGE=4_cts`, run in parallel, and flow/sta/causes.tcl by hand), as for the plan run of the same
commit (runs/top/plan/tree). These are estimates before routing, not sign-off.

## Tree step

See cts_excerpt.txt. The tree has 124 trunk and tap buffers to 12 partition pins and 163 flop
groups, with 48 flops on 4 local leaves. Its 3,276 sinks reach 899 to 2,579 ps below the mux
before padding, 4,813 pads are inserted and 12 removed, and the step ends at 2,559 to 2,649 ps
(2,720 to 2,980 ps with the chains of 1df9e4e). The setup repair found 5,429 failing endpoints and
stopped at -1,272.8 ps (u_root/cfg_rsp_i[19]), as with the chains (-1,271 ps); hold repair
inserted 580 buffers and ended at +10.1 ps. The step took 16 min and 16.1 GB.

## Flat timing

| 55 buses | slow corner | fast corner |
|---|---|---|
| func mode, buses missing setup | 55 (worst -1,276.8 ps, cfg_rsp) | 41 (worst -813.0 ps) |
| func mode, buses missing hold | 0 (worst +12.1 ps) | 0 (worst +0.7 ps) |
| test mode, buses missing setup | 49 (worst -1,026.8 ps) | 8 (worst -563.0 ps) |

No bus closes. causes.txt gives the data path's cells (data/cell) as the first cause of 44 of the
55 setup misses at the slow corner and the clock derate of the other 11. The owner's segments are
up to one reach long and the tree step's repair cannot shorten them, so a faster tree alone does
not close the owner's run. The walker found every bus's stages with no failure.
