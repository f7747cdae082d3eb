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
| fit engine synthesized alone, against the model in the same testbench | `tb-fit-netlist` |
| builder, grouper and latency buffer synthesized alone, in their unit benches | `tb-builder-netlist`, `tb-group-netlist`, `tb-buffer-netlist` |
| link receiver, grouper, merger, seed array, builder, latency buffer and SRAM controller unit benches | `tb-link`, `tb-group`, `tb-merge`, `tb-seed`, `tb-builder`, `tb-buffer` and their `-planted` targets, with `tb-link-planted-first-cycle` and `tb-merge-planted-resets` |
| the merger's SOB spacing assertion, passing at five cycles and firing at four | `tb-merge-sob-spacing` |
| accesses in the first cycle after each reset, the setting floors and the budget ceiling, random power-up, counter spacing, Gray crossings under source resets, histogram clears against resets | the sixteen `tb-reset-*` targets |
| port A datagram headers against settings written around each take, and a planted field copy | `tb-port-a-header`, `tb-port-a-header-planted` |
| timing budget of every external interface, and a bad data file it must reject | `io-budget` |
| top level on the real pins, short tests, and planted mismatches it must catch | `tb-top-short`, `tb-top-planted`, `tb-top-host-planted` |
| top level, worst admissible episode (64-hit multi-ring events at 3 in 20 in the full-rate episode) | `tb-top-worst` |
| SRAM model at its corners | `tb-top-sram` |
| synthesis of the whole design, with the case tables that became ROMs, and packing for the device against its resource counts | `synth`, `device-pack` |
| planted bugs in copies of the design and constraints | `plant-bugs` |

Other targets:

| Target | What it does |
|---|---|
| `make quality` | quality run of the model on 100,000 generated events |
| `make capacity` | engine and seed unit cycle counts at the generated mix, with the shared candidate write port, and the candidate queue's overflow at 2 MHz and 5 M events/s |
| `make quality-analysis` | sources of the center error and the worst rings (runs/quality_worst.csv) |
| `make latency` | worst-case latency bound of the specification's table, against the model's largest records |
| `make tb-top-long`, `make tb-top-sustained` | the 64 us full-rate episode and full_rate_long; 15 ms at 2 MHz of events and 100 kHz of accepts |
| `make model` | Murphi models of the merge protocol, with rumur installed from Debian's packages when missing |
| `make tb-seed-netlist` | the seed array synthesized alone, in its unit bench (about 3 minutes, also in `make full`) |
| `make resources` | each unit alone and the whole design through synthesis and nextpnr packing, and the table runs/resources.md from them (`RESOURCE_JOBS` stages at a time, 4 by default) |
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
| doc/io_timing.rst | timing budget of every external interface |
| doc/link.rst, merge.rst, group.rst, fit.rst, seed.rst, builder.rst, buffer.rst | unit designs |
| doc/model.rst, doc/verification.rst | model and testbenches |
| runs/ | run records with the tools' figures |

## Status

Figures name the run and commit that made them. The RTL, tests and documents
are those of the commit that carries this README. Its RTL is that of 11837df,
which is the RTL laid out below (section Layout of 11837df). 11837df is
03e658a with three changes:

| Fault on 03e658a | Repair | Test, failing on 03e658a |
|---|---|---|
| an event spanning the boundary of a light slot and a slot with a full burst left as two primitives, because the merger's gap after a light slot (two slot periods and the lateness limit) outlasted the grouper's pause of 1,024 cycles | the pause is two slot periods, the limit and 184 cycles of margin, 1,664 cycles at the default limit and 2,103 at 639 (2905281; doc/group.rst) | `boundary_event_full_burst`, `boundary_event_full_burst_long_limit` (tb-top-short) |
| with two links up, a board running behind kept the timer chain, and when it stopped after the other link's SOB for the next slot, that slot had no timer and the boundary event was cut | the vote needs at least half of the links with a SOB sequence and is taken in every cycle until a timer starts, so a link going down or the previous timer ending completes it (385502d; doc/spec.rst, Merge) | `boundary_event_two_links_behind`, `boundary_event_two_links_behind_near` (tb-top-short), `vote_at_link_loss`, `vote_at_timer_end` (tb-merge) |
| group_clk limited on every routed seed of c4fbb8c by the grouper's close decision into queue registers placed at the engines | every engine queue registers the grouper's commands beside its pointers, and the data words come from one shared register, with the queue room threshold at 73 words (b50e77c, 11837df; doc/group.rst) | tb-group, tb-top-short |

Before these, the RTL of 03e658a is that of cf15a11 with three area changes
merged since, the host side (2de2bf9), the seed array (add1dcc) and the fit
engine (dde8a5f), which change nothing seen at any unit's ports, a new port A
intake (e140cb4), which hands primitives two cycles later to the packer, the
merger and grouper repairs merged at 7a01763 (tables below), and a Gray
decode built from kept XORs (20b49b0). The flow gained three netlist steps
for placement (33bef17, 9c0bda0; doc/floorplan.rst, section Netlist for
placement), a fixed site for the accept line's first register (c4fbb8c) and
the heap placer without its attempt limit (11837df). Together they take the
whole design from 73,095 logic cells (87%) on cf15a11 to 65,080 (78%) on
11837df (packed for grade 8). Place and route of the earlier stages is in the sections Layouts of
33bef17 and dde8a5f, Layouts of the port A intake, Layout of 7a01763 and
Layout of c4fbb8c below.

`.ci/run` on a clean clone of f39cb65, whose RTL is that of 11837df and
whose tests are those of this commit, with an empty HOME: 53 passed, 0
failed in 27 min 49 s, beside seven place-and-route runs and the release
simulations. On the same tests `make tb-top-short` gives 65 passed,
`make tb-merge` 32 passed and `make tb-group` 8 passed, 0 failed.

Repairs since d372513, each with a test that fails on d372513 and passes on
cf15a11 (`make test` on cf15a11 and on 9ca5067, which only merges two tests'
age checks: 53 passed, 0 failed; `.ci/run` on a clean clone of dde8a5f with
an empty HOME: 53 passed, 0 failed in 25 min 18 s beside nine place-and-route
runs; on 859b4ae, the RTL and tests of this commit: 53 passed, 0 failed in
17 min 30 s):

