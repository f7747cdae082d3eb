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
| link receiver, grouper, seed array, builder, latency buffer unit benches | `tb-link`, `tb-group`, `tb-seed`, `tb-builder`, `tb-buffer` and their `-planted` targets |
| the merger's SOB spacing assertion, passing at five cycles and firing at four | `tb-merge-sob-spacing` |
| top level on the real pins, short tests, and planted mismatches it must catch | `tb-top-short`, `tb-top-planted`, `tb-top-host-planted` |
| SRAM model at its corners | `tb-top-sram` |
| synthesis of the whole design, with the case tables that became ROMs, and packing for the device against its resource counts | `synth`, `device-pack` |
| planted bugs in copies of the design and constraints | `plant-bugs` |

Other targets:

| Target | What it does |
|---|---|
| `make quality` | quality run of the model on 100,000 generated events |
| `make capacity` | engine and seed unit cycle counts at the generated mix |
| `make model` | Murphi models of the merge protocol, with rumur installed from Debian's packages when missing |
| `make full` | full-size release runs outside CI: place and route of four seeds, timing and hold, routed crossings, bitstream, coverage, long runs, netlist runs |

`build/` holds every result. It can be a link to a cache folder, and every
stage is redone when the content of its inputs changes.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | formats, rules, clocks, resets, derived rates and sizes |
| doc/interface.rst | ports, UDP formats, register bus and register map |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/pins.rst, doc/clocks.rst, doc/floorplan.rst | pin and bank plan, clock and reset plan with every crossing, floorplan |
| doc/link.rst, merge.rst, group.rst, fit.rst, seed.rst, builder.rst, buffer.rst | unit designs |
| doc/model.rst, doc/verification.rst | model and testbenches |
| runs/ | run records with the tools' figures |

## Status

Figures name the run and commit that made them. The RTL, tests and documents
of this README are those of the commit that carries it; the tests below were
run on commit 12fbb1f or later with the same RTL.

What is met:

- The main path runs end to end at full width in the top-level testbench on
  the real pins (LVDS bit streams with drifting clocks, RGMII decode), with
  every primitive matching the model bit for bit. All 42 short tests pass
  (`make tb-top-short`, commit 12fbb1f and the two tests added after it), including the tests of review
  findings 5, 6, 7 and 9, every Murphi counterexample, each domain reset in
  mid-traffic, and five register bus tests that check the register map,
  every counter word, the histograms, MDIO and register accesses across
  each reset.
- Every unit testbench passes and catches its planted mismatch (fit 4,185
  records per power-up pattern, link 18 tests, seed array 6 tests against
  the model including search cycle counts, grouper, builder, latency buffer
  at four SRAM corners). The three drawn planted bugs are caught.
- `make model`: the eight Murphi runs pass, each within five minutes, and the
  five negative runs find their violation (16 min 15 s in all on 4 threads a
  run, doc/verification.rst).
- Ring-count matching 98.67% against 98% (`make quality`, runs/quality.md;
  the fit and seed models have not changed since that run).
- Fit capacity 5.53 M events/s with eight engines against 5 M/s, seed load
  66.1% against 70% (`make capacity`).
- Line coverage of the RTL 96.3% (4,656 of 4,836 lines) against 90%
  (`make tb-coverage`, run when the register bus tests were added in commit
  80dafc0, on the RTL of that time; register_bus.sv 93.7%). Not repeated on
  later commits.
- Every unit meets a third above its clock out of context on grade 8 except
  the host side (table below).
- The 64 us full-rate episode passes with a worst latency of 60.8 us
  against 100 us (runs/episode.md, repeated on ae3fdb7).
- Pin plan and IO_TYPE of every port checked against the Trellis database.
- The synthesized netlist of 12fbb1f passes its smoke test (9 checks) and the
  Icarus four-state run (240 checks, no unknown control output after reset).

