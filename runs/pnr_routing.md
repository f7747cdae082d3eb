# Whole design: area cut, multiplier floorplan and the routed runs

The whole design of commit 12fbb1f routes on grade 8 once each fit engine and
one seed unit is fixed to a run of consecutive multipliers of one row
(flow/floorplan.py). Without that floorplan it did not route in an hour with
either router. Seed 2 finished in 74 minutes of router1 with every clock met
except sys_clk, and with no hold violation.

## The multiplier floorplan

The LFE5U-85F has its 156 multipliers in three rows of 52 (y = 10, 34 and 58),
and the design uses 152. The static placer scattered each engine's 15
multipliers over all three rows, so each engine was stretched across the die
with its multipliers. In the placement of 12fbb1f, six of the eight engines had
multipliers in all three rows. We counted the nets that cross each row
boundary of the placed design: up to 6,485 at row 57, against about 84
vertical wires per column that cross a boundary (V01, V02 and V06), so the
middle of the die needed about two thirds of all its vertical wire.

flow/floorplan.py gives engines 5 and 6 and seed unit 1 the top row, engines
1 to 3 the middle row and engines 4, 7 and 0 the bottom row, 15 (16 for the
seed unit) consecutive multipliers each. The logic is not constrained, and the
other seed unit takes the 20 multipliers left at the right end of the rows.
Engines then sit in bands about 12 rows high around their row.

| Placement of 12fbb1f, seed 1 | Before | With the floorplan |
|---|---|---|
| HPWL after strict legalisation | 942,711 | 734,075 |
| wire length after refinement | 831,799 | 633,302 |
| most nets across one row boundary | 6,485 | 5,311 |
| vertical spread of an engine (standard deviation, rows) | 7 to 15 | 6 to 8.5 |

## Routed result, commit 12fbb1f, seed 2

Grade 8, `--placer static`, router1, with `--timing-allow-fail` so that the
run reports sys_clk instead of stopping. Placement took 15 minutes and
routing 4,433 s.

```
Info: Routing 305758 arcs.
Info:     794702 |   266207     516658 |  200   489 |         0|       2.92    4433.12|
Info: Routing complete.
Info: Router1 time 4433.12s
Info: Max frequency for clock                 '$glbnet$fit_clk': 76.03 MHz (PASS at 75.00 MHz)
Warning: Max frequency for clock                 '$glbnet$sys_clk': 114.53 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$group_clk': 106.43 MHz (PASS at 100.00 MHz)
```

| Clock | Achieved MHz | Required MHz | Result |
|---|---|---|---|
| fit_clk | 76.03 | 75 | met |
| group_clk | 106.43 | 100 | met |
| sys_clk | 114.53 | 125 | missed |
| link_clk 0 to 3 | 105.66, 119.62, 116.86, 121.36 | 80 | met |
| exp_clk | 136.46 | 40 | met |
| eth_a_rxc, eth_b_rxc | 144.53, 131.23 | 125 | met |

Hold violations: 0. Utilisation: 61,049 of 83,640 LUT4s (72%), 65,939
logic cells (78%), 53,300 flip-flops (63%), 117 of 208 block RAMs, 152 of 156
multipliers, 2 of 4 PLLs, 120 I/O.

The sys_clk path runs in the host's configuration registers from the
registered word index through the write-mask selection into `masked_data`:
eight LUT levels, 2.0 ns of logic and 6.7 ns of routing. The mask was chosen
by a chain of 49 compares. It is now a table lookup on the word index, a few
LUTs deep (next section).

The crossing report (scripts/crossings.py on this run) lists 1,791 crossing
arrivals, all on listed crossings. 58 rows pass and one fails: the exp_pll
lock status for the LED has no timed path in nextpnr, so its 8 ns bound is
unchecked. The tightest margin is the group counter snapshot, 7.19 ns against
8 ns.

All four seeds of 12fbb1f with the same floorplan (seed 4 was stopped with
110,000 arcs left after 51 minutes of routing, when the machine was needed
for the next design):

| Seed | Router1 | fit_clk | group_clk | sys_clk | eth_a_rxc | eth_b_rxc | link_clk (lowest) | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 7,453 s | 73.27 | 94.44 | 97.07 | 117.81 | 136.59 | 111.17 | 0 |
| 2 | 4,433 s | 76.03 | 106.43 | 114.53 | 144.53 | 131.23 | 105.66 | 0 |
| 3 | 7,743 s | 75.79 | 93.34 | 117.72 | 115.05 | 166.36 | 113.19 | 0 |
| 4 | stopped | | | | | | | |

Seeds 1 and 3 show three more causes. fit_clk on seed 1 is the same seed
queue read as on seed 2. group_clk starts at the merger's hit queue, whose
LUT RAM read fed the grouper's gap arithmetic directly (10.6 and 10.7 ns,
8.4 ns of it routing). eth_a_rxc is the frame buffer of the port A receiver,
where the read pointer was decoded from Gray code in a chain of eleven XORs.
On seed 1 sys_clk ran from the primitive FIFO of the builder through port A,
whose cells the placer had spread over 90 columns (9.4 ns of routing on a
10.3 ns path).

The HeAP placer with the floorplan (four threads) placed the design in about
12 minutes, but router1 was slower on its placement (171,000 arcs left after
31 minutes) and the run was stopped. Router2 on the static placement of seed 1
went from 18,500 overused wires at iteration 9 to 27,500 at iteration 16 and
was stopped.

## Commit 7b6eb19: every clock but sys_clk on one seed

Commit 7b6eb19 carries the host write-mask AND (38588b4) and the merger and
frame buffer fixes (4011039), none of them routed before. Four seeds were
placed side by side (`flow/pnr.sh ... allow-timing-fail`); seeds 3 and 4 still
had about 200,000 arcs to route after 100 minutes and were stopped, and seed 2
was stopped with 34,000 arcs left after 9,000 s. Seed 1 finished after 8,393 s
of router1, slowed by the other runs and the simulations on the machine.

| 7b6eb19, seed 1 | achieved MHz | constraint MHz |
|---|---|---|
| fit_clk | 80.85 | 75 |
| group_clk | 122.26 | 100 |
| link_clk[0..3] | 121.40, 119.01, 117.33, 111.96 | 80 |
| eth_a_rxc, eth_b_rxc | 172.15, 170.59 | 125 |
| exp_clk | 137.63 | 40 |
| sys_clk | 99.50 | 125, missed |

No hold violation. group_clk gains 18 to 29 MHz on the routed seeds of
12fbb1f and 8e21be9, and fit_clk and both receive clocks are met. The sys_clk
path left the primitive FIFO's read register, went through the port A
packer's `take` and ended at the clock enable of a counter, with two
high-fanout nets of 3.6 ns each:

```
  clk-to-q  0.395   0.395  builder.primitive_fifo.fetch_..._TRELLIS_FF_Q_1.Q
  routing   1.479   1.874  -> port_a.transmitter.buffer_..._LUT4_Z.D
  routing   0.453   2.507  -> port_a.packer.take_LUT4_Z.D
  routing   3.552   6.239  -> port_a.packer.writing_LUT4_C.D      (net port_a.packer.take)
  routing   3.631  10.050  -> port_a.packer.writing_..._TRELLIS_FF_Q_1.CE
```

`take` enabled the 192-bit primitive shift register, the stamp registers
and the counters. The next endpoints were the shift register (8.45 ns) and the
host's masked write data (8.39 ns, the write mask decoded from `word_q` and
ANDed with the data in one cycle). Commit 454d27e loads the shift, stamp and
input registers whenever they are free, which leaves `take` with the
counters only, and registers the write mask on its own, one step before the
shadow write. tb-top-short checks that the bytes on the wire are unchanged.

The routed crossing check of this run passes the new static row of the PLL
lock (the `sync_bit` is found with its two stages) and fails one bound: the
group counter snapshot (a held word from group_clk) reaches
`host.group_snapshot.read_data` after 8.26 ns against its 8 ns bound. The
other failing rows of that run are rows renamed or added after 7b6eb19.

## Commits 6e64b30 to 0abc363: the sys_clk paths after the port A fix

Each commit was run with `make full` from a clean checkout, up to four at a
time on one machine, so nextpnr ran without `--timing-allow-fail` and stopped
with an error on sys_clk after writing its reports. 6e64b30 has the RTL of
454d27e, 317dde6 adds the two-stage counter snapshot read, 78e5257 the SRAM
controller's own reset copy and 0abc363 the registered control value. The
make full of 317dde6 ran to its end in 2 h 50 min: every simulation, the
crossing report and the bitstream pass, and timing fails.

