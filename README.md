# RICH ring trigger FPGA

Trigger FPGA of a kaon experiment's RICH detector. An LFE5U-85F in CABGA554
takes photon hits from four LVDS links, merges them in time order, groups them
into events, fits rings with eight circle-fit engines and two multi-ring seed
units, and sends one trigger primitive per event over gigabit Ethernet (port
A). Every hit also goes to a 512K x 36 SRAM latency buffer, and a level-0
accept reads its event back out on port B, which also carries the register
bus. The design is SystemVerilog, built with Yosys (read_slang, synth_ecp5),
nextpnr-ecp5 and ecppack, and checked against a bit-exact C++ model.

## Test command

    make test

This is what CI runs (`.ci/run` installs the packages first). It runs every
check below through `scripts/run_checks.py`, the FPGA flow beside the
simulations, compares the failures with the known-miss list
`tests/known_misses.tsv`, and ends with one line such as `18 passed, 0
failed`. A check that fails without being listed fails the run, and a listed
miss that passes is reported as FIXED so that the list is trimmed.

| Check | Make target |
|---|---|
| lint of the RTL | `lint` |
| model unit tests, fit and seed model tests | `model-test` |
| pin plan against the Trellis database, and a bad pin file it must reject | `pin-check` |
| testbench pieces, each fed a bad input | `tb-selftest` |
| fit engine against the model, and a planted mismatch | `tb-fit`, `tb-fit-planted` |
| link receiver, grouper, builder, latency buffer unit benches | `tb-link`, `tb-group`, `tb-builder`, `tb-buffer` and their `-planted` targets |
| top level on the real pins, short tests | `tb-top-short` |
| synthesis, place and route, timing, bitstream of the whole design | `synth`, `pnr`, `timing-check`, `pack` |
| planted bugs in copies of the design and constraints | `plant-bugs` |

Other targets:

| Target | What it does |
|---|---|
| `make quality` | quality run of the model on 100,000 generated events |
| `make capacity` | engine and seed unit cycle counts at the generated mix |
| `make model` | Murphi models of the merge protocol, with rumur installed from Debian's packages when missing |
| `make full` | full-size release runs outside CI |

`build/` holds every result. It can be a link to a cache folder, and every
stage is redone when the content of its inputs changes.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | formats, rules, clocks, resets, derived rates and sizes |
| doc/interface.rst | ports, UDP formats, register bus and register map |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/pins.rst, doc/clocks.rst | pin and bank plan, clock and reset plan with every crossing |
| doc/link.rst, merge.rst, group.rst, fit.rst, seed.rst, builder.rst, buffer.rst | unit designs |
| doc/model.rst, doc/verification.rst | model and testbenches |
| runs/ | run records with the tools' figures |

## Status

The figures below come from the runs named with them. Place and route and the
quality run were made on the commits given; later commits up to the one that
carries this README changed the fit engine (a per-context flag), the SRAM
controller reset and the flow, and were not placed and routed again.

What is met:

- The main path runs end to end at full width in the top-level testbench on
  the real pins (LVDS bit streams with drifting clocks, RGMII decode), with
  every primitive matching the model bit for bit. 27 of 28 short tests pass
  (run of the working tree at the commit that carries this README), including
  the tests of review findings 5, 6, 7 and 9 and every Murphi counterexample
  case but one.
- Ring-count matching 98.67% against 98% (`make quality`, runs/quality.md).
- Fit capacity 5.53 M events/s with eight engines against 5 M/s, and seed load
  60% against 70% at the first seed design; 66.1% with the current four-lane
  seed search (`make capacity`).
- Every unit testbench passes (fit 4,185 checks per power-up pattern, link 14
  tests, grouper, builder, latency buffer at four SRAM corners), and each
  catches its planted mismatch. The three drawn planted bugs are caught.
- Pin plan and IO_TYPE of every port checked against the Trellis database;
  the synthesized netlist passes its smoke test (9 checks, ARP reply on port
  A) and the Icarus four-state run (240 checks) on a netlist synthesized
  before the seed rework and host timing changes; not repeated since.
- Line coverage of the RTL 90.9% (4,340 of 4,774 lines) against 90%
  (`make tb-coverage` on a clean clone of commit 86c2430, over the fit and
  short top-level benches; the register bus logic is covered least, 21.6%).
- The 64 us full-rate episode passes with every primitive bit-exact and a
  worst latency of 60.8 us against 100 us (runs/episode.md).
- The merge protocol's message model finds no violation in its safety run
  (34.6 M states, 98 s), and the cycle-level model with link loss none in
  0.13 M states.

Resources of the whole design (synthesis of commit b3f8033, `synth_ecp5`):

