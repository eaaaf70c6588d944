Version 1.3: mended clock trunk
===============================

Version 1.2 left 22 clock-trunk wires off the grade's rule and 2 rule wires
within its spacing (runs/22), each piece with a named cause. Version 1.3
mends them from 1.2's routed database (18_draw), in a make stage of its own,
``make mend``. It is a placement and metal ECO: four clock cells move, with
the fill cells that make room for them, and the rest is drawn wire. make still
builds 1.0's, 1.1's and 1.2's DEFs byte for byte (runs Q and R, below).

Method
------

flow/trunk_mend_settings.tcl lists every change and its reason. Four steps
run in build/rxdsp/mend_eco, at eight threads:

- move (flow/trunk_move.tcl). Each listed cell goes to its new origin, and
  the fill cells in its new place go to its old one or to the rest of the
  row, so that every row stays filled. The placement check must pass, or
  the session stops. The drop of one met5 line end (via4, met4 and via3)
  moves one met4 track, and the met3 below is lengthened to meet it. The
  moved cells' signal and leaf nets are listed to be routed again, as are
  the nets whose wire stands within a layer's spacing of a moved cell's li1
  or met1, or within the rule's spacing of the moved drop.
- draw, scratch and splice: 1.2's three sessions (runs/22), with the
  settings. Without them the drawing is 1.2's, and ``make draw`` rebuilt
  1.2's DEF byte for byte. With them:

  - Each listed pin loses its access: each group of the net's items below
    met4 that meets no other pin and lies within 3 um of the pin. The wire
    within 12 um that led only there is pruned before the search.
  - The pin is joined again from its own shape. That is its met1, where the
    pin has met1, or else its li1, where the mcon's li1 pad lies wholly
    within the shape and keeps the cut pitch from the pin's own mcons. The
    join is either a stack of vias up to met4, or a stack up to met3 and a
    met3 jog of at least 0.7 um to a via3 within 2 um of the pin. The jog
    lands on a met4 track or on the net's own met4.
  - A new stack's met1 pad may push a movable net's met1 aside, as its
    met2 to met5 could in 1.2.
  - New wire keeps the rule's spacing from another trunk net's rule wire,
    even within 2 um of its own pin, since the trunk check measures from
    the rule wire.
  - In the grid search, a notch against the net's own met4 or met5 is left
    to the path's self-check. That check no longer counts a gap between two
    of the path's rectangles as a notch when a third one covers it: two rule
    runs on neighbouring met5 tracks, 0.2 um apart and joined by a jog, make
    one shape.
  - Two nets get a longer path limit than 150 um: clock_nbbbb_net 160 and
    clock_sb_repeater1_net 240.
  - Wire that the settings name goes with a net's pieces: the stub of
    clock_sabab_gated1_net's old met5 jog (below).

  The timing guard of 1.2 judges each round unchanged: 0.03 ns of setup and
  hold, 10 ps of insertion and skew, clock loads at 0.39 ns. The signal
  nets are routed again only in the scratch session with the trunk held.
- Then, as for 1.2: the finish step (router's check, extraction of the three
  corners as sign-off extracts them, 19_mend) and mend/rxdsp.def, both
  netlists and the merged GDS. Views, hand-off, sign-off and own checks read
  mend/.

Piece by piece
--------------

Each row of runs/22's table of what the drawing could not place, with the
remedy and the drawn join (path length on the grid), as run R built them.

