Merge unit
==========

The merge unit takes the bursts of the four link receivers, puts their hits
into time order and hands them to the grouper (with photodetector
coordinates) and to the latency buffer (with a slot mark in front of every
slot). It holds the four link queues, the merger with its lateness tracker,
the channel map and the board timebase. Everything except the queue write
ports and the channel map write port runs in ``group_clk``.

Link queues
-----------

Each link has a queue of 2,048 entries of 36 bits in four EBR, in the entry
format of the specification (section Link queues). The receiver writes it in
``link_clk`` through four strobes, one at a time.

.. list-table::
   :header-rows: 1

   * - Strobe
     - Meaning
   * - ``q_start``
     - SOB seen. The next entry is reserved for the header. A start inside an
       open burst drops that burst first.
   * - ``q_push``
     - one hit word (``q_word``). Hits beyond 254 in a burst, and hits that
       find ``q_full`` high, are not written.
   * - ``q_end`` with ``q_keep`` high
     - good EOB. ``q_header`` (damage bit and slot) is written into the
       reserved entry with the number of hits actually written, and the
       burst is committed.
   * - ``q_end`` with ``q_keep`` low
     - bad burst. The hits are rolled back and a header with the damage bit
       set, no hits and the slot of ``q_header`` is committed.
   * - ``q_cancel``
     - the open burst is rolled back and nothing is committed.

A burst that finds no room for its header is lost as a whole, without a
header. ``q_full`` is high while no entry is free, while the ``group_clk``
domain is in reset, and from the start of a burst lost whole until its end,
even when room comes back in the meantime. The receiver therefore counts
every hit of such a burst in its queue-full drops.

The commit pointer jumps by a whole burst, so it cannot cross in Gray code
itself. Instead every commit writes its end pointer into a four-entry file and
counts a 4-bit commit number, and the number crosses into ``group_clk`` in
Gray code. The read side loads the file entry of the latest number it sees.
The entry is written with the number and is not written again for three
more commits, which are at least 150 ns away. The merger's read pointer
jumps over dropped bursts, so the freed space goes back to ``link_clk``
through a counter that follows it one step per cycle and crosses in Gray code.

The receiver's strobes are reset asynchronously by ``link_rst``, so a strobe
sampled while ``link_rst`` rises can be garbage. The queue therefore registers
the strobes, holds every commit for two more ``link_clk`` cycles and drops it
when the synchronized link reset has risen in the meantime. A link reset
rolls the write side back to the last published commit. Committed bursts
stay, because only the ``group_clk`` domain reset clears the pointers.

Merge
-----

The merger works on one merge slot at a time, in three steps.

Decide
  For each link it looks at the header at the head of the queue, the
  lateness verdict of the slot and the link state, and decides whether the
  link takes part, is left out, or must be waited for. The rules are in the
  decision table below. A decision is made once per slot and link.

Mark
  When every link is decided, a slot mark goes to the latency buffer with
  the slot number and its damage mask. Bit ``i`` of the mask is set when
  link ``i`` was left out or its header had the damage bit. A slot in which
  no link takes part is marked too, with every bit set.

Stream
  The hits of the taking links follow at one per cycle, lowest time first
  and the lower link on equal times. A hit older than the previous one of
  the slot (only possible when a receiver breaks the burst order) is dropped
  and counted.

The merge slot then moves on by one. When no link took part and every live
link shows a newer header, it moves straight to the oldest of those headers,
so a renumbering of every board costs a few cycles and not one pass per slot.

Both streams leave through queues of eight words, and the merger stops while
either queue holds four or more. The two share this stall because every
merged hit goes to both, so a latency buffer that stops taking, as it does
for a whole ``sys_clk`` reset, also holds back the grouper's hits. The unit
shows the stall on ``hit_stall``, and the grouper counts no pause while it is
high (Grouper and dispatcher, section Grouping).

A link is *live* while the merger takes its bursts. A link that is not live
is taken back at the first header that is not older than the merge slot,
while that slot is still undecided for it. A link that is down, live or not,
is left out only once the lateness timer of the slot has ended or the link is
silent. A board that comes back and sends its SOB within the lateness limit
therefore always finds its link undecided, and a slot with a link down waits
for its timer, at most the lateness limit after its first SOB.

When no link is live, the oldest queued header sets the merge slot. The first
header that the merger sees is loaded into ``slot`` as a candidate
(``slot_candidate``), so the registered head compares tell whether another
header is older. An older one replaces it, and the candidate becomes the merge
slot once every queue is empty or shows a header. For example, after every
link was down, link 1 may commit a header for slot 500 a few cycles before
link 0 shows its queued header for 499. The merge slot becomes 499, link 0
takes part in it and link 1 is left out. The slot is thus never more than 2^23
slots away after an outage of every link.

The candidate is confirmed a few cycles after the first header shows, so only
headers that cross within that time take part in the choice. In the unit
testbench a commit seen by the merger up to 40 ns after the first one still
replaced the candidate, and one seen 50 ns or more after it never did. A link
that has never sent a burst is not live either, so at start-up the first
headers of all links compete in the same way. The C++ model follows the same
rule with a window of 40 ns on the commit times (specification, section
Merge). In ``merge_first_header.txt`` the older header commits 600 ns after
the newer one and is dropped as an old header.

