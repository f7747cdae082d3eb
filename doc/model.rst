Bit-exact model
===============

The C++17 model is the reference for everything the board does to a hit
after it leaves a TDC board. It generates events on the photodetector plane,
encodes them into the four links' word streams, and then follows the board's
rules step by step: receiver, slot merge, channel map, grouping, fit engine,
seed search, primitive builder and datagram packing. The testbench drives the
same word streams into the RTL and compares the primitives bit for bit. The
fit and seed search arithmetic is defined in the fit engine and seed search
documents, and the model only calls it.

Every step is a plain function over whole runs, so a run is repeatable and
has no notion of clock cycles. Where the outcome depends on the hardware's
timing (a late board, a full queue, a denied candidate, a missing primitive),
the function takes it as an explicit input, described under `Timing inputs`_.

Event generator
---------------

The plane is the default channel map, 64 columns by 32 rows at pitch
P = 64 units of P/64, centered on the origin. A photon that lands off the
plane is lost, and a channel fires once per event, so a second photon on the
same pixel is lost too. The hit coordinate is the pixel center.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ring centers
     - uniform, x in +-24 P, y in +-12 P
   * - ring radius
     - uniform, 3 P to 6 P
   * - radial spread of a photon
     - Gaussian, 10 P/64 RMS
   * - photons per ring
     - Poisson, mean 22.5
   * - rings per event
     - 85% one, 13% two, 2% three (1.17 on average)
   * - in-time noise
     - Poisson, mean 1 hit per event, uniform over the plane
   * - dark noise
     - 1 kHz per channel (2.05 MHz over the plane), Poisson in time
   * - hit-time spread
     - Gaussian, 0.25 ns RMS about the event time
   * - event times
     - Poisson at 2 MHz
   * - hits per event
     - capped at 64 by dropping the last photons drawn

With these numbers an event has 20.0 hits on average (100,000 events,
seed 1), counting the in-time noise and not the dark noise. Pixel sharing
and the plane edge lose about a fifth of the photons, which is why the
photon mean is above 20.

The grouping window follows from the time spread. The hits of a 20-hit event
span about 3.7 sigma (0.9 ns) and those of a 64-hit event about 4.8 sigma
(1.2 ns), so a 1.5 ns window (6 sigma) keeps every hit of an event. At 2 MHz
the next event starts inside that window for 1 - exp(-2 MHz x 1.5 ns) = 0.30%
of events.

The generator draws from its own xoshiro256** stream, seeded through
splitmix64. Exponential, Poisson (product method) and Gaussian (polar method)
samplers use a natural log and exp built from IEEE basic operations only, and
the model is compiled with ``-ffp-contract=off``, so a run is identical on
every compiler and C library.

Burst mode
~~~~~~~~~~

For the full-rate episode (``burst_first_slot``, ``burst_slots``, 10 slots or
64 us by default) events are drawn at 8 MHz. An event that would push any
link past 254 hits in a slot is not drawn, and each link is then topped up to
exactly 254 hits with noise hits at random times, so all four links send full
bursts back to back. Setting the episode to the whole run gives continuous
full-rate bursts.

Dense multi-ring events
~~~~~~~~~~~~~~~~~~~~~~~

The specification reads the 15% multi-ring share over a short interval as at
most 3 multi-ring events in any 20 consecutive events (section Latency). The
option ``dense_from_ns`` places the densest such pattern from a given run
time on. The kept events from that time are counted, and the first
``dense_count`` (3) of every ``dense_period`` (20) are multi-ring events of
exactly ``dense_hits`` (64) hits, two and three rings in turn. Every other
event of the span has one ring, because a multi-ring event of the mix would
break the 3 in 20. A placed event shares its photons out over its rings in
turn and keeps the in-time noise of the mix, at most one hit in eight. It is
drawn at the Poisson event time like any other event, and when the episode
cannot take it (a link past 254 hits in the slot) it is drawn again at the
next event time, so the pattern holds in the events that are kept.
``TruthEvent.dense`` marks the placed events. A run without the option draws
exactly the same events as before it existed.

For example, from 50 us into the 64 us episode the events run 2, 3, 2, then
17 one-ring events, then 3, 2, 3, and so on. ``make model-test`` (test
``dense placement``) checks the pattern, the hit and ring counts, the events
before the span, and that every placed event that no other hit precedes
within its grouping window reaches the fits with 64 hits.

