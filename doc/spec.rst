RICH trigger FPGA specification
===============================

The trigger FPGA is an LFE5U-85F in CABGA554. It receives photon hits from four
TDC readout boards over source-synchronous LVDS links, merges them into time
order, groups them into events, fits one or more circles to every event and
sends one trigger primitive per event over gigabit Ethernet (port A) to the
level-0 trigger processor. Every hit is also written to a 512K x 36 synchronous
SRAM that acts as a 1 ms latency buffer, and a level-0 accept reads the hits of
its event back out over a second gigabit port (port B), which also carries the
host register bus.

This document fixes the data formats, the rules that the units follow and the
sizes that follow from the required rates. The ports and registers as seen
from outside are in ``interface.rst``. The fit arithmetic is defined exactly
in ``fit.rst`` and the seed search in ``seed.rst``, because the hardware must
match the C++ model bit for bit.

Time and event time
-------------------

The experiment clock runs at 40 MHz. Time is cut into slots of 256 experiment
clock periods, 6.4 us. A slot is numbered with 24 bits and wraps after 107 s.
Within a slot, time is counted in 100 ps units from 0 to 63,999. The event
time used everywhere on the board is the 40-bit pair (slot, time), where slot
is the upper 24 bits and time the lower 16 bits.

Two event times are compared by their slot first. Slot numbers are compared
modulo 2^24 (``a`` is newer than ``b`` when ``(a - b) mod 2^24`` lies in
1 to 2^23 - 1), and this comparison is only ever applied to slots that are
known to be less than 2^23 apart. The rules below that set the merge slot
after a long outage exist so that this holds.

Hit links
---------

Physical layer
~~~~~~~~~~~~~~

Each link has four data pairs (lanes 0 to 3) and a forwarded clock pair. The
lanes run at 320 Mb/s and the forwarded clock is 160 MHz, center aligned, so
data is captured on both edges. Lane ``k`` carries bits ``8k+7`` down to
``8k`` of every 32-bit word, most significant bit first, so a word takes eight
bit times (25 ns) and a link carries at most 40 M words/s.

At the receiver the forwarded clock drives the bank's edge clock through
ECLKSYNCB, CLKDIVF divides it by two to give the 80 MHz ``link_clk``, and an
IDDRX2F on each lane delivers four bits per ``link_clk`` cycle. Every lane
has a DELAYF in front of its IDDRX2F for eye centering.

Words
~~~~~

A word is identified by its top byte, carried on lane 3.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:24
     - Bits 23:0
   * - hit
     - ``0 fff 000 c`` (bit 31 clear, 3 TDC flag bits, 3 zero bits, channel bit 8)
     - channel bits 7:0 in 23:16, time in 15:0
   * - start of burst (SOB)
     - ``0xFB``
     - slot number
   * - end of burst (EOB)
     - ``0xFC``, or ``0xFD`` when the sender dropped hits beyond 254
     - hit count in 23:16, CRC in 15:0
   * - idle
     - ``0xBC``
     - ``0xBCBCBC``

In full, a hit word is ``{1'b0, flags[2:0], 3'b000, channel[8:0], time[15:0]}``.
Its time must lie in 0 to 63,999. Every other word with bit 31 set is a
framing error.

The idle byte ``0xBC`` differs from its seven bit rotations, so a receiver can
find the byte boundary of every lane from idle alone. The SOB byte ``0xFB``
also differs from its rotations and from every rotation of ``0xBC``, so the
receiver can also find the word boundary from the top byte of a start of burst
(see the realignment rule below).

CRC
~~~

The EOB carries CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the SOB word and every hit word of the burst,
each word fed most significant bit first. The EOB hit count must equal the
number of hit words received. A CRC or count mismatch makes the burst bad.

Bursts and slots
~~~~~~~~~~~~~~~~

Every TDC board sends exactly one burst per slot, even an empty one, starting
at a fixed delay after the slot closes. A burst is a SOB, at most 254 hit
words and an EOB, so a full burst is 256 words and fills its 6.4 us slot
exactly. Between bursts the link sends idle. Within a burst the hits are in
non-decreasing time order.

A board with more than 254 hits in a slot sends the first 254 and sets the
overflow code ``0xFD`` in the EOB. The receiver counts overflow bursts and
sets the damage bit of that slot.

The four links at full rate carry 4 x 254 hits per 6.4 us, which is
158.75 Mhits/s. The requirements give 160 Mhits/s for link bursts. That is the
raw word rate of four links (4 x 40 M words/s), and the difference is the cost
of the two framing words in each burst. Every buffer on the board is sized for
160 M words/s.

Receiver rules
~~~~~~~~~~~~~~

The receiver writes the hits of a burst into its link queue as they arrive and
commits the burst at a good EOB, so that the merger only ever sees whole,
checked bursts. The queue entry formats are given under `Link queues`_.

