Verification
============

Two Verilator testbenches check the RTL against the bit-exact C++ model. The
fit engine testbench drives one ``fit_engine`` through its queue ports and
compares every result and candidate record with ``fit_record``. The top-level
testbench drives ``rich_top`` on its pins, with drifting clocks and real
link bit streams, decodes port A off the RGMII pins and compares every
trigger primitive with the model's primitives for the same link words. Both
print one closing line such as ``12 passed, 0 failed`` and exit non-zero on
any failure.

Running the testbenches
-----------------------

The make fragment ``tb/tb.mk`` provides the targets below. Builds go to
``build/tb``, and the C++ model library is built there too unless the
including makefile already defines it.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Where it runs
   * - ``tb-selftest``
     - the testbench pieces on their own (link transmitter, clock drift,
       frame, datagram, ARP and readout record checks, accept frames, RGMII
       monitor and driver, SRAM model),
       each also fed a bad input that it must refuse, and the coverage
       script's own check
     - CI
   * - ``tb-fit``
     - the fit engine testbench, kept records from ``tests/cases/fit_records.txt`` first
     - CI
   * - ``tb-fit-netlist``
     - the same testbench on the fit engine synthesized alone, then with one
       expected radius spoiled, which it must report (about a minute)
     - CI
   * - ``tb-builder-netlist``, ``tb-group-netlist``, ``tb-buffer-netlist``
     - the builder, grouper and latency buffer benches on their unit
       synthesized alone, each then fed one bad input that it must report
       (under a minute each)
     - CI
   * - ``tb-seed-netlist``
     - the seed array bench on the synthesized array, and one spoiled
       expected word (about 3 minutes)
     - release
   * - ``tb-top-short``
     - every top-level test of the short group, and every ``tests/cases/merge_*.txt``
     - CI
   * - ``tb-top-long``
     - the 64 us full-rate episode and the long full-rate run
     - outside CI
   * - ``tb-top-worst``
     - the worst admissible episode (``worst_episode``), about 30 s
     - CI
   * - ``tb-top-sustained``
     - 15 ms at the stated event and accept rates, until the SRAM has wrapped
       (log in ``build/tb/top/sustained.log``)
     - release
   * - ``tb-fit-planted``, ``tb-top-planted``
     - one expected result or primitive spoiled, which the testbench must
       report as a mismatch. At the top also a queue drop and a missing event
       planted where the overload readings and the board's counters must
       refuse them, three readout datagram header fields spoiled, one
       port A header given the destination IP of a later write, and the wait
       probe on ``nominal``, where no record queues behind another, and on
       ``worst_episode`` with a record and a ring hidden from it
     - CI
   * - ``tb-fit-assert-planted``
     - the fit engine testbench on five copies of the engine, each of which
       breaks one rule of the engine's timing checks, which must stop it
       (about a minute)
     - by hand
   * - ``tb-top-sram``
     - the readout test at the fast and slow SRAM corners, and on a board a
       whole clock slower than budgeted, where it must fail
     - CI
   * - ``tb-coverage``
     - instrumented builds of both testbenches, then the line coverage of ``rtl/``
     - release
   * - ``tb-netlist-smoke``
     - the synthesized ``rich_top`` on the top-level board, with the idle and
       traffic tests of ``tb/netlist/smoke_tb.cpp`` (a 13-minute Verilator
       build, then about 2 minutes)
     - release
   * - ``tb-netlist-planted``
     - the traffic test on a tenth of its events with one expected primitive
       and one readout hit spoiled, the four-state run with ``led`` cut and
       the idle test with the PHY resets cut, each of which must fail
     - by hand

``TB_SEED`` changes the seed of every random choice, and ``TB_TRACE=1`` builds
with waveform support (``--vcd FILE`` for the fit testbench, ``+vcd=FILE``
for the top). The top-level binary takes test names on its command line, so a
single test runs with, for example, ``build/tb/top/Vrich_top late_board``.
``--list`` shows the tests and ``--scale`` stretches or shrinks the event
count of each.

Fit engine testbench
--------------------

The records come from the event generator at the stated mix (20 hits on
average, 64 at most, 15% multi-ring), one record per generated event with
the default channel map. Every multi-ring event also gives ring sub-events
through the seed search model, or from its generated rings when the search
finds none. The engine configuration is taken from the model's
``FitConfig``, so the testbench cannot set the two differently. It goes into
bank 0, and bank 1 gets other values in every field, so a step that took the
wrong bank differs from the model. With ``--bank 1`` the two banks swap,
``cfg_select`` is 1, and the testbench sets bit 22 in every sub-event header
and expects it in every candidate header.

The run goes through nine phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - Stimulus
     - Checks
   * - kept records
     - records from ``tests/cases/fit_records.txt``, one at a time
     - result bit for bit
   * - isolated
     - 200 whole events, then their sub-events, one record in the engine at a
       time, no gaps or stalls, the candidate answer in the third cycle of the
       request as the model assumes
     - result bit for bit, and the result never before the model's turns are
       done (the extra cycles are printed)
   * - paced
     - 400 whole events and their sub-events back to back on both queues, no
       gaps or stalls
     - results, and the phase takes the summed ``FitOutcome.cycles`` (or
       ``deny_cycles``) plus at most 104 cycles of drain (three minimum turns
       of the last record waiting for its own solve, and 32 for the last
       result)
   * - paced, sub-events behind whole events
     - the same events again, with each candidate's sub-events offered while
       whole events hold both contexts (the first at cycle 150 and every
       further candidate 430 cycles later)
     - results, and the cycle of every result and candidate request against
       ``schedule_engine``
   * - queued rings
     - an older 64-hit candidate C and a 64-hit one-ring event W in the
       engine, then a 52-hit ring S1 of one candidate and a 52-hit ring S2
       of another queued behind it before C ends, at the offset that delays
       W most, once with C granted and once denied
     - the same, and the waits of S1, S2 and W are printed
   * - malformed
     - more than 64 hits, seed words on a whole event, a sub-event without
       seeds, coordinates at the limits, two hits, collinear hits, first alone
       and then scattered through the gaps and stalls phase
     - the model's failed-fit result
   * - short records behind long ones
     - records of up to five hits back to back behind 20-hit records, some
       of them seeded whole events, which are malformed
     - results, and the cycle of every result against ``schedule_engine``
   * - gaps and stalls
     - the remaining events, the malformed records again, and word sequences
       that only end when another record follows (a missing last tag, a
       header count one below the hits) or that start with stray hit words,
       with 30% idle cycles on each input, 30% stalls on
       ``result_ready`` and ``cand_ready``, grant or deny at random after 1 to
       6 cycles
     - every result, every candidate record word for word against its input,
       no lost or extra outcome, the failed-fit result of the fit document's
       malformed-record rules, stray words dropped
   * - resets
     - six resets of 1 to 4 cycles at random points of live traffic, with a
       record on ``in_data`` or ``sub_data`` in the first cycle after each
     - no ready or valid during reset, no result from before the reset, the
       first record after it completes correctly

A candidate request is answered before the testbench knows which record made
it. A grant must be followed by a candidate record and a deny by a result
with ``seed_overflow`` set, and both must belong to a record that the model
calls a candidate. ``cand_hits`` must match such a record.

The queued-rings phase measures how long records wait when the rings of two
candidates share one sub-event queue behind an older candidate (design review
finding M4). Once S1 waits, C runs alone to its end, and S1 then keeps the
pass unit until it ends, so W gets no turn until S2 is loaded. The four
records are the longest of their kind in a fixed draw of noisy pixel rings,
so the figures do not depend on the testbench seed. ``cand_ready`` stays
high, so C's candidate turn never waits for the write port. Both rings are
queued in cycle 66, one cycle after W's header. The waits below are in
``fit_clk`` cycles (``make tb-fit``, commit dc0b598).

.. list-table::
   :header-rows: 1

   * - Wait
     - C granted
     - C denied
   * - S1, queued to loaded
     - 401
     - 423
   * - S1, queued to result
     - 657
     - 679
   * - S2, queued to loaded
     - 657
     - 679
   * - S2, queued to result
     - 952
     - 974
   * - W, header to result
     - 1,017
     - 1,039
   * - W, header to result without the rings
     - 590
     - 588
   * - one ring alone in the engine, header to result
     - 217
     - 217

A record that shows a fault can be kept in ``tests/cases/fit_records.txt``, one
record a line in hexadecimal queue words, with a comment saying what it
showed.

``tb-fit-netlist`` runs the same testbench on the netlist that
``flow/synth.sh`` makes of ``fit_engine`` alone, with the Yosys models of the
logic cells and our own MULT18X18D and DP16KD models. The cell models start
every flip-flop at its reset value, so the power-up patterns of ``tb-fit`` are
not repeated there. This is the check that the hand-instantiated cells of the
engine (``fit_carry``, ``fit_mux``, ``fit_mult``) behave as their RTL models
do. The whole design's netlist smoke test (see Netlist smoke test) reaches
the engines too, through the links.