| Commit, seed | router1 s | fit_clk | group_clk | sys_clk | eth_a_rxc | eth_b_rxc | exp_clk | link_clk (lowest) | hold violations |
|---|---|---|---|---|---|---|---|---|---|
| 6e64b30, 2 | 7,465 | 88.90 | 114.85 | 89.13 | 163.35 | 171.82 | 133.56 | 108.57 | 0 |
| 6e64b30, 4 | 8,169 | 84.15 | 113.26 | 92.06 | 175.59 | 149.43 | 137.68 | 118.62 | 0 |
| 317dde6, 1 | 3,834 | 86.33 | 123.14 | 93.54 | 178.28 | 190.55 | 145.18 | 117.45 | 0 |
| 317dde6, 3 | 6,058 | 84.71 | 126.15 | 97.95 | 164.91 | 170.91 | 122.62 | 110.24 | 0 |
| 317dde6, 4 | 8,887 | 87.87 | 119.20 | 98.52 | 178.16 | 156.32 | 155.86 | 108.78 | 0 |
| 78e5257, 1 | 5,351 | 83.55 | 113.65 | 108.51 | 198.85 | 178.35 | 136.31 | 114.01 | 0 |
| 78e5257, 2 | 8,090 | 86.83 | 123.76 | 106.52 | 206.87 | 183.22 | 134.54 | 111.10 | 0 |
| 78e5257, 4 | 8,205 | 74.47 (missed) | 115.81 | 106.77 | 200.12 | 200.56 | 135.61 | 120.38 | 0 |
| 0abc363, 1 | 6,038 | 85.15 | 121.61 | 124.42 | 201.21 | 200.12 | 141.74 | 118.48 | 0 |
| 0abc363, 3 | 5,228 | 86.52 | 114.25 | 121.46 | 176.71 | 188.08 | 134.32 | 120.61 | 0 |
| 0abc363, 4 | 3,665 | 87.16 | 118.08 | 116.13 | 182.88 | 204.62 | 150.35 | 114.53 | 0 |
Seeds 1 and 3 of 6e64b30 and seed 2 of 317dde6 had more than 60,000 arcs
left after about 6,000 s of router1, and seed 2 of 0abc363 248,000 after
4,000 s; they were stopped.

No routed seed has a hold violation, and every clock but sys_clk is met on
every seed but 78e5257 seed 4, where fit_clk reaches 74.47 MHz against 75:
13.43 ns in engine 7 from its seed band compare to `ctx_malformed`, 10.65
ns of it routing (the same logic ran at 83.6 to 88.9 MHz on the other
seeds). Its sys_clk path is the host write mask.
The port A packer is gone from the sys_clk paths. On 6e64b30 seeds 2 and 4
and 317dde6 seeds 1 and 4 the path leaves the latency buffer's shared reset
copy, which the SRAM controller ANDs into its write grant, and ends at the
clock enable of a buffer write counter:

```
  clk-to-q  0.40   0.40  buffer_sys_reset.rst_out_TRELLIS_FF_Q.Q
  routing   4.19   4.59  Net buffer_sys_rst (113,47) -> (62,3)
  logic     0.18   5.33  buffering.controller.write_grant_LUT4_Z.F
  routing   3.03   8.36  Net buffering.write_grant (62,3) -> (109,21)
  logic     0.18   8.54  buffering.marker_written_LUT4_Z.F
  routing   2.15  10.69  Net buffering.marker_written (109,21) -> (108,56)
  setup     0.00  10.69  buffering.markers_written_TRELLIS_FF_Q_22.CE
```

78e5257 gives the controller a reset copy of its own and counts the hit and
marker strobes a cycle late, and this path is gone from its seed 1. On
317dde6 seed 3 the path runs in the host's register file, from the latched
address through the control value mux and its status inputs into
`control_read` (nine LUT levels, 8.37 ns of routing over 30 rows); 0abc363
registers the control value before the kind gate, which the step-5 answer
of 317dde6 leaves room for. On 78e5257 seed 1 the path leaves the host's
reset copy and runs through the port B packer's combinational ready into
the readout's load logic and the reset of its send entry (7.63 ns of
routing between the host side and the buffer at the SRAM pins), the same on
seed 2, and on
0abc363 seed 3 the same handshake from the packer's state sets sys_clk at
121.46 MHz. fbcfcbb puts a register slice with a registered ready between
them, not yet routed. On
0abc363 seed 4 the path is the host's write mask, which synthesis builds as
a chain through the nested mask bits of the word table:

```
  clk-to-q  0.40   0.40  host.registers.word_q_TRELLIS_FF_Q_2.Q
  routing   1.51   1.91  Net host.registers.word_q[3] (98,75) -> (99,60)
  ... ten LUT levels through write_mask[8], [12], [16], [24] ...
  setup     0.00   8.61  host.registers.write_mask_q_TRELLIS_FF_Q_7.DI
  2.19 ns logic, 6.42 ns routing
```

be3f5f8 decodes a 4-bit code of the nine distinct masks from the word index,
kept as a cut, and each mask bit from that code alone. The host side alone
then reaches 173.1 and 174.1 MHz on grade 8 (seeds 1 and 2 of
`flow/ooc_host.sh`, against 167), where 317dde6 gave 174.1 and 163.9. Neither
fbcfcbb nor be3f5f8 has been placed and routed in the whole design.

On 0abc363 seed 1 (the committed seed) sys_clk misses by 0.04 ns: 8.04 ns
from the register bus's request size through the 16-bit compare with the
UDP length into the request parser's state, nine LUT levels and 5.84 ns of
routing. ac4e387 registers that compare and decides a cycle later; not
routed. The make full of 0abc363 ran to its end with its timing failed
("Not releasable: committed seed 1 misses timing, no other seed meets
timing"); seed 2 was stopped.

The routed crossing report of 317dde6 seed 1 passes all 60 rows. The group
counter snapshot, which failed at 8.26 ns on 7b6eb19, now ends at the partial
ORs and arrives after 6.57 ns against its 8 ns bound.

## Commit 381b41e: release 1.0 on grade 8

`make full` from a clean checkout of 381b41e with an empty build folder ran
for 2 h 2 min. Seeds 1 (committed), 2 and 4 meet every clock, seed 3 misses
group_clk, and no seed has a hold violation:

| Seed | router1 s | fit_clk | group_clk | sys_clk | eth_a_rxc, eth_b_rxc | exp_clk | link_clk (lowest) | hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 5,451 | 81.35 | 128.52 | 134.59 | 167.48, 162.10 | 131.63 | 121.60 | 0 |
| 2 | 6,391 | 81.52 | 111.12 | 132.43 | 197.08, 178.86 | 137.04 | 107.08 | 0 |
| 3 | 5,285 | 84.75 | 92.58 | 131.03 | 195.92, 171.26 | 136.89 | 102.20 | 0 |
| 4 | 5,773 | 85.65 | 128.27 | 138.95 | 202.72, 167.25 | 127.78 | 114.92 | 0 |

Required: fit_clk 75, group_clk 100, sys_clk 125, the receive clocks 125,
exp_clk 40 and link_clk 80 MHz. All 60 rows of the routed crossing report of
seed 1 pass, the bitstream packs, and line coverage (96.4%), the long runs,
the sustained run, the netlist smoke test and the four-state run (240
checks) pass. Every seed routed in under 6,400 s, against 6,500 to more than
10,000 s for 72547eb.

On seed 1 fit_clk runs from a seed unit's settings copy into a pair memory
address (3.24 ns logic, 9.05 ns routing), and sys_clk from the builder's
primitive FIFO into port A (1.79 ns logic, 5.64 ns routing). The group_clk
miss of seed 3 is the latency buffer's slot mark: the slot compare of the
hit intake and the merger's mark logic feed the reset of a FIFO data register
at the top right of the die (1.76 ns logic, 9.04 ns routing, 5.04 ns of it in
one net). That path is not fixed.

### Grade 7, seed 2

The release netlist was also placed and routed on grade 7 with seeds 1 and 2
(`flow/pnr.sh ... 7 <seed> allow-timing-fail`, two diagnostic runs side by
side, 13,978 s and 8,951 s of router1). Neither has a hold violation, group_clk
is met on both, and fit_clk and sys_clk miss on both.

| Clock | Grade 7 seed 1 | Grade 7 seed 2 | Required |
|---|---|---|---|
| fit_clk | 72.01 | 73.64 | 75 |
| group_clk | met | 107.65 | 100 |
| sys_clk | 114.97 | 117.47 | 125 |
| eth_a_rxc, eth_b_rxc | met | 177.43, 151.10 | 125 |
| exp_clk | met | 127.83 | 40 |
| link_clk (lowest) | met | 105.73 | 80 |

On seed 1 fit_clk runs from engine 3's candidate data register through the
seed array's stream logic (order push, write enable, open slot) into its
`writing` flag, seven LUT levels with 1.92 ns logic and 11.97 ns routing, and
sys_clk from the builder's primitive FIFO into port A's packer (2.02 ns
logic, 6.68 ns routing), the grade 8 path of seed 1.

On seed 2 fit_clk is inside one engine, from the solver's shift slot
(`engine[0].fit.solver.slot_szl`) into a multiplier operand register
(`product[7]`), 4.16 ns logic and 9.41 ns routing. This is the shared
shifter that also limits the engine out of context on grade 7, and sys_clk runs
from the Gray decode of the dispatched-event count into the host's count
register (`host.dispatched_to_sys`, 2.12 ns logic, 6.39 ns routing). That
crossing is replaced on later commits by the lost-event count in fit_clk. The
group_clk paths of ac4e387 (commit FIFO) and of seed 3 on grade 8 (slot mark)
do not limit here.

## Commit 72547eb: two seeds routed, both short on sys_clk by a reset route

`make full` from a clean checkout of 72547eb (the register file fix on top of
the merger, latency buffer and port A rework) ran for 3 h 5 min. Every
simulation passes (line coverage 96.7%, the long runs, the sustained run, the
netlist smoke test and the four-state run). Two seeds routed and two did not:

| Seed | router1 s | fit_clk | group_clk | sys_clk | eth_a_rxc, eth_b_rxc | exp_clk | link_clk (lowest) | hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | stopped at 7,100 | | | | | | | |
| 2 | 6,507 | 84.77 | 109.85 | 123.73 | 148.04, 149.37 | 123.90 | 117.55 | 0 |
| 3 | 8,370 | 87.50 | 117.97 | 122.37 | 154.94, 163.61 | 140.92 | 111.87 | 0 |
| 4 | cut at the 3 h stage limit | | | | | | | |

Seed 1 had about 120,000 arcs left from 4,000 s on, with router1 ripping up
the same congested nets, and was stopped at 7,100 s. Seed 4 still had 61,645
arcs left when the stage limit ended it. The crossing report, the placement
picture and the bitstream need the committed seed 1, so they failed, and the
run is no release run.

On seed 2 the path is the sys_clk reset itself, routed from the reset
synchronizer at the top of the die to the lock synchronizer of the status
LEDs in the far corner:

```
  clk-to-q  0.40  0.40 Source clocks.sys_reset.rst_out_TRELLIS_FF_Q.Q
   routing  7.40  7.80 Net sys_rst (40,2) -> (116,93)
     setup  0.29  8.08 Source lock_to_sys.q_TRELLIS_FF_Q.LSR
```

381b41e gives the LED logic the reset through two registers of its own. On
seed 3 the path runs from the host reset copy through the readout register
slice and the readout packer's hold decision into its write offset (1.58 ns
logic, 6.59 ns routing), which the packer rework of c25cd4e registers. The
next sys_clk endpoints of seed 2, within 0.1 ns of its worst, are the port B
receive buffer read enables, which dbcec5e and bff1fe4 take from registers.

