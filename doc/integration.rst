QUABBIN-RXDSP integration notes
===============================

``rxdsp`` is a hard block of 2778.615 x 1852.41 um on sky130hd, with nine
kit SRAMs inside, one supply pair (VPWR and VGND) on met5 and two
asynchronous clocks: ``clk_sym`` at 104 MHz for the sample and symbol
streams and ``clk_reg`` at 25 MHz for the register port. It is delivered as
the folder that ``make handoff`` writes, build/rxdsp/handoff/. These notes
give what the chip needs from the block and what the block needs from the
chip.

The block is version 1.4: a logic and hold ECO of version 1.3's layout
(runs record "Version 1.4: configuration at the next edge, shift-mode
hold"). Version 1.3 is 1.0's routed database with the clock trunk
mended in three ECOs (versions 1.1 to 1.3). Version 1.4 changes the adaptation unit's due
logic, so that every field of a configuration write acts from the next
edge, and mends hold in the shift mode between ``clk_reg`` and ``clk_sym``.
It adds 284 cells (one register, the copied logic with its input and
repair buffers, and 90 delay cells), removes 54 and sizes 12. Sign-off's
[frozen] check, against 1.0's final DEF, confirms that ports, pins, pin
order, outline, clock tree and the placement of every other cell are
unchanged; each changed cell is named in signoff/rxdsp_eco.toml. The
pins, supply and integration rules below therefore hold for versions 1.0
to 1.4; the scan chains are 1.4's. The hand-off set is written from 1.4's
database. Run U, the release build of 1.4 on a fresh clone of commit
9789102 from an empty build folder, gives its sign-off figures: setup
+0.102 ns at ss_100C_1v60, hold +0.097 ns, 280.0 mW, 14.0 mV (0.78%) of
drop, insertion 4.216 ns and skew 0.576 ns at ss. The tables below are
from run U unless they name another run. A table or paragraph that names
run H (commit 2421640) refers to an earlier layout with the tool's clock
tree, one that names run L (commit 878fcf0) to 1.0's layout, one that
names run P (commit 575d140) to 1.2's, and one that names run R (commit
0bcd9de) to 1.3's.

Hand-off set
------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - rxdsp.gds
     - layout, merged with the layouts of the nine SRAMs
   * - rxdsp.def
     - routed layout
   * - rxdsp.lef
     - abstract: size, signal pins, supply pins, obstructions
   * - rxdsp.v
     - netlist without supply connections, fill, taps and end caps
   * - rxdsp_pg.v
     - netlist with VPWR and VGND, taps and end caps, without fill
   * - lib/rxdsp_CORNER.lib
     - timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - spef/rxdsp_CORNER.spef
     - parasitics, with the kit's maximum, nominal and minimum extraction
       rules at those corners
   * - sdc/rxdsp_MODE_CORNER.sdc
     - constraints of the modes func and shift at each corner
   * - pins.rst
     - the pin table below
   * - grade/grade_setup.tcl
     - grade set-up script
   * - README
     - sizes and sha256 sums of the files, the commit and database they
       were written from, and how to run the grade set-up

The timing views are written in one session per corner from the routed
database, on the ECO stage's extraction of that corner, which is made by OpenROAD
with the kit's rules and contact resistance as sign-off makes it; the SPEF
files are that extraction. The
SDC files are written from flow/constraints with every value resolved: the
reference registers of the port budgets, the grade derates of the corner and
the SRAM instance derates are written out, and nothing outside the kit's
Liberty is read. There is one file per corner because the derates and the
reference register depend on the corner. Read back on run H's routed layout,
they give the same worst slacks and port slacks as flow/constraints in both
modes at ss_100C_1v60 and ff_n40C_1v95.

``rxdsp_pg.v`` keeps the 38,161 tap cells, which the kit's Liberty does not
describe, so a timing tool reads them as empty boxes. ``rxdsp.v`` holds
130,096 instances and ``rxdsp_pg.v`` 171,725, the nine SRAMs included
(``make handoff-check`` of run U).

Abstract
--------

The LEF abstract has the block's size, every pin of the DEF as placed, with
its layer and the antenna areas of its net, and an obstruction over the
whole block on nwell, pwell, li1 and met1 to met5. The block's cells use
li1, its routes run on met1 to met5 and its supply straps on met4 and met5,
so the chip must not route over it. The block is placed as drawn (R0), since
the pin table and the clock pins assume that orientation.

