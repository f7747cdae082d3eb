# Worst admissible episode and builder deadline on the present RTL

Both tests were written for the second release of the multi-ring path and
were run on commit 75d822a, whose RTL is that of 381b41e. That RTL has no
deadline fallback and no `seed_deadline` counter, so both fail, as expected.
`make tb-top-worst` takes about 20 s and `deadline_fallback` about 23 s of one
core.

## Worst admissible episode

```
---- worst_episode (seed 1)
  640 events, 34 slots, 219.1 us of link traffic
  648 primitives received, model 648, 0 differ, 0 unexpected, 0 never sent, 0 out of order
  43 frames, 0 bad, 0 sequence errors, 0 primitives over 100 us
  worst latency 65.96 us, slot 1192972 time 45741 rings 3 trunc 0 ovf 0 damage 0 (-606,-340 r376) (-82,-580 r296) (165,342 r207)
  model: merge backlog ahead of the event         40.99 us
  model: fit cycles at 75 MHz                      7.08 us
  model: seed search cycles at 75 MHz              3.77 us
FAIL: the register map doc/interface.rst (section Counters) has no fit_clk counter named "seed deadline"
  counters: missing 0, dropped results 0, seed deadline not read, candidate overflows 0, candidates 100, primitives late 0,
  47 placed multi-ring events (48 generated), merged from 221.4 to 315.1 us, merge backlog drained at 290.5 us (model, pin time)
  model: 262 events (3.79 M/s) and 42 candidates (0.61 M/s) merged in those 69.1 us of backlog, 188 search cycles a candidate, 76% of two seed units at 75 MHz
  worst placed event            65.96 us, ..., 64 hits, candidate
  worst other candidate         54.66 us, slot 1192969 time 16067 rings 2 ..., 37 hits, candidate
  worst other event             65.52 us, slot 1192972 time 47222 rings 1 ..., 17 hits, no candidate
FAIL worst_episode: 700 checks passed, 1 failed
```

The only failure is the missing counter. Every primitive matches the model,
no candidate overflows the queue of eight, and nothing is late, missing or
dropped. The worst event is a placed 64-hit three-ring event, and a one-ring
event in the same slot follows it at 65.52 us, because the builder releases in
event order. Seed 2 gives the same picture.

| Testbench seed | 1 | 2 |
|---|---|---|
| primitives, all matching | 648 | 648 |
| worst latency, event | 65.96 us, 64 hits, three rings | 68.30 us, 64 hits, three rings |
| worst other candidate | 54.66 us | 59.21 us |
| candidates, overflows | 100, 0 | 107, 0 |
| events and candidates during the backlog (model) | 3.79 M/s, 0.61 M/s | 3.57 M/s, 0.65 M/s |
| seed search cycles a candidate (model), load of two units | 188, 76% | 173, 75% |

At the densest admissible pattern the merger's 100 Mhits/s carry 3.6 to
3.8 M events/s instead of 5 M/s, because three events in twenty have 64 hits.
The candidate rate stays near 0.6 M/s, but each search is longer than at the
generated mix, and the model puts the seed units at 75% to 76% load over the
backlog. That is above the 70% that the capacity count requires at the
generated mix (140 cycles at 0.75 M/s).

The existing long tests pass on the same commit: `episode` with a worst
latency of 62.18 us (two rings) and `full_rate_long` with 94.93 us, the
counters reading 75, 65, 68 and 66 queue-full drops and 3 missing events as
before (`make tb-top-long`, 39 s).

## Builder deadline

The first idea was a short run at the generated mix with a low budget. A probe
of the builder's result input and of the candidate records (not kept) showed
that no single limit could work there. The ages below count from the slot's
first SOB on the pins.

| Stimulus | 1 MHz, one event in four placed, seed 1, 60 events | 0.25 MHz, one in three placed, shaped, seeds 1 to 4, 100 events each |
|---|---|---|
| end of a 64-hit candidate's record to the seed unit | 6.6 to 14.4 us | 6.0 to 8.3 us |
| first seed result of a 64-hit candidate | 11.1 us or more | 9.9 us or more |
| result of an event that is no candidate | up to 11.5 us | up to 4.9 us (7.9 us for one 64-hit event) |

The long tails came from the grouper. It closes an event at the next hit
outside its window, so the last event of a slot waited for the next slot's
burst, up to about 6 us, whether it was a candidate or not. An event behind
a candidate in its slot also shares its arrival stamp, so it reaches the limit
together with the candidate. The test now puts a noise hit in the last tick of every data
slot, takes out every event that follows a placed event in its slot, and runs
at 0.25 MHz. A limit of 8.9 us (budget 1,650) then sits in the gap.

```
---- deadline_fallback (seed 1)
  47 events, 42 slots, 270.3 us of link traffic
FAIL: 19 model primitives never sent
  28 primitives received, model 47, 0 differ, 0 unexpected, 19 never sent, 0 out of order
  19 placed 64-hit candidates, 0 of them released at the deadline; 0 of 19 candidates in all
FAIL: 0 of 19 placed candidates left at the deadline, fewer than three in four
FAIL: the register map doc/interface.rst (section Counters) has no fit_clk counter named "seed deadline"
  counters: seed deadline not read, missing 19, dropped results 49, candidate overflows 0, candidates 19,
FAIL: fit_clk counter "missing" reads 19, expected 0
FAIL: dropped results 49, the released events have 0 seed results and there are 19 candidates
FAIL deadline_fallback: 86 checks passed, 5 failed
```

Every candidate reaches the limit before its seed results and, without a
fallback ring, is skipped as missing. Every other event leaves as the model
has it. Seeds 2 to 4 give 16, 20 and 19 candidates, all skipped, and no other
event touched.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| counter by name | the present map, without `seed deadline` | fails with the map's name |
| counter by name | a copy of the map with `seed_deadline` as `fit_clk` word 7 (`+register_map=`) | found at 0x1011C, the read answers status 0x02, fails |
| missing, dropped results zero | `worst_episode +deadline_budget=5000` | 132 never sent, counters 132 and 181 |
| placed events past the backlog | `--scale 0.8` and `--scale 0.9` | backlog does not drain, placed events end 2.1 us early |
| three in four released | `deadline_fallback +deadline_budget=10000` | 0 of 19 released |
| nothing missing, dropped results bound | `deadline_fallback` on this RTL | 19 missing, 49 dropped against 0 to 19 |
| generator placement | `model_test --planted` (period 19), 63 hits placed, other events from the mix | all caught |
| provisional result | the denied result or all hits in its place | caught by `fit_test` |
| plant-bugs caught only by an unlisted test | the unplanted `tb-top-short` log, where only `deadline_fallback` fails | counts as missed |

With that rule, planted row 2 (`udp_rx.sv` stuck at zero) is still caught by
`tb-top-short` (`scripts/plant_bugs.py run --row 2`, 12 min 54 s). Rows 1
and 3 are checked by `pin-check` and `tb-buffer`, which list no miss, and
were not run again.

Not seen to fail, because this RTL sends no fallback primitive: the
comparison of a released candidate with its provisional ring, and
`seed_deadline` against a nonzero release count. `primitives late` uses the
same read as `missing`. Not run: other seeds of `worst_episode` than 1 and 2,
the sustained run, and either test on the netlist.
