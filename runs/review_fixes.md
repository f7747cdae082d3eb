# Review fixes of release 1.0, out of context on grade 7

Four findings against release 1.0 changed three timed units: the port A
transmitter (header copy and checksum), the host side (the `keep_hits` and
clock-loss floors in the register file, and the events lost in resets now
taken in `fit_clk`) and the link queues of the merger unit (`q_full` held
through a burst lost whole).
Each unit was placed and routed alone on grade 7, seed 1 (the host side also
on seed 2), first on the RTL of
release 1.0 (91bc0f7, whose RTL is that of 381b41e) and then on the changed
RTL, one nextpnr run at a time:

    SPEED=7 SEED=1 OUT=build/ooc/port_a flow/ooc.sh port_a_tx 167 rtl/rich_pkg.sv rtl/mac/*.sv
    flow/ooc_host.sh 7 1
    flow/ooc_merge.sh 7 1

| Unit and clock | 91bc0f7 | Changed RTL | Commit |
|---|---|---|---|
| port A, sys_clk | 176.06 | 176.34 | 9a55965 |
| host side, sys_clk | 162.36 | 173.85 (5423c99), 168.24 | 849c485 |
| host side, sys_clk, seed 2 | 159.80 (9bb1758, same RTL) | 156.62 (5423c99), 161.06 | 849c485 |
| host side, fit_clk | 216.22 | 207.64 (200.00 on seed 2, 5423c99), 204.21 | 849c485 |
| merger unit, group_clk | 141.82 | 143.20 | 1fa06b6 |
| merger unit, link_clk 0 to 3 | 147.21, 157.33, 140.92, 143.35 | 149.77, 153.80, 149.25, 149.43 | 1fa06b6 |

All figures are MHz against a third above each clock (sys_clk 167, group_clk
140 in the merger script, fit_clk 100, link_clk 107).

## Port A

The first version copied the header fields and kept the old checksum, which
summed seven terms in one cycle. Out of context that sum had been fed by the
unit's input ports, which nextpnr does not time, and from the copy it became a
register path of its own:

    Source transmitter.fields_TRELLIS_FF_Q.Q
    ... base_sum CCU2C chain, three LUT levels, a second chain
    Max frequency for clock 'clk': 138.43 MHz (FAIL at 167.00 MHz)

In the whole design the same sum ran from the setting registers, so it was
there before too, only hidden from this run. The checksum is now summed two
terms a stage (four pair sums, two, one, then the fold), which is ready in the
sixth preamble cycle, a cycle before the image takes it. The limiting path is
again in the transmitter's control, now into the enable of the header shift
register (5.67 ns, against 5.68 ns before from the padding flag into the idle
register).

## Host side

The register file change adds two flags in front of the low three bits of
the setting and shadow writes. 5423c99 has the `keep_hits` floor only, and
849c485 adds the clock-loss floor. The lost-event count no longer subtracts in `sys_clk`, so
`lost_unread`, `lost_unfinished` and their adder are gone from that clock,
and `fit_clk` gets a Gray decode of the dispatched count, a subtraction and a
stepping counter. None of the limiting paths runs through the changed logic.
On seed 1 the baseline ends at port B's start of a transmission after an ARP
reply (1.52 ns logic, 4.64 ns routing) and the new run at the register file's
counter read index (1.87 ns logic, 3.88 ns routing), and on 849c485 from the
histogram clear word through the clear status into the snapshot step (1.50 ns
logic, 4.44 ns routing). On seed 2 the run of 5423c99 ends
at the readout packer's header register, from `readout_valid` through five LUT
levels, also untouched, and on 849c485 at port B's frame CRC register (1.52
ns logic, 4.69 ns routing). The drop of 5423c99 on seed 2 is therefore
placement, which moves these figures by several MHz from one change to the
next (runs/host_ooc.md).
The new `fit_clk` limit on seed 2 is the Gray decode of `dispatched_to_fit`
(5.00 ns), half the period.

## Merger unit

`q_full` gains the `lost` register as a third term. It leaves the unit as a
port, so no path of this run ends at it, and the link_clk paths still run from
the released pointer through the full compare into the queue RAM write. Link
1 is 3.5 MHz lower and the other three are 2 to 8 MHz higher, on paths that
did not change.

## Not run

Grade 8, other seeds for port A and the merger unit, and the whole design were
not run. The two new crossing rows (`dispatched_to_fit` and the renamed
`lost_to_sys`) are checked only by the routed crossing report of `make full`,
which was not run.
