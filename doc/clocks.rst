Clock and reset plan
====================

The trigger FPGA has four kinds of clock. Each hit link brings its own
forwarded clock, the experiment clock drives one PLL for the event path, the
25 MHz oscillator drives a second PLL for the SRAM and Ethernet, and each PHY
returns its own receive clock. No two of them are related, so every signal
that passes from one to another goes through one of the synchronizers in
``rtl/common``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Constraint
   * - ``link_clk[0..3]``
     - 80 MHz
     - forwarded 160 MHz clock, ECLKSYNCB and CLKDIVF by 2
     - 160 MHz on ``link_clk_p[i]``
   * - ``exp_clk``
     - 40 MHz
     - experiment clock PLL, CLKOP
     - 40 MHz on ``exp_clk_p`` and on the net
   * - ``group_clk``
     - 100 MHz
     - experiment clock PLL, CLKOS
     - 100 MHz on the net
   * - ``fit_clk``
     - 75 MHz
     - experiment clock PLL, CLKOS2
     - 75 MHz on the net
   * - ``sys_clk``
     - 125 MHz
     - oscillator PLL, CLKOP
     - 125 MHz on the net, 25 MHz on ``osc_25m``
   * - ``sys_clk90``
     - 125 MHz, 90 degrees
     - oscillator PLL, CLKOS
     - 125 MHz on the net
   * - ``rx_clk_a``, ``rx_clk_b``
     - 125 MHz
     - PHY receive clocks
     - 125 MHz on ``eth_a_rxc`` and ``eth_b_rxc``

PLL settings
------------

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Reference
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - VCO
     - Outputs (DIV, CPHASE, FPHASE)
   * - ``exp_pll``
     - lower right
     - W25, 40 MHz
     - 1
     - 1
     - CLKOP
     - 600 MHz
     - CLKOP 15, 14, 0; CLKOS 6, 5, 0; CLKOS2 8, 7, 0
   * - ``sys_pll``
     - upper left
     - A2, 25 MHz
     - 1
     - 5
     - CLKOP
     - 625 MHz
     - CLKOP 5, 4, 0; CLKOS 5, 5, 2

A phase of zero needs ``CPHASE = DIV - 1``. For ``sys_clk90`` we add one
coarse step and two eighths, which is 1.25 VCO periods or 2 ns, a quarter of
the 8 ns period. The RGMII transmit clock is made by an ODDRX1F on
``sys_clk90`` with D0 high and D1 low, so its rising edge falls 2 ns into each
4 ns data half that the ODDRX1F cells on ``sys_clk`` drive. We assume that the
PHY adds no internal transmit delay.

Resets
------

Every domain reset is asserted asynchronously and released synchronously
(``domain_reset``: a ``reset_sync`` followed by a settle counter of 2^12 own
clock cycles). The settle count keeps a domain in reset while a PLL lock
chatters during acquisition.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Release after
   * - ``sys_clk``
     - oscillator PLL not locked, configuration reset
     - 4,096 cycles, 33 us
   * - ``exp_clk``
     - experiment PLL not locked, configuration reset
     - 4,096 cycles, 102 us
   * - ``group_clk``
     - experiment PLL not locked, configuration reset
     - 4,096 cycles, 41 us
   * - ``fit_clk``
     - experiment PLL not locked, configuration reset
     - 4,096 cycles, 55 us
   * - ``link_clk[i]``
     - ``group_rst``, loss of the link clock, link down (inside ``link_unit``)
     - three ``link_clk`` edges

A lost experiment clock drops the lock of ``exp_pll``, which holds the
``exp_clk``, ``group_clk`` and ``fit_clk`` logic in reset until the PLL locks
again and the settle count has run. The ``sys_clk`` domain depends on the
oscillator alone, so the status outputs stay alive. The configuration reset
inputs of ``clock_reset`` are still tied low in ``rich_top``, so the register
bus cannot reset a domain yet.

