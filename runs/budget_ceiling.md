# Ceiling of the missing-event budget

Review finding M10: the builder's age limit is the missing-event budget
(`0x520`) less the packing delay, and the budget field takes up to 65,535
ticks. With a limit above the time that 512 events take to fill the reorder
buffer, a head that never completes holds `meta_ready` low, and the merged
hits back up into the link queues. The register file now stores a write above
10,640 ticks as 10,640, so the limit is at most 106.4 us for every packing
delay. The buffer fills no sooner than 106.63 us after the head's stamp
(doc/builder.rst, section Sizes). The change is 2842e3a, and the tests are
in 2842e3a and 2f9b11b.

We did not take the finding's 9.4 us for the head. That is a full-rate slot
released at the lateness limit. A slot whose links all end their bursts on
time is released at the end of the bursts, and the merger stays busy behind
it at 5 M events/s with bursts as short as 4.03 us, which gives the earliest
fill. The finding's figure of 111.8 us would have been 5.2 us too long.

## Tests

| Check | Register file without the ceiling (811e894) | With the ceiling (2f9b11b) |
|---|---|---|
| `tb-reset-register-bus` | 43 checks, 2 failed | 43 checks, 0 failed |
| `tb-reset-register-bus-planted` | | the ceiling and the earlier plants reported |
| `budget_ceiling` (top level, seed 1) | 198 passed, 4 failed | 202 passed, 0 failed |
| `host_registers` (top level, seed 1) | 2,145 passed, 2 failed | 2,147 passed, 0 failed |
| `make tb-top-short` | not run | 49 passed, 0 failed, in 11 min 11 s |
| `make tb-top-worst` | not run | 648 primitives bit-exact, worst latency 66.12 us, passes |
| `make tb-builder` | not run | 9 passed, 0 failed |

The runs without the ceiling used the committed register file with the new
benches. The register-bus bench reported

    register_bus_tb: FAIL budget written as 65535 reads 65535, fit copy 65535
    register_bus_tb: FAIL budget written as 10641 reads 10641

and `budget_ceiling` reported

    FAIL: register request budget access 1: read 00520 gives 0000ffff, expected 00002990
    FAIL: register request budget under traffic access 1: read 00520 gives 00002991, expected 00002990

In both versions all 120 primitives of `budget_ceiling` matched the model,
and `missing` and `reorder overflows` read 0, because no head of that run
comes near the limit. The test shows the stored value and that the write
under traffic leaves the primitives alone. It does not show the fill itself.
No top-level case has a head that never completes, since the register
file's floors remove the one known cause (finding D2).

## Host side out of context

The ceiling adds a 16-bit compare and a flag in front of the budget's setting
and shadow writes. `flow/ooc_host.sh 7 1` (grade 7, seed 1, sys_clk against
167 MHz):

| RTL | sys_clk | fit_clk | group_clk | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| without the ceiling | 167.87 | 201.98 | 173.91 | 6,755 | 8,850 |
| with the ceiling (2842e3a) | 174.86 | 186.19 | 191.02 | 6,766 | 8,851 |

Neither limiting sys_clk path runs through the changed logic. The run without
the ceiling ends in the register bus protocol's access decode, and the run
with it in the counter snapshot's LUT RAM read. The whole design was not
synthesized, placed or routed with the change. Both runs used the synthesis inside
`flow/ooc_host.sh` of that time, without kept `reset_sync` modules and with
wide LUTs. With the synthesis of `flow/synth.sh` the same RTL gives 151.08 MHz
(runs/host_ooc.md).