The routing times of this RTL are much longer than those of ac4e387 (4,582
to 9,592 s on all four seeds). `flow/flow.mk` now gives a seed four and a
half hours (0641542).

## Commits aaa09cc and 89698d2: the register file's write paths

`make full` ran from clean checkouts of aaa09cc and of 89698d2 (the merger,
latency buffer and port A rework), both on one machine at the same time,
eight routers beside the simulations. Routing was slow with so many runs
side by side: seeds 2 and 4 of aaa09cc still had about 15,000 arcs left
after 7,000 s, and seeds 1, 2 and 4 of 89698d2 were stopped, so neither
run reports all four seeds and neither is a release run. The simulations
of both pass, except the four-state run of 89698d2, which was not reported.
The seeds that routed, grade 8:

| Run | fit_clk | group_clk | sys_clk | sys_clk path |
|---|---|---|---|---|
| aaa09cc seed 1 | 81.93 | 116.54 | 119.69 | kind decode into the word-write flag, 4.08 ns route |
| aaa09cc seed 3 | 85.26 | 113.47 | 117.84 | word register, mask code, write mask chain into `write_mask_q` |
| 89698d2 seed 3 | 83.30 | 101.69 | 110.33 | the same write mask chain |

Both paths are inside the register file, one step after the fixes of
08430e6. 72547eb registers the mask code in step 1 and the mask in step 2,
and takes the word and map write flags of step 2 straight from the
registered kind. group_clk on 89698d2 seed 3 is 101.69 MHz against 100,
lower than the 113 to 127 of the older runs; with one seed it is not known
whether the merger rework or the seed costs it. The logs of these runs are
not kept; the figures are those read from them at the time.

## Commit ac4e387: all four seeds reported, two paths left

`make full` from a clean checkout of 303ebe8 (RTL of ac4e387) ran to its end
in 2 h 58 min with all four seeds routed, the first run where none stalled.
Every simulation, all 60 crossing rows and the bitstream pass, hold is met
on every seed, and every clock but sys_clk is met on every seed:

| Seed | router1 s | fit_clk | group_clk | sys_clk | eth_a_rxc | eth_b_rxc | exp_clk | link_clk (lowest) | hold violations |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 5,687 | 85.85 | 118.75 | 116.74 | 204.08 | 186.15 | 146.69 | 114.40 | 0 |
| 2 | 9,592 | 82.63 | 126.71 | 111.26 | 188.32 | 191.57 | 145.24 | 114.38 | 0 |
| 3 | 8,321 | 86.25 | 117.26 | 113.87 | 179.28 | 182.78 | 139.08 | 110.05 | 0 |
| 4 | 4,582 | 87.71 | 112.51 | 109.19 | 209.47 | 202.47 | 126.97 | 108.19 | 0 |

The fixes of fbcfcbb, be3f5f8 and ac4e387 removed their paths, and two
others took over. On seeds 3 and 4 the path runs in the register file from
the latched address through the step-2 decode of a control access (the
register case, the histogram clear checks and the status priority) into the
status and the control write strobes, eleven LUT levels:

```
  clk-to-q  0.40   0.40  host.registers.addr_TRELLIS_FF_Q_5.Q
  routing   2.62   3.01  Net host.counter_index[3] (116,45) -> (102,74)
  ... ten LUT levels ...
  setup     0.00   9.16  host.registers.control_known_q_..._TRELLIS_FF_CE.DI
  2.19 ns logic, 6.96 ns routing                              (seed 4)
```

The address register sat 30 rows away, next to the counters that read
`counter_index`, a plain copy of it. 08430e6 decides the status and every
write strobe of step 2 in step 1, from the decode, so that step 2 only adds
the live busy inputs, and gives the counters and histograms their own index
register, loaded in every idle cycle. No cycle at the register bus changes.

On seeds 1 and 2 the path starts at the port A reset copy and runs through
the packer's ready, the held byte count and the room compare into `fits`
(8.57 and 8.99 ns, 6.42 and 6.84 ns of it routing from across the die).
aaa09cc compares the fit of an arriving and of a held primitive from
registers and lets the handshake pick one, and 2b85b78 keeps that selection with the compares written
as borrows of a subtraction, one carry chain each.

### Grade 7, seed 1

The same netlist was placed and routed on grade 7 (`flow/pnr.sh ... 7 1
allow-timing-fail`, a diagnostic run, 8,960 s of router1). Hold is met, and
fit_clk, group_clk and sys_clk miss:

| Clock | Grade 7 seed 1 | Required |
|---|---|---|
| fit_clk | 74.25 | 75 |
| group_clk | 96.93 | 100 |
| sys_clk | 103.63 | 125 |
| eth_a_rxc, eth_b_rxc | 155.52, 191.17 | 125 |
| exp_clk | 110.42 | 40 |
| link_clk (lowest) | 99.94 | 80 |

sys_clk is the port A packer path above. group_clk is the dispatcher's
commit FIFO (`commit_next`, 10.31 ns, 6.98 ns routing). fit_clk runs 13.47
ns (10.93 ns routing) from a register in engine 4 through a LUT named after
engine 0 into the output logic of engine 7 at the far side of the die. The
engines have registers and LUTs with equal inputs from the shared settings,
which synthesis merges across engines after flattening, so one copy drives
all eight. The 74.47 MHz fit_clk of 78e5257 seed 4 is likely the same
sharing. Keeping the engines apart (their own hierarchy, or kept copies) is
not built.

## Commit 8e21be9: host write mask and seed queue read

The write mask of the host is a table lookup since 12fbb1f, and the seed queue
has a fabric register after its block RAM read (8e21be9, same floorplan). Seed
2 routed in 6,706 s of router1, on a machine shared with six other runs:

