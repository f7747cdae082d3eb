# Sustained-rate run in the top-level testbench

Command: `make tb-top-sustained` (Verilator, real pins), testbench seed 1, RTL
of commit 7b6eb19 with the testbench of this record. The test `sustained`
sends 30,000 events at 2 MHz at the generator's default mix (15% multi-ring,
dark and in-time noise) over 15 ms of link traffic, with 1,473 accepts at
100 kHz and one more at the first wrap of the SRAM write address. It compares
every primitive with the model, every readout record with the model's merged
hits and with the generated hits, and reads the counters over the register
bus at the end (doc/verification.rst, section Sustained rate).

The run has to outlast two spans. The time index covers 4,096 bins of 400 ns,
1.638 ms, and the SRAM 524,288 words. At the 42.2 M words/s that this mix
writes, the SRAM wraps 12.4 ms after the first data slot, so 15 ms leaves
2.5 ms of traffic written over the oldest words, and the index has turned
over nine times.

```
---- sustained (seed 1)
  30000 events, 2349 slots, 15035.1 us of link traffic
  12550.000 us: SRAM address wrapped, accept for the last hit before it, 123b94:22599
  register bus: 5 requests, 5 responses, 171 accesses answered
  readout: 1474 accepts, 1474 records in 746 datagrams, 0 records cut, 1474 against the generated hits
  SRAM: 632283 hit words and 2349 slot markers written, 53635 reads, 1 commands before the first deselect
  29987 primitives received, model 29987, 0 differ, 0 unexpected, 0 never sent, 0 out of order
  2936 frames, 0 bad, 0 sequence errors, 0 primitives over 100 us
  worst latency 26.04 us, slot 1193162 time 54078 rings 1 trunc 0 ovf 0 damage 0 (28,-600 r250)
  SRAM slot use from 120.0 to 15140.0 us: writes 33.8%, reads 2.9%, together 36.7% of the 125 MHz cycles (52.4% of the 87.5 M usable)
  worst 100 us of SRAM use 44.6%, ending at 13490.0 us
  SRAM write address wrapped 1 times, the first at 12548.6 us
  SOBs of one slot at most 38.5 ns apart on the pins
  counters: 29987 primitives, 0 missing, 0 dropped results, 0 late, worst age 2734 ticks; 1474 accepts, 0 too old, 0 timeouts, 0 lost; write FIFO peak 17 words; 0 queue-full drops
PASS sustained: 38577 checks passed, 0 failed
```

The board kept up. Every one of the 29,987 primitives matched the model,
none was late or missing, and the builder, port A and latency buffer counters
agree with what the pins showed. The worst primitive left 26.0 us after its
first hit, and the board's own worst age was 27.3 us (2,734 ticks, measured
from the slot's first SOB). The SRAM was used for 36.7% of its cycles, about
half of the 70% that the specification counts on, and the write FIFO never
held more than 17 words. All 1,474 readouts matched hit for hit, including
those of events up to 1 ms old after the wrap and the one read across
address 0.

Seed 2 (`make tb-top-sustained TB_SEED=2`) passes as well, with other
events and accepts:

| `sustained`, slot-locked links | Seed 1 | Seed 2 |
|---|---|---|
| slots, link traffic | 2,349, 15,035.1 us | 2,332, 14,926.3 us |
| primitives received, model, differing | 29,987, 29,987, 0 | 29,968, 29,968, 0 |
| worst latency on the pins, board's worst age | 26.04 us, 2,734 ticks | 25.93 us, 2,672 ticks |
| accepts, records matched | 1,474, 1,474 | 1,438, 1,438 |
| SRAM hit words, first wrap | 632,283, 12,548.6 us | 630,000, 12,449.0 us |
| SRAM slot use, whole run and worst 100 us | 36.7%, 44.6% | 36.8%, 46.7% |
| write FIFO peak | 17 words | 19 words |
| checks passed, failed | 38,577, 0 | 38,387, 0 |
| wall time, build included | 1,052.65 s | 964.41 s |

## The first run, with free-running links

The first full run failed. From slot 1,716 of the run (11.1 ms) on, every
primitive carried damage mask 2 and lacked the hits of link 1, while the model
expected all four links.

```
FAIL: primitive 21940 differs
  rtl   slot 1194676 time 11490 rings 1 trunc 0 ovf 0 damage 2 (-414,285 r283)
  model slot 1194676 time 11490 rings 1 trunc 0 ovf 0 damage 0 (-408,274 r288)
...
  29687 primitives received, model 29987, 5869 differ, 1878 unexpected, 2178 never sent, 0 out of order
FAIL sustained: 29903 checks passed, 8350 failed
```

The board was right and the testbench was not. Each link transmitter ran
free on its own clock offset (link 0 at +90 ppm, link 1 at -90 ppm), so the
bursts of link 1 fell behind those of link 0 by 180 ppm of the elapsed time,
2.0 us after 11.1 ms. That is the 2 us lateness limit, and the merger then
left link 1 out of every slot as late, as the specification asks. A real TDC
board starts each burst a fixed delay after its slot closes, so the idle
stretch between bursts takes up its clock offset. The testbench now does the
same in this test. It adds or leaves out idle words ahead of every SOB to keep
it within half a word of its model time, and the SOBs of one slot then stay
within 38.5 ns of each other on the pins. The short and long tests send at
most 0.4 ms of link words including the lead-in, 0.07 us of drift, and keep
free-running links.

| `sustained`, seed 1 | Free-running links | Slot-locked links |
|---|---|---|
| primitives received, model | 29,687, 29,987 | 29,987, 29,987 |
| differ, unexpected, never sent | 5,869, 1,878, 2,178 | 0, 0, 0 |
| SRAM hit words written | 577,244 | 632,283 |
| checks failed | 8,350 | 0 |
| wall time, run only | 1,199 s | 1,023 s |

## Speed

A short version (`--scale 0.02`, 560 events, about 0.5 ms of board time)
took 48 s, which put the full run at about 25 minutes. The full run took
1,052.65 s of wall time on one core, 28.8 s of it the C++ build, and 522 MB of
memory. That is about 15 us of board time per second, with the model on one
thread.

Not run: seeds other than 1 and 2, the netlist, and faults during the run
(the short tests cover those one at a time). Both passing runs are of the
working tree before the last cosmetic edit of the testbench (a moved struct
and a comment), which the short group passed again afterwards.