Slot sequence
  A link that is up expects slot ``last + 1``, where ``last`` is the slot of
  its previous committed burst. The expected slot, not the received number, is
  used for a bad burst. The lateness tracker sees only the received number,
  so a bad burst whose SOB number was damaged never arrives for its expected
  slot. It is dropped as late when the merger decides the slot after the
  slot's timer has run out, and taken with its damage bit when the merger
  decides earlier, which gives the same damage mask. A burst whose SOB carries
  another number is handled as follows: with a bad CRC it is a bad burst of the
  expected slot, and with a good CRC the link restarts its sequence at that
  number, as at a rejoin. One bit error in a SOB therefore costs exactly one
  burst of that link.

Order check
  Of two hits out of time order in a burst, the lower is dropped when it is
  also lower than the last hit written, and otherwise the one before it. Either
  way one hit is dropped and counted, and the slot's damage bit is set, so one
  bad word costs one hit and the queue stays in time order. For hits 1000,
  2000, 1995, 3000 the receiver writes 1000, 1995, 3000, and for 5000, 100,
  6000 it writes 100, 6000.

Bad burst
  On a bad CRC, a bad count or a framing error inside the burst, the hits of
  the burst are rolled back, and a header carrying the expected slot and the
  damage bit is committed. The merger therefore still sees the slot and does not
  wait for it. A link that has no committed slot yet (just after reset or a
  rejoin) drops a bad burst without a header.

Queue full
  A hit that finds the link queue full is dropped and counted, and the slot's
  damage bit is set.

Link down
  A link is down after a framing error outside a burst, after four framing
  errors within one slot, or when ``group_clk`` sees no edge of ``link_clk``
  for 1 us (programmable). The receiver is then reset. Its open burst is
  rolled back, but the bursts that it committed stay in the queue and are
  merged, because the queue write pointers are kept through a link reset.

Realignment
  Out of reset the receiver searches the eye of every lane, finds the byte
  boundary of every lane on idle and then waits for a SOB. While a burst is
  running, consecutive full bursts leave no idle between them, so the receiver
  also searches the top byte of lane 3 for ``0xFB`` at all eight bit phases,
  keeping the lane delays and the lane-to-lane byte offsets it found on idle.
  The alignment is only trusted when the burst that follows ends with a good
  CRC, and until then nothing is committed.

Rejoin
  A link that is back up commits its good bursts as usual. The merger takes
  the link back at the first committed burst whose slot is not older than the
  merge slot while that slot is still undecided, and drops older ones. While
  the merger waits on a slot, a link that is up but not yet taken back is
  waited for like a live link. The outage therefore covers the slots from the
  last committed slot of the link to the rejoin slot, and every event in that
  range carries the link's damage flag. The other three links and the device
  configuration are not touched.

Lateness
  The merger starts a 2 us (programmable) timer at the first SOB of a slot from
  any link that is live and in sequence, following the timer chain of the merge
  rules below. A live link whose SOB for that slot
  has not arrived when the timer expires is left out of the slot. Its late
  burst is dropped by the merger and counted, and the events of the slot carry
  the link's damage flag. A rejoining link's SOB starts no timer but counts as
  arrived, and ``link_up`` rises before the receiver reports its first SOB
  after a realignment.

Link queues
-----------

Each link has a queue of 2,048 entries of 36 bits, written in ``link_clk`` and
read in ``group_clk``. It holds whole bursts only as far as the read side can
see, because only committed bursts cross into ``group_clk``. The commit
pointer jumps by a whole burst, so a 4-bit commit number crosses in Gray code
and indexes a small file of burst end pointers. A commit reaches the read side
three ``link_clk`` cycles after the EOB, and a link reset in that time rolls it
back.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bit 35
     - Bit 34
     - Bits 33:32
     - Bits 31:24
     - Bits 23:0
   * - burst header
     - 1
     - damage
     - 0
     - hit count
     - slot
   * - hit
     - 0
     - 0
     - 0
     - hit word bits 31:24
     - hit word bits 23:0

The header is written into a place reserved at the SOB and filled in at the
end of the burst, so it is read before the hits of its burst. Only the link
queue's own reset (the ``group_clk`` domain reset) clears its pointers.

Merge
-----

The merger works slot by slot in ``group_clk`` (100 MHz). For the merge slot
``s`` every link is in one of three states: it has its header for ``s`` at
the head of its queue (it takes part), it is known to have no data for ``s``
(left out), or neither (the merger waits). A link with a newer header at the
head of its queue is left out. A header older than ``s`` is dropped with its
burst and counted, as late for a live link and as an old header for a link
that is not live. Every dropped burst is counted, also when several links drop
one in the same cycle.

A link with nothing queued is left out of ``s`` when the lateness verdict of
``s`` says it was late, or when it is silent, which means that it has sent no
SOB for two slot periods plus the lateness limit and that a timer for ``s`` or
a newer slot has run out. A link that is down is also left out once the
lateness timer of ``s`` has ended, whatever its verdict. A link counts as down
once ``link_up`` has been low for 16 ``group_clk`` cycles, whether it is live
or not, which is longer than any commit takes to cross. A live link that goes
down is no longer live, and its decision for ``s`` follows the same rule.
A board that comes back and sends its SOB for ``s`` in time therefore always
finds its link undecided. The cost is that a slot with a link down is released
only when its timer ends, at most the lateness limit after its first SOB.

