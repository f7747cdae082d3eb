Grouper and dispatcher
======================

The grouper takes the merged, mapped hit stream in ``group_clk`` and cuts it
into events by the window rule of the specification (section Grouping). The
hits of an event go straight into the input queue of one fit engine while the
event is still open, so the stream never waits for an event to be copied. We
pick the engine when the event opens, reserve the place of its header in that
queue, and write the header into the reserved place when the event closes.
The event is then committed, which makes the whole record visible to the
engine in ``fit_clk``, and its metadata is sent to the primitive builder. A
group that is too small is rolled back instead and leaves no trace in the
queue. With this scheme the unit takes one hit in every ``group_clk`` cycle,
including the cycles in which one event closes and the next one opens.

The top module is ``group_unit``. It holds the grouper, the dispatcher with
the eight engine queues, and the dual-clock FIFO that carries the metadata to
``fit_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``group_clk``, ``group_rst``
     - in
     -
     - grouping clock (100 MHz) and its reset, asserted asynchronously and
       released synchronously
   * - ``cfg``
     - in
     - ``group_clk``
     - ``group_config_t``. The unit uses ``window`` (100 ps units) and
       ``min_hits``. The other fields belong to the merger.
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - ``group_clk``
     - handshake of the hit input. ``hit_ready`` depends on registers only
       and is low while ``group_rst`` is asserted and in the first cycle
       after it.
   * - ``hit``
     - in
     - ``group_clk``
     - ``merged_hit_t``. The unit uses ``slot``, ``tdc_time`` and ``damage``.
   * - ``hit_x``, ``hit_y``
     - in
     - ``group_clk``
     - photodetector coordinates of the hit, signed, P/64
   * - ``hit_stamp``
     - in
     - ``group_clk``
     - arrival stamp of the hit's slot (timebase bits 23:0)
   * - ``hit_stall``
     - in
     - ``group_clk``
     - high while the merger holds its output back
   * - ``fit_clk``, ``fit_rst``
     - in
     -
     - fit clock (75 MHz) and its reset
   * - ``engine_data[e]``, ``engine_valid[e]``, ``engine_ready[e]``
     - out, out, in
     - ``fit_clk``
     - read port of the input queue of engine ``e``, show-ahead. A word is
       taken in a cycle with valid and ready both high.
   * - ``meta``, ``meta_valid``, ``meta_ready``
     - out, out, in
     - ``fit_clk``
     - ``event_meta_t`` of every committed event, in event number order,
       show-ahead
   * - ``counters``
     - out
     - ``group_clk``
     - ``group_counters_t``, see `Counters`_

``group_counters_t`` is defined in ``group_pkg``. Hits are expected in
non-decreasing event time order, as the merger delivers them.

Grouping
--------

A hit opens an event when no event is open or when it lies outside the window
of the open one. The window is taken from the opening hit over the full event
time, so an event can span a slot boundary. We carry with every hit its time
after the previous hit of the stream (saturated when the slots are more than
one apart) and keep the time left in the window of the open event, so the
window test is a single comparison. A hit lies inside the window when its
event time is at most ``window`` after the opening hit's. For example, with
the default window of 15, hits at times 100, 108 and 115 of one slot form one
event and a hit at 116 opens the next. A hit at time 63,990 opens an event that
takes a hit at time 4 of the next slot.

An event keeps its first 64 hits. A further hit inside its window is dropped,
counted in ``dropped_hits``, and the event is flagged truncated. The window
still runs from the opening hit, so a dropped hit does not extend the event.

When an event closes with fewer than ``min_hits`` hits, it is counted in
``noise_groups``, rolled back from its queue and gets no event number. Every
other event gets the next 16-bit event number (0 after ``group_rst``,
wrapping), so event numbers come out in order and without gaps.

An event closes when a hit outside its window arrives, or when no hit has
arrived for two slot periods, the lateness limit and 184 cycles of margin
(1,664 ``group_clk`` cycles or 16.64 us at the default limit, 2,103 cycles at
the largest valid limit of 639). The pause rule is needed because the last
event before a quiet period would otherwise wait for the next hit. The pause
must outlast the longest gap that the merger leaves between two slots in
normal operation. A slot is released only once its last burst has committed,
and a full burst takes a slot period on the pins. After a light slot, which
is released soon after its SOBs, the next slot can therefore follow two slot
periods and the lateness limit later, when one of its links sends a full
burst with its SOB at the limit (14.8 us at the default limit). The margin
covers the spread of the boards' delays and the commit of the last burst, so
an event that spans a slot boundary is not cut by the pause. A limit of 2,048
cycles or more, which is not valid, gives a pause of 4,096 cycles.