The seed array, builder, grouper and latency buffer benches have netlist runs
of the same kind. Each unit is synthesized alone by ``flow/synth.sh``, the
latency buffer and the SRAM controller with their I/O cells, which our models
of ODDRX1F and IDDRX1F then simulate. The bench is the unchanged RTL bench. The
seed array bench reads four nets inside the array (``core_start``,
``core_done``, ``core_taken``, ``core_event``), which keep their names in the
netlist and are made public by ``tb/netlist/seed_probes.vlt``. The bad inputs
are those of the RTL benches: a spoiled expected word or primitive, and for the
latency buffer the board a whole clock slower than budgeted and a first SRAM
request one cycle late.

Two benches have no netlist run. The merger bench reads the ``lost`` flag of
each link queue, and the link receiver bench reads the tap of each DELAYF
model through the RTL hierarchy (``io.g_lane[i].delay.tap``). Synthesis keeps
neither name, so neither bench builds against the netlist without a change.

Timing checks inside the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three timing arguments of the fit engine (fit engine document, section
Implementation) hold on the present schedule, but no result shows it when a
schedule change breaks one of them. ``tb/fit/fit_engine_checks.sv`` checks
them on every cycle. It is attached to ``fit_engine`` with ``bind`` in the fit
engine testbench and in the top-level testbench, where it watches all eight
engines, and a broken rule stops the simulation with ``$error``. Nothing is
checked before the first reset. The netlist runs build without it, because
synthesis does not keep the names that it reads.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Argument
     - Rule checked
     - Planted copy in ``tb-fit-assert-planted``
   * - seed band after the band write
     - when a seed band clears its context's band limits at stage 5, no
       solve of that context has its band step still ahead, and the last band
       write of the context was at least 3 cycles earlier
     - a final or failed solve frees its context in step 15 instead of 16,
       which leaves 2 cycles
   * - token port read a cycle early
     - in the cycle before a token reaches stage 7, or before a granted
       candidate turn copies its provisional ring, neither reference point of
       that context is written and its ``ref_select`` keeps its value
     - the solve's center is written as the context's next token passes
       stage 6
   * - ``no_rw_check`` on the block RAMs
     - no read whose word is used falls in the cycle in which that word is
       written. For the hit memory these are the reads taken by a round or
       anchor hit at stage 1, by the candidate header at a grant and by every
       streamed candidate word. For the token port they are the reads taken
       by a token at stage 7 and by the provisional copy. For the pass flags
       every read counts
     - the round passes of the hit memory, the pass flags and the token port
       each read at the address of their write port, one copy each

The hit memory and the token port do read words in the cycle in which they
are written, but only where nothing takes the data. During a load the read
port of the hit memory stays at word 0 of its context, which the load's first
hit writes, and the token port stays on the current point of the context in
stage 6 while a load writes that point. The benches see both often, so the
check counts only the reads whose word is used, which is all that
``no_rw_check`` needs.

Unit bench cases
----------------

Some rules are checked by a case of their own in a unit bench. Each case
states the expected outcome from the specification, so it does not rely on
the model where the model could share a fault. The merge case files also run
as top-level tests in ``tb-top-short``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Test
     - Target
     - Stimulus
     - Checks
   * - ``first_accept_b84df8``, ``first_accept_52e6cf``
     - ``tb-buffer``
     - an accept for the third slot at time 30,000, sent after power-up and
       again after a ``sys_clk`` reset, before the first hit reaches the
       SRAM. The second round adds 2^23 to the start slot, so one of the two
       starts has its top bit set
     - status 0, every hit of the 10 ns window (three placed in it), the
       too-old counter at 0
   * - ``sys_counters_tb`` resets
     - ``tb-reset-sys-counters``
     - events every four cycles or more, a ``sys_clk`` reset in mid-traffic
       and one with a snapshot requested in the first cycle after it, from
       zero and from three random power-up contents
     - words 12 to 25 read 0 after the reset until the next snapshot, words 0
       to 11 keep their copy, every snapshot holds exactly the events since
       the last reset, word 25 included
   * - ``merge_ahead_after_timer``
     - ``tb-merge``
     - board 3 sends the burst of slot ``k + 1`` during slot ``k``, its SOB
       2.5 us after the others', when their 2 us timer has ended
     - no late burst, slot 1502 without link 3, every later slot from all
       four links with damage 0
   * - ``merge_ahead_in_timer``
     - ``tb-merge``
     - as above with the SOB 0.3 us after the others', inside their timer
     - as above
   * - ``merge_outage_late_board``
     - ``tb-merge``
     - two empty slots, every forwarded clock stopped for 10 us, then every
       board 9,375,000 slots on, board 3's SOB 300 ns after the others'
     - the first slot after the outage from all four links with damage 0,
       no late burst and no old header
   * - ``merge_ahead_due_band``
     - ``tb-merge``
     - SOBs 300, 420, 350 and 500 ns after each boundary, and from 1502 on
       board 3 sends the burst of slot ``k + 1`` during slot ``k``, its SOB
       4.485 us after link 0's, just past the 444 cycles after which it may
       start the next timer
     - no late burst, slot 1502 without link 3, every later slot from all
       four links with damage 0
   * - ``stamp_last_live_lost``
     - ``tb-merge``
     - links 1 to 3 lost, link 1's clock back but its board quiet until slot
       905, then 100 hits each on links 0 and 1 and link 0's clock stopped
       0.5 us after its SOB, so the last live link goes down with nothing
       queued
     - the stamp of 905 at most 100 ticks after its first SOB report, 905
       released within 0.5 us of link 1's EOB, from link 1 alone
   * - ``vote_at_link_loss``
     - ``tb-merge``
     - links 0 and 1 lost, boards 2 and 3 holding the chain 3.3 us behind,
       board 0 back and in sequence from 1605, its SOB one vote of three,
       then boards 2 and 3 losing their clocks at 32.5, 33.8 or 34.5 us
     - the timer of 1605 starting within 5 cycles of both links leaving the
       vote, with no SOB near, counted from board 0's SOB, only link 0
       arrived, 1605 with damage 1110 released within the time bound
   * - ``vote_at_timer_end``
     - ``tb-merge``
     - two links, board B one slot ahead from 1704 on, its SOB 1 us after
       board A's SOB of 1703, while A's due timer of 1703 runs
     - the timer of 1704 starting in the cycle in which that of 1703 ends,
       counted from B's SOB, A late in 1704 to 1707 (damage 1101,
       ``late_bursts`` 4), every slot released within the limit and 1 us of
       its first SOB

Top-level testbench
-------------------

Environment
~~~~~~~~~~~

The testbench owns every input pin of ``rich_top`` and runs the Verilator
model with ``--timing``, so the behavioral ECP5 cells keep their own delays.
The model is built with ``--pins-inout-enables``, so the SRAM data bus and
MDIO show the FPGA's drive and take the resolved level back.
Time advances from pin event to pin event in picoseconds.

.. list-table::
   :header-rows: 1

   * - Input
     - Stimulus
   * - ``link_clk_p[i]``, ``link_data_p[i]``
     - 160 MHz DDR forwarded clock centered in each 320 Mb/s bit. Each link has
       its own clock offset (+90, -90, +60 and -40 ppm) and a sinusoidal
       wander of 5 to 20 ppm with a period of 29 to 71 us, so every link stays
       within 100 ppm. The lanes of links 0 to 2 are skewed against the clock
       by up to 300 ps, and those of link 3 are spread over 2.7 ns, inside
       the one bit of lane-to-lane skew that the receiver is designed for.
       In ``sustained`` each link's bursts are locked to their slots (see
       Sustained rate).
   * - ``exp_clk_p``
     - 40 MHz, +20 ppm
   * - ``osc_25m``
     - 25 MHz, -35 ppm
   * - ``eth_a_rxc``, ``eth_b_rxc``, ``eth_a_rxd``, ``eth_b_rxd``
     - 125 MHz, +45 and -60 ppm, data a quarter period after each edge as
       from a PHY that delays its clock, idle apart from the ARP requests and
       the host's register requests on port B
   * - ``mdio``
     - two clause 22 PHY models at addresses 1 and 2 in ``host_mdio``,
       otherwise undriven
   * - ``accept_p``
     - low, apart from the accept frames of the readout test, one bit per
       experiment clock, changing on its falling edge
   * - ``sram_dq``
     - the pipelined ZBT SRAM model of the latency buffer testbench, with the
       part and board figures that the latency buffer document assumes
       (typical corner, or ``+sram_corner=fast``, ``slow`` or ``broken``)

The link words are the model's link encoder output for the scenario, so the
faults (bad CRC, SOB bit flip, late board, stopped bursts, lane slip, clock
gap) are placed by the encoder and the model sees exactly the words that the
pins carry. A clock gap stops the forwarded clock and the lanes for its
duration. The links idle for 110 us before the first word, so that the PLLs
lock, the domain resets end and every receiver finishes its eye search on a
quiet link (about 82 us). The testbench builds ``rich_top`` with
``SETTLE_BITS`` set to 8 for the same reason.