| Clock | 12fbb1f seed 2 | 8e21be9 seed 2 | Required |
|---|---|---|---|
| fit_clk | 76.03 | 84.16 | 75 |
| group_clk | 106.43 | 104.69 | 100 |
| sys_clk | 114.53 | 102.48 | 125 |
| eth_a_rxc | 144.53 | 145.94 | 125 |
| eth_b_rxc | 131.23 | 170.13 | 125 |
| exp_clk | 136.46 | 120.76 | 40 |
| link_clk (lowest) | 105.66 | 107.97 | 80 |

Seed 3 of 8e21be9 routed in 9,278 s: fit_clk 85.90, group_clk 99.61,
sys_clk 89.25, eth_a_rxc 117.63, eth_b_rxc 147.78, exp_clk 123.75 and
link_clk 100.70 or more, with no hold violation. So fit_clk is met on both
seeds, while group_clk, sys_clk and eth_a_rxc miss on seed 3; the latter two
have fixes (38588b4, 4011039) that have not been routed.

Hold violations on seed 2: 0, and the crossing report is the same as on 12fbb1f (58
rows pass, the PLL lock row is not timed). fit_clk gained 8 MHz. sys_clk is
now set by another path into the write mask of the host registers. Synthesis
moved the word index register behind the mask table (the table became a ROM
whose address register was taken into the read port), so the path runs from
the address through the word decode, its range compares and the table into
the mask register, 9.76 ns with ten LUT levels and 7.0 ns of routing, all
within the host's register block.

## Second release RTL on grade 7: router time and congestion

Two sets of grade 7 runs of the second release RTL were started side by side:
diagnostic runs of 561b461 (the RTL of d8a0e2b with the port A slice; seeds 1
to 4, `flow/pnr.sh ... 7 <seed> allow-timing-fail`) and `make full SPEED=7`
from a clean checkout of 02916d8 with an empty build folder, whose RTL is
that of 6c5c5c0 (the seed array's registered ports and the fit carry fix on
top). Placement took about 10 minutes. Router1 did not finish in the time
these records cover; the arcs left in its queue were:

| Run | After about 2,100 s | After about 5,800 s | After about 11,600 s |
|---|---|---|---|
| 561b461 seed 1 | | 120,616 | 71,990 |
| 561b461 seed 2 | 259,555 | 210,551 | 126,595 |
| 561b461 seed 3 | | 190,982 | 167,637 |
| 561b461 seed 4 | | 52,133 | 6,147 |
| 02916d8 seeds 1 to 4 | 206,233 to 215,628 | 130,270 to 169,395 | |

Seed 4 of 561b461 finished after 3 h 41 min (12,967 s of CPU) with no hold
violation and three clocks missed, all worse than on 381b41e:

| Clock | 561b461 seed 4 | 381b41e seeds 1, 2 | Required |
|---|---|---|---|
| fit_clk | 64.76 | 72.01, 73.64 | 75 |
| group_clk | 91.22 | met, 107.65 | 100 |
| sys_clk | 96.43 | 114.97, 117.47 | 125 |
| eth_a_rxc, eth_b_rxc | 155.64, 137.72 | met, 177.43 and 151.10 | 125 |
| link_clk (lowest) | 86.63 | met, 105.73 | 80 |
| exp_clk | 107.77 | met, 127.83 | 40 |

None of its worst paths is one that a unit fix of this round addressed. Each
is a short path whose cells were placed far apart:

```
fit_clk   engine[0].fit.solver.rsq_partial[11] (48,26) -> add_rsq carry (88,61)
          -> rsq_limited clear (90,62) -> (65,35) -> LSR at (2,45)
          2.88 ns logic, 12.56 ns routing
sys_clk   host_sys_rst (63,21) -> finished_to_sys hold_rst (38,84) -> LSR (59,24)
          1.02 ns logic, 9.35 ns routing
group_clk dispatcher flush_sync (31,40) -> grouper close_event (43,80)
          -> (29,45) -> queue[0] commit pointer (44,48)
          1.71 ns logic, 9.25 ns routing
```

Engine 0's multipliers sit in row 58 at x = 73 to 105, yet its solver has
cells at x = 2, 48, 65 and 88. At 84% of the logic cells the static placer
spreads the cells of one unit over the die, and the routes between them set
all three clocks. Router1 on the 381b41e netlist took 8,951 and 13,978 s on
grade 7, so the second release RTL also routes more slowly.

Measured on the placed cells of the same run, the engines themselves stay
fairly compact (standard deviation of x 8.9 to 14.6 columns, of y 5.7 to 8.8
rows), while the host side (15,405 cells, 27.9 and 19.7), the seed array
(15,125 cells, 24.0 and 15.8), the merger unit (27.5 columns) and port A
(43.0 columns, its register slice sits halfway to the builder) spread over
much of the die. The heap placer on the same netlist, floorplan and seed
does not legalise: it gave up on a host flip-flop after 10,001 attempts, so
the static placer stays. Router2 (`--router router2`) on the
same placement of 561b461 seed 1 did not converge: the overused wires fell to
36,260 by its seventh iteration and rose to 49,830 by the thirteenth, and the
run was stopped.

A router2 congestion map of the same placement (`--router2-heatmap`, fifth
iteration) puts the overuse on the multiplier rows. Summed over bands of four
rows, it peaks at y = 56 to 63 (7,310 and 7,105, engines 4, 7 and 0) and at
y = 32 to 35 (5,376, engines 1, 2 and 3), against 2,449 at y = 8 to 11
(engines 5 and 6 and seed unit 1). The most overused nets are the group_clk
reset (129), the host's snapshot answer (205), its register-file reset (111)
and the port A slice's load enable (77). The engines of the two crowded rows
and the reset trees are the first candidates for the next floorplan.

The simulations of the `make full` of 02916d8 ran beside it: line coverage
96.6% (5,313 of 5,498 lines), the 64 us episode (worst 59.38 us) and
full_rate_long (worst 93.22 us), the netlist smoke test (9 checks, before it
sent traffic) and the four-state run (240 checks) pass. The sustained run
failed on one check, the candidates counter read 4,792 against the model's
4,793. It was the first sustained run with a denied candidate, and the model
counts every candidate while the board counts those granted a place. The
bench compares the counter with the granted candidates since 43d53cd, on
which the sustained run passes with 38,588 checks.

## Commit cf15a11: the repairs on grade 8

`make full` from a clean checkout of cf15a11 (the RTL of every repair since
d372513, the settings banks among them) with an empty build folder. The
design grows from 70,962 to 73,095 logic cells (84% to 87% of 83,640) and
from 56,444 to 57,184 flip-flops, most of it in the settings banks (about
1,450 cells) and the merger's stamp ring and window (about 600).

Placement is where the run first differs from 381b41e. On seeds 1 and 3 the
static placer entered its strict legaliser (75,860 cells) about 7 minutes in
and was still there 48 minutes later, with no output, when both were
stopped. Seeds 2 and 4 legalised and went on to routing. Two diagnostic seeds
of the same netlist split the same way: seed 5 legalised, seed 6 was still
legalising after 29 minutes and was stopped. On 2b151a8, which already had
the banks, seeds 1 and 4 hung in the same place for more than 50 minutes
and seeds 2 and 3 legalised, while seeds 1 and 2 of d372513, without the
banks, both legalised (its seeds 3 and 4 were stopped before placement
ended, to free the machine). The final strict legalisation roughly doubles the wire length
on the seeds that pass (HPWL 502,000 to 978,000 on seed 2), as it did on
d372513.

Router1 progress (arcs left):

| Seed | about 1,000 s | about 2,200 s | about 4,200 s | about 6,100 s | about 8,000 s | last reading |
|---|---|---|---|---|---|---|
| 2 | 201,994 | 174,965 | 158,862 | 147,226 | 139,904 | 130,877 after 10,322 s |
| 4 | 159,540 | 121,917 | 86,604 | 61,183 | 39,775 | 25,313 after 10,453 s |

Neither seed had finished when this record was written, so cf15a11 has no
routed timing, hold figures, routed crossing report, placement picture or
bitstream. Seed 4 routes at a rate that has fallen from about 30 to about 2
arcs a second; release 1.0 routed every seed in 5,285 to 6,391 s of router1
(section Commit 381b41e). The crossing rows added since d372513 have
therefore been run on the self-test cases and on a packed netlist only.

The simulations of the same `make full` pass: line coverage 96.7% (5,448 of
5,634 lines), the 64 us episode (worst 59.38 us), full_rate_long (worst
93.26 us), the sustained run (29,987 primitives and 1,474 readouts against
the model, worst latency 26.35 us, worst age 2,634 ticks on the board, no
late, missing or dropped item), the netlist smoke test (403 primitives
bit-exact, three readouts), the four-state run (240 checks) and the seed
array's netlist run (7 tests). The pin check passes.

Grade 7 diagnostic runs of the same netlist (seeds 1 and 2,
`flow/pnr.sh ... 7 <seed> allow-timing-fail`) both legalised and had
31,840 (seed 1) and 108,411 (seed 2) arcs left after about 9,940 and 10,020 s of router1 at this record.