Resources of the whole design (commit 12fbb1f, `flow/synth.sh`, and the
nextpnr packer):

| Unit | LUT4 equivalents (LUT4 + 2 x CCU2C + 2 x LUT RAM), each unit alone | Plan estimate (LUT) |
|---|---|---|
| link receivers (4) | 4 x 1,346 | 3,600 |
| merger unit (queues, map, merger) | 5,603 | 5,000 with the grouper |
| grouper and dispatcher | about 2,500 | |
| fit engines (8) | 8 x 3,008 | 27,200 |
| seed array (2 units, queues) | 7,874 | 6,000 |
| builder | about 1,400 | 1,800 |
| latency buffer and SRAM controller | 2,383 | 2,500 |
| port A transmit | 1,669 | 4,800 for both MACs |
| host side | about 6,200 | 3,000 |
| whole design, synthesis | 57,505 (LUT4 36,947, CCU2C 9,393, LUT RAM 886), 53,300 FF | 53,900 |
| whole design, nextpnr | 61,049 LUT4s (72%), 65,939 logic cells (78%), 117 of 208 EBR, 152 of 156 multipliers | |

Out of context (each unit alone, `flow/ooc.sh`, static placer), against a
third above each clock (fit_clk 100, group_clk 133, link_clk 107, sys_clk
167 MHz):

| Unit | Grade 8 | Grade 7 | Commit |
|---|---|---|---|
| fit engine | 128.4, 130.0 (seeds 1, 2) | 111.7, 113.3, 109.8 | d31e5b2 |
| seed array | 117.7, 113.8 | 100.5, 101.1 | d31e5b2 |
| link receiver | link_clk 124.5, group_clk 185.0 | 113.9, 167.1 | 93e478e |
| merger unit | 155.4, 146.6 | 133.2, 126.9 (misses) | 8574789 |
| grouper | 173.9, 159.2, 161.7 | 147.9, 141.8, 139.1 | 056f965 |
| builder | fit_clk 126.1 | fit_clk 116.5, 114.7, 107.3 | 7c0a731, 056f965 |
| latency buffer | sys_clk 188.7, 194.1, 191.2 | 160.1, 165.0, 162.4 (misses) | 12fbb1f |
| port A | 193.2, 197.2 | 167.9, 168.9, 166.75 | 12fbb1f |
| host side (`flow/ooc_host.sh`) | sys_clk 160.3, 171.9 (seeds 1, 2; seed 1 misses) | not run since the last change | 38588b4 |

Place and route: the whole design routes on grade 8 with the multiplier
floorplan of flow/floorplan.py (runs/pnr_routing.md), in 74 to 130 minutes
of router1. On commit 8e21be9, seed 2, every clock is met except sys_clk:
fit_clk 84.16, group_clk 104.69, link_clk 107.97 or more, exp_clk 120.76,
eth_a_rxc 145.94 and eth_b_rxc 170.13 MHz, and sys_clk 102.48 against 125.
There is no hold violation, every crossing arrival falls on a listed
crossing, and the bitstream of 12fbb1f seed 2 packs. The routed placement of
7b6eb19 seed 1 is drawn in runs/placement_7b6eb19.png.

## Known issues

Missed targets:

- sys_clk of the whole design is missed on every routed run: 102.48 MHz
  against 125 on 8e21be9 seed 2, and 97.1 to 117.7 on the three routed seeds
  of 12fbb1f (runs/pnr_routing.md). On 8e21be9 the path was in the host's
  register block: synthesis had turned the write-mask table into a ROM and
  moved the word index register behind it (ten LUT levels in one cycle).
  The mask is now an AND of one term per word, and the host side alone
  reaches 160.3 and 171.9 MHz out of context (from 108.1 with the table),
  but the whole design has not been routed with it. Only one seed of
  8e21be9 has routed, so the sign-off rule of the committed seed and one
  other is not shown for any clock.
