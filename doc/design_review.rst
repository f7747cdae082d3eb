Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below was shown with
a failing case, and the plan was fixed before the RTL was written. A second
set of cases was found later by reading the plan and the requirements, and
those rows are marked with an S. The last column names the test or run that
covers the row, and its state at the commit given in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A two-ring event at the end of a 64 us full-rate episode sent its ring
       sub-events back through the dispatcher, behind about 115 events of fit
       backlog, and its primitive left after 115 us.
     - critical
     - Sub-events go from the seed unit straight into a sub-event queue at an
       engine, which the engine serves first. Fit capacity raised to the
       merger's 5 M events/s, so no fit backlog forms.
     - ``tb-top-long`` episode run with 15% multi-ring events, worst latency
       and late and missing counts
   * - 2
     - Two seed units at exactly 100% load with no queue in front either
       dropped 20% of candidates or formed a closed loop of waits between
       engine, seed unit, dispatcher and engine queue.
     - critical
     - Shared candidate queue of eight events. An engine never waits, and an
       overflow leaves as a flagged single ring. Seed load below 70% at the
       peak, and a seed unit takes a candidate only with a sub-event queue
       credit.
     - ``tb-top`` candidate overflow test, ``make capacity`` seed load
   * - 3
     - The host configured the board while the experiment clock was off. The
       handshake into a domain held in reset hung or was lost, and the
       domains started with defaults and an empty channel map.
     - critical
     - The only copy of each setting is kept in ``sys_clk`` and resent when a
       domain leaves reset. The channel map write port is on ``sys_clk``. An
       access to a domain in reset completes at once with an error status.
     - register bus not built yet (README known issues)
   * - 4
     - The merge latency row assumed continuous flow. With whole-slot release
       the merger starts 8.4 us late and still has 4,400 hits to merge at the
       end of the episode, which put the total over 100 us at 4 M fits/s.
     - major
     - Latency table recomputed with slot release and 254-hit bursts, fit
       capacity set to 5 M events/s.
     - ``tb-top-long`` episode run, merger backlog peak against 4,400 hits
   * - 5
     - A board 19 us late held every slot's release. A board that stopped
       sending bursts with its clock running stalled the other three links.
     - major
     - A link whose SOB is not in within 2 us of the earliest board's SOB for
       the same slot is left out of that slot, and its late burst is dropped
       and counted.
     - ``tb-top`` tests ``late_board`` and ``silent_board``
   * - 6
     - A link lost framing with about 960 committed hits queued. The reset
       flushed them, and only the events of the outage window were flagged.
     - major
     - Only the open burst is rolled back. Committed bursts are merged, and the
       outage is a slot range whose events and slot markers carry the damage
       flag.
     - ``tb-top`` tests ``framing_loss`` and ``clock_loss``
   * - 7
     - A bad-CRC burst was dropped without marking its slot. One misordered
       hit at the head of a burst made the merger drop the other 200.
     - major
     - The receiver checks time order inside the burst and drops only the
       offending hit. Every committed slot carries a damage bit per link.
     - ``tb-top`` tests ``bad_crc`` and ``order_error``, model unit tests
   * - 8
     - A circle through three hits needs about 16 multipliers for one triplet
       per cycle, and with the triplets a 6-multiplier unit could afford, 22%
       of three-ring events had no triplet on one ring.
     - minor
     - Triplet count set in the model from the ring-count misses at the
       generated mix, about 16 multipliers per seed unit.
     - ``make quality``, misses by ring multiplicity
   * - 9
     - A full burst of 256 hits and two framing words is 258 words, 50 ns
       longer than its slot, so a link at full rate slipped.
     - minor
     - At most 254 hits per burst. 158.75 Mhits/s against the requirements'
       160 Mhits/s is the framing cost, and buffers are sized for 160 M words/s.
     - ``tb-top`` test ``full_rate``
   * - 10
     - A 3 ns grouping window put 0.6% of events in one window with the next
       event at 2 MHz, most of the 2% ring-count allowance.
     - minor
     - Window set from the generated hit-time spread (1.5 ns), and the
       ring-count allowance shared out per loss source.
     - ``make quality``, misses by cause against the allowance table
   * - S1
     - After all four boards were off for 60 s, the boards came back more than
       2^23 slots ahead of the merge slot, and a wrap-safe comparison called
       every burst old for about 47 s.
     - major
     - When no link is live, including after reset, the first header of a
       live link sets the merge slot.
     - model unit test ``long_outage_rejoin``, Murphi model
   * - S2
     - One flipped bit in a SOB slot number made that link the earliest board
       of a slot 6.55 ms ahead, so the other links' good bursts were later
       dropped as late.
     - major
     - A live link's expected slot (last plus one) drives the lateness rule,
       and a burst with another number is bad unless its CRC is good, in
       which case the link restarts its sequence as at a rejoin.
     - model unit test ``sob_bit_flip``, ``tb-top`` test ``sob_bit_flip``
   * - S3
     - The crossing-FIFO reset rule flushed the committed hits that the
       link-loss rule keeps, or left the two pointers disagreeing after the
       rejoin.
     - major
     - The link queues are exempt from the link reset. Their pointers are
       cleared only by the ``group_clk`` reset, and the open burst is rolled
       back at the first cycle after a link reset.
     - ``tb-top`` test ``clock_loss`` at full load
   * - S4
     - A head event that never finished held a 256-entry reorder buffer for
       83 us while 415 later events arrived, and later events overwrote
       unsent results.
     - major
     - 512 entries, and a seed search that finds no ring returns a result with
       ring count 0.
     - builder testbench, ``tb-top-long`` episode run
   * - S5
     - A link that slipped a bit during back-to-back full bursts saw no idle
       until the episode ended and lost eight slots.
     - major
     - The receiver also searches the SOB code at all eight bit phases,
       keeping its lane delays, and trusts the alignment only after a good
       CRC.
     - ``tb-top`` test ``slip_full_rate``