| Fault on d372513 | Repair | Test |
|---|---|---|
| arrival stamp taken at the slot's release, so ages read short by up to 2.9 us | stamp ring written at the first SOB of each slot from any link whose slot lies between the merge slot and the next timer's slot (358a75b, 6970696, 412cbdb; doc/spec.rst, Grouping) | `arrival_stamp_long_burst`, `stamp_board_ahead` (tb-top-short) |
| accept waiting for the index judged too old at the first SRAM word after a reset | the readout sees the index started only with the first index write (c11354d) | `first_accept_b84df8`, `first_accept_52e6cf` (tb-buffer) |
| `sys_clk` word 25 never cleared | the clearing round also writes the last slot (7c5d221) | `sys_counters` (tb-reset-sys-counters), from random power-up too |
| a stall of the merged stream longer than 10.24 us cuts an open event | the grouper's pause counts only while the merger is not stalled (f7684dc; doc/group.rst) | `reset_sys_open_event` (tb-top-short) |
| a primitive stamped before a `group_clk` reset entered the worst age and histogram | port A tags each primitive with the timebase epoch as it takes it from the builder (0d66423; doc/interface.rst) | `reset_ages_in_flight` (tb-top-short) |
| a board one slot ahead made the other links late in every slot | a chained timer starts only more than a slot period less the lateness limit plus 4 cycles after the anchor, the last SOB for the previous timer's slot (e86d93a, d3b62e0, 7ae433b; doc/spec.rst, Merge) | `merge_ahead_after_timer`, `merge_ahead_in_timer` (tb-merge and tb-top-short) |
| fit settings written under traffic gave one event a mix of two sets | two settings banks in `fit_clk`, with the bank carried by each event from its first fit to its ring fits (e6c4043, 0df487b; doc/interface.rst, Where requests meet) | `settings_decision_round`, `settings_fit_band` (tb-top-short), `banks` (tb-seed) |
| slot numbers kept across an outage of every link left a late link out as silent | when no link is live only the numbers from the merge slot to `timer_next` of a chain that is not stale are kept, and used only while the new merge slot lies at most 31 slots behind (b629d53, f173886) | `merge_outage_late_board` (tb-merge and tb-top-short) |
| the crossing check counted an unlisted arrival from a pin or unclocked cell without failing, and the settings rows matched every register of their units | such an arrival fails, the I/O captures of the interface budgets have rows of their own, and the settings rows take only arrivals from the held settings word (1ecbb11 to 2188f5f; doc/clocks.rst) | `make flow-selftest`, which fails on both cases with the old script |
| out-of-context host side and merger synthesized outside `flow/synth.sh` | both go through `flow/synth.sh` (70903c4; runs/host_ooc.md, runs/merge_ooc.md) | figures in the table below |

Repairs of the merger and grouper since b26b523, each with a test that fails
on b26b523 and passes on 7a01763 (doc/spec.rst, Merge; doc/group.rst;
runs/merge_chain_vote.md). On 7a01763 `make tb-merge` gives 30 passed and
`make tb-top-short` 61 passed, 0 failed; `.ci/run` on a clean clone of
aa65a65 with an empty HOME gives 53 passed, 0 failed in 20 min 52 s beside
eight place-and-route runs, and on 5741d29, whose later changes are the
crossing check's RAM pins and run records, 53 passed, 0 failed in 20 min
49 s:

| Fault on b26b523 | Repair | Test |
|---|---|---|
| a board one slot ahead whose SOB came just past the due time made a healthy link late in every slot | the chain counts from its anchor, the last SOB for the previous timer's slot that came while that timer ran (7ae433b, 2c7ee5c) | `merge_ahead_due_band` (tb-merge and tb-top-short) |
| with a lateness limit above 383 cycles the grouper's pause cut an event that spans a slot boundary | the pause is 824 cycles plus the lateness limit, 1,024 at the default (a4d9820) | `boundary_event_long_limit` (tb-top-short) |
| a board running behind kept the timer chain, and when it stopped the next slot had no timer | a SOB for the next timer's slot starts it once more than half of the links with a SOB sequence have sent that slot, counted from the first of those SOBs (7ae433b, f173886) | `boundary_event_board_behind` (tb-top-short) |
| losing the last live link while a rejoining link's burst was in flight dropped the slot's stamp and timer | a forget keeps a chain that is not stale, the verdicts and stamps from the merge slot to `timer_next` and the SOB sequences of the links that are up (7ae433b, 68eb00b) | `stamp_last_live_lost` (tb-merge) |

The changes to the merger, grouper and fit settings were reviewed from the
documents alone (doc/design_review.rst, rows R1 to R8). R2, R3 and R5 are
fixed, R4, R6 and R7 are open (Known issues).

Changes since release 1.0 (381b41e), each run in the unit benches, `make
tb-top-short`, `make tb-top-worst` and out of context:

- Multi-ring path of the second release (doc/spec.rst, section Latency): a
  granted candidate's engine sends its first-fit ring as a provisional
  result, and the builder releases an event that is still open at the age
  limit from that ring, flagged seed skipped and counted in `seed_deadline`,
  so that every primitive leaves within 98.7 us. The packing delay default
  is 1,000 ticks (limit 90.0 us). The candidate queue has six places, freed
  at the writer's hand-over, with a grant-order write port, and a search
  tries at most `max_anchors_total` (6) anchors. Engines serve ring
  sub-events first. The design review of this path (doc/design_review.rst,
  M1 to M11) and the worst admissible episode (`make tb-top-worst`, in CI)
  are in. The bound without the deadline is still 132.1 us, see Known
  issues.
- Review finding M10: the register file stores a missing-event budget above
  10,640 ticks as 10,640, so the age limit stays at or below 106.4 us for
  every packing delay, and a head that never completes expires before 512
  events at 5 M/s fill the reorder buffer behind it (doc/builder.rst, section
  Sizes). `tb-reset-register-bus` and the short tests `budget_ceiling` and
  `host_registers` check the stored value, and each fails on the register
  file without the ceiling (runs/budget_ceiling.md). The host side with it,
  synthesized by `flow/synth.sh`, gives sys_clk 151.08 and 161.97 MHz alone
  on grade 7 seeds 1 and 2 of d372513 (runs/host_ooc.md), and 170.07 and
  177.94 MHz on cf15a11.
- Review findings of release 1.0: port A copies its header fields once per
  datagram and sums the IPv4 checksum from that copy, the register file
  stores a `keep_hits` write of 0 as 1 and a clock-loss limit below 4 as 4,
  a burst lost whole for want of queue room counts every one of its hits,
  and the events lost in resets are taken in `fit_clk`, so that a reset
  inside a `sys_clk` reset is counted too (doc/interface.rst,
  runs/review_fixes.md). Their tests, a first-cycle bench for the link
  receivers and the merger bench's resets were written separately from the
  fixes and were seen to fail on the 1.0 RTL.
- The link receiver finds the IDDRX2F bit order itself and takes its eye
  offset from a register, so neither assumed figure can stop every link
  (doc/link.rst, runs/link_gearing.md).
- Grade 7 timing work: the latency buffer intake without a clear on its FIFO
  data (d527120), the host side paths of 97a8332 to 20e9136 and bebf890 to
  7726daf with the host's event-count copies decoded in two cycles
  (runs/host_ooc.md, doc/clocks.rst), and the fit engine's solve with the
  products in the multiplier output registers and the wide shift staged
  (runs/fit_g7_timing.md).
- The seed array registers every port from the engines where it enters
  (3ad747c, f726147, 7102fc1; doc/seed.rst, runs/seed_stream_timing.md): the
  candidate requests, which are now answered in the third cycle, each
  engine's candidate word, the writes into the hit stores and the output
  stage of each sub-event queue. A record still holds the write port for its
  words and one cycle, and `cand_ready` stays high a cycle after the last
  word, which the engine ignores and an assertion checks.
