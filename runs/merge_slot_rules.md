# Merger: timer chain, arrival stamps and the outage of every link

Three rules of the merger were changed in e86d93a, 358a75b, b629d53 and
6970696 (specification, section Merge, and doc/merge.rst, section Lateness).

A board that numbers ahead sends the SOB of slot k + 1 during slot k. When it
came after the timer of k had run out, it started the timer of k + 1, and the
other three links were late for that slot and for every slot after it. A
chained start now also needs a slot period less the lateness limit since the
previous timer started. We first tried a margin of 160 ns below the slot
period instead of the lateness limit. That refused the timer of slot 804 in
`merge_first_header`, whose timer of 803 had started 750 ns after a
rejoining link's SOB, and the slot was never released.

The arrival stamp was taken at the start of the slot's timer and kept with
the verdict, so a slot released before its timer ended was stamped at its
release. With normal bursts that is after the slot's last EOB, and the age on
port A came out short by up to 2.9 us. The stamp now comes from a ring of its
own, written at the first SOB of the slot from any link that is in sequence
or sends its first SOB since it came up.

When the merger gave up its merge slot because no link was live, the tracker
kept its final slot, verdicts, SOB memory and timer. After a renumbering of
more than 2^23 slots the old final slot read as newer than the new merge
slot, and a quiet link was silent at once. The merger now clears every one
of these registers in that cycle (`forget`), and the model keeps its timers
and first SOBs per epoch.

## Checks

The cases below were written for this run and are not in tests/cases, because
the project's tests for these rules are written separately from the fix. Each
was run in the merge unit testbench and the top-level testbench (seed 1).

| Case | d372513 | 6970696 |
|---|---|---|
| links 0 to 2 send slot k, link 3 sends k + 1 2.5 us later, from slot 902 on (unit and top level) | slots 904 to 908 damage 7, `late_bursts` 15 | every slot from 903 on takes all four links, no burst late |
| every clock stopped for 10 us after slots 0x3c7030 to 0x3c7035, boards back at 0xcb7d4d, link 3 300 ns after the others (unit and top level) | slot 0xcb7d4d damage 8, one old header | all four links in every slot |
| the same with link 3 600 ns behind (unit) | damage 8 in 0xcb7d4d and 0xcb7d4e, two old headers | all four links in every slot |
| the same with link 3 150 ns behind (unit and top level) | merged as expected, because the SOB report comes before the decision | merged as expected |
| link 0 with a burst of 74 hits, the others 100 ns later with 2 hits (unit, stamp printed) | slot 604 stamped 198 ticks after its first SOB | 5 ticks, like every other slot |

The top-level runs of both outage cases also report one primitive out of
timestamp order on both RTL versions, the first after the renumbering,
because the jump of 9,375,000 slots reads as backwards modulo 2^24. That is
the testbench's order check and not the merger.

Existing checks on 6970696:

| Check | Result |
|---|---|
| `make model-test` | 20 passed, 0 failed |
| `make tb-merge` (seed 1), and the binary with seeds 2 and 3 | 25 passed, 0 failed, each seed |
| `make tb-merge-planted`, `tb-merge-planted-resets`, `tb-merge-sob-spacing` | every planted fault reported, spacing 5 passes and 4 stops |
| top-level short tests `nominal`, `late_board`, `silent_board`, `framing_loss`, `clock_loss` and the 18 `merge_*` cases | 23 passed, 0 failed |
| the other 26 top-level short tests, run by name in four processes | 26 passed, 0 failed |
| `worst_episode` (the `tb-top-worst` group) | passes, worst latency 66.12 us as on d372513 |

The expected output of no existing case changed. The short group was not run
through `make tb-top-short`, and the netlist runs and the Murphi models were
not run.
The Murphi models have no timer chain, stamps or clear, and were not changed.

## Out of context

`flow/ooc_merge.sh 7 1` and `7 2` (grade 7, `group_clk` at 140 MHz, target
133 MHz). The stamp ring of 358a75b read, compared and wrote in one cycle,
and that path (stamp_slot through the tag LUT RAM and the 19-bit compare into
the stamp RAM write enable) was the worst at 8.06 ns. 6970696 writes a cycle
after the read.

| RTL | Seed | `group_clk` MHz | `link_clk` MHz, four links | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| d372513 | 1 | 131.56 | 147.69 to 152.86 | 6,906 | 3,606 | 116 |
| d372513 | 2 | 137.65 | 144.99 to 161.32 | 6,906 | 3,606 | 116 |
| b629d53 | 1 | 124.10 | 126.34 to 158.68 | 7,333 | 3,645 | 136 |
| 6970696 | 1 | 134.50 | 138.10 to 146.52 | 7,380 | 3,694 | 136 |
| 6970696 | 2 | 135.69 | 137.93 to 151.06 | 7,380 | 3,694 | 136 |

On 6970696 the worst `group_clk` path is the queue read address (a pop
through `fetch_next` into the EBR address) on seed 1 and the verdict lookup
(`slot` through the ring tag LUT RAM into the late verdict) on seed 2, both
older than these changes. Grade 8, seeds 3 and 4 and the whole-design
placement were not run.
