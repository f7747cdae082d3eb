# Whole design: area cut and routing attempts

The whole design of commit b3f8033 filled 96% of the logic cells and did not
route. We cut every large unit, kept each one bit-exact (and cycle-exact where
its bench compares cycles), and placed the whole design again. It now fills
78% of the logic cells, but it still does not route, so there are no routed
clock figures, no hold figures, no routed crossing report and no bitstream.

## Area

Whole design, synthesized with `flow/synth.sh` (synth_ecp5 -nowidelut, reset
copies kept) and packed by nextpnr-ecp5 for the LFE5U-85F:

| Commit | LUT4 equivalents (synthesis) | Total LUT4s (nextpnr) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| b3f8033 (wide LUTs) | 72,600 | 75,485 (90%) | 80,947 (96%) | 53,185 | 111 | 128 |
| aeca2f3 (links, merger, fit engines cut) | | 63,183 (75%) | 68,205 (81%) | 54,121 | 111 | 152 |
| 1d0595a (seed array and host cut as well) | | 60,419 (72%) | 65,321 (78%) | 52,419 | 116 | 152 |
| 12fbb1f (timing changes since) | 57,505 | 61,049 (72%) | 65,939 (78%) | 53,300 | 117 | 152 |

Unit by unit (LUT4 + 2 CCU2C + 2 DPR16X4, each unit synthesized alone with
-nowidelut; "before" is the same unit at b3f8033 in the same flow):

| Unit | Before | After | Main change |
|---|---|---|---|
| fit engine (x8) | 4,119 | 3,008 | solve operands as OR of cleared registers, one shared shifter, 15 multipliers instead of 12 |
| seed array | 9,802 | 7,874 | RAMs without collision logic, labels and scores in block RAM, three-lane walk |
| link receiver (x4) | 1,836 | 1,346 | shared scan-result stage, half-word CRC, Johnson event counts |
| merger unit | 6,797 | 5,603 | prefetch words in LUT RAM, six compares for the winner |
| host side | 6,909 | 6,156 | sys_clk counters in LUT RAM with one adder |

## Routing

Every run below is grade 8, `--placer static`, with `--timing-allow-fail` so
that it would route a design that misses a clock.

| Design | Router | Seeds | What happened |
|---|---|---|---|
| b3f8033 | router1 | 1 to 4 | about 340,000 of 355,000 arcs left after an hour |
| b3f8033 | router2 | 1, 2 | overuse grew from iteration 8 (about 50,000) on |
| aeca2f3 | router1 | 1, 4 | 167,398 and 156,238 of about 300,000 arcs left after 68 minutes, stopped |
| 1d0595a | router1 | 1 to 4 | 147,925 to 270,921 of 303,506 arcs left after 50 minutes, stopped |
| 1d0595a | router2 | 5, 6 | overuse 47,000 at iteration 5, 60,000 and 69,000 at iterations 11 and 9, stopped |
| 1d0595a, engines in bands | router2, 3 threads | 1 | overuse 51,602 at iteration 4, 47,310 at 6, 50,640 at 8 |

```
Info:     Routing 303506 arcs.
Info:     507000 |   176029     329924 |  354   646 |    147925|      25.35    3292.18|
Info:     iter=8 wires=1405969 overused=48444 overuse=50640 archfail=NA
```

A router2 run with `--router2-heatmap` (1d0595a, seed 1, iteration 6) shows
where the overuse sits. Rows 30 to 66 of the 95 carry almost all of it, with
two hot spots at columns 30 to 50 and 80 to 120, while the top 30 rows and the
bottom 28 are nearly idle although they hold a third of the multipliers and
two of the four block RAM rows. By net, the seed array carries 14.4% of the
overuse, engine 6 13.8%, the host side 11.3% and engine 5 10.6%. The cells
themselves cover the whole die (placement picture below), so the overuse is
local, where the engines, the seed array and the host side meet, and not a
lack of wire overall.

Post-placement estimates (seed 1) show the same crowding:

| Design | fit_clk | group_clk | sys_clk | link_clk | rx clocks |
|---|---|---|---|---|---|
| aeca2f3 | 50.7 | 57.8 | 79.8 | 92.0 to 135.5 | 91.0, 173.5 |
| 1d0595a | 52.0 | 90.7 | 76.4 | 100.5 to 129.7 | 200.8, 153.3 |
| 1d0595a, engines in bands | 55.7 | 62.3 | 67.9 | 90.5 to 124.5 | 223.1, 203.6 |

## Floorplans tried

Three pre-placement scripts (nextpnr `--pre-place`, region constraints) were
tried on 1d0595a. The static placer honours regions (checked on port A alone).

1. Each engine in a box around 15 consecutive multipliers of one multiplier
   row, multipliers included: the strict legaliser had not finished after
   about 22 minutes and the run was stopped. The same boxes with the
   multipliers left free were stopped after 4 minutes in the legaliser, once
   the band run below had passed that stage.
2. Engines 0 to 2, 3 to 5 and 6 to 7 in three full-width bands around the
   three multiplier rows, multipliers free: legalised and routed with router2
   (table above), no better than no floorplan.
3. Buffer, host and port A near their pins at the top, engines in four
   quadrant boxes, seed array, builder, merger and grouper in the middle and
   bottom: stopped after about 7 minutes in the strict legaliser. Run again
   on 12fbb1f, it was still in the strict legaliser after 40 minutes.

None of these scripts is committed, because none helped.

## What is open

The whole design must route before any clock can be judged. What we would try
next, in order:

- a floorplan that the legaliser accepts: fewer, larger regions, only for the
  units that the heatmap names (seed array, host, engines), so that the top and
  bottom of the die take their share;
- fewer multipliers (152 of 156 are used; the fit engine went from 12 to 15 to
  save LUTs, and returning to 12 leaves room in every multiplier row);
- the HeAP placer with a lower density limit (`--placer-heap-beta`), which
  did not finish its first analytic iteration in 20 to 30 minutes on this
  design and was stopped.

The placement picture of 12fbb1f (static placer, seed 1, not routed) is
placement_12fbb1f.png. Engines are magenta (left and middle), the seed array
lime (upper right), the latency buffer yellow (top), the host side brown
(top left and right edge), the links red, the merger orange and the grouper
lavender (bottom), the builder blue. Its post-placement estimates are fit_clk
48.9, group_clk 76.1 and sys_clk 75.4 MHz.

The netlist of 12fbb1f passes the smoke test (9 checks) and the four-state
run (240 checks); the four-state testbench needed a change first, because
Icarus 13 does not take its string-keyed array.
