# Fit engine on grade 7: staged shifter and products in the multipliers

A diagnostic grade 7 place and route of the whole design (381b41e netlist,
seed 2, `flow/pnr.sh ... 7 2 allow-timing-fail`) gave fit_clk 73.64 MHz
against 75. Its worst path started at `engine[0].fit.solver.slot_szl`, went
through the operand OR of multipliers 4 and 7 and the multiplier itself, and
ended at the fabric flip-flop `product[7]`, with 4.16 ns of logic and 9.41 ns
of routing. The floorplan fixes each engine's multipliers in one row, and the
slots and product registers sit in the band around it, so both the way into
the multiplier and the way out of it fell into one cycle. Out of context the
engine of b8f26f9 reached 106.24 MHz on grade 7, limited by the shared
shifter of the solve:

    Info: Max frequency for clock 'clk': 106.24 MHz (PASS at 100.00 MHz)
    Info:   clk-to-q  0.46  0.46 Source solver.wide_sign_TRELLIS_FF_Q.Q
    Info:    routing  1.10  9.41 Net solver.scaled[1] (74,60) -> (71,57)
    Info: 2.33 ns logic, 7.08 ns routing

That path is eight LUTs: the merge of `wide_x` and `wide_late` with the shift
by 32, five more stages and the clamp.

## Fix

Three commits, none of which changes a cycle, so the model, `TURN_MIN` and
the capacity figure stay as they were:

- e7fc2ce takes the shift by 32 into the shifter's input register
  (`wide_staged`) one step early, from the amount bit known by then, and sets
  the clamp mask from the shift sum in step 8. Grade 7 seed 1 gave 111.12 MHz,
  and the worst path moved to the turn loop.
- ee8169f registers products 0 to 8 in the output register of their
  MULT18X18D (`fit_mult`), so a path ends at a multiplier input or starts at
  its output register. It also keeps `Cuz` in `wide_x` for one step, because
  the two adders behind `mu*Sz` into `wide_staged` became the worst path on
  grade 8 (123.44 MHz, from the multiplier output of product 5). The netlist
  model of MULT18X18D takes the output register.
- eea36f3 picks `next_ctx` from the two ready flags and a choice made from
  registers.

Each step was timed with the same command, one nextpnr at a time:

    SPEED=7 SEED=1 OUT=build/ooc/fit7 flow/ooc.sh fit_engine 100 \
      rtl/rich_pkg.sv rtl/fit/fit_pkg.sv rtl/fit/fit_carry.sv rtl/fit/fit_mux.sv \
      rtl/fit/fit_shift.sv rtl/fit/fit_mult.sv rtl/fit/fit_solve.sv rtl/fit/fit_engine.sv

The baseline was timed on 13fd329, whose engine RTL is that of b8f26f9, with
`rtl/fit/fit_merge.sv` in place of `fit_mult.sv`.

| Figure | 13fd329 | eea36f3 |
|---|---|---|
| Fmax, grade 7, seeds 1 and 2 | 106.24, 102.82 MHz | 116.85, 113.08 MHz |
| Fmax, grade 8, seeds 1 and 2 | 120.34, 111.41 MHz | 128.93, 122.74 MHz |
| LUT4, CCU2C, LUT RAM | 1,975, 555, 72 | 1,986, 555, 72 |
| flip-flops | 3,097 | 2,831 |
| multipliers, block RAMs | 15, 3 | 15, 3 |

On eea36f3 the worst path on grade 7 (both seeds) and on grade 8 seed 1 is
the turn loop, from the context states through the room test, the ready
flags and the start into the turn registers, about ten LUTs:

    Info: Max frequency for clock 'clk': 116.85 MHz (PASS at 100.00 MHz)
    Info: 2.54 ns logic, 6.02 ns routing
    Info: Max frequency for clock 'clk': 113.08 MHz (PASS at 100.00 MHz)
    Info: 2.54 ns logic, 6.30 ns routing

Grade 8 seed 2 ends in the pass unit (`p5_ctx` into `p6_kept`). A room test
written as one compare of `owed` for each count of the other places was
tried on top of the solve changes and gave 106.55 and 103.24 MHz, so it was
dropped.

`make lint model-test tb-fit tb-fit-planted capacity` pass on eea36f3, and
the capacity stays at 5.16 M events/s. The engine's synthesized netlist was
also run once through the fit testbench against the cell models, outside the
make targets. It fails 7,941 of 8,757 checks, and so does the netlist of
13fd329 with the same counts and the same first mismatch (a radius of 327
against the model's 328), so that run compares the two netlists but says
nothing about the netlist against the model. Its cause is not known.

Not run: seeds 3 and 4, hold out of context, and the whole design on either
grade, so the whole-design fit_clk on grade 7 is not measured with the fix.
