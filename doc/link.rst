Hit link receiver
=================

Each of the four TDC boards sends its hits over one LVDS link of four data
lanes and a forwarded clock. The receiver ``link_unit`` turns the lanes back
into 32-bit words, checks every burst against the rules of the RICH trigger
FPGA specification (section Hit links) and writes the hits of each burst into
its link queue, committing the burst only when its CRC is good. It also
reports the link's state and counters in ``group_clk``. There is one
``link_unit`` per link, and nothing is shared between them.

The receiver is built from four blocks.

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Job
   * - ``link_io``
     - edge clock, ``link_clk``
     - ECLKSYNCB, CLKDIVF, and one DELAYF and IDDRX2F per lane
   * - ``link_align``
     - ``link_clk``
     - eye search, lane deskew, word boundary, SOB search at every bit phase,
       lane check and relock
   * - ``link_parser``
     - ``link_clk``
     - burst format, CRC, order check, slot sequence, queue writes, framing loss
   * - ``link_status``
     - ``group_clk``
     - clock loss, ``link_up``, ``sob_valid``, counters

``link_core`` holds everything behind the input cells, so it can be placed
and timed on its own.

Input cells
-----------

The forwarded clock enters on the true pin of its pair and drives the bank's
edge clock through ECLKSYNCB, whose STOP input is tied low. CLKDIVF divides the
edge clock by two to give the 80 MHz ``link_clk``. Its RST and ALIGNWD inputs
are tied low, so ``link_clk`` runs whenever the forwarded clock runs and
stops when it stops. Every lane passes a DELAYF and an IDDRX2F, which hands
four bits to the fabric on every ``link_clk`` edge. The word boundary is found
in the fabric, so ALIGNWD of the IDDRX2F is tied low too.

The transmitter sends the clock centered in the data eye, which is the
centered interface of ECP5 and ECP5-5G High-Speed I/O Interface, section
External Interface Description. The edge clock must come from the
clock-capable pin of the same bank (section High-Speed I/O Interface Building
Blocks, Edge Clocks). The figures we rely on are listed below. The primitive
port and parameter names are those of the Yosys ECP5 cell library. Figures
that we could not read in the technical note itself are marked assumed and
must be checked against it before bring-up. The bit order of the IDDRX2F and
the DELAYF step could not be read there either, so the receiver does not rest
on them. It finds the bit order itself, and it measures the eye in taps
wherever the tap range holds a whole bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value used
     - Source
   * - IDDRX2F bit order
     - the four bits are consecutive, with either Q0 or Q3 as the oldest.
       Which one is found by the eye search or set by the gearing setting
       (see Gearing order). The search begins with Q0 as the oldest
     - order found by the link, two possible orders assumed
   * - DELAYF range
     - 128 taps, 0 to 127, loaded to DEL_VALUE (0) while LOADN is low
     - assumed
   * - DELAYF step
     - not used where a lane sees both edges of its bit. Elsewhere the lane is
       set the eye offset from its one edge, 62 taps by default, which is half
       a bit at an assumed 25 ps per tap (see Eye search)
     - default offset assumed, settable
   * - DELAYF control
     - one tap per rising edge of MOVE, up while DIRECTION is low. CFLAG is
       high when the next move in that direction would leave the range
     - assumed
   * - DELAYF hold
     - the tap stays while LOADN is high and MOVE is low, also while the edge
       clock is stopped
     - assumed
   * - CLKDIVF phase
     - ``link_clk`` rises with an edge clock rising edge
     - assumed
   * - lane-to-lane skew at the connector
     - at most one bit time (3.125 ns)
     - assumed

The start-up sequence of the note for X2 gearing (ECLKSYNCB STOP and CLKDIVF
RST around a reset of the IDDRX2F) is not used. It needs a free-running clock
of its own, and the fabric finds the bit and word boundary itself, so the
gearbox phase does not matter to it.

