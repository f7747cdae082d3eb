# Unit testbenches

Each unit testbench drives one unit on its own ports in Verilator and checks
it against the bit-exact C++ model. The stimulus comes from the model's
generator and link encoder, or is built by hand where a rule needs an exact
case, and every check is made against the model's receiver, grouping or
builder and against the rules of the unit's own document. A testbench prints
one line per test and a closing line such as `12 passed, 0 failed`, and it
exits non-zero on any failure.

The make fragments are `tb/link/link.mk`, `tb/group/group.mk` and
`tb/builder/builder.mk`. Builds go to `build/tb_unit/`. The model library is
taken from the including makefile, or built under `build/tb_unit/model` when
a fragment is used on its own.

```
make tb-link tb-group tb-builder
make tb-link-planted tb-group-planted tb-builder-planted
build/tb_unit/link/Vlink_unit --seed 3 clock_stop
```

`UNIT_SEED` sets the seed of every random choice, and the binaries take test
names on the command line and `--list`. The planted targets spoil one
expected hit word, record word or primitive and pass only when the testbench
reports that mismatch and fails.

## Link receiver

`link_unit` runs with the ECP5 cell models of ECLKSYNCB, CLKDIVF, DELAYF and
IDDRX2F, built with `--timing`. The pins carry the encoder's words at
320 Mb/s per lane with a center-aligned 160 MHz forwarded clock at +80 ppm
with a 15 ppm wander, and lane skews drawn per seed within 2.8 ns, inside the
one bit that the receiver allows. `group_clk` runs at 100 MHz and -30 ppm.
The link idles for 110 us before the first word, so that the eye search can
finish.

`tb-link` also builds the bench on three other cell models, with
`+define+IDDRX2F_Q3_OLDEST` (Q3 the oldest bit of the gearbox) and with
`+define+DELAYF_TAP_PS=12.0` and `40.0`. The bench sees the same define and
runs the `cells` group there and on the assumed cells. On the Q3-oldest
gearbox the lead is 400 us, because the first scan fails before the order is
flipped. The `cells` tests read each lane's tap from the DELAYF model and
work out how far from the nearer edge of its bit the lane is sampled. They
require the least distances of Hit link receiver, section Eye search.

The testbench keeps its own copy of the link queue. It checks the strobe
rules on every `link_clk` edge (no strobe during `link_rst`, `q_cancel` in the
first cycle after it, `q_start`, `q_push` and `q_end` never together,
`q_keep` only with `q_end`, no push while `q_full` is high, the header
format and count), and then compares every committed burst with
`receive_link`, hit word by hit word. The `sob_valid` pulses must carry the
slots that the committed bursts imply and come within 1 us of the SOB on the
pins. The counters are compared with the model's, and a link reset is given
to the model as an outage whose rejoin slot is the first commit seen after it.

| Test | Stimulus | Covers |
|---|---|---|
| `good_bursts` | 60 events at 2 MHz, slot number wrapping | normal operation |
| `empty_bursts` | six slots without a hit | empty bursts |
| `full_rate` | 12 slots of 254 hits back to back | finding 9 |
| `bad_crc` | slot 2 with a bad CRC | finding 7 |
| `out_of_order` | one hit sent a tick before its predecessor | finding 7 |
| `order_examples` | the four order check examples of Hit link receiver, section Burst parser | finding 7 |
| `sob_bit_flip` | bit 10 of one SOB slot number flipped | finding S2 |
| `slip_full_rate` | all lanes gain one bit in the middle of a full burst | finding S5 |
| `clock_stop` | forwarded clock stopped for 3 us in mid-burst | findings 6 and S3, clock loss |
| `queue_full` | `q_full` forced in mid-burst and across an EOB and SOB | queue full |
| `link_reset` | `cfg_rst` in mid-burst, then a reset that ends as a SOB arrives | link reset alone, `q_cancel` in the first cycle after it |
| `group_reset` | `group_rst` from inside a burst to just before the next SOB | group reset alone |
| `first_cycle` | ten clock stops, each ending two to six words before a SOB | SOB in the first cycle after a link reset |
| `first_cycle_group` | twelve `group_rst` pulses released from 60 ns before to 61 ns after a SOB | SOB in the first cycle after a group reset |

`first_cycle` and `first_cycle_group` put a SOB on the pins in the first
cycle after each reset ends. After a link reset that cycle starts one
`link_clk` period before the edge at which the bench first sees `link_rst`
low, and after a group reset it starts at the first `group_clk` rising edge
with `group_rst` low. Every SOB whose first bit reaches the pins from that
start on must be taken. After a link reset its burst must be committed and
reported on `sob_valid`, and after a group reset it must be reported and
`good_bursts` must count from the last reset. An earlier SOB may be lost.
Each test fails when no SOB fell into the first cycle itself.

The end of a link reset after a clock stop keeps one phase against the
words, so with seed 1 the trial SOBs start 14.1 ns before the first cycle,
10.9 ns into it, and whole words later. All of them were taken, the one
before the first cycle included. After a group reset the SOBs fell from
72.3 ns before to 53.2 ns after the start of the first cycle, and all were
reported. `make tb-link-planted-first-cycle` builds a receiver whose aligner
leaves reset nine cycles after `link_rst` and whose link-side copy of
`group_rst` ends 37 cycles late, and both tests must fail on it.
| `gearing_forced` | gearing forced to Q3 oldest on Q0-oldest cells for 150 us, then automatic | forced order keeps the link down, automatic order found from the forced one |
| `settings_change` | gearing and eye offset written in mid-burst with traffic | link down once, new eye search, rejoin |
| `cells_bring_up` (cells) | four links with their own lane skews, 60 events each | link up, order and eye reported, sampling distance, bursts against the model |
| `cells_half_bit_offset` (cells) | as above with the eye offset at half a bit for the build's step | centring by the offset |
| `cells_realign` (cells) | all lanes gain one bit in a full burst | first burst after the realignment matches the model |