.. list-table:: Decision for link ``i`` and merge slot ``s``, first row that applies
   :header-rows: 1

   * - Link
     - Condition
     - Decision
   * - live
     - verdict of ``s`` says late, head header is ``s`` or older
     - drop the burst (late), decide again
   * - live
     - head header is ``s``
     - takes part
   * - live
     - head header is newer than ``s``
     - left out
   * - live
     - head header is older than ``s``
     - drop the burst (late), decide again
   * - live
     - queue empty, down
     - no longer live, decide again
   * - any
     - queue empty, verdict of ``s`` says late
     - left out
   * - any
     - queue empty, link silent
     - left out
   * - not live
     - queue empty, down, lateness timer of ``s`` has ended
     - left out
   * - any
     - queue empty otherwise
     - wait
   * - not live
     - head header is ``s`` or newer
     - live again, then as above
   * - not live
     - head header is older than ``s``
     - drop the burst (old header), decide again
   * - not live, left out of ``s``
     - on trial, latest SOB is for ``s``, no verdict of ``s`` yet
     - decided again (see below)

A link is *down* once ``link_up`` has been low for 16 cycles (``DOWN_SETTLE``),
longer than any commit takes to cross. Until then a link that has lost
``link_up`` is waited for.

The hit compare is pipelined. The merger keeps a registered winner, and in
the cycle that sends it, it already chooses the next one from the heads that
will remain, with the second prefetched hit of the sending link in place of
its head. The four candidate times are chosen first, so six compares serve
every case. Each queue has a four-entry prefetch buffer behind the EBR, so the
pop of one link every cycle never waits for a read. A bubble appears only
when a prefetch buffer holds fewer than two hits. The merger gives the queue
the address of the next cycle's read (the next value of its fetch pointer),
and the EBR output goes through a register of its own, so a word arrives in
the same cycle as with a plain read while the slow EBR clock-to-output drives
no logic.

Lateness
--------

The tracker starts the timer of a slot at the first SOB of that slot from a
link that is up and in sequence, and records which links sent their SOB for
the slot before ``late_limit`` cycles have passed. A SOB is in sequence when
its number follows the link's previous in-sequence SOB, or its previous SOB
of any number. One bad slot number therefore starts no timer and costs only
that burst. The verdict (late mask) of each slot is kept in a ring of 32
slots with the slot number as tag.

The timers form a chain. A SOB starts a timer only when no timer runs, its
slot is the one after the previous timer's slot (``timer_next``) and more
than a slot period less ``late_limit`` plus 4 cycles (``DUE_MARGIN``) has
passed since the anchor (``due``), 444 cycles at the defaults. The anchor
counter restarts at every start and at every SOB for the timer's slot that
sets ``arrived`` while the timer runs, so it counts from the last SOB of that
slot. Every healthy link's next SOB is then at least 3 cycles inside the
limit, a cycle of crossing jitter included, whatever the skew between the
boards. A SOB that is not due still starts the timer when at least half of
the links with a SOB sequence (``seq_valid``), and at least one, have their
latest SOB for ``timer_next``. Each link's ``sob_last`` is compared with
``timer_next`` every cycle (``last_next``), and a SOB's own compare at the
port stands in for it for the three cycles until ``sob_last`` has been
compared. The vote is taken in the cycle of a SOB for ``timer_next`` and in
every later cycle while ``first_seen`` is set, so a link that goes down
(``seq_valid`` falls) or the end of the previous timer can complete it. A
cycle with an in-sequence SOB for another slot is left out, because the
start takes that SOB's slot, and without such a SOB the start takes
``timer_next``. A forget clears ``first_seen``. Such a start loads the timer
with the cycles since the first in-sequence SOB for ``timer_next`` after the
previous start (``first_count``), so it runs out at most ``late_limit`` after
that SOB. The vote is not counted
for three cycles after a start, while those compares still refer to the old
``timer_next``, and no start is asked for in the cycle after a start. A vote
start loaded past the limit has its timer done two cycles later, which would
otherwise let a SOB compared on the old ``timer_next`` start that slot again.
When no timer has started for a slot period plus ``late_limit`` (``stale``),
any in-sequence SOB starts one, which picks the chain up again after a
skipped slot, an outage or a renumbering of every board. A board that
restarts its numbering ahead of the others therefore starts no timer while
the others keep the chain going. With board 3 one slot ahead and 2.5 us
behind the others, its SOB for 1503 comes 2.5 us after the timer of 1502
started, which is too soon. The others start the timer of 1503 a slot period
after that of 1502, and board 3 counts as arrived for it. With board 3 five
slots ahead, its SOB for slot 1507 arrives with the others' SOBs for 1502. It
starts nothing, the timer of 1502 runs its full length, and no healthy link
is found late. The bursts of board 3 are left out while their headers are
newer than the merge slot. A merger that keeps up reaches their numbers
before the timers of those slots start and takes them. A merger that lags
finds the verdict, which marks board 3 late because its latest SOB is for a
later slot, and drops them as late. A timer is never ended early, so
``late_limit`` must stay below a slot period, or the next slot would find the
timer still running and get none.

