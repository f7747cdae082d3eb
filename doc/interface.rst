Ports and registers
===================

The trigger FPGA talks to the outside through its hit links, the accept pair,
the SRAM and two gigabit Ethernet ports. Port A sends trigger primitives to the
level-0 trigger processor and answers ARP. Port B carries the register bus, the
readout datagrams and ARP. Every setting, counter and histogram of the board is
reached through the register bus, which runs in ``sys_clk`` and stays alive
whenever the local oscillator runs, with or without the experiment clock.

All multi-byte fields on the wire are big endian. Addresses in this document
are byte addresses of 32-bit registers.

Board pins
----------

Pin numbers, banks and I/O types are in the pin and bank plan.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Standard
     - Format
   * - hit links
     - ``link_clk_p[3:0]``, ``link_data_p[3:0][3:0]``
     - LVDS, 2.5 V
     - specification, section Hit links
   * - experiment clock and accepts
     - ``exp_clk_p``, ``accept_p``
     - LVDS, 2.5 V
     - latency buffer and readout, section Accept frames
   * - oscillator
     - ``osc_25m``
     - LVCMOS25
     - 25 MHz
   * - SRAM
     - ``sram_clk``, ``sram_addr[18:0]``, ``sram_dq[35:0]``, controls
     - LVCMOS25
     - latency buffer and readout, section ZBT controller
   * - Ethernet port A
     - ``eth_a_txc``, ``eth_a_tx_ctl``, ``eth_a_txd[3:0]``, ``eth_a_rxc``, ``eth_a_rx_ctl``, ``eth_a_rxd[3:0]``
     - LVCMOS25
     - RGMII
   * - Ethernet port B
     - ``eth_b_*``, as port A
     - LVCMOS25
     - RGMII
   * - PHY management
     - ``mdc``, ``mdio``, ``phy_rst_n[1:0]``
     - LVCMOS25
     - IEEE 802.3 clause 22
   * - status
     - ``led[3:0]``
     - LVCMOS25
     -

Both RGMII ports run at 1000 Mb/s only. On transmit we place the clock edge
2 ns into each data half, so the PHY must add no transmit delay. On receive we
sample on both edges of the PHY's receive clock with no delay of our own, so
the PHY must add its internal receive clock delay (RGMII-ID). Both are
assumptions about the PHY, and the PHYs must take them from their strap pins.
The host reaches MDIO only through port B, and every ``sys_clk`` reset also
resets both PHYs, so a delay set through MDIO could not be set again.

``phy_rst_n`` is low while ``sys_clk`` is in reset and while ``PHY_CONTROL``
holds that PHY. Each LED pin is high while its condition holds, and all four
are low while ``sys_clk`` is in reset.

.. list-table::
   :header-rows: 1

   * - LED
     - High while
   * - ``led[0]``
     - ``sys_clk`` is out of reset
   * - ``led[1]``
     - the experiment clock PLL is locked
   * - ``led[2]``
     - all four links are up
   * - ``led[3]``
     - a primitive has been counted late since the ``sys_clk`` reset

Ethernet
--------

Receive
~~~~~~~

Each port checks the preamble, the start of frame delimiter and the FCS of
every frame. A frame shorter than 64 bytes, or with RX_ER or a bad FCS, is
dropped and counted as bad. A frame longer than 1,522 bytes, or one that finds
the receive buffer full, is dropped and counted as dropped. Good frames wait in
a receive buffer of 2,048 bytes (port A) or 4,096 bytes (port B) until they are
parsed in ``sys_clk``, one byte per cycle. A port whose receive clock stops for
64 ``sys_clk`` cycles is flagged in the status register and its receiver is
reset alone. The frame in progress is then lost without being counted, the
frames already checked are kept, and the other port does not notice.

The receiver leaves that reset within 0.1 us of the first edge of the
returning clock. A frame that starts later is received normally. A frame that
starts earlier may be received, lost without being counted or counted as bad,
depending on how much of its preamble the receiver sees.

ARP
~~~

Each port answers an ARP request (Ethernet, IPv4, opcode 1) addressed to its
own IP address, whether the request was broadcast or sent to its own MAC
address. The reply goes to the asker's MAC address and carries the port's own
MAC and IP address from the registers. Neither port ever sends a request. One
reply waits at a time per port, so a request that arrives while the previous
reply is still waiting is not answered. Port A sends its reply between two
primitive datagrams, with at most one datagram ahead of it, which delays that
datagram by 0.7 us. Port B sends a waiting ARP reply before anything else, but
it reads its receive buffer in arrival order, so a request can first wait for
the register requests ahead of it (section Request timing).

Addresses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Port A default
     - Port B default
   * - own MAC address
     - 02:00:00:52:49:43
     - 02:00:00:52:49:44
   * - own IP address
     - 192.168.10.2
     - 192.168.11.2
   * - destination MAC address
     - ff:ff:ff:ff:ff:ff (primitives)
     - sender of the request (responses), ff:ff:ff:ff:ff:ff (readout)
   * - destination IP address
     - 192.168.10.1
     - sender of the request (responses), 192.168.11.1 (readout)
   * - UDP ports
     - 5000 to 5000
     - 5001 for the register bus, 5002 to 5002 for readout
   * - TTL
     - 64
     - 64

Every transmitted datagram is IPv4 without options, with the don't-fragment
flag set and a UDP checksum of zero. Frames shorter than 60 bytes are padded.
The IPv4 identification is the datagram sequence number on port A. On port B
it counts every register response and readout datagram from zero after the
``sys_clk`` reset.

Port A primitive datagrams
--------------------------