- Port A takes each primitive through a register slice in front of its
  packer (561b461), because the builder's primitive FIFO sits beside the fit
  engines. Port A alone on grade 7 reaches 193.12 and 191.68 MHz on seeds 1
  and 2 against 176.34 before (sys_clk target 167).
- The fit engine's hand-built adders give the carry cells a generate term
  equal to the first operand (33373a3). Three of them did not, so the
  synthesized engine computed wrong radii, bands and residuals while the RTL
  simulation was right. `make tb-fit-netlist` (in CI) runs the fit bench on
  the synthesized engine and found it (runs/fit_netlist.md).
- Interface budgets for grade 7 beside those of release 1.0 on grade 8
  (doc/io_timing.rst, `make io-budget`), and a resource table per unit and
  for the whole design (`make resources`, runs/resources.md).
- The top-level bench measures the three load-bound waits of the latency
  bound (engine input queue, rings of several candidates in one sub-event
  queue, credit) in the episodes and the sustained run and prints them as
  measurements (runs/worst_episode.md, doc/verification.rst).
- Netlist runs: the seed array, builder, grouper and latency buffer benches
  also run on their units' synthesized netlists (runs/unit_netlist.md), and
  the whole design's netlist smoke test sends 400 events
  (runs/netlist_smoke.md). All pass.
- The candidates counter (`fit_clk` word 5) counts the candidates granted a
  place, the candidate overflows (word 4) those denied one
  (doc/interface.rst). The top-level bench compared word 5 with every
  candidate of the model and failed on the first sustained run with a denied
  candidate (runs/pnr_routing.md).
- `make test` runs the top-level tests and the planted bugs in lanes of
  their own and takes 15 to 25 minutes (`.ci/run` on a clean clone of
  735d80d with an empty HOME, 15 min 1 s beside seven place-and-route runs,
  and of dde8a5f, 25 min 18 s beside nine and the release simulations).

The crossing list has 67 rows (flow/crossing_bounds.tsv). On the grade 8
seed 2 layout of 7a01763, the first layout since d372513 to reach the
crossing check, 66 pass and the accept line fails (4.54 ns against its 3 ns
budget, Known issues).

Layouts of 33bef17 and dde8a5f (runs/pnr_routing.md, section Commits 33bef17
and dde8a5f):

- 33bef17 (87% of the logic cells): every run legalised, on grade 8 seeds 1
  to 4 and grade 7 seeds 1 and 2, where cf15a11 hung on seeds 1 and 3. None
  finished router1 on the committed seed: seed 1 still had 143,570 arcs left
  after 8,181 s and was stopped. Seed 4, run on as a diagnostic run, routed
  in 14,022 s with no hold violation and every clock met but sys_clk: fit_clk
  83.74, group_clk 114.73, sys_clk 94.60 MHz against 125, link_clk 91.07 or
  more, exp_clk 124.80, eth_a_rxc 128.37 and eth_b_rxc 174.58. The sys_clk
  path is port A's intake load enable, a LUT placed next to the builder that
  drives the slice's clock enables at the far side of the die (9.82 ns of
  routing; runs/placement_33bef17_seed4.png). The release simulations of `make full` pass
  on its netlist, written after the new netlist steps: line coverage 96.7%
  against 90%, the long runs, the sustained run (29,987 primitives and 1,474
  readouts, worst latency 26.35 us), the netlist smoke test (403 primitives
  bit-exact, 434 checks), the four-state run (240 checks) and the seed
  array's netlist run (7 tests).
- dde8a5f (77%): the release simulations pass again on its RTL and netlist,
  with the same latencies as on 33bef17, so the area work changed no cycle
  that they see: line coverage 95.9% (5,429 of 5,660 lines), the 64 us
  episode (59.38 us) and full_rate_long (93.26 us), the sustained run
  (29,987 primitives, 1,474 readouts, 26.35 us), the netlist smoke test (403
  primitives bit-exact), the four-state run (240 checks) and the seed array's
  netlist run. `make full-pnr` on grade 8 seeds 1 to 4 and grade 7 seeds 1
  and 2 had not finished router1 after about 7,000 s, when the runs were
  ended. The committed seed 1 stayed at about 229,000 of 306,400 arcs from
  600 s on; the closest were grade 7 seed 2 (14,890 left) and grade 8 seed 4
  (23,289 left).

Layouts of the port A intake (runs/pnr_routing.md, section Commits ae4a63d,
d8e01a2 and e140cb4), all from `make full` and `make full SPEED=7` on clean
checkouts, eight seeds side by side:

- ae4a63d (skid buffer's spare register on its own enable): grade 8 seed 3
  routed with hold met and fit_clk 91.12, group_clk 110.89, sys_clk 119.98
  MHz; grade 7 seed 1 with hold met and fit_clk 70.77, group_clk 92.58,
  sys_clk 109.54. Both sys_clk paths are the intake slice's output enable.
  Grade 8 seed 1 hung for 72 minutes in the static placer's legaliser; the
  other seeds were stopped in router1.
- d8e01a2 (primitives across the die in enable-free registers, against
  credits for a two-word slice): every seed legalised. Grade 7 seed 3 routed
  with hold met, fit_clk 78.01, group_clk 105.12 and sys_clk 99.71, again on
  the slice's output enable, which the placer had left beside the builder.
  The release simulations of `make full` pass on its RTL and netlist.
- e140cb4 (no slice; the flight registers feed the packer's input register):
  every seed legalised with the static placer. Grade 8 seed 2 routed after
  4,223 s with hold met, fit_clk 89.59, group_clk 102.13 and every other
  clock met but sys_clk, 108.61 MHz. Its path is no longer port A but the
  port B receiver's frame buffer, whose read enable LUT was placed 90
  columns from both its register and its block RAM (8.38 ns of routing).
  The committed seed 1 still had 215,174 arcs left after 3,880 s, and it
  and the other runs were stopped in router1. The release simulations
  of `make full` pass on its RTL and netlist: line coverage 95.9% (5,441 of
  5,672 lines), the long runs (59.39 and 93.27 us), the sustained run
  (29,987 primitives, 1,474 readouts, 26.36 us) and the netlist smoke test
  (403 primitives bit-exact).
- A diagnostic run of ae4a63d with the heap placer (grade 8 seed 1,
  `--timing-allow-fail`) routed in 11,092 s and meets every clock with no
  hold violation: fit_clk 83.84, group_clk 122.73, sys_clk 135.45, link_clk
  123.85 or more, exp_clk 139.86, eth_a_rxc 205.76, eth_b_rxc 190.51.

Layout of 11837df (runs/pnr_routing.md, sections Commit b50e77c and Commit
11837df), from `make full` on a clean checkout, seeds 1 to 12 on grade 8
and 1 to 4 on grade 7:

- No seed finished routing in this session, so 11837df has no routed timing,
  crossing report or bitstream, and it is not signed off on either grade.
  Grade 8 seeds 3, 6 and 10 placed. At the time of this README they had
  spent 12,656, 12,642 and 11,491 s in router1 and had 70,320, 42,408 and
  30,184 arcs left, against 12,830 s in all for the c4fbb8c layout of seed
  6. Their placer estimates are fit_clk 66.13 to 69.04, group_clk 82.84 to
  97.34 and sys_clk 84.72 to 89.42 MHz, which the routed figures of earlier
  heap layouts beat by a third or more.
- The heap placer stayed in its first iteration on grade 8 seeds 1, 2, 4, 5,
  7, 8, 9, 11 and 12 and grade 7 seed 1 for 27 to 32 minutes, and they were
  stopped. The committed seed (first of `SEEDS` in flow/flow.mk, still 1)
  therefore has no layout.
- The grade 7 seeds 2, 3 and 4 were stopped in router1 after about 6,000 s
  with 82,970 to 105,516 arcs left, to leave the machine to grade 8.
- The release simulations pass on f39cb65, whose RTL is that of 11837df:
  line coverage 95.9% (5,509 of 5,742 lines), the long runs, the sustained
  run, the netlist smoke test, the four-state run and the seed array's
  netlist run (`make full-sim` in the clean checkout of the layout, brought
  to f39cb65). They passed on 11837df before, with the same coverage.
- b50e77c, the same RTL with the data registers in each queue, stopped in
  the heap placer on every seed, on a 32-bit overflow of the placer's
  attempt limit that 11837df removes.

Layout of 7a01763 (runs/pnr_routing.md, section Commit 7a01763), from
`make full` and `make full SPEED=7` on a clean checkout with the heap
placer, eight seeds side by side:

- Grade 8 seed 1 (the committed seed) and grade 7 seed 4 stayed in the heap
  placer's first analytic iteration for 54 minutes and were stopped.
- Grade 8 seed 2 routed after 10,758 s of router1 and meets every clock
  with no hold violation: fit_clk 86.07, group_clk 109.00, sys_clk 136.00,
  link_clk 124.97 or more, exp_clk 136.00, eth_a_rxc 209.29, eth_b_rxc
  185.98 MHz. Its bitstream packs (`make full SEEDS=2`). Its crossing check
  passes 66 rows and fails the accept line, whose first synchronizer stage
  the heap placer put 44 columns and 43 rows from the pin (4.54 ns against
  3 ns). runs/placement_7a01763_heap.png is its placement.
- At the time of this README, grade 8 seeds 3 and 4 and grade 7 seeds 1 to
  3 were still in router1 after about 14,000 s (grade 8 seed 3 with 734 arcs
  left, grade 7 seeds 2 and 3 with 11,496 and 17,241), so grade 7 has no
  routed layout of 7a01763.
- The release simulations pass on its RTL and netlist: line coverage 96.0%
  (5,499 of 5,729 lines), the long runs, the sustained run, the netlist
  smoke test (403 primitives bit-exact), the four-state run and the seed
  array's netlist run.

Layout of c4fbb8c (runs/pnr_routing.md, section Commit c4fbb8c), the
netlist of 7a01763 with the accept line's first register fixed next to its
pin, from `make full-pnr` on a clean checkout, seeds 1 to 8 on grade 8 and
1 to 10 on grade 7:

- Grade 8 seed 6 routed after 12,830 s and misses sys_clk (122.87 MHz) and
  group_clk (97.28), with fit_clk 86.45 and no hold violation. Its crossing
  check passes all 67 rows, the accept line with 0.40 ns against 3 ns.
- Grade 7 seeds 7, 8 and 10 routed after 13,052 to 13,841 s and miss
  sys_clk (111.89, 123.40 and 112.70) and group_clk (94.80, 90.79 and
  94.43), with no hold violation. fit_clk is met on seeds 7 and 8 (76.23
  and 76.59) and missed on seed 10 (73.13). They are the first routed grade
  7 layouts of the second release RTL with the heap placer.
- Seven seeds stalled in the heap placer's first iteration and were
  stopped, and four reached the stage limit of 16,200 s in router1. Grade 8
  seeds 7 and 8 and grade 7 seed 9 were still in router1 at the time of this
  README, with 8,242 to 17,845 arcs left.
- The worst paths are the Gray decode of the accept counts into sys_clk
  (eight LUT levels, mended in 20b49b0, which has not been laid out), the
  host side's sys_clk reset copy and register protocol spread over the die,
  and, on all four seeds, the grouper's close decision into registers
  placed at an engine queue.
- The release simulations pass again on 7ecbdfa (RTL of 7a01763).
- `.ci/run` on a clean clone of 0648451, with the Gray decode of 20b49b0,
  with an empty HOME: 53 passed, 0 failed in 20 min 48 s, beside four
  place-and-route runs.

Release 1.0 (grade 8) is 381b41e. `make full` from a clean checkout of it
with an empty build folder meets every clock with no hold violation on the
committed seed 1 and on seeds 2 and 4 (sys_clk 134.59, 132.43 and 138.95
MHz, fit_clk 81.35 to 85.65, group_clk 111.12 to 128.52), while seed 3
misses group_clk (92.58 MHz). All 60 crossing rows pass, the bitstream
packs, and coverage (96.4%), the long runs, the sustained run, the netlist
smoke test and the four-state run pass (runs/pnr_routing.md). Its fit
engines carry the adder fault of 33373a3, so a device built from it computes
wrong radii and bands. Its netlist smoke test sent no hits and did not see
it. Grade 7, the second release, is open.

What is met:

- The main path runs end to end at full width in the top-level testbench on
  the real pins (LVDS bit streams with drifting clocks, RGMII decode), with
  every primitive matching the model bit for bit. All 58 short tests pass
  (`make tb-top-short` within `make test` on cf15a11 and dde8a5f, testbench
  seed 1, and in the coverage run of dde8a5f), including every review
  finding's test, every
  Murphi counterexample, each domain reset in mid-traffic, the register bus
  tests, and readout tests that check every datagram header field by field
  and every record hit for hit against the generated hits.
- Sustained rate: `make tb-top-sustained` runs 15 ms at 2 MHz of events (20
  hits on average, 15% multi-ring) with 100 kHz of accepts, past the SRAM wrap
  at 12.5 ms. 29,987 primitives match the model, 1,474 readouts match, worst
  latency 24.66 us, no late, missing or dropped item in the counters read
  over the register bus, SRAM busy 36.7% of its cycles (testbench seed 1,
  `make full` of 0abc363; runs/sustained.md has seeds 1 and 2 on 7b6eb19).
  On 43d53cd it passes with 29,987 primitives and 1,474 readouts matching
  and a worst latency of 26.35 us, with one candidate denied in 4,793.
- `make full` ran to its end from a clean checkout of 317dde6 (2 h 50 min,
  runs/pnr_routing.md): synthesis, pin check, line coverage 96.6% against
  90%, the long runs, the sustained run, the netlist smoke test (9 tests on
  the synthesized netlist) and the four-state run (240 checks, no unknown
  control output after reset) pass, all 60 rows of the routed crossing
  report pass, and the bitstream packs. Timing fails on sys_clk on every
  seed. The same simulations pass in the `make full` runs of 6e64b30,
  78e5257, 0abc363 and 72547eb (coverage 96.7% on 72547eb).
- The 64 us full-rate episode passes with a worst latency of 61.09 us, and
  full_rate_long reads the queue-full and missing counters over the bus and
  agrees with the wire (runs/episode.md). On 75d822a they give 62.18 and
  94.93 us.
- In the worst admissible episode (`make tb-top-worst`, 64-hit two- and
  three-ring events at 3 in every 20 from 50 us into the episode until the
  merge backlog has drained) all 648 primitives match the model, no candidate
  overflows, and nothing is late, missing, dropped or released at the
  deadline. The worst latency is 63.84 us, a 64-hit two-ring event
  (testbench seed 1, commit 11510ca, runs/multi_ring_limit.md), and the test
  passes. All 48 short tests pass on the same commit. On 7102fc1 both pass
  again, with a worst latency of 66.12 us on a 64-hit three-ring event
  (runs/seed_stream_timing.md).
- Every unit testbench passes and catches its planted faults, including the
  merger bench against the model (25 tests, channel map writes, a sys_clk
  reset and link resets while a commit crosses among them) and the SRAM
  controller bench, whose SRAM model now fails on any bus contention. The
  sixteen `tb-reset-*` checks place a transfer in the first cycle after each
  reset on the register file, accept input, port A and port B transmit and
  the port B receiver, the SRAM controller bench does the same for the SRAM
  port, and the link receiver bench for a SOB after a link reset and after a
  group reset.
  The three drawn planted bugs are caught.
- The synthesized whole design passes the netlist smoke test with traffic
  (`make tb-netlist-smoke`, in `make full`): 400 events with two slots at
  the full link rate, all 403 primitives bit-exact against the model (60 of
  them multi-ring) and three readouts against the model and the generated
  hits, on the netlist of the RTL of 6c5c5c0, testbench seed 1
  (runs/netlist_smoke.md). The fit engine alone runs against the model on
  its own netlist in CI (`make tb-fit-netlist`), which found the carry cells
  of three adders generating from the wrong term since aeca2f3, in release
  1.0 too, fixed in 33373a3 (runs/fit_netlist.md).
- Every external interface has a timing budget with positive slack at both
  corners on grade 7 and on grade 8 with the figures of 381b41e, each figure
  marked as design, taken from the Trellis timing database, or assumed
  (doc/io_timing.rst, `make io-budget`).
- `make model`: the eight Murphi runs pass, each within five minutes, and the
  five negative runs find their violation (16 min 15 s, doc/verification.rst;
  not repeated, the Murphi files are unchanged).
- Ring-count matching 98.68% against 98% (`make quality`, generator seed 1,
  and 98.68% on the held-out seed 11, runs/quality.md, commit d0d5c28), and
  98.66% on seed 1 with six candidate places (554b7a1).
- Fit capacity 5.15 M events/s with eight engines against 5 M/s, counting the
  shared candidate write port and the idle cycles of the ring-first turn order
  (114.6 engine cycles per event against 108.9 alternating), seed load
  65.9% against 70%, and 0.009% of events denied a candidate place at 2 MHz
  against the 0.1% allowance (`make capacity`, 3ad747c, with the candidate
  answer in the third cycle of the request).
- No hold violation on any of the eleven seeds routed to the end on
  6e64b30, 317dde6, 78e5257 and 0abc363, and every clock but sys_clk is met
  on all of them except 78e5257 seed 4, where fit_clk reaches 74.47 MHz
  against 75 (runs/pnr_routing.md). On 0abc363 seed 1: fit_clk 85.15,
  group_clk 121.61, link_clk 118.48 or more, eth_a_rxc 201.21, eth_b_rxc
  200.12 and exp_clk 141.74 MHz.
- Pin plan and IO_TYPE of every port checked against the Trellis database.
- CI runs synthesis, the ROM check of the case tables (no case table of
  381b41e became a ROM) and nextpnr
  packing for the device. Its known-miss list is empty. `.ci/run` on a
  clean clone with an empty HOME: 44 passed, 0 failed, in 1,397 s (6e64b30),
  1,474 s (0abc363), 1,291 s (ac4e387) and 1,291 s (381b41e), each on a
  machine busy with four to eight place-and-route runs.

Resources of commit 98cbd0f, whose RTL is that of dde8a5f (`make resources`,
runs/resources.md, which also has the LUT4, CCU2C and LUT RAM counts). Each
unit is synthesized alone by `flow/synth.sh` and packed out of context by
`nextpnr-ecp5 --pack-only`, and its figures are those of one instance. A LUT4
equivalent counts a LUT4 as one and a CCU2C or LUT RAM cell as two, and logic
cells are nextpnr's TRELLIS_COMB count after packing. The whole design is the
CI synthesis packed for the device as in `make device-pack`.

| Unit | Count | LUT4 equivalents | Logic cells | FF | EBR | Multipliers | Plan estimate, all instances (LUT, EBR, multipliers) |
|---|---|---|---|---|---|---|---|
| link receiver (`link_core`) | 4 | 1,446 | 1,496 | 1,604 | 0 | 0 | 3,600, 8, 0 |
| merger unit | 1 | 6,461 | 7,317 | 3,755 | 20 | 0 | 5,000, 16, 0 with the grouper |
| group unit (grouper and dispatcher) | 1 | 2,679 | 2,951 | 2,476 | 8 | 0 | |
| fit engine | 8 | 3,170 | 3,366 | 3,007 | 5 | 15 | 27,200, 48, 80 |
| seed array (2 units, queues) | 1 | 8,415 | 9,277 | 6,697 | 21 | 32 | 6,000, 8, 12 |
| builder | 1 | 1,754 | 2,014 | 1,276 | 8 | 0 | 1,800, 6, 0 |
| latency buffer and SRAM controller | 1 | 2,405 | 2,629 | 2,275 | 16 | 0 | 2,500, 12, 0 |
| port A transmit | 1 | 2,070 | 2,156 | 2,134 | 2 | 0 | 4,800, 20, 0 for both MACs |
| host side | 1 | 5,032 | 5,300 | 6,590 | 81 | 0 | 3,000, 16, 0 |
| units, count times one instance | | 59,960 | 64,556 | 55,675 | 196 | 152 | 53,900, 134, 92 |
| whole design | | 60,001 | 64,565 (77%) | 56,313 packed, 56,349 synthesized | 196 of 208 | 152 of 156 | |

The link receiver is counted without its input cells, and the latency buffer
and host side with fabric registers in place of their I/O cells
(`IO_CELLS=0`), because out of context there are no pads. The units times
their counts come within 1.2% of the whole design in every column, although
the whole design is optimized across unit boundaries and also has the clocks,
domain resets and timebase crossings of the top level.

Out of context (each unit alone, `flow/ooc.sh`, static placer), against a
third above each clock (fit_clk 100, group_clk 133, link_clk 107, sys_clk
167 MHz). Before 70903c4 the host side and merger scripts synthesized with
their own commands, without `-nowidelut` and the kept reset synchronizers of
`flow/synth.sh`, so their rows marked so or older than 70903c4 come from
another netlist than the whole design's:

| Unit | Grade 8 | Grade 7 | Commit |
|---|---|---|---|
| fit engine | 120.34 (seed 1) | 106.24 (seed 1) | b8f26f9 |
| fit engine, staged shifter, products in the multipliers | 128.93, 122.74 | 116.85, 113.08 | eea36f3 |
| fit engine, carry cells generating from the first operand | 126.50, 126.37 | 113.58, 108.86 | 33373a3 |
| seed array | 114.25 (seed 1) | 101.00 (seed 1) | ac2fe60 |
| seed array, six places | 112.04 (seed 1) | 98.87, 101.66, 99.10, 97.18 (seeds 1 to 4; 1, 3 and 4 miss) | 561b461 |
| seed array, ports from the engines registered | 116.73 (seed 1) | 102.56, 98.78, 101.36, 101.11 (seeds 1 to 4; 2 misses) | 7102fc1 |
| link receiver | link_clk 124.5, group_clk 185.0 | 113.9, 167.1 | 93e478e |
| link receiver, gearing search and eye offset setting | link_clk 124.52, group_clk 182.78 | 112.02, 161.16 | a627b84 |
| merger unit (`flow/ooc_merge.sh`) | group_clk 161.66, 159.16 | 141.82, 137.32 | c9256be |
| merger unit, `q_full` through a burst lost whole | not run | group_clk 143.20 (seed 1) | 1fa06b6 |
| grouper | 173.9, 159.2, 161.7 | 147.9, 141.8, 139.1 | 056f965 |
| group unit (`flow/ooc_group.sh`) | group_clk 167.42, 184.67, fit_clk 180.54, 185.36 | 152.00, 154.13, fit_clk 158.50, 157.13 | e98c23f |
| builder | fit_clk 151.5 | fit_clk 120.8, 129.0, 129.0 | 8d35f2a |
| latency buffer (`flow/ooc_buffer.sh`) | sys_clk 192.42, 206.10, group_clk 211.69, 192.83 | sys_clk 172.65, 176.37, 184.84, group_clk 200.52, 169.92, 187.13 | d527120 |
| port A | 206.10, 194.51 | 176.06, 182.75, 184.43 | 2b85b78 |
| port A, header copy and staged checksum | not run | 176.34 (seed 1) | 9a55965 |
| port A, register slice in front of the packer | not run | 193.12, 191.68 | 561b461 |
| host side (`flow/ooc_host.sh`) | sys_clk 200.60 (seed 1) | 162.97, 177.24 (seed 1 misses) | 20e9136 |
| host side, setting floors and lost events in fit_clk | not run | sys_clk 168.24, 161.06 (seed 2 misses) | 849c485 |
| host side, LINK_STATUS and link settings | not run | sys_clk 162.79, 167.31 (seed 1 misses) | a627b84 |
| host side, all of the above with the register file, counter and Gray decode fixes | sys_clk 202.80 (seed 1) | sys_clk 167.87, 174.22 | 7726daf |
| host side, synthesized by `flow/synth.sh` (70903c4) | sys_clk 199.08 (seed 1) | 151.08, 161.97 (both miss) | d372513 |
| host side, epoch tag of port A's stamps (script's own synthesis) | not run | 164.53, 180.25, 164.61, 189.90 (seeds 1 to 4; 1 and 3 miss) | 0d66423 |
| merger unit, synthesized by `flow/synth.sh` (70903c4) | group_clk 153.49, 154.30 | 135.57, 140.61 | d372513 |
| merger unit, first-SOB stamps, chain rule and forget (script's own synthesis) | not run | 134.50, 135.69 | 6970696 |
| merger unit, stamp window and timer margin (script's own synthesis) | not run | 137.59, 131.04 (seed 2 misses) | d3b62e0 |
| merger unit before the anchor, vote and kept window (seed 1) | group_clk 139.63 | 124.63 (misses) | bcb5354 |
| merger unit, anchor of the timer chain, majority start, window kept by a forget (seed 1; runs/merge_chain_vote.md) | group_clk 145.69 | 125.00 (misses) | 2c7ee5c |
| group unit, pause held while the merger stalls | not run | group_clk 159.31, fit_clk 148.57 (seed 1) | f7684dc |
| fit engine, settings banks | not run | 113.48 (seed 1) | 1132bde |
| seed array, settings banks | not run | 100.17 (seed 1) | 1132bde |
| seed array, fewer logic cells (runs/seed_area.md) | 116.92, 111.73, 116.44, 118.55 | 101.94, 100.60, 98.78, 104.98 (seeds 1 to 4; 3 misses) | 0e78b11 |
| latency buffer, readout start at the first index write | not run | sys_clk 181.52, group_clk 157.63 (seed 1) | 0d66423 |
| port A, epoch tag at intake | not run | 185.77 (seed 1) | 0d66423 |
| host side, `flow/synth.sh` | not run | sys_clk 170.07, 177.94 | cf15a11 |
| merger unit, `flow/synth.sh` | not run | group_clk 123.46, 132.47 (both miss) | cf15a11 |
| host side, baseline of the area work | sys_clk 204.25 (seed 1) | 169.95, 172.74 | 33bef17 |
| host side, snapshots in block RAM, checksum and answer pick (runs/host_area.md) | sys_clk 205.97 (seed 1) | 175.56, 177.21 | 99a9e6a |
| fit engine, baseline of the area work | 122.79, 127.73 | 114.81, 105.52 | 33bef17 |
| fit engine, fewer logic cells (runs/fit_area.md) | 132.21, 133.69 | 109.51, 114.77 | d46d392 |
| seed array, baseline of the area work | 113.92, 115.27, 115.02, 111.19 | 99.29, 99.01, 96.14, 99.62 (seeds 1 to 4; all miss) | 33bef17 |

## Known issues

Missed targets:

- No layout of the repaired RTL is signed off on either grade. The layout of
  11837df, which carries every repair, had not finished routing when this
  README was written (section Layout of 11837df): the heap placer stalls in
  its first iteration on most seeds (9 of 12 on grade 8), and router1 on the
  seeds that placed needs more than the 3.5 h that the c4fbb8c layouts took,
  which is more than a session leaves after its first hour and close to the
  stage limit of 16,200 s. On 7a01763 grade 8 seed 2 met every clock but
  failed the accept line's crossing bound (runs/pnr_routing.md, section
  Commit 7a01763). c4fbb8c fixed that register next to its pin, and its
  routed grade 8 seed 6 passes every crossing row but misses sys_clk (122.87
  MHz) and group_clk (97.28). Its grade 7 seeds 7, 8 and 10 miss sys_clk
  (111.89 to 123.40) and group_clk (90.79 to 94.80), and seed 10 also
  fit_clk (73.13). Of the causes named there, the Gray decode (20b49b0) and
  the grouper's close decision into queue registers at the engines (b50e77c,
  11837df) are mended but not yet routed. The host side's sys_clk reset copy
  and register protocol with loads across the die, and an engine's result
  valid into the builder's arbiter on grade 7 seed 10, have no fix yet. The
  last signed-off layout is release 1.0 (381b41e), whose fit engines carry
  the adder fault mended in 33373a3. Before the heap placer, the static
  placer's committed seed 1 had not finished on any netlist since cf15a11,
  and its finished runs of 33bef17 to e140cb4 missed sys_clk (94.60 to
  119.98 MHz) on cells of one unit placed far apart (sections Commits
  33bef17 and dde8a5f, and Commits ae4a63d, d8e01a2 and e140cb4).
- group_clk is missed on seed 3 of 381b41e (92.58 MHz against 100): the
  latency buffer's slot mark drives the reset of a FIFO data register across
  the die (9.04 ns of routing). The sign-off rule holds on seeds 1, 2 and 4.
  d527120 takes the merged hits into a port register and leaves the FIFO
  data path without a clear (doc/buffer.rst, section Slot mark path), but
  the whole design has not been placed and routed with it.
- Grade 7, the second release, is not closed, and no run of the second
  release RTL has finished routing. The release netlist 381b41e on grade 7
  (seeds 1 and 2, diagnostic runs) meets hold and group_clk and misses
  fit_clk (72.01 and 73.64 MHz) and sys_clk (114.97 and 117.47): the seed
  array's candidate stream, the solve's shared shifter, the builder's
  primitive FIFO into port A and a Gray decode. Each of these paths has a
  fix since (7102fc1, eea36f3, 561b461, two-cycle decode), all met out of
  context on grade 7 except the seed array on one seed of four. In the
  whole design they do not show: the one finished grade 7 run of 561b461
  (seed 4, diagnostic) misses fit_clk (64.76 MHz), group_clk (91.22) and
  sys_clk (96.43) on short paths whose cells were placed far apart, engine
  0's solver with cells from x = 2 to 91 among them. Router1 takes longer
  than on 381b41e (3 h 41 min for that seed; the other three still had
  72,000 to 168,000 arcs left after 11,600 s), and the `make full SPEED=7`
  of 02916d8 was still routing at this commit. A congestion map puts the
  overuse on the two multiplier rows with three engines each
  (runs/pnr_routing.md, section Second release RTL on grade 7). At 84% of
  the logic cells, the area above the plan's estimates (seed array, host
  side, merger and group unit, links) and the placement of each engine's
  logic are what limit grade 7. `make full` on grade 7 has not finished.