A link is *silent* when it has sent no SOB for two slot periods plus
``late_limit``, and a timer for the merge slot or a newer one has run out.
A silent link is never waited for. A live link that is left out of 64 slots
in a row, with nothing queued and no SOB for the slot, is no longer live.

The arrival stamp of a slot is the timebase at its first SOB from any link
that is in sequence or sends its first SOB since it came up, whether the SOB
starts a timer or not. Such a SOB is queued for its link (``stamp_pending``),
and one queued SOB a cycle is served, the lowest link first. Serving reads the
stamp ring of 32 slots at the SOB's slot, and the next cycle writes the
timebase and tag there, unless the entry or the write in flight
(``stamp_write``) already holds that slot. The earliest SOB of a slot
therefore wins. A SOB writes only while no merge slot is set, or when its
slot lies from the merge slot to ``timer_next``, both taken a cycle before
(``window_low``, ``window_span``). The test compares the two differences
from the merge slot, so it holds at any distance, and without a timer, or
with ``timer_next`` behind the merge slot, the span is 0. With board 3
numbered five slots ahead, its SOB for 1507 arrives with the others' SOBs
for 1502 and stamps nothing, and 1507 is stamped by the first of the
others' SOBs for it. A board numbered one slot ahead whose SOB for 1503
comes 2.5 us after the timer of 1502 started still stamps 1503. The stamp is the timebase four to seven cycles after the SOB
report. At the slot mark the merger takes the stamp of the merge slot from
the ring (``stamp_found``), and a slot without one gets the timebase at its
release.

When the merger gives up the merge slot because no link is live any more
(``forget``), the tracker keeps a chain that is not stale (``keep_chain``):
the timer, its slot, ``timer_next`` and ``arrived``. Of the verdict and stamp
rings it keeps the entries from the merge slot to ``timer_next``, chosen by
an index test on the low five bits against the registered window
(``ring_keep``), and every entry when the window spans 32 slots or more. The
final slot is kept when it lies in the window, tested a cycle before on
``final_slot`` or, just after a finish, on ``timer_slot``. A stale chain is
forgotten whole. Links that are up keep their SOB sequence and ``sob_last``,
and pending stamp requests are served.

The headers that come next can set a merge slot that lies any distance from
the kept numbers. For example, when the boards come back 9,375,000 slots on,
an old final slot would read as newer than the new merge slot and make a link
that is still quiet silent at once. After a forget the flag ``loose`` lets
the next in-sequence SOB of any slot start a timer once the kept one has run
out, and clears at that start. While it is set, the stamp window and
``silent`` use the kept numbers only when the new merge slot lies at most 31
slots behind ``timer_next`` (``near``). Otherwise the window is the merge slot
alone, no link is silent, and the start drops the kept final slot.

Protocol model
--------------

The merge protocol was model-checked in Murphi before the merger was written.
The verification document (section Protocol model check) describes the two
models, their runs, what they leave out and the counterexamples of the rejoin
rule. The timer chain of the tracker is not in the models.

What the models found
---------------------

Every counterexample is a test case in ``tests/cases``, written in the format
below, and a directed case of the unit testbench.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Fix
     - Test case
   * - A link drops ``link_up`` right after a good EOB. The merger saw it down
       with an empty queue while the commit was still crossing, left it out,
       and dropped the committed burst as old a slot later.
     - A link is down only after ``link_up`` has been low for 16 cycles,
       longer than any commit takes to cross.
     - ``merge_settle.txt``
   * - A link that was not live committed a header for the merge slot while
       the slot was still undecided. The rule "newer than the merge slot"
       dropped it, and after a start with every link down only the first
       link took part in the first slot.
     - A link that is not live rejoins at a header that is not older than the
       undecided merge slot.
     - ``merge_rejoin_undecided.txt``
   * - A break in the header sequence of the only live link took it through
       the rejoin path. With no link live, a stale header of another link
       set the merge slot back.
     - A break in a live link's header sequence is not a rejoin. Late or old
       headers are dropped, newer ones leave the link out until the merge
       slot reaches them.
     - ``merge_no_rewind.txt``, ``merge_sequence_gap.txt``
   * - No timer ran for the merge slot, because a board numbered ahead had
       started the timer of a newer one. Treating "a newer timer has run out"
       as late left out a link whose long burst for the slot was still
       running.
     - Without a verdict a link is left out only when it is silent.
     - ``merge_no_timer.txt``
   * - The idle rule took a link down after its SOB memory had been cleared
       by a short loss of ``link_up``, while its next header was crossing.
     - The last SOB of a link is kept through a loss of ``link_up``, and only
       a link with no SOB for the slot counts as idle.
     - ``merge_idle_race.txt``
   * - A link whose on-time burst never committed (lost mid-burst while
       ``link_up`` dropped for less than the settle time) held the merge as
       long as its verdict said "on time".
     - The silent rule comes before the verdict.
     - ``merge_silent.txt``

