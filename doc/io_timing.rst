External interface timing
=========================

nextpnr times the paths inside the FPGA but not the board, so every external
interface gets a budget of its own here. A budget follows one launch and one
capture edge across the pins and the board and ends in a slack, and we work
it out at two corners. The fast corner takes every delay at its smallest, the
slow corner at its largest, so the fast corner decides hold and the slow
corner setup. Where two delays do not track each other (two clock outputs of
one PLL, the tristate and data registers of one bus), the spread between them
is a figure of its own and counts against both corners.

Few of the figures come from a datasheet that we have at hand, and none from
a measurement. Every figure therefore has a source in the tables below:

* design: fixed by our own RTL, constraints or PLL settings (periods, phases,
  tap counts).
* assumed: a typical figure for such parts, to be replaced by the board's
  datasheets and a measurement before bring-up.

No figure comes from a tool run. nextpnr's delay model was asked for the one
figure that it could give (the RGMII receive clock insertion), and its answer
is used only as the lower end of an assumed range, because the model gives
the global clock network no delay.

The figures and the slack expressions live in ``flow/io_budget.tsv``, and
``scripts/io_budget.py`` evaluates every expression at both corners. It fails
on a slack that is not positive, an unknown figure, a figure whose source is
neither ``design`` nor ``assumed`` (``nextpnr`` is also accepted, for figures
taken from a tool run), an interface without a budget and a line that does
not parse. ``make io-budget`` first feeds it ``tests/cases/io_budget_bad.tsv``,
which carries one fault of each kind and must be rejected with exactly those
kinds, and then the real data. It takes well under a second and runs in CI as
the check "interface timing budgets". The tables below are its output for the
data in this state of the repository.

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst slack, fast
     - Worst slack, slow
     - Result
   * - SRAM
     - 0.1 ns (read data hold)
     - 1.4 ns (read data setup)
     - met
   * - RGMII transmit, ports A and B
     - 0.35 ns
     - 0.1 ns
     - met
   * - RGMII receive, ports A and B
     - 0.45 ns (setup)
     - 0.25 ns (hold)
     - met
   * - LVDS links 0 to 3
     - 0.725 ns
     - 0.605 ns
     - met
   * - accept input
     - 7.8 ns
     - 4.3 ns
     - met
   * - experiment clock
     - 0.3 ns of jitter
     - 0.3 ns of jitter
     - met

SRAM
----

The SRAM runs on ``sys_clk`` at 125 MHz. Its clock ``sram_clk`` is
``sys_clk`` inverted and leaves through an ODDRX1F, so it reaches the SRAM half
a period (4 ns) after the address, controls and write data that leave with it
from their own I/O registers. Read data enters through IDDRX1F cells, and the
tristate control of every DQ pin is a register in its own I/O tile
(``tristate_register``), so the enable has the clock to pad of the data. Times
below count from the ``sys_clk`` edge on which an address leaves its I/O
register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast
     - Slow
     - Source
   * - ``sys_clk`` period
     - 8.0
     - 8.0
     - design
   * - I/O register clock to pad, LVCMOS25 fast slew (``io_tco``)
     - 3.0
     - 4.5
     - assumed
   * - clock to pad spread between the output and tristate registers of the SRAM pins, banks 0 and 1 (``io_skew``)
     - 0.5
     - 0.5
     - assumed
   * - output buffer turn-on after its tristate register, beyond the data clock to pad
     - 0.3
     - 0.3
     - assumed
   * - ``sys_clk`` skew between the I/O tiles of banks 0 and 1
     - 0.2
     - 0.2
     - assumed
   * - board trace, each way
     - 0.3
     - 0.6
     - assumed
   * - trace mismatch between ``sram_clk`` and any other SRAM signal
     - 0.2
     - 0.2
     - assumed
   * - SRAM input setup and hold (tS, tH)
     - 1.5, 0.5
     - 1.5, 0.5
     - assumed
   * - SRAM clock to data (tKQ), 166 MHz part fast, 133 MHz part slow
     - 3.5
     - 4.2
     - assumed
   * - SRAM data hold after clock (tKQX)
     - 1.5
     - 1.5
     - assumed
   * - SRAM clock to low impedance, minimum (tKQLZ)
     - 1.0
     - 1.0
     - assumed
   * - SRAM clock to high impedance, maximum (tKQHZ)
     - 3.5
     - 3.5
     - assumed
   * - IDDRX1F setup and hold to its internal clock
     - 0.3, 0.6
     - 0.3, 0.6
     - assumed
   * - fixed input delay, 26 DELAYF taps (``rx_delay``)
     - 0.55
     - 0.75
     - assumed

