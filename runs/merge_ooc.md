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
