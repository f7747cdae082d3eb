# Host side out of context on grade 7

The host side (`host_unit`) is placed and routed alone with
`flow/ooc_host.sh`, every clock a third above its own (sys_clk 167 MHz),
on seeds 1 and 2. We started from fea07f3, where the register file's write
mask had just been reworked, and removed the limiting sys_clk path of each
run in turn.

| Commit | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 | Grade 8 seed 2 |
|---|---|---|---|---|
| fea07f3 (start) | 150.24 | 149.32 | not run (173.1 on be3f5f8) | not run (174.1 on be3f5f8) |
| 1b6896d | 155.69 | 153.09 | | |
| e53f062 | 168.18 | 159.41 | 200.28 | 186.88 |

All figures are sys_clk in MHz. Every other clock of the unit meets its
target in the four runs of e53f062 (lowest: group_clk 166.83 against 133 on
grade 7 seed 2).

## Causes and fixes

On fea07f3 both seeds were limited by a block RAM output read straight into
a fabric register, which takes 5.05 ns from clock to data on grade 7:

    clk-to-q  5.05  5.05 Source hits_per_event.mirror.0.0.DOB0
    routing   1.61  6.66 Net hits_per_event.mirror_q[18]

Every block RAM of the host side now goes through `tiled_ram`, built from
`block_ram` tiles with the DP16KD output register. The shadow and histogram
reads take one more cycle inside the seven-cycle access. The histogram takes
the count of a write that lands in the cycle of a read from that write,
because the two ports give no defined word when they meet on one address.

The paths that followed were logic of five or six LUT levels with 4 to 5 ns
of routing. Each was cut at its cause:

| Path (grade 7) | Fix |
|---|---|
| port B header checksum, seven terms in one sum | two terms a stage |
| setting write enables decoded from word_q | one-hot select and a registered enable per setting |
| readout packer placement compare and ready | fit registered a cycle ahead, room and holding flags |
| receive buffer ready into both block RAM enables | skid buffer at the buffer output |
| register bus op decode in EXECUTE | decoded with the last access byte |
| port B header enables, header pick, last step | one-hot position, partial ORs, last step as a register |
| write mask code shared with the select decode | code from the registered select, word write in step 4 |
| request filter expected byte | one-hot position |
| receive buffer pointer compare into the enables | registered word-present flag |
| register file word index (adders and range compares) | index from address bits, read enables from own flags |
| packer flush test with a second compare of used | dropped, implied by due |
| request start across filter and register bus | registered request_ready, field loads on can_start, last-access flag |
| ARP own MAC byte select | shifted MAC address |

A first try at the mask code took the one-hot select from the address decode
in step 0 and gave 139.12 and 139.41 MHz, so the select was moved back
behind word_q.

## Left

Grade 7 seed 2 misses by 0.29 ns. Both grade 7 runs of e53f062 end at the
ARP responder's own IP byte select on port A:

    clk-to-q  0.46  0.46 Source arp_a (byte index register)
    ...
    setup     0.00  6.27 Source arp_a.ip_hit_TRELLIS_FF_Q.DI
    2.06 ns logic, 4.21 ns routing

The IP address can be shifted as the MAC address now is. That change has
not been made or run.

The figures move by several MHz from one RTL change to the next without the
limiting path changing, so a single run says little about margin. Grade 8
was not rerun on fea07f3.

## Second round, from 9bb1758

The shifted own IP address of 9bb1758 left grade 7 at 162.36 and 159.80
MHz on seeds 1 and 2. We read the critical path of each run, removed its
cause, and ran both seeds again, until each named path was gone. The final
RTL is that of 20e9136.

| Commit | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 |
|---|---|---|---|
| 9bb1758 (start) | 162.36 | 159.80 | 167.93 |
| 20e9136 | 162.97 | 177.24 | 200.60 |

All figures are sys_clk in MHz, from `flow/ooc_host.sh`. Every other clock
of the unit meets its target in the three runs of 20e9136 (lowest: group_clk
162.44 against 133 on grade 7 seed 1). Grade 8 seed 2 was not run.

### Causes and fixes

On 9bb1758 seed 1 ended at port B's start of a frame after an ARP reply.
The reply's valid went through the three-way priority of IDLE into the
state register (1.52 ns logic, 4.64 ns routing):

    clk-to-q  0.46  0.46 Source arp_b (reply_valid)
    routing   1.61  2.07 Net arp_b ... (64,36) -> (80,38)
    ...
    logic     0.21  3.96 Source transmitter.start_readout_LUT4_Z.F
    ...
    setup     0.00  6.16 Source transmitter (state register).CE

Seed 2, and grade 8 seed 1 as well, ended at the register bus's
`sequence_number`, whose clear in IDLE synthesis had made a synchronous reset
driven by the filter's start (1.87 ns logic, 4.39 ns routing):

    clk-to-q  0.46  0.46 Source request_filter.header_ok_TRELLIS_FF_Q.Q
    routing   1.65  2.11 Net request_filter ... (64,65) -> (64,50)
    ...
    setup     0.36  6.26 Source protocol.sequence_number_TRELLIS_FF_Q_8.LSR

