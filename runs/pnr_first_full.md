# First place and route of the integrated design

The first full-chip run was made on an integration build of the working tree
at about 14:25, with eight fit engines of the first version (about 6,600 LUT4
equivalents each), the four link receivers, merger, grouper, builder, latency
buffer and port A. The seed array did not elaborate at that moment and was
left out, and the host side was not wired yet, so this is not the whole
design. It was placed and routed once on grade 8 with the static placer,
seed 1.

```
Info:     Total LUT4s:     69901/83640    83%
Info: Router1 time 1599.21s
ERROR: Max frequency for clock     '$glbnet$fit_clk': 67.02 MHz (FAIL at 75.00 MHz)
ERROR: Max frequency for clock   '$glbnet$group_clk': 74.70 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock     '$glbnet$sys_clk': 115.69 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$link_clk[0]': 108.42 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock     '$glbnet$exp_clk': 135.57 MHz (PASS at 40.00 MHz)
```

The critical paths showed three causes, and each got a fix before the next run:

| Clock | Critical path | Fix |
|---|---|---|
| group_clk | merger state through a carry compare and about eight LUT levels into a link queue's read enable, 13.4 ns with a 3.7 ns net across the die | queue read and fetch enables from registers decided a cycle ahead (merger out of context 125.6 to 131.6 MHz) |
| fit_clk | the fit_clk reset through a FIFO's valid into an engine's turn control, 4.5 ns and 3.1 ns of reset routing | one local reset register per FIFO side, reset kept off data paths; engine turn control rebuilt |
| sys_clk | the sys_clk reset net routed across the die into a status register (8.0 ns) | per-unit reset synchronizers (which synthesis later merged again, see below) |

Packing had failed before this run because both links of a side were given
edge clock 0 and the same clock divider. Both links of a side now share one
bank, and the packer gives them the bank's two edge clocks.

| Run | LUT4 (nextpnr) | fit_clk | group_clk | sys_clk |
|---|---|---|---|---|
| integration build, no seed array, no host | 69,901 (83%) | 67.0 MHz | 74.7 MHz | 115.7 MHz |
| whole design, commit b3f8033 | 75,485 (90%) | not routed | not routed | not routed |

The whole design of commit b3f8033 was placed on grade 8 with four seeds side
by side (static placer, router1). After an hour of routing none of the four
had converged: about 340,000 of 355,000 arcs were still unrouted, at about
50 s per thousand router iterations, where the 83% run took 3.4 s. Two more
runs with router2 were started from the same netlist. Their outcome is in the
README; if it is not there, they did not finish before this record was
written.

Not checked: hold, the crossing report and the placement picture need a
routed design, and there is none of the whole design yet. Synthesis merges the
per-unit reset copies of the top, because their inputs are equal, so that fix
is not in effect.

## Placement picture

The placement picture of b3f8033 was replaced by the one of commit 12fbb1f
(runs/pnr_routing.md).