Link encoder
------------

Each link is a continuous stream of 32-bit words, one every 25 ns, starting at
a per-link phase (0, 5, 10 and 15 ns by default). The burst of slot ``k``
starts at the first word boundary 500 ns after the slot closes, or right after
the previous burst if that one is still running, so a full burst of 256 words
fills its slot exactly. Every word carries its start time in ps from the start
of the first slot. Idle words fill every gap.

A slot with more than 254 hits on a link sends the 254 earliest and the
overflow code in its EOB.

.. list-table:: Injected faults
   :header-rows: 1

   * - Kind
     - Effect on the wire
   * - ``kBadCrc``
     - EOB CRC inverted in bit 0
   * - ``kSobSlotFlip``
     - one bit of the SOB slot number flipped after the CRC was computed
   * - ``kOutOfOrderHit``
     - hit ``param`` sent one tick before its predecessor (CRC still good)
   * - ``kBoardLate``
     - bursts of ``count`` slots start ``delay_ns`` later
   * - ``kStopBursts``
     - no bursts for ``count`` slots, idle continues
   * - ``kFramingLoss``
     - lane ``param`` gains one bit after hit ``hit``, and every later word is cut at the old boundaries
   * - ``kClockLoss``
     - no clock and no words for ``delay_ns`` after hit ``hit``, the rest of that burst replaced by idle

Slot numbers in an injection are absolute 24-bit slots. The stream keeps a
list of its bursts, clock gaps and lane slips, so the testbench can stop the
forwarded clock over a gap.

Receiver and merge
------------------

The receiver follows the receiver rules of the specification on the word
stream. The model decides a few cases that the rules leave open, and the
link receiver RTL should agree with them:

* A hit with a time of 64,000 or more is dropped and counted like an order
  error.
* A framing error inside a burst makes the burst bad, and the burst still
  ends at its EOB.
* A lost clock or lane slip takes the link down at once. The open burst is
  lost, and the link rejoins at the first burst whose SOB starts 1 us
  (``rejoin_delay_ns``) after the clock returns or the slip, unless the
  testbench names the rejoin slot.

The merger starts at the oldest of the headers that commit within 40 ns
(``slot_race_ns``) of the first one and walks the slots in order. A link takes
part in a slot when its queue head is that slot's header and it is not late,
and every other link sets its bit in the slot's damage mask. Headers older
than the merge slot are dropped and counted. When every link is down at the
same moment, the merge slot is chosen again in the same way, which is what
lets a run rejoin after an outage of more than 2^23 slots. A link counts as
down until its first burst, so a link that never sends does not keep the
others live. The model skips a slot that no link has, while the merger sends
an empty slot mark for it, so a testbench leaves out the marks that carry
every damage bit and no hits on both sides.

The lateness timers follow the chain of the specification (section Merge),
started by SOBs of links that are in sequence and not rejoining. Every
committed burst's SOB moves the anchor and counts in the vote, and a link
votes from its first SOB after it came up until its next outage starts. A
burst whose SOB comes more than 2 us after its timer's origin, and after the
vote that started it, is late. The timers and the first SOBs of the slots are
kept apart for each stretch between two moments at which every link is down,
because the merger forgets them there, and a slot number used again after
such an outage gets a timer and a stamp of its own. When the chain is not
stale at such a moment, the timers and first SOBs from the merge slot to the
slot after the last timer's carry over into the next stretch, and the stamp
window uses them while the merge slot lies at most 31 slots behind. The model
sees only the SOBs of committed bursts, so a burst that never commits moves
no anchor and casts no vote in it. A bad burst whose SOB number was damaged is late whenever its slot
had a timer, because the tracker never sees its number arrive.

Grouping, fits and primitives
-----------------------------

Grouping, event numbers, the 64-hit cap, the minimum hit count, damage and the
truncated flag follow the specification. The model closes the last group at
the end of the stream, so a testbench run should end with at least one empty
slot. The arrival stamp is the first SOB time of the opening hit's slot in
10 ns units plus ``stamp_offset``, unless the testbench gives it. Only a SOB
inside the window of the specification (section Merge) counts. The model
takes the merge slot at a time as the first slot not yet released then, and
a slot without a stamp takes the time of its release.

