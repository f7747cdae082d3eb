Circle-fit engine
=================

Each of the eight fit engines fits circles to the records of its input queues by
algebraic (Kasa) least squares in fixed point, removing outliers between fits. An
engine holds two records at a time, each in its own context with its own half of
the hit memory. The two contexts take turns on one pass unit. A turn streams
the hits of one record through the pass unit at one hit a cycle, tests each hit
against the band of the last circle and accumulates the moment sums for the next
fit. While one context has its turn, the solve of the other context runs beside it,
so the pass unit never waits for a division. Ring sub-events go first, and while
one waits the pass unit rather idles than runs a whole event (see `Turn order`_).

The C++ model (``fit_record``) is the reference. The RTL
matches it bit for bit in every result field and in the cycle count defined under
`Cycles and capacity`_. This document gives every rule that a testbench needs to
check that.

Arithmetic conventions
----------------------

All values are integers. ``a >> s`` is an arithmetic shift (floor division by
``2^s``), and ``round(a, s)`` is ``(a + 2^(s-1)) >> s`` for ``s > 0`` and ``a`` for
``s = 0``. ``clamp(a, lo, hi)`` limits ``a`` to the range, and ``bitlen(a)`` is
the number of bits of a non-negative ``a`` (0 for 0). For a signed ``a`` we write
``mag(a) = a xor (a >> 63)``, the one's-complement magnitude, so that
``bitlen(mag(a))`` is the signed width of ``a`` less one.

Coordinates are the 16-bit signed P/64 values of the engine queue words. Inside the
engine a hit is moved to local coordinates in P/8 about a reference point
``(rx, ry)``::

   u = clamp((x - rx + 4) >> 3, -255, 255)
   v = clamp((y - ry + 4) >> 3, -255, 255)
   z = u*u + v*v

A hit is *saturated* when either clamp was active. ``z`` never exceeds 130,050, so
it fits one multiplier operand, and ``64 z`` is the squared distance in (P/64)^2.

Normal operation
----------------

Records, rounds and circles
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is a whole event (header ring count 0) or a ring sub-event (ring count 1
to 3, two seed words). Every record starts with a load pass, which stores the hits
and accumulates moment sums at the same time. After that the engine works in rounds.
Round ``k`` tests *every* hit of the record against circle ``k-1`` and accumulates
the hits that pass. A hit that failed an earlier round can therefore come back.

For a **whole event** the load pass keeps the hits near the first hit: the
reference is hit 0, and a hit passes when it is not saturated and
``64 z <= 64 reach^2``. If fewer than half the hits pass (``2 n_kept < n``, with
``n >= 3``) the first hit is probably a noise hit, and an anchor pass repeats the
same test with hit 1 as the reference. Fit 0 is the solve of the sums of the last
of these passes, with the band half-width ``first_band``. Circle 0 is fit 0.

For a **sub-event** circle 0 is the seed circle (center from seed word 0, radius
from seed word 1) with the band half-width ``first_band``. The load pass is round 1:
its reference is the seed center and it applies the band test of circle 0.

Round ``k`` (1 to 3) uses the center of circle ``k-1`` with its low three bits
cleared as the reference, ``(cx and not 7, cy and not 7)``. For example a center
of (-301, 122) gives the reference (-304, 120). A hit
passes when it is not saturated and ``low <= 64 z <= high``, where ``low`` and
``high`` are the band limits of circle ``k-1``. The number of hits whose pass or
fail differs from the previous pass is ``changed``. After round ``k``:

We clear those bits because the pixel centers of the default map are multiples
of 8 in P/64. About such a reference their local coordinates are exact. About
the full center every hit of a ring had the same rounding remainder, which moved
the whole ring, and so its center, by up to half a grid unit (3.3 P/64 RMS).
The band test about the cleared reference is off-center by at most 7 P/64 on each
axis, which is small against the band.

1. A whole event in its decision round (``decision_round``, see below) may become a
   multi-ring candidate.
2. If ``changed = 0``, the record ends with circle ``k-1`` as its result. This
   early stop is not taken by a whole event before its decision round, nor by
   round 1 of a sub-event.
3. If fewer than three hits passed, the fit fails.
4. Otherwise fit ``k`` is the solve of the round's sums about the reference, with
   band half-width ``band``, and it becomes circle ``k``. After round 3 the record
   ends with circle 3.

So a whole event takes at most one load pass, one anchor pass, three rounds and
four solves, and a sub-event a load pass (its round 1), two more rounds and three
solves.

Moment sums
~~~~~~~~~~~

A pass accumulates, over the hits that pass its test, the following sums. The
widths cover 64 hits at the clamp limits.

.. list-table::
   :header-rows: 1

   * - Sum
     - Terms
     - Width
   * - ``n``
     - 1
     - 7 bits
   * - ``Su``, ``Sv``
     - ``u``, ``v``
     - 16 bits signed
   * - ``Suu``, ``Svv``
     - ``u*u``, ``v*v``
     - 22 bits
   * - ``Suv``
     - ``u*v``
     - 23 bits signed
   * - ``Sz``
     - ``z``
     - 23 bits
   * - ``Suz``, ``Svz``
     - ``z*u``, ``z*v``
     - 32 bits signed

Solve
~~~~~

The solve turns the sums and the reference ``(rx, ry)`` into a circle. It fails
when ``n < 3`` (checked before the solve), when ``det <= 0`` or when ``shift < 0``.
``recip_n(n) = (2^17 + n/2) / n`` (integer division) for ``n`` of 1 to 64.

Centroid and centered moments::

   mu  = round(Su * recip_n, 9)          centroid in P/8 with 8 fraction bits
   mv  = round(Sv * recip_n, 9)
   Cuu = Suu - round(mu * Su, 8)
   Cuv = Suv - round(mu * Sv, 8)
   Cvv = Svv - round(mv * Sv, 8)
   Cuz = Suz - round(mu * Sz, 8)
   Cvz = Svz - round(mv * Sz, 8)

18-bit mantissas, one shift for the second moments and one for the third::

   shift_a = max(0, bitlen(mag(Cuu) | mag(Cuv) | mag(Cvv)) - 17)
   shift_d = max(0, bitlen(mag(Cuz) | mag(Cvz)) - 17)
   a = Cuu >> shift_a,  b = Cuv >> shift_a,  c = Cvv >> shift_a
   d = Cuz >> shift_d,  e = Cvz >> shift_d