Once no link is waiting, the merger delivers the hits of slot ``s`` from the
links that take part, at most one hit per cycle, always the one with the
lowest time, the lower link number first on equal times. Then ``s`` is
incremented. The damage mask of slot ``s`` has bit ``i`` set when link ``i``
was left out of ``s`` or its header had the damage bit.

When no link is live, including after reset and while no link has sent a
burst yet, the oldest queued header sets the merge slot. The first header that
the merger sees is a candidate, an older header replaces it, and the candidate
becomes the merge slot once every queue is empty or shows a header. Every link
whose header is for that slot is then live. A long outage of every link
therefore never leaves the merge slot more than 2^23 slots behind.

"Queued" has a time limit, because the candidate is confirmed a few
``group_clk`` cycles after the first header is seen. A header whose commit
the merger sees up to 40 ns after the first one takes part in the choice, and
one seen 50 ns or more after it does not. Such a late header is then treated
like any header of a link that is not live: dropped as an old header when it
is older than the merge slot, taken back later when it is newer. At the queue
write strobes, commits 25 ns apart have always competed in the unit
testbench and commits 50 ns or more apart never have. In between, the outcome
depends on the phases of the clocks. The C++ model takes the oldest header
among the commits within 40 ns (``slot_race_ns``) of the first commit, and a
test that must be exact keeps its commits out of the band from 25 to 50 ns.
This is the rule of the protocol model, where the oldest header queued at the
moment of the choice sets the merge slot. When no link takes part in ``s`` and every live link
shows a newer header, the merge slot moves to the oldest of those headers. A
break in a live link's header sequence does not end its liveness, but a live
link left out of 64 slots in a row, with nothing queued and no SOB for the
slot, is no longer live.

A link that is not live is taken back at its first header that is not older
than ``s`` while ``s`` is undecided for it. An up link that is not live is
waited for like a live one. It is on trial from its first SOB until it is
taken back or ``link_up`` falls. When such a link was left out of ``s``
because it was silent, its latest SOB is for ``s``, ``s`` is not yet released
and the lateness timer of ``s`` still runs, the merger takes the decision back
and decides the link again. No slot is released in the cycle in which a
decision is taken back. A trial burst that never commits holds ``s`` until
the next header of the link commits, which leaves the link out of ``s``.

These rules were settled by model checking the protocol. The models, what
they found and what they leave out are described in the verification
document (section Protocol model check). The timer chain, the stamps and
the forgetting of old slot numbers below are not in the models.

The lateness timers form a chain. A SOB starts the timer of its slot only
when no timer runs and one of the following holds:

- its slot follows the slot of the previous timer (``timer_next``), and more
  than a slot period less the lateness limit plus 4 cycles has passed since
  the anchor (444 cycles at the defaults);
- its slot is ``timer_next`` and at least half of the links with a SOB
  sequence, and at least one, have their latest SOB for that slot (the vote);
- no timer has started for a slot period plus the lateness limit.

The anchor is the last SOB for the previous timer's slot that arrived while
that timer ran, or the start of that timer when none did. A SOB that came
before the timer started does not move it. Every healthy link sends its SOB of ``k + 1``
a slot period after its SOB of ``k``, give or take a cycle of crossing
jitter, and that SOB was no later than the anchor. It therefore arrives at
least 3 cycles inside the limit of any chained start, and a board that
numbers ahead of the others makes no other link late. With the SOBs of links
0 to 2 at 0.30, 0.42 and 0.35 us after the slot boundary, the anchor of ``k``
is link 1's SOB. Board 3, one slot ahead, sends its SOB of ``k + 1`` 4.485 us
after link 0's SOB of ``k``, which is 4.365 us after the anchor and starts
nothing. Link 0 starts the timer of ``k + 1`` and board 3 counts as arrived.
The bursts of such a board are taken when the merge slot reaches their
numbers before the timers of those slots have run out, and are dropped as
late after that.

The vote is taken in every cycle from the first in-sequence SOB for
``timer_next`` since the previous timer started until a timer starts, not
only when a SOB arrives. A link that goes down leaves the vote, which can
then pass without a new SOB, and a vote that passes while the previous timer
still runs starts the timer when that timer ends. The loss of the last live
link drops the pending first SOB. A timer started by the vote counts from
that first SOB. It ends at most the lateness limit after that SOB, and at
once when that time has already passed. Every link whose latest SOB is for
the slot counts as arrived.

The vote keeps a board that runs behind the others from holding the chain.
With board 3's SOBs 3.3 us after each boundary, link 2's SOB at 0.35 us
completes a vote of two of the four links, the timer counts from link 0's
SOB at 0.30 us, and board 3 is late in every slot, as the lateness rule says
for a board beyond the limit. With only links 0 and 3 up, link 0's SOB alone
is half of the vote, so board 3 is late there too, and every slot is released
at most the lateness limit after its first SOB. Only more boards running
behind than on time keep the chain, and then link 0's SOB waits for them or
until enough of them go down. A board one slot ahead needs at least as many
votes as the healthy boards have, so it never wins against more healthy
boards. Against a single healthy board it cannot be told from a board that
runs behind, and the board whose SOB for the next slot comes first keeps the
chain. A timer is never ended early, so the lateness limit must stay below a
slot period.

