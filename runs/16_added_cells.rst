Cells added by the layout
=========================

Run H (commit 2421640) places 139,270 cells besides taps, end caps and fill,
the nine SRAMs among them, against 102,026 synthesized standard cells. Sign-off
counts the same layout as 139,261 placed cells, without the SRAMs. The
difference of 37,235 cells is a balance: the layout removes 20,705
synthesized cells and adds 57,940. This record breaks it down. It changes
nothing in the design.

The table comes from flow/added_cells.py, which compares the instance names
of the synthesized netlist with those of each DEF and classes every new
instance by its name (and tie cells by their master)::

    python3 flow/added_cells.py build/rxdsp/synth/rxdsp.v build/rxdsp/final/rxdsp.def \
        build/rxdsp/9_placed.def build/rxdsp/11_cts_repair.def build/rxdsp/13_global_route.def \
        build/rxdsp/15_fill.def

The script stops with an error when a DEF has no components or the counts
of a stage do not add up. No cell of run H falls outside the classes.

.. list-table::
   :header-rows: 1

   * - class
     - detailed placement
     - repair after the tree
     - global route
     - filler
     - final
   * - synthesized cells left
     - 95,891
     - 91,771
     - 81,321
     - 81,321
     - 81,321
   * - setup repair, logic rebuilt
     - 5,911
     - 15,434
     - 37,320
     - 37,320
     - 37,320
   * - setup repair, buffers and inverters
     - 18,272
     - 17,591
     - 18,420
     - 18,420
     - 18,420
   * - slew repair buffers
     - 183
     - 205
     - 248
     - 248
     - 259
   * - capacitance repair buffers
     - 1
     - 1
     - 1
     - 1
     - 1
   * - hold buffers
     - 0
     - 22
     - 236
     - 236
     - 270
   * - clock tree buffers and inverters
     - 0
     - 1,317
     - 1,317
     - 1,317
     - 1,320
   * - scan lockup latches
     - 1
     - 1
     - 1
     - 1
     - 1
   * - scan port and test-mode buffers
     - 17
     - 17
     - 17
     - 17
     - 17
   * - antenna diodes
     - 0
     - 0
     - 0
     - 24
     - 47
   * - antenna repeaters and loads
     - 0
     - 0
     - 17
     - 37
     - 42
   * - tie cells
     - 174
     - 174
     - 174
     - 174
     - 174
   * - port buffers
     - 69
     - 69
     - 69
     - 69
     - 69
   * - added
     - 24,628
     - 34,831
     - 57,820
     - 57,864
     - 57,940
   * - placed cells
     - 120,519
     - 126,602
     - 139,141
     - 139,185
     - 139,261
   * - taps
     - 38,161
     - 38,161
     - 38,161
     - 38,161
     - 38,161
   * - end caps
     - 3,468
     - 3,468
     - 3,468
     - 3,468
     - 3,468
   * - fill
     - 0
     - 0
     - 0
     - 276,514
     - 276,495

The columns are the DEFs of the stages detail_place, cts_repair,
global_route, fill and the final layout. Placed cells are the synthesized
cells left and the cells added, without the SRAMs, taps, end caps and fill.

Setup repair
------------

Most of the growth is setup repair, and most of that is logic that the
repair rebuilt rather than buffers. The stage logs count 2,996 cones rebuilt
in detailed placement, 4,508 after the tree and 15,328 in the global route
stage, where 770 endpoints failed setup on the global route's estimate.
A rebuilt cone replaces the cells that it covered, so its cells
(``remapN``) stand against the 17,583 synthesized logic cells that are gone
from the layout. The rebuilds add about 19,700 cells net.

The repair's buffers and inverters (``rebufferN``) number 18,420 against
3,122 synthesized buffers and inverters that are gone. The detailed
placement stage alone removed 4,716 buffers and inserted 4,301
(RSZ-0059 and RSZ-0040), so the first repair already replaces most of
the synthesized buffering.

Of the synthesized cells that stay, 9,422 flops became their scan twins at
the scan swap stage, and 10,995 other cells were resized. Neither adds a
cell.

Other classes
-------------

- Hold buffers: 22 after the tree, 214 in the global route stage, 34 in the
  ECO.
- Clock tree: 1,317 buffers and inverters from the tree builder, including
  the trees behind the clock gates, and the ECO's three driver copies.
- Scan: one lockup latch, eight scan input buffers, eight scan output
  buffers and the ``test_mode`` buffer, all from scan stitching.
- Ties: 174 tie cells added at scan stitching, where the repair gave each
  SRAM pin or register pin held constant its own tie, named after its
  load. 171 of them sit on SRAM pins.
- Port buffers: 37 input and 32 output buffers from ``buffer_ports``.
- Antennas: 47 diodes and 42 repeaters or load cells, from the global route,
  detailed route and ECO stages.
- Slew and capacitance repair: 259 and one buffers over all stages.

What is not counted
-------------------

The classes rest on the names that the layout tool gives new instances.
A cell that one repair adds and a later one renames would be counted in the
later class. Resized cells keep their names and are not counted as added.
The SRAMs, taps, end caps and fill are outside the 139,261.
