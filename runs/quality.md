# Model quality and capacity run

Commands: `make quality`, `make quality-analysis` and `make capacity` (100,000
events, generator seed 1, default fit and seed settings). The "before" column
is commit 7b6eb19, the "after" column the fit and seed change described
below on top of it. The full miss list of the after run is
`runs/quality_misses.csv`, and its 50 worst rings with their causes are
`runs/quality_worst.csv`, both written by the same commands.

The ring-count bar is met. The center-error bar is still missed, by a wide
margin on multi-ring events. This is the third attempt on that bar (the first
seed search gave 56.8 P/64 RMS, the reworked search 30.07 on commit 0b65b1b,
and the same command gives 27.63 on 7b6eb19).

| Bar | Target | Before (7b6eb19) | After |
|---|---|---|---|
| ring count matching | at least 98% | 98.630% | 98.681%, met |
| center error, all rings | below 12.8 P/64 RMS | 27.63 | 20.77, not met |
| center error, one-, two-, three-ring events | | 13.12, 34.60, 87.61 | 12.46, 27.54, 56.89 |
| held-out generator seed 11, ring count matching | at least 98% | 98.623% | 98.683%, met |
| held-out generator seed 11, center error | below 12.8 P/64 RMS | 28.92 | 21.27, not met |
| held-out seed 11, one-, two-, three-ring events | | 12.70, 32.17, 103.63 | 12.27, 25.30, 67.74 |
| fit capacity, candidate write port counted | 5 M events/s | 5.53 (port not counted) | 5.42 M events/s, met |
| seed load of 2 units at 0.75 M/s | below 70% | 66.1% | 66.0%, met |

Generator seed 11 was picked before the final run and was not used while the
changes were chosen (seeds 1 to 3 were). Its before column was run afterwards
with the model of 7b6eb19, for comparison only. The one-ring figure is below
the bar on both seeds. The overall figure is held above it by two- and
three-ring events.

## Where the error comes from

`make quality-analysis` runs every scored event through the fit and seed
models again and keeps the hits behind each found ring. Each hit is traced to
its generated ring through its pixel, and each ring is refitted in double
precision. The squared center error then splits into four parts that add up
to the total:

| Mean square error, (P/64)^2 | All, before | 1 ring | 2 rings | 3 rings | All, after | 1 ring | 2 rings | 3 rings |
|---|---|---|---|---|---|---|---|---|
| fixed point against double precision, same hits | 10.0 | 10.6 | 9.6 | 3.4 | 0.3 | 0.3 | 0.3 | 1.2 |
| algebraic against geometric fit, same hits | -27.5 | 0.1 | -92.5 | -156.9 | -8.1 | 0.3 | -22.3 | -75.5 |
| found hits against the ring's generated hits | 672.3 | 53.0 | 1171.3 | 7721.1 | 330.7 | 46.0 | 671.6 | 3203.4 |
| floor, geometric fit of the generated hits | 108.6 | 108.5 | 108.8 | 108.2 | 108.5 | 108.5 | 108.5 | 107.7 |
| total, as RMS | 27.63 | 13.12 | 34.60 | 87.61 | 20.77 | 12.46 | 27.54 | 56.89 |

The floor is 10.42 P/64 RMS, which agrees with the estimate of about 21 P/64
of radial error per hit (pixel and photon spread) over about 18 hits. The bar
of 12.8 therefore leaves 55 (P/64)^2 for everything else, averaged over every
ring. The algebraic fit itself costs nothing measurable. Its negative share on
multi-ring events only means that a geometric fit follows wrong hits further.

The fixed-point part was one effect. A round moved the hits to local
coordinates in P/8 about the last center, and because every pixel center
shares the same remainder modulo 8, the rounding shifted all hits of a ring by
the same amount, up to half a grid unit. That is a mean square of 10.5, as
seen.

