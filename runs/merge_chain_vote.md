# Merger: anchor of the timer chain, majority start and what a forget keeps

Three faults of the lateness tracker were mended in 7ae433b to 2c7ee5c
(specification, section Merge, and doc/merge.rst, section Lateness).

A chained timer was due a fixed time after the previous timer started, which
assumed that every board's next SOB comes exactly a slot period after the SOB
that started it. With more skew than `DUE_MARGIN` between the boards, a board
one slot ahead whose SOB fell in a band of a few tens of nanoseconds past the
444 cycles started the next timer, and the latest healthy link was late in
every slot. `due` now counts from the anchor, the last SOB for the timer's
slot that arrived while the timer ran.

A board running behind the others by more than the limit kept the chain once
it held it, because the others' SOBs were never due, and when it stopped the
next slot had no timer at all. A SOB for `timer_next` now also starts the
timer when more than half of the links with a SOB sequence have their latest
SOB for that slot. The timer is loaded with the cycles since the first such
SOB, so it ends at most the lateness limit after it.

When the last live link went down, the merger forgot every slot number, also
the stamp and timer of a slot whose first SOB had come and whose headers were
still to commit. A chain that is not stale now keeps its timer and the ring
entries from the merge slot to `timer_next`. The kept numbers are used for
the stamp window and for silence only while the new merge slot lies at most
31 slots behind `timer_next`.

The model's timer loop takes the anchor and the vote from the SOBs of every
committed burst, and carries the timers and first SOBs of the kept window
into the next epoch.

## Cases

The three faults were rebuilt as unit testbench cases outside the tree and
run in the unit testbench on the RTL and model of bcb5354 and 2c7ee5c, seed 1,
and on 2c7ee5c in the top-level testbench, where RTL and model agree. In the
second case slots 2002 to 2004, whose only SOBs are board 3's, are released
after those SOBs. The cases of the
tree are written separately from the fault reports.

| Case | bcb5354 | 2c7ee5c |
|---|---|---|
| board 3 one slot ahead, SOB 4.485 us after link 0's, SOBs of links 0 to 2 at 0.30, 0.42, 0.35 us | link 1 late in slots 1504 to 1510 (damage 2), 8 late bursts | no link late, every burst of board 3 taken in its own slot |
| board 3 3.3 us after each boundary, links 0 to 2 out for 12 us, board 3 lost after its SOB of slot 2008 | 2009 released at 69.48 us, 11.6 us after its first SOB | 2005 on released within 2.7 us of their first SOB, board 3 late |
| link 0 the only live link, lost 0.5 us into its burst of slot 3006, link 1 back with its SOB of 3006 | 3006 released at 53.83 us | 3006 released before 42.0 us, its timer kept |

## Out of context

`flow/ooc_merge.sh 8 1` and `7 1` (`group_clk` at 140 MHz). The grade 7
target is 133 MHz.

| RTL | Grade 8 seed 1 | Grade 7 seed 1 | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| bcb5354 | 139.63 | 124.63 | 7,317 | 3,755 |
| 7ae433b | 130.21 | 109.25 | | |
| 7ae433b without the adder (not committed) | 138.24 | 118.06 | | |
| f173886 | 147.89 | 123.11 | 8,190 | 3,836 |
| 2e62667 | 140.13 | 120.82 | 7,928 | 3,845 |
| 68eb00b | 136.65 | 122.74 | 7,980 | 3,845 |
| 2c7ee5c | 145.69 | 125.00 | 7,990 | 3,861 |

The first version put a 24-bit adder behind the mux that picks the start
slot (`start_next_q`), and grade 8 ended there:

    logic 0.18 6.75 ... merger.starts_LUT4_Z_3_B_LUT4_B_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_7.F
    routing 0.85 ... Sink merger.start_slot_q_..._CCU2C_S1_9$CCU2_COMB1.B
    setup ... 7.68 Sink merger.start_next_q_TRELLIS_FF_Q_23.DI

The adder went, the vote flags are compared again after a start, and the
start slot is picked from the SOBs for `timer_next` first, which no longer
waits for `due` and `stale`. `due` compares the anchor with a registered
bound, as `stale` does. On grade 7 the worst path of bcb5354 was the verdict
ring lookup from `slot` (8.02 ns, 6.1 ns of it routing). That of 68eb00b was
the queue read address (8.15 ns), and that of 2c7ee5c ends at the enable of
a counter in the tracker, six LUT levels from a register (8.00 ns, 6.1 ns of
routing). The synthesized names do not tell which counter. The figures of
one RTL move by several MHz between small changes elsewhere, so the spread is
mostly placement. The grade 7 target of 133 MHz is missed on seed 1 before
and after. The three mends cost 673 logic cells and 106 flip-flops,
most of them in the index test of the kept ring entries and the four compares
of `sob_last` with `timer_next`.

## Checks on 2c7ee5c

| Check | Result |
|---|---|
| `make model-test` | model_test 20 passed, 0 failed, its planted run caught every fault, fit_test and seed_test passed |
| `make tb-merge` (seed 1) | 28 passed, 0 failed |
| `tb-merge-planted`, `tb-merge-planted-resets`, `tb-merge-sob-spacing` | every planted fault reported, spacing 5 passes and 4 stops |
| `make tb-top-short` | 58 passed, 0 failed (12 min 53 s) |
| `make lint` | clean |

The Murphi models were not run (rumur is not installed) and have no timer
chain. The netlist runs, the planted bugs and the full design's place and
route were not run for this change.