What limits this layout is what limited grade 7 before, now on grade 8 as
well: the logic cell count. The next attempts are area (the settings banks'
copies in every engine and seed unit, the seed array, host side, merger and
links above the plan's estimates, runs/resources.md) and a placement that
keeps each unit together.

## Commits 33bef17 and dde8a5f: netlist steps and area

### 33bef17, the repairs with two netlist steps

33bef17 has the RTL of cf15a11. `flow/synth.sh` now builds a set or reset
that drives fewer than 8 registers as logic (`dfflegalize -minsrst 8`), and
`scripts/constant_pins.py` moves constant LUT RAM address pins and
don't-care carry inputs onto live pins (doc/floorplan.rst, section Netlist
for placement). The design still packs to 73,039 logic cells (87%) and
57,184 flip-flops, but nextpnr's constant-0 net falls from 10,297 pins to
1,426.

Every run of this netlist got through the static placer's strict legaliser
in about 19 minutes, on grade 8 seeds 1 to 4 and grade 7 seeds 1 and 2, and
so did two control runs of the same netlist before the constant-pin step. On
cf15a11 seeds 1 and 3 hung there for 48 minutes. Legalisation still nearly
doubles the wire length (HPWL 491,000 to 860,000 to 938,000), because the
static placer hands over at 10% logic overlap and the legaliser has to find
sites for those cells at 87% fill.

Router1, arcs left (330,715 arcs to route; the controls 332,412):

| Run | 600 s | 1,800 s | 3,600 s | 6,000 s | 7,200 s | 9,000 s | last reading |
|---|---|---|---|---|---|---|---|
| grade 8 seed 1 | 208,065 | 174,269 | 157,741 | 148,288 | 144,655 | | 143,570 at 8,181 s, stopped |
| grade 8 seed 2 | 253,550 | 190,557 | 173,840 | 165,405 | 158,602 | | 154,900 at 8,128 s, stopped |
| grade 8 seed 3 | 191,121 | 152,996 | 119,846 | 96,892 | 92,623 | 83,179 | 53,112 at 14,888 s |
| grade 8 seed 4 | 242,994 | 157,198 | 104,363 | 73,390 | 55,426 | 28,337 | routed in 14,022 s |
| grade 7 seed 1 | 245,935 | 204,819 | 148,866 | 130,376 | 119,773 | | 115,958 at 8,624 s, stopped |
| grade 7 seed 2 | 225,072 | 158,912 | 123,815 | 105,665 | 92,216 | 85,187 | 42,540 at 14,605 s |
| control, grade 8 seed 1 | 230,524 | 178,581 | 162,449 | 146,298 | | | 143,902 at 6,990 s, stopped |
| control, grade 8 seed 2 | 203,090 | 154,332 | 128,945 | 106,291 | | | 101,744 at 6,558 s, stopped |

The constant-pin step did not make router1 visibly faster; the spread
between seeds is larger than the difference. Seed 1, the committed seed,
was among the slowest, so this netlist could not be signed off in the time
available, and the runs of seeds 1 and 2 and grade 7 seed 1 were stopped to
free the machine for dde8a5f. Seeds 3 and 4 and grade 7 seed 2 were taken
out of the stage cache and left to run as diagnostic runs.

Seed 4 (diagnostic, out of the stage cache) finished router1 after 14,022
s, the first routed run of the repaired RTL. Hold is met and every clock but
sys_clk:

| Clock | Seed 4 of 33bef17 | Required |
|---|---|---|
| fit_clk | 83.74 | 75 |
| group_clk | 114.73 | 100 |
| sys_clk | 94.60 | 125 |
| link_clk 0 to 3 | 91.07, 114.48, 119.65, 115.86 | 80 |
| exp_clk | 124.80 | 40 |
| eth_a_rxc, eth_b_rxc | 128.37, 174.58 | 125 |

The sys_clk path is port A's intake slice. Its load enable `moving` is a
LUT that the placer put at (37,59), next to the builder, from where it drives
the clock enables of the slice's registers beside the port A pins:

```
  clk-to-q  0.40  0.40 Source port_a_reset.rst_out_TRELLIS_FF_Q.Q
   routing  2.32  2.72 Net port_a_rst (97,40) -> (102,74)
   routing  3.73  6.63 Net port_a.intake.moving_LUT4_Z_D (102,74) -> (37,59)
   routing  3.76 10.57 Net port_a.intake.moving (37,59) -> (102,40)
     setup  0.00 10.57 Source port_a.intake.out_data_TRELLIS_FF_Q_22.CE
  0.75 ns logic, 9.82 ns routing
```

The same net is among the most overused in the congestion map below. Taking
the enable from a register next to the slice, with the handshake to the
builder's FIFO registered on its own side, is the next change; it is not
built. placement_33bef17_seed4.png is this run's placement.

Router2 (`--router router2`, seed 1) did not converge on this netlist
either: 47,856 overused wires at its sixth iteration and 49,746 at its
eighth. Its congestion map of seed 4 (fourth iteration) has 93,118 units of
overuse spread over 44,852 nets. By bands of six rows it peaks at the
multiplier rows, y = 54 to 65 (18,733) and y = 30 to 35 (8,517), and by unit
the host side (11,287), engine 0 (8,583), the seed array (8,313) and the
merger (8,300) carry most of it. The overuse is broad rather than a few nets,
so area is the lever.

### dde8a5f, the area work

Between 33bef17 and dde8a5f the host side, the seed array and the fit
engines were reworked for area without a change at their ports
(runs/host_area.md, runs/seed_area.md, runs/fit_area.md), and 9c0bda0 leaves
open every carry output that nothing reads, which on the netlist of 33bef17
alone saves 2,240 logic cells.

| Commit | Logic cells | Flip-flops | Block RAMs | Multipliers |
|---|---|---|---|---|
| cf15a11 | 73,095 (87%) | 57,184 | 122 | 152 |
| 33bef17 | 73,039 (87%) | 57,184 | 122 | 152 |
| dde8a5f | 64,565 (77%) | 56,313 | 196 (94%) | 152 |

Legalisation now adds about 210,000 to HPWL (to 761,000 to 818,000) instead
of 360,000 to 430,000, and the design has 306,400 arcs to route.

Router1 on dde8a5f (`make full-pnr`, 306,400 arcs), arcs left at the last
reading before this record:

| Run | 1,200 s | 2,400 s | 3,600 s | 4,800 s | last reading |
|---|---|---|---|---|---|
| grade 8 seed 1 | 229,113 | 230,153 | 230,698 | 230,720 | 228,720 at 6,795 s |
| grade 8 seed 2 | 263,449 | 245,068 | 136,302 | 104,181 | 72,137 at 7,067 s |
| grade 8 seed 3 | 185,096 | 184,586 | 184,590 | 184,312 | 101,746 at 7,290 s |
| grade 8 seed 4 | 137,162 | 83,766 | 84,085 | 73,439 | 23,289 at 7,017 s |
| grade 7 seed 1 | 239,628 | 210,464 | 211,071 | 210,229 | 208,214 at 7,161 s |
| grade 7 seed 2 | 208,452 | 95,663 | 71,792 | 37,888 | 14,890 at 7,047 s |

Router1 now spends long stretches on one count and then drops (seed 3 held
at about 184,500 arcs from 1,200 s to 4,800 s and fell to 102,000 by
6,000 s). The committed seed 1 has stayed at about 229,000 since 600 s, so
this netlist cannot be signed off on it either, and none of the six had
finished when the runs were ended with this session. Grade 7 seed 2 and
grade 8 seed 4 were closest.

## Commits ae4a63d, d8e01a2 and e140cb4: port A intake

ae4a63d is the RTL of dde8a5f with one change in the skid buffer: the spare
register loads whenever it is empty, so the output enable drives the output
register alone. `make full` (grade 8) and `make full SPEED=7` ran from a clean
checkout of ae4a63d, all eight seeds side by side. Every seed but grade 8
seed 1 legalised in about 10 minutes. Grade 8 seed 1 stayed in the static
placer's strict legaliser for 72 minutes and was stopped. Two seeds routed
(fit_clk 75 MHz, group_clk 100 MHz and sys_clk 125 MHz required):

| Run | Router1 | fit_clk | group_clk | sys_clk | other clocks | hold violations |
|---|---|---|---|---|---|---|
| grade 8 seed 3 | 4,899 s | 91.12 | 110.89 | 119.98 | met | 0 |
| grade 7 seed 1 | 2,710 s | 70.77 | 92.58 | 109.54 | met | 0 |