Almost all of the rest is hit assignment in multi-ring events, and it sits in
very few rings. Before the change the worst 10 of the 114,717 rings gave
105.8 of the 763 (P/64)^2, the worst 100 gave 350.9 and the worst 1,000 gave
603.1. Each ring was given the first of these causes that applies (before):

| First cause of a ring | Rings | RMS of these rings | Above the floor, all rings | 1 ring | 2 rings | 3 rings |
|---|---|---|---|---|---|---|
| ghost or duplicate ring (most kept hits from other rings) | 189 | 376.0 | 232.7 | 1.8 | 239.4 | 3638.1 |
| hits of a neighbour ring kept | 4,721 | 90.5 | 332.1 | 0.0 | 699.5 | 3680.1 |
| own hits withheld by the seed (over a fifth) | 3,123 | 48.8 | 62.0 | 40.0 | 102.8 | 213.3 |
| own hits lost in the fit band (over a fifth) | 10 | 215.2 | 4.0 | 5.0 | 1.2 | 0.8 |
| noise hit kept | 2,553 | 15.7 | 3.2 | 3.4 | 2.5 | 2.2 |
| ring cut by the plane edge (over a tenth of its arc) | 4,464 | 13.6 | 1.2 | 0.8 | 2.1 | 1.5 |
| none of these | 99,657 | 11.4 | 19.6 | 12.6 | 40.9 | 31.5 |

Of the 50 worst rings, 12 were ghost or duplicate rings, 33 kept hits of a
neighbour and 5 were withheld most of their hits by the seed. Every one was a
sub-event ring, typically fitted from 6 to 11 hits of which only 3 to 7 were
its own, with the center 9 to 33 P away. Edge cuts and kept noise hits cost
little, because the band test removes most of their effect. The one-ring
figure above the floor comes mostly from single rings that the fit makes
candidates: the seed band, a fixed fraction of a coarse radius, hands the ring
fit only part of the ring.

## What was changed

Five changes follow from these figures. They are in the model and, bit for
bit, in the RTL. Each row of the table adds one change to the rows above it
(seed 1, the same command).

| Change | Unit | Center error, P/64 RMS | Ring count |
|---|---|---|---|
| none (7b6eb19) | | 27.63 | 98.630% |
| a round takes the last center with its low three bits cleared as its reference, so pixel hits get exact local coordinates | fit engine | 27.48 | 98.633% |
| the seed circle of a sub-event is tested with `first_band` (128 P/64) instead of `band` (64) | fit engine | 27.33 | 98.633% |
| a hit that no seed ring holds goes to every sub-event, and the ring fit decides on it | seed writer | 26.12 | 98.633% |
| a hit in the bands of two seed rings goes to no sub-event | seed core | 22.44 | 98.629% |
| a ring is kept when it holds `keep_hits` hits outside other rings' bands | seed core | 20.77 | 98.681% |

The credit of a seed unit grows from `hits + 9` to `3 hits + 9` words,
because the unclaimed hits can go to all three sub-events. On seeds 2 and 3
the last two changes gave 23.50 and 21.06 (seed 2) and 24.82 and 22.19 (seed
3), against 26.44 and 27.14 with the first three.

After the change the worst 10 rings give 43.0 of the 431 (P/64)^2, the worst
100 give 208.2 and the worst 1,000 give 317.6. The medians of the two- and
three-ring errors went from 11.6 and 12.7 to 9.1 and 9.6 P/64, and their 95th
percentiles from 35.6 and 112.7 to 22.6 and 43.6, so the bulk of the
multi-ring rings is now close to the floor.

