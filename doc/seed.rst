Multi-ring seed search
======================

An event whose first fit leaves too many outliers or too large a residual is a
multi-ring candidate. Its engine copies the event into a shared candidate
queue, and one of two seed units splits the hits into up to three rings. Each
ring goes back to one engine as a sub-event that carries a seed circle, and the
engine fits it starting from that circle. A search that finds no ring gives a
result with ring count 0 straight to the primitive builder, so the event is
always completed.

Everything here runs in ``fit_clk``. The C++ model (``seed_search`` in the
model library) is the reference, and the hardware matches it bit for bit,
including the cycle count of the search.

Candidate queue
---------------

The queue has six places of 64 hits (parameter ``PLACES`` of ``seed_array``).
An engine asks for a place by raising
``cand_request`` with the hit count on ``cand_hits`` and holding both. The
array registers the request where it arrives and registers its answer, so the
engine sees a one-cycle pulse on ``cand_grant`` or, when every place is taken,
on ``cand_deny`` two cycles after the first cycle in which its request is
high. Requests that arrive in the
same cycle are served in engine order, the k-th requesting engine getting the
k-th free place. The engine must drop its request for at least one cycle after
the answer, because a request that stays high is taken as already answered.

For example, engines 2 and 5 raise their requests in cycle 10 with one place
free. In cycle 12 engine 2 sees ``cand_grant`` and engine 5 sees ``cand_deny``.
Both drop their requests in cycle 13 at the latest, and engine 5 can ask again
for its next event from cycle 14.

After a grant the engine streams the record (the header and then the hits, the
last one tagged) on ``cand_data`` with ``cand_valid``. One engine writes at a
time, and records are written in grant order. The array raises ``cand_ready``
for the engine with the oldest grant among the records not yet written and
keeps it there until the cycle after that record's last word, also in cycles
without ``cand_valid``. Grants of one cycle count in engine order. Every
granted record holds a place at least until it is written, so a granted record
waits on ``cand_ready`` for at most five earlier records. Each takes at most 65
words and one cycle, which is 330 cycles for five records of 64 hits. On a deny
the engine sends the event on as a single ring with the seed overflow flag.

Before this rule the port served the lowest-numbered engine that had a word,
so a record granted later to a lower engine could pass an earlier one, and the
wait of a granted record had no bound. The seed testbench caught that order
when it was run against the old port.

The engines are spread over the die and the array sits in one place, so every
engine's ``cand_data`` and ``cand_valid`` go into registers of the array
before any stream logic sees them (``port_data``, ``port_valid``). The array
therefore sees the last word a cycle after the engine sent it, and
``cand_ready`` stays high for that one cycle. In the same cycle the array picks
the next writer from the reserved engines other than the one that is writing,
so the record still costs its words and one cycle of the port. For example,
engine 4 sees ``cand_ready`` from cycle 100 and sends its header and 64 hits
back to back in cycles 100 to 164. The array takes the last hit from its
register in cycle 165, still shows ``cand_ready`` to engine 4 in that cycle,
and shows it to the next writer from cycle 166. The hit stores of the units
(below) are written a cycle after the array takes a hit, from registers
behind the grid clamp, because they sit with their units and far from the
stream logic. A unit starts on a record at least three cycles after its last
word, so the search never misses a hit.

The extra cycle is harmless because the engine never sends a word after its
last one. Its ``stream_load`` is low while the word on ``cand_data`` is the
last, ``streaming`` falls when that word is taken, and a new record needs a
new candidate turn and a new grant, which take several cycles. The array has
simulation assertions (not synthesized) that stop on a word taken from an
engine that is no longer the writer, on a record that does not begin with its
header, on a grant to an engine whose record is still unwritten, and on a
search that starts before its last hit is stored.

While a record streams in, the array keeps its hits twice for each unit: in
full for the sub-event writer, and as pairs of grid coordinates (see below)
for the search, in two copies so that the search reads four hits a cycle.

A complete record waits until a unit is free and a credit is available. The
units take records in the order in which they were completed, which is the
grant order, at most one every third cycle, because the credit is looked up
two cycles ahead.

A record gives its place back when its unit hands the finished search to the
writer, and the place can be granted again two cycles later. A search that is
done while the writer of its unit is still busy keeps its place. The writer
reads the hits from the record's slot until its last word, so the hit stores
have eight slots, two more than places, and a record that starts to stream
always finds a free slot.

With six places a granted record finds at most five records ahead of it, and
at most two of them are on the units. The units take records in grant order,
so ours is taken once four of the five have left their units. The two on the
units leave within one search, the next two start by then, and they leave
within a second one. A granted record therefore starts its search after at
most two searches on its unit and three takes of three cycles,
2 x 435 + 3 x 3 = 879 cycles (11.7 us) with the default settings, provided a
credit is free (see `Cycle count`_). A busy writer can hold a finished search
back, but a writer takes less than a search (at most 389 cycles for three
rings of 52 hits on the shared bus), and it started before the search that it
holds back. For example, both units have just started searches of 435 cycles
and three records wait when ours is granted. At 435 cycles the first two
waiting records take the units, three cycles apart. At about 870 cycles the
third takes unit 0 and ours takes unit 1, at most 879 cycles after ours was
complete.

Credits and sub-event queues
----------------------------

Every engine has its own sub-event queue of 512 words in one EBR, with a
show-ahead read port (``sub_data`` is valid while ``sub_valid`` is high and is
taken by ``sub_ready``). A unit takes a candidate only when some queue that no
other candidate holds has at least ``3 hits + 9`` free words, the most that the
sub-events of that candidate can need. Each of up to three sub-events takes a
header, two seed words and at most every hit, because the hits that no ring
holds go to all of them (see below). A 64-hit candidate needs 201 words. The candidate then holds that queue
until its last word is written, so a unit never waits on an engine and no loop
of waits can form. Queues are tried in turn, starting after the one chosen
last. All sub-events of one candidate go to the same engine.