.. list-table::
   :header-rows: 1

   * - 1.2's piece
     - remedy in 1.3
     - result
   * - clock_naaab/A, held by a VPWR strap (1 wire)
     - none moved: the A pin of clkinv_16 has met1 along 8.6 um, and a stack
       stands on it away from the strap
     - drawn, an 8.4 um join
   * - clock_sabaa_free9/A, held by a VPWR strap (1 wire)
     - moved 3.68 um east, past the strap; its X pin drawn again too
     - drawn, a 12.8 um join
   * - clock_sabaa_free2/A, held by a VPWR strap (1 wire)
     - none moved: a stack on the pin and a met3 jog to a via3 on the net's
       met4 0.15 um further east than 1.2's access, whose met3 ended 75 nm
       beyond the pin's 2 um
     - drawn, a 0.15 um met4 join
   * - u_adapt.gen_gate[0].u_gate.u_cell_copy16/CLK, held by a VPWR strap
       and clock_sabba_net's met4 (1 wire)
     - moved one row down and 1.84 um east, out of the 1.66 um channel
       between them
     - drawn, a 4.8 um join
   * - u_adapt.gen_gate[2].u_gate.u_cell_copy34/CLK, held by a VGND strap
       (1 wire)
     - none moved: a stack on the pin's met1
     - drawn, a 23.2 um join
   * - clock_nbbaa_gated4/X, held by a VGND strap (1 wire)
     - none moved: a stack on the driver's li1 away from the strap
     - drawn, a 0.9 um join
   * - clock_nbbab_free3/A, held by clock_nbbab_free1_net's met4 (1 wire)
     - none moved: a met3 jog of 1.7 um from the pin to a free met4 track
     - drawn, a 6.6 um join to the net's met5
   * - clock_nbbba_gated0/A, blocked by the net's own wire (5 wires)
     - moved 1.84 um west, out of the 1.66 um channel between
       clock_nbbba_gated1_net's met4 rule wire and a VPWR strap; then
       clock_nbbba_free3/A, in the same channel one row down, moved two
       rows down and 2.76 um west; both cells' X pins drawn again
     - drawn, joins of 16.2 and 59.8 um; clock_nbbba_gated0_net and
       clock_nbbba_free3_net drawn again at their X pins
   * - u_adapt.gen_gate[3].u_gate.u_cell_copy20/CLK, blocked by the net's
       own met1 (1 wire)
     - none moved: the old access taken out, a stack on the pin's met1
     - drawn, a 1.7 um join
   * - the join of clock_nbbbb_net over the limit, 157.6 um (3 wires)
     - limit 160 um; clock_nbbbb_free3/A, then held by its own X net's
       met4, drawn again with its X pin
     - drawn, joins of 30.0 and 90.1 um
   * - the join of clock_sb_repeater1_net over the limit, 234.4 um (2
       wires)
     - limit 240 um. What held the direct path was the search's own
       check: a rule run on the track below the part's end lies 0.2 um
       from it, which the grid search refused as a notch. With the jog
       seen as one shape, the direct join stands
     - drawn, a 40.2 um join along the router's route
   * - the join of clock_sabab_gated1_net over the limit, 155.6 um (4
       wires)
     - the stub of the old met5 jog (a via4 and the met4 below it) taken
       out with the pieces (below)
     - drawn, joins of 26.9 and 12.4 um on the straight met5 track
   * - the met5 line ends of clock_trunk_repeater1_net and
       clock_trunk_repeater2_net, 2.32 um apart (2 rule wires)
     - the first net's via4 drop moved one met4 track, 0.92 um west; signal
       net net26048 routed again; the 334 um runs not drawn again
     - 3.24 um apart, against 3.2 um

The trunk check on 19_mend: 0 wires off the rule and 0 within its spacing
(1.2: 22 and 2), 477 trunk nets. 15 trunk nets were drawn in one pass, with
no router marker of the drawing's own.

Moved cells and fill cells
--------------------------

From flow/trunk_move.tcl's report. A distance is along x plus along y. Each
fill cell moves by the width of the cell that takes its place.

.. list-table::
   :header-rows: 1

   * - cell
     - from (um)
     - to (um)
     - distance
   * - clock_sabaa_free9 (clkbuf_16)
     - 856.98 677.28 R0
     - 860.66 677.28 R0
     - 3.68 um
   * - FILLER_220_1798 (fill_8)
     - 866.18 677.28
     - 856.98 677.28
     - 9.20 um
   * - clock_nbbba_gated0 (clkbuf_16)
     - 2071.38 1196.80 MX
     - 2069.54 1196.80 MX
     - 1.84 um
   * - FILLER_411_4414 (fill_4)
     - 2069.54 1196.80
     - 2078.74 1196.80
     - 9.20 um
   * - clock_nbbba_free3 (clkbuf_16)
     - 2071.38 1185.92 MX
     - 2068.62 1180.48 MX
     - 8.20 um (2.76 west, 5.44 down)
   * - FILLER_405_4437 (fill_2), FILLER_405_4439 (fill_1)
     - 2080.12 and 2081.04, 1180.48
     - 2067.24 and 2068.16, 1180.48
     - 12.88 um each
   * - FILLER_405_4409 (fill_8)
     - 2067.24 1180.48
     - 2077.82 1180.48
     - 10.58 um
   * - FILLER_405_4417, FILLER_405_4425 (fill_8), FILLER_405_4433 (fill_4)
     - 2070.92, 2074.60 and 2078.28, 1180.48
     - 2071.38, 2075.06 and 2078.74, 1185.92
     - 5.90 um each
   * - u_adapt.gen_gate[0].u_gate.u_cell_copy16 (sdlclkp_4)
     - 814.66 810.56 MX
     - 816.50 807.84 R0
     - 4.56 um (1.84 east, 2.72 down)
   * - FILLER_269_1704 (fill_2)
     - 822.94 810.56
     - 824.78 807.84
     - 4.56 um
   * - FILLER_268_1690, FILLER_268_1698 (fill_8), FILLER_268_1706 (fill_4)
     - 816.50, 820.18 and 823.86, 807.84
     - 814.66, 818.34 and 822.02, 810.56
     - 4.56 um each

