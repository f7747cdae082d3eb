# Seed array: fewer logic cells

On 33bef17 the seed array, synthesized alone by `flow/synth.sh` and packed
out of context, took 11,197 logic cells for 5,313 LUT4, 1,984 CCU2C and 95
LUT RAM cells. The difference is in the carry chains. nextpnr 0.11.1 puts a
feed-in carry cell in front of every chain and a feed-out cell behind it, 672
`$nextpnr_CCU2C` cells for the 336 chains of the array, so each chain costs
four logic cells more than synthesis reports. More than half of the chains (186)
were 2 to 5 cells long: counters, list indices, vote counts, compares against `min_hits`
or `keep_hits`, the twelve per-lane shared counters of each core and the
queue pointers and counts. Synthesis also builds `a > b` and `a <= b` as
`a >= b` with an equality reduction beside it (13 LUT4 more on 16 bits), and
the restoring divider put a select of about 20 bits behind each of its twelve
stages per core. The settings select (150 LUT4 per core), the multiplier input
selects and the lane and pass datapaths make up most of the rest and were
left as they are.

```
33bef17   Info:         TRELLIS_COMB:   11197/  83640    13%
          Info:         TRELLIS_RAMW:      95/  10455     0%
0e78b11   Info:         TRELLIS_COMB:    9657/  83640    11%
          Info:         TRELLIS_RAMW:      43/  10455     0%
```

## Changes

| Commit | Change | Logic cells after |
|---|---|---|
| 4d35603 | shared flags in the claim block RAM, lane compares as 16-bit `>=`, divider on the magnitude of det with 18-bit trials | 11,002 |
| 49b6c49 | writer labels in a block RAM of three banks | 10,778 |
| 596c2a6 | cleared port registers, 8-bit credit compare, queue fetch from the pointers | 10,639 |
| ff6d708 | short counters and compares in logic cells | 10,426 |
| c869be7 | queue pointers, stream hit index and writer count in logic cells | 10,252 |
| a2192ff | leader sums in registers instead of LUT RAM | 10,159 |
| 1fc701b | grid clamp from the bits above the nine kept | 10,154 |
| b9c2d27 | shared hits counted per ring a cycle after the pass | 9,914 |
| 09a2fa0 | grid clamp on the shifted coordinates | 9,921 |
| bc4c6a0 | divider stages that add or subtract without restoring, on hand-built carry cells | 9,580 |
| db6e43f | stop, keep and vote compares back on carry chains | 9,605 |
| ec3741f | label RAM read at the next group from registers | 9,661 |
| b79d1a3 | lists and leaders cleared a cycle after the decision | 9,659 |
| 0e78b11 | no-ring decision from the kept flags | 9,657 |

The queue fetch relies on the credits: a queue never holds more than 512
words and a word waits in the RAM only while the fetched word cannot move
on, so the RAM never holds 512 and equal pointers mean an empty RAM. A
simulation assertion in `seed_queue` counts the RAM words and stops at 512.
The divider keeps the quotient bits of the restoring divider, because a stage
after a negative remainder adds the divisor instead of subtracting it, and
the remainder stays within `|det|` of zero. The add or subtract is chosen in
the LUTs of the carry cells (`seed_carry`, INIT `16'h995A`), which synthesis
does not do for `s ? a - b : a + b`. The CCU2C blackbox for such cells moved
from `fit_carry.sv` to `rich_pkg.sv`, which every unit's source list
contains, and `fit_engine` still synthesizes alone from its netlist test's
list (rich_pkg, fit_pkg and `rtl/fit`).

Three steps failed timing on grade 7 seed 1 and one lost grade 8, and each
was fixed. On
b9c2d27 the keep compare as logic cells took four LUT levels in front of the
hand-over (89.33 MHz), so db6e43f put the compares of decision paths back on
carry chains. On db6e43f the label RAM address followed the write bus turn
through the writer's advance (97.02 MHz), so ec3741f reads the RAM from
registers at the next group and keeps the current word. On ec3741f the list
flags ran through the decision into the enables of the leader windows with
8.2 ns of routing (89.46 MHz), so b79d1a3 clears the lists and leaders a
cycle after the decision. On b79d1a3 grade 8 fell to 110.74 and 111.12 MHz
on the hand-over from `ring_total` through the keep compare and the ring
count into the writer's state, and 0e78b11 takes the count off that path.
1fc701b and b9c2d27 also fail `make lint`, on the unused low bits of the
grid clamp's argument, which 09a2fa0 fixes.

## Before and after