The engine forms ``sub_ready`` from its own state and ``sub_valid`` in one
cycle, so the queue lets it load only the output register. The word read from
the EBR passes a fabric output register, beside which a spare register takes
it while the output stalls. The fetch runs from the queue's read and write
pointers and from the spare register, and a word taken is counted in the free
words a cycle later. The credit may therefore see one word less than there is
for a cycle, which can delay a take but never admits one too many. The credits
keep at most 512 words in a queue, and a word waits in the EBR only while the
fetched word cannot move on, so the EBR never holds 512 words and equal
pointers mean that it is empty. A word written in cycle k is at the output in
cycle k + 3, and the queue gives one word a cycle while ``sub_ready`` stays
high.

Search
------

The search works in grid units of P/8. Each hit ``(x, y)`` in P/64 becomes
``(gx, gy) = (clamp(x >> 3), clamp(y >> 3))`` with an arithmetic shift and a
clamp to -256 to 255, so a pair of hits fits one 36-bit word. Pixel centers of
the default channel map are multiples of 32 and stay exact. All lengths in the
settings are in grid units, and squared lengths in grid units squared.

Every hit carries a state: its label (no ring, or ring 1 to 3), whether it has
left play, whether it lies in the bands of two rings (shared), and its score for
the ring that holds it. At the start no hit has a
label and every hit is in play. The search tries up to ``max_anchors`` anchors
for each ring and ``max_anchors_total`` in all, and stops after three rings.

1. **Check.** With ``c`` hits in play and ``a`` anchors already tried for this
   ring, the search ends when three rings are found, when ``c`` is below
   ``max(min_hits, 3)``, when ``a`` reaches ``max_anchors`` or ``c``, or when
   the search has tried ``max_anchors_total`` anchors over all rings.
2. **Anchor.** The anchor is hit number ``a`` among the hits in play, in record
   order.
3. **Scan.** Every other hit in play at squared distance ``d2`` from the
   anchor with ``chord2_min <= d2 <= chord2_max`` is a neighbour. It is near
   when ``d2 < chord2_split`` and far otherwise. Both lists keep record order.
4. **Pairs.** With ``N`` near and ``F`` far neighbours, both non-zero, there
   are ``T = min(max(N, F), max_triplets)`` pairs, and pair ``t`` is near
   neighbour ``t mod N`` with far neighbour ``t mod F``. When one list is empty
   and the other has ``L`` entries, there are ``T = min(L - 1, max_triplets)``
   pairs of neighbours ``t`` and ``t + 1``. With no pair the anchor fails.
5. **Circles.** A circle is fitted through the anchor and each pair, as below,
   and each kept circle is clustered under the leaders.
6. **Select.** The leader with the most votes wins, the lower index on a tie.
   With no leader or fewer than ``min_votes`` votes, the anchor fails.
7. **Seed.** The ring is the mean circle of the winning leader.
8. **Pass.** Every hit, in play or not, is tested against the ring's band.
   A hit in the band is taken by the ring when it has no label or when its
   score for this ring is lower than the score it has. A hit in the band that
   already has a label becomes shared. A hit in the wider absorb band leaves
   play. Hits in the band that were in play before the pass
   are the ring's own hits.
9. **Decide.** With at least ``max(min_hits, 3)`` own hits the ring is
   accepted, the new states are kept and the next ring starts at anchor 0.
   Otherwise the states are left as they were and the next anchor is tried.

When the search ends, every ring that holds fewer than ``keep_hits`` hits that
are not shared is dropped together with its hits, and the other rings keep
their order. A ring accepted earlier can lose hits to a closer later ring, and
a ring that was made of pieces of two real rings usually ends with only a few
hits of its own. Shared hits go to no sub-event. Hits that no ring holds, noise
hits outside every band among them, go to every sub-event.

For example, a two-ring candidate of 38 hits finds ring 1 from anchor 0, whose
pass takes about 18 hits and moves about 20 out of play. Ring 2 starts from the
first hit still in play, takes its hits, and can take over a hit near the
crossing of the two rings from ring 1. The few hits left in play are then fewer
than ``min_hits`` and the search ends.

Circle through three hits
~~~~~~~~~~~~~~~~~~~~~~~~~

With the anchor ``(x1, y1)`` and the neighbours ``(x2, y2)`` and ``(x3, y3)``
in grid units:

.. code-block:: text

   ax = x2 - x1   ay = y2 - y1   bx = x3 - x1   by = y3 - y1
   a2 = ax^2 + ay^2   b2 = bx^2 + by^2   c2 = (bx - ax)^2 + (by - ay)^2
   det = ax*by - ay*bx
   nx = by*a2 - ay*b2        ny = ax*b2 - bx*a2
   qx = nx / (2 det)         qy = ny / (2 det)      (truncated toward zero)
   cx = x1 + qx   cy = y1 + qy   r2 = qx^2 + qy^2

The circle is kept only if ``det`` is not 0, ``c2`` is at least
``chord2_min``, ``|nx|`` and ``|ny|`` are below ``64 |2 det|`` (so the
offsets are below 64), and ``r2`` lies in ``radius2_min`` to
``radius2_max``. An offset of 64 or more gives ``r2`` of at least 4096, which
the 12-bit ``radius2_max`` always rejects, so the tighter offset check only
lets the divider stop at six quotient bits. The neighbours are already within
``chord2_max`` of the anchor, so every product fits one MULT18X18D.

Clustering
~~~~~~~~~~

Two leaders are cleared at every anchor. A kept circle joins the first
leader whose first circle is within ``center_tolerance`` of it in both x and
y. It adds one vote and adds its ``cx``, ``cy`` and ``r2`` to the leader's
sums. If no leader matches, the circle starts a new leader in the first unused
place, or else in the first place whose leader has a single vote. If neither
exists the circle is dropped.

Seed circle and band
~~~~~~~~~~~~~~~~~~~~

With ``v`` votes and sums ``Sx``, ``Sy`` and ``Sr2``, and ``V = 65536 div v``
(shifts are arithmetic):