Every board sends two empty bursts ahead of the first slot of a test. A link
comes up at its first good burst, so after power-up the merger leaves every
link whose first burst commits after the earliest one out of that slot. The
model does not follow this race, and the lead-in keeps it off the slots that
carry data.

The SRAM model sees its clock edge one clock path (clock to pad and trace)
after the ``sram_clk`` pin changes in the simulation, and our drivers switch
one clock to pad after their tristate registers (``sram_dq_t``). The part drives
the bus from tKQLZ after the edge that follows a read until tKQHZ after the
next edge without read data, and the read word reaches our input register
only inside its valid window less the input setup and hold. A drive counts
until one trace delay after it ends, and each pair of overlapping drives is
counted once and printed with its times. The SRAM model
takes no command before it has seen one deselect. In the
hardware the pins float high until configuration ends and every register then
starts from its reset value, while the simulation starts its registers at
random and shows one write command in the first cycle of ``sram_clk``. A run ends 130 us after the last
link word, or 20 us after the last expected primitive has arrived when the
model's output does not depend on what the wire shows. A test with accepts
also waits until every good accept has its record on port B, or 1.1 ms after
the last accept (the readout's own time-out is 1.05 ms).

Checks on every test
~~~~~~~~~~~~~~~~~~~~

Port A is sampled on both TXC edges and every frame is checked for the
preamble and start delimiter, FCS, minimum length, IPv4 version, header
checksum, fragment bits and protocol, the UDP length against the IPv4 length
and the UDP checksum when it is not zero. Every data change on TXD and TX_CTL
must lie at least 1.0 ns before and 0.8 ns after a TXC edge, and frames must
be at least 12 byte times apart.

Frames on port B are put through the same frame and pin timing checks.
In a test with accepts, every readout datagram is then checked against the
interface document (section Readout datagrams). It must come from and go to
port 5002 and carry at most 1,400 bytes of payload. Its header is checked
field by field:

.. list-table::
   :header-rows: 1

   * - Field
     - Check
   * - sequence number
     - 0 in the first readout datagram, then one more in each
   * - record count
     - the records that start in this datagram
   * - flag bit 0
     - set exactly when the previous datagram ended inside a record
   * - flag bit 1
     - set exactly when this datagram ends inside a record
   * - flag bits 7:2
     - zero

A cut record must be longer than 1,396 bytes and start right after the
header, because a shorter one is never cut. Its parts are joined before the
record is decoded, a datagram without a record byte is refused, and no record
may be left unfinished when the run ends.

The datagram header must carry consecutive sequence numbers, its primitive
count must match the primitives in the payload, and the payload may not
exceed 512 bytes. Every primitive is compared bit for bit with the model's
primitive of the same event time, primitives must arrive in strictly
increasing timestamp order, and every model primitive must arrive. Datagram
boundaries depend on the flush timer, so they are not compared.

The latency of a primitive is measured from the first bit, at the pins, of the
earliest hit word in its grouping window to the first preamble nibble of its
datagram. Every primitive must be under 100 us, and the worst one is
printed. The long runs split it at the slot's last EOB on the pins, which
bounds the slot's release to the merger, and print the model's figures for
the same event beside it: the slot release after its first SOB, the merge
backlog ahead of the event at one hit per 10 ns, and the fit and seed search
cycles. The merger backlog peak itself is not visible on the pins, so it is
not compared with the 4,400 hits of the latency budget.

The SRAM model counts every write. The data bus may never be driven from
both sides, the FPGA must drive every enabled byte of a write, ``cke_n``,
``adv_ld`` and ``oe_n`` must stay low, and in a test
without a domain reset the number of hit words written must equal the
model's merged hits. The words written also give the merged stream itself,
a slot marker with the damage mask in front of the hits of every slot, which
the merge case files and the rejoin check below use.

Where a link comes back after an outage depends on when its first burst
commits against the merger, which the model cannot know. The testbench reads
the rejoin slot off the slot markers and passes it to the model in
``TimingInputs.rejoins``. It must be the slot of the first burst whose SOB
starts at least 150 ns after the clock came back or the lane slipped, as the
requirement asks for a rejoin at the next start of burst.

The status LEDs give two more checks: the experiment PLL must be locked when
the first burst starts, and all links must be up after the last burst.

Tests
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Test
     - Stimulus
     - Checks beyond the common ones
     - Covers
   * - ``nominal``
     - 60 events at 2 MHz, drifting clocks
     -
     - CI short frames
   * - ``stalls``
     - two slots at the full link rate, so the merger, the engines and port A
       back up
     -
     - CI stalls, finding 4
   * - ``bad_crc``
     - link 1, slot 2 with a bad CRC
     - the slot's events carry the damage flag (model)
     - finding 7
   * - ``order_error``
     - one hit of link 2 sent one tick before its predecessor
     - only that hit is lost, the slot is flagged (model)
     - finding 7
   * - ``sob_bit_flip``
     - bit 10 of link 0's SOB slot number flipped
     - exactly one burst of that link lost
     - finding S2
   * - ``late_board``
     - link 3 starts its bursts 3 us late for one slot
     - the other links' primitives on time, the slot flagged
     - finding 5
   * - ``silent_board``
     - link 1 sends no bursts for two slots, clock and idle running
     - the other links not held, the slots flagged
     - finding 5
   * - ``framing_loss``
     - lane 1 of link 2 slips a bit in mid-burst
     - committed hits still used, outage slots flagged, rejoin at the next SOB
     - finding 6
   * - ``clock_loss``
     - link 0 loses its clock for 3 us in mid-burst
     - as for framing loss, link reset alone
     - findings 6, S3, link reset
   * - ``full_rate``
     - three slots of 254 hits on every link, back to back
     - no slip, no late marking, no loss
     - finding 9
   * - ``slip_full_rate``
     - a lane slip during back-to-back full bursts
     - realignment on the SOB code without idle
     - finding S5
   * - ``reset_group_fit``
     - the experiment clock stops for 5 us in mid-traffic and restarts
     - slots before and after the outage match the model. The links keep
       sending, so traffic is waiting at the ports when the reset ends
     - reset of ``group_clk`` and ``fit_clk``
   * - ``reset_sys``
     - the oscillator stops for 3 us in mid-traffic and restarts
     - primitives after the outage match the model
     - reset of ``sys_clk``
   * - ``reset_rx``
     - each PHY receive clock stops for 2 us in mid-traffic
     - port A output unchanged, no excused slots
     - reset of ``rx_clk_a`` and ``rx_clk_b``
   * - ``reset_sys_open_event``
     - events of about 13 hits at 1.5 MHz, a slot led by an event of at least
       20 hits, the oscillator stopped for 30 us from 1 us before that slot's
       first SOB while port A is idle (a 33 us ``sys_clk`` reset)
     - one primitive, matching the model, for the leading event, the grouper's
       event count and hits per event histogram equal to the model's, only
       primitives of earlier slots lost
     - ``sys_clk`` reset while an event is open
   * - ``reset_ages_in_flight``
     - events at 1 MHz, four 1 us stops of the experiment clock, 0, 40, 80 and
       120 ns after a primitive is handed to port A
     - sent count equal to the wire, no late primitive, worst age and latency
       bins no higher than the pins allow, bin 511 empty, one sample for every
       primitive not stamped before a reset and sent after it
     - ages across a ``group_clk`` reset
   * - ``arrival_stamp_long_burst``
     - 12 events at 0.4 MHz, one slot with a link 0 burst of about 1.8 us and
       short bursts on the other links
     - worst age and every latency sample within 1 us below, or one tick
       above, the age from the slot's first SOB on the pins to the first
       preamble nibble on port A
     - arrival stamp at the first SOB
   * - ``stamp_board_ahead``
     - 32 events at 0.4 MHz, board 3 numbering five slots ahead from the
       third data slot on, its bursts numbered past the run sent as idle
     - no late primitive, worst age and every latency sample within 1 us below,
       or one tick above, the age on the pins, which runs from the slot's first
       SOB that reaches the pins in the period after the slot
     - design review R2
   * - ``boundary_event_long_limit``
     - lateness limit 630 written during the lead-in, an event of 24 hits on
       all four links from 1302:63993 to 1303:5, link 1's SOB of 1303 6.45 us
       after link 0's
     - 1303 without link 1, one primitive within the event's window, at its
       opening hit, and in the grouper's bins one event of 21 hits and none of
       9
     - grouper pause against the gap between two slots
   * - ``boundary_event_board_behind``
     - board 3's SOBs 3.3 us after each boundary, links 0 to 2 without clock
       for 12 us, board 3's clock stopped 1 us after its SOB of 1108, an event
       of 10 hits on links 0 and 1 from 1108:63993 to 1109:5
     - 1109 released within 3 us of its first SOB on the pins, one primitive
       within the event's window, at its opening hit, one event of 10 hits and
       none of 4
     - timer chain kept by a board running behind
   * - ``boundary_event_full_burst``
     - slot 1502 light, with the first half of a 24-hit event from 1502:63993
       to 1503:5 on links 0 to 2, and link 3 sending 254 single hits in 1503
       (6.4 us on the pins), so 1503 is released about 12.7 us after 1502
     - one primitive at 1502:63993, one event of 24 hits and none of 12, no
       late burst
     - grouper pause against the gap after a light slot
   * - ``boundary_event_full_burst_long_limit``
     - as above with the lateness limit at 639 and link 3's full burst
       starting 40 ns inside the limit, link 3 silent after 1503
     - as above
     - the same gap at the longest valid limit
   * - ``boundary_event_two_links_behind``
     - board 3's SOBs 3.3 us after each boundary, links 1 and 2 lost for
       good, link 0 back in sequence from 1405, board 3's clock stopped 6.0 us
       into 1408, before link 0's SOB of 1409, a 24-hit event on link 0 from
       1408:63993 to 1409:5
     - 1405 to 1409 released within the limit and 1 us of link 0's SOB, board
       3 late in 1405 to 1408, one event of 24 hits at its opening hit
     - vote with two links up
   * - ``boundary_event_two_links_behind_near``
     - as above with board 3's SOBs 2.4 us after each boundary
     - as above
     - vote with two links up
   * - ``arp``
     - ARP requests from the host on both ports in mid-traffic, one for an
       address that is not the board's
     - one correct reply within 20 us to each request for the port's own
       address (reset values of the port settings), none to the other
     - ARP on ports A and B
   * - ``readout``
     - five accepts in mid-traffic: three at event times, one half a slot
       away from any event, one with a bad CRC, each sent 5 us after its
       slot's release
     - one record per good accept on port B (readout port), holding exactly
       the model's merged hits within 10 ns either side in merge order, status
       clear, and no record for the bad frame
     - latency buffer, accept decoder, readout
   * - ``readout_wide``
     - readout windows of 4 us either side written over the register bus,
       three accepts in mid-traffic
     - records of 255 hits with the truncated status, each cut across two
       datagrams, against the model's and the generated hits
     - readout datagram continuation
   * - ``candidate_overflow``
     - a full-rate slot of two- and three-ring events
     - overflowed events leave as flagged single rings, everything else matches
     - finding 2
   * - ``port_a_header_writes``
     - 1,260 events at 2 MHz with a flush time of 50 cycles, and twelve
       requests of 160 writes to port A's addresses, ports and TTL, one write
       every 26 ``sys_clk`` cycles
     - every IPv4 header checksum, every header one register state, no frame
       going back to an earlier state, every offset between two writes
       covered (see below)
     - port A header writes
   * - ``seed_keep_hits``
     - 240 events, 65% multi-ring, absorb band 220 to 300 inside the seed band
       of 164 to 369, ``keep_hits`` written as 0 during the lead-in and again
       under traffic
     - ``keep_hits`` reads back 1 each time, the primitives match the model
       with ``keep_hits`` 1, no event missing and every dispatched event
       finished
     - design review D2
   * - ``budget_ceiling``
     - 120 events at 2 MHz, the missing-event budget written as 65,535 during
       the lead-in and as 10,641 and 65,535 under traffic
     - the budget reads back 10,640 each time and at the end, the primitives
       match the model with the limit of 96.4 us, and ``missing`` and
       ``reorder overflows`` read 0
     - design review M10
   * - ``settings_decision_round``
     - 420 events at 2 MHz, 65% multi-ring, the decision round written 2,
       1, 2, 1, 2, 1, 2, 1 10 us apart under traffic
     - every primitive equals the model's with decision round 2 or with 1,
       events whose slot starts 100 us after the last write have round 1
     - settings written while events flow
   * - ``settings_fit_band``
     - 320 events at 2 MHz, 20% two-ring and 50% three-ring, the fit band
       written as 40 during the lead-in and 64, 40, 64, 40, 64 7 us apart
       under traffic
     - every primitive equals the model's with band 40 or with band 64,
       events whose slot starts 100 us after the last write have band 64
     - settings written while events flow
   * - ``queue_full_count``
     - 24 full-rate slots, so that the link queues overflow well inside the
       run
     - each link's queue-full counter equals the hits that the wire shows
       lost for lack of queue room, bursts lost whole included, and both kinds
       of loss occur
     - queue-full count
   * - ``deadline_fallback``
     - events at 0.25 MHz, one in three a 64-hit two- or three-ring event, a
       missing-event budget of 1,890 ticks (limit 8.9 us)
     - every candidate complete or released at the deadline as the one-ring
       primitive of its provisional result, three in four of the 64-hit
       candidates released, ``seed_deadline`` equal to the releases, nothing
       missing, every other event as the model has it
     - builder deadline
   * - ``host_registers``
     - register requests during the link lead-in: reset values, every setting
       written with all ones and with a pattern, refused accesses, unknown op
       codes, malformed and ignored requests, a request queued behind another,
       the register port moved and back
     - every response field, status and read value, bits above a setting's
       width read as zero, the missing-event budget read as its ceiling of
       10,640 after both patterns, ``phy_rst_n`` follows ``PHY_CONTROL``
     - register bus
   * - ``host_counters``
     - 60 events with three accepts (one with a bad CRC) and an ARP request on
       each port, a snapshot before the first data burst and one after the
       traffic, then the histograms read and cleared
     - every counter word against what the testbench sent and saw and the
       model's counts, histogram bins against the model, latency samples
       against the ages on the pins, bins zero after the clear
     - counters, snapshots, histograms
   * - ``host_reset_group``
     - the experiment clock stops for 16 us in mid-traffic, settings and
       clears are written in the reset, requests run back to back across its
       end
     - status 0x01 while ``STATUS`` shows the domain in reset and 0 once it
       shows it out, the slots after the reset match the model with the
       settings written in the reset
     - finding 3, reset of ``group_clk`` and ``fit_clk``
   * - ``host_reset_sys``
     - the oscillator stops for 3 us after the traffic, requests during and
       after the reset, then each PHY receive clock stops for 2 us
     - no response to a request in the reset, every request answered once
       one is, reset values after it, ``STATUS`` shows the receive clock
       loss, one loss counted on each port
     - reset of ``sys_clk``, ``rx_clk_a`` and ``rx_clk_b``
   * - ``host_mdio``
     - a write and two reads through ``MDIO_COMMAND`` to two PHYs, and a
       command while a frame runs
     - three well-formed frames to the right PHY and register, the read data
       in ``MDIO_STATUS``, status 0x05 for the refused command, ``mdc`` period
       512 ns, 10 ns setup and hold, no contention
     - MDIO
   * - ``merge_*``
     - one per file in ``tests/cases``, faults as listed in the file
     - as for the fault kinds above
     - Murphi counterexamples
   * - ``episode`` (long)
     - the 64 us full-rate episode at 8 MHz of events, 560 events in all, 15% multi-ring
     - every primitive under 100 us, worst latency and its split
     - findings 1 and 4
   * - ``full_rate_long`` (long)
     - 20 slots at the full link rate, twice the episode that the link
       queues are sized for
     - no slip or late marking; hits lost only where a link queue is full and
       events skipped only at the builder's age limit, both given to the model
       and compared with the queue-full and missing counters
     - finding 9, queue capacity
   * - ``worst_episode`` (worst)
     - the 64 us full-rate episode, and from 50 us into it until after the
       merge backlog has drained 3 of every 20 events a 64-hit two- or
       three-ring event, back to back
     - worst latency of the placed events, missing, dropped results, late
       primitives and ``seed_deadline`` zero over the register bus
     - worst admissible episode
   * - ``sustained`` (release)
     - 30,000 events at 2 MHz at the generator's mix, 100 kHz of accepts, and
       one accept for the last hit before the SRAM address wraps
     - every readout also against the generated hits, the counters of every
       fault, drop, late and missing event at zero, SRAM slot use
     - rates of the requirements, SRAM and index wrap

In ``readout``, ``readout_wide``, ``host_counters`` and ``sustained`` every
record is compared with the generator's own hits in the window as well as
with the model's merged hits.
The generator stores its hits in (time, global channel) order, which is the
merge order, because the global channel has the link number on top.

``port_a_header_writes`` checks that port A takes one snapshot of its header
settings per frame. Every write gives its register a value that no other
write uses, so the fields of a frame show which register state its header
came from. That state must be the one after some write (or the reset values),
a later frame may not carry an earlier state, and the state must have held
within 6 us before to 0.5 us after the frame start. The pins do not show when
a write runs, but port B sends the response a fixed time after the last
access and every access takes 26 cycles, so the testbench places access
``k`` of ``N`` at ``N - k`` accesses before the response starts. The offset
of every frame start to its nearest write is printed in ``sys_clk`` cycles,
with the bad checksums at each offset, and every offset from -12 to +13 must
have a frame. These offsets share one unknown constant, which does not move
the coverage. On the RTL of release 1.0, 22 of 378 frames carry a bad checksum
(seed 1), all at four neighbouring offsets, while the fields themselves are
always one state. ``tb-top-planted`` gives one frame the destination IP of
a later write, which the state checks must refuse.

In ``seed_keep_hits`` the model, run with ``keep_hits`` 0 on the same events,
ends 2 of 156 candidates in a sub-event without hits (seed 1). The test fails
if it finds none, because the clamp would then make no difference. Overflows
of the candidate queue are read off the wire as in ``candidate_overflow``.

``settings_decision_round`` and ``settings_fit_band`` check the rule that
every event sees the old or the new set of ``fit_clk`` settings whole. The
model is run on the same link words with both sets, and each primitive must
equal one of its two primitives bit for bit, ring count, centers, radii and
flags. Which events take the new set is free, so the test asks only that no
primitive shows the new set before the request carrying its first write is
sent, and that every event whose slot starts 100 us after the response to the
last write has the final set. By then every event that was in flight at the
write has left, because of the latency bound. Candidate overflows are read
off the wire and given to both models. Each test fails unless the run shows
primitives of both sets, at least one event with differing sets whose slot
starts that late, and events in flight across a change (slot start before the
request, primitive after the response) whose two primitives differ, three of
them in ``settings_decision_round`` and one three-ring event with two or more
rings apart in ``settings_fit_band``. One pass of 2, 1, 2, 1 or a single band
write can fall where no event is between two steps that a mix would show,
hence the repeated writes. With seed 1 the RTL of d372513 gives 12 and 4
primitives that match neither set. Multi-ring events leave as one-ring
primitives without seed skipped, and three-ring events carry ring 0 fitted
with one band and rings 1 and 2 with the other.

In ``queue_full_count`` the wire is read as in ``full_rate_long`` below, but
the counter must equal the hits lost exactly. With seed 1 each link lost one
full burst whole and 165 to 296 hits in part.

In ``reset_group_fit`` and ``reset_sys`` the slots that the reset cut are
excused from the comparison, because the model does not know where in a slot
the reset fell. Every primitive outside them must match, and every primitive
must still be well formed and in order. After the ``sys_clk`` reset the
datagram sequence may start again from zero once.

In ``arrival_stamp_long_burst`` the receiver and transmitter latencies that
the interface document allows between the age on the pins and the board's age
are taken as less than 1 us. In ``reset_ages_in_flight`` a primitive is
stamped before a reset when its slot's first SOB reached the pins before the
clock stopped, and it is aged after the reset began when its datagram starts
100 ns or more after the stop, which covers the PLL's loss of lock. A
datagram that starts within those 100 ns may have an age or none. The test
fails when no primitive was stamped before a reset and sent after it. In
``reset_sys_open_event`` the bench's settle count of 256 cycles would end a
reset after a 2 us stop within 5 us, so the oscillator stops for 30 us to
give the 33 us reset of the default count.

In ``full_rate_long`` the link queues overflow, and which hits meet a full
queue and which events reach the builder's age limit depends on the cycles of
the merger and the engines. The testbench therefore reads both off the wire
and gives them to the model as timing inputs, as it does for rejoins and
candidate overflows. A hit of a damaged burst that is absent from the merged
stream in the SRAM is a queue drop, and a burst of which nothing arrived was
lost at its SOB. Each drop must fall where the link's queue would hold at
least 1,920 entries (2,048 less 128) even with a merger that starts every slot
at its last commit and takes one hit every 10 ns, counted 250 ns after the
pins. An event of the model with no primitive on port A is missing, and the
next primitive must have left at least the builder's limit (the budget less
the packing delay, 90.0 us at the reset values, or from the budget that the
test writes) after the first SOB of the event's slot, less 0.1 us for link
clock drift. A primitive flagged seed skipped that carries exactly the model's
fallback ring of its event (the provisional result of a granted candidate) and
left no earlier than that same limit after the SOB was released at the
deadline, and the event is given to the model as such. The time rule is needed
because a denied candidate whose decision round moved no hit leaves with the
very circle of its fallback. Every other flagged primitive is a candidate
overflow. The flagged primitives are judged against a model that has already
been given the queue drops and missing events, because a dropped hit changes
the event's first fit and with it the fallback ring. Everything else is compared with the model
as in every other test. ``tb-top-planted`` runs ``stalls`` with one hit taken
out of the merged stream and one primitive hidden, and both readings must
refuse them.