Each move is the least that worked. The other pins of runs/22's table were
joined without a move. A cell whose row had room moved within it. The two
cells in a channel, whose rows had no room, moved to the nearest row with
a run of fill cells that puts the pin outside it. clock_sabaa_free9 was
drawn without a move too. Its join then ran 66.6 um round the strap, and the
clock transition at clock_sabaa_net's loads came to 0.393 ns on the
guard's extraction, within its 10 ps of the 0.40 ns limit; the guard held
the net back. The 3.68 um move, one fill cell's width (the cell's west
neighbour is a logic cell), shortened the join to 12.8 um.

[frozen] still compares with 1.0's final DEF. Its placement and clock_tree
items name the four cells, base_layers the four cells and the twelve fill
cells (32 changes); signoff/rxdsp_eco.toml lists them under except, with
the distances above.

Nets routed again
-----------------

The scratch session routed 45 signal and leaf nets again, with every other
net held; the splice step's router check found no marker. Seven of them
were listed by the move step: the moved gate's GATE, SCE and GCLK nets
(net54494, net52551, u_adapt.gen_gate[0].u_gate.u_cell_copy16_gclk), three
nets whose met1 crossed its new place (net12756, net17365, net18770), and
net26048 beside the moved drop. The rest were pushed aside by the drawing.
In the names below, the database's escapes are dropped:

.. code-block:: text

   _002286_ _003978_ _004017_ _005378_ _033047_ _089972_ _093433_ net12756
   net13527 net15513 net15524 net16543 net16623 net16808 net17365 net18648
   net18770 net21530 net21747 net21821 net24318 net24814 net24877 net24948
   net26048 net28966 net29058 net29807 net3732 net52551 net53122 net54494
   net55269 net5632 net5744 net6233 net6769 net7142 net789 net8033 net8038
   net8120 net8489 u_adapt.gen_gate[0].u_gate.u_cell_copy16_gclk
   u_adapt.gen_gate[2].u_gate.u_cell_copy34_gclk

The timing guard held nothing back in the first round.

What the joins cost
-------------------

Wire capacitance at ss_100C_1v60 on the stages' extraction, 1.2 (18_draw)
against 1.3 (19_mend), of the nets drawn again:

.. list-table::
   :header-rows: 1

   * - net
     - 1.2 (fF)
     - 1.3 (fF)
   * - clock_sb_repeater1_net
     - 69.6
     - 70.8
   * - clock_sabaa_net
     - 257.6
     - 254.0
   * - clock_nbbbb_net
     - 226.8
     - 239.7
   * - clock_nbbba_net
     - 84.1
     - 94.1
   * - clock_sabab_gated1_net
     - 44.8
     - 35.1
   * - clock_naaa_net
     - 30.9
     - 35.4
   * - clock_nbbab_net
     - 145.1
     - 144.6
   * - clock_sabba_gated2_net
     - 32.3
     - 29.8
   * - clock_nabaa_gated5_net
     - 34.1
     - 37.9
   * - clock_sabbb_gated1_net
     - 31.8
     - 31.8
   * - clock_nbbaa_gated4_net
     - 18.5
     - 19.0
   * - clock_sabaa_free9_net (moved cell's X)
     - 65.5
     - 66.7
   * - clock_nbbba_gated0_net (moved cell's X)
     - 37.1
     - 44.7
   * - clock_nbbba_free3_net (moved cell's X)
     - 22.1
     - 24.8
   * - clock_nbbbb_free3_net
     - 28.6
     - 27.8

clock_sabab_gated1_net's two joins are 26.9 and 12.4 um on the straight met5
track, and the net lost 9.7 fF. They were 134 and 154 um in run Q (commit
81e0c17, below): the via4 of the old met5 jog, and the met4 below it from
the clock gate's pin access, stayed until the last pruning, its met5 pad
1.09 um from a run on the straight track, which the self-check refused as a
notch (a development run printed the fault). Those joins added 47 fF to the
gate's input and hung 118 um of met4 on its CLK pin before met5 joined the
driver, and run Q's record run failed sign-off's antenna check there
(ratio 480.41 on met4 against 400). Pruning such stubs before every search
was tried twice on the development build: pruning every dead end within
12 um took the gate pin's access too and left 6 wires off the rule, and
pruning on met4 and met5 alone left the pin one anchor with no rule path
(4 wires). The settings now name that stub alone, and it goes with the
pieces.

clock_sb_repeater1_net is high in the tree, where 1.2's first drawing lost
20 ps a stage. It gains 1.2 fF, and on the worst setup path the launch
clock reaches clock_sba 2 ps and the register 1 ps later than in 1.2
(ss_100C_1v60).

Timing and clock tree
---------------------

Setup at ss_100C_1v60 and hold over the three corners on the stage's
extraction (flow) and in run R's sign-off; insertion, skew and the worst
clock transition by the own checks on the layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (run P)
     - 1.3 (run R)
   * - setup, flow / sign-off
     - +0.062 / +0.0616 ns
     - +0.066 / +0.0659 ns
   * - hold, flow / sign-off
     - +0.072 / +0.0964 ns
     - +0.072 / +0.0964 ns
   * - insertion ss / tt / ff
     - 4.196 / 2.210 / 1.521 ns
     - 4.213 / 2.208 / 1.519 ns
   * - skew ss / tt / ff
     - 0.570 / 0.294 / 0.198 ns
     - 0.573 / 0.284 / 0.192 ns
   * - worst clock transition ss / tt / ff
     - 0.389 / 0.234 / 0.173 ns
     - 0.386 / 0.233 / 0.172 ns

Sign-off's worst slack by mode and corner (ss / tt / ff, ns), from the
record runs' figures:

.. list-table::
   :header-rows: 1

   * - slack
     - 1.2 (run P)
     - 1.3 (run R)
   * - setup, func
     - +0.0616 / +2.3734 / +3.0792
     - +0.0659 / +2.3634 / +3.0727
   * - hold, func
     - +0.3664 / +0.1953 / +0.0964
     - +0.3664 / +0.1953 / +0.0964
   * - setup, shift
     - +0.7919 / +5.2082 / +6.7010
     - +0.7900 / +5.2073 / +6.7005
   * - hold, shift
     - +0.3664 / +0.1953 / +0.0964
     - +0.3664 / +0.1953 / +0.0964

Setup gains 4 ps against 1.2 on the flow's extraction. The worst path
(u_sum.z[4] to u_detector.g_branch[26].u_branch.base[12]) is 1.2's. Its
launch clock, through clock_sb_repeater1_net, arrives 1 ps later. Its
capture clock passes clock_naaa_net, drawn again at clock_naaab/A with
4.5 fF more, and arrives 5 ps later. The skew at ss keeps 27 ps of margin (1.2: 30 ps)
and the clock transition 14 ps (1.2: 11 ps).

What failed on the way
----------------------

Development runs of the stage, each judged by the trunk check, the router's
check and the guard's extraction:

- Stacks on a pin's li1 next to the pin's own mcons broke the mcon's cut
  spacing: the pin's met1 is used where it has one, and a new mcon keeps
  the cut pitch from the pin's own.
- A met3 jog of 0.675 um left the two vias' met3 pads, which stand 10 nm
  beyond the wire, 0.295 um apart: a notch. Jogs are at least 0.7 um.
- The first access drawn for the moved gate lay 0.305 um from
  clock_sabba_net's met4 rule wire, which the trunk check measures from the
  rule wire: new wire now keeps the rule's spacing from another trunk net's
  rule wire everywhere.
- clock_sabaa_free2 moved 2.76 um east instead: its join then crossed the
  strap on met5 20 um south, and with clock_sabaa_free9's detour
  clock_sabaa_net's load transition reached 0.403 ns; the guard held it
  back. The jog left the cell in place.
- clock_nbbab_free3 moved 0.92 um east: not needed once jogs existed, so
  it stayed.
- Signal nets whose met1 crossed a moved cell's new place shorted with its
  pins until the move step listed them to be routed again.
- Pruning the wire that led only to the old access, unbounded, took the
  whole 550 um branch to clock_sabaa_free2: pruning stops 12 um from the
  pin.
- A restore of a failing group in the splice step cannot give a moved
  cell's net its old wiring back, since the pin has moved: one development
  run cascaded to 111 markers. A move is kept only where its nets are drawn
  in the first pass, and run R's splice restored nothing.
- Run Q, the first clean build of the stage (commit 81e0c17), drew
  clock_sabab_gated1_net round the old jog's stub, and its record run
  failed sign-off's antenna check on that net (above and below). The stub
  is now taken out (commit 0bcd9de).

Run Q: the first clean build, commit 81e0c17
--------------------------------------------

A fresh clone of 81e0c17 with an empty build folder, eight threads, nothing
else on the machine. ``make handoff`` took 1597 s in one round of the
mending stage and rebuilt 1.0's, 1.1's and 1.2's DEFs byte for byte
(2b8d7163..., c4733b82..., ee3ea553...); 1.3's DEF was 71a8c26d.... ``make
handoff-check`` passed. The record run (``make signoff
SIGNOFF_FLAGS=--record``) passed every check it reached (slack 45 of 45,
frozen 10 of 10, clocks 16 of 16, routing, power, ir, gatesim, mutants, LVS and
the rest) but antenna:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 478 s
           fail nets: 1 nets break an antenna rule: clock_sabab_gated1_net on
           met4 at u_adapt.gen_gate[0].u_gate.u_cell_copy19/CLK (ratio 480.41,
           at most 400.00)

It was stopped in DRC, and its release run was not started.

Run R: version 1.3, commit 0bcd9de
----------------------------------

A fresh clone of 0bcd9de, its build folder linked to an empty folder, ran
in turn, each with eight threads:

- ``make handoff`` and ``make handoff-check``, then ``make final trunk
  draw mend views``;
- ``make signoff SIGNOFF_FLAGS=--record``;
- ``signoff run signoff/rxdsp_eco.toml --release``.

Nothing else ran beside the first two. CI (.ci/run on a fresh clone of
0bcd9de with an empty HOME) ran beside the first release run, and
``make clock-report`` and ``make edge-drop`` beside the second.

``make handoff`` took 1386 s, with one round of the drawing stage and one
of the mending stage. It built:

- 1.0's final DEF byte for byte (md5 sum 2b8d71633b50a8fd6678468047024a01);
- 1.1's DEF byte for byte (c4733b82985586ed2609d65d77b33719);
- 1.2's DEF byte for byte (ee3ea5537840a34ef1c0035e9a71b5d3);
- 1.3's DEF, md5 sum be2d00a78a0ffcfdaf148bdf3fc4f495, the same as on the
  development build at the same commit.

``make handoff-check`` passed in 13 s. The stage's guard read setup +0.066
ns, hold +0.072 ns, insertion 4.213 ns and skew 0.573 ns at ss, and held
nothing back.

The record run took 2789 s with the own checks (DRC 2445 s):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 207 s
   PASS  slack        45 of 45 items passed, 420 s
   PASS  frozen       10 of 10 items passed, 562 s
   PASS  clocks       16 of 16 items passed, 645 s
   PASS  routing      6 of 6 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 943 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  lvs          11 of 11 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 2445 s
           note: density was not checked
   PASS  faults       9 of 9 items passed, 171 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp_eco: 31 passed; not applicable: rebuilt, levels, record

   CLOCK TRUNK: PASS, every wire on met4 or met5 at double width and spacing
   own checks passed on build/rxdsp/mend/rxdsp.def

Its figures: setup +0.0659 ns at ss_100C_1v60 (u_sum.z[4] to
u_detector.g_branch[26].u_branch.base[12]), hold +0.0964 ns, 279.9 mW
(clock 51.7 mW), drop 14.0 mV (0.78%) on each rail, DRC 0 markers over 236
rules, LVS 11 of 11, no antenna fault. [frozen] finds no cell added,
removed or resized, the four moved cells and the twelve fill cells under
except, and 2945 nets routed again against 1.0's final DEF (1.2: 2913).
Mutants: 30 of 30 caught, mutant 22 by the clock-gate activity bench
(96.7% by the main bench alone), control 20 of 20. The faults check caught
all nine, the two clock-trunk faults included. Every own check passed:
floorplan, transitions, the clock tree at three corners, the trunk check,
scan shift of the eight chains, reset from X, both equivalence proofs and
gate activity. The rows ``rxdsp_eco`` of runs/signoff.csv are this run's
record.

The first release run (``signoff run signoff/rxdsp_eco.toml --release``)
passed every check but faults, which could not run: the disk filled while
sign-off copied the project for each fault (``No space left on device``),
and none of the nine faults ran. Old build folders were removed, and the
release run was run again whole, on the same build. It took 2636 s:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  frozen       10 of 10 items passed
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2447 s
   PASS  faults       9 of 9 items passed, 170 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: rebuilt, levels

Its report says release true and no check left out. Mutants: 30 of 30 caught
by the main bench, and one more drawn and proved equivalent at the ports;
control 20 of 20. The record check compared with the record run's rows,
within the command's tolerances.

``make edge-drop`` fed the grid at the 50 west and east met5 pins of each
net: 14.9 mV (0.83%), as on 1.2.