Each unit takes its domain reset through its own ``reset_sync`` in the same
clock (``engine_reset``, ``merge_reset``, ``builder_sys_reset`` and the others
in ``rich_top``). These copies only shorten the reset nets and cross no clock.
``flow/synth.sh`` keeps the hierarchy of every ``reset_sync``, so Yosys does
not merge the copies of one domain. The SRAM controller has a copy of its own
(``sram_sys_reset``) because its grants look at the reset. The copies of one
domain are released on the same edge, because the domain reset is itself
released by a register of that clock, but nextpnr does not time that
release at the copies. The SRAM controller would also take a release one
cycle apart from the buffer's, because neither the writer nor the readout
requests earlier than three cycles after its own release.
The status LEDs take the sys_clk reset two cycles late through two plain
registers, because their pins are at the far corner of the die from the
reset source, and the direct route (7.40 ns) was the sys_clk path of 72547eb
seed 2.
A reset that does enter another clock always goes through a ``reset_sync``
clocked by the receiving side, so it is asserted at once and released on that
clock. They are listed with the other crossings below.

Clock crossings
---------------

No two clocks of the board are related, and nextpnr ignores false paths, so
every crossing below is timed as an ordinary path.
``scripts/crossings.py`` takes every endpoint of the detailed timing report
whose launch clock differs from its capture clock, finds its row by the
capture register's name in ``flow/crossing_bounds.tsv``, and compares the
arrival time with the bound. An endpoint that matches no row fails the check,
and so does a row that matches no endpoint. An arrival from a pin or another
unclocked cell into a clocked register fails in the same way when no row takes
it. Arrivals into pins and unclocked cells are only counted, because they
cross no clock inside the FPGA. The bound of each row follows from its
mechanism.

The report names one launch clock per net, that of its first endpoint. An
endpoint that is reached from several clocks (a reset chain whose input is the
OR of two domain resets, for example) is listed once for each of them, but
always under that one name. For such an endpoint the script follows the logic
behind the driver in the routed netlist back to its registers, and checks each
clock it finds with the worst of the listed arrivals.

nextpnr has no timing arc from the write clock of a LUT RAM to its read output,
so a word written in one clock and read into a register of another is missing
from the report. The same netlist walk finds these reads. The script times them
as the read-side arrival plus the write clock to output delay of the slowest
grade (0.93 ns, ``SDPRAME`` ``WCK`` to ``F`` in the Trellis timing database).
The read-side arrival already contains every delay after the RAM output, so the
sum is an upper bound. The capture register of such a crossing is the read
register (``mem_q`` of ``dc_fifo``, ``commit_ptr`` of ``link_queue``).

The lock output of a PLL is not timed by nextpnr either. The lock status for
the LED is a static level. It changes only when the experiment clock starts or
stops, and one bit alone cannot be torn, so there is no delay to bound. The
check instead finds the ``sync_bit`` in the routed design. Its first stage
must be fed from nothing clocked and drive the second stage with no logic
between, or the row fails.