Grade 8 seeds 2 and 4 and grade 7 seeds 2 to 4 were stopped after 3,300 to
4,800 s of router1 with 35,903 to 263,166 arcs left, to free the machine for
the next change. On both routed seeds the sys_clk path is still port A's
intake. The output enable no longer serves the spare register, but the
slice's output register sits where its data comes from, next to the builder,
while its enable is made from the packer's ready at the other end:

```
grade 8 seed 3 of ae4a63d
  clk-to-q  0.40  0.40 Source port_a_reset.rst_out_TRELLIS_FF_Q.Q
   routing  2.33  2.72 Net port_a_rst (90,49) -> (109,76)
   routing  1.73  4.63 Net port_a.intake.moving_LUT4_Z_D (109,76) -> (73,76)
   routing  3.52  8.34 Net port_a.intake.moving (73,76) -> (9,86)
     setup  0.00  8.34 Source port_a.intake.out_data_TRELLIS_FF_Q_196.CE
  0.75 ns logic, 7.58 ns routing
```

On grade 7 seed 1, group_clk is set by link 3's status counter (the adder at
(59,81) between its `at` register at (100,81) and its `total` register at
(113,66), 8.25 ns of routing) and fit_clk by the builder's reorder compare,
from (11,91) to a carry chain at (55,88). Both are cells of one small unit
placed 40 to 50 columns apart, and no RTL change was made for them.

d8e01a2 (2fcb467) takes the primitive across the die in two register stages
without an enable, against credits for the two places of the slice, and
returns each freed place through two registers. Its `make full` runs
(grade 8 and grade 7 from a clean checkout, all eight seeds) legalised on
every seed. Grade 7 seed 3 routed after 5,304 s with hold met, fit_clk
78.01, group_clk 105.12 and every other clock met but sys_clk, 99.71 MHz.
The placer had again left the slice beside the builder, so the packer's
ready still crossed the die twice through the slice's output enable:

```
grade 7 seed 3 of d8e01a2
  clk-to-q  0.46  0.46 Source port_a_reset.rst_out_TRELLIS_FF_Q.Q
   routing  2.36  2.82 Net port_a_rst (86,49) -> (88,85)
   routing  3.47  6.50 Net port_a.flight_valid_TRELLIS_FF_DI_Q[2] (88,85) -> (21,87)
   routing  3.32 10.03 Net port_a.intake.moving (21,87) -> (88,85)
     setup  0.00 10.03 Source port_a.intake.moving_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.CE
  0.88 ns logic, 9.15 ns routing
```

So e140cb4 removes the slice. The flight registers feed the packer's input
register, which already loads whenever it is free, and the intake takes a
primitive only when that register was free and nothing was in flight in the
cycle before. Every register on the way then has an enable from its own
side, wherever the placer puts the gap, and the packer's ready reaches the
builder's FIFO through one register.

The `make full` runs of e140cb4 (grade 8 and grade 7 from a clean checkout,
static placer) legalised on every seed. Grade 8 seed 2 routed after 4,223 s
with hold met, fit_clk 89.59, group_clk 102.13 and every other clock met but
sys_clk, 108.61 MHz. Port A is gone from the worst paths. The new one is the
port B receiver's frame buffer, whose read enable LUT the legaliser left 90
columns from both its register and its block RAM:

```
grade 8 seed 2 of e140cb4
  clk-to-q  0.40  0.40 Source host.receiver_b.buffer.fetch_LUT4_Z_A_TRELLIS_FF_Q.Q
   routing  3.81  4.20 Net host.receiver_b.buffer.fetch_LUT4_Z_A[0] (11,67) -> (99,68)
   routing  4.57  8.95 Net host.receiver_b.buffer.fetch (99,68) -> (6,46)
     setup  0.26  9.21 Source host.receiver_b.buffer.mem.tile[0].ram.ram.CEB
  0.83 ns logic, 8.38 ns routing
```

At the time of this record the committed seed 1 had 215,174 arcs left after
3,880 s, grade 8 seed 4 51,382, grade 7 seed 1 2,502 and the others 84,915
to 248,546. Those runs were then stopped, so they have no timing report.

### The heap placer at 77%

The static placer was chosen at 84% of the logic cells, where the heap placer
gave up on a host flip-flop after 10,001 attempts (section Second release
RTL on grade 7). At 77% it legalises. A diagnostic run of ae4a63d on grade 8
seed 1 with `--placer heap` (the same floorplan, `--timing-allow-fail`, side
by side with the runs above) took 615 s of heap placement and 369 s of
annealing, to a wire length of 808,838 against about 750,000 after the static
placer's legaliser. Its estimates after placement were sys_clk 90.52,
group_clk 88.58 and fit_clk 66.93 MHz, against 76.38 to 82.64, 89.71 to
95.16 and 58.88 to 63.76 for the static placer on grade 8 seeds 2 to 4 of
the same netlist.
Router1 took 11,092 s, and the routed result meets every clock with no hold
violation:

| Clock | ae4a63d, heap placer, seed 1 | Required |
|---|---|---|
| fit_clk | 83.84 | 75 |
| group_clk | 122.73 | 100 |
| sys_clk | 135.45 | 125 |
| link_clk 0 to 3 | 129.50, 125.30, 125.99, 123.85 | 80 |
| exp_clk | 139.86 | 40 |
| eth_a_rxc, eth_b_rxc | 205.76, 190.51 | 125 |

runs/placement_ae4a63d_heap.png is its placement (scripts/placement_png.py).
Its worst sys_clk path lies inside the host's register protocol (1.65 ns
logic, 5.73 ns routing), and the port A intake is not among the worst. The
heap placer keeps the cells of one unit closer, which is what the static
runs lacked on every path above, so flow/pnr.sh now uses it. Four heap
placements of e140cb4 (grade 8 and grade 7, seeds 1 and 2, diagnostic) were
started late and stopped before they had routed.

## Commit 7a01763: merger and grouper repairs, heap placer

7a01763 is the RTL of e140cb4 with the merger's chain anchor, majority start
and kept window (runs/merge_chain_vote.md) and the grouper's pause that grows
with the lateness limit. Packed, it takes 65,066 TRELLIS_COMB (77%) and
56,434 TRELLIS_FF. `make full` and `make full SPEED=7` ran from a clean checkout of
7a01763 with the heap placer, all eight seeds side by side, together with
the release simulations.

Grade 8 seed 1 and grade 7 seed 4 printed nothing after "Running main
analytical placer" for 54 minutes, while the other six seeds had finished
their heap placement in about 15 to 25 minutes. They were stopped. The committed
seed 1 therefore has no layout on grade 8, so the release steps (crossings,
placement picture, bitstream) were run on seed 2 with `make full SEEDS=2`,
which reuses the routed seed.

| Run | Router1 | fit_clk | group_clk | sys_clk | other clocks | hold violations |
|---|---|---|---|---|---|---|
| grade 8 seed 2 | 10,758 s | 86.07 | 109.00 | 136.00 | met | 0 |

Required are fit_clk 75, group_clk 100 and sys_clk 125 MHz. The other clocks
of grade 8 seed 2: link_clk 124.97 to 126.57 (80), exp_clk 136.00 (40),
eth_a_rxc 209.29 and eth_b_rxc 185.98 (125). The resource table of the run
gives 196 of 208 DP16KD and 152 of 156 MULT18X18D.
runs/placement_7a01763_heap.png is its placement.

The crossing check of this layout first reported 272 unlisted sys_clk
arrivals into the host's counter snapshot RAMs. Those RAMs are written in
group_clk or fit_clk through a 36-bit port A and read in sys_clk through
port B, and nextpnr reports every input pin of such a RAM against port A's
clock, so the read address and enable looked like crossings. 0b0b757 takes
the capture clock of a RAM pin from its port letter. With it the check
gives 66 rows passed and one failed:

```
accept pin -> exp_clk 'accept line': 4.54 ns into
  buffering.decoder.line_sync.meta_TRELLIS_FF_Q.M, bound 3 ns
```

The accept pin is at X126/Y92 and the heap placer put the first
synchronizer stage at X82/Y49. A region of x 118 to 125 and y 86 to 94 for
both synchronizer registers, set in the floorplan script, was tried in one
placement-only run (grade 8 seed 2, not committed). The heap placer found
no legal place for the second stage after 268,109,667 attempts, about ten
minutes in, and stopped with an error. The region is too small or holds
slices that the register cannot take, and the pin's input register is the
other way to meet the budget. Either needs a new layout.

The release simulations of 7a01763 pass: line coverage 96.0% (5,499 of
5,729 lines), `tb-top-long`, `tb-top-sustained`, the netlist smoke test
(403 primitives bit-exact), the four-state run and the seed array netlist
run. The first coverage stage failed because the build folder held
Verilator dependency files of another checkout path, and it passed when run
again with those folders removed.