In a lane the bits of a byte arrive most significant bit first, and a
``link_clk`` cycle holds four of them. Lane ``k`` carries bits ``8k+7`` to
``8k`` of the word, so a word takes two ``link_clk`` cycles.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk_pin``
     - in
     -
     - forwarded 160 MHz clock, true pin of the pair
   * - ``data_pins[3:0]``
     - in
     -
     - the four 320 Mb/s lanes
   * - ``link_clk``
     - out
     -
     - 80 MHz, the forwarded clock divided by two
   * - ``link_rst``
     - out
     - ``link_clk``
     - link domain reset, asserted at once, released three ``link_clk``
       edges after its last source drops
   * - ``q_start``
     - out
     - ``link_clk``
     - SOB accepted, reserve the header place
   * - ``q_push``, ``q_word[31:0]``
     - out
     - ``link_clk``
     - one hit word. ``q_push`` is low in any cycle where ``q_full`` is high
   * - ``q_end``, ``q_keep``, ``q_header[35:0]``
     - out
     - ``link_clk``
     - end of burst: write ``q_header`` at the reserved place and commit, with
       the hits when ``q_keep`` is high, without them when it is low.
       ``q_keep`` is only high together with ``q_end``
   * - ``q_cancel``
     - out
     - ``link_clk``
     - roll back to the last commit, no header
   * - ``q_full``
     - in
     - ``link_clk``
     - the queue takes no hit in this cycle
   * - ``group_clk``, ``group_rst``
     - in
     -
     - group domain clock and reset. ``group_rst`` also clears the link-side
       copies of the counters and toggles
   * - ``cfg_rst``
     - in
     - async
     - configuration reset of this link. It also clears the kept eye, so the
       next start searches it again. It must be asserted at power-up
   * - ``clock_loss_limit[15:0]``
     - in
     - ``group_clk``
     - ``group_clk`` cycles without a ``link_clk`` edge before the link is
       down, 100 (1 us) by default, at least 4, which the register file
       enforces
   * - ``gearing[1:0]``
     - in
     - ``group_clk``
     - 0 or 3 the order is found by the link, 1 Q0 is the oldest bit, 2 Q3 is
       the oldest bit
   * - ``eye_offset[6:0]``
     - in
     - ``group_clk``
     - taps from a lane's only eye edge to its sampling point, 62 by default
   * - ``eye_found``
     - out
     - ``link_clk``
     - an eye search has ended and its eye is kept
   * - ``gearing_reversed``
     - out
     - ``link_clk``
     - the gearbox bits are taken with Q3 as the oldest
   * - ``link_up``
     - out
     - ``group_clk``
     - the receiver is aligned and its clock runs (see Link up and SOB
       reports)
   * - ``sob_valid``, ``sob_slot[23:0]``
     - out
     - ``group_clk``
     - one-cycle pulse for every SOB that the parser takes, with the slot
       number it carries
   * - ``counters``
     - out
     - ``group_clk``
     - ``link_counters_t``, see Counters

Normal operation
----------------

After power-up or a configuration reset the aligner searches the eye of every
lane on the idle pattern, finds the byte boundary of every lane and the word
boundary, and then hands words to the parser, one every two ``link_clk``
cycles. The parser waits for a SOB, writes the hits of the burst to the queue
as they come and commits the burst at a good EOB. ``link_up`` rises when the
aligner hands over its first word, and every SOB pulses ``sob_valid``. Once a
burst is committed the link expects slot ``last + 1``. After any other link
reset the eye is kept and the link goes straight to the SOB search (see
Rejoin).

Eye search
~~~~~~~~~~

All four DELAYF move together from tap 0 upward in steps of four taps. At
every step we wait 16 cycles for the delay to settle and then watch the lanes
for 32 cycles. A lane is stable at a step when it shows the idle byte ``0xBC``
in every two-cycle frame, always at the same bit position. A passing burst
makes all four lanes unstable, while an eye edge only upsets the lanes that
sit on it. A step is therefore watched again, up to 15 times (6.4 us, one
slot), only when no lane at all is stable.

For every lane we look for the steps where the bit position of the idle byte
changes. Each change is an edge of the eye, and it lies in the middle between
the last step at the old position and the first step at the new one. With
steps of four taps an edge is known to two taps.

* A lane that shows two edges has seen a whole bit. It is set in the middle
  of the two, whatever the tap step is.
* A lane that shows one edge is set ``eye_offset`` taps away from it, above
  the edge when the edge lies below tap 64 and below it otherwise. The result
  is held inside 0 to 127. The default of 62 taps is half a bit at 25 ps per
  tap.
* A lane whose position never changes has its edge in the middle of the
  unstable taps at the bottom of the range and is set from it as from one
  edge, or, when it was stable from tap 0, is set to tap 64.
* A lane that is never stable restarts the whole search, and a scan in which
  no lane is ever stable also flips the gearing order first (see Gearing
  order).

The scan ends at CFLAG or at tap 124, whichever comes first, so a DELAYF that
does not raise CFLAG as assumed cannot hold the search. The bit is 125 taps
at 25 ps, so at that step a lane sees both of its edges only when the first
lies at tap 0 or 1. At 40 ps the bit is 78 taps, and a lane sees both edges
when its first edge lies between taps 4 and 42.