.. list-table::
   :header-rows: 1

   * - Mechanism
     - Bound
     - Reason
   * - Gray-coded counter or pointer (``gray_sync``, FIFO pointers, commit numbers, event counts)
     - the shorter of the two periods
     - The code changes by at most one bit per source cycle. If every bit lands within one source period, the bits of two steps never meet at the destination, so each sample decodes to a value the counter really held. Within one destination period, the synchronized value is no older than designed.
   * - Level or toggle (``sync_bit``, ``pulse_sync``, the handshake toggles)
     - one destination period
     - A single bit has no skew to respect. The bound keeps the latency at the designed two or three destination cycles.
   * - Held word (``bus_sync`` data, SOB slot, commit file, counter snapshot)
     - one destination period
     - The word is loaded with its toggle and stays still until it is acknowledged. The destination takes it at least two edges after the toggle first lands, so one period leaves a whole period for the toggle itself.
   * - FIFO storage in LUT RAM (``dc_fifo`` of 16 entries)
     - two destination periods
     - The write pointer moves in the same edge as the write. The read side needs two synchronizer edges, the decoded pointer register and the word-present flag before it can fetch, which is four destination edges, so two periods leave two to spare.
   * - Reset into another clock (``reset_sync`` with a foreign ``rst_in``)
     - one destination period
     - Assertion is asynchronous and release is re-timed by the chain. The bound keeps the assertion within one destination cycle, so that a port whose other side enters reset stops taking transfers in the next cycle.
   * - Static status (PLL lock for the LED)
     - none, the two-stage synchronizer must be present in the routed design
     - The level changes only when a clock starts or stops and is shown on an LED, so its latency does not matter.
   * - Pin or PLL lock into a synchronizer
     - one destination period, none for the lock into ``domain_reset``
     - The pin is a level with an unknown phase. The lock only asserts a reset, and each domain reset lasts at least 4,096 of its own cycles.
   * - Pin into a fabric register under an interface budget (accept line)
     - the budget's figure for the pin to the register
     - The budget in doc/io_timing.rst assumes this delay, so the routed design must stay within it.
   * - Pin into the input register of its own I/O tile (SRAM read data, RGMII receive, link lanes)
     - none, the register must be fed from its pin
     - nextpnr does not time the pad to the register of the same I/O tile, and the interface budget covers that path.

The periods are 12.5 ns (``link_clk``), 25 ns (``exp_clk``), 10 ns
(``group_clk``), 13.3 ns (``fit_clk``) and 8 ns (``sys_clk`` and both receive
clocks). For example, the engine queue commit pointer goes from ``group_clk``
to ``fit_clk`` in Gray code, so it gets 10 ns, while the settings toggle into
``fit_clk`` gets 13.3 ns. We round 2 x 13.3 ns down to 26.6 ns.

The accept line runs from its pin through fabric routing to ``line_sync``,
so its arrival is held to ``accept_path`` of ``flow/io_budget.tsv``, the
slow figure of the speed grade given with ``--speed`` (3.0 ns on grade 8,
3.45 ns on grade 7), or the smallest of all grades without it. Note that
nextpnr starts this arrival at the output of the input buffer. The buffer's
own delay (PIO ``PAD`` to ``PADDI``, 0.437 ns on grade 8 in the Trellis
timing database) is part of the figure but not of the arrival, so that share
of the figure is not checked against the routed design.

An input register in the I/O tile (``IDDRX1F``, ``IDDRX2F``) is fed from its
pin on the tile's own path (``PADDI``), which nextpnr does not time. For
these rows the check takes every matching cell that holds an input register
(one that drives ``RXDATA``). Each must be an ``IOLOGIC`` or ``SIOLOGIC``
cell whose ``PADDI`` comes from a pin and whose clock (``ECLK`` where it is
used, otherwise ``CLK``) is the row's clock. An SRAM data pin whose read bit
no logic uses loses its ``IDDRX1F`` in synthesis and keeps only its output
registers (four of the 36 in the netlist of d372513).