- fit_clk has a thin margin in the whole design: 81.9 to 88.9 MHz on
  sixteen routed seeds (84.77 and 87.50 on 72547eb), but 74.47 against 75 on
  78e5257 seed 4 (an engine's seed band compare to `ctx_malformed`, 10.65 ns
  of routing), so a seed can miss it. On 72547eb seed 3 the path is the seed
  array's candidate stream into a pair memory (9.04 ns of routing), which
  7102fc1 cuts with registers at both ends.
- Center error 20.77 P/64 RMS over all rings against P/5 = 12.8 (21.27 on the
  held-out seed 11), after three attempts (56.8, 30.07 or 27.63 as re-run,
  20.77; runs/quality.md). The double-precision fit of each ring's own hits
  gives 10.42, so the floor is below the bar; what is left is hits of the
  wrong ring and rings built from two rings in multi-ring events. Closing it
  needs a seed search that never builds a ring from two rings and a joint
  re-assignment of hits after the ring fits, both changes of the
  architecture. One-ring events reach 12.46.
- Latency bound: with 6 candidate places, at most 6 anchors a search, every
  ring of a candidate in one engine and the ring-first turn order, the bound
  is 84.7 us for one-ring events and 132.1 us for a multi-ring event at the
  end of the 64 us episode without the deadline (129.4 us with the model's
  largest records; doc/spec.rst, `make latency`, commit 1432ae0, which exits
  1). Most of it is the engine arrangement that a candidate meets in its own
  engine and again in the engine of its rings (48.1 us), and the searches on
  its unit (17.5 us). The deadline releases such a head with its first-fit
  ring at 90.0 us, which reaches the builder by 81.2 us, and with the drain
  behind it every primitive leaves within 98.7 us, flagged and counted. The
  engine input queue, the rings of other candidates in a sub-event queue and
  the credit are bounded only by the fit capacity margin, not by a rule. The
  top-level bench now measures them (runs/worst_episode.md): in the worst
  admissible episode on seeds 1 to 4 a record waited in an input queue up
  to 632 cycles (8.43 us, from commit to load) against the 8.8 us after
  which a candidate would have no fallback ring, no queue held the rings of
  two candidates, and no credit wait went past its two registered cycles.
  The fit bench now has the arrangement of review row M4, two candidates'
  rings queued behind an older candidate, cycle-exact against the model
  (doc/design_review.rst, doc/verification.rst).
