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
