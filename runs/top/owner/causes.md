# Causes of the owner's misses after routing

The owner's full-size run of aabf8ac (routed and extracted, see README.md beside this file) was
taken apart path by path with flow/sta/causes.tcl. The script loads the chip exactly as
flow/sta/flat.tcl does (top netlist and SPEF, every partition's routed netlist and SPEF, one corner
and mode a session) and then explains the worst path of every bus and of every stage segment from
OpenSTA's own path objects and its full_clock_expanded report. Setup was read at the slow corner
and hold at the fast corner, both in func mode:

    env FLAT_CORNER=slow FLAT_MODE=func FLAT_SDC=flow/top/chip_func.sdc FLAT_BUS=flow/top/chip_a.bus \
      FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... FLAT_PARTITIONS=... FLAT_OUT=build/causes/owner/flat/slow_func.txt \
      CAUSES_OUT=build/causes/owner sta -no_init -exit flow/sta/causes.tcl

Each session took 8 min 14 s (slow) or 8 min 34 s (fast) and 3.4 GB. The per-bus table that
flat.tcl wrote inside each session is byte for byte the one of the owner's run
(build/top/owner/flat), so the paths below are the ones behind the README's figures.

## Terms

For every path the script takes the launch and capture clock latencies, their common point and
its late and early latency, the CRPR credit, the data delay split into cell and wire arcs, the
setup or hold time and the uncertainty. The miss is then split into four terms that add up to
the negative slack (the script fails if they do not agree with OpenSTA's slack within 0.05 ps).
A nominal delay is the derated one divided by its derate factor from the SDC (1.05 late, 0.95
early), which holds because the SDC derates every cell and net alike.

| term | setup at the slow corner | hold at the fast corner |
|---|---|---|
| data | nominal data delay plus setup time and uncertainty, minus the period | hold time and uncertainty minus the nominal data delay |
| data derate | the 5% on the data path | the 5% taken off the data path |
| skew | nominal launch branch minus nominal capture branch, both below the common point | the same, capture minus launch |
| clock derate | the 5% on both branches below the common point | the same |

The cause of a missing path is its largest term. A data cause is marked wire or cell by the
larger share of the data delay, and a skew cause is marked partition or top by whether more of
it lies below the partition's clock pin (its own tree and the wire into the pin) or in the top
tree.

## Results

Slack in ps. The segment names the start and end by partition, or by the owner's stage label
(s1_u_tile_0_1 is stage 1 of the branch to u_tile_0_1). The longest wire arc is one driver to
one load on the worst setup path.

| bus | setup slack | worst segment | cause | data | skew | clock derate | longest wire arc | hold slack | worst segment | cause | skew |
|---|---|---|---|---|---|---|---|---|---|---|---|
| flit_0_0_e | -626.4 | u_tile_0_0>u_tile_1_0 | data/cell | 255.6 | 136.6 | 185.6 | 59.2 | 478.1 | u_tile_0_0>u_tile_1_0 | met | -183.9 |
| credit_0_0_e | -413.7 | u_tile_1_0>u_tile_0_0 | data/cell | 204.0 | -23.1 | 187.1 | 55.3 | 42.9 | u_tile_1_0>u_tile_0_0 | met | 311.9 |
| flit_0_0_n | -1392.8 | s1_u_tile_0_1>u_tile_0_1 | data/wire | 1253.3 | -39.2 | 80.3 | 1160.2 | 199.9 | u_tile_0_0>s1_u_tile_0_1 | met | -148.9 |
| credit_0_0_n | -652.9 | s1_u_tile_0_0>u_tile_0_0 | data/wire | 805.8 | -328.8 | 100.1 | 851.9 | 113.2 | u_tile_0_1>s1_u_tile_0_0 | met | -24.7 |
| flit_1_0_e | -1493.9 | s1_u_tile_2_0>u_tile_2_0 | data/wire | 1171.9 | 18.9 | 208.7 | 1123.0 | 53.4 | u_tile_1_0>s1_u_tile_2_0 | met | -52.8 |
| credit_1_0_e | -830.5 | s1_u_tile_1_0>u_tile_1_0 | skew/top | 155.3 | 387.0 | 244.8 | 330.3 | -485.2 | u_tile_2_0>s1_u_tile_1_0 | skew/top | 482.8 |
| flit_1_0_w | -517.8 | u_tile_1_0>u_tile_0_0 | data/cell | 308.8 | -29.0 | 186.7 | 66.9 | 17.8 | u_tile_1_0>u_tile_0_0 | met | 313.6 |
| credit_1_0_w | -506.1 | u_tile_0_0>u_tile_1_0 | clock_derate | 132.0 | 146.0 | 185.9 | 54.2 | 549.3 | u_tile_0_0>u_tile_1_0 | met | -191.8 |
| flit_1_0_n | -1416.3 | s1_u_tile_1_1>u_tile_1_1 | data/wire | 884.0 | 295.3 | 157.0 | 861.0 | -236.8 | u_tile_1_0>s1_u_tile_1_1 | skew/top | 272.3 |
| credit_1_0_n | -907.5 | s1_u_tile_1_0>u_tile_1_0 | data/wire | 636.4 | 23.4 | 180.4 | 724.8 | -173.5 | u_tile_1_1>s1_u_tile_1_0 | skew/top | 209.4 |
| flit_2_0_e | -981.8 | s1_u_tile_3_0>u_tile_3_0 | data/wire | 674.7 | 95.8 | 141.8 | 703.3 | -50.6 | u_tile_2_0>s1_u_tile_3_0 | skew/top | 115.5 |
| credit_2_0_e | -903.9 | s1_u_tile_2_0>u_tile_2_0 | data/cell | 663.5 | -7.8 | 179.5 | 530.1 | -39.7 | u_tile_3_0>s1_u_tile_2_0 | skew/top | 120.8 |
| flit_2_0_w | -1814.2 | s1_u_tile_1_0>u_tile_1_0 | data/wire | 944.5 | 534.7 | 252.0 | 904.9 | -641.6 | u_tile_2_0>s1_u_tile_1_0 | skew/top | 622.9 |
| credit_2_0_w | -224.0 | s1_u_tile_2_0>u_tile_2_0 | clock_derate | -18.5 | 0.2 | 207.7 | 249.9 | 71.2 | s1_u_tile_2_0>u_tile_2_0 | met | 160.7 |
| flit_2_0_n | -1539.3 | s1_u_tile_2_1>u_tile_2_1 | data/wire | 1188.1 | 91.5 | 164.5 | 1134.7 | 20.4 | u_tile_2_0>s1_u_tile_2_1 | met | 20.1 |
| credit_2_0_n | -1226.2 | s1_u_tile_2_0>u_tile_2_0 | data/wire | 819.4 | 145.2 | 185.0 | 841.5 | -305.2 | u_tile_2_1>s1_u_tile_2_0 | skew/top | 346.0 |
| flit_3_0_w | -1551.7 | s1_u_tile_2_0>u_tile_2_0 | data/wire | 1340.9 | -68.1 | 176.1 | 1098.2 | -68.4 | u_tile_3_0>s1_u_tile_2_0 | skew/top | 124.8 |
| credit_3_0_w | -520.1 | s1_u_tile_3_0>u_tile_3_0 | data/cell | 234.3 | 96.8 | 141.7 | 368.5 | 30.0 | u_tile_2_0>s1_u_tile_3_0 | met | 97.5 |
| flit_3_0_n | -953.5 | s1_u_tile_3_1>u_tile_3_1 | data/wire | 944.8 | -223.1 | 148.8 | 907.4 | -53.5 | s1_u_tile_3_1>u_tile_3_1 | skew/partition | 279.1 |
| credit_3_0_n | -676.5 | s1_u_tile_3_0>u_tile_3_0 | data/wire | 799.0 | -283.8 | 85.7 | 793.6 | 201.6 | u_tile_3_1>s1_u_tile_3_0 | met | -150.8 |
| flit_0_1_e | -545.8 | u_tile_0_1>u_tile_1_1 | data/cell | 231.7 | 118.7 | 147.9 | 49.4 | 326.5 | u_tile_0_1>u_tile_1_1 | met | -28.3 |
| credit_0_1_e | -405.9 | u_tile_1_1>u_tile_0_1 | data/cell | 231.1 | -20.6 | 148.3 | 60.9 | 236.4 | u_tile_1_1>u_tile_0_1 | met | 146.8 |
| flit_0_1_s | -1220.8 | s1_u_tile_0_0>u_tile_0_0 | data/wire | 1338.7 | -320.7 | 100.0 | 1252.3 | 103.9 | u_tile_0_1>s1_u_tile_0_0 | met | -23.7 |
| credit_0_1_s | -861.1 | s1_u_tile_0_1>u_tile_0_1 | data/wire | 731.8 | -23.0 | 80.6 | 782.9 | 251.2 | u_tile_0_0>s1_u_tile_0_1 | met | -174.5 |
| flit_1_1_e | -1302.4 | s1_u_tile_2_1>u_tile_2_1 | data/wire | 864.3 | 151.6 | 207.5 | 876.4 | -265.1 | u_tile_1_1>s1_u_tile_2_1 | skew/top | 269.9 |
| credit_1_1_e | -320.7 | s1_u_tile_1_1>u_tile_1_1 | clock_derate | 154.4 | -71.8 | 194.7 | 359.0 | -59.5 | s1_u_tile_1_1>u_tile_1_1 | skew/partition | 242.8 |
| flit_1_1_w | -476.7 | u_tile_1_1>u_tile_0_1 | data/cell | 295.9 | -18.1 | 148.3 | 68.1 | 170.5 | u_tile_1_1>u_tile_0_1 | met | 150.0 |
| credit_1_1_w | -413.9 | u_tile_0_1>u_tile_1_1 | clock_derate | 102.3 | 122.8 | 148.1 | 46.8 | 366.7 | u_tile_0_1>u_tile_1_1 | met | -34.8 |
| flit_1_1_s | -1609.0 | s1_u_tile_1_0>u_tile_1_0 | data/wire | 1273.6 | 53.8 | 182.0 | 1190.2 | -189.6 | u_tile_1_1>s1_u_tile_1_0 | skew/top | 234.6 |
| credit_1_1_s | -735.1 | s1_u_tile_1_1>u_tile_1_1 | data/cell | 283.7 | 248.1 | 154.0 | 448.3 | -237.0 | u_tile_1_0>s1_u_tile_1_1 | skew/top | 270.5 |
| flit_2_1_e | -975.8 | s1_u_tile_3_1>u_tile_3_1 | data/wire | 937.6 | -127.3 | 82.7 | 827.8 | -55.6 | u_tile_2_1>s1_u_tile_3_1 | clock_derate | 99.0 |
| credit_2_1_e | -823.3 | s1_u_tile_2_1>u_tile_2_1 | data/cell | 723.9 | -128.4 | 156.0 | 615.8 | 249.9 | u_tile_3_1>s1_u_tile_2_1 | met | -97.0 |
| flit_2_1_w | -1378.6 | s1_u_tile_1_1>u_tile_1_1 | data/wire | 1147.1 | -56.9 | 195.3 | 1093.6 | -49.4 | s1_u_tile_1_1>u_tile_1_1 | skew/partition | 234.9 |
| credit_2_1_w | -1248.7 | s1_u_tile_2_1>u_tile_2_1 | data/wire | 734.3 | 230.6 | 211.4 | 803.0 | -244.4 | u_tile_1_1>s1_u_tile_2_1 | skew/top | 264.3 |
| flit_2_1_s | -1683.6 | s1_u_tile_2_0>u_tile_2_0 | data/wire | 1285.7 | 115.1 | 182.7 | 1177.9 | -303.3 | u_tile_2_1>s1_u_tile_2_0 | skew/top | 327.8 |
| credit_2_1_s | -435.6 | s1_u_tile_2_1>u_tile_2_1 | clock_derate | 92.6 | 137.0 | 166.3 | 316.0 | 26.3 | u_tile_2_0>s1_u_tile_2_1 | met | 18.3 |
| flit_3_1_w | -1634.3 | s1_u_tile_2_1>u_tile_2_1 | data/wire | 1466.8 | -96.6 | 154.9 | 1184.3 | 202.0 | u_tile_3_1>s1_u_tile_2_1 | met | -87.2 |
| credit_3_1_w | -422.8 | s1_u_tile_3_1>u_tile_3_1 | data/cell | 415.5 | -131.5 | 82.4 | 496.9 | 16.3 | u_tile_2_1>s1_u_tile_3_1 | met | 83.5 |
| flit_3_1_s | -1312.2 | s1_u_tile_3_0>u_tile_3_0 | data/wire | 1352.4 | -231.2 | 87.5 | 1158.7 | 36.7 | u_tile_3_1>s1_u_tile_3_0 | met | -46.8 |
| credit_3_1_s | -629.9 | s1_u_tile_3_1>u_tile_3_1 | data/wire | 612.2 | -197.5 | 149.4 | 644.7 | 207.4 | s1_u_tile_3_1>u_tile_3_1 | met | 281.0 |
| flit_0_0_s | -465.8 | u_tile_0_0>u_bank_0 | skew/partition | 84.8 | 232.7 | 108.2 | 162.4 | 307.6 | u_tile_0_0>u_bank_0 | met | -76.3 |
| credit_0_0_s | 21.3 | u_bank_0>u_tile_0_0 | met | -14.3 | -149.6 | 108.1 | 47.7 | 114.7 | u_bank_0>u_tile_0_0 | met | 137.1 |
| flit_bank_0 | -39.7 | u_bank_0>u_tile_0_0 | clock_derate | 49.6 | -156.3 | 108.1 | 60.3 | 83.4 | u_bank_0>u_tile_0_0 | met | 144.6 |
| credit_bank_0 | -388.8 | u_tile_0_0>u_bank_0 | skew/partition | 17.4 | 227.2 | 108.1 | 57.5 | 368.0 | u_tile_0_0>u_bank_0 | met | -85.5 |
| flit_1_1_n | -229.1 | u_tile_1_1>u_bank_1 | clock_derate | 63.1 | -21.3 | 148.4 | 44.1 | 71.5 | u_tile_1_1>u_bank_1 | met | 107.8 |
| credit_1_1_n | -260.9 | u_bank_1>u_tile_1_1 | clock_derate | -48.1 | 126.9 | 148.9 | 35.3 | 283.2 | u_bank_1>u_tile_1_1 | met | -32.9 |
| flit_bank_1 | -430.6 | u_bank_1>u_tile_1_1 | clock_derate | 111.0 | 130.0 | 148.3 | 55.8 | 245.1 | u_bank_1>u_tile_1_1 | met | -37.2 |
| credit_bank_1 | -97.0 | u_tile_1_1>u_bank_1 | clock_derate | -62.1 | -21.2 | 148.2 | 35.1 | 100.9 | u_tile_1_1>u_bank_1 | met | 114.8 |
| flit_3_0_s | -1009.0 | s1_u_bank_2>s2_u_bank_2 | data/wire | 653.2 | 166.1 | 120.4 | 654.8 | -130.1 | s2_u_bank_2>u_bank_2 | skew/top | 365.0 |
| credit_3_0_s | -1199.0 | s2_u_tile_3_0>u_tile_3_0 | data/wire | 1335.0 | -320.7 | 82.7 | 1159.6 | 170.2 | s1_u_tile_3_0>s2_u_tile_3_0 | met | 137.8 |
| flit_bank_2 | -1291.8 | s2_u_tile_3_0>u_tile_3_0 | data/wire | 1433.0 | -330.9 | 82.2 | 1228.2 | 196.3 | s1_u_tile_3_0>s2_u_tile_3_0 | met | 92.2 |
| credit_bank_2 | -133.8 | s1_u_bank_2>s2_u_bank_2 | clock_derate | -105.8 | 90.2 | 119.6 | 66.6 | -30.0 | s2_u_bank_2>u_bank_2 | skew/top | 439.3 |
| cfg_req | -2135.5 | s1_u_tile_0_0>u_tile_0_0 | data/wire | 1178.3 | 622.5 | 240.0 | 900.6 | -202.0 | s2_u_bank_2>u_bank_2 | skew/top | 354.0 |
| cfg_rsp | -1535.5 | s2_u_bank_1>u_root | data/wire | 1757.7 | -594.0 | 248.7 | 1184.3 | -368.5 | s2_u_bank_2>u_root | skew/top | 558.9 |
| core_reset | -1499.1 | s3_u_tile_1_1>u_tile_1_1 | data/wire | 990.3 | 232.0 | 191.4 | 757.4 | -121.9 | s1_u_tile_1_1>s2_u_tile_1_1 | clock_derate | 107.1 |

| check | buses missing | cause of the worst path (buses) | segments missing | cause (segments) |
|---|---|---|---|---|
| setup, slow func | 54 of 55 | data 40 (29 wire, 11 cell), clock derate 11, skew 3 | 156 of 194 | data 73, skew 60, clock derate 23 |
| hold, fast func | 22 of 55 | skew 20 (17 top, 3 partition), clock derate 2 | 41 of 194 | skew 30, clock derate 11 |

The worst setup path of the chip shows the pattern (slow_func_setup.rpt, cfg_req):

     154.72 3659.78 ^ owner_cfg_req_s1_b0_u_tile_0_0/CLK (DFFHQx4_ASAP7_75t_R)
      89.65 4238.23 ^ wire30822/Y (BUFx8_ASAP7_75t_R)
     900.58 5138.81 ^ u_tile_0_0/hold4661/A (BUFx2_ASAP7_75t_R)
     395.94 5534.74 ^ u_tile_0_0/hold4661/Y (BUFx2_ASAP7_75t_R)
       2.31 3440.01 ^ u_tile_0_0/u_interface.req_q[0]$_DFF_P_/CLK (DFFHQx4_ASAP7_75t_R)
     107.30 3527.31   clock reconvergence pessimism
           -2135.50   slack (VIOLATED)

The last repair buffer (wire30822, placed at 562.8, 851.6 um) drives 490 um to the tile's pin
alone, a net of 14.2 kOhm and 110 fF in the SPEF, and the slew it leaves costs the tile's own
hold buffer another 396 ps. The stage flop's clock arrives 970 ps after that of the tile
register it feeds, and the two clock paths part at clock_chain_u_bank_0_1/Y, so 2,847 ps of the
launch path and 1,984 ps of the capture path lie below their common point and are derated.

## What limits the owner's run

Setup is lost mainly in the data path. On 40 of the 54 missing buses the nominal data delay
alone exceeds the period less setup time and uncertainty, and on 29 of them the delay is mostly
wire. 62 of the 156 missing segments hold a single wire arc over 300 ps, up to 1,252 ps, and
48 of those arcs are the last hop from a top-level repair buffer into a partition's input pin.
The owner's segments are at most one reach long, the length one buffered wire covers in a
period, so the stage count is not what fails: the stock repair's buffers stop hundreds of um
short of the pin and leave the last stretch unbuffered, as the 375 um runs already showed on
single hops. The eight unstaged mesh links of 660 to 665 um (flit_0_0_e and its neighbours)
miss by data terms of 102 to 309 ps through their repair buffers, with 148 to 187 ps of clock
derate on top.

The clock costs every segment twice. The launch and capture paths part at clk_core_root/Y or
along the shared chains, so 0.4 to 3.0 ns of each clock path lies below the common point and is
derated. That derate costs 55 to 271 ps on the missing segments and decides 11 buses. After
routing the top tree no longer clocks the stage flops together with the partitions' pins: the
last top-level pin before each partition is reached at 2,054 to 2,378 ps (early, slow corner,
root excluded), while the stage flops are reached at 2,106 to 3,107 ps. A stage flop that is
late against the partition register it feeds turns into setup skew of up to 622 ps (cfg_req),
and the same lateness against the partition register that launches into it is the hold miss: 20
of the 22 buses that miss hold at the fast corner are led by skew, 17 of them in the top tree,
worst on flit_2_0_w (tile register clocked at 1,573 ps, stage flop at 2,401 ps, 186 ps of data).

A fix therefore needs both the last hop into each partition pin buffered (or a stage placed
near it) and a top tree that keeps the stage flops within the partitions' pin latency after
routing. Raising the stage count alone would not close the hold misses.

## Checks and what was not done

- flat.tcl's table from each session equals build/top/owner/flat/slow_func.txt and fast_func.txt.
- Every explained path (194 segments and 55 bus paths in each session) passed the script's own
  checks: the report's slack, capture latency, setup or hold time and data arrival agree with
  the path object, and the four terms add up to the slack.
- With a copy of the bus file whose credit_0_0_n line reads `widht=2`, the script stopped at once
  with `causes: build/causes/chip_a_bad.bus:11: unknown field 'widht=2'` and exit code 1.
- Test mode, setup at the fast corner and hold at the slow corner were not explained. The
  nominal split of each term assumes the SDC's single derate pair, which the script checks.
- busplan's report.txt of the plan run was joined with this run's flat results only to test the
  parsing of flow/top/linktable.tcl; the predicted slacks belong to another placement.
