# Fit settings in two banks

The fit engines and seed units read the `fit_clk` copy of the settings at
every step of an event, so a write that landed while an event was between
steps gave it a mix of both sets. With the decision round (`0x514`) written
2, 1, 2, 1 under multi-ring traffic, an event that passed round 1 under
decision round 2 and reached round 2 under decision round 1 was tested in
neither, and it left as a one-ring primitive without `seed skipped`. A band
(`0x500`) write between the ring fits of a candidate fitted its rings with
two bands.

The fit and seed settings now sit in two banks (`setting_banks`, e6c4043).
An engine gives a whole event the active bank when it takes the header, the
bank travels in bit 22 of the candidate and sub-event headers, and every
step takes its fields from its own record's bank. A write goes into the
other bank once no event on it owes a final result, and that bank becomes
active together with the builder's settings. The seed units hold only the
bank bit during a search (0df487b), see the out-of-context table below.

## Settings written under traffic

We ran the top-level bench with one more test, which is not in the
repository: 600 events at 2 MHz with 25% two-ring and 10% three-ring events,
and 24 writes 10 us apart alternating between two values, once of the
decision round (2 and 1) and once of the fit band (40 and 64). Every
primitive was compared with the model under the first set and under the
second, so a primitive that matches neither ran on a mix. Testbench seed 1.

| Writes | d372513 | 0df487b |
|---|---|---|
| decision round 2, 1 | 552 as the first set, 42 as the second, 6 neither | 558, 42, 0 |
| band 40, 64 | 419, 173, 8 neither | 426, 174, 0 |

On d372513 all six of the decision round were one-ring primitives of
multi-ring events, for example

    rtl   slot 1192965 time 56138 rings 1 trunc 0 skip 0 damage 0 (1406,34 r482)
    model slot 1192965 time 56138 rings 2 trunc 0 skip 0 damage 0 (1391,331 r359) (1302,-304 r309)

and the band mixes had some rings of one set and some of the other:

    rtl   slot 1192977 time 50540 rings 3 ... (-674,-281 r203) (-205,646 r352) (1321,95 r384)
    model slot 1192977 time 50540 rings 3 ... (-674,-281 r203) (-205,646 r352) (1312,89 r379)

A first version of the test, at 45% two-ring and 20% three-ring events,
worked out the second set's model before the run, without the denied
candidates and deadline releases that the bench reads from the wire. It
reported flagged primitives that neither model gave on the banks too, and
decided nothing.

## Benches

| Check | Result on the banks |
|---|---|
| `make tb-fit` | 4,978 passed, 0 failed, each of the three power-up contents |
| `Vfit_engine --bank 1` (records and headers on bank 1) | 4,978 passed, 0 failed |
| `make tb-fit-planted`, `make tb-fit-netlist` | pass, netlist 4,978 passed |
| `make tb-seed`, `make tb-seed-planted` | 7 passed (with `banks`), 0 failed, plants reported |
| `make tb-builder`, `make model-test` | 9 passed, 0 failed; pass |
| `make tb-reset-register-bus` | 43 checks, 0 failed |
| short tests nominal, full_rate, seed_keep_hits, deadline_fallback, candidate_overflow, host_registers | 6 passed, 0 failed |
| all short tests (`--group short`, testbench seed 1) | 49 passed, 0 failed, in 15 min |
| `make tb-seed-netlist` | 7 passed (with `banks`), 0 failed, the plant reported |
| `make tb-top-worst` | 648 primitives bit-exact, worst latency 66.12 us as on 7102fc1, passes |
| `make tb-netlist-four-state` (CI synthesis of 0df487b) | 240 passed, 0 failed |

The fit and seed benches now put other values into the bank that their
records do not use. An engine that took every whole event onto bank 0 failed
2,061 checks with `--bank 1`, one that ignored the bank of the sub-event
header failed 62, and a seed unit that always read bank 1 failed 3,349 of
the `traffic` test. The seed bench's `banks` test puts each candidate on
bank 0 or 1 at random, with other settings in bank 1. It failed on a writer
that left bit 22 of the sub-event headers clear, on a unit that took bank 0
for every search, and on an array that dropped the bank of the slot.

## Out of context, grade 7

`flow/ooc.sh`, static placer, seed 1, 100 MHz target, as in the fit and
seed documents.

| Unit | RTL | Fmax | LUT4 | CCU2C | LUT RAM | FF |
|---|---|---|---|---|---|---|
| fit engine | 33373a3 | 113.58 | 2,004 | 555 | 72 | 2,831 |
| fit engine | e6c4043 | 113.48 | 2,089 | 555 | 76 | 2,837 |
| seed array | 7102fc1 | 102.56 | 4,955 | 1,987 | 94 | 6,617 |
| seed array | e6c4043, copy with an enable | 99.37 | 5,297 | 1,978 | 95 | 6,643 |
| seed array | one select shared by both units | 94.55 | 5,132 | 1,989 | 95 | 6,643 |
| seed array | 0df487b, bank bit held | 100.17 | 5,306 | 1,987 | 95 | 6,645 |

The worst path of the engine is still the turn control from
`ctx_malformed` into the turn registers. The array's worst path on e6c4043
ran from the pair store into the lane differences, as on three seeds of
7102fc1, and with the shared select from the settings copy through the pair
count and the vote test into the anchor count. The shared select was
dropped, as its 165 LUT4 did not pay for the loss.

## Whole design

`make device-pack` (CI synthesis, packed for the device, grade 8) on both
commits:

| RTL | LUT4 | CCU2C | LUT RAM | FF (synthesis) | logic cells (packed) | FF (packed) |
|---|---|---|---|---|---|---|
| d372513 | 40,534 | 9,921 | 890 | 56,480 | 70,962 (84.8%) | 56,444 |
| 0df487b | 41,727 | 9,939 | 923 | 57,062 | 72,409 (86.6%) | 57,026 |

The banks cost 1,447 logic cells, about 130 in each engine, 170 in each seed
unit and the rest in the bank module. Each engine selects 77 setting bits
by bank, and each seed unit the 150 bits of its copy.

## Not run

The whole design was not placed and routed with the banks, so their
`fit_clk` paths across the die and the crossing pattern of the settings word
are not checked in a routed design. Grade 8 and the other seeds were not run
out of context. The long runs and the netlist smoke test were not run. No
bench makes a switch land in the four cycles after another.