Each event is fitted whole with ``fit_record``. A candidate goes to
``seed_search``, and each sub-event is fitted again. A granted candidate also
keeps the engine's provisional result as its fallback ring (``has_fallback``
and ``fallback`` of ``ModelEvent``). A candidate whose request is denied leaves
as the engine's single-ring result, which carries the seed overflow flag. A
search without a ring gives one result with ring count 0. The builder
releases the events in event number order and skips the ones named missing.
An event named in ``seed_deadline`` leaves as one ring from its fallback with
seed skipped set, or is skipped as missing if it has no fallback, and its seed
results are counted dropped in both cases. The provisional ring is
``FitOutcome::provisional``, the circle tested in the decision round and the
number of hits inside its band. Datagrams are filled up to 512 bytes of payload and closed early after
the primitives that the testbench names as timed out.

Timing inputs
-------------

.. list-table::
   :header-rows: 1

   * - Field of ``TimingInputs``
     - Meaning
     - Default
   * - ``predict_late``
     - derive lateness from the SOB times
     - true
   * - ``late``
     - (link, slot) pairs left out as late, in addition
     - none
   * - ``queue_full``
     - (link, slot, position of the hit word in the burst) dropped on a full queue
     - none
   * - ``lost_bursts``
     - (link, slot) of bursts lost whole for want of room for their header,
       every hit of them counted as a queue-full drop
     - none
   * - ``rejoins``
     - (link, slot) of each outage's rejoin burst, per link in outage order
     - predicted
   * - ``predict_overflow``
     - estimate candidate queue overflow from a timing sketch
     - false
   * - ``candidate_overflow``
     - event indices whose candidate request was denied
     - none
   * - ``missing``
     - event indices counted missing by the deadline
     - none
   * - ``seed_deadline``
     - event indices whose head reached the deadline while still open
     - none
   * - ``flush_after``
     - primitive indices after which a datagram closes on its time-out
     - none
   * - ``stamps``
     - arrival stamp per slot
     - from the SOB times

Event indices count events since reset. The event number is the low 16 bits.

The overflow estimate releases each slot at its last commit, merges one hit
per 10 ns, adds the engine's first-pass cycles at 75 MHz and then runs a queue
of ``candidate_places`` places (6) in front of two seed units with their
modelled search and writer cycles, each place freed at its search's hand-over
to an idle writer. It is a sketch for the quality run and not a prediction of
the RTL's cycles.

Using the library
-----------------

``make model-lib`` builds ``build/model/librichmodel.a``, and a testbench
includes ``rich_model.h`` and links that library.

.. code-block:: c++

   rich::GeneratorConfig generator;
   generator.events = 400;
   generator.start_slot = 0xFFFFF0;

   rich::Injection crc;
   crc.kind = rich::Injection::kBadCrc;
   crc.link = 1;
   crc.slot = 0xFFFFF3;

   rich::Scenario scenario = rich::make_scenario(generator, rich::EncoderConfig{}, {crc});
   // drive scenario.links[i].words into link i

   rich::TimingInputs timing;        // what the testbench forced or saw
   rich::ModelOutput expected = rich::expected_output(scenario, rich::ModelConfig{}, timing);
   // compare expected.primitive_bytes or expected.datagrams

.. list-table::
   :header-rows: 1

   * - Call
     - Gives
   * - ``make_scenario``
     - generated events (``run``) and the four word streams (``links``)
   * - ``expected_output``
     - committed bursts and counters per link, merged hits, slot damage masks, events with their results and cycle counts, primitives, primitive bytes and datagram payloads
   * - ``write_link_words``, ``write_primitives``
     - text dumps, one word with its start time or one primitive a line

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``model-lib``
     - the static library
   * - ``model-test``
     - the model's unit tests, then the same tests each with a planted fault that must be caught, then the fit and seed tests
   * - ``capacity``
     - engine cycles per event with the wait for the candidate queue's write port, and seed cycles per candidate, at the generated mix, against 5 M events/s and 70% seed load
   * - ``quality``
     - 100,000 events at 2 MHz through the whole model, scored against the generated rings, misses to ``runs/quality_misses.csv``
   * - ``quality-analysis``
     - the same run, with the center error split into its sources and the 50 worst rings to ``runs/quality_worst.csv``