The payload is a 4-byte header (16-bit datagram sequence number, primitive
count, format version) followed by whole primitives in event-number order, at
most 512 bytes in all. The format version is 0 in this release, and a receiver
must drop a datagram of any other version, because a later version will carry
longer ring records. The primitive record is defined in the specification,
section Trigger primitives. A datagram leaves when the next primitive would not
fit or when its oldest primitive has waited the flush time (``0x120``).
Incoming frames on port A other than ARP requests are counted as good frames
and dropped.

The transmitter copies port A's addresses, UDP ports and TTL (``0x100`` to
``0x11C``) in the ``sys_clk`` cycle in which it takes a closed payload buffer,
two cycles before the first preamble byte goes to the pins. The Ethernet, IPv4
and UDP headers of that datagram and its IPv4 header checksum are built from
this copy alone, so every datagram carries the values that these registers
held in one cycle, with a checksum that matches them. A write takes effect
from the first datagram copied after it. Seen at the pins, a datagram whose
preamble starts on ``eth_a_txd`` before the request carrying the write has
arrived whole on ``eth_b_rxd`` has the old value, and one whose preamble
starts after the first preamble nibble of that request's response has the new
value. A datagram in between has one or the other, and a field that has been
sent with its new value is never sent with the old one again. Each register is
copied whole, but a request that writes two registers writes them one after
the other, so a datagram copied between the two writes has the first new
value and the second old one (for example bits 47:32 of a new destination MAC
address with bits 31:0 of the old one).

Every primitive sent is aged when the preamble of its datagram starts in the
transmitter. Its age, taken modulo 2^24, is the board timebase at that moment
(``group_clk`` cycles, 10 ns) less the event's arrival stamp. The arrival stamp
is the timebase at which the merger saw the first SOB of the opening hit's
slot. The age is therefore never more than the time from that SOB on the link
pins to the first preamble nibble on port A's pins (to within one tick), and
it is shorter by the latencies of the link receiver and the transmitter, a
fraction of a microsecond. A primitive whose age exceeds the latency budget
(``0x124``) is counted late, and every age goes into the worst age and the
latency histogram.

The timebase restarts from zero with the ``group_clk`` reset. A primitive
stamped before that reset and aged after it has begun has no valid age, so it
is counted as sent but is neither counted late nor entered into the worst age
or the latency histogram. The ``group_clk`` reset always comes with a
``fit_clk`` reset, which empties the builder, so such primitives are those
that port A has already taken, in its input register or its datagram
buffers. Port A sees the restart in its own copy of the timebase, as a step
of more than three ticks or as the timebase staying at zero for four
``sys_clk`` cycles. The step of that copy from zero to the running timebase
after a ``sys_clk`` reset is not a restart. Port A marks every primitive with
the number of restarts it has seen when it takes the primitive, and ages a
primitive only if no restart has been seen since. The builder is empty before
port A sees the restart, so every primitive stamped before the reset is
marked as such, however long it waits in port A. A restart from the last
three ticks before the wrap is seen only by the second rule, so a datagram
that starts within 24 ns of such a restart ages its primitives normally, and
the age is then correct to within those three ticks.

Register bus
------------

A request is one UDP datagram to port B's IP address and register port. We
answer every request that passes the receive checks with exactly one response
datagram, sent back to the request's source MAC, IP address and UDP port from
the register port. The response leaves after the last access of its request
has run, so it carries port B's own MAC and IP address, register port and TTL
as they are after the request. A request that moves the register port is
therefore answered from the new port. The host must wait for the response
before it sends the next request; a request that arrives while the receive
buffer is full is dropped. We keep no history, so a repeated request is
executed again. Other IPv4 traffic to port B (other ports, fragments, headers
with options, broadcasts) is dropped. The IPv4 header checksum, the IPv4 total
length and the UDP checksum are not checked, and the payload length is taken
from the UDP length.

.. list-table:: Request payload
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 1
     - sequence number, echoed in the response
   * - 2
     - access count N, 0 to 160
   * - 3
     - zero, ignored
   * - 4 + 9k
     - access k: op code (0x01 read, 0x02 write)
   * - 5 + 9k to 8 + 9k
     - access k: address
   * - 9 + 9k to 12 + 9k
     - access k: write data, ignored by a read

.. list-table:: Response payload
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 1
     - sequence number of the request
   * - 2
     - number of accesses answered
   * - 3
     - flags, bit 0 set when the request was malformed
   * - 4 + 9k
     - access k: status
   * - 5 + 9k to 8 + 9k
     - access k: address
   * - 9 + 9k to 12 + 9k
     - access k: read data, zero after a read with status 0x02 or 0x03, or the
       data field as received for a write or an unknown op code

Accesses run one after the other in datagram order, and each one has finished,
with its effect in ``sys_clk``, before the next one starts. A request with a
count above 160, or whose UDP payload is shorter than 4 + 9N bytes, runs no
access and gets a response with count 0 and the malformed flag. Bytes after
the last access are ignored. A frame that ends before the length in its UDP
header runs the accesses that arrived whole, and its response carries their
count and the malformed flag.

.. list-table:: Access status
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - the domain of this register is in reset. A write is kept and reaches the
       domain when it leaves reset, and a read returns the ``sys_clk`` copy or
       the last snapshot.
   * - 0x02
     - no register at this address
   * - 0x03
     - write to a read-only register, or read of the write-only channel map
   * - 0x04
     - unknown op code, nothing done
   * - 0x05
     - busy: MDIO command while a frame runs, or histogram clear while one runs
   * - 0x06
     - refused in a domain in reset: a ``SNAPSHOT`` write that left a domain
       out, or a ``HIST_CLEAR`` write with a bit of a domain in reset. The
       domains out of reset did their part.