The two counterexamples that the case format cannot write, a link lost just
after its trial EOB and two headers that cross within a few cycles, are the
``trial_loss`` and ``header_race`` tests of the unit testbench below, besides
their top-level tests.

The unit testbench found one more, which the message model missed because it
decides a link that is not live at any time: with the merger caught up and
waiting on a slot, a link back from an outage was left out at once, before
its SOB came, and was then refused at every following slot. A link that is
up but not live is now waited for like a live one (decision table above).

That still left the case where the link was decided while it was down. A
board back from an outage sends its first burst on trial, and that burst
usually ends after the bursts of the other links, so the merge slot was
released without it and the link rejoined one slot late. A first fix decided
such a link again when its trial SOB came while the slot was open, and the
rejoin model found three cases that this misses. The merger now follows the
corrected rule. A link that is not live is down only after the settle time, a
down link is left out only once the timer of the slot has ended or the link is
silent, and with no link live the oldest queued header sets the merge slot.
The trial reopen stays for a link that was left out because it was silent.
``merge_murphi_rejoin_last.txt`` covers the second case, and
``merge_rejoin_caught_up.txt`` the rejoin of a board whose SOB comes soon
after the others. In ``merge_no_rewind.txt`` the SOB of the returning link
comes after the lateness timer of the open slot has run out, because a SOB
inside the timer would rightly let the link rejoin that slot.

Decisions
~~~~~~~~~

These rules were settled while writing the models and change or add to the
specification (section Merge and Receiver rules):

* The merge slot is the slot being decided, and a rejoin is accepted at a
  header that is not older than it.
* A rejoining link's SOB starts no timer, but it is recorded as arrived.
* ``link_up`` must be high before the receiver reports the first SOB after
  realignment, and the SOB report must reach ``group_clk`` faster than the
  lateness limit and faster than the shortest burst.
* A board whose slot numbers run ahead of the others started the timers of
  future slots, and the others were then late for those slots. The timer
  chain above fixes this in the merger (``merge_offset_board.txt``), and the
  models do not cover the chain.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``slots``
     - slots released (slot marks)
   * - ``late_bursts``
     - bursts of live links dropped as late, one for each link
   * - ``old_headers``
     - bursts refused at a rejoin, one for each link
   * - ``order_errors``
     - hits older than the previous hit of their slot, dropped
   * - ``queue_errors``
     - hits found where a header was due, skipped
   * - ``damage_slots[i]``
     - released slots with damage bit ``i`` set

All counters are 32 bits and wrap. Several links can drop a burst in the same
decision cycle, and every dropped burst is counted. The per-link drops of
``late_bursts`` and ``old_headers`` are therefore added up in a register
stage of their own, so these two counters move two cycles after the decision,
a cycle later than the others.

Merge test cases
----------------

A case file in ``tests/cases/merge_*.txt`` describes the link traffic of one
scenario and the merged output it must give. Lines starting with ``#`` are
comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``late_limit N``
     - lateness limit in ``group_clk`` cycles. The top-level testbench writes
       a value other than the reset value (200) during the link lead-in.
   * - ``at T link I burst S hits N``
     - at T ns, link I sends a burst for slot S with N hits, one word every
       25 ns. Hit ``k`` has channel ``k`` and rising times. ``crc bad`` makes
       the CRC fail, ``sob X`` sends X as the SOB number, ``lost`` drops the
       link framing before the EOB. ``times T...`` adds hits at the given
       times (100 ps) on the channels after the N counted hits, and the burst
       then carries all its hits in time order.
   * - ``at T link I down`` / ``up``
     - the link's forwarded clock stops or starts again
   * - ``at T link I silent``
     - the board sends only idle from then on
   * - ``expect slot S damage M from I...``
     - slot S is released with damage mask M (link 3 first) and holds every
       hit of the listed links' bursts for S, in (time, link) order. A bit
       given as ``x`` is not checked.
   * - ``expect slot S released before T``
     - the slot mark of S appears before T ns
   * - ``expect counter NAME N``
     - the counter has counted N at the end
   * - ``expect order never goes back in slot``
     - slot marks appear in increasing slot order

Unit testbench
--------------

``tb/merge/merge_tb.cpp`` runs ``merge_unit`` alone in Verilator against the
C++ model. The link receivers are replaced by their strobes. For every burst
that the model's receiver (``receive_link``) commits, the testbench raises
``q_start`` 40 ns after the SOB word, pushes each kept hit 25 ns apart and
ends the burst 40 ns after the model's commit time with the model's header
(``q_keep`` low for a bad burst). A burst that the receiver sees but does not
commit only opens the queue. Each SOB is reported on ``sob_valid`` 100 ns
after it starts, with the number on the wire. ``link_up`` falls 1 us after a
clock stops (100 ns after any other loss), rises 300 ns before the rejoin SOB,
and ``link_rst`` pulses in between. Like the real receiver, the testbench
never pushes while ``q_full`` is high and then sets the damage bit of the
burst. The four link clocks run at 80 MHz with offsets of -60 to +95 ppm and
a slow wander, ``group_clk`` at 100 MHz and ``sys_clk`` at 125 MHz.