Every slot is stamped with the timebase at its first SOB from any link,
whether that SOB starts a timer or not. A SOB counts when it is in sequence
or the first of its link since the link came up, so a damaged slot number
stamps nothing. It stamps only while no merge slot is set, or when its slot
lies from the merge slot to the slot after the last timer's (``timer_next``).
The test is made on the slot differences from the merge slot, modulo 2^24,
and without a timer, or with ``timer_next`` behind the merge slot, the window
is the merge slot alone. A board numbered one slot ahead therefore still
stamps slot ``k + 1`` when its SOB is the first of that slot and comes after
the timer of ``k`` has started. A board numbered further off stamps nothing
and cannot take the ring entry of a slot that waits for release. The stamps are kept in a ring of 32 slots, and a slot released
without one takes the timebase at its release.

When the last live link is lost and the merge slot is given up, the merger
keeps what belongs to the present numbering and forgets the rest. If a timer
has started within a slot period plus the lateness limit, the merger keeps
that timer, running or run out, with its slot, ``timer_next`` and the links
that arrived for it. It also keeps the verdicts and stamps of the slots from
the merge slot to ``timer_next`` and the final slot when it lies in that
range, and forgets every other verdict and stamp. Otherwise the chain is stale
and all of these are forgotten. Every link that is still up keeps its SOB
sequence and latest SOB, and queued stamp requests are served as usual. For
example, link 0 is the only live link and its clock stops inside its burst of
``k``, while link 1 is back up and has sent its SOB of ``k`` but not yet
committed the burst. Slot ``k`` keeps its stamp from link 0's SOB and its
timer, and it is released when that timer has run out and link 1's burst has
committed.

The boards may come back with other numbers, so the kept chain is treated as
stale once its timer has run out, and the next in-sequence SOB of any slot
starts a timer. The stamp window and silence use the kept numbers only while
the new merge slot lies at most 31 slots behind ``timer_next``. Otherwise the
stamp window is the merge slot alone and no link is silent until the next
timer starts, which also drops the kept final slot.

Merged hit
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - link
     - 2
     - source link
   * - channel
     - 9
     - channel on that link
   * - flags
     - 3
     - TDC flags
   * - slot
     - 24
     - slot number
   * - time
     - 16
     - time in slot, 100 ps
   * - damage
     - 4
     - damage mask of the slot

The global channel is ``{link, channel}``, 0 to 2,047.

Channel map
-----------

The channel map turns the global channel into photodetector coordinates. A
coordinate is a 16-bit signed number in units of P/64, where P is the
photodetector pitch. The default map, loaded at configuration, places the
2,048 channels on a grid of 64 columns and 32 rows with the origin at the
center of the plane::

   column = g mod 64,  row = g div 64
   x = 64 * column - 2016,  y = 64 * row - 992

The map is 2,048 words of 32 bits (``x`` in the upper half) in EBR, and its
write port is clocked by ``sys_clk`` so that it can be written while
``group_clk`` is stopped.

Grouping
--------

The grouper opens an event at a hit and adds every following hit whose event
time is at most ``W`` after the opening hit's time. ``W`` is programmable in
100 ps units and its default is 15 (1.5 ns). The difference is taken over the
full event time, so an event can span a slot boundary.

* An event holds at most 64 hits. Further hits inside the window are dropped and
  counted, and the event is flagged truncated.
* A group with fewer hits than the programmable minimum (default 4) is counted
  as noise and gives no primitive.
* Every other group becomes an event and gets the next 16-bit event number,
  so the event number order and the timestamp order are the same.
* The event time is the opening hit's time.
* The arrival stamp is the board timebase value at which the first SOB of the
  opening hit's slot arrived from any link, counting only the SOBs inside the
  window of the merge rules (section Merge).
* The damage mask of the event is the OR of the damage masks of the slots of
  the hits it keeps. Hits dropped by the 64-hit cap do not add to it, and the
  truncated flag marks the event instead.

Dispatch
~~~~~~~~

The dispatcher writes each event into the input queue of the fit engine with
the most free space, the lower engine number first on a tie. It sends the
event's metadata to the primitive builder at the same time.

Engine queue words
~~~~~~~~~~~~~~~~~~

The engine input queues, the sub-event queues and the candidate queue all use
one 36-bit word format. A record is a header, for a sub-event two seed words,
and then the hits, the last one tagged as such.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 35:34
     - Bits 33:0
   * - header
     - ``10``
     - ring index in 33:32, ring count in 31:30 (0 for a whole event), hit count in 29:23, settings bank in 22 (0 from the grouper), zero in 21:16, event number in 15:0
   * - seed word 0
     - ``11``
     - seed center x in 31:16, seed center y in 15:0
   * - seed word 1
     - ``11``
     - seed radius in 15:0
   * - hit
     - ``00``
     - x in 31:16, y in 15:0
   * - last hit
     - ``01``
     - x in 31:16, y in 15:0

Event metadata
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - event number
     - 16
   * - slot
     - 24
   * - time
     - 16
   * - arrival stamp (timebase bits 23:0)
     - 24
   * - damage mask
     - 4
   * - truncated
     - 1

Ring results
------------