An address that is not a multiple of four, or that lies above ``0x3FFFF``,
gets status 0x02. Where several statuses apply, the access gets the first of
0x04, 0x02, 0x03, 0x01, 0x06 and 0x05, so a write to a counter of a domain in
reset gets 0x03. An access with status 0x02, 0x03 or 0x04 changes nothing, and
one with 0x05 or 0x06 changes nothing apart from the other bits of a
``HIST_CLEAR`` write (section Histograms) or the snapshot of the other domains
(section Counters). Status 0x01 therefore always means that the access is
done or kept, and 0x06 that part of it was not done.

An access takes seven ``sys_clk`` cycles in the register file whatever its
status, so an access to a domain in reset never waits for that domain. The
domain state used is the one seen in the cycle after the access is taken. The
only slower access is a snapshot request, which waits for the domains that take
it, about 0.1 us with every domain running. A domain whose clock has stopped
but which is not yet in reset holds the snapshot until it enters reset.

Request timing
~~~~~~~~~~~~~~

A request is read from the receive buffer once it has arrived whole and the
response to the request before it has been sent. Its 42 bytes of Ethernet,
IPv4 and UDP header and the 4-byte request header are read at one byte per
cycle. Each access then takes 26 cycles
(9 bytes in, 8 cycles in the register file and 9 bytes of answer), a
``SNAPSHOT`` write about 12 more, and the response header 5. A request of N
accesses therefore runs for about 53 + 26 N cycles. Its response takes
70 + 9 N byte times on the wire, counting preamble, headers, FCS and gap, and
it may first wait for one readout datagram that is already on the wire, which
takes at most 1,466 byte times (11.7 us). A request of 160 accesses is on the
wire for 12.0 us, runs for 33.7 us and is answered in 12.1 us, so its response
starts about 46 us after the request's first byte.

Port B reads its receive buffer in arrival order, so an ARP request is read
only when every register request ahead of it has run, and 60 cycles later its
reply is ready. The reply starts at the latest after the runs of all requests
ahead, the responses of all but the last of them with one readout datagram in
front of each, one more frame on the wire, and 0.5 us for the ARP request
itself. Two cases give the figures.

* With a host that waits for every response, at most one request of 160
  accesses is ahead, and the reply starts within 33.7 + 12.1 + 0.5 = 46 us of
  the end of the ARP request, plus 0.1 us for each ``SNAPSHOT`` write in that
  request.
* The receive buffer holds at most 4,035 bytes ahead of a 60-byte ARP
  request, for example two requests of 160 accesses (1,486 bytes each) and one
  of 113. Their runs take 3 x 53 + 433 x 26 cycles (91.3 us), the first two
  responses 24.2 us and the third 8.7 us, so the reply starts within 124 us
  without readout traffic. A readout datagram in front of each of the first
  two responses and of the reply raises this to 151 us.

The rule covers every other mix too. Small requests cost less per buffered
byte, but each of them may add a readout datagram.

Readout datagrams
-----------------

Readout records come from the latency buffer and are packed into datagrams of
at most 1,400 bytes of payload. The record format is given in the latency
buffer and readout document, section Readout records (an 8-byte header and
7 bytes per hit, so 8 to 1,793 bytes).

.. list-table:: Readout payload header
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 1
     - datagram sequence number, counting every readout datagram
   * - 2
     - number of records that start in this datagram
   * - 3
     - bit 0: the payload starts with the rest of a record from the previous
       datagram; bit 1: the last record goes on in the next datagram

A record that fits in the room left in the current datagram goes in whole.
Otherwise the datagram is closed and the record starts the next one, so a
record of up to 1,396 bytes (198 hits) is never cut. Only a longer record is
cut at the end of a datagram and carried on at the start of the next, with the
two flag bits set. A datagram also leaves when its first byte has waited the
readout flush time (``0x224``, default 1,250 cycles or 10 us), but never in
the middle of a record. Lost datagrams show up as gaps in the sequence number.
Port B sends ARP replies first, then a waiting register response, then
readout, one whole frame at a time. The transmitter picks the next frame from
the requests that were waiting one cycle before, so a frame starts one
``sys_clk`` cycle after its request if the transmitter is free. A request that
comes up in the cycle in which another frame starts waits for the end of that
frame, even if it ranks higher.

Register map
------------

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Access
     - Content
   * - 0x000
     - ID
     - 32
     - 0x52494348
     - R
     - "RICH"
   * - 0x004
     - VERSION
     - 32
     - 0x00010001
     - R
     - register map version
   * - 0x008
     - STATUS
     - 5
     - 0x1F
     - R
     - bit 0 ``group_clk`` in reset, 1 ``fit_clk`` in reset, 2 ``exp_clk`` in
       reset, 3 port A receive clock lost, 4 port B receive clock lost, each
       the present state
   * - 0x00C
     - SCRATCH
     - 32
     - 0
     - RW
     -
   * - 0x010
     - PHY_CONTROL
     - 2
     - 0
     - RW
     - bit 0 holds PHY A in reset, bit 1 PHY B. Bit 1 stops the register bus
       until a later access of the same request clears it, or a ``sys_clk``
       reset does
   * - 0x014
     - SNAPSHOT
     - 32
     - 0
     - RW
     - a write takes a counter snapshot in every domain. Read: bit 30 the last
       snapshot left ``fit_clk`` out, bit 29 ``group_clk``, bit 31 always 0;
       bits 15:0 the number of ``SNAPSHOT`` writes, failed ones included
   * - 0x018
     - HIST_CLEAR
     - 4
     - 0
     - RW
     - a write clears the histograms whose bits are set (bit 0 occupancy,
       1 hits per event, 2 ring radius, 3 latency); read gives the clears
       still running
   * - 0x01C
     - SYS_RESET
     - 1
     - 0
     - RW
     - bit 0 is set by every ``sys_clk`` reset after configuration and stays
       set until a write with bit 0 set clears it. The reset that lasts until
       the local PLL first locks after configuration leaves it clear
   * - 0x020
     - MDIO_COMMAND
     - 27
     - 0
     - RW
     - a write starts a frame: bit 31 read, bits 25:21 PHY address, bits 20:16
       register, bits 15:0 write data
   * - 0x024
     - MDIO_STATUS
     - 17
     - 0
     - R
     - bit 31 busy, bits 15:0 data of the last read
   * - 0x02C
     - LINK_STATUS
     - 20
     - 0
     - R
     - bit k of each field for link k: bits 3:0 link up, bits 11:8 eye found,
       bits 19:16 gearbox bits taken with Q3 as the oldest