The model's merge (``merge_slots``) then gives the expected stream, and every
test checks the following.

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - latency buffer stream
     - every mark and hit in order and in every field, against the model
   * - grouper stream
     - the same hits, the coordinates of the default map, one arrival stamp
       per slot that lies between the first SOB report of the slot and its
       mark
   * - counters
     - slots and damage counts against the marks sent, late and old headers
       against the bursts that the model drops, order errors against the
       model, no queue errors
   * - case files
     - the expectations of the case, as in the top-level testbench

Two differences are allowed because the model has no timing. The merger marks
a slot that no link takes part in, while the model skips it, so marks with
every damage bit set and no hits are left out on both sides. In a case file
the merger may stop at a slot boundary short of the model, because it waits
for links that send nothing more, while the model merges all that is queued.
The slots held at the end are printed, and every slot that the case expects
must still come out. One counter is also not exact. A bad burst whose SOB
number was damaged is dropped as late by the model, while a merger that is
caught up takes its header before the verdict, which gives the same mark.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
   * - ``traffic``
     - 400 generated events at 2 MHz, 30% random back pressure
   * - ``queue_full``
     - twelve full-rate slots, both outputs held for 70 us so that every
       queue fills. The hits refused at ``q_full`` and the bursts lost for
       want of room for their header are given to the model. Every push of a
       burst lost whole must find ``q_full`` high, and the model's queue-full
       count must equal all refused pushes.
   * - ``full_rate``
     - two full-rate slots across the wrap of the slot number
   * - ``faults``
     - a board 3 us late for two slots, a bad CRC, a stray hit, a damaged SOB
       number and a clock loss of 4 us with its rejoin
   * - ``group_reset``
     - a ``group_clk`` reset of 1 us in mid-traffic. The words before it must
       start the model's stream of the bursts committed by then, the words
       after it must be the model's stream of the bursts that start after it.
       No transfer may be offered during the reset or in the first cycle
       after it, and ``q_full`` must be high from 50 ns into it.
   * - ``header_race``
     - links 0 and 1 lost, so no link is live. Link 1 comes back with a full
       burst for 802, link 0 with a short one for 803 whose commit lands 150
       ns before to 25 ns after link 1's. The older header must win up to
       25 ns, the first one from 75 ns on, and the model must agree in every
       word.
   * - ``trial_loss``
     - link 0 rejoins with a trial burst for 1202 whose EOB comes after the
       slot's timer, and ``link_up`` falls about 110 ns before the merger sees
       the commit. The burst must be taken.
   * - ``channel_map``
     - a new map for every channel from the first ``sys_clk`` cycle after
       power-up, link 0's half rewritten in mid-traffic, and link 1's half
       rewritten from the first cycle after a ``sys_clk`` reset of 2 us in
       mid-traffic
   * - ``link_reset_commit``
     - a link reset of five cycles, 0 to 11 ``link_clk`` cycles after the
       ``q_end`` of a burst, on one burst of each link in turn
   * - one test per ``tests/cases/merge_*.txt``
     - the case, against the model and its own expectations
   * - ``header_race_sweep`` (long group)
     - the race of ``header_race`` at commit offsets of -150 to +150 ns in
       steps of 25 ns and five phases of link 0's clock, printed as a table

In ``channel_map`` every grouper hit must carry the coordinates of the last
map write to its word. A hit that leaves within 100 ns of a write to its own
word is not judged, because the order is free there. The streams must match
the model word for word, since ``sys_clk`` only writes the map, and the first
write after each ``sys_clk`` reset must be taken in the first cycle after it.
With seed 1, 6,388 hits are judged, 6,345 of them on written words.

In ``link_reset_commit`` the bench also drops ``link_up`` for about 80 ns
around each reset and gives ``q_cancel`` in the first cycle after it, as the
receiver does. A burst must come out whole or not at all, and a lost one must
leave its link out of the slot. A commit is published in the third cycle
after its ``q_end``, which no reset from that cycle on can reach, so those
bursts must come out. The model is then told of the lost bursts and must
agree word for word. With seeds 1 to 3 the bursts whose reset came 0 or 1
cycles after ``q_end`` were lost and every later one was merged.

``make tb-merge`` runs the short group and ``make tb-merge-planted`` the
planted faults. The first spoils one expected word of ``traffic``. The second
runs ``header_race`` with ``+first_header``, which takes the window out of
the model so that the first committed header sets the merge slot. The third
builds the unit with two faults of its own, a merger in which an older header
no longer replaces the candidate and link queues whose ``q_full`` ignores the
``group_clk`` reset, and runs ``header_race`` and ``group_reset`` on it. Each
of the four must be reported. ``make tb-merge-planted-resets`` builds a map
that takes writes only from the second cycle after a ``sys_clk`` reset and
link queues whose commit number is cleared by a link reset, and
``channel_map`` and ``link_reset_commit`` must report them.