The outputs are the simple case. The SRAM edge comes 4 ns after our outputs
change, less the spread between our output registers and the trace mismatch,
and the outputs change again 4 ns after that edge. The first write after a
deselect has also to wait for its drivers to come on, which costs the
turn-on figure.

Read data leaves the SRAM tKQ after the edge that follows the read address,
which is 12 ns plus the clock path ``Tc = io_tco + trace + mismatch`` after
the launch, comes back over the trace and is sampled 24 ns after the launch.
For hold we take the clock path at its shortest (``io_tco + trace -
mismatch``). The next word starts tKQX after the edge at 20 ns plus ``Tc``.

.. list-table::
   :header-rows: 1

   * - Path
     - Fast
     - Slow
   * - address, control and write data, setup at the SRAM
     - 4.0 - 0.5 - 0.2 - 1.5 = 1.8
     - 1.8
   * - address, control and write data, hold at the SRAM
     - 4.0 - 0.5 - 0.2 - 0.5 = 2.8
     - 2.8
   * - first write data after a deselect, setup at the SRAM
     - 4.0 - 0.5 - 0.3 - 0.2 - 1.5 = 1.5
     - 1.5
   * - read data, setup at the FPGA
     - 12 - 3.5 - 3.5 - 0.3 - 0.3 - 0.2 = 4.2
     - 12 - 5.3 - 4.2 - 0.6 - 0.3 - 0.2 = 1.4
   * - read data, hold at the FPGA
     - 3.1 + 1.5 + 0.3 - 4.0 - 0.6 - 0.2 = 0.1
     - 4.9 + 1.5 + 0.6 - 4.0 - 0.6 - 0.2 = 2.2
   * - bus turn from a read to a write, one deselect between
     - 12 - 0.5 - 0.2 - 3.5 - 2 x 0.3 = 7.2
     - 12 - 0.5 - 0.2 - 3.5 - 2 x 0.6 = 6.6
   * - bus turn from a write to a read, one deselect between
     - 4.0 - 0.5 - 0.2 + 1.0 = 4.3
     - 4.3

The read hold of 0.1 ns at the fast corner is the weakest SRAM path. It rests
on the assumed IDDRX1F hold and clock skew, and an input delay on the DQ pins
(DELAYG) would move the window if the board shows that it is needed.

Bus turns
~~~~~~~~~

At a bus turn the question is not setup or hold but whether both sides drive
DQ at once. We count a driver's last level on the line until one trace delay
after it lets go, because that is when the other end sees it go.

Take a read launched at 0 and a write in the next cycle but one, with a
deselect between. The SRAM drives the read data from tKQLZ after its edge at
12 ns plus ``Tc`` and lets go at most tKQHZ after the next edge, at 20 ns
plus ``Tc`` plus 3.5 ns. At the slow corner that is 20 + 5.3 + 3.5 = 28.8 ns,
and its level leaves the line 0.6 ns later, at 29.4 ns. The write launched
at 16 ns puts its data on the pins two cycles later, and our tristate
registers turn on at 32 ns plus their clock to pad, which is at least
``io_tco - io_skew`` = 4.0 ns at that corner, so at 36.0 ns. The slack is
6.6 ns. Without the deselect the write would come 8 ns earlier and the slack
would be 6.6 - 8 = -1.4 ns, so we would drive against the SRAM for up to
1.4 ns at every such turn. The controller therefore never issues a write
right after a read.

