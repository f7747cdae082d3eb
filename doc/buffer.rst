Latency buffer and readout
=========================

Every merged hit is written once into the external 512K x 36 ZBT SRAM, which
we use as a circular buffer. A time index in EBR remembers where each 400 ns
bin of event time starts in the SRAM, so that a level-0 accept can jump to
the right place, read forward and send the hits around its event time as one
readout record on port B. The accepts arrive on their own LVDS pair and are
decoded in ``exp_clk``. Everything else after the write FIFO runs in
``sys_clk`` at 125 MHz.

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Job
   * - ``hit_intake``
     - ``group_clk``, ``sys_clk``
     - hit and marker words, 4,096-word write FIFO
   * - ``sram_writer``, ``time_index``
     - ``sys_clk``
     - write pointer, bin of every word, index entries
   * - ``zbt_controller``
     - ``sys_clk``
     - arbitration, command and data pipeline, SRAM pins
   * - ``accept_decoder``
     - ``exp_clk``, ``sys_clk``
     - accept frames, CRC check, 16-entry accept FIFO
   * - ``readout``
     - ``sys_clk``
     - window, index lookup, read stream, record buffer, byte stream
   * - ``latency_buffer``
     - all three
     - top of the area, counters

SRAM words
----------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 35:34
     - Bits 33:32
     - Bits 31:0
   * - hit
     - ``00``
     - link
     - hit word as received (flags in 30:28, channel in 24:16, time in 15:0)
   * - slot marker
     - ``10``
     - damage mask bits 3:2
     - damage mask bits 1:0 in 31:30, zero in 29:24, slot in 23:0