``LINK_STATUS`` shows the present state of each link, synchronized into
``sys_clk``. Link up is ``link_up`` of the receiver. Eye found is set when
the link's eye search has ended, and it stays set through link resets and
clock losses while the eye is kept. The gearing bit is the order that the
link uses. It is the order found when eye found is set, and during a search
in automatic mode it can change with every failed scan. For example, a
board whose four links run, with link 2 on a gearbox that has Q3 as the
oldest bit, reads 0x40F0F. A read has status 0 in every domain state. While
``group_clk`` is in reset every link shows down, and eye found is kept.

A receive clock is flagged lost from 64 ``sys_clk`` cycles after its last
edge until the edges return. A loss shorter than the time between two
``STATUS`` reads is therefore seen only in its counter (``sys_clk`` words 16
and 21). A receive clock that is missing when ``sys_clk`` leaves reset counts
as one loss 64 cycles later.

Settings
~~~~~~~~

Each setting is right-aligned in its own register, and the bits above its
width are ignored on write and read as zero. The reset values are the defaults
of the units. Settings of ``sys_clk`` act at once. Settings of ``group_clk``
arrive in their domain within about ten cycles of it, and those of ``fit_clk``
at the next switch of the settings banks (section Where requests meet).

.. list-table::
   :header-rows: 1

   * - Address
     - Setting
     - Bits
     - Reset
     - Domain
   * - 0x100, 0x104
     - port A own MAC, bits 47:32 and 31:0
     - 16, 32
     - 0x0200, 0x00524943
     - sys
   * - 0x108
     - port A own IP
     - 32
     - 0xC0A80A02
     - sys
   * - 0x10C, 0x110
     - port A destination MAC
     - 16, 32
     - 0xFFFF, 0xFFFFFFFF
     - sys
   * - 0x114
     - port A destination IP
     - 32
     - 0xC0A80A01
     - sys
   * - 0x118
     - port A source port in 31:16, destination port in 15:0
     - 32
     - 0x13881388
     - sys
   * - 0x11C
     - port A TTL
     - 8
     - 64
     - sys
   * - 0x120
     - primitive flush time, ``sys_clk`` cycles
     - 16
     - 375 (3 us)
     - sys
   * - 0x124
     - latency budget at port A, 10 ns ticks
     - 24
     - 10,000 (100 us)
     - sys
   * - 0x200, 0x204
     - port B own MAC
     - 16, 32
     - 0x0200, 0x00524944
     - sys
   * - 0x208
     - port B own IP
     - 32
     - 0xC0A80B02
     - sys
   * - 0x20C
     - register port
     - 16
     - 5001
     - sys
   * - 0x210, 0x214
     - readout destination MAC
     - 16, 32
     - 0xFFFF, 0xFFFFFFFF
     - sys
   * - 0x218
     - readout destination IP
     - 32
     - 0xC0A80B01
     - sys
   * - 0x21C
     - readout source port in 31:16, destination port in 15:0
     - 32
     - 0x138A138A
     - sys
   * - 0x220
     - port B TTL
     - 8
     - 64
     - sys
   * - 0x224
     - readout flush time, ``sys_clk`` cycles
     - 16
     - 1,250 (10 us)
     - sys
   * - 0x300
     - readout window before the accept time, 100 ps
     - 16
     - 100
     - sys
   * - 0x304
     - readout window after the accept time, 100 ps
     - 16
     - 100
     - sys
   * - 0x400
     - grouping window, 100 ps
     - 16
     - 15
     - group
   * - 0x404
     - minimum hits per event
     - 7
     - 4
     - group
   * - 0x408
     - lateness limit, ``group_clk`` cycles
     - 16
     - 200 (2 us)
     - group
   * - 0x40C
     - clock-loss limit, ``group_clk`` cycles
     - 16
     - 100 (1 us)
     - group
   * - 0x700
     - link gearing: 0 or 3 found by each link, 1 Q0 is the oldest bit, 2 Q3
       is the oldest bit
     - 2
     - 0
     - group
   * - 0x704
     - link eye offset, DELAYF taps from a lane's only eye edge
     - 7
     - 62
     - group
   * - 0x500
     - fit band half-width, P/64
     - 16
     - 64
     - fit
   * - 0x504
     - first-round band half-width, P/64
     - 16
     - 128
     - fit
   * - 0x508
     - load reach, P/8
     - 8
     - 96
     - fit
   * - 0x50C
     - outlier limit, 1/64 of the hits
     - 8
     - 16
     - fit
   * - 0x510
     - residual limit, P/64
     - 12
     - 80
     - fit
   * - 0x514
     - decision round
     - 2
     - 2
     - fit
   * - 0x520
     - missing-event budget, 10 ns ticks, stored as at most 10,640
     - 16
     - 10,000
     - fit
   * - 0x524
     - packing delay, 10 ns ticks
     - 16
     - 1,000
     - fit
   * - 0x540
     - seed: maximum triplets
     - 5
     - 12
     - fit
   * - 0x544, 0x548, 0x54C
     - seed: chord squared minimum, split, maximum
     - 16 each
     - 576, 1,936, 10,816
     - fit
   * - 0x550, 0x554
     - seed: radius squared minimum, maximum
     - 12 each
     - 256, 4,095
     - fit
   * - 0x558
     - seed: center tolerance
     - 8
     - 8
     - fit
   * - 0x55C
     - seed: minimum votes
     - 5
     - 2
     - fit
   * - 0x560, 0x564
     - seed: band low, band high, 1/256 of R squared
     - 10 each
     - 164, 369
     - fit
   * - 0x568, 0x56C
     - seed: absorb low, absorb high
     - 10 each
     - 144, 400
     - fit
   * - 0x570, 0x574
     - seed: minimum hits, hits kept
     - 7 each
     - 7, 6
     - fit
   * - 0x578
     - seed: maximum anchors per ring
     - 2
     - 3
     - fit
   * - 0x57C
     - seed: maximum anchors per search
     - 4
     - 6
     - fit