| First cause of a ring, after | Rings | RMS of these rings | Above the floor, all rings | 1 ring | 2 rings | 3 rings |
|---|---|---|---|---|---|---|
| ghost or duplicate ring | 92 | 299.5 | 71.8 | 0.0 | 145.5 | 853.4 |
| hits of a neighbour ring kept | 2,525 | 94.2 | 192.7 | 0.0 | 446.2 | 2034.0 |
| own hits withheld by the seed | 1,606 | 24.7 | 7.1 | 0.1 | 14.7 | 80.9 |
| own hits lost in the fit band | 61 | 290.8 | 44.9 | 40.4 | 36.0 | 154.0 |
| noise hit kept | 2,859 | 15.1 | 3.0 | 3.3 | 2.5 | 1.2 |
| ring cut by the plane edge | 4,592 | 12.9 | 0.4 | 0.4 | 0.5 | 0.5 |
| none of these | 102,989 | 10.5 | 2.9 | 2.4 | 4.2 | 4.9 |

Of the 50 worst rings now, 13 are ghost or duplicate rings, 27 kept hits of a
neighbour and 9 lost their own hits in the fit band, all sub-event rings.

Two other candidates were tried in the model and dropped. A guard that falls
back to the seed circle when a ring fit moves far from it made the figure
worse at every limit tried (27.56 to 29.74 P/64 RMS against 27.48 without it,
limits of 32 to 192 P/64), because the seed circles of the bad rings are just
as wrong. A fit band of 40 to 80 P/64 moved the figure by at most 2.0 either
way. A final reassignment of every hit to its nearest fitted ring was not
built. It needs a second pass over all rings of an event after their fits,
which is a new stage and queue.

## Settings tried in the model only

These were run on the model with changed settings, on generator seeds 1 to 3,
before the last two changes, and are not the defaults. A narrower seed band of
185 to 335 (0.85 R to 1.14 R) gave 23.68 P/64 RMS and 98.568% on seed 1.
Three votes for a seed gave 21.65 and 98.311%. Both mostly move the error from
wrong rings to wrong ring counts, and neither came near 12.8. The reset values
of the seed settings are checked by the top-level register test, so they were
left as they are.

## What limits the bar

A two-ring event is scored over both rings, and one ghost ring with a center
10 P away costs as much as 10,000 good rings at the floor. Neighbour hits and
ghost or duplicate rings still put 265 (P/64)^2 above the floor, against the
55 that the bar leaves. That needs a seed search that does not build a ring
out of parts of two rings, and a joint assignment of the hits after the ring
fits. Both change the seed and fit architecture and need a review of their
own.

## Ring-count loss, after

| Ring-count loss | Events | Share | Allowance |
|---|---|---|---|
| two events inside one grouping window | 405 | 0.405% | 0.3%, over |
| seed search misses and false splits | 750 | 0.750% | 1.0% |
| noise groups and events below the minimum hit count | 110 | 0.110% | 0.3% |
| candidate queue overflow at 2 MHz | 0 | 0.000% | 0.1% |
| margin (failed fits) | 164 | 0.164% | 0.3% |

The seed row is now 629 events with too few rings, 72 false splits and 49
without a ring. Dropping a ring made of shared hits trades false splits for
missed rings, mostly in three-ring events (11.78% of them wrong or missed,
against 7.53% before, and two-ring events 4.27% against 5.27%). The
shared-window row is above its 0.3% share because an event is also counted
there when another event starts inside its window and its ring count comes out
wrong. The total stays inside the 2% allowance.

## Capacity

`make capacity` now counts the shared write port of the candidate queue
(design review finding C10). A record holds the port for its header, its hits
and one cycle to pick the next engine, 36.3 cycles on average, so at
5 M events/s the port is busy 38.9% of the time. A Poisson single-server wait
of 12.2 cycles per candidate adds 2.0 cycles to the 108.8 cycles per event:

```
candidate write port at 5 M events/s: 36.3 cycles a record, busy 38.9%, mean wait 12.2 cycles, 2.0 cycles per event
fit capacity of 8 engines at 75 MHz: 8 x 75 M / (108.8 + 2.0) = 5.42 M events/s against 5.00 M/s: met
seed load of 2 units at 0.75 M candidates/s: 0.75 M x 132.1 / (2 x 75 M) = 66.0% against 70%: met
```