The table lists every crossing of ``rich_top``. Every row but the block RAM
rows and the TXC row is also a row of ``flow/crossing_bounds.tsv``. The rows
inside a block RAM have no fabric path to time.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
     - Routed bound
     - Mechanism
   * - link data pins
     - ``edge_clk[i]``
     - lane data
     - ``IDDRX2F`` at the pin
     - none, interface budget
     - input register at the pin
   * - ``link_clk[i]``
     - ``group_clk``
     - link queue commit number
     - ``sync_bit`` of the 4-bit Gray count (``link_queue``)
     - 10 ns
     - Gray code
   * - ``link_clk[i]``
     - ``group_clk``
     - link queue commit file
     - four-entry LUT RAM file, read after the commit number
     - 10 ns
     - held word
   * - ``link_clk[i]``
     - ``group_clk``
     - clock toggle, joined level, SOB toggle
     - ``sync_bit`` (``link_status``)
     - 10 ns
     - level or toggle
   * - ``link_clk[i]``
     - ``group_clk``
     - link event counts
     - ``sync_bit`` of 4-bit Gray counts (``link_status``)
     - 10 ns
     - Gray code
   * - ``link_clk[i]``
     - ``group_clk``
     - SOB slot
     - held in ``sob_hold`` for ``SOB_SPACING`` cycles after the toggle
     - 10 ns
     - held word
   * - ``group_clk``
     - ``link_clk[i]``
     - link queue release pointer
     - ``gray_sync`` ``release_cross``
     - 10 ns
     - Gray code
   * - ``group_clk``
     - ``link_clk[i]``
     - group_rst into the link and its queue
     - ``reset_sync`` ``keep_reset``, ``group_to_link`` and ``source_reset`` of ``release_cross``
     - 12.5 ns
     - reset
   * - ``group_clk``
     - ``link_clk[i]``
     - clock loss into the link reset
     - ``reset_sync`` ``link_reset``
     - 12.5 ns
     - reset
   * - ``sys_clk``
     - ``link_clk[i]``
     - configuration reset into the link
     - ``reset_sync`` ``eye_reset`` and ``link_reset``
     - 12.5 ns
     - reset
   * - ``group_clk``
     - ``link_clk[i]``
     - link settings (gearing, eye offset)
     - ``sync_bit`` ``setting_sync`` (``link_core``)
     - 12.5 ns
     - level or toggle
   * - ``link_clk[i]``
     - ``sys_clk``
     - eye found and gearing order (``LINK_STATUS``)
     - ``sync_bit`` ``link_eye_sync`` (``host_unit``)
     - 8 ns
     - level or toggle
   * - ``group_clk``
     - ``fit_clk``
     - engine queue commit pointers
     - ``commit_fifo`` ``commit_sync``
     - 10 ns
     - Gray code
   * - ``group_clk``
     - ``fit_clk``
     - event metadata write pointer
     - ``dc_fifo`` ``meta_fifo``
     - 10 ns
     - Gray code
   * - ``group_clk``
     - ``fit_clk``
     - event metadata storage
     - ``dc_fifo`` ``meta_fifo``, LUT RAM
     - 26.6 ns
     - FIFO storage
   * - ``group_clk``
     - ``fit_clk``
     - timebase
     - ``gray_sync``, with its ``source_reset``
     - 10 ns
     - Gray code
   * - ``group_clk``
     - ``fit_clk``
     - group reset into the engine queues
     - ``reset_sync`` of ``commit_fifo`` and ``dc_fifo``
     - 13.3 ns
     - reset
   * - ``group_clk``
     - ``fit_clk``
     - dispatched event count, for the events lost in a reset
     - ``gray_sync`` ``dispatched_to_fit``
     - 10 ns
     - Gray code
   * - ``fit_clk``
     - ``group_clk``
     - engine queue read pointers
     - ``commit_fifo`` ``read_sync``
     - 10 ns
     - Gray code
   * - ``fit_clk``
     - ``group_clk``
     - event metadata read pointer
     - ``dc_fifo`` ``meta_fifo``
     - 10 ns
     - Gray code
   * - ``fit_clk``
     - ``group_clk``
     - fit reset into the engine queues
     - ``reset_sync`` of ``commit_fifo`` and ``dc_fifo``
     - 10 ns
     - reset
   * - ``fit_clk``
     - ``sys_clk``
     - primitive FIFO write pointer
     - ``dc_fifo`` ``primitive_fifo``
     - 8 ns
     - Gray code
   * - ``fit_clk``
     - ``sys_clk``
     - primitive FIFO storage
     - ``dc_fifo`` ``primitive_fifo``, LUT RAM
     - 16 ns
     - FIFO storage
   * - ``fit_clk``
     - ``sys_clk``
     - fit reset into the primitive FIFO
     - ``reset_sync`` of ``dc_fifo``
     - 8 ns
     - reset
   * - ``sys_clk``
     - ``fit_clk``
     - primitive FIFO read pointer
     - ``dc_fifo`` ``primitive_fifo``
     - 8 ns
     - Gray code
   * - ``sys_clk``
     - ``fit_clk``
     - sys reset into the primitive FIFO
     - ``reset_sync`` of ``dc_fifo``
     - 13.3 ns
     - reset
   * - ``group_clk``
     - ``sys_clk``
     - latency buffer write pointer
     - ``write_fifo``
     - 8 ns
     - Gray code
   * - ``group_clk``
     - ``sys_clk``
     - group reset into the latency buffer FIFO
     - ``reset_sync`` of ``write_fifo``
     - 8 ns
     - reset
   * - ``sys_clk``
     - ``group_clk``
     - latency buffer read pointer
     - ``write_fifo``
     - 8 ns
     - Gray code
   * - ``sys_clk``
     - ``group_clk``
     - sys reset into the latency buffer intake
     - ``reset_sync`` ``sys_to_group`` and of ``write_fifo``
     - 10 ns
     - reset
   * - accept pin
     - ``exp_clk``
     - accept line
     - ``sync_bit`` ``line_sync``
     - ``accept_path`` of the interface budget
     - pin under a budget
   * - SRAM data pins
     - ``sys_clk``
     - SRAM read data
     - ``IDDRX1F`` at the pin
     - none, interface budget
     - input register at the pin
   * - ``exp_clk``
     - ``sys_clk``
     - accept queue write pointer
     - ``dc_fifo`` ``accept_queue``
     - 8 ns
     - Gray code
   * - ``exp_clk``
     - ``sys_clk``
     - accept queue storage
     - ``dc_fifo`` ``accept_queue``, LUT RAM
     - 16 ns
     - FIFO storage
   * - ``exp_clk``
     - ``sys_clk``
     - CRC error and lost accept counts
     - ``gray_sync`` ``bad_to_sys`` and ``lost_to_sys``
     - 8 ns
     - Gray code
   * - ``exp_clk``
     - ``sys_clk``
     - exp reset into the accept counts
     - ``reset_sync`` ``source_reset`` of ``bad_to_sys`` and ``lost_to_sys``
     - 8 ns
     - reset
   * - ``exp_clk``
     - ``sys_clk``
     - exp reset into the accept queue
     - ``reset_sync`` of ``dc_fifo``
     - 8 ns
     - reset
   * - ``sys_clk``
     - ``exp_clk``
     - accept queue read pointer
     - ``dc_fifo`` ``accept_queue``
     - 8 ns
     - Gray code
   * - ``sys_clk``
     - ``exp_clk``
     - sys reset into the accept queue
     - ``reset_sync`` of ``dc_fifo``
     - 25 ns
     - reset
   * - ``group_clk``
     - ``sys_clk``
     - timebase
     - ``gray_sync``, with its ``source_reset``
     - 8 ns
     - Gray code
   * - ``group_clk``
     - ``sys_clk``
     - all links up (LED)
     - ``sync_bit`` ``links_to_sys``
     - 8 ns
     - level or toggle
   * - ``group_clk``
     - ``sys_clk``
     - link up of each link (``LINK_STATUS``)
     - ``sync_bit`` ``link_up_sync`` (``host_unit``)
     - 8 ns
     - level or toggle
   * - ``exp_pll`` lock
     - ``sys_clk``
     - lock status (LED)
     - ``sync_bit`` ``lock_to_sys``
     - none, static level
     - static status
   * - PLL lock
     - every PLL domain
     - reset request
     - ``domain_reset``
     - none, asynchronous assertion
     - pin or lock
   * - ``sys_clk``
     - ``group_clk``
     - settings toggle, snapshot request, histogram clear
     - ``bus_sync`` toggle, ``counter_snapshot`` and ``histogram`` ask levels
     - 10 ns
     - level or toggle
   * - ``sys_clk``
     - ``group_clk``
     - sys reset into the group side of the host
     - ``reset_sync`` ``handshake_reset`` (snapshot and histogram clear) and ``group_copy_reset``
     - 10 ns
     - reset
   * - ``sys_clk``
     - ``group_clk``
     - group settings word
     - ``bus_sync`` ``group_link``
     - 10 ns
     - held word
   * - ``sys_clk``
     - ``fit_clk``
     - settings toggle, snapshot request, histogram clear
     - ``bus_sync`` toggle, ``counter_snapshot`` and ``histogram`` ask levels
     - 13.3 ns
     - level or toggle
   * - ``sys_clk``
     - ``fit_clk``
     - sys reset into the fit side of the host
     - ``reset_sync`` ``handshake_reset`` (snapshot and histogram clear) and ``fit_copy_reset``
     - 13.3 ns
     - reset
   * - ``sys_clk``
     - ``fit_clk``
     - fit, builder and seed settings word
     - ``bus_sync`` ``fit_link``
     - 13.3 ns
     - held word
   * - ``group_clk``
     - ``sys_clk``
     - settings acknowledge, snapshot answer, clear done, in reset
     - ``sync_bit``
     - 8 ns
     - level or toggle
   * - ``group_clk``
     - ``sys_clk``
     - group counter snapshot, word 48
     - ``counter_snapshot`` ``group_snapshot`` (``kept_words``)
     - 8 ns
     - held word
   * - ``group_clk``
     - ``sys_clk``
     - dispatched event count
     - ``gray_sync`` ``dispatched_to_sys``
     - 8 ns
     - Gray code
   * - ``fit_clk``
     - ``sys_clk``
     - settings acknowledge, snapshot answer, clear done, in reset
     - ``sync_bit``
     - 8 ns
     - level or toggle
   * - ``fit_clk``
     - ``sys_clk``
     - lost and finished event counts
     - ``gray_sync`` ``lost_to_sys`` and ``finished_to_sys``
     - 8 ns
     - Gray code
   * - ``exp_clk``
     - ``sys_clk``
     - exp domain in reset
     - ``sync_bit`` ``exp_state``
     - 8 ns
     - level or toggle
   * - mdio pin
     - ``sys_clk``
     - MDIO input
     - ``sync_bit`` ``input_sync``
     - 8 ns
     - pin or lock
   * - RGMII pins, port A
     - ``rx_clk_a``
     - RXD and RX_CTL
     - ``IDDRX1F`` at the pin
     - none, interface budget
     - input register at the pin
   * - ``rx_clk_a``
     - ``sys_clk``
     - frame buffer commit pointer
     - ``frame_fifo`` ``shown_sync``
     - 8 ns
     - Gray code
   * - ``rx_clk_a``
     - ``sys_clk``
     - frame events, watchdog beat
     - ``pulse_sync`` and ``sync_bit`` ``beat_sync``
     - 8 ns
     - level or toggle
   * - ``sys_clk``
     - ``rx_clk_a``
     - frame buffer read pointer
     - ``frame_fifo`` ``read_sync``
     - 8 ns
     - Gray code
   * - ``sys_clk``
     - ``rx_clk_a``
     - sys reset and clock loss into the receiver
     - ``reset_sync`` ``pointer_reset`` and ``receiver_reset``
     - 8 ns
     - reset
   * - RGMII pins, port B
     - ``rx_clk_b``
     - RXD and RX_CTL
     - ``IDDRX1F`` at the pin
     - none, interface budget
     - input register at the pin
   * - ``rx_clk_b``
     - ``sys_clk``
     - frame buffer commit pointer
     - ``frame_fifo`` ``shown_sync``
     - 8 ns
     - Gray code
   * - ``rx_clk_b``
     - ``sys_clk``
     - frame events, watchdog beat
     - ``pulse_sync`` and ``sync_bit`` ``beat_sync``
     - 8 ns
     - level or toggle
   * - ``sys_clk``
     - ``rx_clk_b``
     - frame buffer read pointer
     - ``frame_fifo`` ``read_sync``
     - 8 ns
     - Gray code
   * - ``sys_clk``
     - ``rx_clk_b``
     - sys reset and clock loss into the receiver
     - ``reset_sync`` ``pointer_reset`` and ``receiver_reset``
     - 8 ns
     - reset
   * - ``link_clk[i]``
     - ``group_clk``
     - link queue storage
     - ``link_queue`` block RAM, read after the commit number
     - none, inside the block RAM
     - block RAM
   * - ``group_clk``
     - ``fit_clk``
     - engine queue storage
     - ``commit_fifo`` block RAM
     - none, inside the block RAM
     - block RAM
   * - ``group_clk``
     - ``sys_clk``
     - latency buffer FIFO storage
     - ``write_fifo`` block RAM
     - none, inside the block RAM
     - block RAM
   * - ``rx_clk_a``
     - ``sys_clk``
     - frame buffer storage, port A
     - ``frame_fifo`` block RAM
     - none, inside the block RAM
     - block RAM
   * - ``rx_clk_b``
     - ``sys_clk``
     - frame buffer storage, port B
     - ``frame_fifo`` block RAM
     - none, inside the block RAM
     - block RAM
   * - ``sys_clk``
     - ``group_clk``
     - channel map
     - ``channel_map`` block RAM, written from the register bus
     - none, inside the block RAM
     - block RAM
   * - ``group_clk``
     - ``sys_clk``
     - occupancy and hits histograms
     - ``histogram`` mirror block RAM
     - none, inside the block RAM
     - block RAM
   * - ``fit_clk``
     - ``sys_clk``
     - ring radius histogram
     - ``histogram`` mirror block RAM
     - none, inside the block RAM
     - block RAM
   * - ``group_clk``
     - ``sys_clk``
     - group counter snapshot, words 0 to 47
     - ``counter_snapshot`` ``snapshot_ram`` block RAMs
     - none, inside the block RAM
     - block RAM
   * - ``fit_clk``
     - ``sys_clk``
     - fit counter snapshot
     - ``counter_snapshot`` ``snapshot_ram`` block RAMs
     - none, inside the block RAM
     - block RAM
   * - ``sys_clk``
     - ``sys_clk90``
     - none, the TXC cell has constant data
     - not needed
     - 
     - none