State of the tests
~~~~~~~~~~~~~~~~~~

On the commit named in the README these tests pass: the 64 us full-rate
episode of ``tb-top-long`` (findings 1 and 4, worst latency 61.09 us on 39be10a, merge
backlog 43.3 us), ``candidate_overflow`` (2), ``late_board`` and
``silent_board`` (5), ``framing_loss`` and ``clock_loss`` (6, S3),
``bad_crc`` and ``order_error`` (7), ``full_rate`` and ``slip_full_rate``
(9, S5), ``sob_bit_flip`` (S2), the builder bench's 415-event deadline case
(S4), the model unit test of a long outage and ``merge_outage`` (S1).
``make quality`` reports the misses by multiplicity and by cause (8, 10). For finding 3 the host bench covers writes while
a domain is in reset and the resend at reset exit; the top-level test that
configures the board with the experiment clock off is not written yet.

Review of the changes to the plan
---------------------------------

The design moved away from the plan in nine places: both links of a side in
one bank, a grouper that streams into reserve-and-commit engine queues, the
two-context fit engine with its round-2 candidate decision, the reworked seed
search, the 512-entry reorder buffer, the receiver's quick rejoin and lane
check, the merge rules settled by model checking, 400 ns time bins, and the
host's settings copies. These changes were reviewed in the same way, by a
reviewer who saw only the requirements, the plan and the current documents.
No fault was found in the bank change, the streaming grouper or the time bins.
The rows below are the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The unit figures add up to about 91,800 LUT4 against the device's
       83,640, mostly the seed search (about 23,500 against 6,000 planned)
       and eight engines at 4,769 each.
     - critical
     - Seed search and fit engine shrunk, host side cut. A whole-design
       resource table is kept in the README.
     - full-design synthesis and place and route (``make synth pnr``),
       README resource table
   * - C2
     - The seed units reach only 65.5 MHz in fit_clk (75 MHz). At that rate
       eight engines give 4.83 M events/s and the seed load reaches 73%.
     - critical
     - Seed search pipelined and narrowed.
     - out-of-context run of seed_array, full place and route
   * - C3
     - The latency table still carries the plan's fit row. With two records
       in flight and the round-2 decision the multi-ring path is nearer
       29 us than 11.8 us, which leaves about 10 us of the 27 us margin.
     - major
     - Open. Table recomputed from the turn rules and the search cycle count
       (specification, Latency). The one-ring path is bounded at 71.1 us, 28.9
       us of margin. The multi-ring path is bounded at 70.7 us, which takes
       the total to 132.6 us, 32.6 us over the 100 us bound, or 117.1 us with
       the largest records of the model. Kept as a known issue.
     - ``tb-top-long`` episode run, worst event 61.09 us on 39be10a, and
       ``make latency``, which fails while the bound is above 100 us
   * - C4
     - A rejoining board whose burst ends last finds its slot decided before
       its header commits, so it rejoins one slot late, in about one rejoin of
       four and for every link but the first at start-up.
     - major
     - Fixed. A link that is not live counts as down only after the 16-cycle
       settle time, a down link is left out only once the lateness timer of
       the slot has ended or the link is silent, and with no link live the
       oldest queued header sets the merge slot. This is the corrected rule of
       the Murphi rejoin model (verification document, section Protocol model
       check). The trial reopen stays for a link that was left out as silent.
     - tb-top-short ``merge_rejoin_caught_up`` and
       ``merge_murphi_rejoin_last`` (both pass), Murphi runs
       ``merge_messages_rejoin*``
   * - C5
     - A board that restarts its slot numbering five slots ahead starts timers
       for future slots, ends the current timer early and makes the healthy
       links late in every slot while it stays offset.
     - major
     - Fixed in the merger. The lateness timers form a chain. A SOB starts a
       timer only when none runs and its slot follows the slot of the
       previous timer, a slot period less the lateness limit after that
       timer started, or when no timer has started for a slot period plus
       the lateness limit. A reference to the merge slot was not taken,
       because the merge slot lags several slots behind the SOBs at the rated
       load, and with no timer starting, a slot with a link down would never
       be released. The Murphi models do not cover the chain.
     - tb-top-short ``merge_offset_board`` (fails without the chain),
       model-test ``offset board``
   * - C6
     - Events in flight when the group or fit domain is reset are not counted
       anywhere, although the requirements ask for every missing primitive to
       be counted.
     - major
     - Fixed. Dispatched, taken and finished events are counted from
       configuration on in their own clocks and carried into ``sys_clk`` in
       Gray code. While a domain is in reset no event moves, so the
       differences taken then are exactly the events that reset destroyed.
       They are reported as ``sys_clk`` counter word 26, with the two totals
       in words 27 and 28.
     - tb-top-short ``reset_lost_events`` (fails without the fix, 10 of 65
       dispatched events counted lost after it)
   * - C7
     - A sys_clk reset from a brief local PLL unlock restores every default
       setting while event processing continues, with no status bit.
     - major
     - Fixed. Settings, ``SCRATCH`` and the domain copies are reset only at
       configuration, and the sticky ``SYS_RESET`` register (0x01C) is set by
       every later ``sys_clk`` reset until the host clears it.
     - tb-top-short ``host_sys_reset_settings`` (fails without the fix) and
       ``host_reset_sys``
   * - C8
     - Register status 1 means three different outcomes (write delivered
       later, histogram clear refused, snapshot skipped).
     - minor
     - Fixed. Status 0x06 marks an access that was refused in a domain in
       reset (histogram clear, snapshot), and 0x01 keeps only its meaning of
       done or kept for later.
     - tb-top-short ``host_reset_group`` (fails on the old codes)
   * - C9
     - The receiver's lane check cannot correct a one-bit slip when the slot
       byte on that lane is 0x00 or 0xFF, so such a link stays down for the
       rest of a full-rate episode.
     - minor
     - Fixed. When the burst after a lane check that moved nothing fails too,
       the next checks move lane 1 or lane 2 by one bit where its slot byte
       also matched, one candidate at a time, and put it back when that burst
       fails. Lane 0 needs no guess, as its byte changes every slot. A slip
       now costs at most five bursts, and the expected slot need not outlive a
       link reset, because such a link is not taken down.
     - link bench ``lane_slip_zero_byte`` (9 bursts lost before the fix, 2
       after), ``lane_slip_middle``, ``lane_slip_earlier``,
       ``lane_slip_ones``
   * - C10
     - The capacity count assumes the candidate queue is always ready. Its one
       write port is busy about 47% of the time at the candidate rate, which
       takes the capacity margin from 11% to about 8%.
     - minor
     - Fixed. ``make capacity`` now makes every engine wait for the shared
       write port. It is busy 38.9% of the time and adds 2.0 cycles per event,
       so eight engines fit 5.42 M events/s, 8% above 5 M/s.
     - ``make capacity``

