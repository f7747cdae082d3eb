# Merger: stamp window and the margin of a chained start

Review rows R2, R3 and R5 were fixed in 412cbdb and d3b62e0 (specification,
section Merge, and doc/merge.rst, section Lateness).

Every counted SOB wrote the stamp ring, so a board that restarts its
numbering ahead stamped future slots at its own SOB, and a board numbered far
behind could take the ring entry of a slot that still waited for release. A
SOB now writes only while no merge slot is set, or when its slot lies from
the merge slot to `timer_next`. The test compares the differences from the
merge slot modulo 2^24, with both bounds registered a cycle ahead. Without a
timer, or with `timer_next` behind the merge slot, the window is the merge
slot alone. The model applies the same window.

A chained start now needs more than a slot period less the lateness limit
plus 4 cycles (`DUE_MARGIN`, 444 cycles at the defaults), so a board one slot
ahead that starts the timer leaves the others at least 4 cycles inside the
limit.

## Checks

The stamps were printed by a copy of the merge unit testbench (outside the
tree), seed 1, as the stamp less the timebase at the slot's first SOB from
any link, in 10 ns ticks.

| Case | Slots | 7f1fa35 | d3b62e0 |
|---|---|---|---|
| `merge_offset_board` (board 3 five slots ahead) | 1507 to 1509 | 8, board 3's SOB, 32 us early | 3206, the others' first SOB |
| `merge_ahead_after_timer` (board 3 one slot ahead, 2.5 us after the others) | 1504 to 1508 | 5, board 3's SOB | 5, board 3's SOB |

The R5 case was tried with board 3 one slot ahead at 4390 to 4460 ns after
the others (ten offsets). No link was late on either version, so the fault
was not shown in the unit testbench and no case covers it.

| Check | Result on d3b62e0 |
|---|---|
| `make model-test` | 20 passed, 0 failed |
| `make tb-merge` (seed 1) | 28 passed, 0 failed |
| `tb-merge-planted`, `tb-merge-planted-resets`, `tb-merge-sob-spacing` | every planted fault reported, spacing 5 passes and 4 stops |
| top level, the 19 `merge_*` cases | 19 passed, 0 failed |
| top level, `arrival_stamp_long_burst`, `late_board`, `silent_board`, `nominal` | 4 passed, 0 failed |
| `worst_episode` | passes, worst latency 66.12 us as before |

The other top-level short tests, the netlist runs and the Murphi models were
not run. The top-level test of R2 and R3 (`stamp_board_ahead`) is not in this
change.

## Out of context

`flow/ooc_merge.sh 7 1` and `7 2` (grade 7, `group_clk` at 140 MHz, target
133 MHz).

| RTL | Seed | `group_clk` MHz | `link_clk` MHz, four links | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| 6970696 | 1 | 134.50 | 138.10 to 146.52 | 7,380 | 3,694 | 136 |
| 6970696 | 2 | 135.69 | 137.93 to 151.06 | 7,380 | 3,694 | 136 |
| d3b62e0 | 1 | 137.59 | 132.82 to 147.34 | 7,513 | 3,743 | 136 |
| d3b62e0 | 2 | 131.04 | 133.40 to 155.45 | 7,513 | 3,743 | 136 |

On seed 1 the worst `group_clk` path is the prefetch buffer read of link 0
(`first` through the LUT RAM into the `head_at_slot` compare), and on seed 2
it runs from the buffer of link 2 through the decisions into `slot`, 7.63 ns
with 5.92 ns of routing. Neither passes through the stamp window. Seed 2
misses the 133 MHz target by 0.11 ns. Grade 8, seeds 3 and 4 and the
whole-design placement were not run.