.. code-block:: text

   px = Sx * V   py = Sy * V   pr = Sr2 * V
   ring center (grid)   x = (px + 32768) >> 16     y = (py + 32768) >> 16
   ring R^2 (grid)      R2 = (pr + 32768) >> 16
   seed center (P/64)   (px + 4096) >> 13,  (py + 4096) >> 13
   seed radius (P/64)   floor(sqrt((pr + 512) >> 10))
   band                 (R2 * band_low) >> 8   to (R2 * band_high) >> 8
   absorb band          (R2 * absorb_low) >> 8 to (R2 * absorb_high) >> 8

A hit is in a band when its squared grid distance ``d2`` from the ring center
lies between the two limits, both included, and its score is
``|(d2 >> 6) - (R2 >> 6)|``. The band is a fixed fraction of the radius. The
defaults give about +-0.2 R, which is +-64 P/64 for a ring of 5 P.

The score counts in steps of 64 grid units squared, about a twentieth of the
band of a 5 P ring, so that it fits eight bits. A hit exactly between two rings
then more often stays with the older ring. Scores of full precision would find
7 more of the 30,000 events of ``seed_test``.

Sub-events and results
----------------------

Surviving ring ``k`` of ``K`` gives one sub-event in the engine queue word
format of the specification (Engine queue words). The header carries the
parent's event number, ring index ``k``, ring count ``K`` and the ring's hit
count. Seed word 0 carries the seed center and seed word 1 the radius, both in
P/64. The hits follow in record order with their original coordinates, and the
last one is tagged. A sub-event carries the hits that its ring holds and that
are not shared, and every hit that no ring holds, and its hit count counts
both. Hits of a dropped ring are in no sub-event.

We send the unclaimed hits to every ring because the seed band is a fixed
fraction of a radius found on the P/8 grid. A seed that is off by half a pitch
leaves part of its ring outside that band, and the ring fit, whose first round
uses ``first_band`` about the seed, can only take back hits that it was given.
Noise hits that come along are removed by the fit's own band. A shared hit,
on the other hand, lies in the bands of two rings, so it would pull whichever
fit got it, and near the crossing of two rings most such hits belong to the
other ring. On the quality run the unclaimed hits brought the RMS center error
of two-ring events from 34.2 to 31.4 P/64, and leaving out the shared hits and
keeping rings by their hits that are not shared brought it to 27.5, and that of
three-ring events from 84.9 to 56.9 (runs/quality.md).

With ``keep_hits`` of 0 a ring can be sent without hits, as a header and its
two seed words. A fit engine takes such a record as malformed only once the
next header arrives, and until then it waits. The register file therefore
stores 1 for a written 0 (interface document, section Extreme settings), and
the unit sees 0 only in its own testbench. Sub-events of one candidate are written in ring order and
never interleave with another candidate's words in the same queue.

The writers of the two units share one write bus into the eight queues. When
both have a word in the same cycle they take turns, so a sub-event can be
delayed by a cycle now and then, but the search never waits for it.

When ``K`` is 0 the unit sends one result to the builder instead, with the
candidate's event number and every other field 0. Results from the two units
go out through one register, unit 0 first.

Cycle count
-----------

With ``n`` hits in the record (at most 64) and ``s = ceil(n / 4)``, the search
of one candidate takes exactly

.. code-block:: text

   cycles = 2 + sum over anchors + 1

The 2 are the start and the check of the first anchor, and the final 1 is the
cycle in which the result is offered. With ``T`` pairs, an anchor costs

.. list-table::
   :header-rows: 1

   * - Outcome
     - Cycles
   * - no pair
     - s + 5
   * - too few votes
     - s + 5 + T + 15
   * - pass reached, accepted or not
     - s + 5 + T + 15 + 2 + s + 5 + 1

The scan and the pass read every hit, four a cycle, whether in play or not.
The 5 after the scan are four cycles of lane pipeline and one cycle that either
checks the next anchor, when there is no pair, or selects the leader after the
pairs. The pairs follow the lane pipeline at one a cycle, and the 15 after them
cover the circle pipeline and the leaders. With too few votes the selection
cycle also checks the next anchor. The mean circle takes 2 more cycles, and the
5 after the pass drain its pipeline. The final 1 decides the ring and checks
the next anchor in the same cycle. The band limits are computed while the pass
runs.

For example, a two-ring candidate of 38 hits (``s = 10``) with 12 pairs for
each ring and one last anchor without a pair takes
``2 + 2 x (10 + 5 + 12 + 15 + 2 + 10 + 5 + 1) + (10 + 5) + 1 = 138`` cycles.

The longest search of 64 hits (``s = 16``) with the default settings tries
``max_anchors_total`` = 6 anchors, each with 12 pairs and a pass, for example
two rings that are each accepted at their third anchor. An anchor then costs
``16 + 5 + 12 + 15 + 2 + 16 + 5 + 1 = 72`` cycles, and the search takes

.. code-block:: text

   2 + 6 x 72 + 1 = 435 cycles (5.8 us)

Without the cap, three rings of three anchors each gave ``2 + 9 x 72 + 1 =
651`` cycles.