On the working state after commit 7b6eb19, ``tb-merge`` passes all 23 tests
on testbench seeds 1 to 8, in 1.5 to 2.8 s a seed, and
``tb-merge-planted`` catches all four faults. In ``header_race_sweep`` the
merger took the older header in every run whose commits it saw up to 40 ns
apart and the first one in every run with 50 ns or more, and the model agreed
in all 65 runs. The grouper and stamp checks, the counter checks, the case
expectations and the queue-drop count have no planted run of their own.

With seeds 1 to 3 and the RTL of release 1.0 the bench passes all 25 tests.
It does not cover the exact cycle in which a lateness timer ends, where the
model and the merger may differ by a cycle. Its receiver
delays are fixed, so it does not check the receiver's own timing against the
merger's rules, which the top-level testbench does.

Timing and size
---------------

The unit is placed and routed out of context with
``nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static``,
with ``group_clk`` constrained to 140 MHz, ``link_clk`` to 107 MHz and
``sys_clk`` to 166 MHz, on seeds 1 and 2. The ``group_clk`` target is the
100 MHz board clock with the usual third of margin and a little more for the
full-chip placement, where the merger's paths grew long. ``flow/ooc_merge.sh``
runs synthesis and placement for one speed grade and seed, with the clocks set
in ``flow/ooc_merge_clocks.py``. ``sys_clk`` has no path inside the unit, so
nextpnr reports no figure for it.

Three changes took logic out of the ``group_clk`` paths without changing a
single cycle of the output:

* The queue loads its commit pointer in the same stage that decodes the Gray
  commit number, one cycle earlier than before, and the merger delays it by a
  cycle (``commit_late``) for the empty test. The merger can therefore decide
  each queue read a cycle ahead and keep it in a register. Only a prefetch
  buffer that is full waits for the pop of the same cycle.
* The silent and settle tests are compared on the next value of their
  counters and registered.
* The next merge slot after a jump is taken from the registered header slots
  instead of adding the distance back to the merge slot.

On the link side the free-space tests use the top bit of one difference each
(``write_ptr - free_ptr`` and ``local_commit - free_ptr``), which is exact
because a queue never holds more than 2,048 entries.

A side-by-side testbench runs the previous and the present merge unit on the
same random link traffic (late and lost bursts, bad CRC, damaged SOB numbers,
renumbering boards, single links and every link down, equal times, broken
burst order and random back pressure) and finds the same words in the same
cycles on both outputs, with the same counters.

.. list-table:: Fmax in MHz, seeds 1 and 2
   :header-rows: 1

   * - Version
     - Grade 8 ``group_clk``
     - Grade 7 ``group_clk``
     - Grade 7 ``link_clk`` (four links)
     - LUT4 and carry cells
     - Flip-flops
   * - before
     - 125.6, 127.1
     - 109.5, 103.8
     - 103.7 to 112.2
     - 7,674
     - 3,727
   * - after
     - 130.6, 131.6
     - 115.6, 115.0
     - 131.3 to 144.5
     - 7,778
     - 3,975

Every run also uses 68 distributed RAM blocks and 20 EBR (16 for the queues,
4 for the channel map).

Area
~~~~

The unit was then made smaller, again without changing a cycle at its ports.
Counts are from ``synth_ecp5 -nowidelut`` of ``merge_unit`` alone, and a LUT4
equivalent is one LUT4, or half a CCU2C or TRELLIS_DPR16X4.

* The prefetch buffers hold their words in a ring of four in distributed RAM
  instead of a shift register of 36-bit words with an address per entry. Only
  the 16-bit times stay in a shift register, because the look-ahead compare
  cannot wait for a RAM read. The entries are consecutive, so the queue
  address of the head is one counter (``consume_ptr``), which is also the
  released space.
* The time compares are 16 bits wide, with the lower link winning a tie, and
  each pair of heads shares one compare.
* Compares that only ask whether a slot is the merge slot or newer use the
  sign of the difference, and the next merge slot after a jump is chosen by
  the sign of the difference of two candidates.
* Each queue keeps its commit file in distributed RAM and serves the start and
  the push of a burst with one incrementer.

.. list-table:: Resources of ``merge_unit``, ``synth_ecp5 -nowidelut``
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - DPR16X4
     - LUT4 equivalents
     - FF
     - EBR
   * - before
     - 4,613
     - 1,024
     - 68
     - 6,797
     - 3,975
     - 20
   * - after, with the trial rule
     - 3,706
     - 976
     - 116
     - 5,890
     - 3,219
     - 20
   * - timing round (below)
     - 3,729
     - 928
     - 116
     - 5,817
     - 3,387
     - 20
   * - rule round (below)
     - 3,657
     - 857
     - 116
     - 5,603
     - 3,435
     - 20
   * - grade 7 round (below)
     - 3,719
     - 993
     - 116
     - 5,937
     - 3,606
     - 20

The target of 5,000 LUT4 equivalents is not met. The remaining logic is
mostly 24-bit slot compares and incrementers in the tracker and the decisions,
nine 32-bit counters and the pointer logic of the queues.