- Candidate queue overflow: 6 places deny 9 of 16,100 candidates at 2 MHz,
  0.009% of events against the 0.1% allowance, and 1.2% of the candidates at
  5 M events/s (`make capacity`, generator seed 1, commit 554b7a1). The
  quality run counts 8 events lost to it and a ring-count match of 98.66%.
- Seed search capacity meets its bar, two units at 65.9% load at 0.75 M
  candidates/s against 70% (70.8% at the generated candidate fraction of 16%
  at 5 M events/s; `make capacity`, commit 554b7a1). With 6 places, though, a
  granted candidate may find two searches ahead of it on its unit, not one,
  and wait up to 879 cycles (11.7 us) for a unit and 330 cycles on
  `cand_ready`, which is part of the latency bound above.
- Three-ring events lose more ring count since the seed change (11.78% wrong
  against 7.53%), inside the 2% allowance over all events.
- Two events inside one grouping window cost 0.41% of events against their
  0.3% share; the 2% ring-count allowance as a whole is kept.
- Units above the plan's estimate in LUT4 equivalents (runs/resources.md,
  commit 98cbd0f): link receivers (5,784 against 3,600), merger and group
  unit (9,140 against 5,000), seed array (8,415 against 6,000) and the host
  side (5,032 against 3,000; with port A 7,102 against the 7,800 of both
  MACs). The estimates are not targets, but the margin they assumed is not
  there. The whole design takes 77% of the logic cells, 196 of 208 block
  RAMs and 152 of 156 multipliers, so block RAM is nearly used up as well.