In full, a marker is ``{2'b10, damage[3:0], 6'b0, slot[23:0]}`` and a hit is
``{2'b00, link[1:0], 1'b0, flags[2:0], 3'b000, channel[8:0], time[15:0]}``.
A hit word carries no slot, so the reader learns the slot from the markers.

A marker is written in front of the first hit of every slot. The merger
asks for it with ``slot_mark``, which is a transfer of its own. It is taken in
a cycle where ``hit_ready`` is high, its slot and damage mask come from
``hit.slot`` and ``hit.damage``, and ``hit_valid`` is ignored in that cycle.
A marker for an empty slot is allowed. If a hit of a new slot arrives without
its marker, the intake writes the marker itself, with the hit's damage mask,
and holds ``hit_ready`` low for one cycle. The same happens for the first hit
after any reset of the write path, so the stream in the SRAM always starts
with a marker.

The intake takes every transfer into a port register and decides on it one
cycle later, beside the write FIFO. A word is therefore written into the FIFO
two ``group_clk`` cycles after its transfer, and the low cycle of
``hit_ready`` for a missing marker is the second cycle after the one that
took the hit, so one more transfer can be taken in between. For example, with
``hit_ready`` high and hits ``a`` (a new slot, no marker) and ``b`` offered in
cycles 0 and 1, both are taken, ``hit_ready`` is low in cycle 2, the marker
of ``a`` is written in cycle 2, ``a`` in cycle 3 and ``b`` in cycle 4.

``hit_ready`` comes straight from a register and drops when fewer than 16
words are free in the write FIFO, so apart from the missing-marker case above
the merger is only stalled by a full FIFO. The free count reaches that
register two cycles late, and a word needs three cycles from the port into
the FIFO pointer, so at most six words can still arrive after the free count
was read. Sixteen leave ten words of margin.

Time index
----------

The index has 4,096 entries of 19 bits in EBR. Entry ``b mod 4096`` holds the
SRAM address of the first word whose bin is ``b`` or later, where the bin of
an event time is::

   bin = {slot[23:0], time div 4000}      (28 bits, 16 bins per slot)

and the bin of a marker is that of time 0 in its slot. A bin is 400 ns, and
4,096 bins cover 256 slots, 1.638 ms. We cut the slot into 16 bins of 4,000
units rather than using bins of 4,096 units (409.6 ns), because then the bin
number is the slot number with four more bits. It wraps together with the
24-bit slot, and no multiplication by 64,000 is needed. The coverage stays
above the required 1 ms.

The writer keeps the newest bin that the index holds. When a word belongs to a
newer bin, every entry from the next bin up to the word's own bin is written
with the word's address, one entry per cycle, and the word follows in the
cycle of the last entry. Index writes use no SRAM cycle. A word more than
4,095 bins ahead, or the first word after a reset, starts the index again. It
sets the oldest valid bin to its own, so that older accepts are reported as
too old instead of reading stale entries. A word in an older bin than the
newest leaves the index alone.

At 100 M writes/s the SRAM wraps after 5.2 ms, far longer than the 1.638 ms
that the index covers, so every address in the index still holds its word.

ZBT controller
--------------

Every ``sys_clk`` cycle is a read, a write or a deselect. ``adv_ld``, ``cke_n``,
``oe_n`` and ``bw_n`` are held low, so there are no bursts, and the ZBT part
switches its own outputs off for writes. The timing below is counted from the
cycle in which the arbiter grants the access.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write
     - Read
   * - 0
     - grant
     - grant
   * - 1
     - command register
     - command register
   * - 2
     - address on the pins, SRAM clock edge ``n`` in mid-cycle
     - same
   * - 3
     -
     - SRAM drives the data after edge ``n + 1``
   * - 4
     - data on the pins and their tristate registers on, taken at edge ``n + 2``
     - input register samples at the end of the cycle
   * - 6
     -
     - word available to the readout

``sram_clk`` is ``sys_clk`` inverted, made by an ODDRX1F with ``D0 = 0`` and
``D1 = 1``, so the SRAM samples every output of ours in the middle of its 8 ns
window. Addresses, controls and write data leave through ODDRX1F cells with
equal inputs, which act as output registers in the I/O tile, and read data
enters through IDDRX1F cells of which only ``Q0`` is used. Each DQ pin has its
own tristate register (``sram_dq_t``, high for off), and nextpnr places it in
the pin's I/O tile, so our drivers turn on and off with the clock to pad of
the data rather than through the fabric. The module ``tristate_register``
carries the ``syn_useioff`` attribute, and ``flow/synth.sh`` keeps it as a
level of its own, because synthesis would otherwise merge the 36 equal
registers into one that cannot be packed. The registers power up off.

Writes have priority. A read that has waited seven cycles blocks the next
write. A deselect separates every turn of the bus in either direction, and
both are on by default:

* A read never follows a write directly (``WRITE_READ_GAP``). Our write data
  drivers stay on for half a clock after the SRAM has taken the data, and a
  read in the next cycle would let the SRAM drive against them.
* A write never follows a read directly (``READ_WRITE_GAP``). The SRAM lets go
  of the bus up to tKQHZ after the edge that ends the read data, which is up
  to 1.4 ns after our drivers would come on for a write in the next cycle.

The margins are worked out in the document External interface timing (section
SRAM). A write held back for the turn after a read also keeps the next read
out of that cycle, which stays idle. Otherwise a stream of reads would hold
the write for ever. The turn cycle after a read does not count towards the
seven cycles of a waiting read, so a turn does not cost a write slot as well.
The readout reads an address only three cycles after its write was granted,
so it never depends on the SRAM forwarding a pending write.

The slot pattern changed with the read-to-write gap in these ways, and in no
others:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Without the read-to-write gap
     - Now
   * - writes only, or reads only
     - one access every cycle
     - same
   * - one read among writes
     - write, deselect, read, write
     - write, deselect, read, deselect, write
   * - writes at full rate with a read always waiting
     - 7 writes, deselect, read (9 cycles, writes 97.2 M/s, reads 13.9 M/s)
     - 7 writes, deselect, read, deselect (10 cycles, writes 87.5 M/s, reads 12.5 M/s)
   * - a write waiting behind a read
     - in the next cycle
     - one cycle later, and the longest wait of a write is three cycles
   * - a read waiting behind writes
     - at most 8 cycles
     - at most 9 cycles (the extra one is the turn after an earlier read)

The controller takes no request while it is in reset, and it grants a request
that waits as its reset ends in the first cycle after the reset.

Accept frames
-------------

This frame format is ours to propose and is an assumption until the trigger
side confirms it. The accept pair idles low and sends one bit per 40 MHz
experiment clock, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 1
     - start bit, high
   * - 24
     - event slot
   * - 16
     - event time in slot, 100 ps, 0 to 63,999
   * - 5
     - trigger type
   * - 8
     - CRC-8, polynomial 0x07, initial value 0x00, over the 45 bits above

A frame is 54 bits, so frames are at least 1.35 us apart, and a start bit may
follow the last CRC bit directly. The line is sampled with ``exp_clk`` and
passes two flops before the decoder, because its board phase is not known.
A frame with a bad CRC or a time above 63,999 is dropped and counted as a CRC
error. Good frames cross to ``sys_clk`` in a 16-entry ``dc_fifo`` with two
output registers behind it. Up to 18 good frames wait behind the one being
read out, and a further one is dropped and counted as lost.

Readout
-------

For an accept at event time ``T`` the window is ``[T - before, T + after]``,
with both limits in 100 ps units from the configuration. The limits are read
when the readout starts on the accept, so a change applies to accepts still
queued. The limits are at most 63,999 (larger settings are clamped), so the window start and end are at most
one slot away from ``T``. The defaults are 100 each side (10 ns). The hits of
one event lie within the 1.5 ns grouping window, so 10 ns leaves room for the
time spread of the TDCs and still holds only 0.8 unrelated hits on average at
40 Mhits/s.

The readout handles one accept at a time:

1. It works out the window and the bin ``s`` of the window start.
2. It waits until the index holds ``s``. An accept is too old when ``s`` is
   older than the oldest valid bin or more than 4,093 bins behind the newest,
   and then gets a header-only record with the too-old status. The entry is
   not taken in a cycle in which a restart writes the index, because that
   write can land on the entry being read. The accept then waits a cycle and
   is judged against the new oldest bin.
3. It reads the index entry and reads the SRAM forward from there, up to eight
   reads in flight, and never past the writer's committed address.
4. Markers set the current slot. Hits before the window are skipped, hits in
   the window go into the record, and the first hit or marker past the window
   ends the stream. The reads already in flight are dropped.
5. If the reads catch up with the writer, it waits for more words. After
   131,072 cycles (1.05 ms) from the accept the record is closed with the
   timeout status and the hits found so far.
6. The header is written into the place kept for it and the record is
   committed. At most 255 hits are kept, and the truncated status marks a
   record with more.

Records wait in a buffer of 512 entries of 64 bits (two EBR). A new accept is
started only when 256 entries are free, so a record always fits. The byte
stream only ever sees whole records.

The readout uses only the SRAM slots that the writer leaves free. With the
default window an accept costs about 12 reads (the bin start is on average
200 ns before the window, plus the first word past the window and the
dropped reads in flight), which is 1.2 M reads/s at 100 kHz. A window of
several microseconds during a full-rate episode gets only the guaranteed one
slot in ten and then falls behind the accepts.

Readout records
---------------

A record is an 8-byte header followed by 7 bytes per hit, all fields big
endian. ``readout_first`` marks the first header byte and ``readout_last`` the
last byte of the record.

.. list-table::
   :header-rows: 1

   * - Header bytes
     - Content
   * - 0 to 2
     - event slot of the accept
   * - 3 to 4
     - event time of the accept
   * - 5
     - trigger type in bits 4:0, zero in 7:5
   * - 6
     - status: too old in bit 0, timeout in bit 1, truncated in bit 2, zero in 7:3
   * - 7
     - hit count, 0 to 255

.. list-table::
   :header-rows: 1

   * - Hit bytes
     - Content
   * - 0
     - link in bits 7:6, TDC flags in 5:3, zero in 2:1, channel bit 8 in bit 0
   * - 1
     - channel bits 7:0
   * - 2 to 4
     - slot
   * - 5 to 6
     - time in slot

For example, an accept at slot 0x000123, time 40,000 (4 us), trigger type 3,
with one hit on link 2, channel 300, flags 0, at time 39,990, gives the 15
bytes ``00 01 23 9C 40 03 00 01 81 2C 00 01 23 9C 36``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Direction
     - Meaning
   * - ``hit_valid``, ``hit_ready``, ``hit``
     - ``group_clk``
     - in, out, in
     - merged hits, ``rich_pkg::merged_hit_t``
   * - ``slot_mark``
     - ``group_clk``
     - in
     - marker transfer, slot and damage on ``hit``
   * - ``accept_in``
     - ``exp_clk``
     - in
     - accept pair after its input buffer
   * - ``cfg``
     - ``sys_clk``
     - in
     - ``window_before``, ``window_after`` (``buffer_pkg::buffer_config_t``)
   * - ``sram_*``
     - ``sys_clk``
     - out, ``sram_dq_in`` in
     - SRAM pins, ``sram_dq_t[i]`` high turns the BB cell of DQ pin ``i`` off
   * - ``readout_valid``, ``readout_ready``, ``readout_data``, ``readout_first``, ``readout_last``
     - ``sys_clk``
     - out, in, out, out, out
     - record bytes to port B
   * - ``counters``
     - ``sys_clk``
     - out
     - ``buffer_pkg::buffer_counters_t``

Two parameters exist for special builds. ``IO_CELLS = 0`` replaces the I/O
cells by fabric registers of equal latency, which is only for out-of-context
place and route, where no pads exist. ``WRITE_READ_GAP = 0`` lets a read
follow a write directly, and ``READ_WRITE_GAP = 0`` a write follow a read.
Both exist only for the testbench runs that must fail.

Counters
--------

All counters are in ``sys_clk`` and cleared by its reset. The two counts from
``exp_clk`` come over in Gray code and are cleared by the ``exp_clk`` reset.

.. list-table::
   :header-rows: 1

   * - Counter
     - Bits
     - Counts
   * - ``hits_written``
     - 32
     - hit words written to the SRAM
   * - ``markers_written``
     - 32
     - marker words written to the SRAM
   * - ``accepts``
     - 32
     - accepts taken by the readout
   * - ``crc_errors``
     - 16
     - accept frames with a bad CRC or time
   * - ``accepts_lost``
     - 16
     - good frames dropped at a full accept FIFO
   * - ``too_old``
     - 16
     - records with the too-old status
   * - ``timeouts``
     - 16
     - records with the timeout status
   * - ``truncated``
     - 16
     - records with more than 255 hits
   * - ``fifo_peak``
     - 13
     - highest write FIFO level seen from ``sys_clk``

Resets
------

.. list-table::
   :header-rows: 1

   * - Domain
     - What its reset alone does here
   * - ``group_clk``
     - clears the intake and flushes the write FIFO. Hits still in the FIFO are
       lost. ``hit_ready`` is low during the reset, and the first hit after it
       gets a marker.
   * - ``exp_clk``
     - clears the decoder and its counts and flushes the accept FIFO. A frame
       in progress and queued accepts are lost.
   * - ``sys_clk``
     - clears the writer, index, controller and readout and flushes both
       FIFOs. The write pointer restarts at address 0, the index starts again
       with the first word, records not yet sent are lost, and accepts for times
       before the reset get the too-old status. ``hit_ready`` is low during the
       reset because the FIFO's write side is flushed too.

A write whose data cycle falls into a ``sys_clk`` reset is left undriven on
the bus. It hits an address that the writer reuses after the reset. The
controller grants nothing while ``sys_clk`` is in reset, even to a request
that is up, and grants a write that waits as the reset ends in the first
cycle after it.

Rates and sizes
---------------

The SRAM offers 125 M slots/s, and the plan counts 70% of them, 87.5 M/s, as
usable. A read among writes costs three slots (deselect, read, deselect),
while runs of writes or of reads cost one slot per word. At the nominal rates
the writes need 40 M hits/s and 0.16 M markers/s. The readout reads 2 M
words/s at the rate of the specification and about 4 M/s by the plan's count
of 40 words per accept. Even if every read stood alone between writes, the
slots needed would be:

.. list-table::
   :header-rows: 1

   * - Case
     - Writes
     - Reads x 3
     - Slots
     - Share of 125 M/s
   * - nominal, 2 M reads/s
     - 40.16 M/s
     - 6 M/s
     - 46.2 M/s
     - 37%
   * - nominal, 4 M reads/s
     - 40.16 M/s
     - 12 M/s
     - 52.2 M/s
     - 42%
   * - full-rate episode, 4 M reads/s
     - 100 M/s
     - 12 M/s
     - 112 M/s
     - 90%

The nominal load stays well inside the 87.5 M usable slots. In the episode
the writes and isolated reads still fit in the 125 M slots, so the write FIFO
only holds what arrives in bursts. A readout that wants the bus in every
cycle (a wide window during the episode) leaves the writes 7 slots in 10,
87.5 M/s, and the FIFO then grows by at most 12.5 M words/s. Over the 102 us
of the episode that is 1,275 words, against 4,096 (the plan's count for
87.5 M/s was 1,683). The testbench measures the peak (see `Verification`_).

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - EBR
   * - write FIFO
     - 4,096 x 36
     - 9
   * - time index
     - 4,096 x 19
     - 5
   * - record buffer
     - 512 x 64
     - 2
   * - accept FIFO
     - 16 x 45
     - none, LUT RAM

The write FIFO and the index are built from block RAMs of 4,096 x 4, one per
four bits of the word, so no multiplexer follows them, and every block RAM is
read through its own output register (see `Implementation`_). The FIFO takes
one EBR more than eight of 512 x 36 would. The 16 EBR are four over the
estimate of 12 for this unit. The index could move to 2,048 bins of 800 ns to
save two of them.

Interface timing
----------------

The timing of the SRAM pins, with its assumed figures, is worked out in the
document External interface timing (section SRAM), which also covers both bus
turns. Every path there has positive slack at the fast and the slow corner.
The weakest is the read data hold at the FPGA, 0.1 ns at the fast corner.
Before the read-to-write gap, a write right after a read turned our drivers
on up to 1.4 ns before the SRAM let go of the bus.

Verification
------------

Two testbenches in ``tb/buffer`` share a C++ model of the SRAM
(``zbt_sram.h``), which the top-level testbench uses too. The model takes
commands at the rising edge of the ``sram_clk`` pin, takes write data two
edges later, and drives read data only within its valid window after the next
edge, shifted by the clock and trace delays of its corner. Outside that window
it drives a pattern that no SRAM word of ours can equal, so a capture on the
wrong edge fails. It reports write data that is not driven, or not driven for
tS before and tH after the SRAM's edge, data driven outside a write cycle, a
read that directly follows a write, and every overlap of the SRAM's drive
window (from tKQLZ after the edge that starts a read's data to tKQHZ after
the edge that ends it) with ours (from the tristate registers' clock to pad).
A drive counts until one trace delay after it ends. The corners are those of
the document External interface timing: typical, fast, slow, and the mixed
``early_enable`` and ``late_enable``.

The latency buffer testbench runs ``latency_buffer`` with the three clocks at
slightly detuned frequencies. It drives about 60,000 hits with slot markers
(some left out on purpose, some slots empty), a 110 us episode at one hit per
``group_clk`` cycle, accepts at 100 kHz of which 3% are corrupted and 5% are
older than the index, a reset of each domain alone in mid-traffic with a
transfer attempted in the first cycle after it, windows of 10 ns, 300 ns and
3 us with a stalling readout port, a slot number wrapping past 2^24, time
running five times faster than the index span, and an accept past the last
hit that must time out. Every record is checked hit by hit against the hits
that the bench handed over. Records whose window holds hits near a reset of
the write path only need to hold a subsequence of them. A record for a window
of 10 ns must leave within 30 us of its accept frame, also during the
full-rate episode, which is how the bench catches a readout that is starved
by the writes.

The controller testbench (``zbt_tb.cpp``) runs ``zbt_controller`` alone, with
random reads and writes over 64 addresses at several loads, so every kind of
turn occurs, and a phase with a write and a read requested in every cycle. It
checks every returned word against the last write granted before its read,
the read latency of six cycles, that no read follows a write and no write a
read in the next cycle, that a cycle stays idle only for a turn, and that a
write waits at most 3 and a read at most 9 cycles. Seven times (at power-up
and in six resets in mid-traffic) a write is requested in the last cycle of a
reset. It must be granted in the first cycle after the reset and is read back
at once. No grant may come during a reset, reads in flight at a reset return
nothing, and a write granted in the cycle before a reset may or may not reach
the SRAM.

``make tb-buffer`` runs both benches at the five corners (seeds 1 to 5) and the
latency buffer once with ``WRITE_READ_GAP = 0``, where reads right after
writes and their contention are allowed, to show that the rest still works.
It then runs the latency buffer bench twice with ``--first-accept``, which
sends one accept for the third slot of the traffic while the readout still
waits for the first SRAM word, after power-up and again after a ``sys_clk``
reset. The start slots are 0xb84df8 and 0x52e6cf, each also with 2^23 added,
and every record must be a normal one with all hits of its window.
``make tb-buffer-planted`` runs four cases that must fail, each with its own
report: a board a whole clock slower than budgeted (``--corner broken``),
``WRITE_READ_GAP = 0`` without the allowance, the controller with
``READ_WRITE_GAP = 0`` at the ``early_enable`` corner, and a bench that
requests the write one cycle after the reset has ended
(``--plant-late-request``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - latency buffer, seeds 1 to 5 at the typical, fast, slow, ``early_enable`` and ``late_enable`` corners
     - pass (6,704, 17,698, 19,076, 17,351 and 24,526 checks), write FIFO peak 163 to 971 words, merger stalled 1 to 3 cycles, all for missing markers
   * - controller, seeds 1 to 5 at the same corners
     - pass (79,088 to 79,121 checks), longest wait of a write 3 cycles and of a read 9
   * - latency buffer with ``WRITE_READ_GAP = 0``, reads after writes allowed
     - pass, 6,704 checks
   * - seeds 10 to 40, latency buffer, all five corners
     - pass, 155 runs (5,648 to 28,116 checks)
   * - seeds 10 to 40, controller, all five corners (before the intake change below)
     - pass, 155 runs (78,993 to 79,140 checks)
   * - the four planted cases
     - each fails with its report
   * - the controller before the read-to-write gap (latency buffer testbench, seed 1, the model with the figures above)
     - overlaps of 0.1 ns (fast), 0.5 ns (typical), 0.7 ns (slow) and 1.2 ns (``early_enable``, seed 4) at read-to-write turns, reported and failed. ``late_enable`` passed.

The latency buffer rows are those of d527120, where the intake takes its
transfers a cycle later. The bench draws its traffic from what the port
takes, so the check counts differ from those of earlier commits for the same
seed. The controller is unchanged by d527120. Before the read-to-write gap
the write FIFO peaked at 36 to 80 words in the same runs. The higher peaks now come from the windows of 3 us in the full-rate
episode, where the readout wants the bus in every cycle and the writes get
7 slots in 10 (see `Rates and sizes`_). The testbenches do not model the
SRAM's forwarding of pending writes (our reads never need it), bursts, or
byte writes.

Implementation
--------------

The unit alone is built by ``flow/ooc_buffer.sh <grade> <seed>``. It
synthesizes ``latency_buffer`` with ``IO_CELLS = 0``, reading the sources as
``flow/synth.sh`` does (``synth_ecp5 -nowidelut``), and places and routes it
with ``nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer
static``. The pre-pack script ``flow/ooc_buffer_clocks.py`` sets ``sys_clk``
to 167 MHz, ``group_clk`` to 133 MHz and ``exp_clk`` to 53 MHz, a third above
each clock. Out of context the tristate control is a fabric register. The
table gives the Fmax of each run, before the changes below (303ebe8) and
with them (RTL of fc23e9a).

.. list-table::
   :header-rows: 1

   * - Grade
     - Design
     - Seed
     - ``sys_clk``
     - ``group_clk``
     - ``exp_clk``
   * - 7
     - 303ebe8
     - 1
     - 155.62 MHz, fails 167
     - 155.96 MHz
     - 176.52 MHz
   * - 7
     - 303ebe8
     - 2
     - 154.37 MHz, fails 167
     - 167.79 MHz
     - 168.04 MHz
   * - 7
     - fc23e9a
     - 1
     - 179.18 MHz
     - 156.27 MHz
     - 168.44 MHz
   * - 7
     - fc23e9a
     - 2
     - 173.04 MHz
     - 182.18 MHz
     - 155.23 MHz
   * - 7
     - fc23e9a
     - 3
     - 167.36 MHz
     - 167.20 MHz
     - 158.43 MHz
   * - 8
     - 303ebe8
     - 1
     - 187.27 MHz
     - 171.06 MHz
     - 183.62 MHz
   * - 8
     - 303ebe8
     - 2
     - 195.47 MHz
     - 169.72 MHz
     - 208.77 MHz
   * - 8
     - fc23e9a
     - 1
     - 204.88 MHz
     - 192.05 MHz
     - 187.27 MHz
   * - 8
     - fc23e9a
     - 2
     - 198.61 MHz
     - 184.60 MHz
     - 182.95 MHz

On fc23e9a every clock meets its target in every run. Seed 3 of grade 7 was
not run on 303ebe8, and on fc23e9a it clears 167 MHz by only 0.36 MHz.

On grade 7 a block RAM without its output register takes 5.05 ns from clock
to data, which leaves less than 1 ns for the route at 167 MHz. Before the
changes the slowest ``sys_clk`` path of both seeds was such an output going
straight into a fabric register (a write FIFO slice on seed 1, a time index
slice on seed 2, 6.43 and 6.48 ns). Synthesis does not infer the output
register, so every block RAM of the unit is now instantiated through
``block_ram``, a ``DP16KD`` with ``REGMODE = "OUTREG"``, and its output
register takes the place of the fabric register:

* The write FIFO is ``write_fifo``, the ``dc_fifo`` scheme with nine 4,096 x 4
  slices. The read takes the word on ``fetch`` and the output register on
  ``mem_take``, as the two registers of ``dc_fifo`` did.
* The time index reads in every cycle, and its output register replaces the
  register in which the readout held the entry for LOAD.
* The record buffer is two block RAMs of 512 x 36, read on ``fetch`` and held
  on ``ram_take``.

With the output register, clock to data is 0.84 to 0.86 ns. Every word
comes out in the same cycle as before. The paths that came next were cut as
well, again without changing a cycle at the ports:

* ``write_fifo`` keeps the next read pointer in a register, so the
  word-present flag and the Gray copy do not wait for an increment.
* Yosys builds a compare such as ``a > b`` as a carry chain with a LUT tree
  over the difference bits behind it, while the borrow of a subtraction is the
  chain alone. The bin compares of ``time_above`` and the window compares of
  a returned word are now written as borrows.
* The writer's two bin equalities (``stage2_adjacent`` and
  ``stage2_forward``) and the readout's record pointer compares are built from
  kept two-bit pieces.
* A header entry carries a spare bit that marks a record without hits, so
  that the byte stream no longer tests the hit count behind the record
  buffer output.
* The start bin follows the window start in every cycle, without an enable.
  The start holds from WINDOW until the next accept, so the bin is the one
  that FIND_BIN took before.

The slowest ``sys_clk`` paths left on grade 7 are 5.6 to 6.0 ns long and no
longer share a cause. They are the FIFO peak compare (seed 1) and the
writer's advance into the enables of its stages (seeds 2 and 3), four to six
LUT levels whose routes take 0.6 to 1.4 ns each.

Earlier rounds had cut the logic paths in several places, with the same
records, counts and order of SRAM accesses:

* The time compares of the bin of a word are made as it enters the writer's
  skid buffer, and their thermometer code waits beside the word, so stage 1
  only encodes it (``time_above`` and ``bin_of_above`` in ``buffer_pkg``).
* The writer's common advance enable is worked out from the registers behind
  the write grant (the controller's starved flag is a port of its own,
  ``write_held``), one LUT deep instead of three.
* The time compares of a returned word are made as it enters the first
  stage of the readout, and the commit compares of the read stream are built
  from kept two-bit pieces.
* The window arithmetic is spread over IDLE and WINDOW. The clamped window
  limits are registered, so a new setting applies one cycle later.
* The room test of the record buffer is registered before the accept ready,
  which therefore waits for a second IDLE cycle after a header.
* The peak compare of the FIFO level is registered before ``fifo_peak`` takes
  the level, so the peak follows one cycle later. While a raise is pending,
  its level stands in for the peak in the compare, which keeps the result the
  running maximum.
* The write FIFO and the time index are built from 4,096 x 4 slices, so no
  multiplexer follows a block RAM. The readout never takes an index entry in
  a cycle in which a restart writes the index, and a record is sent only
  after its commit, so no block RAM of the unit is read and written at one
  address at once.
* The Gray decodes and the slot compare of the intake are built from kept
  pieces. Several enables come from registers worked out a cycle ahead: the
  word-present flags, the writer's restart and forward decisions, the
  readout's timeout flag and hit limit, and the index reach test, made as the
  sign of the distance to the bin 4,094 after the window start (one more
  state, ``SETTLE``, per accept).

``make tb-buffer`` and ``make tb-buffer-planted`` pass on fc23e9a with the
check counts and write FIFO peaks listed in `Verification`_, the same as
before the output registers. The runs with seeds 10 to 40 were not repeated.

.. list-table::
   :header-rows: 1

   * - Resource
     - 303ebe8
     - fc23e9a
   * - LUT4
     - 1,218
     - 1,238
   * - CCU2C
     - 573
     - 605
   * - LUT4 equivalents (LUT4, two per CCU2C and DPR16X4)
     - 2,388
     - 2,472
   * - flip-flops
     - 2,347
     - 2,241
   * - EBR
     - 16
     - 16
   * - LUT RAM (DPR16X4)
     - 12
     - 12

Slot mark path
~~~~~~~~~~~~~~

In the whole design the merger and the write FIFO sit on opposite sides of
the die. On seed 3 of release 1.0 (381b41e) ``group_clk`` reached 92.58 MHz
against 100 on a path from the merger's slot mark and the intake's slot
compare into the reset input of ``fifo_data``, 1.76 ns of logic and 9.04 ns
of routing, 5.04 ns of it in one net. Synthesis had turned the constant bits
of the marker and hit words into a synchronous clear of the data register,
driven by the mark decision, and that register sat beside the FIFO's block
RAMs.

Since d527120 the intake takes every transfer into a port register
(``held``) and makes the decision from registers in the next cycle. The
marker or hit word is picked from ``written`` by ``write_marker`` behind the
last register, so the FIFO data path has no clear, and the net that has to
cross the die runs from register to register. A synthesis of ``hit_intake``
alone finds no flip-flop with a synchronous reset, against two on 381b41e.
The words and the stall of a missing marker come one cycle later (see `SRAM
words`_). ``flow/ooc_buffer.sh`` gives the figures below for the RTL before
the change (91bc0f7, which has the RTL of 381b41e) and after it (d527120).
The unit alone does not contain the merger, so the failing path itself is
not in these runs, and the whole design has not been placed and routed with
the change.

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - ``group_clk`` 91bc0f7
     - ``group_clk`` d527120
     - ``sys_clk`` 91bc0f7
     - ``sys_clk`` d527120
   * - 7, 1
     - 164.45 MHz
     - 200.52 MHz
     - 172.98 MHz
     - 172.65 MHz
   * - 7, 2
     - 159.06 MHz
     - 169.92 MHz
     - 176.52 MHz
     - 176.37 MHz
   * - 7, 3
     - 157.13 MHz
     - 187.13 MHz
     - 172.71 MHz
     - 184.84 MHz
   * - 8, 1
     - 184.43 MHz
     - 211.69 MHz
     - 209.29 MHz
     - 192.42 MHz
   * - 8, 2
     - 191.57 MHz
     - 192.83 MHz
     - 184.23 MHz
     - 206.10 MHz

Every clock meets its target in every run, ``exp_clk`` included (150.31 MHz
or more against 53). On 91bc0f7 grade 7 seed 3 ends at ``fifo_data`` from
``last_slot`` through the slot compare (1.72 ns of logic, 4.65 ns of
routing). On d527120 every ``group_clk`` path of the five runs ends in the
write FIFO's pointers and block RAM enables. The ``sys_clk`` logic is
untouched, and its figures move by placement alone (on grade 8 seed 1 the
path is the readout's start bin compare). The unit has 1,169 LUT4 and 2,253
flip-flops at its top level, against 1,238 and 2,220.