Each ring fit, and every seed search that finds no ring, gives one result to
the primitive builder. The engine of a granted candidate also sends a
provisional result at the end of its candidate turn.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - event number
     - 16
     -
   * - ring index
     - 2
     - 0 to 2
   * - ring count
     - 2
     - number of rings of the event, 0 when no ring was found
   * - center x, center y
     - 16 each
     - signed, P/64
   * - radius
     - 16
     - unsigned, P/64
   * - hits
     - 7
     - hits used by the final fit
   * - seed overflow
     - 1
     - the event was a multi-ring candidate but the candidate queue was full
   * - fit failed
     - 1
     - the fit was singular or kept fewer than three hits
   * - provisional
     - 1
     - the first-fit ring of a granted candidate, with ring index 0, ring
       count 1, the circle tested in the decision round and the number of hits
       that passed that test, sent by its engine at the end of its candidate
       turn

An event is complete when the builder holds ``ring count`` results for it, or
one result with ring count 0. Provisional results never complete an event.
The builder keeps the first one as the event's fallback ring while the event
is open, and the seed results (ring fits or a ring count 0 result) take its
place in the primitive. A provisional result for an event that is complete,
already released or not held is ignored and not counted.

An event that is still open when its age reaches the builder's limit (the
budget less the packing delay, 90.0 us with the defaults) leaves as a one-ring
primitive from its fallback ring with seed skipped set, and is counted in
``seed_deadline``. Seed results that it holds then or that arrive later are
dropped and counted in ``dropped_results``. An open event without a fallback
ring is skipped and counted in ``missing``.

Trigger primitives
------------------

A primitive is a 6-byte header followed by 6 bytes per ring, all fields big
endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 2
     - slot
   * - 3 to 4
     - time in slot
   * - 5
     - ring count in bits 7:6, truncated in bit 5, seed skipped in bit 4,
       damage mask in bits 3:0
   * - 6 + 6k to 11 + 6k
     - ring k: center x, center y, radius

Seed skipped means that the event was a multi-ring candidate but leaves as
the single ring of its first fit. There are two causes, counted apart: the
candidate queue was full (``overflow_count`` of the seed array, ``fit_clk``
counter word 4), or the seed results were not complete at the deadline
(``seed_deadline`` of the builder, ``fit_clk`` counter word 7). In the first
case the ring is the engine's final fit after the denied request, in the
second the provisional circle. The per-ring fit quality and hit count of a
later release will be new bytes of each ring, announced by the format version
of the datagram header.

Primitives are packed into UDP datagrams of at most 512 bytes of payload. The
payload starts with a 4-byte datagram header (16-bit datagram sequence number,
8-bit primitive count, 8-bit format version), and a datagram is sent when the
next primitive would not fit or when its oldest primitive has waited 3 us
(programmable). Primitives leave in event number order, so also in timestamp
order. The format version is 0 in this release. A later version changes the
size of a ring record, so a receiver must drop a datagram of a version that
it does not know rather than parse it with 6-byte rings.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``link_clk[0..3]``
     - 80 MHz
     - each link's forwarded clock through ECLKSYNCB and CLKDIVF
   * - ``exp_clk``
     - 40 MHz
     - experiment clock pair into the lower-right PLL (VCO 600 MHz)
   * - ``group_clk``
     - 100 MHz
     - same PLL
   * - ``fit_clk``
     - 75 MHz
     - same PLL
   * - ``sys_clk``, ``sys_clk90``
     - 125 MHz, 0 and 90 degrees
     - 25 MHz local oscillator into the upper-left PLL (VCO 625 MHz)
   * - ``rx_clk_a``, ``rx_clk_b``
     - 125 MHz
     - each PHY's receive clock

Every crossing between these clocks goes through a dual-clock FIFO, a
handshake synchronizer or a two-flop synchronizer, including the crossings
between ``group_clk`` and ``fit_clk`` that share a PLL.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously to its clock. While either side of a crossing FIFO is in reset,
both sides are flushed and the other side sees the FIFO full (writer) or empty
(reader), so no port accepts a transfer while the logic behind it is in
reset. The link queues are the exception described above.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset source
     - What a reset of this domain alone does
   * - ``link_clk[i]``
     - configuration, link down
     - clears receiver ``i`` and rolls back its open burst. Its committed
       bursts and the other links are untouched.
   * - ``group_clk``
     - configuration, PLL lock lost
     - clears the merger, grouper and dispatcher, flushes the link queues and
       the engine input queues. Events in flight are counted as lost (sys_clk
       counter word 26).
   * - ``fit_clk``
     - configuration, PLL lock lost
     - clears the engines, seed units and reorder buffer. Events in flight
       are counted as lost (sys_clk counter word 26).
   * - ``sys_clk``
     - configuration, local PLL lock lost
     - clears the register bus, the MAC transmitters and the SRAM controller.
   * - ``rx_clk_a``, ``rx_clk_b``
     - receive clock lost
     - clears that receiver only.

Rates and sizes
---------------

The sizes below follow from the requirements' rates. The figures that the
hardware reaches are in the run records.

Link rate
~~~~~~~~~