The other turn is a write launched at 0, a deselect and a read launched at
16 ns. Our drivers let go at 24 ns plus at most ``io_tco + io_skew``, and the
SRAM comes on tKQLZ after its edge at 28 ns plus ``Tc``. Both sides carry the
same clock to pad, so only the spreads remain: 4.0 - 0.5 - 0.2 + 1.0 = 4.3 ns.
Without the deselect the SRAM would come on 8 ns earlier, at -3.7 ns.

The ZBT model of the testbenches (``zbt_sram.h``) applies the same figures.
It knows the SRAM's drive window from its clock edges and ours from the
tristate control, and reports any overlap at the corner that it simulates.
Its corners are the fast and slow ones above, a typical one, and two mixed
ones that put the tristate registers 0.5 ns early (``early_enable``, worst
for a read followed by a write) or late (``late_enable``, worst for a write
followed by a read) against ``sram_clk``.

RGMII transmit
--------------

Both ports send TXD and TX_CTL from ODDRX1F cells on ``sys_clk`` and TXC from
an ODDRX1F on ``sys_clk90``, so the clock edge falls 2 ns into each 4 ns data
half at our pins. The PHY must add no transmit delay of its own (``doc/interface.rst``),
and it then needs the setup and hold of a receiver whose clock was delayed at
the source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast
     - Slow
     - Source
   * - half period, one nibble
     - 4.0
     - 4.0
     - design
   * - TXC offset (``sys_clk90``, 1.25 VCO periods of 1.6 ns)
     - 2.0
     - 2.0
     - design
   * - phase error between ``sys_pll`` CLKOS and CLKOP at the I/O tiles, with their global networks
     - 0.2
     - 0.3
     - assumed
   * - clock to pad spread between the ODDRX1F outputs of one port
     - 0.2
     - 0.3
     - assumed
   * - duty cycle distortion of a DDR output
     - 0.15
     - 0.2
     - assumed
   * - trace mismatch within one port
     - 0.1
     - 0.1
     - assumed
   * - PHY setup and hold (RGMII TsetupR, TholdR)
     - 1.0, 1.0
     - 1.0, 1.0
     - assumed

.. list-table::
   :header-rows: 1

   * - Path
     - Fast
     - Slow
   * - TXD and TX_CTL setup at the PHY
     - 2.0 - 0.2 - 0.2 - 0.15 - 0.1 - 1.0 = 0.35
     - 2.0 - 0.3 - 0.3 - 0.2 - 0.1 - 1.0 = 0.1
   * - TXD and TX_CTL hold at the PHY
     - 4.0 - 2.0 - 0.2 - 0.2 - 0.15 - 0.1 - 1.0 = 0.35
     - 0.1

The margin is thin because the PHY's own window takes 2 ns of the 4 ns
nibble. Should the PHY figures be worse, the phase of ``sys_clk90`` cannot
help, since setup and hold are equal now.

RGMII receive
-------------

The PHY adds its receive clock delay (RGMII-ID), so at our pins the data is
valid from TsetupT before to TholdT after each RXC edge. We sample with
IDDRX1F cells clocked by RXC through the primary clock network. The receive
clock therefore reaches the input cells later than the data by the clock's
insertion delay, less the short path of the data pin to its input cell, which
moves the sampling point towards the end of the window. A DELAYF with a fixed
26 taps on every RXD and RX_CTL pin moves it back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast
     - Slow
     - Source
   * - data valid before RXC at our pins (RGMII TsetupT, source delay)
     - 1.2
     - 1.2
     - assumed
   * - data valid after RXC at our pins (RGMII TholdT, source delay)
     - 1.2
     - 1.2
     - assumed
   * - RXC pin to the IDDRX1F clock, less data pin to the IDDRX1F (``rx_insertion``)
     - 0.2
     - 1.0
     - assumed
   * - trace mismatch within one port
     - 0.1
     - 0.1
     - assumed
   * - IDDRX1F setup and hold to its internal clock
     - 0.3, 0.6
     - 0.3, 0.6
     - assumed
   * - fixed input delay, 26 DELAYF taps (``rx_delay``)
     - 0.55
     - 0.75
     - assumed