.. list-table:: ``group_clk`` Fmax in MHz, ``-nowidelut``, constrained to 140 MHz
   :header-rows: 1

   * - Version
     - Grade 8, seed 1
     - Grade 8, seed 2
     - Grade 7, seed 1
     - Grade 7, seed 2
   * - before
     - 128.6
     - not run
     - not run
     - not run
   * - after, with the trial rule
     - 124.7
     - 128.4
     - 110.4
     - not run
   * - timing round (below)
     - 146.5
     - 142.1
     - 126.1
     - 124.2
   * - rule round (below)
     - 155.4
     - 146.6
     - 133.2
     - 126.9
   * - grade 7 round (below)
     - 161.7
     - 159.2
     - 141.8
     - 137.3

Timing round
~~~~~~~~~~~~

With the trial rule in, ``group_clk`` missed 133 MHz on grade 8. The worst
path ran from the SOB number through the sequence compare, the timer start and
the choice of the starting link into ``start_slot_q``, and on other seeds
through the decision logic into the counter events. Once those were cut, the
paths that remained were the queue reads (on grade 7 the EBR clock-to-output
alone took 5.05 ns of the 7.5 ns), the pops and the look-ahead winner. The
changes below keep every output word in the same cycle as before.

* The sequence compare and the test whether a SOB is newer than the timer
  slot are made on the SOB number at the port. The timer slot can move in
  that cycle, so the SOB is compared with the running and with the starting
  slot, and a registered ``restarted`` picks one. The expected numbers move
  two cycles after a SOB of the same link, and SOBs of one link are at least
  five cycles apart, because the link receiver spaces its SOB reports at
  least 100 ns (nine ``group_clk`` cycles) apart. A simulation assertion in
  the merger stops the simulation when two SOBs of one link come closer, and
  ``tb/merge/sob_spacing.sh`` shows that it passes SOBs five cycles apart and
  stops at four.
* A start can only find a running timer of its own slot when that timer was
  started a cycle earlier, so the test is ``restarted`` and a compare of each
  SOB number with the previous ``start_slot_q``, made a cycle ahead.
* Every decision outcome is a flag of its own, the late verdict and the
  silent test are single registers, and ``decide_ok`` holds "in DECIDE and the
  slot did not just move". Without a merge slot no link is live and every
  decision is open, so the request to set the slot is a four-input term.
* The pops come from one-hot registers (``winner_link``, ``mark_take``), so a
  pop is one gate after the output stall. ``winner_valid`` is only ever set
  in STREAM, which takes the state out of ``send``.
* The merger gives each queue the next value of its fetch pointer as the read
  address, and the queue registers the EBR output. The word arrives in the
  same cycle as before.
* The look-ahead winner chooses the four candidate times first (the second
  hit for the link that sends) and compares them in six pairs instead of the
  eighteen compares of every case. The order is total, so the winner is the
  OR of the one-hot result and needs no priority encoder.
* The output word is loaded with every send and only ``out_valid`` waits for
  the order test. The slot mark values (``damage``, ``remaining``,
  ``slot_stamp``) are loaded in every DECIDE cycle, so their enables do not
  wait for the release decision.
* Zero tests and the ``newer`` test take the difference that the sign test
  needs anyway (``sob_last - slot`` for ``own_sob`` and ``trial_here``).

Two attempts were not kept. Registering the eighteen pairwise compares on the
next values of the times gave 133.7 and 133.4 MHz on grade 8 and 281 more
LUT4, because the next-value multiplexers sit in front of the compares.
Taking the head slot equality from the difference ``head - slot`` made the
path from the prefetch RAM read through the carry chain the worst one (125.2
MHz on grade 8 seed 1).

Each figure comes from ``synth_ecp5 -nowidelut`` of ``merge_unit`` alone and
``nextpnr-ecp5 --85k --package CABGA554 --speed 8`` (or ``7``)
``--out-of-context --placer static --seed 1`` (or ``2``), with the clocks
given in a pre-pack script (``group_clk`` 140 MHz, ``link_clk`` 107 MHz,
``sys_clk`` 166 MHz). Grade 8 meets 140 MHz on both seeds. Grade 7 reaches
126.1 and 124.2 MHz and misses 133 MHz. The worst path on grade 8 (both seeds)
and on grade 7 seed 2 is the look-ahead winner, from ``winner_link`` or the
time registers through the candidate multiplexer, one compare and the beat
terms into ``winner_link``. On grade 7 seed 1 it is the request to set the
merge slot into the enables of ``slot`` and the decisions. Seeds 3 and 4 and
the whole-design placement were not run.

The side-by-side testbench held the unit against the revision before this
round in all 18 runs with the same words, marks, counters and ``q_full`` in
every cycle, and still reports the planted word. The top-level short tests
pass 28 of 28.

Rule round
~~~~~~~~~~

The corrected rejoin rule, the per-link drop counters and the timer chain of
the tracker changed the decisions and the tracker. The first version with the
corrected rule reached 130.7 MHz on grade 8 seed 1, because the test that
every queue shows a header went through the queue-empty logic and the slot
request into the decision enables. That test is now a register
(``every_shown``), and the search for a merge slot without a live link is
split from the release path on ``slot_known``, so ``go_mark`` and the state
no longer wait for it. The timer chain needs one equality compare per link
against ``timer_next`` instead of two sign compares per link and the restart
logic, which saved about 200 LUT4 equivalents. The per-link drop sums cost two
3-bit registers and take the enables off the two counters.