Each fix moved the limit to the next path, which was cut in turn:

| Path (grade 7) | Fix | Commit |
|---|---|---|
| ARP valid through the source priority into the state and field loads | one-hot pick registered a cycle ahead | 97a8332 |
| filter match into the register bus start | match registered | bed11e3 |
| start into the clear of `sequence_number` and `count` | fields set up in every IDLE cycle, header bytes in a block without reset, no clear of `count` | e6d4ab8 |
| `step` compares per state into `last_step` | sign of a down counter (`steps_left`) | 97a8332 |
| payload length compare into the clear of `pad_bytes` | borrow mask, `step_zero` and `step_one` flags | 97a8332 |
| `used` compare into the packer's flush timer | `buffer_empty` register | 20e9136 |
| readout handshake into the packer's write offset | write port loaded in every cycle | 20e9136 |
| `payload_left` compare into `payload_last` and the register bus | `payload_one` register | bed11e3 |
| `step >= 5` into the clear of `header_position` | `position_run` flag | 97a8332 |

Only the one-hot pick changes a cycle at a port. Port B starts a frame one
cycle after its request, and a request that comes up as another frame starts
waits for that frame (doc/interface.rst, section Readout datagrams). The
register bus, the filter and the packer keep their cycles.

### Limiting paths of the final runs

| Run | Path | Logic, routing |
|---|---|---|
| grade 7 seed 1 | register file `word_q` through `written[word_q]` into `written_q` | 1.50 ns, 4.64 ns |
| grade 7 seed 2 | register file `aligned_q` into `status_q` | 1.50 ns, 4.14 ns |
| grade 8 seed 1 | Gray decode of the dispatched count into its sys_clk copy `dst_count` | 1.29 ns, 3.69 ns |

### Left

Grade 7 seed 1 still misses by 0.15 ns. Its path is the 64-way pick of the
written flag in the register file, which has one cycle between `word_q` in
step 0 and the shadow read in step 2. A two-stage pick with the group chosen
in front of the shadow address was tried and gave 137.21 MHz on seed 1,
because the address then came through logic from far away, so it was not
kept. The same path limited two intermediate runs of this round (uncommitted RTL)
at 171.35 and 171.97 MHz, so placement decides much of it. Reading the shadow a cycle later
would need the read data to reach `access_rdata` without the `word_value`
register, and that has not been tried.

The intermediate commits were not tested on their own. `make tb-top-short`
(44 passed) and `make tb-top-host-planted` ran on the final RTL.

## Third round, from 13fd329

13fd329 is the first commit with the host side changes of 20e9136, the
review fixes of 849c485 and the link settings of a627b84 together. We ran
grade 7 seeds 1 and 2 on it, removed the cause of each limiting path, and ran
both seeds again after each fix. Grade 8 seed 1 was run on the final RTL
only.

| Commit | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 |
|---|---|---|---|
| 13fd329 (start) | 173.67 | 173.94 | not run |
| 5b58347 | 175.22 | 176.49 | |
| 46dbad1 | 180.38 | 171.79 | |
| 7726daf (final) | 167.87 | 174.22 | 202.80 |

All figures are sys_clk in MHz, from `flow/ooc_host.sh <speed> <seed>`, one
nextpnr run at a time. Every other clock of the unit meets its target in the
three final runs (lowest: eth_b_rxc 175.69 against 167 on grade 7 seed 1).

### Causes and fixes

Both seeds of 13fd329 pass, but each ended in the register file. Seed 1 was
the pick of the written flag that limited 20e9136:

    clk-to-q  0.46  0.46 Source registers.word_q_TRELLIS_FF_Q_1.Q
    routing   1.82  2.28 Net registers.word_q[2] (62,48) -> (57,64)
    ...
    setup     0.00  5.76 Source registers.written_q_TRELLIS_FF_Q.DI
    1.44 ns logic, 4.32 ns routing

The flag is no longer needed. Since the settings are reset only at
configuration, the flag was cleared only at configuration too, which is when
the block RAM takes its initial contents. 5b58347 loads the shadow with the
reset values at their own addresses and drops the flag, its 64-way pick and
the upper half of the shadow. A read returns the same word in the same cycle
as before.

Seed 2 ran from the write data through the histogram clear busy test and the
snapshot busy flags into a register of the access sequence block, which
holds the access status of step 2 and of the SNAPSHOT step (1.50 ns logic,
4.25 ns routing). This is the path that limited
a627b84 on seed 1. The busy test and the clear request bits are now
registered in step 1. A busy flag can only fall between step 1 and step 2,
so a clear that ends in that one cycle is reported busy, as it would have
been a cycle earlier.