The offset rule needs the step. A lane set from one edge is ``eye_offset``
steps from it and a bit less that from the next edge, while a lane set from
two edges is half a bit from both. For a step other than 25 ps the offset
should be half a bit in taps, which is 1,562 ps divided by the step and at
most 127. The table gives the least distance from a sampling point to the
nearer edge of its bit, as the testbench checks it (edges within two taps,
no jitter). The measured columns are from the ``cells`` tests, seeds 1 to 5,
80 lanes each.

.. list-table::
   :header-rows: 1

   * - Step
     - Offset
     - Least distance required
     - Measured, least and median
   * - 25 ps
     - 62 (default)
     - 1,400 ps
     - 1,502 ps, 1,534 ps
   * - 12 ps
     - 62 (default)
     - 700 ps
     - 720 ps, 756 ps
   * - 12 ps
     - 127
     - 700 ps
     - 778 ps, 1,194 ps
   * - 40 ps
     - 62 (default)
     - 500 ps
     - 578 ps, 1,530 ps
   * - 40 ps
     - 39
     - 1,400 ps
     - 1,490 ps, 1,536 ps

At 12 ps the 128 taps span only half a bit, so no lane sees both edges, and
a lane with one edge sits 744 ps from it at the default offset. That works,
and an offset of 127 only moves such lanes to the far end of the range. At
40 ps a lane with one edge sits 62 steps (2,480 ps) from it and so only 645
ps from the next edge, which works but is off centre. An offset of 39 centres
it.

The results of a step are noted one lane per cycle while the taps move to the
next step, so the scan takes 32 steps of at most 58 cycles. Setting the taps
and a last check of all four lanes add at most 319 cycles, so a quiet link is
searched in 2,175 cycles (27.2 us), and a passing burst adds its own length. The testbench
measured 27.4 us from the release of ``cfg_rst`` on a quiet link and 38 to
41 us under bursts of 64 hits in every slot.

Example: lane 2 shows the idle byte at position 6 from tap 0 to tap 40, is
unstable at tap 44 and shows it at position 7 from tap 48 on. The edge is at
tap 44 (the middle of 40 and 48), and the lane is set to tap 106. With 40 ps
taps a lane with the same first edge also changes to position 0 at tap 124
after its last stable step at tap 116. That second edge lies at tap 120, and
the lane is set to tap 82, the middle of 44 and 120.

Gearing order
~~~~~~~~~~~~~

The IDDRX2F hands over four consecutive bits per ``link_clk`` cycle, and we
take them with Q0 as the oldest. If the cell has Q3 as the oldest, every
nibble comes the wrong way round, the idle byte ``0xBC`` never appears at any
tap, and no lane is ever stable. So when a whole scan ends with no lane that
was stable at any step, the aligner reverses the four bits of every lane
ahead of the lane histories and scans again. A scan in which some lane was
stable keeps the order. The order in use is kept with the eye, through link
resets, and only ``cfg_rst`` sets it back to Q0 as the oldest. After a flip
the next scan starts from the order it ended with, so a later search is as
fast as the first good one.

The scan with the wrong order watches every step 16 times, so a link whose
cells have Q3 as the oldest is up after about 254 us instead of 27 us
(testbench, quiet link). A link that sends back-to-back full bursts during
the search flips the order at every failed scan, as the two cannot be told
apart. Once the board leaves gaps, the link needs at most one more scan of
254 us.

The ``gearing`` setting can force either order (1 for Q0 as the oldest, 2
for Q3), in which case no scan flips it. A forced wrong order keeps the link
in its eye search until the setting is changed, while the other links go on.

Link settings
~~~~~~~~~~~~~

``gearing`` and ``eye_offset`` come from the register file in ``group_clk``
and reach ``link_clk`` through a two-flop ``sync_bit`` (``setting_sync``).
The aligner takes them at the start of every eye search. A change that it
sees later starts the search again from tap 0, so a new setting always acts
through a new search. If the link is locked at the time, the parser first
takes the link down, which counts in ``link_down_events``, and the link
reset that follows runs a full eye search, because the change also drops the
kept eye. A word torn in the crossing costs at most one more restart, since
the settings are compared again in every cycle.

In the testbench a change of both settings during bursts gave a link reset
127 ns after the change, and the link was up again 33.3 us after it.

Lane deskew and word boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the final taps set, every lane is watched once more for the bit position
of its idle byte. Lane 3 fixes the word boundary, and every other lane keeps its
offset to lane 3, between four bits earlier and three bits later. With at most
one bit time of skew at the connector and at most one more from the DELAYF
settings, the offsets stay inside that range. Byte ``k`` of a word is taken
from lane ``k`` at that offset.