| Unit | LUT4 equivalents (LUT4 + 2 x carry + LUT RAM) | EBR | MULT18X18D | Plan estimate (LUT) |
|---|---|---|---|---|
| link receivers (4) | about 8,100 | 0 | 0 | 3,600 |
| merger (queues, map, merger) | 7,778 | 20 | 0 | 5,000 with the grouper |
| grouper and dispatcher | about 2,440 | 8 | 0 | |
| fit engines (8) | 8 x 4,257 = 34,056 | 24 | 96 | 27,200 |
| seed array (2 units, queues) | 9,994 | 14 | 32 | 6,000 |
| builder | about 1,370 | 7 | 0 | 1,800 |
| latency buffer and SRAM controller | 2,726 | 15 | 0 | 2,500 |
| port A transmit | 1,440 | 2 | 0 | 4,800 for both MACs |
| host side (receive, ARP, port B, registers, histograms) | 5,724 | 21 | 0 | 3,000 |
| whole design, nextpnr count before packing | 75,485 of 83,640 (90%) | 111 of 208 | 128 of 156 | 53,900 |

Place and route: the whole design (commit b3f8033) fills 90% of the LUTs
(75,485 of 83,640 before packing, 111 EBR, 128 multipliers) and has not been
routed. Four seeds on grade 8 with router1 were still routing after an hour,
with about 340,000 of 355,000 arcs left, and two runs with router2 were
started later (runs/pnr_first_full.md). An earlier integration build without
the seed array and host side (83% of the LUTs) routed in 27 minutes and
reached fit_clk 67.0, group_clk 74.7 and sys_clk 115.7 MHz against 75, 100
and 125; the critical paths found there were fixed before the whole-design
run. No figure of the whole design on the device exists yet, so no clock is
shown to meet its constraint, and hold, the crossing report and the bitstream
are still to come. The placement alone is drawn in runs/placement_b3f8033.png.

Out of context, each unit meets its own clock with at least a third of margin
on grade 8 except the host side (sys_clk 155.2 MHz against 167), the merger
(group_clk 130.6 MHz against 133) and the latency buffer (sys_clk 150.7 MHz
against 167, measured before the dual-clock FIFO fix and not since); the
figures and commands are in the unit documents.


## Known issues

Missed targets:

- No routed figures of the whole design (see Status). Place and route,
  timing and packing are listed as known misses of the CI run.
- Center error: 27.6 to 30.1 P/64 RMS over all rings against P/5 = 12.8, and
  13.07 for one-ring events (runs/quality.md). Multi-ring rings get hits of
  their neighbour from the seed search; single rings sit just above the bar.
- Two events inside one grouping window cost 0.41% of events against their
  0.3% share; the 2% ring-count allowance as a whole is kept.
- Every unit is above the plan's LUT estimate (table above), and the design
  fills 90% of the device, which is what limits its clock rates. The
  estimates are not targets, but the margin they assumed is not there.
- Out-of-context margins missed: host sys_clk 155.2 MHz (grade 8) against
  167, merger group_clk 130.6 MHz (grade 8) and 115 MHz (grade 7) against 133,
  latency buffer sys_clk 150.7 MHz against 167, seed array 92.3 MHz on grade
  7 against 100.
- Synthesis merges the per-unit reset copies of the top, because their inputs
  are equal, so each domain reset still fans out from one register.

Failing tests, kept and listed in tests/known_misses.tsv:

- `tb-top-short merge_rejoin_caught_up`: the merger decides a slot without a
  link whose clock is still stopped and does not decide again when it rejoins
  (design review C4).

Open from the design review of the changes (doc/design_review.rst): C3 (the
latency table still carries the plan's rows, while the episode run measures
a worst case of 60.8 us), C4, C5 (an
offset board makes the healthy links late), C6 (events lost in a group or fit
reset are not counted), C7 (a sys_clk reset restores default settings), C8
(one status code for three outcomes), C9 (lane check blind to slot bytes 0x00
and 0xFF), C10 (capacity count ignores the shared candidate write port).

Not built or not run:

- `make model` fails: the Murphi liveness run now ends in 185 s but reports a
  state in which the merger waits for a rejoining link whose burst was lost to
  a full queue while the model's lag bound stops slot time (taken for an
  artifact of the bound, still counted as a failure), and the two-burst
  pipeline run was not seen to finish within five minutes (doc/merge.rst).
- `tb-top-long` was run on testbench seed 1 only. Its `full_rate_long` (283 us of full-rate bursts, four times the
  required 64 us) fails: from its eleventh slot the board marks links 0 and 3
  damaged where the model does not (runs/episode.md). The 64 us episode
  passes with a worst latency of 60.8 us.
- No unit testbench of the merge unit (`tb-merge`); the merger is covered by
  the top-level tests and its case files.
- Crossing report of the routed full design: not run, for want of a routed
  design. doc/clocks.rst lists 66 crossings, and all 1,566 crossing endpoints
  of the synthesized netlist land on a row, but no routed delay has been
  checked against its bound.
- Grade 7 (the second release) has not been started.
- Assumed figures: DELAYF tap step and IDDRX2F bit order (doc/link.rst), SRAM
  and PHY timing (doc/buffer.rst, doc/interface.rst), the accept frame format.
- A failed fit leaves as a ring of radius 0, because the primitive has no
  fit-failed flag.
- Yosys's ECP5 library has no MULT18X18D model and an empty DP16KD; the
  netlist runs use the project's own models of both (tb/netlist).
- Sim-only assertions in the grouper's commit FIFO and port A fire before the
  first reset when flip-flops power up at random; the top testbench starts
  from zeros.
