# Fit engine area pass

The whole design packs to about 73,000 logic cells of 83,640, and the fit
engine is eight of them, so we went through one engine for logic cells that
did not need to be there. Everything was measured as `make resources` does
it: `flow/synth.sh` on the fit sources, then `nextpnr-ecp5 --pack-only
--out-of-context` for speed grade 8, reading TRELLIS_COMB. Nothing seen at
the ports changes in any cycle, and the multipliers stay at 15.

## What took the cells

On 33bef17 the engine packs to 3,906 logic cells:

    Info:         logic LUTs:   2102/83640     2%
    Info:         carry LUTs:   1110/83640     1%
    Info:           RAM LUTs:    304/10455     2%
    Info:          RAMW LUTs:    152/20910     0%
    Info:         TRELLIS_COMB:    3906/  83640     4%

The first four lines add up to 3,668. The other 238 are carry cells that
nextpnr adds itself: every one of the 59 carry chains gets a feed-in cell
and a feed-out cell, four logic cells a chain, even with a constant carry
input and an unused carry output. A chain of three cells for a 7-bit compare
therefore costs ten logic cells, where plain logic takes two to six.

Each LUT RAM cell (TRELLIS_DPR16X4) packs to six logic cells, four for the
read LUTs and two for the write port. Three of the memories were two words
deep (`circle_ram`, `reach_square`, `ctx_radius_last`, 30 cells), and the
128 pass flags took eight cells, each with one of its four bits used. The
token port of the reference points had its own eight cells plus two for the
fractions. yosys had also built read-during-write logic (registered write
data and address, a compare and a select) around the hit memory, because
nothing told it that no port reads a word in the cycle in which it is
written. That logic alone was 61 logic cells and 68 flip-flops.

## What changed

| Commit | Change | Logic cells |
|---|---|---|
| 33bef17 | before the pass | 3,906 |
| 4592406 | two-word memories in flip-flops | 3,854 |
| b88627c | pass flags in a block RAM, read at the slot and carried to stage 6 | 3,794 |
| 9fba83a | one-bit counters, count tests and short compares as logic | 3,708 |
| 6faf53a | tested radius copied at the decision token instead of `ctx_radius_last` | 3,659 |
| 2b76df4 | token port of the references in a block RAM, `no_rw_check` on the block RAMs | 3,541 |
| e326b0b | band test takes the OR of the seed band and the context's band | 3,523 |
| d062846 | both reference copies stored inverted, sharing their write data | 3,477 |
| d4ae893 | pairs of adders on one carry chain (`fit_carry_pair`) | 3,456 |
| d46d392 | provisional fields selected by `p7_ctx`, shared with the token result | 3,436 |

The same RTL packs to within about ten cells either way after a rewrite that
changes no logic (e326b0b gave 3,510 before its unused registers were
deleted), so steps of that size are not measurable one by one. We tried and
dropped these: the center and radius of the result word in one register
instead of the OR of two (+6), the 10-bit rounding of the local coordinates
as logic (-7, within the spread and a longer path), the load window limit
through the seed band registers of stage 2 (+11), the load window square
read without its early register (+10), and the seed band and the centroid
rounding on shared chains (+6 together, +11 for the seed band alone).

The only new timing hazard is in e326b0b: the seed band of a sub-event
clears its context's band limits, so the previous record's last solve must
write its band first. It does so in step 22, and the seed band reaches
stage 5 in step 25 at the earliest. doc/fit.rst gives the cycle count. The
block RAM copy of the references is read from stage 6, one cycle early,
which is exact because the points and `ref_select` of a context never change
in the cycle before its token or its provisional read.

| Per engine | 33bef17 | d46d392 |
|---|---|---|
| Logic cells (TRELLIS_COMB) | 3,906 | 3,436 |
| LUT4 / CCU2C / LUT RAM after synthesis | 2,102 / 555 / 76 | 2,090 / 512 / 28 |
| Flip-flops (TRELLIS_FF) | 2,837 | 3,007 |
| Block RAMs (DP16KD) | 3 | 5 |
| Multipliers | 15 | 15 |

For eight engines that is 3,760 logic cells fewer, 1,360 flip-flops and 16
block RAMs more. The whole design, synthesized and packed as in CI, goes
from 73,039 to 69,429 logic cells (see the checks below).

## Timing out of context

`flow/ooc.sh fit_engine 100` on the fit sources, static placer, fit_clk
target 100 MHz:

| Commit | Grade 8 seed 1 | Grade 8 seed 2 | Grade 7 seed 1 | Grade 7 seed 2 |
|---|---|---|---|---|
| 33bef17 | 122.79 | 127.73 | 114.81 | 105.52 |
| 9fba83a | 124.63 | 131.27 | 118.43 | 112.42 |
| e326b0b | 121.77 | 132.80 | 113.96 | 110.01 |
| d4ae893 | 133.49 | 125.22 | 110.62 | 118.01 |
| d46d392 | 132.21 | 133.69 | 109.51 | 114.77 |

