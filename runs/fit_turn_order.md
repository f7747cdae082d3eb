# Fit engine with ring fits first: out of context and capacity

The engine of b8f26f9 adds the ring-first turn order and the provisional ring
of a granted candidate. We timed it alone out of context on both grades, seed 1
each, one nextpnr at a time, and counted the capacity again, because the new
order leaves the pass unit idle while a ring fit waits for its own solve.

    SPEED=7 SEED=1 OUT=build/ooc/fit7 flow/ooc.sh fit_engine 100 rtl/rich_pkg.sv \
      rtl/fit/fit_pkg.sv rtl/fit/fit_carry.sv rtl/fit/fit_mux.sv rtl/fit/fit_merge.sv \
      rtl/fit/fit_shift.sv rtl/fit/fit_solve.sv rtl/fit/fit_engine.sv
    make capacity

The same commands on the parent 91bc0f7 give the first column.

| Figure | 91bc0f7 | b8f26f9 |
|---|---|---|
| Fmax, grade 7, seed 1 | 109.91 MHz | 106.24 MHz |
| Fmax, grade 8, seed 1 | 118.51 MHz | 120.34 MHz |
| LUT4, CCU2C, LUT RAM | 1,763, 555, 76 | 1,975, 555, 72 |
| flip-flops | 2,946 | 3,097 |
| engine cycles per event (generator seed 1, 100,000 events) | 108.8 | 114.4 |
| fit capacity, eight engines with the candidate write port | 5.42 M events/s | 5.16 M events/s |

Lines from the reports:

    Info: Max frequency for clock 'clk': 106.24 MHz (PASS at 100.00 MHz)
    Info: 2.33 ns logic, 7.08 ns routing
    fit capacity of 8 engines at 75 MHz: 8 x 75 M / (114.4 + 2.0) = 5.16 M events/s against 5.00 M/s: met

Both grades stay above 100 MHz. On both the worst path is the shared shifter
of the solve into the numerator slots (`solver.wide_sign` through
`g_wide_first[*].g_fill.merge` into `slot_sx` on grade 7), as before the change,
and not the turn control, so we changed nothing for timing. The 3.7 MHz lost on
grade 7 is placement of that path, with most of its 9.41 ns in routing.

The ring-first order costs 5.6 cycles per event against strict alternation,
which leaves 3.6 cycles of the 120 that eight engines have. Generator seeds 2,
3 and 11 give 114.3, 113.8 and 114.0 cycles (108.8, 108.3 and 108.4
alternating).

Not run: seeds 2 to 4 on either grade, hold out of context, and the whole
design, whose place and route is not part of this change.
