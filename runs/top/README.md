# Top-level runs of arrangement A

| record | what ran |
|---|---|
| empty/ | taps, placement of the top's own cells, routing and fill on the floorplan alone, at a provisional reach of 600 um and at 150 um |
| nominal/ | the full-size nominal run (no stages, stock repair) through the tree step and the first global route, with flat timing of the tree's database; development run at 150 um before it |
| owner/README.md | the owner's script (one stage a reach), its development runs on reduced floorplans, and its full-size run with the tree step of aabf8ac routed in detail, extracted and timed flat |
| owner/full.md | the owner's first full-size run (b61d380), stopped in the repair after global routing |
| owner/tree/ | the owner's run with the buffered tree of 32312dc, tree step and flat timing on placement estimates |
| plan/README.md | busplan on the full-size floorplan, the plan through the flow at aabf8ac, and the re-timing of the masters under the plan's SDCs |
| plan/routed/ | the plan run of aabf8ac routed in detail, extracted and timed flat |
| plan/rebalanced/ | the plan run of 4c7561d (shared clock chains) through global routing |
| plan/tree/ | the plan run of 32312dc (buffered tree) through global routing, timed flat on placement estimates, with the clock and data terms of each bus's worst path |
| plan/layers/ | the same run's routing layers, the tree step with the balancing of 6f22dd7, its global routes with five layer settings, and the balancing after global routing |

Each record names the commit and the command of its figures. Neither the owner's nor any plan run
closes timing. The owner's run and the plan run with the tree step of aabf8ac are the only ones
with a detailed route; their final stages were stopped after extraction or stopped in the stock
IR-drop report, so neither has a GDS or a signoff DRC. Later runs stopped before or during
detailed routing, which takes over an hour a pass at this size (known issues in the top-level
README).