The centered 2x2 system ``[a b; b c] (2 du, 2 dv) = (d, e)`` is solved with
Cramer's rule and one reciprocal::

   det   = a*c - b*b
   num_x = d*c - e*b
   num_y = a*e - b*d
   exponent = bitlen(det) - 18
   m     = det >> exponent  (det << -exponent when negative), so 2^17 <= m < 2^18
   r     = RECIP[(m >> 7) - 1024]
   shift = exponent + shift_a - shift_d + 14
   sx    = clamp(num_x >> shift, -2^17, 2^17 - 1)
   sy    = clamp(num_y >> shift, -2^17, 2^17 - 1)
   ox    = clamp(round(sx * r, 18), -32768, 32767)     center offset, P/64
   oy    = clamp(round(sy * r, 18), -32768, 32767)
   cx    = clamp(rx + ox, -32768, 32767)
   cy    = clamp(ry + oy, -32768, 32767)

``RECIP[i] = 2^34 / ((i + 1024) * 128 + 64)`` (integer division), 17 bits, for
``i`` of 0 to 1023. A negative ``shift`` only occurs for a determinant more than
about 2^22 below ``a*c``, which we treat as singular.

Radius, from the distance between center and centroid and the spread about the
centroid::

   fx  = ox - round(mu, 5)
   fy  = oy - round(mv, 5)
   K   = max(Cuu + Cvv, 0)
   rsq = min(fx*fx + fy*fy + round(K * recip_n, 11), 2^31 - 1)     (P/64)^2

The square root uses a table on an even-normalized mantissa. For ``rsq = 0`` the
radius is 0. Otherwise, with ``L = bitlen(rsq)``, ``s`` is whichever of ``L - 18``
and ``L - 17`` is even::

   m2     = rsq >> s  (rsq << -s when negative), so 2^16 <= m2 < 2^18
   R      = round(SQRT[m2 >> 8], 7 - s/2)                           P/64

``SQRT[i] = round(sqrt(256 i + 128) * 128)`` for ``i`` of 256 to 1023, 17 bits.

Band and residual terms of the circle (``w`` is ``band`` or ``first_band``)::

   low       = min(max(R - w, 0)^2, 2^24 - 1)
   high      = min((R + w)^2, 2^24 - 1)
   rsq24     = min(rsq, 2^24 - 1)
   threshold = min(residual_limit * R, 2^24 - 1)

For the seed circle of a sub-event ``R`` is the seed radius and ``w`` is
``first_band``, so that a ring whose seed is off by up to a pitch still finds its
hits in round 1.
The residual terms of the seed circle and of the load windows are never used.

Multi-ring candidates
~~~~~~~~~~~~~~~~~~~~~

Only whole events are candidates. After the decision round (round
``decision_round``, 1 or 2, default 2) the engine forms, over all ``n`` hits of
the record,

::

   outliers = 64 (n - n_kept) - outlier_limit * n
   residual = sum over the kept hits of (|64 z - rsq24| - threshold)

with ``rsq24`` and ``threshold`` of the circle tested. The event is a candidate when
``outliers > 0`` or ``residual > 0``. That is, more than ``outlier_limit``/64 of its
hits failed the band, or the mean ``|d^2 - R^2|`` of the kept hits exceeds
``residual_limit`` times ``R``, which for a clean ring is about ``2 R`` times the
mean radial deviation.

A candidate raises ``cand_request`` with ``cand_hits = n``. On a grant it streams
the record to the candidate queue (a header with ring index 0, ring count 0 and the
event number, then the hits in their input order, the last one tagged) and gives no
result. On a deny it sets ``seed_overflow`` and carries on with the rules of the
round as if it had not been a candidate. The engine never waits for a seed unit.

We use round 2 by default because a single noise hit near the first hit pulls fit
0, and round 1 against that circle then loses many hits of a clean ring. On the
generated mix (``fit_test``, 20,000 events) 9.1% of the single-ring events become
candidates with round 1 and 1.2% with round 2, while 98.6% of the multi-ring events
are candidates either way. Round 2 costs every whole event one more round, which
the capacity figure below includes.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - event number
     - from the header
   * - ring index, ring count
     - 0 and 1 for a whole event, copied from the header for a sub-event
   * - center x, center y, radius
     - the final circle, or 0 when the fit failed
   * - hits
     - hits that passed the last pass (0 for a malformed record)
   * - seed overflow
     - the event was a denied candidate
   * - fit failed
     - fewer than three hits, a singular solve or a malformed record
   * - provisional
     - the provisional ring of a granted candidate, see below

A result for a stop after round ``k`` carries circle ``k-1`` and the hit count of
round ``k``. Results leave in completion order, which need not be the input order.

A granted candidate also gives one result, its provisional ring, with
``provisional`` set. It carries ring index 0, ring count 1, the circle tested in
the decision round and the number of hits that passed that round, with seed
overflow and fit failed clear. For a candidate of two rings far apart that is
the circle that the first fit found near one of them, with about half the hits.
It is the ring that the event can leave with when its seed results are late,
and the builder documents what it does with it. It leaves seven cycles after the
candidate turn ends,
where a token of that turn would be, so it costs no engine cycle. Every other
result has the bit clear.

Cycles and capacity
-------------------

Turns
~~~~~

All work on the pass unit is done in turns. A turn lasts ``max(length, 25)``
cycles, where 25 (``TURN_MIN``) covers the pipeline drain and the solve of the
other context, so the solve never holds up the pass unit.

.. list-table::
   :header-rows: 1

   * - Turn
     - Length
   * - load
     - words of the record: ``1 + n`` for a whole event, ``3 + n`` for a sub-event
   * - anchor pass, round
     - ``n``
   * - candidate, granted
     - ``n + 5`` (request, two cycles to the answer, header, hits, one cycle to close)
   * - candidate, denied
     - ``3 + n`` when the next round follows in the same turn, else 3