After the drain the test takes a snapshot and reads the queue-full drops of
each link and the builder's missing and seed deadline counts over the register
bus. The missing count must equal the events skipped on the wire, and the seed
deadline count the fallback releases seen there. The queue-full count of a
link must equal its hits that the wire shows dropped in part of a burst, plus,
for a burst lost whole because its header found no room, between none and all
of its hits. The receiver counts a hit only when it meets a full queue (link
receiver document, section Counters), and hits of such a burst that arrive
after room came back are lost without being counted, which the pins cannot
tell apart. ``tb-top-planted`` runs the planted ``stalls`` with the same
reads, and both counters must disagree with the planted wire.

Sustained rate
~~~~~~~~~~~~~~

``sustained`` holds the board at the rates of the requirements long enough
for the latency buffer to wrap. It sends 30,000 events at 2 MHz from the
generator with its default mix (13% two-ring and 2% three-ring events, a
Poisson mean of 22.5 photons a ring and of one in-time noise hit an event,
and 1 kHz of dark noise a channel), which is 15 ms of link traffic in 2,349
slots. The few events above 64 hits are cut by the grouper and counted, as
the specification asks. Two spans matter:

* The time index holds 4,096 bins of 400 ns, 1.638 ms (latency buffer
  document, section Time index). From about 1.7 ms into the run every accept
  finds an index entry that has been written over at least once.