`tb-link-planted` also runs `cells_bring_up` with the lanes set 10 taps from
their eye edge (`+plant_offset`). Every burst still passes, and the sampling
distance check must report it.

## Grouper and dispatcher

`group_unit` takes mapped hits in `group_clk` (100 MHz, +35 ppm) with random
gaps, and the eight engine queues and the metadata FIFO are read in
`fit_clk` (75 MHz, -50 ppm) with random stalls. The testbench rebuilds every
record from the queue words and compares its header and hit words with
`engine_header_word` and `engine_hit_word` of the model's record, and every
metadata word with the model's `EventMeta`. Every event must reach exactly
one engine, each engine must see its events in order, and the counters must
match the model's.

| Test | Stimulus | Covers |
|---|---|---|
| `traffic` | 300 generated events at 2 MHz with damaged slots and a slot wrap | normal operation |
| `window_rules` | window edge, slot boundary, 64-hit cap, groups below the minimum, idle close, two configurations | grouping rules |
| `truncated_damage` | hits beyond the 64th from a damaged slot | damage of a truncated event |
| `back_to_back` | 5,000 hits at one per cycle in events of 1 to 64 hits | no lost cycle, queue exclusion |
| `engine_choice` | 48 events far apart with no engine reading | engine choice rule |
| `queue_full` | engines and metadata reader stopped while six full-rate slots arrive | back pressure |
| `group_reset` | `group_rst` inside an open event, the rest offered from the first cycle after | group reset alone |
| `fit_reset` | `fit_rst` inside an open event, the rest offered from the first cycle after | fit reset alone |

## Primitive builder

`builder_unit` takes metadata at 5 M events/s (10 M/s in one test) and the
ring results of 300 to 600 generated events from the ten sources, each after
a random delay of up to 25 us, so that events complete out of order. One
event in ten is turned into a three-ring event and one in ten into a ring
count 0 result from a seed unit. Every granted candidate also sends its
provisional result from an engine, at a random time unless the test fixes it.
The primitives are read in `sys_clk` with random stalls and compared field by
field with `build_primitives`, the stamp taken from the metadata.

| Test | Stimulus | Covers |
|---|---|---|
| `out_of_order` | 300 events, 50% output stalls | release in event number order, ring count 0, three rings |
| `head_deadline` | head never completes, 415 events behind it, its result sent after the limit | missing deadline, late result dropped, finding S4 |
| `fallback_deadline` | head with two fallback rings and ring 1 of 2 at the limit, event 5 with a fallback only, event 9 with nothing | fallback release with seed skipped, held result dropped, first fallback kept, `seed_deadline` |
| `fallback_replaced` | a fallback for every event ahead of its seed results, a second one for every seventh | seed results replace the fallback, no count |
| `provisional_after_complete` | provisional results after the seed results, the head held 60 us | provisional result of a complete or released event ignored without a count |
| `late_after_fallback` | three ring results and a provisional result after a fallback release | late results dropped and counted, the provisional one not |
| `buffer_overflow` | as above with 600 events at 10 M/s | metadata wait on a held entry |
| `fit_reset` | `fit_rst` in mid-traffic with metadata waiting when it ends | fit reset alone, first cycle after it |
| `sys_reset` | `sys_rst` with the primitive FIFO full | sys reset alone, first cycle after it |

## Results

With seed 1, at the state of the RTL these testbenches were written
against, `tb-link` gives 11 passed and 1 failed, `tb-group` 7 passed and
1 failed and `tb-builder` 5 passed and 0 failed. Seeds 2 to 4 give the same
failures. The three builds take about 35 s together and the runs about 4 s.

The failing `out_of_order` test shows that the receiver follows the order
check of Hit link receiver (section Burst parser) and the model does not. When hit 7 of slot 2 is sent
one tick before hit 6, the receiver drops hit 6 and writes hit 7 (written
`00a9518c`), while `receive_link` drops hit 7 and keeps hit 6 (`01a5518d`).
The `order_examples` test passes against the document's table, and the model
disagrees with three of its four examples. The model keeps 63,000 at the
head of a burst and drops every later hit, which is the case of finding 7.

The failing `truncated_damage` test shows that the grouper leaves the damage
of hits dropped beyond the 64th out of the event (damage 0), as the model
does, while Grouper and dispatcher (section Grouping) puts it in (damage 4).

Three behaviors are measured and not failed. After every `group_rst` the
grouper takes three hits and then holds `hit_ready` low for four or five
cycles while its free-space ranking fills. The primitive path loses 18
primitives on a `sys_rst` with the FIFO full, 16 in the FIFO and two in the
stages around it. The link needs about 113 us after a clock stop before it
commits again, most of it the eye search.

With seeds 1 to 3 and the RTL of release 1.0, `tb-link` gives 20 passed and
0 failed, `first_cycle` and `first_cycle_group` included.

The merge unit bench is described in the merge unit document.