The pause starts again in every cycle in which ``hit_stall`` is high, because
a stall can hold the rest of an open event back for much longer. For example,
the latency buffer takes nothing during a ``sys_clk`` reset (33 us), so the
merger stalls a few words into the reset and the remaining hits of the open
event arrive when it ends. An event with nothing more behind the stall closes
one pause after the stall ends, or earlier at a hit outside its window.

The event time is the opening hit's slot and time, and the arrival stamp is the
opening hit's ``hit_stamp``. The damage mask is the OR of the damage masks of
the hits that the event keeps.

Engine queues
-------------

Each engine has a queue of 512 words of 36 bits in one EBR. The queue takes
the record of an event in the format of the specification (section Engine
queue words): a header, then the hits in arrival order, the last one tagged
``01``. The header of a whole event carries ring index 0, ring count 0, the
number of hits (1 to 64) and the event number. Bits 33:32 of every hit word
are zero. A record of ``n`` hits uses ``n + 1`` words.

The read side shows a record only after it is committed, because the commit
pointer, not the write pointer, crosses into ``fit_clk`` (in Gray code). A
record therefore never appears in part, and a noise group never appears at
all. An engine can read the header of a record about four ``fit_clk`` cycles
after the commit.

Inside the unit the hits are held back by one cycle so that the last one can
be tagged when the event closes, and the header is written one cycle after the
last hit. An engine queue has a single write port, so the next event must not
open in the queue whose header is still to be written.

The grouper addresses the queues one-hot, with a write, a reservation and a
close select for each engine. The close request (commit or rollback) leaves
the grouper one cycle ahead of its header word. Each queue registers every
command and data word on its way in, beside its own pointers, and the close
request once more before it moves them. In the whole design the grouper is
placed far from most of the queues, so the route from the grouper to a queue
runs from register to register, and no decision of the grouper has to reach
a distant queue in the cycle in which it is made.

Dispatch
--------

The new event goes to the engine whose queue has the most free space, the
lower engine number first on a tie, but never to the engine of the event that
closes in the same cycle. The free space of the eight queues is ranked in a
registered tree that yields both the best queue and the runner-up, so the
second choice is ready when the first one is excluded.

The grouper takes a hit only while the best two queues both show at least 73
free words and the metadata FIFO shows at least 8 free places, whatever the hit
turns out to be. Otherwise the hit waits, and ``hit_ready`` falls once the
input register and the buffer of two hits behind it are full. Taking the
decision this way keeps the window test out of the path to the input buffer,
at the cost of waiting a little earlier when the queues are nearly full.

Each queue registers every command on its way in, next to its pointers,
because the grouper can be placed far from some of the queues. The free
space used for the choice is therefore up to seven ``group_clk`` cycles old,
and the read side is seen through a pointer synchronizer, so it is a lower
bound. A queue that an event opens in had at least 72 free words seven
cycles before its first write, and at most one word per cycle can have been
written or reserved since. The largest record takes 65 words, which leaves
room, so a queue never fills while an event is open. The 73-word threshold
is that bound rounded up.

The choice depends on the timing of the read pointer crossing, so a testbench
should not predict the engine of each event. What it can check is that every
event reaches exactly one engine whole, that no queue overflows, and that at
one hit per cycle with engines that always read, ``hit_ready`` stays high.

Metadata
--------

Every committed event gives one ``event_meta_t`` word, written into a 16-word
dual-clock FIFO in the same cycle as the header and the commit. The words leave
in event number order. ``stamp`` is the arrival stamp and ``damage`` the OR
described above.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Field
     - Counts
   * - ``events``
     - committed events, one per event number
   * - ``noise_groups``
     - groups rolled back for having fewer than ``min_hits`` hits
   * - ``truncated_events``
     - committed events with the truncated flag
   * - ``dropped_hits``
     - hits dropped beyond the 64th of an event

Every counter is 32 bits wide, wraps, and is cleared by ``group_rst`` only.

Resets
------

A reset of either clock domain flushes both sides of every engine queue and of
the metadata FIFO. While it lasts, the writer sees no free space and the
reader sees the queues empty.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the unit does
   * - ``group_rst``
     - Clears the grouper, the counters and the event number. Records and
       metadata in the queues are lost. An engine that was reading a record
       sees it end early, so the next word it reads is a header. The builder
       sees the event numbers start again at 0.
   * - ``fit_rst``
     - The open event is dropped whole. Its remaining hits are taken from the
       stream and discarded, so its tail does not come out as an event of its
       own. Records and metadata in the queues are lost. New events wait for
       room and then continue the event number sequence.

Events lost in a reset are not counted here. The host side counts every event
that the dispatcher sends, in group_clk and without reset, and during each
fit_clk reset takes the difference to the events that the builder finished as
the count of events lost (sys_clk counter word 26).