Writing the sub-events takes about ``3 + hits`` cycles per ring, plus one
cycle for every group of four hits without a hit of that ring and about 8
cycles of square root before the first ring's radius, in a separate writer
that overlaps with the next search.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Default
     - Meaning
   * - ``max_triplets``
     - 5
     - 12
     - pairs per anchor
   * - ``chord2_min``
     - 16
     - 576
     - shortest neighbour distance and triplet side, squared (3 P)
   * - ``chord2_split``
     - 16
     - 1936
     - near and far neighbours, squared (5.5 P)
   * - ``chord2_max``
     - 16
     - 10816
     - farthest neighbour, squared (13 P)
   * - ``radius2_min``
     - 12
     - 256
     - smallest circle, squared (2 P)
   * - ``radius2_max``
     - 12
     - 4095
     - largest circle, squared (just under 8 P)
   * - ``center_tolerance``
     - 8
     - 8
     - leader match per axis (1 P)
   * - ``min_votes``
     - 5
     - 2
     - votes for a seed
   * - ``band_low``, ``band_high``
     - 10 each
     - 164, 369
     - band on ``d2`` in 1/256 of ``R2`` (0.8 R to 1.2 R)
   * - ``absorb_low``, ``absorb_high``
     - 10 each
     - 144, 400
     - absorb band (0.75 R to 1.25 R)
   * - ``min_hits``
     - 7
     - 7
     - own hits of a new ring, at least 3
   * - ``keep_hits``
     - 7
     - 6
     - hits, not shared, that a ring must hold at the end
   * - ``max_anchors``
     - 2
     - 3
     - anchors tried per ring
   * - ``max_anchors_total``
     - 4
     - 6
     - anchors tried in one search over all rings, 0 for none

The settings come in two banks, and a candidate is searched on the bank of
its event (interface document, section Where requests meet). The bank comes
in bit 22 of the candidate header and is kept with the slot. Between
searches the settings copy of each unit follows the bank of the candidate at
the head of the queue, which is in place at least two cycles before a unit
can start on it, and ``keep_hits`` is held from the start until the writer
takes the rings. The writer puts the bank into bit 22 of every sub-event
header, so the ring fits run on it too. For the counts of the banks the
array reports, per bank, the sub-events of each candidate handed to a
writer less one (``owed_change``), so a candidate without a ring counts -1.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``overflow_count``
     - denied reservations
   * - ``candidate_count``
     - granted reservations
   * - ``no_ring_count``
     - results with ring count 0

Quality and load
----------------

The seed search may lose 1.0% of all events (ring-count allowance, seed search
misses and false splits), and two units must stay below 70% load at
0.75 M candidates/s, which is at most 140 cycles per candidate.
``seed_test`` generates events at the generator's mix, fits each one whole, and
searches the events that the fit makes candidates. Over 30,000 events
(``seed_test``, seed 1, default settings, commit 554b7a1):

.. list-table::
   :header-rows: 1

   * - Rings
     - Candidates
     - Fewer found
     - More found
     - Mean cycles
     - Largest cycles
   * - 1
     - 311
     - 1.29%
     - 0%
     - 69.1
     - 192
   * - 2
     - 3,898
     - 1.90%
     - 0.36%
     - 123.8
     - 326
   * - 3
     - 635
     - 10.71%
     - 0%
     - 210.4
     - 371

That is 160 misses, 0.53% of all events, and 131.7 cycles per candidate, a
load of 65.8%. ``seed_test`` exits non-zero when either bar is missed.

We chose the default of ``max_anchors_total`` from the same run with other
values (``build/model/seed_test --anchors-total N``, commit 4569c66). Nine
anchors is the most that three rings of ``max_anchors`` = 3 can use, so 9 is
the search without the cap. The misses of seeds 2 and 3 are given beside those
of seed 1, and the bound is the longest search of 64 hits, ``2 + 72 N + 1``.

.. list-table::
   :header-rows: 1

   * - ``max_anchors_total``
     - Misses, seed 1
     - Two rings, fewer
     - Three rings, fewer
     - Mean cycles
     - Largest cycles
     - Misses, seeds 2 and 3
     - Bound
   * - 9
     - 157
     - 1.87%
     - 10.24%
     - 131.8
     - 410
     - 179, 175
     - 651
   * - 7
     - 158
     - 1.90%
     - 10.24%
     - 131.8
     - 410
     - 180, 178
     - 507
   * - 6
     - 160
     - 1.90%
     - 10.71%
     - 131.7
     - 371
     - 183, 183
     - 435
   * - 5
     - 176
     - 2.00%
     - 12.76%
     - 131.0
     - 326
     - 195, 205
     - 363
   * - 4
     - 251
     - 2.54%
     - 21.26%
     - 128.8
     - 282
     - 270, 261
     - 291
   * - 3
     - 491
     - 6.41%
     - 35.75%
     - 123.4
     - 218
     -
     - 219

Six anchors cost 3 to 8 events of 30,000 and cut the bound by a third. Below
six the three-ring events lose their third ring quickly, because each ring
needs at least one anchor and a crowded event often needs two or three. The
mean cycles hardly move, since most searches end well before the cap.

Through the whole model (``build/model/quality --events 100000 --seed 1`` and
``make capacity``, commit 554b7a1) the seed row of the allowance is 762 events
(0.76%: 643 too few rings, 70 false splits, 49 without a ring). The ring count
matches on 98.66% of events, and the candidate queue of six places denies 9
events, 8 of which then leave with the wrong ring count (see below). Per
multiplicity 0.61%, 4.30% and 12.56% of one-, two- and three-ring events are
wrong or missed, counting every cause. About 1.5% of the two-ring
events never become candidates, which the fit decides. The capacity run gives
131.9 cycles per candidate and 65.9% load at 0.75 M/s. At the generated
candidate fraction of 16% of 5 M events/s the load would be 70.8%, which is
above the 15% that the load bar assumes.

The model times the candidate queue as the array does (``make capacity``):
records are granted while a place is free, stream in, are taken in order by
the first free unit at most every third cycle, and hold their place until the
hand-over to an idle writer. The writer time is estimated from the sub-events.
The model's quality run uses the same timing to decide which candidates are
denied. With 100,000 generated events of seed 1 (``build/model/capacity
--places N``, commit 554b7a1):

.. list-table::
   :header-rows: 1

   * - Places
     - Denied at 2 M events/s
     - Share of events
     - Denied at 5 M events/s
     - Share of events
   * - 4
     - 197 of 16,100 (1.22%)
     - 0.197%
     - 1,164 of 16,336 (7.1%)
     - 1.17%
   * - 5
     - 41 (0.25%)
     - 0.041%
     - 503 (3.1%)
     - 0.51%
   * - 6 (design)
     - 9 (0.06%)
     - 0.009%
     - 191 (1.2%)
     - 0.19%
   * - 8
     - 0
     - 0
     - 28 (0.17%)
     - 0.03%