The engine cycles per event were 108.6 before. A run with six engines must
miss the bar, and `make capacity` checks that first.

## Device

The multipliers are unchanged (15 per engine, 32 for the seed array, 152 in
the design). Out of context (`flow/ooc.sh`, static placer, 100 MHz target):

| Unit | Grade 8, seeds 1 and 2 | Grade 7, seeds 1 and 2 | LUT4 equivalents, before and after |
|---|---|---|---|
| fit engine | 121.8 and 125.5 MHz | 109.8 and 109.7 MHz | 3,008 and 3,037 |
| seed array | 112.7 and 114.4 MHz | 101.1 and 101.2 MHz | 7,899 and 8,524 |

Summing the shared count over the lanes in the pass cycle first gave 92.8 MHz
on grade 7 (seed 2). The count now runs per lane and is summed when a ring is
accepted.

Not run: the 64 us full-rate episode through the quality scoring, and the
whole design through place and route with this change.

## Multi-ring option in the model (fourth attempt)

The fourth attempt changes the seed search and the ring fits of a candidate,
and it is a model option only (`MultiRingOptions`, commit 966bd9f). The
reference behaviour is unchanged, so every bench and the off column below
match the figures above. Its hardware is not designed yet. We ran it with
`make quality MULTI_RING=1`, `make quality-analysis MULTI_RING=1` and
`make capacity MULTI_RING=1` on 966bd9f. The rings of the after run on seed 1
are in `runs/quality_multi_ring_misses.csv` and
`runs/quality_multi_ring_worst.csv`.

Generator seed 29 was picked before any change and was not run until the
option was committed. The rules were chosen on seeds 1 to 3.

| Bar | Target | Seed 1, off | Seed 1, on | Seed 29, off | Seed 29, on |
|---|---|---|---|---|---|
| ring count matching | at least 98% | 98.681% | 98.194%, met | 98.712% | 98.277%, met |
| center error, all rings | below 12.8 P/64 RMS | 20.77 | 12.71, met | 23.81 | 14.96, not met |
| one-, two-, three-ring events | | 12.46, 27.54, 56.89 | 10.89, 15.18, 23.10 | 11.57, 25.58, 83.44 | 10.76, 14.28, 45.46 |
| seed row of the ring-count allowance | 1.0% | 0.750% | 1.244%, over | 0.780% | 1.214%, over |
| fit capacity, write port counted | 5 M events/s | 5.42 | 5.11, met | | |
| seed load of 2 units at 0.75 M/s | below 70% | 66.0% | 69.4%, met | | |

On the tuning seeds the option gives 14.97 (seed 2) and 14.54 (seed 3)
against 21.06 and 22.19, and 98.153% and 98.182% against 98.607% and
98.616%. On seed 11, the held-out seed of the third attempt, it gives 14.14
and 98.241% against 21.27 and 98.683%. So the bar is met on seed 1 only.

### Rings built from two rings

`make quality-analysis` now traces the votes of every sub-event seed to the
generated rings. A triplet is the anchor, a near and a far neighbour, and we
call it a one-ring triplet when all three hits belong to the same generated
ring. Off, seed 1:

| Seed of a sub-event ring | Rings | RMS alone, P/64 | Above the floor, (P/64)^2 over all rings | Of these, below 6 octants | Their share above the floor |
|---|---|---|---|---|---|
| every vote from one-ring triplets of its own ring | 26,948 | 11.4 | 5.0 | 1,302 | 0.6 |
| some votes from such triplets | 3,192 | 24.0 | 13.0 | 177 | 4.8 |
| votes from another ring's triplets | 33 | 278.9 | 22.3 | 4 | 7.4 |
| no vote from a one-ring triplet | 1,174 | 164.3 | 275.1 | 503 | 236.2 |

