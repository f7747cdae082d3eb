# Multi-ring path after the integration: latency bound, builder limit, tests

The integration of the multi-ring path (six candidate places, every ring of a
candidate in one engine, the ring-first turn order and the builder's fallback
ring) did not build at 708769f. The model had the provisional field of
`FitOutcome` twice, and the merge of the deadline tests had cut the end off
the port A header test in `tb/top/top_tb.cpp`, where the deadline test also
still set the old primitive flag name. 1e67209 and b9d57a0 fix both without
changing any behaviour. We then ran, one job after another with `-j2`:

    make -j2 model-test latency capacity
    build/model/quality --events 100000 --seed 1
    build/model/capacity --events 100000 --places N       (N = 4, 5, 8)
    make -j2 TB_JOBS=2 UNIT_JOBS=2 tb-selftest tb-builder tb-top-short tb-top-worst tb-seed

## Latency bound

`make latency` was rewritten for the design as built (554b7a1). The old tool
counted four places, one search ahead and one engine per ring. The new one
takes the engine rows from `schedule_engine`, with two 64-hit whole events and
the three 52-hit rings of a candidate in one engine and every candidate turn
that can hold the pass unit waiting 330 cycles on `cand_ready`.

```
whole-event fit behind an elder and one candidate's rings               1706  22.75 us  1588  21.17 us
ring fits behind two whole events, both candidate turns waiting         1966  26.21 us  1929  25.72 us
one-ring path:   bound   84.6 us, model records   83.1 us
multi-ring path: bound  132.1 us, model records  129.3 us, without the deadline
fallback ring at the builder by 81.2 us against the 90.0 us limit
behind a head held to the limit: every primitive on the wire within 8.72 us of it
every path with the deadline: 98.7 us
FAIL multi-ring path without the deadline: 132.1 us, 32.1 us above 100 us
```

The planted run (`--add-us 40`) fails on all four lines, one-ring path, the
multi-ring path, every path with the deadline and the fallback ring, and the
run without events stops with `no events`, as `model/model.mk` requires.

## Builder limit

With a head held to the limit, port A sends 27 primitives a 3.37 us frame
(8.0 M/s) while the stamps of the queued events advance 6.4 us per 50.8
events. The last event of slot 7 behind the head leaves 8.72 us after the
limit, so the old limit of 92.4 us let such events reach the wire at 101.1 us.
71ad043 sets the packing delay's reset value to 1,000 ticks, and the limit is
90.0 us. The testbench constants follow it: the reset value checked by
`host_registers`, the limit of the missing and deadline checks, and the
budget of `deadline_fallback` (1,890 ticks, still a limit of 8.9 us).

| Figure | 4 places, as documented before | This branch |
|---|---|---|
| one-ring path, bound | 74.3 us | 84.6 us |
| multi-ring path without the deadline, bound | 104.4 us | 132.1 us |
| builder limit | 92.4 us | 90.0 us |
| fallback ring at the builder | 65.8 us | 81.2 us |
| every path with the deadline | 100.0 us (drain not counted) | 98.7 us |
| candidates denied at 2 MHz | 0.197% of events | 0.009% |
| ring-count match, quality run | 98.49% | 98.66% |
| `tb-top-worst`, worst latency | 65.96 us (75d822a, fails on the counter map) | 63.84 us, passes |

## Tests

The first `tb-top-short` on the repaired tree gave 46 passed and 2 failed.
`deadline_fallback` and `queue_full_count` took deadline releases for
candidate overflows. Since 708769f every test reads overflows from the wire,
and the flagged primitives were judged at the reset limit and against a
model without the queue drops, so a budget written by the test or a dropped
hit changed the fallback ring that the check looked for. `tb-top-worst` failed
only because the counter map listed `seed_deadline` in a row of its own,
which the testbench does not read. 11510ca judges the flags at the limit of
the written budget and after the drops, and the interface document lists the
`fit_clk` words as one range.

```
PASS deadline_fallback: 114 checks passed, 0 failed
  19 placed 64-hit candidates, 19 of them released at the deadline; 19 of 19 candidates in all
PASS queue_full_count: 2672 checks passed, 0 failed
48 passed, 0 failed
  counters: missing 0, dropped results 0, seed deadline 0, candidate overflows 0, candidates 100, primitives late 0,
PASS worst_episode: 705 checks passed, 0 failed
```

`model-test`, `tb-selftest` (with a datagram of format version 1 that must be
refused), `tb-builder` (head released 90.13 us after its stamp) and `tb-seed`
(six places) pass. `make capacity` passes with 5.16 M events/s, 65.9% seed
load and 0.009% denied.

Not run: `tb-seed-planted`, `tb-builder-planted`, `tb-top-planted`,
`tb-top-long`, `tb-top-sustained`, other testbench seeds, synthesis or place
and route of six places, and `make full`. No top-level test holds a head to
its limit inside the 64 us episode, so the drain of 8.72 us is derived and
not measured.