At the time of this record grade 8 seeds 3 and 4 and grade 7 seeds 1 to 3
were still in router1 after about 14,000 s, with 734, 42,813, 52,139,
11,496 and 17,241 arcs left. The stage limit is 16,200 s.

Router2 on the heap placement of e140cb4 (grade 8 seed 1, three threads,
diagnostic) went from 136,702 overused wires at iteration 1 to 43,813 at
iteration 6 and back up to 50,523 at iteration 9, and was stopped, as on
the static placements before (section Routing without the floorplan).

## Commit c4fbb8c: accept register at its pin

c4fbb8c lays out the netlist of 7a01763 again (synthesis reused, same
content) with one change to the floorplan: the register that the accept
pin's input buffer feeds is fixed on the nearest flip-flop site, X124/Y92
next to the pin at X126/Y92. `make full-pnr` ran from a clean checkout on
both grades with the heap placer, seeds 1 to 8 on grade 8 and 1 to 10 on
grade 7, up to twelve side by side.

The heap placer again stayed in its first analytic iteration on some seeds:
grade 8 seeds 1 and 4 and grade 7 seeds 1, 2, 3, 4 and 6, for 30 to 50
minutes, while the other seeds needed 77 to 531 s for that iteration.
Grade 7 seeds 1 to 4 were started a second time with `OMP_NUM_THREADS=2`
and `OMP_WAIT_POLICY=passive`, and stayed there again for 15 minutes, so
the stall goes with the seed and not with the number of runs beside it. All
of these were stopped.

| Run | Router1 | fit_clk | group_clk | sys_clk | hold violations |
|---|---|---|---|---|---|
| grade 8 seed 6 | 12,830 s | 86.45 | 97.28 | 122.87 | 0 |
| grade 7 seed 7 | 13,052 s | 76.23 | 94.80 | 111.89 | 0 |
| grade 7 seed 8 | 13,800 s | 76.59 | 90.79 | 123.40 | 0 |
| grade 7 seed 10 | 13,841 s | 73.13 | 94.43 | 112.70 | 0 |
| required | | 75 | 100 | 125 | |

The other clocks are met, on grade 8 seed 6 link_clk 125.09 to 134.99,
exp_clk 138.68, eth_a_rxc 201.65 and eth_b_rxc 185.43, and on grade 7 seed
7 link_clk 108.62 to 111.04, exp_clk 113.68, eth_a_rxc 144.28 and
eth_b_rxc 164.61 MHz, and on seed 8 link_clk 106.72 to 113.79, exp_clk
141.82, eth_a_rxc 168.35 and eth_b_rxc 163.32 MHz, and on seed 10 link_clk
102.91 to 111.07, exp_clk 121.83, eth_a_rxc 188.15 and eth_b_rxc 144.89
MHz. Grade 7 seeds 7, 8 and 10 are the first routed grade 7 layouts of the second release RTL with the
heap placer. Grade 8 seeds 2, 3 and 5 and grade 7
seed 5 reached the stage limit of 16,200 s in router1 with 37,813, 40,216,
2,543 and 13,712 arcs left at their last router1 report. At the time of
this record grade 8 seeds 7 and 8 had 8,917 and 8,242 arcs left after about
15,100 s of router1, a few minutes before the same limit, and grade 7 seed
9 had 17,845 after 14,015 s. The machine was shared with the release
simulations and a test run during that time.

The crossing check of grade 8 seed 6 passes all 67 rows. The accept line
now arrives in 0.40 ns against the 3 ns of its budget:

```
accept pin         exp_clk        accept line        1      0.40         3  pass
```

The worst paths of the two routed seeds:

- sys_clk, grade 8 seed 6: the Gray decode of the CRC error count into
  sys_clk, eight LUT levels in a chain (1.84 ns logic, 6.30 ns routing).
  The decode is meant to be two levels deep, but synthesis shared its XORs
  across the bits in the whole design. The 24-bit timebase decodes were
  seven levels deep and the staged host decodes four. 20b49b0 makes each
  XOR a kept module, and the decodes come out two and three levels deep.
- sys_clk, grade 7 seeds 7 and 10: the host side's copy of the sys_clk
  reset, whose register was placed at (40,2) while its loads lie between
  (35,81) and (120,47), 6.83 ns of routing on one net (5.89 ns from (50,4)
  on seed 10).
- fit_clk, grade 7 seed 10: engine 1's result valid into the builder's
  arbiter, (23,32) to (23,57) (2.96 ns logic, 10.72 ns routing).
- sys_clk, grade 7 seed 8: the host's register protocol into the port B
  receive buffer's reader, (67,44) to (40,62) and back to (63,48) (1.29 ns
  logic, 6.81 ns routing).
- group_clk, all four seeds: the grouper's close decision into the hit write
  and close selects of an engine queue, whose registers were placed next to
  that queue, for example from (55,76) through (38,51) to (42,24) on grade 8
  seed 6 (1.48 ns logic, 8.81 ns routing).

```
grade 8 seed 6, group_clk
   routing  3.19  3.58 Net grouping.dispatcher.best_room_LUT4_D_A[1] (17,49) -> (55,77)
   routing  2.45  7.74 Net grouping.grouper.close_event (55,76) -> (38,51)
   routing  2.06  9.98 Net grouping.grouper.close_event_LUT4_Z_A_LUT4_B_Z[1] (38,51) -> (42,24)
  1.48 ns logic, 8.81 ns routing
```

The release simulations passed again on 7ecbdfa, whose RTL is that of
7a01763: line coverage 96.0% (5,499 of 5,729 lines), `tb-top-long`,
`tb-top-sustained` and the seed array netlist run, with the netlist smoke
test and the four-state run reused from 7a01763 (same inputs).

## Commit b50e77c: heap placer attempt limit

b50e77c carries the merger vote and the grouper pause of 385502d and
2905281 and registers every grouper command at its engine queue, against
the group_clk path of the c4fbb8c layouts. `make full` and `make full-pnr`
from a clean checkout, seeds 1 to 8 on grade 8 and 1 to 5 on grade 7, all
stopped in the heap placer's first strict legalisation within 12 minutes:

```
Info: Running main analytical placer, max placement attempts per cell = 10000.
ERROR: Unable to find legal placement for cell 'engine[0].fit.circle_ram[0]_TRELLIS_FF_Q_5' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The netlist of 03e658a, placed the same way on seeds 2 and 6 of grade 8,
started with `max placement attempts per cell = 267833835` and passed the
iteration. The placer sets the limit to the square of the cell count over
8, multiplied in a 32-bit int, and never below 10,000. The netlist of
03e658a has 122,587 cells and is 20 cells short of the point where the
square wraps negative (122,607 up to 131,072). b50e77c added 88
flip-flops (56,558 against 56,470; synthesis merges the eight copies of
each data register into one), so its limit fell to the floor. The stalls of
30 to 50 minutes in the first iteration on some seeds of c4fbb8c may have
been the same search running against a large limit, but their logs are not
kept, so that is not known. The heap placer's give-up after 10,001 attempts
at 84% of the logic cells (section The heap placer at 77%) printed the same
floor, so that netlist too was probably in the wrapped range and not beyond
what the legaliser can place. 11837df passes
`--placer-heap-cell-placement-timeout 0` in `flow/pnr.sh`, which removes
the limit, and moves the shared data register into the dispatcher, where
synthesis had put it anyway. The flip-flop count is unchanged.

## Commit 11837df: pause, vote and queue registers

11837df is the first layout of the grouper pause (2905281), the merger vote
(385502d) and the queue command registers (b50e77c, 11837df), on the netlist
of 03e658a otherwise. `make full` (grade 8, seeds 1 to 8) and `make
full-pnr SPEED=7` (seeds 1 to 4) ran from a clean checkout with
`OMP_NUM_THREADS=2`, and grade 8 seeds 9 to 12 were added 25 minutes later.

With the attempt limit removed, the heap placer again stayed in its first
analytic iteration on most seeds: grade 8 seeds 1, 2, 4, 5, 7 and 8 for 32
minutes and seeds 9, 11 and 12 for 27 minutes, and grade 7 seed 1, while
grade 8 seeds 3, 6 and 10 and grade 7 seeds 2, 3 and 4 left it within about
8 minutes. The stalled runs were stopped. The stall is probably the
legaliser's search for the cells at which the 10,000-attempt limit stopped
b50e77c at once, but nextpnr prints nothing during that search.

Placer estimates after placement (MHz). The heap run of ae4a63d estimated
66.93, 88.58 and 90.52 and routed to 83.84, 122.73 and 135.45:

| Run | fit_clk | group_clk | sys_clk |
|---|---|---|---|
| grade 8 seed 3 | 67.24 | 87.37 | 84.72 |
| grade 8 seed 6 | 66.13 | 82.84 | 89.42 |
| grade 8 seed 10 | 69.04 | 97.34 | 85.30 |
| grade 7 seed 2 | 56.16 | 72.23 | 81.21 |
| grade 7 seed 3 | 57.25 | 71.47 | 76.79 |
| grade 7 seed 4 | 55.94 | 73.34 | 79.03 |

The grade 7 runs were stopped in router1 after about 6,000 s, with 82,970,
93,567 and 105,516 arcs left, so that the grade 8 runs had the machine's
memory to themselves before the end of the session.

Grade 8 seeds 3 and 6 started router1 at about 16:15 UTC and seed 10 at
about 16:35, beside the grade 7 runs until 17:53 and the release
simulations. Arcs left in router1:

| Time of day (UTC) | seed 3 | seed 6 | seed 10 |
|---|---|---|---|
| 18:24 | 92,129 | 70,141 | 67,643 |
| 18:44 | 87,162 | 60,921 | 56,278 |
| 19:04 | 78,781 | 53,585 | 47,360 |
| 19:24 | 76,224 | 46,542 | 38,506 |
| 19:44 | 70,776 | 43,152 | 30,169 |

At 19:45 the three seeds had spent 12,656, 12,642 and 11,491 s in router1
with 70,320, 42,408 and 30,184 arcs left, falling by 300 to 900 arcs a
minute. The c4fbb8c layout of grade 8 seed 6 needed 12,830 s in all. None of
these runs could finish before the end of the session, and the stage limit
of 16,200 s (placement included) would stop seeds 3 and 6 at about 20:45,
so 11837df has no routed timing, crossing report, bitstream or placement
picture. The cause of the slower routing is not known; the placer's wire
length after annealing (804,503 to 831,057) is close to that of the ae4a63d
heap run (808,838).

## Not finished

Commit 4011039 (merger hit queue head in a register, frame buffer Gray
decode) was placed and routed on seeds 1 to 3 with a port A region added to
the floorplan (port A, the read side of the primitive FIFO and the port A
receiver in columns 92 to 124, rows 1 to 40, next to the port A pins). The
region legalised, but after about 78 minutes of routing seeds 1 and 3 still
had 91,547 and 105,072 arcs left, and seed 2 had stalled near the start and
was stopped. The same region on 8e21be9, seed 1, had 43,653 arcs left after
115 minutes. These runs shared the machine with up to ten others, so their
times are not comparable with the table above. The region is not committed.

The host write mask of 38588b4 (an AND of one term per word) takes the
host side alone from 108.1 to 160.3 and 171.9 MHz out of context (seeds 1
and 2 of `flow/ooc_host.sh`). It has not been placed and routed in the
whole design.

## Area

Whole design, synthesized with `flow/synth.sh` (synth_ecp5 -nowidelut, reset
copies kept) and packed by nextpnr-ecp5 for the LFE5U-85F:

| Commit | LUT4 equivalents (synthesis) | Total LUT4s (nextpnr) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| b3f8033 (wide LUTs) | 72,600 | 75,485 (90%) | 80,947 (96%) | 53,185 | 111 | 128 |
| aeca2f3 (links, merger, fit engines cut) | | 63,183 (75%) | 68,205 (81%) | 54,121 | 111 | 152 |
| 1d0595a (seed array and host cut as well) | | 60,419 (72%) | 65,321 (78%) | 52,419 | 116 | 152 |
| 12fbb1f (timing changes since) | 57,505 | 61,049 (72%) | 65,939 (78%) | 53,300 | 117 | 152 |

Unit by unit (LUT4 + 2 CCU2C + 2 DPR16X4, each unit synthesized alone with
-nowidelut; "before" is the same unit at b3f8033 in the same flow):

| Unit | Before | After | Main change |
|---|---|---|---|
| fit engine (x8) | 4,119 | 3,008 | solve operands as OR of cleared registers, one shared shifter, 15 multipliers instead of 12 |
| seed array | 9,802 | 7,874 | RAMs without collision logic, labels and scores in block RAM, three-lane walk |
| link receiver (x4) | 1,836 | 1,346 | shared scan-result stage, half-word CRC, Johnson event counts |
| merger unit | 6,797 | 5,603 | prefetch words in LUT RAM, six compares for the winner |
| host side | 6,909 | 6,156 | sys_clk counters in LUT RAM with one adder |

## Routing without the floorplan

Every run below is grade 8, `--placer static`, with `--timing-allow-fail` so
that it would route a design that misses a clock.

| Design | Router | Seeds | What happened |
|---|---|---|---|
| b3f8033 | router1 | 1 to 4 | about 340,000 of 355,000 arcs left after an hour |
| b3f8033 | router2 | 1, 2 | overuse grew from iteration 8 (about 50,000) on |
| aeca2f3 | router1 | 1, 4 | 167,398 and 156,238 of about 300,000 arcs left after 68 minutes, stopped |
| 1d0595a | router1 | 1 to 4 | 147,925 to 270,921 of 303,506 arcs left after 50 minutes, stopped |
| 1d0595a | router2 | 5, 6 | overuse 47,000 at iteration 5, 60,000 and 69,000 at iterations 11 and 9, stopped |
| 1d0595a, engines in bands | router2, 3 threads | 1 | overuse 51,602 at iteration 4, 47,310 at 6, 50,640 at 8 |

```
Info:     Routing 303506 arcs.
Info:     507000 |   176029     329924 |  354   646 |    147925|      25.35    3292.18|
Info:     iter=8 wires=1405969 overused=48444 overuse=50640 archfail=NA
```

A router2 run with `--router2-heatmap` (1d0595a, seed 1, iteration 6) shows
where the overuse sits. Rows 30 to 66 of the 95 carry almost all of it, with
two hot spots at columns 30 to 50 and 80 to 120, while the top 30 rows and the
bottom 28 are nearly idle although they hold a third of the multipliers and
two of the four block RAM rows. By net, the seed array carries 14.4% of the
overuse, engine 6 13.8%, the host side 11.3% and engine 5 10.6%. The cells
themselves cover the whole die (placement picture below), so the overuse is
local, where the engines, the seed array and the host side meet, and not a
lack of wire overall.

Post-placement estimates (seed 1) show the same crowding:

| Design | fit_clk | group_clk | sys_clk | link_clk | rx clocks |
|---|---|---|---|---|---|
| aeca2f3 | 50.7 | 57.8 | 79.8 | 92.0 to 135.5 | 91.0, 173.5 |
| 1d0595a | 52.0 | 90.7 | 76.4 | 100.5 to 129.7 | 200.8, 153.3 |
| 1d0595a, engines in bands | 55.7 | 62.3 | 67.9 | 90.5 to 124.5 | 223.1, 203.6 |

## Region floorplans tried before

Three pre-placement scripts (nextpnr `--pre-place`, region constraints) were
tried on 1d0595a. The static placer honours regions (checked on port A alone).

1. Each engine in a box around 15 consecutive multipliers of one multiplier
   row, multipliers included: the strict legaliser had not finished after
   about 22 minutes and the run was stopped. The same boxes with the
   multipliers left free were stopped after 4 minutes in the legaliser, once
   the band run below had passed that stage.
2. Engines 0 to 2, 3 to 5 and 6 to 7 in three full-width bands around the
   three multiplier rows, multipliers free: legalised and routed with router2
   (table above), no better than no floorplan.
3. Buffer, host and port A near their pins at the top, engines in four
   quadrant boxes, seed array, builder, merger and grouper in the middle and
   bottom: stopped after about 7 minutes in the strict legaliser. Run again
   on 12fbb1f, it was still in the strict legaliser after 40 minutes.

None of these scripts is committed, because none helped.

## Placement picture

placement_381b41e.png is the routed placement of 381b41e, seed 1, from its
`make full` run, with the floorplan (`scripts/placement_png.py`, which prints
the colour of each unit). Engines are magenta, in bands around the three
multiplier rows (dashed), the seed array pale pink at the right, the host
side brown, the latency buffer yellow at the top, the links red and the
merger orange at the bottom.

placement_561b461_grade7.png is the routed placement of 561b461 on grade 7,
seed 4 (diagnostic run), in the same colours. The engines (magenta) fill the
left half and most of the middle, and the host side (brown) runs through the
middle from the top right to the bottom left.

placement_33bef17_seed4.png is the routed placement of 33bef17 on grade 8,
seed 4 (diagnostic run), drawn by the same script with one colour per
top-level unit. The engines (pale pink) fill most of the die between the
multiplier rows, the seed array (lavender) the upper right, the host side
(mint) the middle right and the top, the grouper (dark red) and the builder
(purple) the middle left, port A (magenta) the right edge, and the merger
(cyan) and the links (yellow) the bottom.

The netlists of 6e64b30, 317dde6, 78e5257 and 0abc363 pass the smoke test
(9 checks) and the four-state run (240 checks) in their `make full` runs.