Area from `flow/synth.sh build/res/seed_array seed_array` with the sources of
`make resources`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --pack-only`. LUT4 equivalents are LUT4 plus twice CCU2C
plus twice TRELLIS_DPR16X4, as in doc/seed.rst.

| Figure | 33bef17 | 0e78b11 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 11,197 | 9,657 |
| LUT RAM write cells (TRELLIS_RAMW) | 95 | 43 |
| Flip-flops (TRELLIS_FF) | 6,645 | 6,697 |
| DP16KD | 19 | 21 |
| MULT18X18D | 32 | 32 |
| LUT4 (synthesis) | 5,313 | 4,999 |
| CCU2C (synthesis) | 1,984 | 1,665 |
| TRELLIS_DPR16X4 (synthesis) | 95 | 43 |
| Carry chains | 336 | 267 |
| LUT4 equivalents | 9,471 | 8,415 |

Out of context with `SPEED=s SEED=n flow/ooc.sh seed_array 100` on the same
sources, fit_clk after routing (b79d1a3 differs from 0e78b11 only in the
writer's no-ring test):

| Grade, seed | 33bef17 | b79d1a3 | 0e78b11 |
|---|---|---|---|
| 8, 1 | 113.92 MHz | 110.74 MHz | 116.92 MHz |
| 8, 2 | 115.27 MHz | 111.12 MHz | 111.73 MHz |
| 8, 3 | 115.02 MHz | not run | 116.44 MHz |
| 8, 4 | 111.19 MHz | not run | 118.55 MHz |
| 7, 1 | 99.29 MHz | 100.99 MHz | 101.94 MHz |
| 7, 2 | 99.01 MHz | 99.23 MHz | 100.60 MHz |
| 7, 3 | 96.14 MHz | 103.64 MHz | 98.78 MHz |
| 7, 4 | 99.62 MHz | not run | 104.98 MHz |

On grade 8 the lowest of four seeds rose from 111.19 to 111.73 MHz and the
mean from 113.85 to 115.91 MHz, and seed 2 alone fell, by 3.5 MHz, on the
pair store path that placement moves from run to run. On grade 7 every seed
is faster than on 33bef17, and three of four close at 100 MHz, where none of
33bef17's did. The worst paths of 0e78b11 are the hand-over into
`owed_change` on grade 7 and, on grade 8, a list index into a pair store
address (seed 1) and the pair store output into lane 3 (seed 2):

```
grade 7 seed 2   clk-to-q 0.46  0.46 Source g_unit[0].core.ring_total_TRELLIS_FF_Q_4.Q
                 setup    0.00  9.94 Source owed_change_TRELLIS_FF_Q_7.DI
                 Max frequency for clock 'clk': 100.60 MHz (PASS at 100.00 MHz)
grade 8 seed 2   clk-to-q 4.26  4.26 Source g_unit[0].g_pairs[0].pairs.memory.0.0.DOB9
                 setup    0.00  8.95 Source g_unit[0].core.lane_dx[3]_TRELLIS_FF_Q_10.DI
                 Max frequency for clock 'clk': 111.73 MHz (PASS at 100.00 MHz)
```

The whole design, synthesized by `flow/synth.sh` and packed with
`constraints/rich.lpf` as in `make device-pack`, takes 71,546 logic cells
on 8d53db5 against 73,039 on 33bef17 (85% and 87% of 83,640), with 891 and
943 LUT RAM write cells, 57,236 and 57,184 flip-flops and 124 and 122
DP16KD.

## Tests

On 8d53db5, whose RTL is that of 0e78b11 and one comment: `make lint`
passes without a warning, `make tb-seed` gives 7 passed, 0 failed,
`make tb-seed-planted` reports each of its four planted faults and passes,
and `make tb-seed-netlist` gives 7 passed, 0 failed on the synthesized array
and reports its spoiled word. `make tb-fit-netlist` gives 4978 passed, 0
failed, and reports its planted mismatch, with the CCU2C blackbox in
`rich_pkg.sv`. `make tb-top-short` gives 58 passed, 0 failed on 0e78b11
(16 minutes).

## Not run

No seed was placed and routed for the whole design, so the effect on the
layout at the full die, where the engines and the host are placed around the
array, is not measured. Grade 8 seeds 3 and 4 of b79d1a3 were not run.

nextpnr adds its feed-out cell also where nothing reads the chain's last
carry. Disconnecting the 190 such carry outputs of 0e78b11's netlist before
packing gave 9,279 logic cells, 380 fewer. The whole design's netlist of
bc4c6a0 has 1,024 such chain ends per module definition, before the eight
fit engines are counted, so a change to `scripts/constant_pins.py` would save
more than 2,000 logic cells over the die. It was measured here by editing a
copy of the netlist and is not part of these commits.