A lane runs at 320 Mb/s and a word spans eight bits on each of four lanes, so
a link carries 40 M words/s. A burst of 254 hits plus SOB and EOB is 256
words, which takes 6.4 us and fills a slot. Four links therefore carry at most
4 x 254 / 6.4 us = 158.75 Mhits/s in 160 M words/s.

Link queues
~~~~~~~~~~~

The worst case is a 64 us episode in which all four links send full bursts,
ten slots of 4 x 254 = 1,016 hits. A slot can be merged once every link has
committed it, which is at most 6.4 us (the burst) plus 2 us (the lateness
limit) after its first SOB. The merger therefore starts at 8.4 us and then
runs without a gap, because one slot takes it 10.16 us at 100 Mhits/s while a
new slot arrives every 6.4 us. When the last burst has arrived, at 64 us, the
merger has delivered (64 - 8.4) x 100 = 5,560 of 10,160 hits, so 4,600 hits,
about 1,150 per link, are queued. A queue of 2,048 entries leaves a margin of
1.8 on this figure. At 66 us, when the last slot is released, 4,400 hits
remain and the merger needs 44 us more.

Fit capacity
~~~~~~~~~~~~

During the merge backlog of the episode the merger issues 100 Mhits/s, which
is 5 M events/s at 20 hits per event. The engines must keep up with this so
that no second backlog forms behind the merger. Eight engines at 75 MHz have
8 x 75 MHz / 5 M/s = 120 cycles per event on average, counting the main fit,
refits and ring sub-events.

Multi-ring candidates are at most 15% of 5 M events/s, 0.75 M/s. Two seed
units at 75 MHz have 200 cycles per candidate at full load, and must stay below
70% load, so a candidate may take at most 140 cycles on average.

The candidate queue has 6 places. A place is held from the grant until its
search hands over to the writer, and the writers keep the hits of their
records in two slots of their own. ``make capacity`` replays the candidates of
generator seed 1 through the places, the write port and the two units. At the
generated event times (2 MHz) six places deny 9 of 16,100 candidates, 0.009%
of all events, against the 0.1% allowance for overflow at 2 MHz. Four places
would deny 0.197% and five 0.041%. With the same events compressed to 5 M
events/s, six places deny 1.2% of the candidates (commit 554b7a1).

Latency
~~~~~~~

The latency bound is 100 us from the arrival of a hit to its primitive on the
wire. The board measures it from the arrival stamp, the first SOB of the
opening hit's slot. The worst case is an event at the end of the 64 us
episode, because it sees the whole merge backlog.

Admissible load
^^^^^^^^^^^^^^^

The bound holds for the admissible load: the generated mix (2 MHz of Poisson
events, 20 hits on average and at most 64, 15% multi-ring) together with the
64 us burst at 160 M words/s on all four links, during which the merger
delivers 100 Mhits/s (5 M events/s at 20 hits) for about 100 us. Over a short
interval the 15% share is read as a cap: at most 3 multi-ring events in any
20 consecutive events.

The cap is the mean share held in every window, not a property of the random
mix. With 15% of events multi-ring, a window of 20 events holds more than 3 of
them with a probability of 35%, more than 5 with 6.7% and more than 7 with
0.6% (binomial). The random excess is what the candidate queue denies as
overflow, counted and budgeted at 2 MHz, and what the deadline covers. The
bound does not rely on the cap for the steps of a granted candidate, because
each of them is set by a size or a rule of the design. Only the three waits
named after the table depend on the load. The cap fixes the worst episode
that the top-level test runs.

The worst admissible episode is the 64 us full-rate episode in which, from
50 us of burst to the end of the merge backlog, multi-ring events of 64 hits
are placed 3 in every 20 events, back to back, and every other event is a
one-ring event of the generated mix. Two-ring and three-ring events alternate
among the placed ones. One-ring events of the generated mix carry 17.3 hits
and take 79.8 engine cycles on average (30,000 one-ring events of generator
seed 1), and 64-hit two- and three-ring events take 426 and 479 (events of
generator seed 7 drawn with 60 and 40 photons a ring and cut at 64 hits). At
3 x 64 + 17 x 17.3 hits per 20 events the merger then issues 4.1 M events/s
and 0.62 M candidates/s, the engines run at about 93% of their cycles and the
seed units at about 81%, so the candidate queue will deny some of the placed
events.

Waits
^^^^^

Every step is counted in ``fit_clk`` cycles (13.3 ns) for records of 64 hits
in the worst arrangement. Turn lengths and the turn order are those of the
fit engine document (section Turns), and the engine rows come from the
model's ``schedule_engine``, whose cycles the fit testbench checks against
the RTL. The rules behind the other rows are these:

* A granted record holds its place until its search hands over, so it finds
  at most five earlier records that still hold one. The write port serves
  granted records in grant order, so a granted record waits on ``cand_ready``
  for at most five records of 66 port cycles each (header, 64 hits and the
  cycle in which the array takes the last word from its input register and
  picks the next writer), 330 cycles. A candidate turn stretches
  by that wait, and we count it in every candidate turn that can hold the
  pass unit.
* Of the five records ahead, at most two are on the units, so a granted
  record starts its search after at most two searches on its unit and three
  takes of 3 cycles. A writer takes at most 389 cycles, less than a search,
  so a busy writer never holds a search back by more than the search itself.
