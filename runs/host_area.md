# Host side area

The host side (`host_unit`) packed to 6,869 logic cells and 8,873 flip-flops
on 33bef17, more than twice the plan's 3,000 LUTs. We synthesized it with its
hierarchy kept to see where the cells were. The group_clk counter snapshot
alone took 1,128 LUT4 and 1,878 flip-flops, for 49 words of 32 bits copied
in one cycle and picked for the register bus by a 49-way AND-OR. The fit_clk
snapshot added 180 LUT4 and 333 flip-flops. Next came port B transmit (693
LUT4, 132 CCU2C, 648 flip-flops), the sys_clk counters (593, 16, 593) and the
register file (582, 26, 1,296 with its settings).

| Module (33bef17, hierarchy kept) | LUT4 | CCU2C | FF |
|---|---|---|---|
| `counter_snapshot` group_clk | 1,128 | 0 | 1,878 |
| `port_b_tx` | 693 | 132 | 648 |
| `sys_counters` | 593 | 16 | 593 |
| `config_regs` | 582 | 26 | 1,296 |
| `register_bus` | 248 | 24 | 358 |
| `counter_snapshot` fit_clk | 180 | 0 | 333 |

## Changes

The snapshots now go into block RAM (8545fa2). A copy has to be taken whole
in one domain cycle, so it cannot be written word by word. Each DP16KD takes
a 36-bit row in one write and is read through a port of 2 bits (group_clk)
or 4 bits (fit_clk), so the read address picks the word inside the block RAM
and no mux is built. Narrow reads skip the ninth bit of each byte, which
leaves 32 bits a row. Word 48 of group_clk would need eight more block RAMs
for one word, so it stays in registers. Unread block RAMs are cleared through
their read reset, and the three blocks and word 48 are ORed into the read
register, which keeps the three sys_clk cycles of the old pick. A mixed-width
test design went through nextpnr and ecppack, which wrote the cells as
`PDPW16KD` with `DATA_WIDTH_R` 2 and 4.

Port B sums its IPv4 header checksum in one ones' complement accumulator, one
term a cycle during the preamble, instead of a free-running tree of nine
adders (35d0bbf). The same commit gives each header enable and fixed bit its
own position mask, and the MDIO master keeps only the 32 bits after the
preamble. The register bus picks its answer bytes by step from the access,
the status and the read word, which hold still until the next access, in
place of a 72-bit answer register (99a9e6a). A SNAPSHOT write no longer loads
the read word, since a write's answer carries the data as received.

No port and no register bus answer changed in any cycle. The copies were
already undefined until the first snapshot, and a copy read after a failed
snapshot was already undefined until the next good one.

| Commit | Logic cells | FF | DP16KD | LUT RAM |
|---|---|---|---|---|
| 33bef17 (start) | 6,869 | 8,873 | 25 | 16 |
| 8545fa2 snapshots in block RAM | 5,596 | 6,801 | 81 | 16 |
| 35d0bbf checksum, header enables, MDIO | 5,466 | 6,662 | 81 | 16 |
| 99a9e6a register bus answer | 5,408 | 6,590 | 81 | 16 |

Logic cells are TRELLIS_COMB and FF is TRELLIS_FF, both from
`nextpnr-ecp5 --out-of-context --pack-only` on `flow/synth.sh host_unit -G
IO_CELLS=0`. The final host side has 21% fewer logic cells and 26% fewer
flip-flops, and uses 56 more block RAMs. In LUT4 equivalents it went from
6,457 to 5,032 (4,098 LUT4, 451 CCU2C, 16 LUT RAM).

The whole design (`make device-pack`, grade 8) shows about the same saving:

| Whole design | Logic cells | FF | DP16KD |
|---|---|---|---|
| 33bef17 | 73,039 (87.3%) | 57,184 | 122 of 208 |
| da15af3 | 71,605 (85.6%) | 54,901 | 178 of 208 |

## Timing out of context

`flow/ooc_host.sh <speed> <seed>`, one nextpnr run at a time, sys_clk in MHz
against 167:

| Commit | Grade 8 seed 1 | Grade 7 seed 1 | Grade 7 seed 2 |
|---|---|---|---|
| 33bef17 (start) | 204.25 | 169.95 | 172.74 |
| 8545fa2 | 208.20 | 178.13 | 182.05 |
| 99a9e6a | 205.97 | 175.56 | 177.21 |
| da15af3 (final) | 205.97 | 175.56 | 177.21 |

da15af3 differs from 99a9e6a only in a comment and placed the same. Every
other clock of the unit met its target in the runs of da15af3, but group_clk
came down to 147.32 MHz against 133 on grade 7 seed 2 (171.76 on 33bef17),
196.62 on seed 1 (202.27) and 202.22 on grade 8 (223.41). Its limit on seed 2
is the occupancy histogram's bin compare, spread over 32 columns (1.50 ns
logic, 5.29 ns routing). No group_clk logic changed, so we read this as
placement moved by the 56 new block RAMs.

The sys_clk limits of the final runs:

| Run | Path | Logic, routing |
|---|---|---|
| grade 8 seed 1 | register bus answer byte pick into `response_data` | 1.29 ns, 3.56 ns |
| grade 7 seed 1 | register file address through the status inputs into `control_pick` | 1.50 ns, 4.20 ns |
| grade 7 seed 2 | register bus answer byte pick into `response_data` | 1.50 ns, 4.14 ns |

The answer pick is new (99a9e6a) and limits two of the three runs, still
above the start on each.

## Left open

The sys_clk counter copy (12 words from other units) and the three event
totals are still registers picked by an AND-OR, about 200 logic cells and 350
flip-flops. They would fit 16 more block RAMs with 2-bit reads. We left them,
because the whole design would then use 194 of the 208 block RAMs.

The whole design was synthesized and packed with these changes but not
placed or routed, so the effect of 81 host block RAMs on the floorplan and on
the sys_clk paths across the die is not measured. The crossing check of the
full run (`scripts/crossings.py`) was not run on the new snapshot rows.

Which bit of a 36-bit write comes out at which narrow read address follows
our DP16KD model, which agrees with the INIT layout that Yosys writes. It has
not been checked on hardware.

## Tests

On da15af3, with the top-level binary built from it:

| Check | Result |
|---|---|
| `make lint` | passes |
| `make tb-reset-sys-counters` | gap 4, 40 snapshots, 0 errors, from zero and three power-up seeds |
| `make tb-reset-gray-sync` | 300 resets, 0 errors, decode in one and in two cycles |
| `make tb-reset-histogram` | 15 checks, 0 failed |
| `make tb-reset-register-bus` | 43 checks, 0 failed |
| `make tb-reset-transmit` | 8 checks passed, 0 failed |
| `make tb-reset-receive` | 2 checks, 0 failed |
| the six `-planted` targets of these | each reports its plant and passes |
| `make tb-top-host-planted` | reports `read 00000 gives 52494348, expected 52494349` and passes |
| `make tb-top-sram` | readout passes at the fast and slow corners, the broken board is caught |
| `make tb-top-short` | 58 passed, 0 failed, in 14 min |
| `make device-pack` | synthesis and packing pass, no ROM with a moved register |

The reset benches were built with `-j 2` in place of the `-j 4` of
`RESET_VFLAGS`. The intermediate commits were checked with lint and the
top-level tests that cover them (`host_counters` on 8545fa2, `host_registers`,
`host_mdio` and `readout` on 35d0bbf).

Not run: place and route of the whole design, its crossing check and
bitstream, grade 8 seed 2 out of context, `tb-top-planted`, `tb-top-long`,
coverage and the netlist benches.