So 1,174 seeds (3.7% of the sub-event rings) carry 275 of the 323 (P/64)^2
above the floor, and they are the rings built from parts of two rings. Their
3,679 votes are anchor and near hit of one ring with the far hit of another
(1,240), anchor and far hit of one ring with the near hit of another (600),
an anchor of one ring with near and far hits of another (1,286), or a noise
hit (553). Only 479 of these seeds have an anchor of the ring they are scored
against. Near neighbours lie within 5.5 P of the anchor, so a pair of near
and far hits of the wrong ring soon gives two circles within the leader
tolerance, and such a seed typically wins with 2 to 5 votes.

Two votes from triplets that share no hit besides the anchor do not separate
these seeds: 893 of the 1,174 have them, because neighbouring pixels of the
second ring give nearly the same circle. What does separate them is where
their band hits lie. A ring made of two arcs leaves part of its circle empty,
while a real ring fills it. We count, for every hit in the band of a new seed
ring, its octant about the ring center, from the signs of the offsets and
whether the x offset is the larger. In the table above 503 of these seeds hold
fewer than 6 octants, and they carry 236 (P/64)^2, while 1,302 seeds of
one-ring votes do and carry 0.6.

### Rules

With the option on, the seed search and the ring fits of every candidate
follow these rules:

1. A new seed ring is accepted only if the hits in its band, in play or not,
   lie in at least 6 of the 8 octants about its center. Otherwise the anchor
   fails as it does with too few own hits.
2. An anchor tries at most 10 pairs instead of `max_triplets` (12), to pay for
   the anchors that rule 1 rejects.
3. The ring fits of a candidate end after the solve of round 2.
4. After the ring fits, every hit of the candidate goes to the one ring whose
   fit band (`band`, 64 P/64) holds it. A hit in the bands of two rings, or
   in no band, goes to no ring.
5. Each ring is refitted once, from its own hits of rule 4, by one round of
   sums and one solve. A refit that fails, for example with fewer than three
   hits, leaves the ring with its round-2 circle.

The refit only looks at the hits of the ring's sub-event and the hits of no
sub-event (shared hits and those of dropped rings). Taking every hit of the
candidate instead gave 12.92 against 12.89 with the rules as they stood, and
costs a longer record.

The steps below were run on seed 1 with the full model (center error P/64
RMS, ring count). Up to the row of rule 5 the refit was a full sub-event
fit, and rules 2 and 3 were not applied.

| Variant | Center error | Ring count |
|---|---|---|
| joint assignment and a full sub-event refit, no seed rule | 18.26 | 98.681% |
| rule 1 on own hits only, at 4, 5, 6 and 7 octants | 17.19, 14.20, 12.20, 18.67 | 98.679%, 98.568%, 97.773%, 94.867% |
| rule 1 on every band hit, at 5, 6 and 7 octants | 14.74, 12.92, 15.15 | 98.670%, 98.268%, 96.039% |
| 6 octants, octants past the plane edge counted as held | 13.33 | 98.414% |
| 6 octants, one fewer below 10 or 12 own hits | 13.36, 13.98 | 98.471%, 98.591% |
| longest empty run of at most 3 octants, instead of a count | 17.06 | 98.672% |
| a single run of held octants, instead of a count | 15.52 | 97.293% |
| 5 octants, and more hits just beyond the seed band (0.625 R to 1.375 R) than half the own hits also reject, with rules 2, 3 and 5 | 13.76 | 98.590% |
| 6 octants, a hit within 96 or 128 P/64 of a second ring goes to none | 13.16, 14.06 | 98.268% |
| 6 octants, a hit in two bands goes to the smaller residual instead of none | 13.37 | 98.268% |
| 6 octants, refit of one round (rule 5) | 12.92 | 98.268% |
| refit record of sub-event hits and hits of no sub-event | 12.89 | 98.268% |
| ring fits end after round 2 (rule 3) | 12.90 | 98.268% |
| 10 pairs per anchor (rule 2), the committed option | 12.71 | 98.194% |

A refit that keeps its round-2 circle when it holds fewer than 5, 6 or 8
hits made the figure worse (12.70, 12.81 and 12.94 on seed 1, worse on seeds
2 and 3), because those circles are worse than the refit.