The figures come from the same commands as the timing round. Grade 8 meets
140 MHz on both seeds. The worst paths are the queue read address (a pop or a
dropped burst through ``fetch_next`` into the EBR address) on grade 8 and the
look-ahead winner on grade 7 seed 1. Grade 7 still misses 133 MHz on seed 2.
Seeds 3 and 4 and the whole-design placement were not run.

The new rules change the output on rejoins, outages and renumbering boards,
so the side-by-side testbench, which needs the same words in the same cycles
as an earlier revision, was not used for this round. Against the revision
before it, it reports differences within the first few slots of every seed,
as it must. The top-level short tests checked the round instead and pass 37
of 37, with ``merge_murphi_rejoin_last`` and the three new merge cases.

The side-by-side testbench (``tb/merge/compare.sh``) runs a merge unit of an
earlier revision, taken from git, and the present one on the same random
traffic and requires the same words in the same cycles on both streams, the
same ``q_full`` on every ``link_clk`` edge and the same counters and timebase
in every cycle. With ``STRIP_TRIAL=1`` it forces the trial rule off, so the
present unit can be held against a revision from before the rule. ``PLANT=1``
spoils one word, which the comparison must report.

Grade 7 round
~~~~~~~~~~~~~

Grade 7 must reach 133 MHz on ``group_clk`` on seeds 1 and 2. At commit
303ebe8, which adds the registered head of the output queues to the rule
round, ``flow/ooc_merge.sh 7 1`` and ``7 2`` gave 124.2 and 133.5 MHz. Both
worst paths ran from the state registers through the look-ahead winner into
the load enable of the binary ``winner`` register, eight LUT levels each.
With the unit read with its hierarchy kept, seed 1 showed the decision path
from the prefetch count through the empty test into ``decision``, and once
the winner was shorter the next runs showed the decision path from ``drop``
and the look-ahead loop again, now through 16-bit compares that had been
mapped to LUT trees instead of carry chains.

The changes below keep every output word in the same cycle as before.

* The empty test of each queue is a register, loaded from the next values of
  the prefetch count, the pending read and the caught-up compare.
* The binary ``winner`` register is gone. The winner's head is selected
  one-hot by ``winner_link`` and its link number is encoded only for the
  output word.
* A new slot candidate no longer clears the decisions. Without a merge slot
  no link is live and no decision can leave ``UNDECIDED``, so the clear did
  nothing but put the candidate search into the decision enables.
* A link with no hit left to send enters the compare with a top bit set, so
  it sorts behind every link that has one. A link then beats the others with
  its own need and three compares, in one LUT.
* Each pair of links is compared three ways straight from the time
  registers (head to head, second to head, head to second), and
  ``winner_link`` selects one result afterwards. No compare sits behind the
  winner register any more.
* The compares and the order test are written as the borrow of a
  subtraction, so they map to carry chains. Against 303ebe8 the unit has 127
  fewer LUT4 and 136 more CCU2C, 145 LUT4 equivalents more in all.

The figures come from ``flow/ooc_merge.sh`` on grade 7 and 8, seeds 1 and 2,
with the script's own synthesis of that time, which did not keep the
``reset_sync`` modules. The same runs with the synthesis of ``flow/synth.sh``
are in runs/merge_ooc.md.

.. list-table:: Fmax in MHz, ``group_clk`` at 140 MHz, ``link_clk`` at 107 MHz
   :header-rows: 1

   * - Commit
     - Grade
     - Seed
     - ``group_clk``
     - ``link_clk``, four links
   * - 303ebe8
     - 7
     - 1
     - 124.19
     - 135.23 to 160.26
   * - 303ebe8
     - 7
     - 2
     - 133.46
     - 138.66 to 154.06
   * - c9256be
     - 7
     - 1
     - 141.82
     - 140.92 to 157.33
   * - c9256be
     - 7
     - 2
     - 137.32
     - 139.57 to 161.39
   * - c9256be
     - 8
     - 1
     - 161.66
     - 162.31 to 176.96
   * - c9256be
     - 8
     - 2
     - 159.16
     - 163.21 to 178.41

Grade 7 now meets 133 MHz on both seeds, and seed 1 meets the 140 MHz
constraint. The worst path on grade 7 seed 1 is the channel map read, whose
EBR clock-to-output of 5.05 ns feeds the head register of the hit queue
through one LUT. On seed 2 it is the verdict lookup, from ``slot`` through
the LUT RAM of the ring tags and the 19-bit tag compare into
``verdict_valid``, at 7.28 ns. Intermediate versions moved between 127.8 and
136.2 MHz on the same seeds, so a single run says little about a change of a
LUT level or two. Seeds 3 and 4 and the whole-design placement were not run.

The side-by-side testbench held the unit against 303ebe8 after each step, in
all 18 runs with the same words, marks, counters and ``q_full`` in every
cycle.