* The SRAM holds 524,288 words. The run writes about 42.2 M words/s (42.1 M
  hits and 0.16 M slot markers), so the write address wraps about 12.4 ms
  after the first data slot, and the last 2.5 ms of traffic are written over
  the oldest words.

Accepts come at 100 kHz as a Poisson stream, at least 1.5 us apart because a
frame takes 1.35 us. Each names an event whose slot the model released at
least 5 us earlier. Four in five take an event of the last 20 us and the rest
one up to 1 ms old, so that the readout jumps back across the index and,
after the wrap, reads words written before it. The testbench also watches the
SRAM writes and, at the first wrap of the write address, sends an accept for
the last hit written before it, whose read crosses address 0.

Over 15 ms the clock offsets of the links (+90 and -90 ppm apart) would move
the bursts of two boards 2.7 us apart, beyond the 2 us lateness limit. A TDC
board starts each burst a fixed delay after its slot closes, so its idle
stretches take up that offset. The test therefore adds or leaves out idle
words ahead of every SOB, keeping it within half a word of its model time,
and prints the widest spread of one slot's SOBs on the pins. The first full
run had no such lock, and from 11 ms on link 1 was left out of every slot as
late (runs/sustained.md).

Beyond the common checks (every primitive against the model, every
latency, the SRAM write count and bus), every readout record is compared
with the model's merged hits and with the generated hits in its window. A
snapshot is taken before the first data burst and another 110 us after the
last link word, and the counters are read over the register bus.

.. list-table::
   :header-rows: 1

   * - Counters
     - Expected
   * - every link fault, drop and restart, and the merger's late bursts, old
       headers, order and queue errors and damaged slots
     - no change between the snapshots
   * - grouper events, noise groups, truncated events, dropped hits
     - the model's
   * - builder primitives, missing, dropped results, reorder overflows, seed
       deadline
     - the model's primitives, then zero
   * - seed search candidates and candidate overflows
     - the model's
   * - hits and markers written
     - the SRAM model's writes
   * - accepts, CRC errors, lost, too old, timeouts, truncated
     - the accepts sent, then zero
   * - write FIFO peak
     - 1 to 4,095, printed
   * - port A primitives sent and late
     - the primitives received, and zero
   * - readout datagrams and records
     - those on the wire before the snapshot, and one per accept
   * - events lost in resets, dispatched and finished
     - zero, then the model's events twice

The SRAM model's writes and reads are sampled at every 5 us step, and the
test prints their share of the 125 MHz cycles over the data and in the worst
100 us. The run must see the write address wrap and the accept across it.

Worst admissible episode
~~~~~~~~~~~~~~~~~~~~~~~~

``worst_episode`` is the episode with the multi-ring load placed where it
costs most. The specification reads the 15% share as at most 3 multi-ring
events in any 20 consecutive events, so from 50 us into the burst the
generator's dense option (model document, section Dense multi-ring events)
makes the first 3 of every 20 events 64-hit events of two and three rings in
turn, and every other event a one-ring event of the mix. The test sends 640
events, which carries the pattern 25 to 36 us past the end of the merge
backlog. The merger then spends its 100 Mhits/s on 3.6 to 3.8 M events/s, of
which 0.61 to 0.65 M/s are candidates (testbench seeds 1 and 2).