At 5 M events/s the merger runs at its 100 Mhits/s for the whole run, because
the events and their noise carry a little more than that. The ring-count
allowance gives the candidate queue 0.1% of the events at 2 MHz. Four places
denied about twice that, so the queue has six, which deny a tenth of it. The
price is the wait of a granted record, which can now find two searches ahead
of it on its unit and five records ahead of it on ``cand_ready``. Both are in
the latency table of the specification.

Four lanes instead of eight cost about 20 cycles per candidate. We won most of
it back by checking the next anchor in the cycle that ends the previous one,
by a shorter mean circle and by the smaller divider. Two leaders instead of
eight cost nothing that we can measure: with at most 12 circles per anchor a
real ring soon holds one of the two places, and the search without the anchor
cap misses 157 events of the 30,000 with either count at full score precision. Over generator seeds
1 to 3 the differences stay within about ten events either way.

The first version of the search, which took triplets in record order and gave
each hit to the first ring whose band held it, lost 1.70% of events and took
188 cycles per candidate.

Implementation
--------------

.. list-table::
   :header-rows: 1

   * - Block
     - Contents
   * - ``seed_array``
     - reservations, record stream and hit packing, candidate order, credits, reciprocal table, two units, eight sub-event queues, no-ring results
   * - ``seed_core``
     - the search of one unit
   * - ``seed_emit``
     - the sub-event writer of one unit
   * - ``seed_ram``
     - one hit store, full (512 x 32) or pairs (256 x 36) for eight slots of 64 hits, with a write enable for each half
   * - ``seed_queue``
     - one sub-event queue
   * - ``seed_carry``
     - add or subtract on hand-built carry cells, for the divider stages

The array counts its free places rather than naming one at the grant. A
record gets a physical slot when it starts to stream in, the lowest one not in
use, so the grant only compares the rank of each request with the count. The
count itself falls by the smaller of the number of new requests and the free
places, which gives the number of grants without waiting for the ranking, and
rises by a registered copy of each unit's hand-over. The stream order is kept
as one bit for every pair of engines, set at the later grant, and the oldest
reserved engine is the one that no other reserved engine precedes. That gives
the writer one-hot from registers alone, in the cycle before it is loaded. The
reservation counters count the registered answers, so they follow the
engines' view of a grant or deny by one cycle. The hit count of a record is
counted off the stream, which carries the same number as ``cand_hits``. The
port register of every engine that is not the writer is held clear through
its reset input, so the stream word is an OR of the eight registers. Each hit
is written straight into its half of a pair word with the half enables of the
block RAM, and the lower half of an odd last word keeps whatever it held,
because no lane reads it.

Each unit has four lanes, and each lane squares two differences on a pair of
MULT18X18D. The lanes compare the squared distance with four limits, which
hold ``chord2_min``, ``chord2_max`` and ``chord2_split`` during the scan and
the band and absorb limits during the pass. A squared distance of 65536 or more
is kept as a flag above the low 16 bits, because no limit is that large, so
each compare is 16 bits wide and the flag alone decides it when set. The
compares are written as ``x >= y``, because synthesis builds ``>`` and ``<=``
with an equality check beside the carry chain. They are made on the
sum before it is registered, and the neighbour flags are registered with them,
so a list write has only the bank selection in front of it. The limits must
then be valid a cycle earlier, which they are: the band limits are loaded in
the second cycle of the pass and the first sum is formed in the fourth.

A unit has sixteen multipliers. While the pairs are walked, lanes 0, 2 and 3
compute ``a2``, ``b2`` and ``c2``, two multipliers give the cross products of
``det``, four the numerators and two the squared offsets. The numerator
multipliers also give the products with ``V`` and the band limits. ``V`` comes
from a block RAM table that both units share, one port each. A unit reads it
with the votes of its strongest leader in the cycle before the selection, so
the slow block RAM output has a cycle of its own. The quotients are found one
bit a stage, six stages, and the first stage also checks the offset range.
Both orders of each difference are computed at once, so the magnitudes need
no separate negation stage.

The divider does not restore. Each stage adds ``|det|`` to the remainder
shifted one bit further or subtracts it, which is the step of ``2 |det|``
against the remainder. It subtracts after a quotient bit of 1 and adds after
a 0, which gives the quotient bits of a restoring divider and needs no select
on the remainder. The choice is made inside the LUTs of the carry cells
(``seed_carry``), and with a quotient below 64 every remainder lies within
``|det|`` of zero, so 18 bits hold it. For example, with ``|det| = 5`` and a
numerator of 83, the first stage subtracts 5 from ``83 >> 6 = 1`` and gets -4
(bit 5 is 0), and the next adds 5 to ``2 x (-4) + 0 = -8`` and gets -3 (bit 4
is 0), and so on to the quotient ``83 div 10 = 8``.

The near and far lists are LUT RAMs of four banks each, so that the four lanes
can append in one cycle, and they keep the first 32 entries, which is as far
as 31 pairs can reach. The k-th flagged lane of a cycle goes to bank
``count + k``, so every bank takes the lane of one flag, picked by the four
flags alone. The walker reads entry ``t`` and entry ``t + 1`` from different
banks, which covers the case of a single list.

The leaders' windows, votes and sums are registers, and the sums are added to
one stage after the match. One LUT a bit selects the leader's sums and clears
them for a new leader. A circle is matched against
the leaders in the same cycle in which it updates them.

