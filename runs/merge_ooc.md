# Merger unit out of context, synthesis of flow/synth.sh

The merger's figures in doc/merge.rst (section Grade 7 round) and in
runs/review_fixes.md came from the synthesis inside `flow/ooc_merge.sh`,
which read the RTL without its hierarchy and so could not keep the
`reset_sync` modules apart. Since 70903c4 the script synthesizes through
`flow/synth.sh`, like the other out-of-context scripts. We ran both forms on
the RTL of d372513, grade 7 and 8, seeds 1 and 2, with the same nextpnr
command (`group_clk` at 140 MHz, `link_clk` at 107 MHz):

    flow/ooc_merge.sh 7 1

| Synthesis | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 | Grade 8 seed 2 | Logic cells | Flip-flops |
|---|---|---|---|---|---|---|
| inside the script (d372513) | 131.56 | 137.65 | 154.18 | 151.33 | 6,906 | 3,606 |
| `flow/synth.sh` (70903c4) | 135.57 | 140.61 | 153.49 | 154.30 | 6,919 | 3,618 |

All figures are `group_clk` in MHz. The grade 7 target is 133 MHz, which the
new synthesis meets on both seeds. The old one missed it on seed 1 of
d372513, a run that had not been made before. The four link clocks meet
107 MHz in every run (lowest: 141.34 MHz, `link_clk[3]` on grade 7 seed 2).

Both grade 7 runs end at `slot` of the merger, from `drop_old` through a
carry chain:

    setup  0.00  7.38 Source merger.slot...      (grade 7 seed 1)
    2.73 ns logic, 4.64 ns routing

Grade 8 seed 1 ends at `settle_next` (2.02 ns logic, 4.49 ns routing) and
seed 2 at `slot` (2.38 ns logic, 4.10 ns routing). The side-by-side bench
and the whole design were not run for this change, which leaves the RTL as
it was.

## RTL of cf15a11

With the first-SOB stamps and their window, the timer margin and the forget
of old slot numbers, the merger grows to 7,521 logic cells and 3,755
flip-flops, and misses the grade 7 target on both seeds:

| Synthesis | Grade 7 seed 1 | Grade 7 seed 2 |
|---|---|---|
| `flow/synth.sh` (cf15a11) | 123.46 | 132.47 |

Seed 1 ends in the ring tag lookup, from `slot` through the LUT RAM read of
`ring_tag` and six LUT levels of compare (1.72 ns logic, 5.92 ns routing):

    clk-to-q  0.46  0.46 Source merger.slot_TRELLIS_FF_Q_6.Q
    routing   1.52  1.98 Net merger.hit_out[23] (95,18) -> (95,25)
    ...
    routing   1.06  7.77 Net merger.ring_tag.0.0_DO_..._Z[3] (93,26) -> (92,20)

Grade 8 was not run on cf15a11, and this path has not been worked on.