The meaning of the fit and seed settings is given in the circle-fit engine and
multi-ring seed search documents, and that of the link settings in the hit
link receiver document (sections Eye search and Gearing order). The two link
settings act on all four links. A write that changes either of them makes
every link search its eye again, and a link that was up goes down once for
it, counted in its link-down events, and is up again after the search (33
us on a link with bursts in the testbench). With a DELAYF step other than 25
ps the eye offset should be half a bit in taps, 1,562 ps divided by the
step, for example 39 at 40 ps.

Extreme settings
~~~~~~~~~~~~~~~~

No setting but the two link settings can stop the data path. A gearing
forced to the wrong order, or an eye offset that puts the lanes on an eye
edge (0, or half a bit too far), keeps the links in their eye search, and
they stay down until the setting is written again. This is what the two
settings are for, since they override what the receiver finds. The register
file changes three values, and the register then reads the stored value:

* a write of 0 to ``keep_hits`` (``0x574``) stores 1. With 0 a seed unit
  could keep a ring that holds no hit, and the sub-event of such a ring has no
  last hit, so its engine would wait for the next header in that queue.
* a write of 0 to 3 to the clock-loss limit (``0x40C``) stores 4. A smaller
  limit would flag a running link clock as lost, because the link's clock
  toggle is seen only every one or two ``group_clk`` cycles, and every link
  would stay down.
* a write above 10,640 to the missing-event budget (``0x520``) stores 10,640.
  Bits 31:16 are dropped first, so a write of 0x0001_2000 stores 8,192. With
  a longer age limit, 512 events could fill the reorder buffer behind a head
  that never completes, and the merged hits would then back up into the link
  queues. The age limit, the budget less the packing delay, is at most 106.4
  us for every packing delay (primitive builder document, section Sizes).

Every other setting is stored and read back as written. Whatever the fit and
seed settings, every record that an engine takes ends in one result or one
candidate, every candidate ends in its sub-events or in one no-ring result,
and every sub-event holds at least one hit. The table gives the values that
look unsafe and what the units make of them.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Outcome
   * - seed ``min_hits``
     - 0 to 2
     - the seed units work with 3
   * - seed ``min_votes``
     - 0
     - as 1, because a leader without a vote is never a seed
   * - seed ``max_anchors``
     - 0
     - no anchor is tried, and every candidate gives a no-ring result
   * - seed ``max_triplets``
     - 0
     - no anchor has a pair, and every candidate gives a no-ring result
   * - seed band (``band_low``, ``band_high``)
     - 0, or low above high
     - the band holds no hit, or only hits on the seed center, so rings are
       accepted rarely or never
   * - seed absorb band (``absorb_low``, ``absorb_high``)
     - inside the band, 0, or low above high
     - hits that a ring takes can stay in play, and a later ring can take
       them again, which makes them shared. The search still ends after three
       rings and ``max_anchors`` anchors for each
   * - seed chord and radius limits
     - minimum above maximum
     - no neighbour or no circle is kept, and the anchor fails
   * - ``band``, ``first_band``
     - 0
     - only hits on the circle pass, and a fit with fewer than three hits
       fails (``fit failed``)
   * - ``band``, ``first_band``
     - up to 65,535
     - the band limits saturate at 2^24 - 1
   * - ``reach``
     - 0
     - only hits at the P/8 position of the reference pass the load window,
       so most whole events fail
   * - ``outlier_limit``, ``residual_limit``
     - 0
     - nearly every whole event becomes a candidate. Candidates that find the
       candidate queue full leave as single rings with the seed overflow flag
       and are counted in candidate overflows
   * - ``decision_round``
     - 0, 1 or 3
     - round 1
   * - missing-event budget
     - below the packing delay
     - the age limit is 0, so a head that is not complete when it is polled
       is counted missing

Channel map
~~~~~~~~~~~

The 2,048 channel map words are at ``0x8000 + 4g`` for global channel ``g``
(``x`` in bits 31:16, ``y`` in bits 15:0, see the specification, section
Channel map). They are write only. A write goes straight into the map, whose
write port is in ``sys_clk``, so it works while ``group_clk`` is stopped or in
reset and always completes with status 0.

Counters
~~~~~~~~

Counters are read from the last snapshot. A write to ``SNAPSHOT`` makes every
domain that is out of reset copy all its counters in one cycle of its own
clock, and the write completes when every such domain has answered that its
copy is taken. The copy then stays unchanged until the next snapshot, and a
counter read selects its word from it. The
three copies are therefore taken within a few cycles of each other but not in
the same instant. Each copy holds every event counted before the cycle in
which its domain takes it, so the request that carries the ``SNAPSHOT`` write
is already counted in port B's good frames and register requests. A domain in
reset is left out and keeps its previous copy, its bit in ``SNAPSHOT`` is set,
and the write returns status 0x06. Reading a counter of a domain in reset
returns status 0x01 with the old copy. Every counter word is read only, and a
write gets status 0x03 in every domain state. The counters are kept by their
units and cleared by their own domain's reset.

