# Index start, counter clear and primitive epoch, out of context on grade 7

Three fixes changed three timed units. In the latency buffer the writer
tells the readout that the index has started only with its first index
write (c11354d). In the host side `sys_counters` clears its writes with a
registered copy of `clearing`, so the last event word is cleared too
(7c5d221). In port A each primitive carries the timebase epoch of the cycle
in which port A took it, and the monitor no longer counts the step of its
timebase copy out of its own reset as a restart (0d66423).

Each unit was placed and routed alone on grade 7, first on d372513 and then
on the RTL of 0d66423, one nextpnr run at a time:

    flow/ooc_buffer.sh 7 1
    SPEED=7 SEED=1 OUT=build/ooc/port_a_tx flow/ooc.sh port_a_tx 167 rtl/rich_pkg.sv rtl/common/*.sv rtl/mac/*.sv
    flow/ooc_host.sh 7 <seed>

| Unit and clock | d372513 | 0d66423 |
|---|---|---|
| latency buffer, sys_clk, seed 1 | 165.26, fails 167 | 181.52 |
| latency buffer, group_clk, seed 1 | 202.18 | 157.63 |
| latency buffer, exp_clk, seed 1 | 144.49 | 173.25 |
| port A, sys_clk, seed 1 | 193.12 | 185.77 |
| host side, sys_clk, seed 1 | 174.86 | 164.53, fails 167 |
| host side, sys_clk, seed 2 | 183.35 | 180.25 |
| host side, sys_clk, seed 3 | 180.21 | 164.61, fails 167 |
| host side, sys_clk, seed 4 | 177.65 | 189.90 |

All figures are MHz against a third above each clock (sys_clk 167,
group_clk 133, exp_clk 53, fit_clk 100). Every other clock of the host side
meets its target in these runs (fit_clk 201.37 and group_clk 193.50 on seed 1
of 0d66423).

## Latency buffer

The writer gains one flip-flop, and the readout is unchanged. On d372513
seed 1 misses in the readout's window start into the bin encoder (6.05 ns),
and on 0d66423 it ends in the writer's bin compare into `stage2_forward`
(5.51 ns). Neither path runs through the changed flag. Seed 1 gave 172.65 on
d527120, whose buffer logic is that of d372513, so these figures move with
placement.

## Port A

The epoch adds four bits to the register slice, the packer's input register
and its stamp register, and two flags to the monitor. The limiting path of
0d66423 runs from the register slice's ring count through the packer's fit
compare into the transmitter (5.38 ns), as on earlier commits, and does not
touch the epoch bits.

## Host side

`sys_counters` gains one flip-flop, and synthesis gives 20 more LUT4 (5,306
against 5,286). Seeds 1 and 3 of 0d66423 miss by 0.08 ns:

    Source registers.take_snapshot_q ... .Q
    Sink sys_snapshot.start_LUT4_Z.D
    Net ... (56,52) -> (60,37)   routing 1.97
    1.08 ns logic, 4.99 ns routing

    Source receiver_b.buffer.reader.moving ... .Q
    Sink receiver_b.buffer.fetch_LUT4_Z.D   routing 1.51
    1.33 ns logic, 4.75 ns routing

The seed 1 path runs from the snapshot request through `start` of
`sys_counters` into a clock enable behind it, and `start` did not change.
The seed 3 path is in port B's receive buffer. Both are routing for the most part. On d372513
seed 1 ends in the same unit, at the frozen copy's read into `read_data`
(5.72 ns). The host side keeps missing or barely meeting its margin on
some seed from one RTL change to the next (runs/host_ooc.md), and this
change leaves it failing on two of four seeds where d372513 met all four.

## Not run

Grade 8, the whole design and other seeds of the latency buffer and port A
were not run.
