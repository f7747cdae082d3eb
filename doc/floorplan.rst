Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Its 156 multipliers sit in three
rows of 52 (tile rows 10, 34 and 58, columns 4 to 119) and its 208 block RAMs
in four rows (22, 46, 70 and 82). The design uses 152 multipliers, 120 in the
eight fit engines (15 each) and 32 in the two seed units, so every multiplier
row is nearly full.

The pins fix the rest of the picture (doc/pins.rst). The SRAM is on the top
edge, port A on the right, port B on the left, links 0 and 1 on the right and
links 2 and 3 on the left (below the middle), and MDIO and the LEDs at the
bottom.

Multipliers
-----------

A fit engine is built around its multipliers, so where they go decides where
the engine goes. Left to the placer, an engine's 15 multipliers were spread
over all three rows and the engine was stretched across the die with them.
The middle of the die then needed about two thirds of its vertical wire and
the design did not route (runs/pnr_routing.md).

``flow/floorplan.py`` runs before placement and fixes each engine, and seed
unit 1, to a run of consecutive multipliers of one row:

.. list-table::
   :header-rows: 1

   * - Row
     - Left to right (columns)
     - Left free
   * - 10
     - engine 5 (4 to 35), engine 6 (36 to 70), seed unit 1 (73 to 106)
     - 6
   * - 34
     - engine 1 (4 to 35), engine 2 (36 to 70), engine 3 (73 to 105)
     - 7
   * - 58
     - engine 4 (4 to 35), engine 7 (36 to 70), engine 0 (73 to 105)
     - 7

Seed unit 0 takes the 20 multipliers left at the right end of the rows, 16 of
them. Of the logic, only the accept line's first register is constrained
(section Accept register below). The engines settle in bands about 12 rows high
around their row. The seed units and the latency buffer end up at the upper
right, the host side at the middle right, the grouper below the middle and the
links and the merger at the bottom.

Each engine and each seed unit takes the settings it uses into registers of
its own, and synthesis keeps both as modules of their own
(``flow/synth.sh``). Flattened, the eight engines shared every register and
LUT fed only by the settings, so
one copy drove all of them from wherever it was placed. On the grade 7 run of
ac4e387 the fit_clk path went from engine 4 through such a LUT into engine 7,
across the die.

A row holds three engines at most (45 of 52 multipliers), so one seed unit
has to be split between rows. With 12 multipliers an engine, four engines
would fit a row and the seed units would get a row of their own.

Regions for whole units were tried as well (runs/pnr_routing.md). The strict
legaliser of the static placer did not finish with them, and bands without
fixed multipliers routed no better than no floorplan.

The placer is nextpnr's heap placer. The static placer was used while the
design filled 84% to 87% of the logic cells, where the heap placer did not
legalise. At 77% the heap placer legalises, and it keeps the cells of a unit
together, while the static placer hands over to its legaliser at 10% overlap
and the legaliser moves cells of one small unit 40 to 90 columns apart.

Netlist for placement
---------------------

Two steps of ``flow/synth.sh`` shape the netlist for nextpnr. The placer puts
one set/reset net on each tile of eight registers, so registers with a
synchronous set or reset of their own hold tiles that nothing else can share.
A set or reset that drives fewer than 8 registers is therefore built as logic
(``dfflegalize -minsrst 8`` before the registers are mapped). It costs no
logic cells on this design, and the static placer's strict legaliser
finishes where it hung before at 87% of the logic cells.

nextpnr drives every constant input that it cannot fold into a cell from one
LUT. Before ``scripts/constant_pins.py``, that net reached 10,297 pins over
the whole die, most of them address bits of LUT RAMs shallower than 16 words
and the D inputs of the fit engines' carry cells. The script gives such an
address bit the signal of another address bit of the same RAM, on the read
and the write port, so that each word keeps a location of its own, and ties
high every carry input that the cell's function ignores. About 1,400 constant
pins are left, mostly multiplier mode pins and the carry cells that nextpnr
adds itself. The same script leaves open every carry output that nothing
reads. nextpnr adds a logic cell after the last carry cell of a chain whose
carry output has a net, even one without loads, and on 33bef17 that came to
2,240 logic cells (73,039 against 70,799 packed). The netlists that the
simulations read are written after this step.

Accept register
---------------

The accept line comes in on a fabric path from its pin to the first register
of ``line_sync`` in the decoder, and that path is held to ``accept_path`` of
``flow/io_budget.tsv`` (doc/clocks.rst). The placer does not know that
budget: on the grade 8 layout of 7a01763 it put the register 44 columns and
43 rows from the pin, 4.54 ns against 3.0 ns. ``flow/floorplan.py`` finds
the one register that the accept pin's input buffer feeds and fixes it on
the flip-flop site nearest the pin, X124/Y92 for the pin at X126/Y92 (V24).
The script stops with an error if the pin feeds any other cell.