| Path (grade 7) | Fix | Commit |
|---|---|---|
| `word_q` through `written[word_q]` into `written_q` | no written flag, shadow initialized with the reset values | 5b58347 |
| write data and `clear_busy` through the clear refusal into the access status | busy flags and clear request bits registered in step 1 | 5b58347 |
| `sys_counters` slot compares through five LUT levels into an owed count | one-hot `visit` vector beside `slot` | 46dbad1 |
| counter index range compare (carry chain) into the `sys_counters` read selects | compare registered, the enable rises a cycle later anyway | 7726daf |

bebf890 registers the first step of the 24-bit Gray decode in the four event
count copies of the host side (doc/clocks.rst). That decode, from
`dispatched_to_sys.decode.level` into `dispatched_to_sys.dst_count`, limited
sys_clk at 117.47 MHz in a grade 7 place and route of the whole 381b41e
netlist on seed 2 (2.12 ns logic, 6.39 ns routing), whose report is not kept
in runs/. It limited none of the runs above.

### Limiting paths of the final runs

| Run | Path | Logic, routing |
|---|---|---|
| grade 7 seed 1 | register bus request sequence, five LUT levels into the enable of a state register | 1.50 ns, 4.46 ns |
| grade 7 seed 2 | port B frame CRC through the next byte pick into `crc` | 1.52 ns, 4.22 ns |
| grade 8 seed 1 | port B next byte pick into its own register | 1.29 ns, 3.64 ns |

### Left

Grade 7 seed 1 of 7726daf meets 167 MHz by 0.03 ns. Its path is in the
register bus, which none of these changes touched, and it limited none of
the six earlier runs of this round, so placement decides it. 7726daf moved
seed 1 from 180.38 to 167.87 MHz by adding one register elsewhere in the
host side.

Grade 8 seed 2 and the whole design were not run, so the effect of the
staged decode on the path that limited the whole design is not measured.
The intermediate commits were checked with lint and the benches of the units
they change (`tb-reset-gray-sync`, `tb-reset-register-bus`,
`tb-reset-sys-counters`, each with its planted copy). On 7726daf, `make lint
tb-reset tb-reset-planted tb-selftest` passes, `make tb-top-short` gives 48
passed and 0 failed, and `make tb-top-host-planted` catches its planted
mismatch.

## Synthesis of flow/synth.sh, on d372513

Every figure above came from the synthesis inside `flow/ooc_host.sh`, which
read the RTL without its hierarchy and mapped with wide LUTs, so the
`reset_sync` copies could merge and the netlist differed from that of the
whole design and of the other out-of-context scripts. Since 70903c4 the
script synthesizes through `flow/synth.sh` (kept `reset_sync` modules, no
wide LUTs). We ran both forms on the RTL of d372513, one after the other on
each seed, with the same nextpnr command:

    flow/ooc_host.sh 7 1

| Synthesis | Grade 7 seed 1 | Grade 7 seed 2 | Grade 8 seed 1 | Logic cells | Flip-flops |
|---|---|---|---|---|---|
| inside the script (d372513) | 174.86 | 183.35 | 196.89 | 6,766 | 8,851 |
| `flow/synth.sh` (70903c4) | 151.08 | 161.97 | 199.08 | 6,842 | 8,871 |

All figures are sys_clk in MHz against 167. The old form gives the 174.86 MHz
of runs/budget_ceiling.md again on seed 1. With `flow/synth.sh` both grade 7
seeds miss 167 MHz, by 0.63 and 0.19 ns. Every other clock meets its target
in the three new runs (lowest: group_clk 172.83 against 133 on grade 7
seed 2). Grade 8 seed 2 was not run.

The limiting paths of the new runs are spread by placement more than they
are deep:

| Run | Path | Logic, routing |
|---|---|---|
| grade 7 seed 1 | `snapshot_request` of the register file through the start of `sys_snapshot` into the enable of a port A ARP register | 1.08 ns, 5.53 ns |
| grade 7 seed 2 | request filter match through the register bus decode into the enable of `op_known` | 1.50 ns, 4.67 ns |
| grade 8 seed 1 | `sys_snapshot` select through the frozen word pick into `read_data` | 1.29 ns, 3.73 ns |

On grade 7 seed 1 the first net alone runs from (64,44) to (52,44) and the
third from (42,47) to (55,36):

    clk-to-q  0.46  0.46 Source registers.snapshot_request_TRELLIS_FF_Q.Q
    routing   1.33  1.79 Net snapshot_request (64,44) -> (52,44)
    ...
    routing   2.16  5.77 Net arp_a_take_... (42,47) -> (55,36)
    setup     0.00  6.62 Source arp_a_take_..._TRELLIS_FF_CE.CE

No RTL was changed for these runs, and neither miss has been worked on.

## RTL of cf15a11

The same script on cf15a11, which adds the clear of word 25, the epoch tag
of port A's stamps and the `fit_link` update strobe for the settings banks,
meets the grade 7 margin on
both seeds: sys_clk 170.07 and 177.94 MHz (`flow/ooc_host.sh 7 1` and `7 2`).
No host path was changed to get there, so we read the 151.08 and 161.97 MHz
of d372513 as placement spread on routing-bound paths.