The unit test runner ends with a line such as ``16 passed, 0 failed`` and
exits non-zero on any failure. ``capacity`` and ``quality`` exit non-zero when a
bar is not met, and ``capacity`` first checks that six engines miss it.

Quality scoring
~~~~~~~~~~~~~~~

A found event is matched to the generated event whose first hit is nearest in
time, within two windows (3 ns). A generated event without a match, or whose
match has another ring count, is a miss. A found event matched to no generated
event, or a second one near the same generated event, is listed as a noise
group. A primitive has no fit-failed flag, so an event whose ring count is
right but one of whose fits failed is a miss too. The center error is the distance between found and generated centers,
with the rings of an event paired to give the smallest sum, over every event
with the right ring count. Misses are sorted into the rows of the ring-count
allowance.

.. list-table::
   :header-rows: 1

   * - Cause
     - Allowance row
   * - the event's hits joined an earlier event, or another event started inside its window
     - two events inside one grouping window
   * - fewer rings, more rings or no ring found
     - seed search misses and false splits
   * - noise group, fewer hits than the minimum
     - noise groups and events below the minimum hit count
   * - the found event carries the seed skipped flag
     - candidate queue overflow at 2 MHz
   * - a failed fit, or anything else
     - margin

Center error analysis
~~~~~~~~~~~~~~~~~~~~~

``make quality-analysis`` scores the run as above and then runs every event that
has a center error through ``fit_record`` and ``seed_search`` again, keeping the
hits that formed each ring's final circle (``FitOutcome::kept``). Each hit of the
event is traced to its generated ring through its pixel, or marked as in-time
noise or as a hit of another event. Each ring is then fitted in double precision,
algebraically (Kasa) and geometrically (Levenberg-Marquardt on the distances to
the circle), once on its kept hits and once on the hits that its paired generated
ring left on the plane. That splits the squared center error into four parts,
which add up to it exactly:

.. list-table::
   :header-rows: 1

   * - Part
     - Difference
   * - fixed point
     - model against the double-precision algebraic fit of the same hits
   * - fit method
     - algebraic against geometric fit of the same hits
   * - hit assignment
     - geometric fit of the kept hits against that of the ring's generated hits
   * - floor
     - geometric fit of the ring's generated hits against the generated center

Every ring also gets the first of these causes that applies: most of its kept
hits belong to another generated event, most of them belong to other rings (a
ghost or a duplicate ring), it kept a hit of a
neighbour ring, the seed gave it less than four fifths of its own hits, its fit
kept less than four fifths of them, it kept a noise hit, or less than nine
tenths of its generated circle lies on the plane. The run prints the mean square
error above the floor per cause and ring multiplicity, and the share of the worst
10, 100, 1,000 and 10,000 rings.

For every sub-event ring the run also traces the votes of the leader that
seeded it. A vote is a one-ring triplet when the anchor and both neighbours
belong to one generated ring, and each seed is counted by whether its votes
are all, some or none such triplets of its own ring, or triplets of another
ring. The votes of the seeds with no one-ring triplet are split by which hit
of the triplet is not of the anchor's ring, and every class is shown with the
share of its seeds whose band hits lie in fewer than 6 of the 8 octants about
the ring center.

The replayed rings must equal the model's results bit for bit, or the run fails.
The target first runs 2,000 events with a replay at a band 8 P/64 wider than the
model's, which must fail that check.

Multi-ring option
~~~~~~~~~~~~~~~~~

``ModelConfig::multi_ring`` switches on a change of the multi-ring path that
has no hardware yet, so it is not a register and is off by default. With it
on, a new seed ring needs hits of its band in ``min_octants`` (6) octants
about its center, an anchor tries ``max_triplets`` (10) pairs, the ring fits
of a candidate end after the solve of round 2, and every ring is then refitted
once by one round (``fit_candidate``). The refit of a ring takes the hits of
its sub-event and the hits of no sub-event that lie in its own band
(``band``) and in no other ring's band (``joint_owner``). A refit that fails
leaves the round-2 circle, and each refit costs one turn of
``max(1 + hits offered, 25)`` cycles. The rules, the measured figures and the
hardware this would need are in runs/quality.md.

``MULTI_RING=1`` runs ``quality``, ``quality-analysis`` and ``capacity`` with
the option, and ``QUALITY_MISSES`` and ``QUALITY_WORST`` name their output
files.