Example: lane 3 ends its idle byte at position 5 of the two-cycle frame and
lane 1 at position 3. Lane 1 is two bits earlier than lane 3, and every byte
of lane 1 is taken two bits further back in its history than the byte of
lane 3 of the same word.

Burst parser
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves on
   * - WAIT
     - aligner still searching
     - alignment done, to IDLE after an eye search, or to HUNT with the next
       burst on trial when the eye was kept
   * - IDLE
     - between bursts, alignment trusted
     - SOB to BURST, any other word than idle is a framing error and takes
       the link down
   * - BURST
     - inside a burst
     - good EOB to IDLE, bad EOB or framing error to HUNT, a SOB closes the
       burst as bad and opens a new one
   * - HUNT
     - after a bad burst or a link reset with a kept eye, lane 3 is searched
       for the SOB code at all eight bit phases, the lanes are checked and
       relocked, other words are ignored
     - SOB to BURST, four idle words in a row at the current phase to IDLE
   * - DOWN
     - framing lost, waiting for the link reset
     - link reset

Hits are held back for one word, so that a hit out of time order can be told
apart from its neighbours. A hit is written to the queue when the next hit or
the EOB arrives. Each hit is checked against the hit held back (``P``) and the
last hit written (``L``).

* If its time is not lower than that of ``P``, ``P`` is written and the new hit
  is held back.
* If its time is lower than that of both ``P`` and ``L``, the new hit is
  dropped.
* If its time is lower than that of ``P`` but not of ``L``, or there is no
  ``L`` yet, ``P`` is dropped and the new hit is held back.

Either way one hit is dropped, counted and the slot's damage bit set, and the
hits written to the queue stay in time order. Examples, with times only:

.. list-table::
   :header-rows: 1

   * - Hits received
     - Hits written
     - Dropped
   * - 100, 200, 150, 300
     - 100, 150, 300
     - 200
   * - 100, 200, 90, 300
     - 100, 200, 300
     - 90
   * - 63000, 100, 200
     - 100, 200
     - 63000
   * - 100, 200, 63000, 300, 400
     - 100, 200, 300, 400
     - 63000

A hit word must have bits 27 to 25 clear and a time of at most 63,999.
Anything else inside a burst is a framing error: an idle word, a word with bit
31 set other than the EOB codes, a malformed hit, a 255th hit and a SOB. A
framing error closes the burst as bad.

At the EOB the receiver compares the CRC-16/CCITT over the SOB and all hit
words received, dropped ones included, with the EOB's CRC field, and the
number of hit words received with its count field. A mismatch in either makes
the burst bad and counts once in ``bad_crc``. An EOB with code ``0xFD`` is
committed with the damage bit set and counted in ``overflow_bursts``.

Queue writes
~~~~~~~~~~~~

Cycles are ``link_clk`` cycles, counted from the cycle in which the parser
takes the word. ``q_start``, ``q_push`` and ``q_end`` never share a cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Queue strobes
   * - first cycle after any link reset
     - ``q_cancel``
   * - SOB
     - ``q_start`` at +1, or at +2 when the SOB also closes a burst
   * - hit
     - ``q_push`` of the hit held back at +1, if the order check writes it
   * - good EOB
     - ``q_push`` of the hit held back at +1, then ``q_end`` with ``q_keep``
       high at +2
   * - bad burst, link has a committed slot and trusted alignment
     - ``q_end`` with ``q_keep`` low at +1
   * - bad burst otherwise
     - ``q_cancel`` at +1

``q_push`` is ``q_full`` gated in the same cycle, so the path from ``q_full``
to ``q_push`` is combinational. A hit that meets ``q_full`` high is dropped,
counted in ``queue_full_drops`` and the damage bit is set. ``q_start`` and
``q_end`` do not look at ``q_full``.

``q_header`` is valid while ``q_end`` is high. It is the burst header entry of
the specification, ``{1, damage, 00, count, slot}``. For a good burst ``count``
is the number of hits pushed and ``slot`` the slot of its SOB, and ``damage``
is set by an order drop, a queue-full drop or the overflow code. For a bad
burst the header carries the expected slot, count 0 and damage 1.

Slot sequence
~~~~~~~~~~~~~

A link with a committed slot expects slot ``last + 1``, where ``last`` is the
slot of its last header, good or bad. A good burst with another slot is
committed with its own slot, counted in ``slot_restarts``, and the sequence
goes on from there. A bad burst takes the expected slot whatever its SOB said,
so a bit error in a SOB costs one burst. A link without a committed slot
commits its first good burst with the slot it carries and drops bad bursts
with ``q_cancel``.

Example: slots 0x105 and 0x106 were committed, and the SOB of the next burst
reads 0x127 because of a bit error. The CRC fails, and the header of slot 0x107
with the damage bit is committed. The next burst carries 0x108, which is
expected.