We asked nextpnr-ecp5 for this delay in a separate run of a small design
with only the port A receive pins (grades 8 and 6, routed delays queried in
a ``--post-route`` script, not kept in the repository). Its model gives
0.25 ns from the RXC pad to the global buffer, 0.05 ns from a data pad to
its input cell and no delay at all on the global network. We use that 0.2 ns
as the fast end. The slow end of 1.0 ns is our assumption for the global
network that the model leaves out.

.. list-table::
   :header-rows: 1

   * - Path
     - Fast
     - Slow
   * - RXD and RX_CTL setup at the IDDRX1F
     - 1.2 + 0.2 - 0.55 - 0.1 - 0.3 = 0.45
     - 1.2 + 1.0 - 0.75 - 0.1 - 0.3 = 1.05
   * - RXD and RX_CTL hold at the IDDRX1F
     - 1.2 - 0.2 + 0.55 - 0.1 - 0.6 = 0.85
     - 1.2 - 1.0 + 0.75 - 0.1 - 0.6 = 0.25

Without the delay the hold was 1.2 - 1.0 - 0.1 - 0.6 = -0.5 ns at the slow
end, positive only while the insertion delay stays below 0.5 ns. The setup
side had 1.0 ns or more to spare, so 26 taps take about 0.65 ns of it. The
tap delay is not calibrated, so we allow 0.55 to 0.75 ns for it. The
insertion delay is the weakest figure here and should be measured on the
first board. A PHY that adds no receive delay would need a different tap
count and changes the receive timing that ``doc/interface.rst`` specifies.

LVDS hit links
--------------

Each lane passes a DELAYF before its IDDRX2F, and the eye search of the
receiver (``doc/link.rst``) finds the eye edges in steps of four taps. A lane
that sees both edges of its bit is set in their middle, and one that sees a
single edge is set the eye offset (``0x704``, 62 taps by default) away from
it. We take the DELAYF step as 25 ps with 20% either way, because it is not
calibrated, and budget the default offset. The eye at the pins is the bit time less
the transmitter's jitter and duty distortion and the channel's ISI.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast
     - Slow
     - Source
   * - bit time at 320 Mb/s
     - 3.125
     - 3.125
     - design
   * - DELAYF step
     - 0.020
     - 0.030
     - assumed
   * - taps from the eye edge to the sampling point (offset default), fallback tap, last tap of the search
     - 62, 64, 124
     - 62, 64, 124
     - design
   * - edge position error
     - 2 taps
     - 2 taps
     - design
   * - transmitter jitter, duty distortion and ISI, peak to peak
     - 0.6
     - 0.7
     - assumed
   * - IDDRX2F setup plus hold at the edge clock
     - 0.25
     - 0.3
     - assumed
   * - drift of the lane delays after the search (voltage, temperature)
     - 0.05
     - 0.1
     - assumed
   * - lane to lane skew at the connector
     - 3.125
     - 3.125
     - assumed
   * - lane offset range, bits later than lane 3 (the smaller side)
     - 3
     - 3
     - design

The sampling point must stay half the jitter, half the sampling window and
the drift away from both eye edges. When no edge is found, the lane sits at
tap 64 and must keep that distance from both ends of the scanned range, which
then lie inside the eye. For the deskew, the connector skew and the largest
difference of two lane delays (124 taps) must fit in the three bits by which
a lane may be later than lane 3.

.. list-table::
   :header-rows: 1

   * - Path
     - Fast
     - Slow
   * - sampling point to the eye edge that the search found
     - 1.24 - 0.04 - 0.3 - 0.125 - 0.05 = 0.725
     - 1.86 - 0.06 - 0.35 - 0.15 - 0.1 = 1.2
   * - sampling point to the far eye edge
     - 3.125 - 1.24 - 0.04 - 0.3 - 0.125 - 0.05 = 1.37
     - 3.125 - 1.86 - 0.06 - 0.35 - 0.15 - 0.1 = 0.605
   * - sampling point in the middle of two edges to either edge
     - 1.5625 - 0.04 - 0.3 - 0.125 - 0.05 = 1.0475
     - 1.5625 - 0.06 - 0.35 - 0.15 - 0.1 = 0.9025
   * - fallback tap to the scanned range, no edge found
     - min(1.28, 1.2) - 0.125 - 0.05 = 1.025
     - min(1.92, 1.8) - 0.15 - 0.1 = 1.55
   * - lane deskew range against skew and lane delay difference
     - 9.375 - 3.125 - 2.48 = 3.77
     - 9.375 - 3.125 - 3.72 = 2.53