The copies themselves have no reset. Until the first snapshot after
configuration their words are not defined. A ``sys_clk`` reset clears words
12 to 25 of ``sys_clk``, and every other word keeps the copy from before the
reset until the next snapshot. The ``SNAPSHOT`` count reads zero until then.

Counter ``k`` of a domain is at ``0x10000 + 0x100 d + 4k``, with ``d`` = 0 for
``group_clk``, 1 for ``fit_clk`` and 2 for ``sys_clk``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Words
     - Counters, in order
   * - ``group_clk``
     - 0 to 35
     - per link 0 to 3, nine words each: good bursts, bad CRC, order drops,
       overflow bursts, queue-full drops, framing errors, link-down events,
       realignments, slot restarts
   * - ``group_clk``
     - 36 to 44
     - merger: slots released, late bursts, old headers, order errors, queue
       errors, damaged slots of link 3, 2, 1, 0 (late bursts and old headers
       count each link's dropped burst, one cycle after the others)
   * - ``group_clk``
     - 45 to 48
     - grouper: events, noise groups, truncated events, dropped hits
   * - ``fit_clk``
     - 0 to 7
     - builder: primitives, missing, dropped results, reorder overflows; seed
       search: candidate overflows, candidates, no-ring results; builder: seed
       deadline
   * - ``sys_clk``
     - 0 to 8
     - latency buffer: hits written, markers written, accepts, accept CRC
       errors, accepts lost, too old, timeouts, truncated, write FIFO peak
   * - ``sys_clk``
     - 9 to 11
     - port A: primitives sent, primitives late, worst age (10 ns ticks)
   * - ``sys_clk``
     - 12 to 16, 17 to 21
     - port A receive, then port B receive: good frames, bad frames, dropped
       frames, ARP replies sent, receive clock losses
   * - ``sys_clk``
     - 22 to 25
     - port B: register requests, malformed requests, readout datagrams,
       readout records
   * - ``sys_clk``
     - 26 to 28
     - events lost in ``group_clk`` and ``fit_clk`` resets, events dispatched
       to the fit engines, events finished by the builder (sent on or counted
       missing), each since configuration

Words 3 to 7 are 16 bits wide, word 8 is 13 bits wide and words 26 to 28 are
24 bits wide.

The queue-full drops of a link count every hit that its receiver offers to the
link queue while the queue has no room for it. The receiver offers every hit
of a burst except those that the order check drops and those beyond 254. A
burst whose header finds no room is lost whole, and the queue refuses every
hit of it, so each of them is counted (a burst of 200 hits lost whole adds
200). In a burst whose header fits, each hit that finds the queue full is
counted, and the burst is committed with the hits that did fit and with its
damage bit set. A bad burst that ran into a full queue counts its refused hits
in the same way, although its other hits are rolled back at its end.

A good accept frame
is counted in the accepts when the readout takes it from the accept queue. A
frame with a bad CRC or a time above 63,999 counts only as an accept CRC error,
and a good frame that finds the queue full only as an accept lost. These two
are counted in ``exp_clk`` and cleared by its reset, but they are copied with
the ``sys_clk`` words. They are therefore read with status 0 whatever the
state of ``exp_clk``. Their ``sys_clk`` copies read zero from the first
``sys_clk`` edge after the ``exp_clk`` reset is asserted and follow the counts
again from the sixth edge after its release, so a snapshot taken while
``exp_clk`` is in reset copies them as zero and never as a mix of the old count
and zero. A good frame that
ends while ``sys_clk`` is in reset finds the queue full and counts as an
accept lost.

A link that sends its forwarded clock and idle from before ``group_clk``
leaves reset comes up without counting framing errors, link-down events,
realignments or slot restarts. A link without a clock at that time counts one
link-down event once the clock-loss limit (``0x40C``) has run out, and what its
later bring-up adds to the other three is not defined. The host therefore
takes a snapshot when every link is up and counts from there.

The candidates counter (``fit_clk`` word 5) counts the candidates that were
granted a place in the candidate queue, and the candidate overflows (word 4)
those that were denied one, so the two add up to the events that became
candidates.

The seed skipped flag of a primitive (byte 5 bit 4) has two causes with a
counter each. A candidate that found the candidate queue full is counted in
the candidate overflows (``fit_clk`` word 4), and one whose seed results were
not complete at the builder's age limit is counted in the seed deadline
(``fit_clk`` word 7). A primitive released from its fallback ring is also
counted in the primitives (word 0), and its seed results in the dropped
results (word 2). Unless events are missing or lost in resets, words 4 and 7
add up to the primitives sent with seed skipped set.

Every event that the grouper dispatches ends in exactly one of three ways: as
a primitive, as an event counted missing by the builder, or as an event lost
in a reset. The dispatched and finished events (``sys_clk`` words 27 and 28)
are counted in their own domains from configuration on and are cleared by no
domain reset, ``sys_clk`` included. The ``group_clk`` reset always comes
with a ``fit_clk`` reset, and while either domain is in reset no event moves.
The events dispatched but not finished while ``fit_clk`` is in reset are
therefore exactly those that the two resets destroyed, whose metadata was
flushed or which the builder held. The ``fit_clk`` domain takes this
difference itself in each of its resets, whatever the state of ``sys_clk``,
and word 26 follows it. Word 26 therefore counts every event lost in a reset
since configuration, also in a reset that begins and ends while ``sys_clk`` is
in reset, and it has counted the events of a reset before ``STATUS`` shows
``fit_clk`` out of that reset. Once the events in flight have drained, word 27
less word 28 equals word 26 (modulo 2^24). For example, an experiment clock
stop in a run of 90 events gave 65 dispatched, 55 finished and 10 lost in the
testbench. The three words are copied in the cycle of the ``SNAPSHOT`` write,
from copies that lag their domains by a few cycles.

Histograms
~~~~~~~~~~

Each histogram is a table of 32-bit bins in block RAM, filled in its own domain
at up to one sample per cycle and read from ``sys_clk`` through a second copy,
so a read never disturbs the filling and completes with status 0 in every
domain state. Bins wrap at 2^32. A read returns the bin as it was at most a few
cycles earlier. Every bin is read only, and a write gets status 0x03.

.. list-table::
   :header-rows: 1

   * - Address
     - Histogram
     - Bins
     - Bin of a sample
     - Domain
   * - 0x20000 + 4b
     - channel occupancy
     - 2,048
     - global channel of each mapped hit
     - group
   * - 0x24000 + 4b
     - hits per event
     - 64
     - hit count minus one
     - group
   * - 0x25000 + 4b
     - ring radius
     - 256
     - radius / 4 in P/64 (so P/16 per bin), 255 for 1,020 and more
     - fit
   * - 0x26000 + 4b
     - primitive latency
     - 512
     - age / 64 in 10 ns ticks (640 ns per bin), 511 for 327 us and more
     - sys

The samples are taken as follows.

* The channel occupancy takes every hit that the grouper receives from the
  merger, noise hits and hits beyond the 64-hit cap included.
* The hits per event take every group that becomes an event, so noise groups
  are left out, and a truncated event counts as 64 hits.
* The ring radius takes every ring result that the primitive builder receives,
  including those it drops later, but no provisional ring. A failed fit and a
  seed search that found no ring both carry radius 0 and fall into bin 0.
* The primitive latency takes the age of every primitive that port A sends, as
  defined in section Port A primitive datagrams.

A clear writes zero into every bin, one bin per cycle of the histogram's
domain, and the samples that arrive meanwhile are not counted. A ``HIST_CLEAR``
write starts a clear for every bit that is set, unless that histogram's domain
is in reset or a clear of it still runs. If any set bit is refused, the access
gets status 0x06 when a domain is in reset and 0x05 otherwise, and the clears
of the other bits start all the same.

A domain reset neither clears a histogram nor starts a clear. A domain reset
that comes while a clear runs stops the walk, and the walk starts again from
the first bin in the first cycle after that reset, so a clear once taken
always ends with every bin at zero. ``HIST_CLEAR`` shows the clear running
until then, also while the domain is in reset or its clock is stopped. A
``sys_clk`` reset ends a clear of the latency histogram at once and leaves it
partly cleared, which the host learns from ``SYS_RESET``. A clear of one of
the other three that has begun in its domain runs to its end, because its walk
(20.5 us at most) is shorter than the ``sys_clk`` reset (33 us), unless its
own domain is reset as well. A clear requested in the last few cycles before a
``sys_clk`` reset may not have begun and is then lost, like the rest of the
request being run. ``HIST_CLEAR`` reads zero after a ``sys_clk`` reset.

MDIO
~~~~

``mdc`` runs at ``sys_clk`` / 64, 1.95 MHz, and only while a frame is sent.
Both PHYs share the bus and are told apart by their PHY address. We assume
that the strap pins set address 1 for PHY A and 2 for PHY B, while
``MDIO_COMMAND`` takes any address. A read that no PHY answers returns 0xFFFF
through the pull-up of the bus. A command refused as busy leaves
``MDIO_COMMAND`` unchanged. A frame takes
64 bit times, 33 us, during which ``MDIO_STATUS`` shows busy. In a read, MDIO
is released from the turnaround on and sampled about 24 ns before each rising
edge of ``mdc``, because the PHY may change it right after that edge.

Domain resets and settings
--------------------------

The only copy of every setting is the register in ``sys_clk``. Each of
``group_clk`` and ``fit_clk`` holds a copy of all its settings, loaded through
a handshake synchronizer whenever one of them is written, and loaded again
whenever its domain leaves reset. The settings, ``SCRATCH`` and both domain
copies are set to their reset values only at configuration, so a reset of
any domain keeps them, and a value written while the domain was in reset or
its clock was stopped reaches the copy as soon as the clock runs, before the
domain's logic leaves reset. A domain held in reset before the experiment
clock starts therefore starts with the written settings and never with the
defaults.

In ``fit_clk`` the copy goes into one of two settings banks, as section Where
requests meet describes. A ``fit_clk`` reset ends every event in flight, so a
value written before or during it is in the active bank before the domain's
logic leaves reset.

A ``sys_clk`` reset, for example from a brief loss of lock of the local PLL,
keeps every setting, so event processing goes on with the settings the host
wrote. It sets ``SYS_RESET``, clears the other control registers
(``PHY_CONTROL``, ``SNAPSHOT``, ``MDIO_COMMAND``) and holds both PHYs in
reset while it lasts. It empties both receive buffers, so the frames in them,
the request being run and every frame that arrives before the reset ends are
lost without being counted. The host gets no response and sends the request
again once the PHYs are up, and it learns of the reset from ``SYS_RESET``,
which it then clears. The primitives and readout records waiting to be sent
are lost too, and both datagram sequence numbers start again from zero. The
channel map has no reset. It holds the default grid after configuration and
keeps every written word through all domain resets.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two writes to one register in one request
     - both are done in datagram order and the later value stays; a
       ``group_clk`` or ``fit_clk`` domain may see the first value for a few
       cycles
   * - write to a setting while its domain is in reset
     - status 0x01 at once, value kept and delivered as above
   * - access in the first cycle after the ``sys_clk`` reset ends, or in
       the first cycle in which ``STATUS`` shows a domain out of reset
     - handled as out of reset, status 0. A setting written then reaches its
       domain after the settings resent at the reset exit
   * - domain reset while a snapshot is being carried
     - the snapshot of that domain fails, ``SNAPSHOT`` bit set, status 0x06,
       its counter words are then undefined until the next good snapshot
   * - read of a counter while it counts
     - returns the snapshot, never a live value
   * - histogram read while its bin is filled
     - can return a mix of the counts before and after that sample, because
       the bin's block RAM is written and read in two clocks. Read a
       histogram after its feed has stopped, or read it twice
   * - link setting write (``0x700``, ``0x704``) while the links are up
     - every link goes down once, searches its eye
       again and rejoins at the first SOB after the search. The write itself
       completes with status 0
   * - channel map write while hits flow
     - the order is free. A hit read from the same map word at the same
       instant can get old, new or undefined coordinates, because the map
       memory has two clocks; write the map with the links idle
   * - readout against the SRAM writer
     - writes have priority; a readout waits until the writer has passed the
       end of its window (latency buffer and readout, section Readout)
   * - accept whose window the index no longer covers (older than 1.638 ms
       or from before a restart of the index)
     - a header-only record with the too-old status, counted as too old, and
       no SRAM word is read
   * - two accepts back to back, or with overlapping windows
     - both are queued and read out in arrival order, one at a time. Each
       record holds every hit of its own window, so a hit in both windows is
       sent twice
   * - two links with equal timestamps
     - the hit of the lower link number is merged first
   * - ARP reply, register response and readout waiting on port B
     - ARP first, then the response, then readout, one frame at a time
   * - ARP reply and primitive datagram waiting on port A
     - at most one datagram goes first, then the reply
   * - a second register request before the first is answered
     - it waits in the receive buffer; if the buffer is full it is dropped
   * - a request that changes port B's own addresses, register port or TTL
     - the response carries the new values and leaves from the new register
       port
   * - a register request or ARP request while ``sys_clk`` is in reset
     - lost without being counted, no answer
   * - ``SYS_RESET`` write and the start of a ``sys_clk`` reset
     - the flag ends set, because the reset sets it in each of its cycles
   * - a frame that starts in the first receive clock cycle after the
       ``sys_clk`` reset ends
     - received. The receiver's own reset ends a few cycles later (five
       receive edges in ``tb-reset-receive``), which costs only preamble
       bytes, and a frame cut by the reset is neither passed on nor counted
   * - a frame that starts within 0.1 us of the return of its port's receive
       clock
     - the outcome is free. It is received, lost without being counted or
       counted as bad
   * - ARP request behind register requests on port B
     - answered after them, within the bound of section Request timing
   * - ``SNAPSHOT`` write while a domain is in reset
     - that domain keeps its old copy and its bit in ``SNAPSHOT`` is set, the
       access returns 0x06, and the snapshot count goes up
   * - ``HIST_CLEAR`` write with some of its histograms in reset or busy
     - those are refused with status 0x06 or 0x05, the others are cleared
   * - domain reset while its histogram is cleared
     - the walk stops and starts again from the first bin in the first cycle
       after the reset, ``HIST_CLEAR`` shows the clear running until it ends
   * - domain reset while no clear runs
     - the bins are kept, no clear starts
   * - ``sys_clk`` reset while a histogram is cleared
     - the latency histogram is left partly cleared; a clear of the other
       three that has begun runs to its end
   * - histogram sample while its histogram is cleared
     - not counted. A sample taken before the walk starts in its domain is
       counted and then cleared
   * - histogram sample in the first cycle after its domain reset
     - counted
   * - read of the accept counters (``sys_clk`` words 3 and 4) while
       ``exp_clk`` is in reset
     - status 0, the copy of the last snapshot, zero if it was taken in the
       reset, from its first ``sys_clk`` edge on
   * - accept frame whose start bit arrives in the first ``exp_clk`` cycle
       after the ``exp_clk`` reset
     - received and read out normally
   * - ``exp_clk`` reset during an accept frame
     - the frame is dropped whole, neither queued nor counted, and a frame
       that starts in the first cycle after the reset is received normally
   * - good accept frame that ends while ``sys_clk`` is in reset
     - not queued, counted as an accept lost
   * - setting of ``group_clk`` written while events flow
     - all settings of the domain change in one cycle of that domain, so an
       event sees the old or the new set and never a mix. Which events see
       which is free
   * - setting of ``fit_clk`` written while events flow
     - the fit and seed settings are held in two banks. An event takes the
       active bank when an engine takes it from its input queue, and its
       first fit, candidate decision, seed search and ring fits all run on
       that bank, in whichever engines they run. A write goes into the other
       bank, which becomes the active one, in the first cycle in which no
       event on that bank still owes a final result. The budget and packing
       delay change in the same cycle and apply to every event held from
       then on. Until then the write waits, at most until the events taken
       before the previous switch have given their last results, and a
       later write replaces a waiting one. Which events see which set is
       free, and an event never sees a mix
   * - port A address, port or TTL setting written while port A sends
     - each datagram carries the fields of one cycle with a matching
       checksum, the new value from the first datagram copied after the write
       (section Port A primitive datagrams). Port B takes its fields when a
       frame starts
   * - primitive or readout record offered in the first ``sys_clk`` cycle
       after the ``sys_clk`` reset
     - taken and sent exactly as later (``tb-reset-transmit``). Both inputs
       also show ready during the reset, which takes nothing only because
       their sources are held in the same reset
   * - primitive stamped before a ``group_clk`` reset and aged after it began
     - counted as sent, neither late nor in the worst age or the latency
       histogram
