# Open events cut by a merger stall

The latency buffer holds `hit_ready` low for the whole of a `sys_clk` reset,
33 us with the default settle count. The merger's two output queues share one
stall, so the grouper's stream stopped a few words into the reset. The
grouper took that for a pause, and after 1,024 `group_clk` cycles it closed
the open event on the pause rule. The rest of the event then opened an event
of its own when the reset ended, so one event gave two primitives, each
fitted on part of its hits. Any stall of the merged stream longer than
10.24 us did the same.

In f7684dc the merge unit shows its stall on `hit_stall`, and the grouper
registers it and starts the pause again in every cycle in which it is high
(doc/group.rst, section Grouping). The shared stall stays, because every
merged hit goes to both streams. A grouper stream that ran on through a
`sys_clk` reset would lose the SRAM words of the reset, which
doc/interface.rst (section Domain resets and settings) does not list as
lost, or would need a queue for 33 us of hits. The C++ model groups by the window rule alone, so it is
unchanged.

## Tests

The first two rows come from a top-level test and a group unit test written
for this run and not kept in the benches. The top-level one was built with
the default settle count, ran 160 events at 2 MHz and stopped the oscillator
for 2 us at ten times from 0 to 6 us into the fourth data slot. It failed on
any primitive with an event time that the model does not have. The unit one
fed six events of 13 hits, with a 33 us stall inside the third, a 9 us stall
and a 9 us pause inside the fifth, and a 20 us stall after the last.

| Run | d372513 | f7684dc |
|---|---|---|
| top level, default settle count, oscillator stopped at ten times | a cut event at nine of the ten times | none at any time |
| group unit, stalls inside events | 8 events, model 6 | 6 events, as the model, also on the synthesized unit |
| `tb-group`, `tb-group-planted`, `tb-group-netlist`, `tb-merge`, `tb-merge-planted` | not run | pass |
| top level `reset_sys`, `host_reset_sys`, `nominal`, `full_rate`, `stalls` | not run | 5 passed, 0 failed |
| `make tb-top-short` | not run | 49 passed, 0 failed, in 12 min |
| `tb/group/compare.sh d372513`, `hit_stall` low | not run | 18 of 18 runs the same in every cycle |

On d372513 the top-level run at 1 us reported

    FAIL: primitive with a time the model lacks: slot 1192962 time 1299 rings 1 trunc 0 skip 0 damage 0 (964,704 r232)

and the unit run

    FAIL: counter events 8, model 6

The last event, with nothing behind its stall, closed 10.3 us after the stall
ended. Three of the ten top-level runs on both RTL versions also reported a
port A frame cut short, because the oscillator stopped while the frame was
sent. The bench counts that as a failure of its own.

## Group unit out of context

`flow/ooc_group.sh 7 1` (grade 7, seed 1, `group_clk` against 133 MHz and
`fit_clk` against 100 MHz):

| RTL | `group_clk` | `fit_clk` | LUT4 | CCU2C | TRELLIS_FF |
|---|---|---|---|---|---|
| d372513 | 155.50 | 158.33 | 1,801 | 411 | 2,475 |
| f7684dc | 159.31 | 148.57 | 1,807 | 411 | 2,476 |

Neither worst path runs through the changed logic. The `group_clk` path after
the change is the window test from `arrival` (6.27 ns, 2.56 ns of it logic),
and the `fit_clk` path is an engine queue EBR read into its output register
(5.05 ns clock-to-output and 1.68 ns routing). In the whole design `hit_stall`
is one net from the merger's stall register to a register in the grouper.
Grade 8, other seeds, whole-design synthesis and place and route were not run.