The per-hit state has two copies, so the pass reads one copy and writes the
other, and an accepted ring only flips the copy. Labels and scores of the four
lanes and their shared flags are in one block RAM word of 44 bits per unit
(two DP16KD), and the absorbed flags in a LUT RAM, because the flags take part
in the neighbour flags and a block RAM output is too slow for that path. The
labels and shared flags, three bits a hit, are also written into a block RAM
of three banks for the writer. The writer reads the word of the group after
its current one, so that the RAM address comes from registers, and keeps the
current word in a register of its own. At the hand-over the writer takes the
bank of the final labels and the core goes on with the other two, so the next
search can start at once. The writer walks the label words four hits at a
time and reads the hits with its ring's label or no label from its full copy
of the record, skipping shared hits. The core hands over each ring's count of
such hits, its hits that are not shared plus the record's hit count less the
hits of every ring. A shared hit always has a label, so it never counts as a
hit of no ring. The pass counts the shared hits of each ring over every hit,
which gives the whole count after each pass, and an accepted ring keeps it.
The shared flags are registered and counted per ring a cycle after the pass,
because a sum in the pass cycle would follow the score compare of the take
(92.8 MHz on grade 7, seed 2, when it did). The last lanes of a pass reach
that register in the cycle of the decision, which adds them to the count as it
takes it. The core
hands over the squared seed radius, ``(pr + 512) >> 10``, and the writer takes
its square root one bit a cycle from the top pair of bits down, ten cycles,
for the first ring from the hand-over on and for each later ring while the
hits of the ring before are written.

The write bus is registered in front of the eight queues, because a hit word
comes straight from the block RAM output of a writer's full copy (5 ns on
grade 7). A word therefore reaches its queue one cycle later. The writer
releases its queue in the cycle after the last word, and the release takes
effect a cycle later, when that word is already counted in the queue's level,
so a credit never sees a queue with a word still on the bus. The search cycles
do not change, and the sub-events only leave a cycle later.

No block RAM of the array is ever read at the word that is written in the same
cycle: a queue fetch would need an empty RAM, and the search, the writer and
the record stream always work in different slots or copies. The RAMs are
therefore marked ``no_rw_check``, and synthesis builds no collision logic for
them. Without the mark it put a multiplexer and a register on every output
bit, about 560 LUT4 equivalents in all.

The units reset synchronously from their own copy of ``rst``, which leaves
reset one cycle after the array. Their counters can then be cleared through the
flip-flops' reset input, which saved about 160 LUT4 per unit. The array's own
registers and every port keep the asynchronous reset, so the behaviour at the
ports in and after a reset is unchanged, and no unit can be started in its
extra cycle of reset because a record takes longer than that to stream in.

Resources and timing
--------------------

The array was synthesized alone and then placed and routed out of context
with ``flow/ooc.sh``, which runs ``synth_ecp5 -nowidelut`` after
``read_slang`` and then
``nextpnr-ecp5 --85k --package CABGA554 --out-of-context --placer static --freq 100``:

.. code-block:: text

   SPEED=8 SEED=1 OUT=build/ooc/seed8 flow/ooc.sh seed_array 100 \
     rtl/rich_pkg.sv rtl/seed/seed_pkg.sv rtl/seed/seed_ram.sv rtl/seed/seed_queue.sv \
     rtl/seed/seed_carry.sv rtl/seed/seed_emit.sv rtl/seed/seed_core.sv rtl/seed/seed_array.sv

and again with ``SPEED=7`` and other seeds. LUT4 equivalents are LUT4 plus
twice CCU2C plus twice TRELLIS_DPR16X4. The earlier RTL was run through the
same commands for the first column, and the second column is the array before
the grade 7 work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier RTL
     - Before grade 7 work
     - After grade 7 work
     - d0d5c28
     - Four places (ac2fe60)
     - Six places (561b461)
     - Registered ports (7102fc1)
     - Settings banks (0df487b)
     - Fewer logic cells (0e78b11)
     - Target
   * - LUT4 (synthesis)
     - 5,784
     - 4,168
     - 4,180
     - 4,442
     - 4,603
     - 4,629
     - 4,955
     - 5,306
     - 4,999
     -
   * - CCU2C (synthesis)
     - 1,889
     - 1,775
     - 1,765
     - 1,947
     - 1,948
     - 1,948
     - 1,987
     - 1,987
     - 1,665
     -
   * - TRELLIS_DPR16X4
     - 120
     - 82
     - 82
     - 94
     - 94
     - 94
     - 94
     - 95
     - 43
     -
   * - LUT4 equivalents
     - 9,802
     - 7,882
     - 7,874
     - 8,524
     - 8,687
     - 8,713
     - 9,117
     - 9,470
     - 8,415
     - 6,500
   * - flip-flops
     - 5,959
     - 4,985
     - 5,029
     - 5,513
     - 5,875
     - 5,883
     - 6,617
     - 6,645
     - 6,697
     -
   * - DP16KD
     - 14
     - 19
     - 19
     - 19
     - 19
     - 19
     - 19
     - 19
     - 21
     -
   * - MULT18X18D
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     - 32
     -
   * - Fmax, grade 8 (seeds 1 and 2 unless noted)
     - 94.6 MHz (seed 1)
     - 103.8 and 113.1 MHz
     - 117.7 and 113.8 MHz
     - 112.7 and 114.4 MHz
     - 114.25 MHz (seed 1)
     - 112.04 MHz (seed 1)
     - 116.73 MHz (seed 1)
     - not run
     - 116.92 and 111.73 MHz
     - 100 MHz
   * - Fmax, grade 7 (seeds 1 and 2 unless noted)
     - 81.7 MHz (seed 1)
     - 95.5 MHz (seed 1)
     - 100.5 and 101.1 MHz
     - 101.1 and 101.2 MHz
     - 101.00 MHz (seed 1)
     - 98.87, 101.66, 99.10 and 97.18 MHz (seeds 1 to 4)
     - 102.56, 98.78, 101.36 and 101.11 MHz (seeds 1 to 4)
     - 100.17 MHz (seed 1)
     - 101.94 and 100.60 MHz
     - 100 MHz