Timing and size
---------------

``flow/ooc_group.sh <grade> <seed>`` synthesizes the unit alone with
``synth_ecp5 -nowidelut``, keeping the domain reset copies apart as the whole
design does, and places and routes it with ``nextpnr-ecp5 --out-of-context
--placer static``. ``group_clk`` is constrained to 133 MHz and ``fit_clk`` to
100 MHz, a third above each clock. The columns marked before are the unit of
fea07f3, and those marked after the unit of e98c23f.

.. list-table:: Fmax in MHz out of context
   :header-rows: 1

   * - Grade
     - Seed
     - ``group_clk`` before
     - ``fit_clk`` before
     - ``group_clk`` after
     - ``fit_clk`` after
   * - 7
     - 1
     - 150.31
     - 152.93
     - 152.00
     - 158.50
   * - 7
     - 2
     - 152.65
     - 152.58
     - 154.13
     - 157.13
   * - 8
     - 1
     - 167.06
     - 189.61
     - 167.42
     - 180.54
   * - 8
     - 2
     - 174.43
     - 179.63
     - 184.67
     - 185.36

Every run meets both targets, before and after. The changes were made for
the whole design, where the grade 7 run of ac4e387 reached 96.93 MHz on
``group_clk`` against 100. Its worst path ran from the grouper's close
registers through the engine decode and the header select into the commit
pointer of a distant queue (``commit_next``, 10.31 ns, 6.98 ns of it routing).
The queues now register the close decision themselves (section Engine
queues). The whole design has not been placed and routed with this change.

Out of context, the worst ``group_clk`` path after the queue change was the
slot test of the arriving hit, whose two 24-bit equality compares had been
mapped to a chain of four LUTs (6.74 ns on grade 7 seed 1), and then ``flush``
through ``take`` into the load of ``next_delta`` (five LUTs). Each slot test
is now the borrow of ``(a ^ b) - 1``, a single carry chain. The time to the end
of the previous hit's slot is kept in a register, so the gap into the next slot
is one addition, and the shift of the skid buffer selects ``next_delta`` in the
last LUT. The worst paths are now the window test into ``in_window`` (6.58 ns
on grade 7 seed 1, 2.58 ns of it logic) and, on grade 8 seed 2, the delta of
the input register (``arrival``) into ``next_delta``. ``fit_clk`` is set by the queue EBR read,
whose clock-to-output of 5.05 ns on grade 7 feeds the output register
directly.

Synthesis gives 1,809 LUT4, 411 carry cells, 22 TRELLIS_DPR16X4 (the metadata
FIFO), 2,475 flip-flops and 8 EBR, against 1,752 LUT4, 376 carry cells and
2,480 flip-flops before. Most of the logic sits in the eight queues. Each needs
a 36-bit multiplexer between the hit and the header write, because a header
and a hit of the next event are written in the same cycle into different
queues.

The side-by-side testbench ``tb/group/compare.sh`` runs the unit of an earlier
revision, taken from git, and the present one on the same random hit stream.
The stream has random windows and minimum hit counts, slot crossings, idle
closes, resets of either domain and engine back pressure. The testbench
requires the same ``hit_ready``, counters and event outputs in every
``group_clk`` cycle and the same engine words and metadata in every
``fit_clk`` cycle. Against fea07f3 all 18 runs (seeds 1 to 6 at 0, 50 and 97%
back pressure) pass. ``PLANT=1`` spoils one engine word, which it must report.

An earlier round (056f965) made the two changes below, which took ``group_clk``
on grade 8 from 145.9 to between 159.2 and 173.9 MHz, and on grade 7 from
130.1 to between 139.1 and 147.9 MHz (``flow/ooc.sh``, seeds 1 to 3).

The window test is made one cycle ahead, against the room left in the window
after the current decision (the time left plus one), so the decision starts
from a register. On grade 7 the test itself was the slowest path, with a
subtraction and a compare in series behind the skid buffer multiplexer. It is
now made for each outcome of the current cycle with one carry chain each,
and the outcome only picks the result. When the current hit joins, the next
one fits if the room exceeds the sum of both deltas, which is the sign of
``room + ~next + ~current + 1``, added in carry-save form. The delta of the
next hit is kept in a register of its own, loaded by the skid buffer rules,
and a simulation assertion checks that it always equals the next hit's.

One more path was cut. The room flags of the queues (free space of at least
73 words) are worked out beside the first merge of the ranking tree and
carried along, so no compare follows the last merge. A new window setting now applies one cycle later, and the metadata FIFO shows a
word one ``fit_clk`` cycle later (Clock and reset plan, section Dual-clock
FIFO timing). No other decision moves by a cycle.