Review of the shared-hit seed rules
-----------------------------------

The third attempt at the center error changed what a sub-event carries (hits
of no ring go to every sub-event, hits in the bands of two rings to none), the
rule by which the seed unit keeps a ring, the sub-event credit (3 x hits + 9
words) and the fit engine's round reference. A reviewer who had no part in
the change read the requirements, the changed RTL, model and documents. No
fault was found in the credit size, credit deadlock, the agreement of model
and RTL, the seed load or the fit capacity with the shared write port.

.. list-table::
   :header-rows: 1

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1
     - The latency bound assumed that the rings share the 64 hits. Hits of no
       ring now go to every sub-event, and event 34182 of generator seed 1
       (64 hits, sub-events of 39, 43 and 36) needs 363 cycles of ring turns
       against the bound's 309. The writer of event 83540 takes 144 cycles
       against 132.
     - major
     - Fixed in the bound. Rings of 6 own hits with 46 of no ring give 477
       turn cycles and a writer of 224, so the total bound is 132.6 us (C3
       stays open). ``make latency`` now fails when a model record exceeds
       its bound.
     - ``make latency``
   * - D2
     - With ``keep_hits`` 0 and an absorb band inside the seed band, the last
       sub-event of a candidate can have no hits (15 of 16,100 candidates of
       generator seed 1). Its load turn then waits for a word that never
       comes, so the whole engine stops until the next candidate's header
       reaches that queue, and seven engines fit only 4.74 M events/s.
     - minor
     - Fixed at the register file, which stores a ``keep_hits`` write of 0
       as 1, so every kept ring holds a hit that is not shared and every
       sub-event ends with a last hit. The other fit and seed settings were
       worked through at their extremes and none can stall an engine or a
       seed unit (interface document, section Extreme settings).
     - ``tb-reset-register-bus`` (stored value and fit copy, and a planted
       copy without the floor that must fail), ``tb-seed`` test
       ``settings`` (fourteen sets, extremes included), ``tb-top`` test
       ``seed_keep_hits``
   * - D3
     - The fit document gave 109.1 + 2.0 cycles per event and 5.40 M events/s,
       while ``make capacity`` prints 108.8 + 2.0 and 5.42 M/s.
     - minor
     - Fixed in the document.
     - ``make capacity``