On 7102fc1 the clock target is met on grade 8 (seed 1) and on three of four
seeds of grade 7, and the area target is missed by about 2,620 LUT4 equivalents. The
column of ac2fe60 has four places freed at the
hand-over, the stream in grant order and ``max_anchors_total``. The same
synthesis of the RTL before it (commit 91bc0f7, Yosys 0.69) gives 4,521 LUT4,
1,943 CCU2C and 94 LUT RAM cells (8,595 LUT4 equivalents) and 5,829
flip-flops, most of the flip-flops above the fourth column being the
registered settings copies of commit b7366e3. So the change costs about 90
LUT4 equivalents and 46 flip-flops, in the grant order bits, the anchor count
of each core, the registered ``min_hits`` clamp and the hand-over copies, and
the hit stores keep their size because six slots need the same three address
bits as eight. With the clamp in front of the stop compares, an earlier version
of the change gave 97.22 MHz on grade 7 (seed 1), and registering the clamp
brought it back to 101.00 MHz. Only seed 1 was run on each grade.

The settings banks column adds a bank select in front of the settings copy
of each unit, about 170 LUT4 each (runs/settings_banks.md). Grade 7 seed 1
gives 100.17 MHz, within the spread of the four seeds of 7102fc1, and the
area target is now missed by about 2,970 LUT4 equivalents. An earlier
version that held the copy with an enable gave 99.37 MHz, and one select
shared by both units, 165 LUT4 smaller, gave 94.55 MHz. Grade 8 and the
other seeds were not run.

The column of 0e78b11 is the work on logic cells of runs/seed_area.md.
Packed out of context (``nextpnr-ecp5 --pack-only --out-of-context``), the
array takes 9,657 logic cells (TRELLIS_COMB) and 43 LUT RAM write cells,
against 11,197 and 95 on 33bef17, whose synthesis gives 5,313 LUT4, 1,984
CCU2C and 95 LUT RAM cells. Every carry chain costs two CCU2C more than
synthesis reports, because nextpnr adds a carry cell at each end, so a counter
or compare of a few bits takes fewer logic cells as plain logic than as a
chain. The largest savings came from the divider that does not restore (341
logic cells), the shared-hit count a cycle after the pass (240), the writer
labels in block RAM (224) and the short counters and compares in logic cells
(about 390). The area target is still missed, by about 1,915 LUT4
equivalents. On 33bef17 the same out-of-context runs gave 113.92 and 115.27
MHz on grade 8 (seeds 1 and 2) and 99.29 and 99.01 MHz on grade 7. On
0e78b11 the worst paths of grade 7 run from a ring's hit count through the
keep compare and the ring count into ``owed_change`` (9.81 and 9.94 ns), and
those of grade 8 from a list index into a pair store address (seed 1, 8.55
ns) and from a pair store output into the difference of lane 3 (seed 2, 8.95
ns, 4.26 ns of it the block RAM output).

The six places of 708769f use eight slots, which fill the same hit stores and
address bits. The place counter and the list of slots waiting to stream grow
with the places, which the column of 561b461 shows (26 LUT4 equivalents more
than ac2fe60).

The last column registers every port from the engines where it enters the
array, as described in section Candidate queue: the requests, each engine's
candidate word and valid flag (8 x 37 flip-flops), the writes into the hit
stores, and the output stage of each sub-event queue, which gets a spare
register so that ``sub_ready`` only loads the output register. The queues
cost about 380 LUT4 equivalents (a multiplexer on each of the 36 output bits
and a count of the words in the EBR, for each of eight queues) and 380
flip-flops, and the rest about 25 LUT4 equivalents and 350 flip-flops.
Out of context the engine side of these ports is not timed, because the
ports are not constrained, so the gain shows only in a run of the whole
design. What the out-of-context runs do show is the stream logic behind the
registers. With the words registered but the hit stores written in the cycle
of the take (3ad747c), the worst path on grade 7 seeds 3 and 4 ran from the
writer's one-hot select through the word OR and the grid clamp into the pair
stores of both units (10.48 and 10.06 ns, 7.81 and 7.51 ns of it routing),
and on grade 8 seed 1 as well (9.11 ns). The store registers took it off
(runs/seed_stream_timing.md).

The fourth column adds the shared hits, the unclaimed
hits for every ring and the larger credit (runs/quality.md). The same
synthesis of commit 7b6eb19 gives 4,199 LUT4, 1,768 CCU2C, 82 LUT RAM cells
(7,899 LUT4 equivalents) and 5,325 flip-flops. Most of the flip-flops above
the third column are the fabric registers after the queue reads of commit
8e21be9. So the change costs about 625 LUT4 equivalents for both units, in the
per-lane shared counts and their sum, the shared flags and the wider writer
labels in LUT RAM, the count of the hits of no ring and the 9-bit credit
compare. These parts were not synthesized one by one. With the
shared count summed in the pass cycle, an earlier version of the change gave
100.8 and 92.8 MHz on grade 7. The earlier figures of this table (9,994 LUT4
equivalents, 104.4 MHz and 92.3 MHz) came from ``synth_ecp5`` without
``-nowidelut`` and counted the LUT RAM cells once.

On 7102fc1, synthesized alone, a search core took about 3,050 LUT4 equivalents
(1,434 LUT4, 771 CCU2C and 38 LUT RAM cells), a writer about
350, a sub-event queue about 45 (about 90 with the output slice of 7102fc1),
and the reservations, record stream,
credits, table and counters about 720. The savings came from these changes:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT4 equivalents saved
   * - counted places, slot picked at the stream start, one-hot writer
     - about 400
   * - credit compare on 7 bits, 9-bit queue pointers
     - about 30
   * - no collision logic on the block RAMs
     - about 560
   * - synchronous reset of the units
     - about 310
   * - leaders matched without the look-ahead compare
     - about 90
   * - walk moved to lanes 0, 2 and 3, lane valid from the last step only
     - about 170
   * - hits written into their half of a pair word
     - about 40
   * - per-hit labels and scores in block RAM, reciprocal table in block RAM
     - about 260
   * - square root two bits of the radius a cycle
     - about 130
   * - compares, neighbour flags and list states registered, for timing
     - about 70 more