Special cases
-------------

Realignment
~~~~~~~~~~~

In HUNT and in BURST the aligner searches the top byte of lane 3 for ``0xFB``
at all eight bit phases, keeping the lane delays and the lane offsets found on
idle. A code found at another phase moves the word boundary of all lanes
together, counts in ``realignments``, and the SOB is handed to the parser at
once. That burst is on trial. Its hits are written as usual, but a bad end
gives ``q_cancel`` instead of a header. Its good EOB commits it and makes the
new alignment trusted. A SOB found at the current phase keeps the trust as it
is. In a burst, a SOB at any phase closes the running burst as bad, because
its EOB was lost.

An overflow EOB ``0xFD`` followed by any byte that starts with a one (idle,
SOB or EOB) shows the code ``0xFB`` one bit after the EOB. We take two
measures against this false code.

* While the lane-3 byte at the current phase is an EOB code, the search takes
  nothing. The false code passes the search window in those two cycles.
* A code that is followed seven bits later by another code is not taken,
  because that is the false code of ``0xFD, 0xFB``. The real SOB is never
  followed by a second code seven bits later, as the next top byte is a hit or
  an EOB.

A misaligned link can still take a false code after ``0xFD`` followed by idle.
The trial burst then fails with a framing error and the search goes on. This
costs a framing error, a realignment and a ``q_start`` and ``q_cancel`` pair,
but no burst.

A SOB found by the search can reach the parser in the cycle right after the
last word at the old phase, so the parser may see two words in consecutive
cycles. The queue strobes keep their order and never share a cycle.

Example, a bit slip during back-to-back full bursts: every lane gains one bit
in the middle of slot 0x10D. The rest of that burst is read one bit off, and
the first word with bit 31 set or the EOB ends it as bad, with a damaged
header for 0x10D. The SOB of 0x10E is found one bit later than before, the
burst passes on trial and is committed, and the link goes on at the new phase.

Lane check and relock
~~~~~~~~~~~~~~~~~~~~~

One lane can also slip by one bit against the others, which the SOB search on
lane 3 cannot see. Three measures in HUNT put such a lane right.

* Relock on idle. The idle watch of the eye search keeps running while the
  parser hunts. When all four lanes have shown the idle byte at one position
  for 32 cycles, the lane offsets and the word boundary are set from those
  positions as at the end of the eye search. A relock that changes anything
  counts in ``realignments``.
* Lane check of a SOB. When the link has a committed slot, lanes 0 to 2 of a
  SOB are compared with the expected slot at their own offset and one bit to
  either side. When every lane matches at one of these places and at least
  one only one bit off, those lanes move by one bit, the SOB is passed on as
  it matched, and ``realignments`` counts once. The word right after a move
  is not checked, because its bits were taken with the old offsets.
* Guess on a doubtful byte. A slot byte of ``0x00`` or ``0xFF`` reads the
  same one bit off whenever the bit next to it has the same value, so a
  slipped lane can match at its own place. When the burst after a lane check
  that moved nothing fails as well, the next check moves lane 1 or lane 2 by
  one bit where its byte also matched, and passes the SOB on as the expected
  slot. If that burst fails too, the check after it puts the lane back and
  tries the next candidate. The four candidates take turns in the order lane
  2 later, lane 1 later, lane 2 earlier, lane 1 earlier, one per check, and a
  candidate that does not match at that SOB waits for the next round. A good
  EOB or four idle words end the guessing, and every guess and every return
  counts in ``realignments``.

None of these measures moves a lane out of the range of lane deskew (four
bits earlier to three bits later than lane 3), and none changes the trust in
the alignment. The first two need the bytes to agree with a known value in
every lane, and a guess stays only when its burst passes the CRC.

Example, one lane slipping in back-to-back full bursts: lane 0 gains one bit
at hit 100 of slot 0x1A2. The hits read from then on have wrong low time
bytes, and the EOB ends the burst as bad, with a damaged header for 0x1A2. In
HUNT the SOB of 0x1A3 shows ``0xA3`` in lane 0 one bit late. Lane 0 moves back
by one bit, the SOB is taken as 0x1A3, and that burst is committed.

Guesses are needed mainly for lane 2 in back-to-back full bursts. The top
byte of the slot is ``0x00`` for 65,536 slots, and the EOB before every SOB
carries the count ``0xFE``, whose last bit is zero, so a lane 2 that gained
one bit always matches at its old place. Lane 0 needs no guess, because its
byte changes with every slot and the next SOB settles it. A single bad CRC
still costs one burst, since a guess is only made after two failed bursts in
a row.