The cycles of a record (``FitOutcome::cycles``) are the sum of its turn lengths,
and ``FitOutcome::turns`` lists the turns with what the context waits for after
each. For a candidate ``cycles`` and ``turns`` assume a grant, ``deny_cycles`` and
``deny_turns`` a deny. The model assumes that every ready is high, that the input
queue always holds the next word, and that the candidate arbiter answers in the
third cycle of the request, as the seed array does, because it registers the
request where it arrives (an answer in the first cycle is held until the
second). Stalls on ``cand_ready``, ``result_ready`` or the input add cycles to the
turn in progress.

After a turn its context is busy until its token has been decided, seven cycles
after the end of the turn, or until the solve that the token started reaches its
ready step, 24 cycles after the end. A granted candidate turn frees its context at
once. A context can start its next turn in the cycle after it shows ready, so
its next turn starts 25 cycles after a turn that ended with a solve at the
earliest, while a turn of the other context can follow without a gap. A result is valid at the output 8 cycles after
the last turn of its record when the token ends the record, and 29 cycles after
it when the solve does. The provisional ring is valid 8 cycles after its
candidate turn.

Turn order
~~~~~~~~~~

The next turn is picked when a turn ends, or in any cycle in which a context is
ready while the pass unit is idle. Whole events alone alternate: the context that
did not run last goes next if it is ready. Ring sub-events go first. While a
sub-event waits at the head of the sub-event queue, exactly one context may start
a turn, the first of these:

1. a free context, which then loads the sub-event;
2. the only context that holds a sub-event;
3. the context whose record started first (its header was taken first).

The other context waits even when the pass unit idles. So when both contexts hold
whole events, the older one runs alone to its end and then loads the sub-event,
and a context holding a sub-event keeps the pass unit until its record ends and
then loads the next waiting sub-event. When no sub-event waits, a context that
holds one still goes first when both are ready, and the other context takes the
turns that fall while the ring waits for its own solve. Two contexts that both
hold sub-events alternate. The order changes no result and no fit arithmetic.

The engine registers the head of the sub-event queue and the choice, so a
sub-event counts as waiting from the second cycle after its header reaches the
head, and the choice uses the context states of the cycle before. The next
sub-event of the same candidate reaches the head just as the load of the one
before it ends, too late for the pick at that turn's end, so the other context
takes one turn there. The model's ``schedule_engine`` follows every one of these
rules, and the fit testbench checks the cycle of every result and every candidate
request against it.

Worst case for ring fits
~~~~~~~~~~~~~~~~~~~~~~~~

We take a candidate with three sub-events of 52 hits, each needing all three
rounds, against two whole events of 64 hits in the contexts. The three sub-events
are written back to back, and the worst arrival is one cycle after the younger
whole event started its load (65 cycles). The older one then still has its anchor
pass, rounds 1 and 2 and a denied candidate turn with round 3 (64, 64, 64 and 67
cycles), the most that a whole event can have left once another one has loaded
after it. The younger one is a granted candidate. Counted from the cycle in which
the first sub-event reaches the head of its queue:

.. list-table::
   :header-rows: 1

   * - Step
     - Turns
     - Cycles
     - Total
   * - younger event's load
     - rest of 65
     - 64
     - 64
   * - older event alone
     - 64, 64, 64, 67 and four solve waits of 25
     - 359
     - 423
   * - first sub-event
     - load 55, younger event's anchor pass 64, 52, solve wait 25, 52, solve wait 25
     - 273
     - 696
   * - second sub-event
     - the same, with the younger event's round 1
     - 273
     - 969
   * - third sub-event
     - load 55, younger event's round 2 64, 52, younger event's candidate turn 69, 52
     - 292
     - 1,261
   * - result of the third ring
     - last solve
     - 29
     - 1,290

The first ring's result is valid after 700 cycles (9.3 us) and the third one's
after 1,290 (17.2 us). A candidate turn that waits on ``cand_ready`` lasts longer.
Granted records are written in grant order, and with six places the younger
event's candidate turn can wait for five earlier records of 64 hits (66 cycles
each). That takes the third ring to 1,620 cycles (21.6 us), and to 1,928 (25.7
us) when the elder is a granted candidate whose candidate turn waits as long,
which is the ring row of the specification's latency table.

The same case with strict alternation gives 879 and 1,140 cycles. The ring-first
order thus brings the first ring 179 cycles sooner but the third 150 cycles later,
because the pass unit idles for 25 cycles after most of the turns that the older
event and the rings run alone. ``fit_test`` checks both pairs of figures on
``schedule_engine``.

Measured capacity
~~~~~~~~~~~~~~~~~

``fit_test`` fits 20,000 events of the default generator (20 hits per event on
average, 15% multi-ring, one in-time noise hit on average) and the sub-events that
the seed model makes of every candidate. Their turns sum to 108.5 cycles per event.

Without sub-events the turns of the two contexts follow one another without gaps,
and an engine needs exactly the sum of its records' cycles, plus about 30 cycles
for the last result. The ring-first order adds the cycles in which the pass unit
idles while a ring fit or the older whole event waits for its own solve. ``make
capacity`` therefore places the turns of one engine that always finds its next
whole event waiting with ``schedule_engine``, each candidate's sub-events reaching
the sub-event queue after its search and the writer. On 100,000 events (generator
seed 1) the turns sum to 108.9 cycles per event, strict alternation needs 108.9
and the ring-first order 114.6 (commit 3ad747c, with the answer in the third
cycle of the request). With the answer in the second cycle, generator seeds 2, 3
and 11 gave 113.8 to 114.3, and they have not been run since.

A candidate turn also waits while another engine streams its record into the
candidate queue, which has one write port. ``make capacity`` counts that wait as a
single server with Poisson arrivals at the candidate rate of 5 M events/s. A record
holds the port for its header, its hits and one cycle in which the next writer is
picked, 36.3 cycles on average, so the port is busy 38.9% of the time and a
candidate waits 12.2 cycles on average, which is 2.0 cycles per event. That gives::

   events/s = engines * f_fit / cycles per event = 8 * 75 MHz / (114.6 + 2.0) = 5.15 M/s