- On 12fbb1f seeds 1 and 3 also missed group_clk (94.4, 93.3) and eth_a_rxc
  (117.8, 115.1), and seed 1 fit_clk (73.3). Their paths (merger hit queue
  read, frame buffer Gray decode) were shortened in 4011039, which has not
  been placed and routed to the end: its two runs (with port A, the read
  side of the primitive FIFO and the port A receiver held in a region next
  to the port A pins) still had 90,000 to 105,000 arcs to route when this
  state was recorded.
- The exp_pll lock status for the LED has no timed path in nextpnr, so its
  8 ns crossing bound is unchecked (scripts/crossings.py fails that row).
- Center error: 27.6 to 30.1 P/64 RMS over all rings against P/5 = 12.8, and
  13.07 for one-ring events (runs/quality.md). Multi-ring rings get hits of
  their neighbour from the seed search; single rings sit just above the bar.
- Two events inside one grouping window cost 0.41% of events against their
  0.3% share; the 2% ring-count allowance as a whole is kept.
- Out-of-context margins missed: host side sys_clk 160.3 MHz on grade 8
  seed 1 against 167 (171.9 on seed 2);
  on grade 7 the merger (126.9 on seed 2), the latency buffer's sys_clk
  (block RAM outputs without their output register) and port A on seed 3.
- Units above the plan's estimate: seed array, host side, merger. The
  estimates are not targets, but the margin they assumed is not there.
- 152 of 156 multipliers are used, which leaves no room in any multiplier
  row.

Failing tests: none outside the flow checks above.

Weaknesses found and not fixed:

- The Murphi models do not have the merger's timer chain (review finding C5),
  and the pipeline model has no rejoin hold; both are checked by top-level
  cases and the C++ model test only.
- The C++ model's merge sets the merge slot from the first committed header,
  the merger from the oldest header seen; they differ only when two headers
  commit within a few cycles.
- sys_counters in the host side assumes at most one event every four cycles
  per counter; no assertion checks it.
- A group or fit reset that begins and ends inside a sys_clk reset is not seen
  by the lost-event count (counter word 26).
- Accept counters read in the first cycles of an exp_clk reset may be copied
  wrong (the Gray crossing's asynchronous reset changes several bits).
- A histogram clear cut short by a domain reset leaves partly cleared bins.
- Register accesses are about 15 sys_clk cycles apart from the pins, so no
  test places an access in exactly the first cycle after a reset ends.
- The readout test skips the 4-byte datagram header of the interface
  document.

Open from the design review of the changes (doc/design_review.rst): C3 (the
latency table still carries the plan's rows, while the episode run measures
a worst case of 60.8 us) and C10 (the capacity count ignores the shared
candidate write port, about 8% margin instead of 11%).

Not built or not run:

- `tb-top-long` runs on testbench seed 1 only. Both tests pass. In
  `full_rate_long` (20 full-rate slots, twice the 64 us that the queues are
  sized for) the link queues overflow as specified, and the testbench reads
  the dropped hits and the events skipped at the age limit off the wire
  (runs/episode.md). It does not read the queue-full and missing counters.
- No unit testbench of the merge unit in CI; tb/merge/compare.sh compares the
  unit with an earlier revision and was used for the changes that kept its
  cycles.
- Grade 7 of the whole design, and the grade 7 figure of the host side.
- Assumed figures: DELAYF tap step and IDDRX2F bit order (doc/link.rst), SRAM
  and PHY timing (doc/buffer.rst, doc/interface.rst), the accept frame format.
- A failed fit leaves as a ring of radius 0, because the primitive has no
  fit-failed flag.
- Yosys's ECP5 library has no MULT18X18D model and an empty DP16KD; the
  netlist runs use the project's own models (tb/netlist/MULT18X18D.v,
  sim/ecp5/DP16KD.v).
- Sim-only assertions in the grouper's commit FIFO and port A fire before the
  first reset when flip-flops power up at random; the top testbench starts
  from zeros.