Candidate overflows are read off the wire, as in ``candidate_overflow``, and
every primitive must match the model. The test fails unless the model's merge
timeline (one hit per 10 ns from each slot's release) shows the backlog
draining before the last placed event is merged, so a shorter run cannot pass
for the whole episode. 120 us after the last link word it takes a snapshot
and reads, by name, the counters below.

.. list-table::
   :header-rows: 1

   * - Counter
     - Expected
   * - ``fit_clk``: missing, dropped results, seed deadline
     - zero
   * - ``sys_clk``: primitives late
     - zero
   * - ``fit_clk``: candidate overflows, candidates
     - printed

Beside the common worst latency, the test prints the worst latency of the
placed events, of the other candidates and of the events that are no
candidate, each with its primitive and its hit count, and the seed load that
the model's search cycles give for the candidates merged during the backlog.

Three waits of the multi-ring path have no bound in the specification, so
this test, ``episode``, ``full_rate_long`` and ``sustained`` measure them with
a probe that reads the RTL every ``fit_clk`` cycle (``tb/top/waits.cpp``, with
the signals made public in ``tb/top/waits.vlt``). Any other test prints them
with ``+report_waits``. The figures are printed, not judged.

.. list-table::
   :header-rows: 1

   * - Wait
     - Measured
   * - engine input queue
     - records and words committed to one queue and not yet loaded, and the
       longest time from a record's commit reaching ``fit_clk`` to the cycle
       its header is taken
   * - sub-event queue
     - candidates and rings written to one queue whose header is not yet
       taken, candidates written behind another candidate's waiting rings,
       and the longest time from a ring's header write to its take
   * - credit
     - cycles in which the head of the candidate order waits on
       ``credit_ready`` while a unit is idle, the longest of them, and the
       heads that waited longer than the credit's two registered cycles

The probe fails the test when a load does not start the oldest record or
ring that it saw written, when it saw no record, ring or take, or when no
record was loaded with another one waiting behind it.

Builder deadline
~~~~~~~~~~~~~~~~

``deadline_fallback`` writes the missing-event budget (``0x520``) during the
link lead-in, so that the builder's limit (budget less packing delay, builder
document, section Release and deadline) falls between the end of a 64-hit
candidate's candidate turn, when the provisional result arrives, and its
first seed result. The events come at 0.25 MHz, and one in three is a 64-hit
two- or three-ring event. Two things are shaped in the stimulus so that the
limit has room. Every event after a placed event in its slot is taken out,
because it would share the arrival stamp and reach the limit together with
the candidate. A noise hit is put in the last tick of every data slot,
because the grouper otherwise closes the last event of a slot only at the
next slot's burst, about 6 us later.

On the RTL of 381b41e, with a probe of the builder's results and of the
candidate records (not kept), the ages from the slot's first SOB on the pins
were as follows (testbench seeds 1 to 4, 100 events each, runs/worst_episode.md).

.. list-table::
   :header-rows: 1

   * - Event
     - Age
   * - end of a 64-hit candidate's record to the seed unit
     - 6.0 to 8.3 us
   * - first seed result of a 64-hit candidate
     - 9.9 us or more
   * - result of an event that is no candidate
     - at most 4.9 us (7.9 us for one 64-hit event)

A limit of 8.9 us (budget 1,890 ticks with the packing delay of 1,000) sits
in the gap. The other
candidates, one-ring events that the first fit flags and placed events that a
foreign hit has split, may finish before the limit or not.

Every candidate must therefore leave in one of two forms: complete, as the
model has it, or at the deadline as a one-ring primitive with byte 5 bit 4
set whose ring is the model's provisional result (``FitOutcome::provisional``,
the circle tested in the decision round). The test takes the second form for
a candidate only when the wire carries exactly that primitive, and compares
all others with the model's primitive. At least three in four of the placed
64-hit candidates must leave at the deadline, and every event that is no
candidate must match the model. Over the register bus ``seed deadline`` must
equal the releases seen, ``missing`` and ``candidate overflows`` must be zero,
``candidates`` must be the model's, and ``dropped results`` must lie between
the seed results of the released events and that figure plus one for every
candidate, because the builder document leaves open whether an ignored
provisional result counts. ``+deadline_budget=N`` writes another budget, in
this test and in ``worst_episode``.

Counters by name
~~~~~~~~~~~~~~~~

Both tests find their counters by name in the Counters section of the
interface document, which the testbench reads at run time
(``+register_map=FILE`` reads another copy). Names are matched without case,
underscores and a plural s, so ``seed deadline`` finds ``seed_deadline`` and
``seed deadlines``. A row is read when its words are one range ``a to b`` and
its list, without unit labels and parentheses, has exactly that many names.
A counter that the map does not have fails the test with the message
``the register map doc/interface.rst (section Counters) has no fit_clk counter
named "seed deadline"``, and the other counters are still read and checked. A
read that the board answers with another status than 0 fails too.

Merge counterexample files
~~~~~~~~~~~~~~~~~~~~~~~~~~

A file ``tests/cases/merge_<name>.txt`` becomes the test ``merge_<name>``. The
files are written in the format of the merge unit document (section Merge
test cases), and the top-level testbench turns them into link words. Case
time 0 lies two slots after the link traffic starts, and every link that
sends a burst in the case first sends two empty lead-in bursts, so it is up at
time 0. A burst of ``N`` hits carries hit ``k`` on channel ``k`` at time
``200 + 200 * (k div 4) + k mod 4``, so the same hit of every link falls into
one event. ``crc bad`` spoils the CRC, ``sob X`` puts ``X`` on the wire in
place of the slot, ``lost`` turns the second half of the hits and the EOB
into idle, ``down`` and ``up`` stop and restart the forwarded clock, and
``silent`` turns every later burst word into idle.

The expectations are checked on the merged stream in the SRAM: the slot
marker with its damage mask, the hits of the listed links in (time, link)
order, the SRAM write of the marker before the given time, slot markers in
increasing slot order, and the merge counters read from ``rich_top`` at the
end, less their values 1 us before case time 0. Only the reset lateness limit
of 200 cycles can be used, because the case tests write no registers.
The primitives are compared with the model's grouping and fits run on the
merged stream that the SRAM shows. A file that cannot be read fails its test.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``tb-netlist-smoke`` builds the netlist that ``make synth`` writes with the
Yosys models of the logic cells and our own block RAM, multiplier and I/O
models, and runs two tests on it. The netlist carries no RTL assertions and no
hierarchical names, so every check is made on the pins.

``idle`` waits up to 200 us for PHY reset A to be released, watches the
control pins for 4 us without traffic (no SRAM select, no TX_CTL, TXC at
125 MHz, nothing moving), checks the PLL lock LED and asks for one ARP reply
on port A.

``traffic`` is a top-level test run by the same code as ``tb-top-short``
(``tb/top/bench.cpp``), so every check of section Checks on every test
applies. It sends 400 events at 2 MHz, about 15% of them multi-ring, with
slots 4 and 5 at the full link rate like ``stalls``. Every primitive on port
A is compared bit for bit with the model, and three accepts (two on events,
one half a slot away from one) are read out on port B and compared with the
model's merged hits and the generated hits. The test fails when the model
has no multi-ring primitive or no seed candidate, because the seed array
would then go unchecked.

The netlist keeps ``SETTLE_BITS`` at 12, while the RTL bench sets 8, so the
``exp_clk`` domain, which takes the accepts, leaves reset 3,840 cycles
(96 us) later. The traffic test therefore idles for 210 us before its first
burst, against 110 us in the RTL bench. With the RTL built at
``SETTLE_BITS=12`` and a 40 us lead-in, the two accepts in the first data
slot got no record, while 80 us and more passed.

Coverage
~~~~~~~~

``tb-coverage`` builds both testbenches with ``--coverage-line``, runs the fit
testbench and the short top-level group, and reports the line coverage of
``rtl/`` per file and in total with ``tb/common/rtl_coverage.py``. The release
needs 90%. A source under ``rtl/`` with procedural code but no coverage data,
because no testbench built it, fails the check on its own. Packages and purely
structural modules have no line points and are left out. The script first
checks itself on generated data (half the lines covered, a missing file, no
``rtl/`` lines, an unbuilt source) and fails if any of those passes.

Results
-------