against the 5 M/s required, a 3% margin (``make capacity``, commit 3ad747c). The
ring-first order takes 5.7 cycles of the 11.1 that strict alternation leaves
below the 120 cycles per event of eight engines.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``fit_clk`` and its reset, asserted asynchronously, active high
   * - ``cfg``, ``cfg_select``
     - in
     - the two settings banks (``fit_config_t``), and the bank of the whole
       events taken from now on
   * - ``in_data``, ``in_valid``, ``in_ready``
     - in, in, out
     - main queue, show-ahead, engine queue words
   * - ``sub_data``, ``sub_valid``, ``sub_ready``
     - in, in, out
     - sub-event queue, taken first when a load turn starts
   * - ``cand_request``, ``cand_hits``
     - out
     - held until a one-cycle ``cand_grant`` or ``cand_deny``
   * - ``cand_data``, ``cand_valid``, ``cand_ready``
     - out, out, in
     - candidate record after a grant
   * - ``result``, ``result_valid``, ``result_ready``
     - out, out, in
     - ring results and provisional rings (``ring_result_t``) through an eight-entry queue
   * - ``busy``
     - out
     - a record, a result, a provisional ring or a candidate word is still in the engine
   * - ``bank_taken``, ``bank_done``
     - out
     - one-hot bank of a whole event taken from the input queue, and of a
       final result, for the counts of the banks

Settings
--------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Default
     - Meaning
   * - ``band``
     - 16
     - 64
     - band half-width of fits 1 to 3, P/64
   * - ``first_band``
     - 16
     - 128
     - band half-width of fit 0 and of the seed circle, P/64
   * - ``reach``
     - 8
     - 96
     - load window about the first hit, P/8
   * - ``outlier_limit``
     - 8
     - 16
     - candidate limit on failed hits, 1/64 of the hits
   * - ``residual_limit``
     - 12
     - 80
     - candidate limit on the residual, P/64
   * - ``decision_round``
     - 2
     - 2
     - 2 for round 2, any other value for round 1

The settings come in two banks, so that a write never reaches an event
halfway (interface document, section Where requests meet). A whole event
runs on the bank that ``cfg_select`` names when the engine takes its header,
and a sub-event on the bank in bit 22 of its header. The engine writes the
bank of a whole event into bit 22 of the header that it stores, so a
candidate record carries it to the seed units, and they pass it on to the
sub-events. Each step takes its fields from the bank of its own record into
a register: the seed band and the load window during the load, the outlier
limit for every hit, and the decision round, band, first band and residual
limit as the token passes stage 6. The last four then hold for the solve
that the token starts, because the next token comes at least ``TURN_MIN``
cycles later. The load window square is kept per context, since the anchor
pass of one context can follow the load of the other.

Special cases
-------------

Malformed records
~~~~~~~~~~~~~~~~~

A load turn first drops any words in front of a header. After the header it takes
words until a hit tagged last, or until the next header appears at the queue head,
which it leaves in the queue. The record is malformed when the header hit count is
0 or above 64, when the number of hit words differs from it, when the last tag is
missing, or when the seed words are not exactly two words directly after the header
of a sub-event (or are present in a whole event). Hits beyond 64 are taken but not
stored. A malformed record gives one result with ``fit failed`` set, zero circle
and ``hits`` 0, and its cycles are those of its load turn. A record that never
ends (no last tag and no next header) holds its context until more words arrive.

Stalls and idle
~~~~~~~~~~~~~~~

A turn that cannot proceed (input empty in a load, ``cand_ready`` low while
streaming) simply lasts longer. A load turn that finds no header at all gives up at
once and its context goes back to idle, so that a context with a pending round is
never held up by an empty queue. Results pass through an eight-entry queue, and a
context starts a load only when the queue has room for every result still owed,
so a low ``result_ready`` stops new records instead of losing results.

A busy context counts as one result owed, and a granted candidate's context keeps
that place for its provisional ring, which is counted as owed from the end of its
candidate turn until it enters the queue. The queue therefore always has room
when the provisional ring is sent, even if ``result_ready`` has been low since.
It never waits and is never dropped, and no final result loses its place to it.
A full queue stops only the next load, as it does for final results, and never a
turn in progress.

Reset and power-up
~~~~~~~~~~~~~~~~~~

``rst`` clears only the control: both contexts go idle, the turn ends, the
valid and token bits of the pass pipeline and the solve steps drop, and the
result queue empties. The moment sums, the sums of the candidate and stop
tests and the seed band are cleared while ``rst`` is high and in the first
cycle after, as they are by every token. Nothing else is reset. The pipeline
data, the context fields, the hit memory, the pass flags, the reference points
and the band limits and residual terms keep whatever they held, which after a
reset in mid-traffic is what the cut record left there and after configuration
is undefined. The operand slots of the solve need no reset either, since they
load zero in every cycle in which their step is not active, and the steps are
reset. None of it affects a result, because each value is written before the
record that reads it can get there:

.. list-table::
   :header-rows: 1

   * - State
     - Written by
     - First read by
   * - event number, ring fields, hit count, ``ctx_sub``, settings bank
     - the header
     - the words after the header and the record's tokens
   * - load window square of a context
     - the header of a whole event
     - the load and the anchor pass of the same record
   * - reference point 0
     - the first hit of a whole event, the seed center of a sub-event
     - the next hit of the load
   * - reference point 1
     - the second hit of a whole event
     - the anchor pass
   * - band limits and residual terms
     - the solve's band step, and seed word 1, which clears the band limits
     - round 1 of a whole event, the first hit of a sub-event
   * - seed band
     - seed word 1
     - the first hit of the sub-event
   * - pass flags
     - each hit of every pass
     - the same hit in the next pass of the record
   * - malformed flag of the context
     - the end of the load
     - the load's token
   * - radius, kept count, stop and short flags
     - the solve, the round's token
     - a stop result or a denied candidate
   * - tested radius
     - a decision round's token that makes its record a candidate
     - the provisional result of that candidate
   * - candidate header and last tags in the hit memory
     - the header and hits of a whole event
     - a candidate turn of the same record
   * - context fields of the result word
     - every token
     - the result of that token, or of the solve it started

A load or anchor pass still reads the residual terms of its context, which an
earlier record left there or nothing ever wrote. They feed only the residual
sum, which those tokens do not use and clear.

The malformed flag is kept per context. A load of six words or fewer can end
while the token of the load before it, in the other context, is still in the
pipeline, and a single flag would then decide that record with the wrong
value. With one flag a whole event carrying seed words, followed directly by a
whole event of a few hits, was fitted as a good record.