What was left then was mostly arithmetic that every hit or pair needs in its own
cycle. Per core that was the four lanes (two differences, a sum and four
compares each, about 580), the six divider stages of two quotients (about
460), the leaders (about 380), the numerators and the determinant (about 220),
the selection at the inputs of the shared multipliers and the rounding of the
mean circle (about 260) and the pass bookkeeping (about 250). Giving the mean
circle and the band limits their own multipliers would save about 100 per core
for seven more MULT18X18D per core. A saving of the full 1,380 needed fewer
lanes or a cheaper circle through three hits, and three lanes would put the
load above 70%.

The paths that limited the clock before (the neighbour compares through the
bank selection into the list write enables, and the list counts through the
walk decision into a pair RAM address) are now cut by registers. Before the
grade 7 work the worst path on grade 8 ran from the request registers through
the grant ranking into the candidate counter and the place count (9.6 ns), and
on grade 7 from the writer's full copy of the record, a block RAM output of
5 ns, through the write bus into a sub-event queue (10.5 ns). The write bus
register, the grant count without the ranking, the counters on the registered
answers and a plain OR for the presence of a writer (the lowest-engine pick
runs on a carry chain) took these off.

On grade 7 the worst paths now start at a block RAM output of the pair store
(4.9 ns) and run through the hit selection into the lane differences (seed 1,
9.95 ns, and 9.90 ns on ac2fe60), or run from a neighbour list index through
the list LUT RAM and the walk's pair address (seed 2). On grade 8 the list walk
into the pair address is the worst path on seed 1 (8.5 ns). On ac2fe60 it is
``cand_ready`` through the stream word selection into a pair store write
(8.75 ns, 6.54 ns of it routing). A further step would register the pair
store outputs, which costs a cycle in the lane pipeline and so changes the
search cycles, or split the walk address. On 7102fc1 the pair store output
into the lane differences limits grade 7 seeds 1, 3 and 4 (9.75 to 9.89 ns),
and seed 2 misses at 98.78 MHz inside a search core, from its state into the
enable of its anchor count (10.12 ns, 7.71 ns of it routing). The four seeds
of 561b461 are limited by the credit compare (seed 1), the core's hand-over
to the writer (seed 2), the pair store output (seed 3) and the leader votes
(seed 4). Placement moves these figures by a
few MHz from run to run, and the LUT4 equivalents move by about 20 between
rewrites of the same logic, so the 8 fewer than before are within that
spread.

Testbench
---------

The array has its own Verilator testbench (``tb/seed/seed.mk``, targets
``tb-seed`` and ``tb-seed-planted``). Eight engine models reserve places,
stream candidate records with random gaps in ``cand_valid`` and, unless the test
is about overflow, ask again later for a record that was denied. The records
are candidates of the model's generator, chosen by the whole-event fit as on
the board, or records made up by the testbench with rings off the pixel grid,
coordinates at the clamp and 64 hits. Every granted record is searched by
``seed_search``, and the testbench compares every sub-event word, every no-ring
result and the three counters with the model. It also checks that the
sub-events of one candidate arrive in one queue, in ring order and without
another candidate's words between them. A sub-event without hits, which only
``keep_hits`` of 0 can give, ends after its seed words. The search cycles of
every candidate,
from the cycle of the unit's start strobe to its first cycle of ``done``, must
equal the model's count. Outside the ``banks`` test the candidates carry
bank 0, and bank 1 holds other values of six settings, so a search on the
wrong bank differs from the model.

The testbench also keeps its own count of the places. A grant takes one, and
each hand-over of a unit to its writer gives one back two cycles later. Every
cycle's answers must grant exactly the smaller of the free places and the
requests, to the lowest engines. ``cand_ready`` may only go to the engine with
the oldest grant among the records not yet written, or in the cycle after a
last word to the engine that sent it, and at most six granted records may wait
to be written. The oldest granted engine must see ``cand_ready`` in the cycle
after its grant or two cycles after the last word of the record before it,
whichever is later, which holds the port to a record's words and one cycle.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
   * - ``traffic``
     - 1,500 generated candidates, readers always ready
   * - ``slow_readers``
     - 400 candidates, sub-event readers ready a quarter of the time, gaps in the records
   * - ``overflow``
     - all engines asking without pause, slow readers, denied records dropped
   * - ``reset``
     - ``rst`` in mid-traffic twice, ports checked quiet during it, a request in the first cycle after it
   * - ``banks``
     - 600 candidates, each on bank 0 or 1 at random, bank 1 with other
       ``max_anchors_total``, ``min_votes``, ``keep_hits`` and band limits,
       and bit 22 of every sub-event header checked
   * - ``edge_records``
     - 600 made-up records
   * - ``settings``
     - fourteen sets of settings on the same records: a single list of either kind, 31 pairs, tolerances of 0 and 255, ``keep_hits`` of 0, a band outside the absorb band, one anchor and one pair, no anchor, open limits, band and absorb limits of 0, ``keep_hits`` of 1 with the absorb band inside the band and ``min_votes`` and ``min_hits`` of 0, no pairs with every limit pair reversed, and ``max_anchors_total`` of 0, 2 and 15

.. code-block:: text

   make -f tb/seed/seed.mk tb-seed tb-seed-planted
   build/tb_unit/seed/Vseed_array --seed 3 overflow

``tb-seed-planted`` spoils one expected hit word, then one expected cycle
count, then counts one place too few, and passes only when the testbench
reports each of them and fails. It then has one engine send a hit word in the
cycle after its last word, while ``cand_ready`` is still high, and passes only
when the array's assertion stops the run. With seed 1 every test passes on
5,483 granted candidates (commit 87e1ddc), and every search took the model's cycle count.
Seeds 2 and 3 pass as well. With six places every test passes again on seed 1
(commit 11510ca). On 7102fc1, with the registered ports, every test passes
on seeds 1, 2 and 3, and so does ``tb-seed-planted``.