The figures below are from the working tree at the commit that carries the
README's status, testbench seed 1, unless a run names another commit.

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
   * - ``make tb-selftest``
     - 8 passed, 0 failed, and the coverage script refuses its four bad inputs
   * - ``make tb-fit``
     - 4,978 checks passed, 0 failed, in each of three power-up patterns (all
       ones and two random seeds, commit dc0b598). The paced phase takes 83
       cycles more than the summed model cycles and the short records 8, all
       of it in the drain at the end. The queued-rings waits are given in the
       section Fit engine testbench.
   * - ``make tb-fit-planted``
     - the spoiled radius, the turn order of strict alternation (W of the
       queued-rings case among the mistimed records) and an engine with one
       reset removed are reported, as they must be (commit dc0b598)
   * - ``make tb-fit-assert-planted``
     - each of the five engine copies is stopped by its timing check, and on
       the unchanged engine no check fires in ``tb-fit`` or ``tb-top-short``
       (58 passed, 0 failed), commit 91698d0 (runs/fit_area.md)
   * - ``make tb-fit-netlist``
     - 4,978 checks passed, 0 failed, on the synthesized engine, with the
       same queued-rings waits as the RTL, and the spoiled radius is reported
       (commit dc0b598). On the RTL before the carry generate fix
       it fails with 816 passed and 7,941 failed (runs/fit_netlist.md).
   * - ``make tb-seed-netlist``, ``tb-builder-netlist``, ``tb-group-netlist``,
       ``tb-buffer-netlist``
     - every test passes with the check counts of its RTL bench, and every
       bad input is reported (runs/unit_netlist.md, commit 261fafb)
   * - ``make tb-top-short``
     - 49 passed, 0 failed, in 11 min 11 s (commit 2f9b11b, with
       ``budget_ceiling``), and again on 214b950 in 9 min 10 s
   * - ``make tb-netlist-smoke``
     - both tests pass on the netlist of the RTL of 6c5c5c0: 403 primitives
       bit-exact, 60 of them multi-ring, three readouts against the model
       and the generated hits, 434 checks in ``traffic`` and 9 in ``idle``,
       in 1 min 46 s (runs/netlist_smoke.md)
   * - ``make tb-netlist-planted``
     - the spoiled primitive and readout hit are reported on the netlist,
       and the cut ``led`` and PHY resets are caught as before, in
       20 min 46 s (runs/netlist_smoke.md)
   * - ``make tb-top-sram``
     - ``readout`` passes at the fast and slow corners, and the broken board
       fails with 7.1 ns of overlap at every read-to-write turn and wrong
       readout records, as it must
   * - ``make tb-top-planted``
     - the spoiled primitive is reported, the planted queue drop and missing
       event are refused by the bounds and by the counters, the three
       spoiled readout header fields are reported, and the port A header that
       mixes two register states is refused, as they must be. The wait probe
       reports that no record queued in ``nominal``, and 105 input queue
       errors and one ring error with the hidden record and ring (commit
       214b950, 1 min 17 s)
   * - ``make tb-top-long``
     - both pass. ``episode``: 569 primitives bit-exact, worst latency
       60.8 us. ``full_rate_long``: 1,048 primitives bit-exact after 357 queue
       drops and 3 missing events, worst latency 94.9 us (runs/episode.md).
       On 7b6eb19 both pass again (``episode`` worst latency 61.1 us), and the
       counters of ``full_rate_long`` read 75, 65, 68 and 66 queue-full drops
       and 3 missing events, inside the bounds from the wire. On 75d822a
       both pass, ``episode`` 62.18 us and ``full_rate_long`` 94.93 us, in 39 s.
       On 214b950 both pass with the wait probe, in 41 s
   * - ``make tb-top-worst``
     - passes on 11510ca: 648 primitives bit-exact, no candidate overflow,
       nothing missing, dropped or late, ``seed_deadline`` 0, worst latency
       63.84 us on a 64-hit two-ring event (seed 1, runs/multi_ring_limit.md).
       On the RTL of 75d822a it gave 65.96 us (seed 1) and 68.30 us (seed 2).
       On 214b950 it passes with seeds 1 to 4, worst latency 63.20 to
       66.12 us, with the wait probe's figures in runs/worst_episode.md
   * - ``deadline_fallback``
     - passes on 11510ca: all 19 placed candidates leave at the deadline,
       ``seed_deadline`` 19, nothing missing, 49 dropped results, every other
       event as the model has it (seed 1)
   * - ``make tb-top-sustained``
     - passes with seeds 1 and 2 on 7b6eb19, 29,987 and 29,968 primitives
       bit-exact, 1,474 and 1,438 readouts, worst latency 26.0 us, SRAM
       36.7% busy, about 17 minutes each (runs/sustained.md)
   * - ``make tb-coverage``
     - 90.9% of the lines of ``rtl/`` (4,340 of 4,774), clean clone of commit
       86c2430; the register bus is covered least (21.6%)

The worst latency in the short group is 93.28 us in ``queue_full_count``,
whose overload holds heads to the builder's limit, then 49.0 us
(``merge_offset_board``), 32.2 us in ``candidate_overflow`` and 14.1 us in
``nominal`` (commit 11510ca). No test fails, and ``tests/known_misses.tsv``
is empty.

Earlier failures and their fixes: the receiver now raises ``link_up`` when
its SOB search starts and reports every SOB it takes (``clock_loss``,
``silent_board``, ``merge_rejoin_undecided``), the ``merge_no_rewind`` case
file now has links 2 and 3 send their bursts, the order of primitives whose
slots are exactly 2^23 apart is no longer judged (``merge_outage``), both
SRAM benches share one model with the latency buffer's assumed figures
(``readout``), and ``merge_rejoin_caught_up`` passes since the merger follows
the corrected rejoin rule. ``full_rate_long`` failed because its queues
overflowed, as the specification asks, while the model was told of no queue
drop and no missing event. The testbench now reads both off the wire.

Protocol model check
--------------------

The merge protocol is checked in Murphi with two models in ``model/murphi``.
The message model (``merge_messages.m``) has two links with their boards,
receivers, queues and commit crossing, the lateness tracker and the merger,
whose decisions are atomic and may fall anywhere between the link events.
The pipeline model (``merge_pipeline.m``) follows ``merger.sv`` cycle by
cycle for two links. ``make model`` builds every run with rumur from the
distribution package, compiles its C with ``-O2 -mcx16``, runs it on four
threads (``THREADS``) and fails on a violation, on a log without "No error
found", or when a run takes longer than 300 s (``LIMIT``). The runs are sed
variants of the two files, and every field that a state does not use is left
undefined. Each run prints one line, for example::

   merge_messages: 34566763 states, 122111859 rules fired, 121 s (121 s wall)

Runs
~~~~

The figures are from ``make model`` on an empty ``build/murphi`` on the
shared 15-core build machine, four threads a run, with other jobs running
beside it (load average between 7 and 15). The whole target took 16 min 15 s.
A negative run stops at the first violation that any thread finds, so its
state count changes from run to run.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 6 6

   * - Run
     - Settings and checks
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``merge_messages``
     - one fault of any kind, lag 1, hits. Order, merge slot never back, no
       good burst of a live link dropped, taken bursts sent whole
     - 34,566,763
     - 122,111,859
     - 121
     - pass
   * - ``merge_messages_live``
     - liveness, no hits, slot circle of 10, lag 2 (4 while blocked)
     - 16,665,463
     - 55,187,611
     - 173
     - pass
   * - ``merge_messages_rejoin``
     - corrected rejoin hold and the rejoin check, one fault
     - 29,854,459
     - 106,881,517
     - 115
     - pass
   * - ``merge_messages_rejoin_loss``
     - as above with two link losses and no hits
     - 12,601,588
     - 46,838,671
     - 48
     - pass
   * - ``merge_messages_rejoin_loss_nohold``
     - as above without the trial mark
     - 12,638,224
     - 46,969,746
     - 53
     - pass
   * - ``merge_messages_rejoin_live``
     - liveness with the corrected rejoin hold
     - 17,306,304
     - 57,799,153
     - 174
     - pass
   * - ``merge_pipeline``
     - two bursts a link, no link loss
     - 2,691,807
     - 66,830,999
     - 205
     - pass
   * - ``merge_pipeline_down``
     - link loss, one burst a link
     - 134,802
     - 3,336,818
     - 10
     - pass
   * - ``merge_messages_nosettle``
     - settle fix taken out
     - 1,255,343
     - 3,942,999
     - 4
     - violation, as it must
   * - ``merge_messages_rejoin_stated``
     - rejoin hold as first stated, rejoin check
     - 4,229
     - 10,677
     - 0
     - violation, as it must
   * - ``merge_messages_rejoin_loss_nosettle``, ``_notimer``, ``_nooldest``
     - two link losses, one corrected rule taken out
     - 901,338, 8,316 and 449,508
     - up to 2,904,102
     - 3 at most
     - violation, as it must

The negative runs must end with "committed hit of a live link dropped". The
first takes the settle fix out of the merger, the second is the rejoin hold as
it was first stated (below), which also shows that the rejoin check catches a
lost trial burst, and the last three show that each of the corrections below
is needed.

The runs that changed, against the earlier record on 15 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - messages, safety
     - 34.6 M states, 98 s, pass
     - 34.6 M states, 121 s, pass
   * - messages, liveness
     - 16.3 M states, 185 s, violation
     - 16.7 M states, 173 s, pass
   * - pipeline, two bursts
     - over 3.75 M states, not seen to finish in 300 s
     - 2.69 M states, 205 s, pass (second burst cut to one hit)

The uncut two-burst pipeline run passed with 3,751,161 states in 262 s on four
threads, too close to the limit to keep.