``make handoff`` fails when the abstract misses a pin of the DEF, a supply
pin or an obstruction on a routing layer. On run H's abstract, a test top
with one port for each signal pin routed to all 97 pins without a marker
and without a wire entering the block.

Pins
----

Positions are those of the pin centres in um from the block's lower-left
corner, taken along the edge (y on the west and east edges, x on the south
and north edges). The table is written by flow/pin_table.py from 1.0's
final DEF, and ``make handoff`` writes the same table to pins.rst (run
U's pins.rst, written from 1.4's DEF, holds every row below; the pins are
1.0's, which [frozen] keeps). Signal pins are
0.3 um wide on met3 and met4 and 0.14 um on met2. Where a bus has bits on
two layers, each layer has a row. Bits that share a range with other ports
are interleaved, and the LEF gives the position of each bit.

.. Written by flow/pin_table.py from build/rxdsp/final/rxdsp.def.

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - direction
     - layer
     - pin (um)
     - position along the edge (um)
   * - west
     - ``clk_sym``
     - input
     - met5
     - 2.5 x 1.6
     - 100.30
   * - west
     - ``VPWR (25 pins)``
     - inout
     - met5
     - 8 x 3.2
     - 125.93 to 1781.93, pitch 69.00
   * - west
     - ``VGND (25 pins)``
     - inout
     - met5
     - 8 x 3.2
     - 160.43 to 1816.43, pitch 69.00
   * - west
     - ``rst_sym_n``
     - input
     - met3
     - 0.8 x 0.3
     - 264.86
   * - west
     - ``adc_data[9:0]``
     - input
     - met3
     - 0.8 x 0.3
     - 266.22 to 278.46, bit 9 first
   * - west
     - ``test_mode``
     - input
     - met3
     - 0.8 x 0.3
     - 727.26
   * - west
     - ``scan_in[7:0]``
     - input
     - met3
     - 0.8 x 0.3
     - 728.62 to 1125.74, bits interleaved with other ports
   * - west
     - ``scan_out[7:0]``
     - output
     - met3
     - 0.8 x 0.3
     - 944.86 to 957.10, bits interleaved with other ports
   * - west
     - ``scan_en``
     - input
     - met3
     - 0.8 x 0.3
     - 1000.62
   * - south
     - ``VGND (40 pins)``
     - inout
     - met5
     - 8 x 8
     - 57.90 to 2748.90, pitch 69.00, 59.18 inside the edge
   * - south
     - ``VPWR (39 pins)``
     - inout
     - met5
     - 8 x 8
     - 67.60 to 2689.60, pitch 69.00, 68.88 inside the edge
   * - south
     - ``ted_valid``
     - output
     - met2
     - 0.14 x 0.485
     - 224.71
   * - south
     - ``ted_err[11:7,5:4,2:1]``
     - output
     - met2
     - 0.14 x 0.485
     - 225.63 to 238.51, bits interleaved with other ports
   * - south
     - ``ted_err[6,3,0]``
     - output
     - met4
     - 0.3 x 0.8
     - 235.06 to 238.74, bit 6 first
   * - east
     - ``VPWR (25 pins)``
     - inout
     - met5
     - 8 x 3.2
     - 125.93 to 1781.93, pitch 69.00
   * - east
     - ``VGND (25 pins)``
     - inout
     - met5
     - 8 x 3.2
     - 160.43 to 1816.43, pitch 69.00
   * - east
     - ``rst_reg_n``
     - input
     - met3
     - 0.8 x 0.3
     - 746.30
   * - east
     - ``clk_reg``
     - input
     - met5
     - 2.5 x 1.6
     - 763.30
   * - east
     - ``reg_wdata[15:0]``
     - input
     - met3
     - 0.8 x 0.3
     - 1000.62 to 1060.46, bits interleaved with other ports
   * - east
     - ``reg_addr[11:0]``
     - input
     - met3
     - 0.8 x 0.3
     - 1003.34 to 1044.14, bits interleaved with other ports
   * - east
     - ``reg_rdata[15:0]``
     - output
     - met3
     - 0.8 x 0.3
     - 1018.30 to 1059.10, bits interleaved with other ports
   * - east
     - ``reg_wr``
     - input
     - met3
     - 0.8 x 0.3
     - 1056.38
   * - east
     - ``reg_ack``
     - output
     - met3
     - 0.8 x 0.3
     - 1064.54
   * - east
     - ``reg_req``
     - input
     - met3
     - 0.8 x 0.3
     - 1067.26
   * - north
     - ``VGND (40 pins)``
     - inout
     - met5
     - 8 x 8
     - 57.90 to 2748.90, pitch 69.00, 10.31 inside the edge
   * - north
     - ``VPWR (39 pins)``
     - inout
     - met5
     - 8 x 8
     - 67.60 to 2689.60, pitch 69.00, 20.01 inside the edge
   * - north
     - ``rx_sym[0]``
     - output
     - met4
     - 0.3 x 0.8
     - 1127.46
   * - north
     - ``rx_sym[1]``
     - output
     - met2
     - 0.14 x 0.485
     - 1135.51
   * - north
     - ``tx_sym[1:0]``
     - input
     - met4
     - 0.3 x 0.8
     - 1142.18 to 1145.86, bit 0 first
   * - north
     - ``rx_valid``
     - output
     - met2
     - 0.14 x 0.485
     - 1153.91

Supply
------

The block has one supply pair. The SRAMs' vccd1 and vssd1 are joined to
VPWR and VGND inside. The supply pins are all on met5:

- on the west and east edges, one pin 8 x 3.2 um at the end of every met5
  strap, 25 per net on each edge, 69 um apart,
- on the north and south edges, 8 x 8 um squares over the core ring,
  69 um apart: VGND 10.3 um inside the north edge and 59.2 um inside the
  south edge, VPWR 20.0 and 68.9 um inside.

The abstract obstructs met5 over the whole block, so the chip's grid joins
the block at the pins on the west and east edges, where it meets the end
of every strap. The north and south pins lie inside the obstruction, and the
VPWR ones behind the VGND ring. Sign-off's drop analysis takes all 258 pin
shapes as ideal sources and finds 14.0 mV (0.78%) on each rail. Fed at the
50 west and east pins of each net alone (``make edge-drop`` on run U's
layout), the block drops 14.9 mV (0.83%) at 280.0 mW with 8 mW a SRAM. The limit of 2% is
shared with the chip's grid, which then has 1.2 points of the supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func
     - period, shift
     - sinks
   * - ``clk_sym``
     - west edge, met5, y = 100.30 um
     - 9.615 ns
     - 40 ns
     - 9,314 flops and 18 SRAM clock pins
   * - ``clk_reg``
     - east edge, met5, y = 763.30 um
     - 40 ns
     - 40 ns
     - 104 flops of the register port and a lockup latch

The clocks are asynchronous. Each has its own tree from its pin. The port
budgets count from the mean clock arrival at the port registers, so the AFE
balances its launch and capture against the mean arrival in the first table
below.

.. list-table:: Arrival at the reference register of the port budgets, midway
   between early and late, on run U's released database: the register
   nearest the mean arrival that sign-off's constraints name, timed by the
   layout tool on the ECO stage's extraction, which is sign-off's
   (``make clock-report`` on run U's build)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_sym``
     - 3.627 ns
     - 1.973 ns
     - 1.357 ns
   * - ``clk_reg``
     - 1.007 ns
     - 0.547 ns
     - 0.371 ns

.. list-table:: Late arrival (minimum / mean / maximum, ns) with the grade
   derates and a buf_4 driving the clock pin, from ``make clock-report``
   on run U's released database
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - SRAM clock pins
     - all sinks
   * - ``clk_sym``
     - ss_100C_1v60
     - 3.805 / 3.887 / 4.150
     - 3.744 / 3.956 / 4.164
     - 3.640 / 3.934 / 4.216
   * - ``clk_sym``
     - tt_025C_1v80
     - 2.013 / 2.060 / 2.208
     - 1.974 / 2.084 / 2.183
     - 1.925 / 2.072 / 2.208
   * - ``clk_sym``
     - ff_n40C_1v95
     - 1.388 / 1.419 / 1.519
     - 1.361 / 1.430 / 1.494
     - 1.327 / 1.424 / 1.519
   * - ``clk_reg``
     - ss_100C_1v60
     - 1.024 / 1.097 / 1.113
     -
     - 1.024 / 1.088 / 1.113
   * - ``clk_reg``
     - tt_025C_1v80
     - 0.536 / 0.578 / 0.589
     -
     - 0.536 / 0.573 / 0.589
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.361 / 0.393 / 0.401
     -
     - 0.361 / 0.389 / 0.401

The clock report counts as port registers those in the fan-out of an input
or the fan-in of an output (45 on ``clk_sym``, 49 on ``clk_reg``). The
timing views give the same tree without derates and without the port
driver. At the smallest input slew of their clock-tree tables (run U's
views, minimum and maximum paths, rising and falling edges) they span
2.873 to 3.382 ns at ss, 1.631 to 1.911 ns at tt and 1.129 to 1.324 ns at
ff for ``clk_sym``, and 0.679 to 0.785, 0.382 to 0.450 and 0.262 to 0.310
ns for ``clk_reg``.

Port budgets
------------

The budgets below are those of flow/constraints, which signoff/rxdsp.toml
and the locked limits hold the block to. An input delay is the time after
the clock edge, as the port registers see it at the mean arrival, at which
the data reach the pin. An output delay is the time the chip needs after
that edge. Every port is driven by a sky130_fd_sc_hd__buf_4 and loaded with
15 fF. The data transition limit is 0.75 ns and the clock limit 0.40 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - max
     - min
     - modes
   * - ``adc_data``
     - ``clk_sym``
     - input
     - 3.4 ns
     - 0
     - both
   * - ``tx_sym``
     - ``clk_sym``
     - input
     - 4.3 ns
     - 0
     - both
   * - ``rx_sym``, ``rx_valid``
     - ``clk_sym``
     - output
     - 4.3 ns
     - 0
     - both
   * - ``ted_err``, ``ted_valid``
     - ``clk_sym``
     - output
     - 3.8 ns
     - 0
     - both
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - input
     - 18.0 ns
     - 0
     - both
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - output
     - 18.0 ns
     - 0
     - both
   * - ``scan_in[3]``
     - ``clk_reg``
     - input
     - 4.0 ns
     - 0
     - both
   * - ``scan_in`` (the others)
     - ``clk_sym``
     - input
     - 4.0 ns
     - 0
     - both
   * - ``scan_out``
     - ``clk_sym``
     - output
     - 4.0 ns
     - 0
     - both
   * - ``scan_en``
     - ``clk_sym``
     - input
     - 4.0 ns
     - 0
     - shift (held at 0 in func)
   * - ``rst_sym_n``, ``rst_reg_n``
     - none
     - input
     - 9.615 ns to every flop, clock latency ignored
     - no hold check
     - both
   * - ``test_mode``
     - none
     - input
     - static
     -
     - 0 in func, 1 in shift

Each scan input is timed against the clock of its chain's first flop:
``scan_in[3]`` against ``clk_reg``, because chain 3 starts on register port
flops, and the others against ``clk_sym``. In the shift mode the tester
drives both clock pins from one clock, so every path between ``clk_reg`` and
``clk_sym`` is timed for setup and hold, the scan paths and the register
port's capture paths included. Only the functional mode treats the two
clocks as asynchronous.

Timing views at the top
~~~~~~~~~~~~~~~~~~~~~~~

The setup and hold checks of the timing views include the grade's derates,
but their delay arcs (clock to output and the clock tree paths) do not. The
top must therefore set the grade's cell derates on the block instance, as
the SDC of the same corner sets them for the whole design (late 1.134 at
ss_100C_1v60 and 1.05 at the others, early 0.95). The views leave out the
internal path exceptions with ``-to``, which are the crossings between the
two clocks. Each clock-to-output arc comes in two timing groups, the early
delays in the one with an ``sdf_cond`` and the late delays in the other, so
a reader must take the smaller of the two for hold and the larger for
setup, as the layout tool's timer does.

.. list-table:: Run H's views against flat timing of the routed netlist with
   its SPEF and the same port delays: worst slack difference of the view
   (positive is optimistic)
   :header-rows: 1

   * - corner
     - inputs, setup and hold
     - outputs, no derate on the block
     - outputs, block derated
   * - ss_100C_1v60
     - 0.000 ns
     - +0.656 ns setup, +0.246 ns hold
     - -0.016 ns
   * - tt_025C_1v80
     - 0.000 ns
     - +0.137 ns setup, +0.133 ns hold
     - +0.001 ns
   * - ff_n40C_1v95
     - 0.000 ns
     - +0.091 ns setup, +0.089 ns hold
     - -0.001 ns

Resets and sequencing
---------------------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer on its own clock, so the clock of
a domain must run for its reset to be released. In test mode the flops'
asynchronous resets come straight from the pins. At power-up ``rst_reg_n``
must be asserted before ``rst_sym_n`` is first released. After that the
domains may be reset in any order and alone. ``clk_reg`` may be stopped while
``rst_reg_n`` is held low. The specification (section "Resets and clocks") and
the interface notes (section "Resets at the register port") give the
outcome of every overlap.

.. list-table::
   :header-rows: 1

   * - domain
     - reset
     - while asserted
     - after release
   * - symbol
     - ``rst_sym_n``
     - every coefficient, offset and configuration register at its reset
       value, ``rx_valid`` and ``ted_valid`` low, ``rx_sym`` and ``ted_err``
       0, ``adc_data`` and ``tx_sym`` ignored, register requests held
     - ``rx_valid`` rises 79 ``clk_sym`` edges after the first edge at
       which the synchronizer samples the reset high, and a held register
       request is carried out once
   * - register
     - ``rst_reg_n``
     - ``reg_ack`` and ``reg_rdata`` 0 and ``reg_req`` ignored, while an
       access already forwarded completes in the symbol domain without an
       acknowledge
     - ``reg_req`` is taken from the third ``clk_reg`` edge after the
       release (the first in test mode)

The symbol domain runs at a fixed latency. The sample on ``adc_data`` at
edge k leaves on ``rx_sym`` after edge k + 80.

Register port
-------------

The register port is a four-phase level handshake on ``clk_reg``:
``reg_req`` with ``reg_wr``, a 12-bit ``reg_addr`` and 16-bit ``reg_wdata``
held while it is high, answered by ``reg_ack`` and, after a read,
``reg_rdata``. ``reg_ack`` rises after the eighth or ninth ``clk_reg`` edge
from the one that samples the request, whatever the phase between the
clocks. The handshake and the register map are in the interface notes
(sections "Register port handshake" and "Register map").

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - 104 MHz and 25 MHz
   * - shift
     - 1
     - timed input, shift and capture
     - both 25 MHz

All 9,418 flops are scan flops (sky130_fd_sc_hd__sdfrtp and sdfxtp), in
eight chains from ``scan_in[c]`` to ``scan_out[c]``, stitched by placement.
None inverts.

.. list-table:: Scan chains of version 1.4's routed netlist (``make
   scan-shift`` in CI on a fresh clone of c71def2; 1.4 took the adaptation
   unit's five due registers out of chain 7 and put ``broadcast_valid`` in
   the place of one)
   :header-rows: 1

   * - chain
     - flops
     - clocks
   * - 0, 1
     - 1,177 each
     - ``clk_sym``
   * - 2, 4, 5, 6
     - 1,178 each
     - ``clk_sym``
   * - 7
     - 1,174
     - ``clk_sym``
   * - 3
     - 1,178
     - the 104 ``clk_reg`` flops first, then the lockup latch
       ``scan_lockup_3`` (sky130_fd_sc_hd__dlxtn_1 on ``clk_reg``), then
       ``clk_sym`` flops

With ``test_mode`` high the resets reach the flops straight from the pins
and both reset pins must be held high to shift. The clock gates
(sky130_fd_sc_hd__sdlclkp, 13 in the RTL and 577 copies made by the clock
tree) are all open while ``scan_en`` is high, and
``scan_en`` reaches the flops through a buffered tree. The chains were
shifted in the gate-level bench with both clock pins driven from one
tester clock, 256 bits through each chain (``make scan-shift``), and the
chain structure is checked on the routed netlist by checks/scan_chains.py.

Power and drop
--------------

.. list-table:: Power over the workload test (138 us at 9.615 ns, mode
   func, tt_025C_1v80) and static drop, from run U's record sign-off run
   (the instance table of its power check, grouped as it groups them)
   :header-rows: 1

   * - item
     - run U
   * - total
     - 280.0 mW, 156 mA through each of VPWR and VGND at 1.8 V
   * - standard cells
     - 172.2 mW (clock 51.8, sequential 54.0, combinational and the rest
       66.4)
   * - SRAMs by Liberty
     - 35.8 mW, 3.9 to 4.0 mW each
   * - SRAMs by assumption
     - 72 mW, 8 mW each
   * - static drop, worse rail
     - 14.0 mV (0.78%), limit 2%

Run J, the same design with the tool's clock tree, drew 258.0 mW, 30.6 mW of
it in the clock. The designed tree drives its trunk on met4 and met5 at
double width through 1,287 clock buffers and inverters and 577 gate copies,
which costs about 21 mW more. The trunk stages of versions 1.2 and 1.3
and the ECO of 1.4 move the clock power little (run L, 1.0: 51.6 mW; run
P, 1.2: 51.7 mW; run R, 1.3: 51.7 mW; run U, 1.4: 51.8 mW).

Sign-off counts each SRAM at its Liberty power plus the 8 mW per macro that
the locked limits state, 12 mW in all, and spreads the whole at the
instances for the drop analysis, which feeds the grid from every supply pin
shape as an ideal source. The activity comes from a run without cell
delays, so glitch power is left out.

What the SRAM figures rest on
-----------------------------

- The kit has typical-corner Liberty only for the two SRAMs. Their timing
  is derated by 10% at every corner and by 18.8% late at ss_100C_1v60, so
  every figure on an SRAM path is an estimate.
- The kit's 0.04 ns slew limit on the SRAM address and mask pins is not met
  by the buffers that the flow places. The grade set-up keeps the kit's
  limit; the flow works to 0.75 ns on a copy of the view, and sign-off lists
  the pins as an exception. A 16x inverter beside each pin, with a fast
  input, would meet 0.04 ns at ss (specification, Grade set-up), so the
  exception is not strictly needed.
- SRAM power is the Liberty figure plus an assumed 8 mW a macro. The drop
  figure rests on the same assumption.
- The SRAMs are black boxes to DRC and LVS.

Status
------

Run U ends SIGNOFF PASS in its record run and in its release run
(``signoff run signoff/rxdsp_eco.toml --release``, SIGNOFF PASS,
32 checks, release true). They cover timing in both modes at
every corner (setup +0.1024 ns at ss_100C_1v60, hold +0.0969 ns; in the
shift mode, hold between ``clk_reg`` and ``clk_sym`` included), the
electrical limits, constraints, clocks, DRC, LVS, antennas, the drop,
equivalence with the patched RTL, the [frozen] table against 1.0's final
DEF, bench (with ``config_edge``), coverage, mutants and the faults of the
own checks, the clock-trunk check's included. Every own check passes, the
clock-trunk rule included (0 wires off the rule, 0 within its spacing), so
the block is signed off to the targets. The project overview
(QUABBIN-RXDSP, section "Targets and results") gives every figure.

Pending (signoff/pending): nothing.

Not checked:

- Layer density (sign-off's DRC notes it is not checked).
- The comparison of views and flat timing above, the resolved SDC against
  flow/constraints and the test top for the abstract were made on run H's
  files and are not part of ``make handoff-check``.
- The views have been read by the layout tool's timer alone, and the
  abstract by the layout tool and OpenROAD.

Rebuilding
----------

The block builds from its own checkout with the installed tools and the
sky130A kit (``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``).

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make eco``
     - the flow through synthesis, layout and the ECO into build/rxdsp/
   * - ``make final``
     - 1.0's final DEF, both netlists and the merged GDS
   * - ``make trunk``
     - 1.1: the clock-trunk ECO on 1.0's routed database, its DEF, both
       netlists, the merged GDS and its extraction in build/rxdsp/trunk/
   * - ``make draw``
     - 1.2: the drawn trunk on 1.1's routed database, its DEF, both
       netlists, the merged GDS and its extraction in build/rxdsp/draw/
   * - ``make mend``
     - 1.3: the mended trunk on 1.2's routed database, its DEF, both
       netlists, the merged GDS and its extraction in build/rxdsp/mend/
   * - ``make patch``
     - 1.4: the logic and hold ECO on 1.3's routed database, from the
       patched sources in build/patched (``make patched``), its DEF, both
       netlists, the merged GDS and its extraction in build/rxdsp/patch/
   * - ``make handoff``
     - the whole flow, the stages of 1.1 to 1.4, the views and the
       hand-off folder: 1980 s from an empty build folder with eight
       threads (run U), about 35 s on a routed build whose views are up to
       date
   * - ``make handoff-check``
     - every view read back in a session of its own: the abstract, each
       Liberty file, both netlists and each SDC on the kit's Liberty alone;
       and the clock-to-output arcs of the three timing views, which must
       grow from fast to slow (a fast view written with the slow corner
       loaded would hide hold misses at the top)
   * - ``make clock-report``
     - the clock arrivals above, into build/rxdsp/reports/
   * - ``make signoff``
     - the whole sign-off run of version 1.4's layout and the own
       checks, 2921 s with the own checks (run U)
   * - ``make edge-drop``
     - sign-off's power and drop checks fed at the west and east pins alone

A stage runs again when the content of one of its inputs changes, a
comment included. To take a routed database as it stands after such a
change, give make ``-o build/rxdsp/16_eco.odb``.