On 33bef17 the worst path of grade 8 seed 1 and grade 7 seed 2 ran from
`p5_ctx` through the LUT RAM of the band limits and the band compare into
`p6_kept` (2.89 ns logic and 6.59 ns routing on grade 7). The band limits
are now flip-flops, and on d46d392 the worst paths are a solve multiplier
through the centered moment into the `shift_a` register (grade 8 seed 1,
2.80 ns logic, 4.77 ns routing) and the turn control from `ref_select` into
`load_turn` (grade 8 seed 2). On grade 7 they are the turn control (seed 1,
2.54 ns logic, 6.59 ns routing) and the candidate stream compare, now plain
logic, from `turn_count` into the hit memory address (seed 2, 2.52 ns logic,
6.19 ns routing). Both grades end above the lower of their two seeds before
the pass. Grade 7 seed 1 is 5.3 MHz below its own figure before the pass,
which is within the 9.3 MHz between the two seeds there.

## Checks

The benches ran on f61807e, which only changes comments against d46d392 and
packs to the same 3,436 logic cells.

| Check | Result on f61807e |
|---|---|
| `make lint` | pass |
| `make tb-fit` | 4,978 passed, 0 failed, for each of the three power-up contents |
| `make tb-fit-planted` | pass, the spoiled result, the strict alternation and the stray result are reported |
| `make tb-fit-netlist` | 4,978 passed, 0 failed on the netlist with five DP16KD, the spoiled radius reported |
| `Vfit_engine --bank 1` | 4,978 passed, 0 failed |
| `make tb-top-short` | 58 passed, 0 failed (also on d4ae893) |
| `make device-pack SPEED=8` (whole design) | pass, TRELLIS_COMB 69,429 of 83,640 (83.0%) against 73,039 (87.3%) on 33bef17, TRELLIS_FF 58,544 against 57,184, DP16KD 138 against 122 of 208, MULT18X18D 152 of 156 |

Not run: seeds 3 and 4 and hold out of context, place and route of the
whole design, and `make resources`, so `runs/resources.md` still shows the
engine of 0ad81b3.

## Timing checks

Three steps of the pass rest on timing rules that the benches only checked
through the results: the seed band clearing the band limits after the last
band write, the token port of the references addressed a cycle early, and
`no_rw_check` on the block RAMs. `tb/fit/fit_engine_checks.sv` now checks
each rule on every cycle. It is bound into `fit_engine` in the fit bench and
in the top-level bench, and a broken rule stops the run with `$error`.
doc/verification.rst states the rules exactly. Nothing in `rtl/` changed
for this.

The third rule does not hold as written above. The hit memory and the token
port do read words in the cycle in which they are written, but nothing takes
those reads. During a load the hit memory's read port sits on word 0 of the
context, which the first hit writes. The token port sits on the current
point of the context in stage 6 while a load writes that point. A probe build
counted 4,700 and 448 of these in one `tb-fit` run, every one of them a load
write. The check therefore counts only the reads whose word is used, and for
the pass flags it counts every read.

On the unchanged RTL no check fires in `tb-fit` (all three power-up
contents) or in `tb-top-short`. `make tb-fit-assert-planted` builds five
copies of the engine, each of which breaks one rule, and every copy stops on
the expected check (seed 1, times in Verilator units of half a cycle):

| Copy | First message |
|---|---|
| a final or failed solve frees its context in step 15 | `[155269] ... seed band of context 0 clears its band limits 2 cycles after the band write, 3 needed` |
| the solve's center written as the context's next token passes stage 6 | `[83] ... reference points of context 0 changed in the cycle before its token read` |
| round passes read the hit memory at the write address | `[266015] ... hit memory word 86 was read in the cycle it was written` |
| the pass flags read at the write address | `[35] ... pass flag 0 is read in the cycle it is written` |
| the token port read at the write address | `[1568421] ... reference word 3 was read for the token port in the cycle it was written` |

The first copy is the case that the check exists for. With the stop lifted
(`+verilator+error+limit+100000`) that copy still gives every result right,
and the bench fails only its two paced turn-order checks, with 521 and 3
records at another cycle than the model. The check fires four times, in the paced phase
with sub-events behind whole events and in the queued rings. The bench
therefore reaches the 3-cycle margin of the unchanged engine, and no result
would show a margin of 2. The other four copies also spoil results, which
the bench reports as well.

| Check on 91698d0 | Result |
|---|---|
| `make lint` | pass |
| `make tb-fit` | 4,978 passed, 0 failed, for each of the three power-up contents, no check fired |
| `make tb-fit-planted` | pass, unchanged |
| `make tb-fit-assert-planted` | pass, each of the five copies stopped by its check |
| `make tb-top-short` | 58 passed, 0 failed, no check fired, 12 min 52 s with the build |

The checks cost about 5% of the fit bench's run time (0.72 s against 0.76 s
of user time), and the top-level bench, of which the engines are a small
part, builds in 116 s at two jobs. Not run: the netlist benches, which build
without the checks because synthesis does not keep the names that they
read, and `tb-top-long`, `tb-top-worst` and `tb-top-sustained`, which now
carry the checks too.