Failing tests: none. `make latency` and `make quality` exit non-zero on the
missed bounds above; neither is a CI check.

Weaknesses found and not fixed:

- The three timing arguments of the fit engine's area work (seed band
  margin of 3 cycles, the early token port read, `no_rw_check` on the engine
  block RAMs) are checked by bound assertions in the fit bench and the
  top-level bench (tb/fit/fit_engine_checks.sv, `make tb-fit-assert-planted`
  shows each firing on a planted copy; runs/fit_area.md). The unchanged fit
  bench meets the band margin with exactly 3 cycles, so it has no slack. The
  netlist benches do not carry these checks, because synthesis does not keep
  the signals they read.
- The host side's counter snapshots are block RAMs written 36 bits wide and
  read 2 or 4 bits wide. Which bits such a read returns is taken from the
  project's DP16KD model, as for the other mixed-width block RAMs of the
  design, and has not been checked on a device.
- The seed array's queue fetch from its pointers assumes that the queue RAM
  never holds 512 words, which a simulation assertion checks
  (runs/seed_area.md).
- Design review of the changes since d372513 (doc/design_review.rst), open
  part of row R7: a lateness limit of 640 cycles or more is stored as
  written, although it is not valid, and then slots lose their timers and a
  slot with a link down can wait up to about 1.3 ms. Valid limits up to 639
  no longer cut events, because the grouper's pause grows with the limit.