Review of the multi-ring path of the second release
---------------------------------------------------

The second release changes the multi-ring path: four candidate places,
``max_anchors_total``, one engine per ring, the multi-ring turn order, and a
deadline that releases an open head with a fallback ring from its first fit
(specification, section Latency). A reviewer who had no part in the change
read the requirements, the specification, the seed, fit and builder documents
and the latency and capacity tools, and worked the cases below through them on
commit 4c95dd3 with ``make latency`` and ``make capacity``. No fault was found
in the search bound of 363 cycles, in the rule that a granted candidate finds
at most one record ahead on its unit, in the per-ring credits as a cause of
deadlock, in the result queue room for the fallback ring (every record still
owes one result), in the order and uniqueness of releases at the deadline, in
the ``fit_clk`` and ``sys_clk`` resets, in the reorder buffer depth (415 of
512 events), the seed load (65.6%), the fit capacity with the shared write
port (5.42 M events/s), or in the multipliers (152 of 156) and block RAMs,
which the change leaves as they are apart from the fix of M9.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - M1
     - A 64-hit two-ring event at the end of the worst admissible episode is
       dispatched at 54.3 us of age and needs the table's 3,184 ``fit_clk``
       cycles (42.5 us) to its last ring result, which reaches the builder at
       96.8 us against the age limit of 92.4 us. The deadline therefore
       releases it, although it should not fire in that episode, and the bound
       of the multi-ring path without it is 104.4 us. M3 and M4 add 2.9 us and
       3.3 us to it.
     - critical
     - Open. With six places, every ring of a candidate in one engine and the
       ring-first turn order as built, the bound without the deadline is 132.1
       us (first fit 1,643, ``cand_ready`` 330, two searches ahead 879, search
       435, writer 13 and ring fits 1,968 cycles). Its largest terms are the
       engine arrangement, which a candidate meets in its own engine and in the
       engine of its rings, and the second search ahead. The deadline holds
       every path at 98.7 us, with the fallback ring at the builder by 81.2 us.
     - ``make latency`` (exits 1, multi-ring path 132.1 us without the
       deadline, 98.7 us with it), ``tb-top-worst`` (``seed_deadline`` read as
       0)
   * - M2
     - A head held to the limit of 92.4 us releases the complete events behind
       it at once, but port A takes them at about 8.0 M primitives/s. The
       packer writes one byte a cycle, so the 3 us flush closes each datagram
       at 27 primitives of 13 bytes (a 421-byte frame of 3.37 us). The events
       of one slot share its arrival stamp, and with 50.8 events a slot the
       stamps of the queued events advance at 7.9 M events/s, so the queue
       behind the head never gains on them. The head leaves at 95.4 us and the
       last events of later slots at up to about 101 us, so they are counted
       late.
     - major
     - Fixed as proposed. The packing delay resets to 1,000 ticks, so the limit
       is 90.0 us. Behind a held head port A sends 27 primitives per 3.37 us
       frame, and the latest event after its stamp, the last one of slot 7
       behind the head's own slot 0, leaves 8.72 us after the limit
       (specification, section Drain behind a held head). Every path with the
       deadline then ends by 98.7 us.
     - ``make latency`` (drain line), ``tb-builder`` ``head_deadline`` and
       ``fallback_deadline`` at the 90.0 us limit. A top-level test with a head
       held to its limit early in the 64 us episode is not written
   * - M3
     - The writer fills the rings of a candidate one after another and takes
       each ring's queue when it starts it, so an engine sees the third ring of
       three only after the first two are written (252 of the writer bound's
       389 cycles). Its turn order changes only then. For three rings of 52
       hits the third ring's result comes 1,558 cycles after the hand-over
       against the table's 1,342 (13 + 730 + 599).
     - major
     - Chosen instead: every sub-event of a candidate goes to one engine, in
       the queue that the unit claims for the whole candidate before the
       search, and the ring row counts the rings one after another in that
       engine. In its worst arrangement the engine is busy with two whole
       events for longer than the writer needs for all three rings, so no ring
       load waits for its words.
     - ``make latency`` (ring row), ``fit_test`` (699 and 1,288 cycles on
       ``schedule_engine``)
   * - M4
     - Engine 3 holds an older candidate C and a one-ring event W of 64 hits
       when sub-event S1 arrives, and S2 (a ring of the next candidate, from
       the other writer, which finds queue 3 next in turn) arrives before C
       ends. Once S1 is loaded, the turn order gives every turn both to the
       record that started first (W) and to the context holding a sub-event
       (S1). If the sub-event wins, S2 waits for C (730) and then for S1 with
       idle solve waits (245), 975 cycles against the row's 730, and W gets no
       turn until S2 is loaded and takes 1,364 cycles against the whole-event
       row of 929 (one-ring path 80.1 us). If the older record wins, S1 waits
       for W's four turns. Every further sub-event in the queue adds 245
       cycles, and 512 words hold seven of 64 hits. In the worst admissible
       episode a queue gets a ring every 5.2 us and can keep one for up to 17.7
       us.
     - major
     - Partly fixed. The turn order is stated once (fit engine document,
       section Turn order): a free context loads a waiting sub-event, then the
       only context holding one goes, then the record that started first, and
       the ring row counts a whole event behind the rings. Open: a unit may
       still write into a queue that holds another candidate's waiting rings,
       so the rings ahead in one queue are bounded only by the load, about 660
       cycles for each further candidate of three 52-hit rings (specification,
       section Waits).
     - ``tb-fit`` (every result and request cycle against ``schedule_engine``),
       ``make latency``. The top-level wait probe of ``tb-top-worst``,
       ``tb-top-long`` and ``tb-top-sustained`` reports the candidates and
       rings waiting in one sub-event queue and the longest ring wait, as
       measurements (runs/worst_episode.md). In the worst episode no
       candidate is written behind another one's rings. The fit bench case
       ``queued rings`` builds this arrangement with records of the longest
       turns (C and W of 64 hits, S1 and S2 of 52 hits, three rounds each)
       and ``cand_ready`` held high, so the 330 cycles that C's candidate
       turn can wait are not in it. S1 and S2 are queued in the cycle after
       W's header. With C granted S1 is loaded 401 cycles after it is queued
       and done at 657, S2 is loaded at 657 and done at 952, and W is done
       1,017 cycles after its header against 590 without the rings. With C
       denied the figures are 423, 679, 974 and 1,039 against 588. Every
       result and request cycle matches ``schedule_engine`` (``make
       tb-fit``, commit dc0b598, the same for every seed), and under strict
       alternation ``tb-fit-planted`` reports W as mistimed
   * - M5
     - While a sub-event waits, the turn order gives the context that started
       first every turn and the other context none, so the pass unit idles in
       each of that context's solve waits. ``make capacity`` puts this at up to
       28.5 cycles per event and 4.31 M events/s against 5 M/s. The
       specification's rule 2 lets the other context run in those waits
       instead, but then its own candidate turn can stall on ``cand_ready``
       just before the older record's candidate turn stalls too. The row of 730
       cycles counts one stalled turn, and the second adds 198.
     - major
     - Chosen instead: the ring-first order as built lets the other context
       wait while a sub-event waits, and ``make capacity`` counts its idle
       solve waits from the model's schedule, 114.6 cycles per event against
       108.9 alternating, 5.15 M events/s against 5 M/s. The engine rows of the
       latency table count a wait on ``cand_ready`` in both contexts' candidate
       turns (330 cycles each).
     - ``make capacity`` (5.15 M events/s), ``make latency`` (ring row with
       both waits). A fit bench case with both contexts' candidate turns
       stalled is not written
   * - M6
     - Four candidate places deny 248 of 16,100 candidates of generator seed 1
       at 2 MHz, 0.25% of events against the overflow allowance of 0.1%, and
       15.9% of the candidates at 5 M events/s, because a place is held through
       the stream, the search and the writer.
     - major
     - Fixed. The queue has six places, and a place is given back at the
       hand-over to the writer, which reads its hits from two extra slots. Six
       places deny 9 of 16,100 candidates, 0.009% of events at 2 MHz, and 1.2%
       of the candidates at 5 M events/s. A granted record can then find two
       searches ahead on its unit and five records on ``cand_ready``, both in
       the latency table.
     - ``make capacity`` (0.009%, within the allowance), ``tb-seed`` (place
       count and hand-over)
   * - M7
     - Two waits have no rule: the engine input queue and a writer's wait for a
       sub-event queue with room. At the episode's engine load of 93% every
       input queue can hold a record behind both contexts, and the
       most-free-space rule then places an event behind one, up to 321 turn
       cycles of a 64-hit event more than the rows count, with nothing to stop
       a second. The fallback ring reaches the builder by 69.0 us and not by
       65.8 us as stated, because the candidate's own ``cand_ready`` wait (198
       cycles) and two arbiter rounds (40) are left out, so an input queue wait
       of 23.4 us leaves a candidate without a fallback and missing.
     - major
     - Partly fixed. The fallback figure now counts the candidate turn's wait
       on ``cand_ready`` and two arbiter rounds and is 81.2 us against the 90.0
       us limit, in the specification and in ``make latency``. Open: the engine
       input queue and the credit wait are still bounded only by the load,
       because no rule limits the events sent to one queue, so an input queue
       wait above 8.8 us still leaves a candidate without its fallback ring.
     - ``make latency`` (fallback line), ``tb-top-worst`` (nothing missing).
       The top-level wait probe reports the longest input queue and credit
       waits in ``tb-top-worst``, ``tb-top-long`` and ``tb-top-sustained`` as
       measurements, not checks. In the worst episode (testbench seeds 1 to
       4) a record waits at most 632 cycles (8.43 us) in an input queue,
       which includes its wait for a context, and no credit wait is longer
       than the credit's two registered cycles (runs/worst_episode.md)
   * - M8
     - Candidates of 5 and 6 hits (9 of 16,100 for generator seed 1) have fewer
       than 7 hits in play and end their search in 3 cycles. Their ring count 0
       result reaches the builder about 10 cycles after the record is complete,
       before the fallback ring that leaves at the end of the 25-cycle
       candidate turn. A head is then released, and its fallback ring arrives
       late and counts in ``dropped_results`` in normal operation.
     - minor
     - Fixed as proposed. A provisional result for an event that is complete,
       released, skipped or not yet held, and a second one, is ignored and not
       counted (builder document, section Results).
     - ``tb-builder`` ``provisional_after_complete`` (provisional results for
       complete and released events, ``dropped_results`` 0) and
       ``late_after_fallback``. A ring count 0 result ahead of its fallback at
       the head is not written as a case of its own
   * - M9
     - A three-ring event holds ring fits 0 and 1 at the limit while the third
       ring's engine is still busy. Because seed results replace the fallback
       ring, the head has none left and is skipped and counted missing although
       a ring was known.
     - minor
     - Fixed as proposed. The fallback ring has its own field in the entry (269
       bits, 8 EBR) and stays until the event is complete, so an open head at
       the limit leaves from it whatever ring fits have arrived, counted in
       ``seed_deadline``.
     - ``tb-builder`` ``fallback_deadline`` (fallback and ring 1 of 2 at the
       limit, one-ring primitive, ``seed_deadline`` 2) and
       ``late_after_fallback`` (three ring fits after the release,
       ``dropped_results`` 3)
   * - M10
     - The 512 entries fill in 102.4 us at 5 M events/s, so with a head
       dispatched at 9.4 us any limit above 111.8 us (``budget`` above 11,940
       ticks, and the field takes 65,535) lets the buffer fill before the head
       expires. A head whose result never comes (for example the empty last
       sub-event of finding D2) then holds ``meta_ready`` low, and the backlog
       moves into the link queues, where hits are dropped as queue full.
     - minor
     - Fixed at the register file, which stores a ``budget`` write above
       10,640 ticks as 10,640, so the limit stays at or below 106.4 us for
       every packing delay. The buffer fills no sooner than 106.63 us after
       the head's stamp, because a merger kept busy at 5 M events/s needs
       bursts of at least 4.03 us, and the head's slot is released only at
       their end (builder document, section Sizes). The case's head at 9.4
       us is a full-rate slot held to the lateness limit, and a slot that
       carries just the merger's rate is released earlier. The builder still
       has no expiry of a full buffer's head.
     - ``tb-reset-register-bus`` (65,535 and 10,641 read back and reach the
       fit copy as 10,640, and a planted copy without the ceiling that must
       fail), ``tb-top`` tests ``budget_ceiling`` (65,535 written in the
       lead-in and twice under traffic, every primitive as the model has it,
       nothing missing, no reorder overflow) and ``host_registers``,
       ``tb-builder`` ``buffer_overflow`` (metadata waits at the defaults).
       A case with a head that never completes is not written
   * - M11
     - The datagram header ends in a byte that is only called zero, and the
       version field that will announce the per-ring fit quality and hit count
       is not defined now. A trigger processor built to the present documents
       will read the longer ring records of that release with the 6-byte ring
       size and misparse every later primitive of the datagram.
     - minor
     - Fixed as proposed. Byte 3 of the datagram header is the format version,
       0 in this release, and a receiver must drop other versions
       (specification, section Trigger primitives, and interface document,
       section Port A primitive datagrams). The transmitter already sent 0, so
       the RTL is unchanged.
     - ``tb-selftest`` (a datagram of version 1 is refused), and every port A
       datagram of the top-level tests is decoded with the version checked