The fit testbench checks all of this by running every phase three times, with
all flip-flops and memories starting at ones and with random contents from
two Verilator seeds (``TB_FIT_POWERUP``). ``tb-fit-planted`` removes the reset
of the pending-result flag in a copy of the engine and must see a stray result.

Implementation
--------------

The pass unit is a seven-stage pipeline (memory read, offset, local coordinates,
squares and cross product, ``z``, band test with ``z*u`` and ``z*v``, sums) with
five multipliers. The eight moment sums and the three sums of the candidate and
stop tests are cleared as the token passes, and the solve takes the final moment
sums straight from the adders in the token's cycle. The pass or fail flags of the
hits, which give ``changed``, sit in a block RAM of their own. A flag is read
with the hit's slot and rides to stage 6 in five flip-flops, where the same
pass writes its new value. The next pass of a context starts only after its
token has been decided, so it always reads what the pass before wrote.

Several adders of the pass unit are built by hand on carry cells (``fit_carry``).
A carry cell forms the propagate of each bit in a full LUT4, so the second
operand can be gated, selected from two sources or sign-flipped inside the chain
at no cost. The generate, though, comes from the low four bits of the same INIT,
addressed by the first two inputs only. It equals the first operand only when
``INIT[3:0]`` is ``4'hA``, so the second operand must be zero whenever the C and
D inputs are low, and an inverted operand comes in through C or D with that
polarity. ``fit_carry`` stops elaboration on any other low nibble, and its
simulation model takes the generate from those four bits as the cell does. We
use these chains in three places:

- the offset ``hit - ref`` takes the hit from the load word or the hit memory
  inside the chain, so the memory output goes straight into the carry cells. The
  reference points are stored inverted for this, because ``~ref`` must be the
  plain operand;
- the moment sums and the residual sum add their term only for a hit in the band,
  which keeps the band test off a fan-out of 200 resets;
- the residual sum runs negated. Each kept hit adds ``threshold - |d|``, formed
  in one chain as ``threshold + (d xor !sign) + !sign``, and the candidate test
  is the sign of the sum. The outlier count runs negated too, so neither test
  needs a compare against zero.

nextpnr adds a feed-in and a feed-out cell at the two ends of every carry
chain, so a chain of three or four cells costs ten to twelve logic cells. We
therefore write the one-bit counters (``turn_timer``, ``issue_index``,
``load_hits`` and the pass and change counts), the count tests of a token and
the short compares of the turn control as plain logic, and put two adders that
work side by side on one chain (``fit_carry_pair``). A break bit between the
two propagates nothing and generates the carry input of the second adder.
The x and y offsets, the moment sums in pairs, the center and centroid offsets
of the solve and ``R - w`` with ``R + w`` are built this way. For an odd width
the break bit sits in the spare half of the last cell, and for an even width it
costs one cell.

The band limits are kept in units of 64, because ``64 z`` has six zero bits. The
lower limit ``low`` becomes ``low >> 6`` and a flag for its low six bits, and a
hit passes when ``{z, 0} >= {low >> 6, flag}`` and ``z <= high >> 6``, which is
exactly ``low <= 64 z <= high``. For example ``low = 4,100`` is kept as 64 with the
flag set, and ``z = 64`` fails (4,096 < 4,100) while ``z = 65`` passes. A limit
of 2^24 or more is not saturated. It keeps a flag that becomes the top bit of its
compare, so no hit reaches such a lower limit and every hit stays under such an
upper one, exactly as with the saturated value.

Each context's band limits and residual terms sit in flip-flops, written by
the solve in its band step and read in the band stage through a select on the
context. The seed band of a sub-event is needed by the hit right behind the seed
word, so it goes to registers of its own. When it is written it clears the band
limits of its context, and the load token clears it again, so the band stage
takes the OR of the seed band and the context's band without a select. The
last solve of the context's previous record writes its band in step 22, while
the seed band reaches stage 5 in step 25 at the earliest (the context is free
from step 17, and the seed band follows its header by two words and five
stages). The load window of a whole event is a separate compare of ``z``
against ``reach^2``, which also serves the anchor pass.

The reference points sit in LUT RAM, two per context: the current one and the
anchor hit. The anchor pass only flips the context's ``ref_select`` bit. A load
writes the first hit, the anchor hit or the seed center at stage 1, and the solve
writes its center in step 14. When both fall in one cycle the center waits, at
most two cycles, which is well before the next turn of that context needs it. A
seed or solve center is stored with its low three bits cleared, for the offset
of stage 1, while hit references keep every bit. The first hit of a whole event
is its own reference, so its offset is forced to zero instead of waiting for
the write.

The token at stage 7 reads the same points from a second copy in a block RAM.
It holds the whole center with a flag for centers on top, so a token that ends
a record gives circle ``k-1`` straight from it, and the solve clears the low
bits of its reference from the flag. Both copies are stored inverted, so they
share the write data but for the six cleared bits, and the solve adds the
inverted reference to its offset in a carry chain that inverts it back. The
block RAM is addressed from stage 6, a cycle before the token reads it. That is
exact, because the points and the ``ref_select`` of a context only change while
none of its tokens is on its way and its candidate turn is not running. The
hit memory, the pass flags and this copy carry ``no_rw_check``, which keeps
yosys from adding read-during-write logic around them. That is exact because
no read whose data is used lands on a word in the cycle in which it is
written. Reads whose data nothing takes do collide with writes: the hit
memory's read port rests on word 0 while a load writes its first hit.

The turn control keeps the hit count of the turn's context in ``turn_count`` and
tracks ``issue_index < turn_count`` and ``issue_index == turn_count - 1`` in two
flags, and the end of ``TURN_MIN - 1`` cycles in a third, so no compare sits in
the loop from one turn's end to the next turn's context.

That loop, from the event that ends a turn to the registers of the next one, is
the longest control path of the engine, and on speed grade 7 it needs a few more
measures. The kind of the running turn is held one-hot (``load_turn``,
``round_turn``, ``cand_turn``), and ``turn_closing`` marks a turn past its
``TURN_MIN - 1`` cycles. The next context is picked from the two context states
alone, and the end of the turn only enables the start. This gives the same
choice as picking after the end, because ``last_ctx`` is the turn's own context
while a turn runs, and that context can only follow itself with a round or a
candidate turn. Between two ready contexts the pick depends on registers
alone (``prefer`` and ``last_ctx``), and with neither ready no turn starts, so
``next_ctx`` is one LUT of the two ready flags. A load ends on the word of the
source picked at its header, without the source multiplexer in front.