Dual-clock FIFO timing
----------------------

The read side of ``dc_fifo`` decodes the synchronized write pointer into a
register and compares that register with its own read pointer in the next
cycle. The result is registered as well (the word-present flag), so the block
RAM or LUT RAM read enable depends only on that flag, the two output stage
flags and ``rd_ready``. Because the write pointer only moves ahead, a flag
taken from a pointer one cycle old can only hide a word, never show one that
is not yet written. The write side keeps its decoded read pointer register,
and its full flag is the usual pointer test (top bits differ, the others
equal) without a subtraction.

A word written at write edge ``w`` enables the read after the fourth read
edge that follows (two synchronizer edges, the decode register and the
flag), one edge later than without the flag. It reaches ``rd_valid`` two read
edges after the fetch.

The cost in depth is one read period in the pointer round trip. A FIFO that
is written in every write cycle and read in every read cycle frees a place
after about six read periods and four write periods (fetch, read pointer,
its two synchronizer edges and decode register, plus the phase of each
clock), so it needs about ``(6 Tr + 4 Tw) / Tw`` places to run without a
stall. For the metadata FIFO (``group_clk`` to ``fit_clk``) that is 12 of its
16 places. The primitive, accept and write FIFOs are written far below one
word per cycle (one primitive in three ``fit_clk`` cycles, one accept in
1.35 us, at most 100 Mhits/s into 4,096 places), so the extra period costs
them nothing.