### Where it would run and what it costs

The octant test runs in the seed core. Each lane already forms both offsets of
a hit from the ring center in the pass, so the octant is the two sign bits and
one magnitude compare, and the band flag selects one bit of an 8-bit mask that
is ORed over the lanes and the pass. The decide cycle compares its bit count
with 6. That costs no multiplier and no cycle, only the anchors that it
rejects: the search takes 138.8 cycles per candidate against 132.1 (with 12
pairs per anchor it would be 140.2, a load of 70.1%).

The joint assignment and the refits run in the engine that fits all
sub-events of the candidate, which the sub-event queue already guarantees.
After the K sub-events the seed writer sends K refit records, each a header
with a refit flag (a free header bit) and the ring's sub-event hits plus the
hits of no sub-event. The credit grows from `3 hits + 9` to `6 hits + 12`
words, 396 for a 64-hit candidate, which still fits the 512-word queue. The
engine keeps the reference point and band limits of each ring's round-2
circle, which the solve already computes with `band`, in a table of three
entries. A refit record is one load turn. Each hit is tested against its own
ring's band on the seed-band path and against the other rings' bands with
squares of the local coordinates looked up in DP16KD tables (2 per engine,
16 for the design, which would be 133 of 208 EBR against the 117 of the last
whole-design count), and only the hits that pass the own test
alone are summed. One solve gives the result, and the builder gets only that
one. A refit record waits in its context until the last ring fit of its
candidate has ended, which is at most one ring fit.

The engine count follows the rules: ring fits lose their round 3, and every
ring gains one turn of `max(1 + words, 25)` cycles. `make capacity
MULTI_RING=1` gives 115.5 cycles per event against 108.8 (41.6 more per
candidate), so eight engines fit 5.11 M events/s against 5.42 M/s:

```
engine cycles per event: mean 115.5, median 75, 99th percentile 459, largest 685
seed cycles per candidate: mean 138.8
fit capacity of 8 engines at 75 MHz: 8 x 75 M / (115.5 + 2.0) = 5.11 M events/s against 5.00 M/s: met
seed load of 2 units at 0.75 M candidates/s: 0.75 M x 138.8 / (2 x 75 M) = 69.4% against 70%: met
```

No multiplier is added (152 of 156).

### What limits it

The bulk of the multi-ring rings is now at the floor. On seed 29 the worst 10
of 114,021 rings give 81.9 of the 223.8 (P/64)^2, against 174.3 of 566.9 with
the option off, and without them the figure would be 11.9. These rings are
ring identity failures rather than poor fits: a three-ring event in which one
ring is found twice and another not at all (event 51813, 34 P off), or a
found event that holds the hits of two generated events and keeps the ring of
the other one (event 12638). The two-event window case gets more frequent
with rule 1, because a found event that used to show both events' rings, and
was a ring-count miss, now shows one. On seed 2 one such ring alone costs 40
(P/64)^2.

Rule 1 also rejects real rings with few or bunched hits and rings cut by the
plane edge. With the option on, 326 events end with no ring on seed 1 (49
off), 102 of them one-ring events, and 7.0% of the two-ring events are wrong
or missed against 4.3%. The seed row of the allowance goes above its 1.0%,
while ring-count matching stays above 98% with 0.19% (seed 1) and 0.28%
(seed 29) to spare.

With the option off the model is unchanged, and `make model-test`, `make
tb-fit tb-seed tb-builder` (4,170 fit checks, 6 seed and 5 builder tests)
pass on 966bd9f. Not run: the RTL (nothing of it exists), `make latency` with
the option, the fit, seed and builder benches against the option, `make test`
as a whole, and the 64 us episode
through the quality scoring. For the latency, the refits add one load turn
per ring after the last ring fit (at most 65 cycles, 0.87 us, each), and the
ring fits lose their round 3, which is about as long.