* The seed search tries at most ``max_anchors_total`` (6) anchors, and an
  anchor that reaches its pass takes 72 cycles at 64 hits, so a search takes
  at most 2 + 6 x 72 + 1 = 435 cycles.
* Every sub-event of one candidate goes to one engine, in ring order. Each
  ring holds at least ``keep_hits`` own hits and gets every hit of no ring,
  so the rings of a 64-hit candidate have at most 64, 58 or 52 hits for one,
  two or three rings. Three rings of 52 hits keep an engine longest. The
  writer needs at most 389 cycles for them when every word waits one cycle
  for the other unit's writer on the shared bus, and 13 cycles to its first
  word.

The engine rows share one arrangement. Two whole events of 64 hits reach an
engine together, the elder one cycle ahead, and the three sub-events of some
candidate reach its sub-event queue at the worst offset. Each whole event is
the worst of an event that is no candidate (321 cycles of turns), a denied
candidate (324) and a granted candidate (326) whose candidate turn waits 330
cycles on ``cand_ready``.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule that bounds it
     - Bound
     - Model's largest records
   * - slot release
     - burst of 6.4 us and lateness limit of 2 us
     - 8.4 us
     - 8.4 us
   * - merge backlog
     - 4,400 hits at 100 Mhits/s and ten slot changes of 9 cycles
     - 44.9 us
     - 44.9 us
   * - grouping and dispatch
     - one window and the commit crossing
     - 1.0 us
     - 1.0 us
   * - engine input queue
     - none beyond the queue size, see below
     -
     -
   * - whole-event fit
     - the younger event of the arrangement, behind a granted elder whose
       candidate turn waits and three rings, to its result, and two arbiter
       rounds (40)
     - 1,707 (22.76 us)
     - 1,589 (21.19 us)
   * - first fit of a candidate
     - the same arrangement, to the end of its own candidate turn
     - 1,643 (21.91 us)
     - 1,627 (21.69 us)
   * - ``cand_ready`` held low
     - five earlier records on the write port, in grant order
     - 330 (4.40 us)
     - 330 (4.40 us)
   * - candidate queue
     - two searches ahead on its unit and three takes of 3 cycles
     - 879 (11.72 us)
     - 777 (10.36 us)
   * - seed search
     - ``max_anchors_total``, and the hand-over to an idle writer
     - 435 (5.80 us)
     - 384 (5.12 us)
   * - sub-event writer
     - square root, write bus and the queue's output register before the
       first word, the rest overlaps the next row
     - 13 (0.17 us)
     - 13 (0.17 us)
   * - ring fits
     - three rings of 52 hits behind two whole events whose candidate turns
       both wait, to the last ring result, and two arbiter rounds
     - 1,968 (26.24 us)
     - 1,931 (25.75 us)
   * - release and port A
     - 25 M releases/s and port A at 71% load, see below
     - 0
     - 0
   * - packing
     - 3 us flush time and one 512-byte datagram of 578 bytes ahead
     - 7.6 us
     - 7.6 us
   * - total, one-ring path
     -
     - 84.7 us
     - 83.1 us
   * - total, multi-ring path, without the deadline
     -
     - 132.1 us
     - 129.4 us
   * - total, every path, with the deadline
     - a head that is still open at 90.0 us leaves with its fallback ring,
       and the events behind it drain within 8.72 us
     - 98.7 us
     - 98.7 us

The second column of figures puts the largest records of the model (``make
latency``, generator seed 1, 99,922 events, 16,100 candidates and 32,667 ring
sub-events, commit 1432ae0) into the same arrangement: a whole-event fit of
201 cycles, a candidate fit of 326, a search of 384, a writer of 276 and three
copies of the longest sub-event fit (165). It is neither a bound nor a
measurement. The slot release and the merge backlog count from the slot's
first SOB, as the arrival stamp does.

In the arrangement of the first two engine rows, the sub-events arrive two
cycles after the elder, before the younger event is loaded. The free context
loads the first ring, and while a sub-event waits only the context that holds
one may start a turn, so the younger event waits for a context until the
third ring is loaded. Its result comes 1,667 cycles after dispatch, of which
the three rings cost 660. In the ring row the sub-events arrive one cycle
after the younger event started its load. The last ring result then comes
1,928 cycles after the first sub-event reached the head of its queue, which
is the 1,290 cycles of the fit engine document (section Worst case for ring
fits) and two waits on ``cand_ready`` that overlap it by 22 cycles. The
writer has written all three rings before the first one is loaded, so no load
waits for a word. While rings wait, the pass unit idles in the solve waits of
the context that runs alone, and the fit capacity of 5.15 M events/s already
counts that (fit engine document, section Measured capacity).

The one-ring path meets 100 us with 15.3 us to spare. The multi-ring path
does not without the deadline. It needs 70.2 us of ``fit_clk`` cycles after
the 54.3 us of release, backlog and grouping and before the 7.6 us of
packing, against 38.1 us. Most of it is the engine arrangement, which a
candidate meets twice, in its own engine and in the engine of its rings
(48.1 us), and the searches on its unit (17.5 us).