Every Gray decode (``gray_decode``, used by ``dc_fifo`` and ``gray_sync``) is
built in steps of four bits, and each XOR of a step is a module of its own
(``gray_xor``) that synthesis keeps. Left alone, synthesis shares the XORs of
a decode into one chain through the bits. Kept nets between the steps were
not enough in the whole design, where the 16-bit accept count decodes came
out eight LUT levels deep and were the slowest ``sys_clk`` path of a grade 8
layout of c4fbb8c (seed 6, 122.87 MHz). A 16-bit decode is now two LUT
levels deep, a 24-bit decode three, and each costs about twice the LUTs of
the chain. The latency of ``gray_sync`` is unchanged.

The four 24-bit event counts of the host side (``dispatched_to_fit``,
``dispatched_to_sys``, ``lost_to_sys`` and ``finished_to_sys``) also register
the first decode step (``DECODE_CYCLES`` of 2), so that no destination cycle
has more than two LUT levels. Their three-level decode into ``dst_count`` was
the slowest ``sys_clk`` path of a grade 7 place and route of the 381b41e
netlist (seed 2, 117.47 MHz, 2.12 ns of logic and 6.39 ns of routing). These
copies arrive one destination cycle later than those of the other
``gray_sync`` instances, and every user takes them from ``dst_count``, a
register. The Gray code, the synchronizer stages and the source reset hold are
the same in both forms, so the crossing rows and their bounds do not change.

