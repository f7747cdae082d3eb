# Full-rate episode in the top-level testbench

Command: `make tb-top-long` (Verilator, real pins), testbench seed 1, on a
clean clone of commit 86c2430. The episode sends 560 events at 8 MHz with 15%
multi-ring events over four links at full rate, so every link carries full
254-hit bursts, and compares every primitive with the model.

```
---- episode (seed 1)
  560 events, 28 slots, 180.7 us of link traffic
  569 primitives received, model 569, 0 differ, 0 unexpected, 0 never sent, 0 out of order
  38 frames, 0 bad, 0 sequence errors, 0 primitives over 100 us
  worst latency 60.81 us, slot 1192971 time 47374 rings 2
  first hit to the slot's last EOB                 3.54 us
  last EOB to the datagram on port A              57.27 us
  model: slot release after its first SOB          4.16 us
  model: merge backlog ahead of the event         42.84 us
  model: fit cycles at 75 MHz                      3.67 us
  model: seed search cycles at 75 MHz              1.41 us
PASS episode: 580 checks passed, 0 failed
```

The worst primitive of the episode, a two-ring event, left 60.8 us after its
first hit, against the 100 us bound and the 72.8 us of the latency table. Its
merge backlog of 42.8 us matches the table's 44 us row; the multi-ring path
took less than the table's 7.5 us. On ae3fdb7 the episode passes again with
the same 569 primitives and a worst latency of 60.83 us.

## Long full-rate run

The second long test, `full_rate_long`, sends twenty slots of full bursts on
every link (128 us, in 283 us of link traffic). That is twice the 64 us
episode that the link queues are sized for. On commit 86c2430, and again on
ae3fdb7, it failed: from slot 1192980 (slot 20 of the run) on, the
primitives carried damage mask f where the model gave 6, and 18 model
primitives were never sent.

The board was right. At one hit per 10 ns the merger falls behind the four
links by 58.75 Mhits/s, so after twenty slots about 8,360 hits, 2,090 a link,
would be queued against 2,048 entries a queue (specification, Rates and
sizes). The queues of links 0 and 3 filled in slot 20 and those of links 1
and 2 at the start of slot 21. The receivers then dropped every hit that met a
full queue and damaged its slot (specification, Receiver rules, Queue full),
and link 0 lost its burst of slot 21 whole because its header found no room.
The events of slot 20 reached the builder's age limit of 92.4 us, and three
two-ring events were skipped as missing. Both outcomes depend on the board's
cycles, so the model takes them as timing inputs, and the test gave it none.
The mask 6 of the model came from the generator: the first event after the
episode falls 0.09 ns after its end, and five of its hits land in slot 20,
which pushes links 1 and 2 past 254 hits, so both bursts carry the overflow
code on the board and in the model alike.

The testbench now reads the queue drops and the missing events off the wire
for this test and checks each against a bound. A drop must fall where the
queue would hold at least 1,920 entries even with a merger that starts every
slot at its last commit and takes one hit every 10 ns, and a missing event
must be followed by a primitive that left at least 92.4 us after its slot's
first SOB. `tb-top-planted` shows both checks refusing a hit and a primitive
hidden in `stalls`.

```
---- full_rate_long (seed 1)
  1050 events, 44 slots, 283.1 us of link traffic
  link 0: 158 hits dropped on a full queue, 84 of them with a burst lost whole
  link 1: 65 hits dropped on a full queue, 0 of them with a burst lost whole
  link 2: 68 hits dropped on a full queue, 0 of them with a burst lost whole
  link 3: 66 hits dropped on a full queue, 0 of them with a burst lost whole
  least queue fill at a drop, fastest merger: 1971 entries
  3 events skipped as missing, the next primitive at least 95.78 us after the slot's SOB
  1048 primitives received, model 1048, 0 differ, 0 unexpected, 0 never sent, 0 out of order
  69 frames, 0 bad, 0 sequence errors, 0 primitives over 100 us
  worst latency 94.85 us, slot 1192980 time 11709 rings 0 trunc 0 ovf 0 damage f
PASS full_rate_long: 1687 checks passed, 0 failed
```

| `full_rate_long`, seed 1 | Before (ae3fdb7) | After |
|---|---|---|
| primitives received, model | 1,048, 1,057 | 1,048, 1,048 |
| differ, unexpected, never sent | 41, 9, 18 | 0, 0, 0 |
| worst latency | 94.85 us | 94.85 us |
| checks failed | 52 | 0 |

The gap between the 1,971 entries of the bound and the 2,048 of a full queue
is the merger's own pace. A probe of the merger's output (not kept) saw a
9-cycle gap at each of the 38 slot changes of the backlog and no other gap,
so the board ran 1.8 us behind the bound's merger when it reached slot 20.
Counted with the probe's transfer times at the grouper's input, which come a
few cycles after the queue frees an entry, the queue of link 0 held 2,057 to
2,063 entries at each of its drops, so the board dropped only when full.

The test now also takes a snapshot 120 us after the last link word and reads
the queue-full drops of each link and the builder's missing count over the
register bus. On commit 7b6eb19 both agree with the wire. Link 0 counted 75
drops against 74 hits dropped in parts of bursts and 84 in the burst whose
header found no room. Only one hit of that burst met a full queue, and the
other 83 were refused with the burst and not counted. No document says how
such a burst counts, so the test accepts anything from none to all of its
hits, and a host cannot tell the hits lost from the counters alone.

```
  counters: queue-full drops 75 65 68 66, primitives 1048, missing 3, dropped results 6
PASS full_rate_long: 1722 checks passed, 0 failed
```

Not run: other testbench seeds, the episode on the netlist.

## Episode against the recomputed latency table

`make tb-top-long` on commit 39be10a (testbench seed 1) passes both tests
again. The worst primitive of the episode is now a one-ring event.
`full_rate_long` gives the same drops, missing events and worst latency
(94.85 us) as above, in 67 frames instead of 69.

```
---- episode (seed 1)
  569 primitives received, model 569, 0 differ, 0 unexpected, 0 never sent, 0 out of order
  39 frames, 0 bad, 0 sequence errors, 0 primitives over 100 us
  worst latency 61.09 us, slot 1192971 time 50857 rings 1 trunc 0 ovf 0 damage 0 (-1070,448 r208)
  first hit to the slot's last EOB                 3.34 us
  last EOB to the datagram on port A              57.75 us
  model: slot release after its first SOB          4.16 us
  model: merge backlog ahead of the event         43.28 us
  model: fit cycles at 75 MHz                      1.00 us
  model: seed search cycles at 75 MHz              0.00 us
PASS episode: 580 checks passed, 0 failed
```

The latency table of the specification now bounds each step from the turn
rules of the fit engine and the cycle count of the seed search (`make
latency`). It gives 71.1 us for the one-ring path and 129.1 us for a multi-ring
event at the end of the episode. A one-ring event behind such a candidate
waits for it in the reorder buffer, so the 100 us bound is not shown for any
event. The episode stays far below that figure, which needs a full candidate
queue of long searches and busy contexts at every step at once.

| Worst event of the episode | 86c2430 | 39be10a |
|---|---|---|
| latency | 60.81 us, two rings | 61.09 us, one ring |
| model merge backlog ahead of it | 42.84 us | 43.28 us |
| frames on port A | 38 | 39 |

Not run: other testbench seeds, and a scenario that fills the candidate
queue with long searches at the end of the episode. The testbench prints only
the worst event, so the worst multi-ring event on 39be10a is known only to be
below 61.09 us.