The deadline therefore holds the multi-ring path. A granted candidate's engine
sends its provisional ring 8 cycles after the candidate turn, including the
turn's wait on ``cand_ready``, so with two arbiter rounds it reaches the
builder by 54.3 + 26.9 = 81.2 us. A head that is incomplete at the age limit
of 90.0 us (the budget of 10,000 ticks less the packing delay of 1,000) leaves
as a one-ring primitive from that ring with the seed skipped bit set and is
counted in ``seed_deadline``. It and every event behind it then leave within
98.7 us (see the drain below). In the worst admissible episode every
multi-ring event must complete before the limit, and the test requires
``seed_deadline`` to read 0.

Three waits are bounded only by the load. The engine input queue can hold more
than the record in the other context, and nothing but its 512 words limits
that. The dispatcher sends an event to the queue with the most free space, and
the fit capacity of 5.15 M events/s against 5 M/s keeps the queues short on
average, but only the episode runs measure them. A sub-event queue can hold
the rings of more than one candidate, because a unit may take any queue that
no other writer holds and that has room, and every further candidate's rings
ahead of an event add to its engine row as the rings of the arrangement do
(660 cycles for three rings of 52 hits). A unit waits for a credit when no
such queue has room for its candidate, which the same margin keeps rare. None
of these waits is counted above. In the worst admissible episode a record
waited at most 632 cycles (8.43 us) in an input queue from its commit to its
load, no sub-event queue held the waiting rings of more than one candidate,
and no unit waited for a credit longer than the credit's own two registered
cycles (``tb-top-worst`` with testbench seeds 1 to 4, commit 214b950). An
event whose first fit has not reached its candidate turn at 90.0 us, or a
one-ring event without a result by then, is skipped and counted missing.

Drain behind a held head
^^^^^^^^^^^^^^^^^^^^^^^^

While the head is held, the events behind it complete and wait in the reorder
buffer, and at its release the builder passes them on at 25 M/s. Port A is
then the bottleneck. The packer takes a primitive in one cycle and writes one
byte a cycle, so a primitive of 13 bytes takes 14 cycles, and the flush time
of 3 us (375 cycles) closes each datagram at 27 primitives. Its frame of
27 x 13 + 70 = 421 bytes takes 3.37 us on the wire while the next datagram
fills the other payload buffer, so port A sends 8.0 M primitives/s behind a
held head.

The events of one slot share its arrival stamp, and a full-rate slot holds
1,016 / 20 = 50.8 events, so the stamps of the queued events advance by 6.4 us
for every 1.88 frames (6.34 us). The queue therefore gains almost nothing on
them. The first frame starts 3.0 us after the release, and the last event of
slot ``k`` behind the head (the head's own slot is 0) is number
``ceil(50.8 (k + 1)) - 1`` and leaves in frame ``floor(number / 27)``. The
latest one after its own stamp is event 406 of slot 7, in frame 15, at
3.0 + 15 x 3.37 - 7 x 6.4 = 8.72 us after the limit. No later slot leaves
later after its stamp.

The packing delay must therefore be at least 8.72 us. Its reset value of
1,000 ticks sets the limit to 90.0 us and leaves 1.3 us for slots whose
primitives are larger than the average. With 760 ticks the limit was 92.4 us,
and the last events of later slots left up to 101.1 us after their arrival.

Without a held head, the events leave at the builder's release rate of 25 M/s
and then at port A's line rate. Port A is loaded to 71% at 5 M events/s, and
a primitive waits at most the flush time and one full datagram ahead of its
own, which is the packing row. A late ``result_ready`` is bounded by the
builder's round-robin arbiter, which takes a result from each of its ten
sources at least once in 20 cycles, and an engine finishes at most one record
in 25 cycles, so at most one earlier result of the same engine is ahead.

The reorder buffer must hold every event issued while its head waits for the
missing-event deadline. An event that reaches the builder at 9.4 us and is
skipped at 90.0 us waits 80.6 us, while up to 5 M/s x 80.6 us = 403 later
events arrive. The buffer has 512 entries.

SRAM
~~~~

The SRAM runs at 125 MHz, and with 70% of its cycles usable it offers 87.5 M
word slots per second. On average it takes 40 M hit writes/s, 0.16 M slot
markers/s (one per 6.4 us) and 4 M reads/s (about 40 words per accept at
100 kHz). During the episode the writes reach 100 M/s for about 102 us, so the
write FIFO grows by (100 + 4 - 87.5) M/s x 102 us = 1,683 words, and it holds
4,096. At 100 M writes/s the 512K words wrap after 5.2 ms, so every hit stays
readable for more than 1 ms.

Ethernet
~~~~~~~~

A primitive takes 6 bytes plus 6 per ring, 13 bytes at 1.17 rings on average.
At 5 M events/s that is 65 MB/s. A datagram then leaves every 3 us with about
15 primitives, and each frame adds 70 bytes (preamble, Ethernet, IPv4 and UDP
headers, datagram header, FCS and gap), which is 23 MB/s. Port A is therefore
loaded to 88 MB/s of its 125 MB/s (71%). Port B carries about 15 MB/s of
readout.