A candidate turn waits for its answer under ``answer_open``, which is set in
its second cycle and cleared by the answer. Whether a deny goes on with a round
is registered in ``turn_continue``. Neither can change while the turn runs,
since the stop, short and failed flags of a context are only written by its
own round token, its solve and its next header. The count tests of a token
(``n < 3`` and the anchor test ``2 n_kept < n``) are registered one cycle
early from the next moment count, which the token finds unchanged.

The turn order adds two registered masks to that loop. ``sub_waiting`` is the
head of the sub-event queue seen as a header one cycle late, ``elder`` is the
context whose header was taken first, and ``allow`` and ``prefer`` hold the
choice of `Turn order`_ made from the states of the cycle before. The ready of
each context is masked with ``allow``, and ``prefer`` picks a context holding a
sub-event ahead of the alternation. All four are flip-flops, so the loop gains
one LUT input for the mask and one level for ``prefer``.

The provisional ring needs the circle tested in the decision round, which the
solve of that round has already replaced by the time the candidate turn ends.
A solve therefore writes its center into the other of the two reference points
of its context and flips ``ref_select``, and the token that makes the record a
candidate copies the context's radius into ``ctx_radius_tested``. In the last
cycles of a granted candidate turn no token is on its way, so the token port of
the reference memory reads the tested circle instead (``tested_select``, formed
a cycle early for the block RAM). The context can load its next record in the
cycle after the turn, so the event number, circle, radius and hit count are
copied at the turn's last cycle, and ``provisional_delay`` sends them seven
cycles later.
A simulation check reports a provisional ring that meets a token or a solve
result in the same cycle.

The results still owed by the queue and by ``emit_q`` are counted in one
register, ``owed``, so the room test for a new load adds only the busy
contexts and a pending solve result, and the queue is valid when ``owed`` is
above ``emit_q``. A candidate turn issues no hits, so its ``issue_index``,
still zero at the answer, counts the streamed words.

The clamp of the local coordinates is decided on the offset itself, beside the
rounding adder: ``(delta + 4) >> 3`` is above 255 exactly when ``delta >=
2044`` and below -255 exactly when ``delta <= -2045``, so the adder only forms
the ten bits that are kept.

Every token loads the result fields that come from its context (event number,
ring fields, hits and seed overflow). A final fit gives its result in step 20 of
the solve that the last token started, and tokens come at least ``TURN_MIN``
cycles apart, so these fields still belong to it. Center and radius come either
from the token or from the solve, each in registers that hold zero otherwise,
and the result queue takes their OR.

The hit memory holds the hits of each context with their last tag, and the
header of a whole event at a spare address. A candidate turn reads the header
until the arbiter answers, so the candidate record leaves the memory output
without a multiplexer in front of ``cand_data``.

The solve (``fit_solve``) is a fixed schedule of 23 steps that shares ten
multipliers between its steps. Every value that a multiplier takes in a step is
registered in its own slot, which the synchronous reset of its flip-flops clears
in every other step. The operand of a multiplier is then the OR of its slots
(one LUT4 per bit for up to four slots) instead of a wide multiplexer, and two
multipliers that take the same values in the same steps share that OR. Every
product but the threshold is registered in the output register of its
MULT18X18D (``fit_mult``), so no fabric path runs through a multiplier. A path
either ends at a multiplier input or starts at its output register, and the
routing into and out of the multiplier row never falls into one cycle. The
slots are loaded in these steps, and the products follow two steps later:

.. list-table::
   :header-rows: 1

   * - Step
     - Products
   * - every idle cycle
     - ``Su*recip_n``, ``Sv*recip_n``
   * - 1
     - ``mu*Su``, ``mu*Sv``, ``mv*Sv`` and ``mu*Sz``, ``mv*Sz`` in two halves each
   * - 4
     - ``a*c``, ``b*b``
   * - 6
     - ``a*e``, ``b*d``, ``d*c``, ``e*b`` and ``K*recip_n`` in two halves
   * - 9 and 10
     - ``sx*r``, then ``sy*r`` on the same multiplier
   * - 12 and 13
     - ``fx*fx``, then ``fy*fy`` on the same multiplier
   * - 18
     - ``root * 2^pair``
   * - 20
     - ``inner^2``, ``outer^2``, ``residual_limit * R``

We take ``shift_a`` straight from the three subtractions of the centered
moments. That gains the step which lets one shifter serve ``Cuz`` in step 5,
``Cvz`` in step 6, ``num_x`` in step 9 and ``num_y`` in step 10. In its free
step 8 the same shifter finds the table index of ``det``. Its input carries ten
zero bits below the value for this, so ``det`` shifted right by the position of
its leading one leaves the index in the low ten bits, and the other shifts add
ten to their amount. Products that share a multiplier in successive steps also
share the adder behind it: ``det`` and ``num_y`` come from the same two
multipliers, ``sx*r`` and ``sy*r`` share the rounding and clamp of the center
offset, and one adder forms ``fx^2 + round(K * recip_n, 11)`` before it adds
``fy^2``. The radius comes from a multiplier as well, because
``R = ((root * 2^pair >> 14) + 1) >> 1`` for every pair, so no shifter follows
the square-root table. Hand-built carry cells pick ``band`` or ``first_band``
inside ``R - w`` and ``R + w``, and fold the rounding of the centroid into
``ox - round(mu, 5)``. For the carry generate, ``R - w`` takes ``band``
inverted (16 LUT4), and ``ox - round(mu, 5)`` holds its D input high.

Values with a limit of all ones (``rsq``, its 24-bit copy and the threshold) are
saturated through the synchronous set of their flip-flops, and values clamped at
zero (``K`` and ``R - w``) are cleared the same way. The threshold saturates in
the product register of ``residual_limit * R``, which is therefore a fabric
register and not the one in the multiplier. That multiplier runs nothing else
and takes its operands straight from two slots, so its product is zero in
every other step and the set needs no step term.

Two 1024-entry tables (reciprocal and square root), the hit memory, the pass
flags and the token copy of the reference points take five block RAMs. The
square-root table uses only entries 256 to 1023, so its second port reads
``recip_n`` from entries 1 to 64.