- The majority start of the timer chain needs at least half of the links
  with a SOB sequence. More boards running behind than boards on time keep
  the chain, and with two links up a board numbered one slot ahead whose SOB
  comes first keeps it against the other board, which is then late in every
  slot (doc/spec.rst, Merge). After a
  forget, a board with far-off numbers whose SOB comes first once the kept
  timer has run out takes the chain, and the others get it back only when
  it goes stale, up to 8.4 us later.
- The C++ model of the merge sees only the SOBs of committed bursts, so a
  burst that never commits moves no anchor, casts no vote and stamps nothing
  there, and it treats a link as down, and out of the vote, from the start
  of its clock gap where the RTL waits for `link_up` to fall, about 1 us
  later. It takes the vote at SOBs, link losses and timer ends, not every
  cycle, so it can differ from the RTL by a few cycles. The bench cases in
  the tree pass with these differences.
- In the top-level bench's case text, a link `down` with no later `up` ends
  the link's words, but the transmitter then sends idle with its clock
  running, so the link stays up. `boundary_event_two_links_behind` stops
  those clocks itself. `boundary_event_board_behind` (link 3),
  `merge_no_rewind` (links 2 and 3) and `merge_settle` (link 3) keep such
  links up and so do not test a lost link there; the bench is left as it is
  because changing it would change their stimuli.
- A settings write waits until the other bank owes no result. The owed counts
  assume one final result per event or sub-event, which only a simulation
  assertion checks, and a wrong count would hold every later write with no
  status bit to show it. No bench lands a bank switch within four cycles of
  another, CI runs the fit bench on bank 0 only (`--bank 1` by hand), and the
  bank hand-over has no Murphi model. The builder's budget and packing delay
  switch with the bank and apply to every held event.
- A `sys_clk` reset stalls the merger for 33 us. Inside a burst at the full
  link rate that is an estimated 2,280 entries per link queue against 2,048,
  not simulated. A stall with only slot marks behind it holds the last event
  open for one grouper pause (16.64 us at the default limit) after the stall ends.
- Port A's epoch tag assumes that every `group_clk` reset comes with a
  `fit_clk` reset, which holds while the configuration reset inputs are tied
  low.
- The merger model's stamps are checked against a range, not bit for bit, and
  the model counts every SOB where the RTL counts only one in sequence or the
  first since its link came up. A board one slot ahead whose SOB comes with
  the others' SOB of slot k stamps slot k+1 6.4 us early, as the window
  allows.
- `merge_outage_late_board` has link 3 300 ns behind the others, not 150 ns:
  at 150 ns its header lands before the merge slot decision and d372513
  passes too. The top-level bench's order check does not allow a renumbering
  of 2^23 slots or more, so that case sends no hits before the outage.
- The crossing check times the accept line from after its input buffer
  (0.44 ns of the accept budget unchecked on grade 8), and its `io` rows check
  that each capture is the I/O register at its pin, not a delay.
- The RGMII transmit budget keeps 0.011 ns at the slow corner of grade 7
  (0.1 ns on grade 8), all of it resting on assumed spreads scaled from
  grade 8. The PHY's own setup and hold, or TXC made by ODDRX2F gearing,
  would give it a margin (doc/io_timing.rst, section RGMII transmit).
- The merger and link receiver benches read internal signals that synthesis
  does not keep by name, so these two units have no netlist run of their
  own. The fit engine, seed array, builder, grouper and latency buffer have
  one (runs/fit_netlist.md, runs/unit_netlist.md), and the whole design's
  netlist smoke test takes 400 events through every unit
  (runs/netlist_smoke.md).
- The seed array meets its out-of-context margin (100 MHz) on grade 7 on
  three of four seeds of 0e78b11, and seed 3 misses at 98.78 MHz on the
  hand-over from a ring's counts into `owed_change` (runs/seed_area.md). The
  pair store's block RAM output into the lane differences, which only a
  pipeline stage in the search would remove, limits grade 8 seed 2.
- The host side alone on grade 7 passes its sys_clk margin on cf15a11
  (170.07 and 177.94 MHz through `flow/synth.sh`) and on 99a9e6a (175.56 and
  177.21), but missed it on d372513
  (151.08 and 161.97) on paths that no change touched, mostly routing, so its
  limiting path moves with placement from one RTL change to the next
  (runs/host_ooc.md).
- The merger alone misses its grade 7 margin of 133 MHz on both seeds of
  cf15a11 through `flow/synth.sh` (123.46 and 132.47 MHz). Seed 1 ends in the
  ring tag lookup from the merge slot through six LUT levels of compare; the
  grade 8 figures of d372513 are 153.49 and 154.30 (runs/merge_ooc.md).
- The Murphi models do not have the merger's timer chain (review finding C5),
  and the pipeline model has no rejoin hold; both are checked by top-level
  cases and the C++ model test only.
- In the model, commits between 25 and 50 ns after the first one of an epoch
  may or may not compete for the merge slot, depending on clock phases; exact
  tests keep out of that band.
- The short and long top-level tests run the links free at up to 90 ppm; only
  the sustained run locks them to their slot, as real TDC boards are.

Not built or not run:

- Routing of some seeds did not finish: router1 still had more than 60,000
  arcs left after about 6,000 s on seeds 1 and 3 of 6e64b30 and seed 2 of
  317dde6, 248,000 after 4,000 s on seed 2 of 0abc363, about 120,000 from
  4,000 s to 7,100 s on seed 1 of 72547eb, and 61,645 at the three-hour stage
  limit on seed 4 of 72547eb. Only ac4e387 has all four seeds reported.
- The readout register slice (rtl/common/skid_buffer.sv) has no unit bench
  of its own; the top-level readout tests cover it.
- Assumed figures: that the IDDRX2F has one of the two bit orders that the
  link can find, the 25 ps tap behind the default eye offset of 62 taps
  (doc/link.rst), SRAM, PHY and clock insertion timing, and the grade 7
  clock network and routing delays scaled from grade 8 (doc/io_timing.rst),
  the accept frame format.
- The top-level testbench neither reads LINK_STATUS nor writes the link
  settings, so their register decode is checked by lint and synthesis only.
- A failed fit leaves as a ring of radius 0, because the primitive has no
  fit-failed flag.
- Yosys's ECP5 library has no MULT18X18D model and an empty DP16KD; the
  netlist runs use the project's own models (tb/netlist/MULT18X18D.v,
  sim/ecp5/DP16KD.v).
- tb-top-long and tb-top-sustained run on testbench seeds 1 (and 2 for the
  sustained run) only.