A source reset clears the Gray word of ``gray_sync`` in one step, which can
change every bit at once, and a destination edge that falls inside the
routing skew of those bits would decode a value that the counter never held.
The source reset therefore also enters the destination through a
``reset_sync`` (``source_reset``), which holds the synchronizer and the copy
at zero from the moment the reset is asserted until three destination edges
after its release. The copy thus reads zero during the source reset and
resumes two edges later than its source. With the source reset tied low, as
for the event counts of the host, the chain is constant and synthesis
removes it. The bench ``tb-reset-gray-sync`` gives each Gray bit 0.45 ns more
routing delay than the one below it and asserts the source reset 300 times
at random instants. Without the hold, 148 of 1,477,060 copies were values the
counter never held, and with it none were. The bench and its planted copy
are also built with the decode in two cycles, with the same counts.

The 4,096-word write FIFO of the latency buffer (``write_fifo``, the
``dc_fifo`` scheme with the block RAM output register as its last read
stage) keeps its words in slices of four bits, each a 4,096 x 4 block RAM. Synthesis would otherwise place whole words in 512-word block RAMs
and select between eight of them after their outputs, which costs one LUT
level behind the slow block RAM output. The slices take 9 block RAMs instead
of 8.

The SOB slot, the commit file and the snapshots are not synchronized bit by
bit. Each is written together with a toggle or a Gray number and is then left
alone until the other side has taken it, so its bits never change while they
are sampled. The link settings are the one word that crosses bit by bit. They
change only on a register write, and the aligner compares them with the
settings of its eye search in every cycle, so a word torn in the crossing
restarts the search once more and is never used. The DELAYF cells' ``CFLAG`` outputs, which nextpnr sees as
unclocked, follow the ``link_clk`` register that moves the delay, so they
cross no clock.

Two block RAM crossings are not safe for every access. A channel map write
from the register bus that meets a merger read of the same channel can give
that one hit wrong coordinates, so the map should be loaded while the links
are idle. A histogram read that meets an increment of the same bin can return
a mixed count, so a histogram is read after its feed has stopped or is read
twice.

Yosys gives a ``bus_sync`` destination register the name of the shortest net
it drives. The settings flops of ``group_link`` and ``fit_link`` therefore
carry names from the units that use them (``merging.merger.finish_*``,
``fit_written`` or ``banks.*`` and so on), so their two rows could not tell
them from the other flops of those units by name. Each of these rows therefore
takes only arrivals whose net is driven straight from the held source word
(``hold`` of ``group_link`` or ``fit_link``), which feeds nothing but the
settings flops. The ``fit_link`` word goes into the two settings banks
(``setting_banks``) in ``fit_clk``, and the engines and seed units take their
settings from there. Any other ``sys_clk`` path into those units is an
unlisted crossing. For the same reason the reset patterns name both the chain flops
and the nets that the last flop of a chain is named after.