The outcomes are those of the integrated multi-ring path, which differs from
the reviewed plan in three ways: the candidate queue has six places freed at
the hand-over, every sub-event of a candidate goes to one engine, and the
engine gives waiting ring sub-events the pass unit even when it then idles.
These changes have not had a review of their own.

Review of the settings banks, the timer chain and the stall pause
-----------------------------------------------------------------

Three later changes were reviewed from the requirements and the documents
alone: the two banks of ``fit_clk`` settings, the merger's rules for the
timer chain (``due``), the arrival stamp at the first SOB and the forgetting
of old slot numbers, and the grouper's pause that stands still while the
merger is stalled. The cases use the defaults, a slot period of 640
``group_clk`` cycles (6.4 us) and a lateness limit of 200 cycles (2 us), so a
chained timer is due 440 cycles (4.4 us) after the one before it started. The
review did not read the RTL or the testbenches. The tests named in the last
column were added with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - No fault was found in the settings banks. The cases worked were a
       write while the other bank owes nothing, which switches at once, a
       second write 10 us later, which waits for the events taken before the
       first switch (at most the 5,268 cycles, 70.2 us, from the engine to
       the last ring result in the bound of M1, plus the open waits of M4), a
       third write that replaces a waiting one with a whole copy, and a write
       landing one cycle after a switch while an engine takes a header on the
       old bank. That last case is right only if the take of the switch cycle
       is already in the old bank's count, which the documents state and the
       RTL was not checked for. Also worked were a candidate on bank 1 that
       reaches the head of the candidate queue while bank 0 is written, a
       denied candidate, a candidate without a ring (-1), a malformed record,
       ring fits that finish after a deadline release, two contexts of one
       engine on different banks with the four token fields held for the 22
       solve steps against ``TURN_MIN`` of 25, a ``fit_clk`` reset with a
       write waiting, a write in the first cycle after that reset, and a
       budget change while a head is held.
     - none
     - none needed
     - none yet
   * - R2
     - Board 3 restarts its numbering five slots ahead, as in C5, and stays
       there. Its SOB for slot 1508 is in sequence and arrives with the
       others' SOBs for 1503, so it stamps 1508 32 us early, and the others'
       SOBs for 1508 find the entry already holding 1508. Every slot from
       then on has a stamp 32 us early, also for the events without a hit of
       board 3, whose hits all came with the others' bursts. The builder's
       deadline then fires at a real age of 58 us, below the 61.09 us worst
       event of the 64 us episode, so slow multi-ring events leave with their
       fallback ring. With board 3 twelve slots ahead the stamps are 76.8 us
       early, the deadline fires at a real age of 13.2 us, nearly every
       multi-ring event leaves with one ring, and every primitive older than
       23.2 us is counted late. Before the change the stamp was the start of
       the timer, which such a board never starts.
     - high
     - Fixed. A SOB stamps its slot only when the slot lies from the merge
       slot to ``timer_next``, tested on the differences from the merge slot
       modulo 2^24, and any counted SOB stamps while no merge slot is set.
       Without a timer the window is the merge slot alone. A board one slot
       ahead still stamps early, and its bursts are taken in that case. The
       model applies the same window.
     - tb-top-short ``stamp_board_ahead``
   * - R3
     - During the 64 us episode the merge slot lags up to 43.3 us, about
       seven slots, behind the SOBs. A TDC board that restarts at slot 29
       while the others are at 1,000,000 (a multiple of 32) sends in-sequence
       SOBs whose ring entry is that of the slot three behind the others'
       current one, which still waits for release. The serve finds another
       tag there and overwrites it, so that slot is released without a stamp
       and takes the timebase at its release, up to 53.3 us after its first
       SOB (8.4 us release and 44.9 us backlog in the latency table).
       Its primitives are aged that much too young, the deadline fires that
       much too late, and a primitive that leaves more than 100 us after its
       hits is not counted late. Up to seven of the 32 residues of the
       offset do this in the episode.
     - medium
     - Fixed by the window of R2, which keeps such a SOB out of the ring.
     - tb-top-short ``stamp_board_ahead``
   * - R4
     - Board 3 runs 3 us behind the others, beyond the 2 us limit, and its
       link is the first one up after a start, or the only live one after
       boards 0 to 2 lost their clocks. Board 3 then starts the chain. The
       first SOB of each other board is a rejoin and starts no timer, and
       their later SOBs come 3.4 us after the timer of the slot before
       started, short of ``due`` at 4.4 us. Board 3 starts every timer from
       then on and is never late. Every slot waits for its burst and is
       released up to 9.4 us after its first SOB (up to 12.8 us for a board
       nearly a slot behind), against the 8.4 us of the latency table, while
       a start in which board 0 came up first drops board 3 as late in every
       slot (finding 5). Before the change board 0's SOB started the timer
       at 3.4 us. If board 3 then loses its clock after its SOB for slot
       ``k``, the SOBs for ``k + 1`` all come before ``due``, ``k + 1`` gets
       no timer, and it is released only once board 3 is silent, 11.4 us
       after its first SOB, which is longer than the grouper's pause of
       10.24 us.
     - medium
     - Fixed. A SOB for ``timer_next`` that is not due still starts the
       timer once at least half of the links with a SOB sequence have
       their latest SOB for that slot, and the vote is taken in every cycle
       until a timer starts. The timer counts from the first such SOB since
       the previous start, so board 3 is late in every slot, also when only
       links 0 and 3 are up, and a link that goes down leaves the vote at
       once. Boards running behind still keep the chain when they outnumber
       the boards on time.
     - tb-top-short ``boundary_event_board_behind`` and
       ``boundary_event_two_links_behind``
   * - R5
     - Board 3 is one slot ahead, and its SOB comes exactly 440 cycles after
       the timer of the others' slot ``k`` started. It is due, so it starts
       the timer of ``k + 1``, and the others' SOBs for ``k + 1`` arrive 200
       cycles (640 less 440) after that start, when the limit has passed. Links
       0 to 2 are then late in every slot, the symptom of C5. With a cycle of
       crossing jitter on each SOB the same happens for offsets of a few
       cycles around 440.
     - low
     - Fixed. A chained start needs more than the slot period less the
       limit plus four cycles (444 at the defaults) since the anchor, the
       last SOB for the previous timer's slot that came while that timer
       ran. Every healthy link's next SOB then arrives at least three cycles
       inside the limit, whatever the skew between the boards.
     - tb-merge and tb-top-short ``merge_ahead_due_band``
   * - R6
     - Boards 1 to 3 are down and board 0 is the only live link. Link 1
       comes back and its first SOB, for slot ``k``, arrives at 0 us with
       board 0's. Link 0 loses its clock at 0.5 us and is down at about 1.7
       us (1 us clock-loss limit and the 16-cycle settle), and the merger
       forgets the stamp of ``k`` with everything else. Link 1's burst
       commits at 6.4 us and sets the merge slot to ``k``. Slot ``k`` has no
       timer, so link 0 is left out only once it is silent, and ``k`` is
       released at about 14.8 us with the timebase of its release. Its
       primitives are aged about 15 us too young, so one that leaves 110 us
       after its hits reads 95 us and is not counted late.
     - low
     - Fixed. When the chain is not stale, the forget keeps the timer, the
       verdicts and stamps from the merge slot to ``timer_next`` and the SOB
       sequences of the links that are up, so ``k`` keeps its stamp and is
       released when its timer has run out.
     - tb-merge ``stamp_last_live_lost``
   * - R7
     - The lateness limit (0x408, 16 bits) is stored as written. Above 384
       cycles a slot that waits for its timer can follow the last hit of the
       slot before by more than 10.24 us (6.4 us and the limit), so the pause
       cuts an event that spans the boundary, which the grouper document
       rules out. From 640 cycles a timer still runs at the next slot's SOBs,
       that slot gets no timer, and the chain starts again only when stale.
       At 65,535 cycles one slot in about 104 has a timer, and a slot with a
       link down waits until that link is silent and a timer of the slot or
       a newer one has run out, up to about 1.3 ms. The link queues of 2,048
       entries, about 205 us at the rated 10 M words/s a link, then
       overflow. The interface document says that no setting but the two
       link settings can stop the data path, and its table of unsafe values
       leaves this one out.
     - low
     - Fixed for valid limits: the grouper's pause is two slot periods,
       the limit and 184 cycles of margin, 2,103 cycles at 639, so an event
       that spans the boundary is not cut, also when a full burst follows a
       light slot. Open from 640 cycles: the register file still stores such
       a limit as written, and the table of unsafe values leaves it out.
     - tb-top-short ``boundary_event_long_limit`` and
       ``boundary_event_full_burst``
   * - R8
     - No fault was found in the pause rule. The cases worked were the 33 us
       ``sys_clk`` reset with an event open and its tail behind the stall, a
       stall that the grouper causes itself (engine queues below 73 free
       words or the metadata FIFO below 8 places) in the 64 us episode, where
       the hits wait and no pause is needed, a ``fit_clk`` reset whose open
       event is discarded while the merger stalls, and a quiet period after
       a stall, which closes the event one pause after the stall ends. An
       open event cannot be held for good, because with no hit for the
       grouper only the latency buffer's write FIFO can stall the merger,
       and it drains in a quiet period. No loop of waits runs through the
       builder, which never holds the open event. The gaps between slots
       that the pause must cover are the subject of R4 and R7.
     - none
     - none needed
     - none yet