Example, from the testbench: lane 2 gains one bit at hit 100 of slot 0x14
in back-to-back full bursts. The burst of 0x14 fails. The SOB of 0x15
matches in every lane at its place, so nothing moves and that burst fails
too. At the SOB of 0x16 lane 2 is moved one bit later, and the burst is
committed. Without the guess that link would lose every burst until the
next idle.

A slip of lane 1 or 2 therefore costs at most five bursts, the slipped one
included, when the right candidate is the last of the four. The testbench
measured the following over seeds 1 to 8, each with one lane slipping at hit
100 of the fifth of twelve full bursts.

.. list-table::
   :header-rows: 1

   * - Slip
     - Bytes of lanes 1 and 2
     - Bursts lost
   * - lane 2 gains one bit
     - ``0x00``
     - 2
   * - lane 2 loses one bit
     - ``0x00``
     - 1 to 4
   * - lane 1 gains one bit
     - ``0x00``
     - 1 to 3
   * - lane 1 gains one bit
     - ``0xFF``
     - 1 to 3

A slip between bursts gives a framing error in IDLE and a link reset. The
relock then puts the lane right on the idle that follows, and the link rejoins
at the next SOB.

Link down
~~~~~~~~~

The link goes down in any of these cases.

* A framing error in IDLE.
* The fourth framing error within one 512-cycle window (6.4 us) of a
  free-running ``link_clk`` counter. A good EOB clears the count.
* 2048 ``link_clk`` cycles (25.6 us, four slots) in HUNT or on trial without a
  good EOB or four idle words in a row.
* A change of the link settings while the aligner is locked.
* No ``link_clk`` edge seen from ``group_clk`` for ``clock_loss_limit``
  cycles.

The first four hold the link reset request for three ``link_clk`` cycles. The
clock loss is detected by a flop that toggles on every ``link_clk`` edge and is
watched in ``group_clk``. While it is quiet the request stays, so ``link_rst``
is asserted without any ``link_clk`` edge and held until the clock is back.
Every link-down is counted once in ``link_down_events``, and ``link_up`` drops
at once on clock loss and two ``group_clk`` cycles after any link reset.

A link reset clears the aligner and the parser, but not the eye. In the first
cycle after it the parser issues ``q_cancel``, which rolls back the burst that
was open, while the bursts committed before stay in the queue.

Rejoin
~~~~~~

The gearing order, the lane taps, the lane offsets and the word boundary of
the last good eye search are kept through a link reset, like the queue
pointers. Only ``cfg_rst`` clears them, and a change of the link settings
drops all but the order. They are clocked by ``link_clk``, so they simply hold
while the forwarded clock is stopped, and LOADN of the DELAYF stays high
through a link reset, so the taps hold too. When a link reset ends and an eye
is known, the aligner skips the eye search and the parser starts in HUNT with
the next burst on trial. The SOB search finds the next SOB at whichever of the
eight bit phases it arrives, which needs no idle. ``link_up`` is already high
when the search starts, and the good EOB of the burst commits it with the slot
it carries. The link therefore rejoins at the first SOB that arrives whole
after its clock returns, or at the next one if that SOB was partly lost.

The time to get ready is set by the release of the reset. Once the clock runs
again, ``group_clk`` sees its toggle after about four cycles, ``link_rst`` is
released three ``link_clk`` edges later, and the SOB search runs one cycle
after that. The testbench measured the following.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - clock back until the SOB search runs
     - about 85 ns
   * - SOB queued at the transmitter 25 ns after the clock came back
     - lost, next SOB taken
   * - SOB queued 50 to 250 ns after the clock came back
     - taken (the testbench requires it from 150 ns)
   * - clock stopped 3 us in a full burst, back-to-back bursts
     - next SOB, 0.89 us after the clock, taken and its burst committed
   * - clock back in the middle of a SOB, back-to-back bursts
     - that burst lost, the next one committed
   * - noise from hit 100 of a full burst to the end of the next one,
       back-to-back bursts
     - three link resets in the noise, the burst after it committed

Quick rejoins that commit no good burst for 4,096 cycles of a running
``link_clk`` (``QUICK_LIMIT``, 51.2 us, eight slots) drop the eye, and the next
link reset runs the full eye search. The time is summed over the attempts and
cleared by a committed burst, and time without a clock does not count. Time is
used rather than a count of attempts because noise on a link can take it down
several times within one slot, while its eye is still good. For example, when
lane 1 comes back on the edge of its eye after a clock stop, every burst fails
its CRC, the quick rejoins end in a link-down after 25.6 us each, and the eye
is dropped in the second one. In the testbench the eye search started 51.5 us
after the clock returned and the link was up again after 84.3 us.