Every variable shift of the solve is a log shifter (``fit_shift``) whose stages
are mapped by hand to one LUT4 per bit (``fit_mux``), because abc9 otherwise
collapses each shifter into a wide multiplexer per output bit at two to three
times the logic. The shifters are kept as narrow as the value ranges allow.

The shared shifter does its shift by 32 one step early, into its input
register ``wide_staged``, because the amount bit for it is known by then. It
is 0 for ``Cuz`` and ``Cvz``, the OR of bits 32 to 34 of ``det``, and bit 5
of the shift sum for the numerators, which is formed in step 8. So the
register feeds the remaining five stages directly, and the clamp of the
numerators tests bits 27 to 45 of the staged value against a mask that is
also set from the shift sum in step 8. After a shift by 32 those bits are
all sign, and the clamp stays off, as it must for a value of at most 37 bits.
``Cuz`` waits in its own register (``wide_x``) from step 3 to step 4, so that
the two adders behind ``mu*Sz`` end at a flip-flop and not at the shifter
input.

.. list-table::
   :header-rows: 1

   * - Shift
     - Range
     - Why
   * - ``shift_a``
     - 0 to 7
     - ``|Cuu|``, ``|Cuv|`` and ``|Cvv|`` stay below 2^23
   * - ``shift_d``
     - 0 to 15
     - ``|Suz|`` and ``|mu * Sz| / 256`` each stay below 2^31, so ``|Cuz|`` stays below 2^32
   * - table index of ``det`` (on the shared shifter)
     - 0 to 34, the position of its leading one
     - ``det`` is at most 2^34 when positive
   * - ``num_x``, ``num_y``
     - 0 to 38
     - the clamp is decided from the bits above the kept window
   * - table index of ``rsq``
     - 0 to 15 bit pairs
     - ``s`` is even, so it follows the top nonzero bit pair

Rounding is written as ``(a >> s) + a[s-1]``, and comparisons against constants
as bit tests or constant shifts, which keeps the carry chains as wide as the
results.

The timing of a turn relies on these solve steps, counted from the first cycle
after the last sums of a turn are final:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - 8
     - singular flag
   * - 14
     - center, written as the context's next reference (up to step 16)
   * - 16
     - context ready for its next turn
   * - 20
     - radius, and the result of a final fit
   * - 22
     - band limits and residual terms

The next turn of the same context starts at the earliest ``TURN_MIN`` cycles after
its last turn ended. Its first hit needs the center one cycle after issue and the
band five cycles after issue. The band step sets the limit, so ``fit_pkg`` derives
``TURN_MIN`` as the band step plus 3 and the ready step as ``TURN_MIN`` less 9,
and the model's ``kFitTurnMin`` must follow.

Size and timing
~~~~~~~~~~~~~~~

One engine is synthesized alone and placed and routed out of context at
100 MHz, a third above ``fit_clk``. ``flow/ooc.sh`` runs ``synth_ecp5
-nowidelut`` after ``read_slang`` and then ``nextpnr-ecp5 --85k --package
CABGA554 --out-of-context --placer static --freq 100``:

.. code-block:: text

   SPEED=7 SEED=1 OUT=build/ooc/fit7 flow/ooc.sh fit_engine 100 \
     rtl/rich_pkg.sv rtl/fit/fit_pkg.sv rtl/fit/fit_carry.sv rtl/fit/fit_carry_pair.sv \
     rtl/fit/fit_mux.sv rtl/fit/fit_shift.sv rtl/fit/fit_mult.sv rtl/fit/fit_solve.sv \
     rtl/fit/fit_engine.sv

and again with ``SPEED=8`` and other seeds. The LUT4 equivalent counts a LUT4
as one and a carry cell or a LUT RAM cell as two. The first column is the first
version of the engine, the second the engine before the grade 7 work, run
through the same commands. The multipliers (15, five in the pass unit and ten
in the solve) are the same in the last five columns, and so are the block RAMs
(3) but for the last column, which has five.

.. list-table::
   :header-rows: 1

   * - Figure
     - First version
     - Before grade 7 work
     - After grade 7 work
     - Cleared reference bits
     - Ring fits first
     - Staged shifter
     - Carry generate fixed
     - Settings banks
     - Area pass
   * - LUT4
     - 2,745
     - 1,737
     - 1,750
     - 1,775
     - 1,975
     - 1,986
     - 2,004
     - 2,089
     - 2,090
   * - Carry cells (CCU2C)
     - 617
     - 563
     - 555
     - 555
     - 555
     - 555
     - 555
     - 555
     - 512
   * - LUT RAM (TRELLIS_DPR16X4)
     - 70
     - 74
     - 74
     - 76
     - 72
     - 72
     - 72
     - 76
     - 28
   * - LUT4 equivalent
     - 4,119
     - 3,011
     - 3,008
     - 3,037
     - 3,229
     - 3,240
     - 3,258
     - 3,351
     - 3,170
   * - Flip-flops
     - 2,661
     - 2,882
     - 2,884
     - 2,884
     - 3,097
     - 2,831
     - 2,831
     - 2,837
     - 3,007
   * - Fmax, speed grade 8, seeds 1 and 2
     - 96.3 and 101.8 MHz
     - 115.0 and 117.1 MHz
     - 128.4 and 130.0 MHz
     - 121.8 and 125.5 MHz
     - 120.34 MHz (seed 1)
     - 128.93 and 122.74 MHz
     - 126.50 and 126.37 MHz
     - not run
     - 132.21 and 133.69 MHz
   * - Fmax, speed grade 7, seeds 1, 2 and 3
     - 88.0 and 85.3 MHz (seeds 1 and 2)
     - 104.3, 99.3 and 102.3 MHz
     - 111.7, 113.3 and 109.8 MHz
     - 109.8 and 109.7 MHz (seeds 1 and 2)
     - 106.24 MHz (seed 1)
     - 116.85 and 113.08 MHz (seeds 1 and 2)
     - 113.58 and 108.86 MHz (seeds 1 and 2)
     - 113.48 MHz (seed 1)
     - 109.51 and 114.77 MHz (seeds 1 and 2)