The slow corner's far edge is the smallest margin. A step above 30 ps would
eat it for a lane that sees one edge, while a lane that sees both is set in
their middle at any step. At 30 ps the bit is 104 taps, so a lane sees both
edges when its first one lies below tap 20. For a step outside this range
the offset is set to half a bit in taps (hit link receiver, section Eye
search).

Accept input
------------

The accept line is sampled with ``exp_clk`` through two flip-flops in the
fabric. A budget needs a known phase between the accept bit and the
experiment clock, so we propose, together with the accept frame format, that
the trigger side changes the bit on the falling edge of its 40 MHz clock.
This is an assumption until the trigger side confirms it. ``exp_clk`` comes
from ``exp_pll`` with its feedback on CLKOP, so its edge at the flip-flop
follows the clock at the pin within the PLL's static phase error.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast
     - Slow
     - Source
   * - experiment clock period
     - 25.0
     - 25.0
     - design
   * - accept bit change after the rising clock edge at the trigger side
     - 12.5
     - 12.5
     - assumed
   * - duty cycle error of the experiment clock and clock to out at the trigger side
     - 2.0
     - 3.0
     - assumed
   * - skew between the experiment clock and accept pairs, cable and board
     - 1.0
     - 1.0
     - assumed
   * - ``exp_clk`` at the flip-flop against the clock at its pin
     - 0.5
     - 1.0
     - assumed
   * - accept pin to the first flip-flop
     - 1.0
     - 3.0
     - assumed
   * - fabric flip-flop setup and hold
     - 0.2, 0.2
     - 0.2, 0.2
     - assumed

.. list-table::
   :header-rows: 1

   * - Path
     - Fast
     - Slow
   * - accept bit setup at the first flip-flop
     - 25 - 12.5 - 2.0 - 1.0 - 1.0 - 0.5 - 0.2 = 7.8
     - 25 - 12.5 - 3.0 - 1.0 - 3.0 - 1.0 - 0.2 = 4.3
   * - accept bit hold at the first flip-flop, shortest pin path
     - 12.5 - 2.0 - 1.0 + 1.0 - 0.5 - 0.2 = 9.8
     - 12.5 - 3.0 - 1.0 + 1.0 - 1.0 - 0.2 = 8.3

If the trigger side changed the bit on the rising edge instead, the bit would
change within a few nanoseconds of our sampling edge and no budget could be
met. The two flip-flops would then still keep metastability out, but bits
would be lost.

Experiment clock
----------------

The 40 MHz experiment clock is the reference of ``exp_pll`` (CLKI_DIV 1,
VCO 600 MHz, ``doc/clocks.rst``). Its budget is the PLL's input range and
jitter tolerance, both assumed from typical ECP5 PLL figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Slack
   * - input period jitter against the PLL tolerance
     - 0.4 (tolerance, assumed) - 0.1 (experiment clock, assumed)
     - 0.3 ns
   * - phase detector above its lowest frequency
     - 40 - 10 (assumed)
     - 30 MHz
   * - phase detector below its highest frequency
     - 400 (assumed) - 40
     - 360 MHz
   * - VCO within its range
     - 600 - 400 and 800 - 600 (both limits assumed)
     - 200 MHz each

What is not covered
-------------------

The budgets rest on assumed figures throughout, and none of them has been
compared with a board. They leave out simultaneous switching noise on the 36
DQ pins, signal integrity beyond the trace delays, the SRAM clock's own
jitter, and the MDIO and PHY reset pins, which are slow enough not to need a
budget. The 25 MHz oscillator input only feeds ``sys_pll`` and has the same
kind of budget as the experiment clock, which is not written out.