A lane that moved during the outage is put right by the relock when the clock
comes back during idle, for which 0.4 to 0.8 us of idle before the SOB is
enough. When the SOB comes first, its burst fails on trial and the link
rejoins at the next SOB.

Only the full eye search needs idle. A link that has to search while its board
sends full bursts back to back finds no stable step and starts over until the
board leaves a gap between bursts. This happens only after ``cfg_rst``, after
a change of the link settings or after quick rejoins that failed for eight
slots. At the average rate of 10 Mhits/s per link a slot is idle for about
three quarters of its length.

Status in group_clk
-------------------

Link up and SOB reports
~~~~~~~~~~~~~~~~~~~~~~~

The merger decides from ``link_up`` whether to wait for a link, and from the
SOB reports which links are late for a slot. Both follow two rules.

* ``link_up`` rises when the parser leaves WAIT, that is when the eye search
  ends or, after a link reset with a kept eye, when the SOB search starts. It
  stays high until the next link reset or clock loss, whatever becomes of the
  bursts, so a trial burst that fails leaves the link up without a header.
* ``sob_valid`` pulses once for every SOB that the parser takes (in IDLE, HUNT
  or BURST), and ``sob_slot`` is the number that the SOB carries, expected or
  not. The reports of one link leave at least ``SOB_SPACING`` (eight)
  ``link_clk`` cycles apart. A SOB that comes sooner, which only a framing
  error can cause, waits, and a later one replaces it.

We raise ``link_up`` before the first SOB and not at it, because the merger
leaves a link that is not live and not up out of the merge slot at once. A
link whose clock returns while the merger is already on its rejoin slot
must therefore be up before that slot's SOB, or it loses one more slot. Every
report comes after ``link_up``, so a rejoining link's SOB counts as arrived
and the merger waits for its burst as for a live link. The receiver does not
say whether a SOB is in sequence. The merger keeps its own sequence for every
link and decides which SOBs start a lateness timer (Merge unit, section
Lateness).

Example: the clock of a link stops for 3 us in slot 0x206 and comes back
during idle. ``link_up`` rises about 40 ns after the link reset ends, the SOB
of 0x207 arrives 2.9 us later and ``sob_valid`` reports it 170 ns after it
reached the pins (testbench figures). The merger waits for 0x207 and takes the
link back there. If that burst fails its CRC, it is rolled back without a
header and ``link_up`` stays high. The SOB of 0x207 has arrived, so the
merger keeps waiting until the header of 0x208 is committed and leaves the
link out of 0x207 then. The wait ends earlier when the link goes down or falls
silent.

Another example: a board sends no burst in slots 0x310 and 0x311. Its next
SOB carries 0x312 while the receiver expects 0x310. The SOB is reported as
0x312, the good burst is committed with that slot and counted in
``slot_restarts``, and the merger sees the SOB of 0x312 arrive in time.

Counters
~~~~~~~~

All counters are 32 bits, count up from zero after ``group_rst`` and wrap.
They survive a link reset. An event reaches its counter within 16
``group_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Field
     - Counts
   * - ``good_bursts``
     - bursts committed with their hits
   * - ``bad_crc``
     - bursts with a bad CRC or a bad hit count in the EOB
   * - ``order_drops``
     - hits dropped by the order check
   * - ``overflow_bursts``
     - good bursts whose EOB carries ``0xFD``
   * - ``queue_full_drops``
     - hits dropped because ``q_full`` was high
   * - ``framing_errors``
     - words not allowed where they arrived, one per closed burst at most
   * - ``link_down_events``
     - framing losses and clock losses
   * - ``realignments``
     - SOBs found at a new bit phase, lane moves and relocks that changed
       the alignment
   * - ``slot_restarts``
     - good bursts committed with a slot other than the expected one

The merger, not the receiver, decides which bursts are late, so the receiver
has no late-SOB counter.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Synchronizer
     - Bound
   * - ``cfg_rst``, clock loss, framing loss
     - async, ``group_clk``, ``link_clk`` to ``link_clk``
     - reset synchronizer, asserted at once
     - none
   * - ``cfg_rst`` to the kept eye
     - async to ``link_clk``
     - reset synchronizer, asserted at once
     - none
   * - ``gearing``, ``eye_offset``
     - ``group_clk`` to ``link_clk``
     - two flops, compared in every cycle
     - none
   * - ``group_rst``
     - ``group_clk`` to ``link_clk``
     - reset synchronizer
     - none
   * - clock toggle
     - ``link_clk`` to ``group_clk``
     - two flops
     - none
   * - joined (``link_up``)
     - ``link_clk`` to ``group_clk``
     - two flops
     - none
   * - SOB toggle
     - ``link_clk`` to ``group_clk``
     - two flops
     - none
   * - SOB slot, 24 bits
     - ``link_clk`` to ``group_clk``
     - sampled when the toggle is seen
     - skew under 20 ns
   * - event counts, 9 x 6 bits
     - ``link_clk`` to ``group_clk``
     - Johnson code, two flops
     - skew under 10 ns