The liveness counterexample
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier liveness run ended in a state from which no slot was released. In
its trace a link that is up, and waited for like a live one, lost its burst
for the merge slot because its queue held two bursts already, and a burst
whose header finds no room is lost whole. The tracker had seen the link's SOB
in time, so the verdict says "on time" and the merger waits for a header that
will not come. In the board that wait ends one slot period later, when the
link's next header commits, is newer than the merge slot and leaves the link
out. The run let no new slot period begin while the merger was ``MAXLAG``
slots behind, and the merger was exactly that far behind, so the next header
never came. We read the trace of a run with a lag bound of two, and the run
with three had ended the same way.

The cause was the model, not the protocol. The time rule now lets a new slot
period begin while the merger is blocked (every undecided link waits), up to
``WAITLAG`` slots behind. With three allowed, the run stopped one step later
on a link that lost two bursts in a row (a full queue, then a loss in
mid-burst), which needs a lag of four. The liveness runs therefore use a slot
circle of ten numbers, a lag of two while the merger can work and four while
it waits, and they pass.

The trace does say something about the board. A burst lost to a full queue
holds the merge for up to one slot period, because the merger cannot tell it
from a burst still on its way. A queue fills only when the merger is more than
about eight full slots behind, which is beyond the rated load (the 64 us
episode leaves about 1,150 entries a queue).

The two-fault run showed one more artifact. The tracker's last expired timer
slot aged round the circle of eight numbers and came back as a future slot,
which made a link that was still sending look silent. A timer or verdict slot
is now forgotten when it reaches the far side of the circle, as the verdict
ring already did.

Rejoin hold
~~~~~~~~~~~

Review finding C4 is a rejoining board whose burst ends last and finds its
slot decided before its header commits. The fix chosen for the merger is
that a trial SOB (the first SOB after a realignment) marks the link as
rejoining and holds the decision of the link for that slot until the trial
ends or the lateness timer runs out. In the model the mark is set when the
tracker takes the trial SOB, a decision already taken for the merge slot is
withdrawn, and the trial end reaches ``group_clk`` on the SOB status path, in
any order against the commit crossing. The rejoin check asks that a good
trial burst is merged, and not dropped as old or late, when the tracker took
its SOB before the slot's timer ran out and while its slot was the merge slot
or newer. Renumbering boards are left out of this check, because at start-up
or after an outage of every link the first header may then set the merge slot
past the trial.

The rule as stated has three holes. The first two appear with one fault.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Counterexample
     - Cause
   * - At start-up link 0 commits its trial burst for slot 0 and loses its
       link right after the EOB. ``link_up`` low and the trial end reach
       ``group_clk`` before the commit. Link 1's header sets the merge slot
       to 0, the merger leaves link 0 out because it is down, releases slot 0
       with link 1 alone and drops link 0's header as old at slot 1. With two
       faults the same happens after the slot's timer has run out.
     - A link that is not live is left out as soon as ``link_up`` is low,
       without the settle time that a live link gets, and the hold ends with
       the trial and not with its header.
   * - Link 1 is down when slot 0 becomes the merge slot and is left out at
       once. It comes back, and its SOB for slot 0 is in time but reaches the
       tracker after link 0's burst has committed. Slot 0 is released before
       the trial SOB, so there is nothing left to hold, and link 1 joins one
       slot late.
     - A link that is down is decided before the slot's lateness timer has
       run out, so an on-time SOB can come too late for the hold.
   * - Both links are lost in turn, so none is live, while an on-time trial
       header of link 0 is still queued. Link 1 comes back, its newer header
       sets the merge slot, and link 0's header is dropped as old.
     - Any queued header may set the merge slot, and the merger takes the
       lowest link number. In the merger this needs two headers that become
       visible within the same few cycles.

The corrected rule is:

* A link that is not live counts as down only after ``link_up`` has been low
  for the settle time (16 cycles), as a live link does.
* A link that is down, live or not, is left out of the merge slot only once
  the slot's lateness timer has run out or the link is silent. A live link
  that goes down leaves the live set at once, and its decision for the slot
  follows the same rule.
* When no link is live, the oldest of the queued headers sets the merge slot.

The trial mark may stay, but the model does not need it. With all three rules
the two-loss rejoin run passes with and without the mark, while taking out any
one of the three rules brings back a dropped trial burst. The liveness run was
made with the mark and the three rules. The cost is that a slot with a link
down is released only when its timer runs out, at most the lateness limit
after its first SOB, which the slot release figure of the latency budget
already assumes.

``tests/cases/merge_murphi_rejoin_last.txt`` is the second counterexample on
the board. Link 3 is down while slot 1202 becomes the merge slot, the other
links send empty bursts, and link 3's SOB for 1202 comes 500 ns later, inside
the lateness limit, with a burst of 40 hits. The merger with only the trial reopen
passed ``merge_rejoin_caught_up`` but released 1202 with damage ``1000`` and
none of link 3's hits, as the model predicts. With the corrected rule the case
passes.

The first counterexample needs a framing error just after an EOB, because a
stopped clock takes ``link_up`` down only after 1 us, and the third needs two
commits within a few cycles. The case format cannot express either, so they
are tests of their own in the short group of the top-level testbench,
``merge_murphi_trial_loss`` and ``merge_murphi_header_race``. Each writes its
case in the usual text, changes the link words where the format falls short,
and steps the board 1 ns at a time around the commits. A test fails when the
race that it needs did not happen, so a change in the receiver's latency
cannot turn it into a test of nothing.

In ``merge_murphi_trial_loss`` link 0 is lost for 6 us and rejoins with a trial
burst of 120 hits for slot 1202. Its SOB is on time, but its EOB comes after
the slot's timer has run out, and a framing word in the idle word after the
EOB takes the link down. The merger sees ``link_up`` low 40 ns before the
commit. In ``merge_murphi_header_race`` links 0 and 1 are both lost, so none is
live. Link 1 comes back with a full trial burst for slot 802 and link 0 with
its first burst for 803, and both EOBs fall in the same word. Link 0's newer
header crosses 30 ns ahead of link 1's. Both tests expect the on-time burst in
its slot with its hits in order, and no old header or late burst counted.

Each test was run once against a merger with one corrected rule taken out.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule taken out
     - Result
   * - ``merge_murphi_trial_loss``
     - settle time of a link that is not live (``link_up`` low counts as down at once)
     - slot 1202 released with damage ``0001`` and 6 of its 126 hits, one old
       header counted
   * - ``merge_murphi_header_race``
     - oldest-header choice (an older header no longer replaces the candidate)
     - slot 802 never released, one old header counted

Each test passes against the other variant.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Every run leaves out more than two links, queues deeper than two bursts (the
message model) or four entries (the pipeline model), the channel map, and the
exact lengths of the crossing paths, which are free in the message model.
Beyond that, each run leaves out the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Leaves out
   * - ``merge_messages``
     - more than one fault in a run, more than one hit a burst (time order is
       checked in the pipeline model), a lag of more than one slot, and the
       rejoin check, which the present rules fail
   * - ``merge_messages_live``, ``merge_messages_rejoin_live``
     - hits, damaged SOB numbers, bad CRC and renumbering, a lag of more than
       two slots, or four while the merger waits
   * - ``merge_messages_rejoin``
     - renumbering and more than one fault
   * - ``merge_messages_rejoin_loss`` and its variants
     - hits, every fault but link loss, and more than two faults
   * - ``merge_pipeline``
     - link loss and the settle rule, the tracker, more than two bursts a
       link, and a second burst with two hits
   * - ``merge_pipeline_down``
     - the tracker and a second burst on a link

The pipeline model has no rejoin hold yet, so the corrected rule is checked at
message level only. Neither model has the timer chain of the merger (a timer
starts only when none runs and its slot follows the previous timer's slot,
either more than a slot period less the lateness limit plus 4 cycles after
the anchor or by a vote of more than half of the links), the arrival stamps
and their window, or what the merger keeps and forgets once no link is live. Their slot numbers are
counted from the present slot and never jump by 2^23 or more, so an old
number cannot be misread there. These rules are checked by the merge cases
of the unit and top-level testbenches and the C++ model test alone.

What is not covered yet
-----------------------

The following checks do not exist yet:

* an access in exactly the first ``sys_clk`` cycle in which a ``group_clk``
  or ``fit_clk`` reset is seen to end (``host_reset_group`` runs one access
  about every 15 cycles across it),
* these rules of the interface document: the response to a request that moves
  the register port leaves from the new port (``host_registers`` accepts
  either), the ARP bound behind register requests, a ``SNAPSHOT`` write and a
  ``HIST_CLEAR`` write with a domain in reset, ages across a ``group_clk``
  reset, and the ring radius samples of no-ring and dropped results
  (``host_counters`` expects the primitives' rings, which agree only when
  there are none),
* a ``group_clk`` or ``fit_clk`` reset that begins and ends inside a
  ``sys_clk`` reset, against the events lost in resets (``sys_clk`` word 26),
* accepts older than the time index and the readout time-out,
* bad, short and long frames and a full receive buffer on either RGMII
  receive path,
* the four-state Icarus run after reset and the netlist smoke test.

The specification gives no limit for the lane-to-lane skew. The testbench
stays inside the one bit that the link receiver assumes.
