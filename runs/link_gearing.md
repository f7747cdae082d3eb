# Link gearing order and eye offset on other input cells

The receiver took the IDDRX2F bits with Q0 as the oldest and set every lane
62 taps (half a bit at 25 ps) from its eye edge. Neither figure could be read
in ECP5 and ECP5-5G High-Speed I/O Interface. On a gearbox with Q3 as the
oldest bit every nibble is reversed, the idle byte never appears, and the eye
search restarts forever on every link. We ran the link bench of 5b70e57 on
cell models built the other way (`+define+IDDRX2F_Q3_OLDEST`, 8ae05c6):

    build/tb_unit/link_q3_oldest/Vlink_unit --seed 1 good_bursts full_rate slip_full_rate
    FAIL: 0 bursts committed, model commits 7
    FAIL: link_up low at the end of the run
    FAIL: 0 bursts of 254 hits committed, 12 sent

On 12 and 40 ps taps the same bench passed on seeds 1 to 8. The models are
ideal, so any point inside the eye works, and the bench had no check of
where the lanes were sampled.

## Fix

a627b84 reverses the four bits of every lane ahead of the lane histories
when a whole scan ends with no lane stable at any step, and scans again. The
order is kept with the eye. A lane that sees two edges is set in their
middle, and one with a single edge is set `eye_offset` taps from it (0x704,
default 62), held inside the tap range. The gearing setting (0x700) can
force either order. LINK_STATUS (0x02C) reads link up, eye found and the
order of every link.

469b5ad adds the `cells` group to tb-link, run on the assumed cells and on
the three others. It reads every lane's tap from the DELAYF model and checks
the distance of the sampling point from the nearer edge of its bit. Seeds 1
to 5, four links of four lanes each:

| Cells | Offset | Least distance required | Least, median measured | link_up after cfg_rst |
|---|---|---|---|---|
| Q0 oldest, 25 ps | 62 | 1,400 ps | 1,502, 1,534 ps | 25.9 to 27.4 us |
| Q3 oldest, 25 ps | 62 | 1,400 ps | 1,502, 1,534 ps | 253.1 to 254.6 us |
| Q0 oldest, 12 ps | 62 | 700 ps | 720, 756 ps | 25.5 to 27.3 us |
| Q0 oldest, 12 ps | 127 | 700 ps | 778, 1,194 ps | 24.3 to 27.5 us |
| Q0 oldest, 40 ps | 62 | 500 ps | 578, 1,530 ps | 25.9 to 27.4 us |
| Q0 oldest, 40 ps | 39 | 1,400 ps | 1,490, 1,536 ps | 25.9 to 26.8 us |

`make tb-link` on 469b5ad: 20 of 20 on the assumed cells and 3 of 3 in the
cells group on each of the four builds, also on seeds 2 to 5. `make
tb-link-planted` catches both plants. With `+plant_offset` (lanes 10 taps
from their edge) every burst still passes and the margin check reports
"a lane is sampled 216 ps from an edge, at least 1400 ps expected".

## Timing

    SPEED=7 SEED=1 OUT=build/ooc/link_core_g7 flow/ooc.sh link_core 107 rtl/rich_pkg.sv \
      rtl/link/link_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/link/link_align.sv \
      rtl/link/link_parser.sv rtl/link/link_status.sv rtl/link/link_core.sv

and the same with SPEED=8, one nextpnr run at a time.

| link_core | 93e478e (same receiver as 5b70e57) | a627b84 |
|---|---|---|
| grade 8, link_clk | 124.5 | 124.52 |
| grade 8, group_clk | 185.0 | 182.78 |
| grade 7, link_clk | 113.9 | 112.02 |
| grade 7, group_clk | 167.1 | 161.16 |
| LUT4, CCU2C, FF | 1,132, 107, 1,554 (5b70e57 synthesized again) | 1,225, 116, 1,604 |

All in MHz against 107 (link_clk) and 133 (group_clk). The worst link_clk
path on grade 7 is still the parser's expected slot through the lane check
into the aligner (2.33 ns logic, 6.59 ns routing).

The register file decodes one more control register, so the host side was
placed alone as well (`flow/ooc_host.sh 7 1`, `flow/ooc_host.sh 7 2`):
sys_clk 162.79 MHz on seed 1 and 167.31 MHz on seed 2 against 167, where
849c485 gave 168.24 and 161.06. The seed 1 path runs from the register
file's write data through the histogram clear refusal into the snapshot step
(1.50 ns logic, 4.64 ns routing), which the change does not touch. The miss
moved from seed 2 to seed 1.

## Not run or not checked

- `make full` was not run, so the three new crossing rows (link settings
  into link_clk, eye and order into sys_clk, link up into sys_clk) are not
  checked in a routed design, and whole-design synthesis was not run either.
- `make tb-top-short` on a627b84 gives 42 passed and 2 failed (late_board,
  clock_loss). Both fail with the same primitives on 5b70e57, so they are
  listed in tests/known_misses.tsv.
- The top-level bench does not read LINK_STATUS or write the link settings.
  The register file decode of 0x02C, 0x700 and 0x704 is checked by lint and
  synthesis of the host side only.
- Only the two bit orders are modelled. A gearbox that hands over its bits
  in any other order is not found by the search.