The SOB slot is written together with its toggle and holds still for at least
``SOB_SPACING`` (eight) ``link_clk`` cycles (100 ns), while it is sampled 20
to 30 ns after the toggle. Each event count is a 6-bit Johnson counter of twelve
states that moves at most once per ``link_clk`` cycle and changes one bit per
step. The nine totals circulate past one adder in ``group_clk``, so each count
is read every nine cycles (90 ns), in which it moves by at most eight, short
of its wrap at twelve. The count is taken into a register one cycle before it
is decoded, which keeps the multiplexer and the step subtraction in separate
cycles. This delays every read by one cycle but leaves nine cycles between
two reads of a count. A Johnson counter needs no adder on the link side, which
saves about 100 LUT4 over nine binary counters with Gray outputs.

Results
-------

Out-of-context place and route of ``link_core`` with ``flow/ooc.sh`` (Yosys
``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --85k --package CABGA554
--out-of-context --placer static --freq 107 --seed 1``), against the 107 MHz
target for an 80 MHz clock and 133 MHz for ``group_clk``. Other seeds were
not run. The first two rows are from 93e478e, whose receiver is unchanged up
to the gearing search, and the last two from the commit that adds the
gearing search, the eye offset setting and the middle of two edges.

.. list-table::
   :header-rows: 1

   * - Receiver
     - Speed grade
     - ``link_clk`` Fmax
     - ``group_clk`` Fmax
   * - fixed gearing order and offset
     - 8
     - 124.5 MHz
     - 185.0 MHz
   * - fixed gearing order and offset
     - 7
     - 113.9 MHz
     - 167.1 MHz
   * - gearing search, offset setting, middle of two edges
     - 8
     - 124.52 MHz
     - 182.78 MHz
   * - gearing search, offset setting, middle of two edges
     - 7
     - 112.02 MHz
     - 161.16 MHz

The ``group_clk`` path used to run from the ring position through the count
multiplexer, the Johnson decoder and the step subtraction, which gave only
123.0 MHz on grade 7. The count is now picked into a register a cycle ahead
and the ring position is one-hot, so the path is the decoder and the
subtraction. The ``link_clk`` path runs from the lane bits of a SOB through
the lane check and the guess to the lane skews and the word register.
Without the guess the same runs gave 142.4 MHz on grade 8 and 119.7 MHz on
grade 7. With the gearing search the worst ``link_clk`` path on both grades
still starts at the parser's expected slot and goes through the lane check
into the aligner, 8.9 ns on grade 7, of which 6.6 ns is routing. The scan
update with its offset adder and the gearing multiplexer ahead of the lane
histories are not on it.

.. list-table::
   :header-rows: 1

   * - Resource
     - Per link
   * - LUT4, logic
     - 1,225
   * - CCU2C
     - 116
   * - LUT4 equivalents (LUT4 + 2 x CCU2C)
     - 1,457
   * - flip-flops
     - 1,604
   * - EBR, LUT RAM
     - 0
   * - DELAYF, IDDRX2F
     - 4 each
   * - ECLKSYNCB, CLKDIVF
     - 1 each

The largest parts are the word extraction from the lane histories (about 195
LUT4) and the lane check of a SOB with its guesses (about 190). The guesses
cost about 40 LUT4. The gearing search, the offset setting with its
crossing and the middle of two edges added 111 LUT4 equivalents and 50
flip-flops to the 1,346 and 1,554 of the fixed receiver. The rest is kept
small in these ways.

* The scan results of the four lanes rotate past one update stage, which also
  computes the target tap, so there is one adder for all lanes.
* The SOB, EOB and idle codes of lane 3 are compared once on the newest bits
  and carried along with the history as flags.
* The lane offsets follow from the word boundary and the lane skews, so only
  the skews move at a lane check. A lane check that passes hands on the
  expected slot itself.
* The CRC takes half a word per cycle, since words come every second cycle,
  and one comparator serves both order checks.
* One incrementer moves the expected slot, and a good header takes the slot
  of its SOB directly.
* Counters that are cleared before they are read have no reset, so their
  clear uses the flip-flop's own reset input.

The logic figures move by up to 30 LUT4 with small changes elsewhere in the
receiver, because the mapping is redone as a whole.