The fifth column adds the cleared low bits of the reference and the seed band of
``first_band`` (runs/quality.md). The fraction LUT RAM takes the two extra LUT
RAM cells and most of the 25 extra LUT4. Seed 3 of grade 7 was not run for it.

The sixth column is commit b8f26f9, the turn order and the provisional ring. Its
parent 91bc0f7, which registers its own copy of the settings, gives 118.51 MHz
on grade 8 and 109.91 MHz on grade 7 (seed 1 each) with 1,763 LUT4, 76 LUT RAM
cells and 2,946 flip-flops. The new flip-flops are mostly the copy of the
provisional ring (71) and ``ctx_radius_last`` (32). On both grades the worst path
is still the shared shifter of the solve into the numerator slots (grade 7,
9.41 ns with 7.08 ns of routing), and the turn control is not among the worst
paths. Seed 2 was not run for this column.

The carry generate column takes the rule above (runs/fit_netlist.md). Its
18 extra LUT4 are mostly the inverted ``band`` of ``R - w``. The worst path on both grades is still the turn
control, from ``ctx_malformed`` into the turn registers, so the moves of 2 to 4
MHz against the staged shifter column, up on grade 8 seed 2 and down on the
others, come from placement.

The settings banks column is e6c4043 (runs/settings_banks.md). Its 85 extra
LUT4 are the bank selects in front of the step registers, and the four LUT RAM
cells hold the load window square of each context. On grade 7 seed 1 it gives
113.48 MHz against 113.58, and the worst path is still the turn control from
``ctx_malformed``. Grade 8 and the other seeds were not run for it.

The area pass column is d46d392 (runs/fit_area.md), synthesized with the flow
of 33bef17, which turns small set and reset groups into logic. With that flow
the engine before the pass has 2,102 LUT4, 555 carry cells, 76 LUT RAM cells
and 2,837 flip-flops, and packs to 3,906 logic cells. After the pass it packs
to 3,436. The LUT RAM of two-word memories went to flip-flops, the pass flags
and the token copy of the references to block RAMs, the short counters and
compares to logic, and pairs of adders onto shared carry chains, as described
in `Implementation`_. The same runs on 33bef17 give 122.79 and 127.73 MHz on
grade 8 and 114.81 and 105.52 MHz on grade 7. There the worst path of grade 8
seed 1 and grade 7 seed 2 ran from ``p5_ctx`` through the LUT RAM of the band
limits into ``p6_kept``. After the pass the worst paths of grade 7 are the
turn control (seed 1) and the candidate stream compare into the hit memory
address (seed 2), with 6.2 to 6.6 ns of routing each.

The solve alone went from 2,513 to 1,570 LUT4 equivalents in the area work. The
operand slots saved about 320 of that and the shared shifter for ``Cuz``,
``Cvz``, ``det`` and both numerators about 300. The shared adders, the radius
on a multiplier and the saturations on flip-flop sets gave most of the rest.
Outside the solve, the result word, the candidate header in the hit memory and
the negated residual and outlier sums saved about 170.

Before the grade 7 work the worst paths on grade 7 ran through the turn and
candidate control, ten to sixteen LUT levels from ``cand_grant`` or
``turn_long`` through the end of the turn and the choice of the next context
into the turn registers, and seed 2 missed 100 MHz. On seed 1 the worst path
ran from ``det`` through its leading-one tree and the shift sum into the
singular flag. The changes in `Implementation`_ (one-hot turn kind, the next
context from the states alone, ``answer_open``, ``turn_continue``, the owed
count and the registered count tests) took the control below the solve. The
shift sum now takes the leading one of ``det`` from the shifter amount, which
was loaded with it in step 7, and the fill of the shared shifter has its own
register instead of the OR of two signs in front of every upper bit. The
clamp of the local coordinates moved beside its adder. None of this changes a
cycle: the fit testbench reports the same cycle counts for every phase as
before.

On grade 7 the worst paths now run through the shared shifter of the solve,
either into the address of the reciprocal table in step 8 (seed 1, 8.95 ns) or
from ``wide_sign`` into the numerator slots (seed 2), and from the band limits
in LUT RAM into the band test (seed 3). Seed 4 was not run, and hold was not
analysed out of context. The LUT4 equivalent moves by about ten between
rewrites of the same logic, so the three fewer than before are within that
spread.

The staged shifter column is commit eea36f3. On b8f26f9 the grade 7 worst path ran from
``wide_sign`` through the merge of ``wide_x`` and ``wide_late``, the five
shift stages and the clamp into ``slot_sx`` (eight LUTs, 9.41 ns with 7.08 ns
of routing). In the whole design on grade 7 (netlist of 381b41e, seed 2,
73.64 MHz against 75) the path ran from ``slot_szl`` through the operand OR
and the multiplier of ``product[7]`` into a fabric flip-flop, 4.16 ns of
logic and 9.41 ns of routing, because the floorplan fixes the multipliers in
their row and the slots and products sit in the band around it. Three changes
address these paths, and none of them changes a cycle:

- the shift by 32 is taken into ``wide_staged`` one step early, and the clamp
  mask is set from the shift sum in step 8 (e7fc2ce). Grade 7 seed 1 then
  gives 111.12 MHz and the worst path moves to the turn control;
- the products are registered inside the multipliers (``fit_mult``), and
  ``Cuz`` waits in ``wide_x`` before it enters the shifter stage (ee8169f).
  The product flip-flops in the fabric go away, and the engine has 266
  fewer flip-flops;
- ``next_ctx`` is one LUT of the two ready flags (eea36f3).

The same commands on 13fd329, whose engine is that of b8f26f9, give 102.82 MHz
on grade 7 seed 2 and 111.41 MHz on grade 8 seed 2, so both grades gain on
both seeds. On eea36f3 the worst path of grade 7 and of grade 8 seed 1 is the
turn loop (about ten LUTs from the context states through the room test, the
ready flags and the start into the turn registers, 8.56 and 8.84 ns on grade
7 with 6.02 and 6.30 ns of routing), and on grade 8 seed 2 a pass unit path
into ``p6_kept``. Seeds 3 and 4, hold out of context and the whole design
were not run for this column, so the effect on the whole-design fit_clk is
not measured yet. A room test written as a compare of ``owed`` per count of
the other places was tried and dropped, because it gave 106.55 and 103.24 MHz.

There is no iterative divider, so no feedback loop closes through the solve.
