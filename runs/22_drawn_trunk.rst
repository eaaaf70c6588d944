Version 1.2: drawn clock trunk
==============================

Version 1.1 left 100 clock-trunk wires off the grade's rule and 6 rule
wires within its spacing of another trunk net (runs/21). Each of its
router-based steps moved faults rather than removing them, because the
router tapers near pins and shifts trunk wire while it routes signal nets.
Version 1.2 draws the trunk's missing geometry by script instead. It starts
from 1.1's routed database (17_trunk). make still builds 1.0's final DEF and
1.1's DEF byte for byte, and the new work is a make stage of its own,
``make draw``.

Method
------

Three sessions of the layout tool at eight threads, in
build/rxdsp/trunk_eco:

- draw (flow/trunk_draw.tcl). It finds the trunk nets by the check's own
  test, and for each net the pieces that the check refuses: wire below
  met4 or narrower than the rule beyond 2 um of a pin, and rule wire within
  the rule's spacing of a shape that will not move. It takes those pieces
  out and splits the rest of the net into parts that meet at the points of
  their paths, as the router's check joins wire. Parts without a pin go.
  Each remaining part is then joined to the rest by a shortest-path search
  on a grid of the met4 tracks (upright) and the met5 tracks (across), in
  a window around the pieces taken out. The search allows non-preferred
  directions at three times the cost, and a via4 costs 4 um.

  A part can be joined along its met4 and met5 wire, at its via4s, or by a
  stack of vias from a point of its wire below met4. Such a stack must keep
  every pad within 2 um of one of the part's pins, keep clear of the net's
  own cuts by the cut pitch, and gets a met3 fill of 0.8 by 0.33 um for
  the layer's least area. Every rectangle is drawn at the rule's width,
  with half-width end extensions. It must keep the rule's spacing from
  every other net, and the layer's spacing where it lies wholly within
  2 um of a pin of its net, which the check exempts. Met4/met5 wire runs
  are cut where they pass from one of these two cases to the other.
  A path that comes closer to its own net than the layer's spacing without
  touching (a notch, or two via4 cuts closer than their pitch) is searched
  again with the points near the fault barred. Wire that ends nowhere is
  pruned; a via stack that lost met3 wire gets the met3 fill. A net that
  cannot be drawn whole is drawn piece by piece, in groups of pieces within
  5 um of each other.

  Wire of another net may stand in a path's way on met2 to met5, if that
  net is movable: the step that pushes it aside costs 8 um more, and the
  net is noted. Signal nets and the clock's leaf nets are movable. Trunk
  nets, supply straps, macros, nets with a block pin, and nets with less
  than 0.15 ns of setup slack on 1.1's extraction are not. After all nets, the router's check runs. A drawn
  net that a marker names with no pushed net beside it has a fault of the
  drawing's own; such a net is left out and the pass starts again from 1.1's
  wiring. Run P needed one pass.
- scratch (flow/trunk_scratch.tcl): a session from the drawn DEF, by the
  technique that the sign-off command's closing notes give for holding
  wire (section "ECOs"). The pushed nets lose their wires. Every other
  net's wiring is drawn again as special wire, which the router
  leaves as it is, and the trunk nets' met4 and met5 shapes are held grown
  by the rule's spacing beyond the layer's. The pushed nets are then routed
  again with antenna bridges, and their wiring is written as text. This
  session's database is not kept.
- splice (flow/trunk_splice.tcl): the pushed nets' new wiring goes into the
  drawn database. The router's check then runs. A net that it names gives
  its group (the trunk nets and the nets they pushed, joined through each
  other) 1.1's wiring back. In run P it named none.

  Then the timing guard. The spliced layout is extracted at the three
  corners, as sign-off extracts it. A changed net is held back when it lies
  on a path with less than 0.03 ns of setup or hold slack, on the clock
  path of the latest or earliest symbol-clock register once insertion or
  skew at ss comes within 10 ps of its limit, or (a drawn trunk net) when
  one of its loads sees more than 0.39 ns of transition. Held-back nets go
  into draw_exclude.txt, and make runs the three sessions again from 1.1's
  database, until a round holds nothing back (at most six rounds). Run P
  needed one round.

Then, as for 1.1: the finish step (the router's check, extraction of the
three corners by OpenROAD as sign-off extracts, 18_draw) and
build/rxdsp/draw/rxdsp.def, both netlists and the merged GDS. Views,
hand-off, sign-off and the own checks read draw/.

No cell is added, removed, resized or moved, and the supply straps are not
touched. signoff/rxdsp_eco.toml names draw/'s DEF and GDS, and its [frozen]
table still starts from 1.0's final DEF, so it describes the whole change
since 1.0. Version 1.2 is a metal-only ECO like 1.1.

Limits that the drawing keeps, and why
--------------------------------------

The first full drawing at this stage's form (commit 8b4e290, on a fresh
clone) had no limit on a path's length and pushed any signal net. It
brought the trunk faults down to 14 wires off the rule and none within its
spacing. But setup on the stage's extraction fell from +0.081 ns to
-0.007 ns at ss_100C_1v60, on u_detector.g_branch[26].u_branch.base[12].
Along that path, against 1.1:

- every clock stage from clock_trunk_repeater1 down was 15 to 21 ps slower,
  the launch clock (by way of clock_s and clock_sb) more than the capture
  clock (by way of clock_n and clock_naaaa);
- the tree's top net, clock_trunk_repeater1_net, whose 334 um met5 run had
  lain 2.32 um from clock_trunk_repeater2_net, had been drawn again;
- two cells on the data path (rebuffer8874, remap47537) were 23 and 28 ps
  slower, their nets rerouted longer.

With that run left as it was and pushed nets limited to those with 0.15 ns
of setup slack, setup was still only +0.024 ns. The drawing's detours had
added 25.5 fF to clock_trunk_repeater3_net and 27.0 fF to
clock_sb_repeater1_net, 20 ps on each of those stages. Hence, in the stage
as released:

- a pushed net needs 0.15 ns of setup slack on 1.1's extraction;
- a crowded piece longer than 50 um is left as it is;
- one join's path is at most 150 um;
- the timing guard above holds back what still costs too much.

With a limit of 30 um, setup stayed at +0.077 ns, but only 27 nets were
drawn and 68 wires stayed off the rule. 150 um gave +0.062 ns with 47 nets
drawn, and the guard held nothing back.

Other things tried and dropped:

- New via stacks on the li1 shapes of the pins. They left dead ends at the
  old access stacks, which the router's check named, and drew one net
  fewer.
- Restoring a failing group in the splice step in place of a new round.
  Restoring one group to 1.1's wiring shorted it against nets of other
  groups that the scratch session had routed into its room, and the
  restores cascaded over 45 markers.
- A search window of 80 um beside 12 and 30 um. It stays in, for one more
  net.

Results by class
----------------

Trunk faults by layer (pieces, and their length in um), from the trunk
check's full list on run P's build. The last column counts rule wires
within the rule's spacing of another net.

.. list-table::
   :header-rows: 1

   * - database
     - off the rule
     - met1 / met2 / met3
     - met4
     - met5
     - spacing
   * - 16_eco (1.0)
     - 468
     - 16 / 23 / 138 (93.9 / 37.9 / 592.0 um)
     - 188 (765.8 um)
     - 103 (884.5 um)
     - 11
   * - 17_trunk (1.1)
     - 100
     - 7 / 6 / 50 (45.2 / 11.0 / 220.0 um)
     - 3 (21.6 um)
     - 34 (412.1 um)
     - 6
   * - 18_draw (1.2)
     - 22
     - 2 / 1 / 11 (6.1 / 0.3 / 27.2 um)
     - 1 (7.1 um)
     - 7 (100.0 um)
     - 2

By 1.1's classes:

.. list-table::
   :header-rows: 1

   * - class on 1.1
     - 1.1
     - 1.2
   * - pin jogs on met1 to met3 beyond 2 um of the pin
     - 63 pieces
     - 14 pieces (0.03 mm), at 10 pins
   * - met5 at the default width or a little over
     - 34
     - 7, on three joins over the path limit
   * - met4 at the default width
     - 3
     - 1, on one of those joins
   * - rule wires within the rule's spacing of another trunk net
     - 6
     - 2 (the line ends of clock_trunk_repeater1_net and
       clock_trunk_repeater2_net)

What the drawing could not place
--------------------------------

Each piece still off the rule on 1.2, with the reason from the drawing's
report (trunk_eco/draw_nets.txt). "Held" names what stood within the
spacing of the via stack's pads, or of its path, at every point where a
stack could stand.

.. list-table::
   :header-rows: 1

   * - net, pieces (layer, length)
     - pin or join
     - reason
   * - clock_naaa_net, 1 (met1, 2.46 um)
     - clock_naaab/A
     - held: the VPWR strap on met4, and the net's own met3
   * - clock_nbbab_net, 1 (met3, 2.14 um)
     - clock_nbbab_free3/A
     - held: the met4 of trunk net clock_nbbab_free1_net, and the net's own
       met3; the net's other group of pieces was drawn
   * - clock_nbbba_net, 5 (met1 3.60, met2 0.31, met3 0.32, 0.53 and
       5.59 um)
     - clock_nbbba_gated0/A
     - two stacks could stand, but no rule path reached the rest of the net;
       the other stack points were held by the net's own met4 and met3 and
       by signal net net19282 on met1
   * - clock_nbbbb_net, 3 (met5 16.32, met4 7.10, met3 1.45 um)
     - the join of the part with clock_nbbbb_gated0 to gated7 and free0 to
       free4
     - the shortest rule path was longer than the 150 um limit
   * - clock_sabaa_net, 2 (met3 2.83 and 2.37 um)
     - clock_sabaa_free9/A and clock_sabaa_free2/A
     - held: the VPWR strap on met4, and the net's own met3; the net's third
       group was drawn
   * - clock_sb_repeater1_net, 2 (met5 17.24 and 22.76 um)
     - the join of the part with clock_sba/A and clock_sbb/A
     - the shortest rule path was 234.4 um, over the limit
   * - clock_sabba_gated2_net, 1 (met3, 3.52 um)
     - u_adapt.gen_gate[0].u_gate.u_cell_copy16/CLK
     - held: the VGND strap and trunk net clock_sabba_net, both on met4
   * - clock_sabab_gated1_net, 4 (met5 9.19, 14.25, 6.43 and 13.79 um)
     - the join of the part with a clock gate's CLK pin
     - the shortest rule path was 155.6 um, over the limit
   * - clock_sabbb_gated1_net, 1 (met3, 2.83 um)
     - u_adapt.gen_gate[3].u_gate.u_cell_copy20/CLK
     - two stacks could stand, but no rule path reached the rest of the net;
       the other stack point was held by the net's own met1
   * - clock_nabaa_gated5_net, 1 (met3, 2.37 um)
     - u_adapt.gen_gate[2].u_gate.u_cell_copy34/CLK
     - held: the VGND strap on met4, and the gate cell's met1 obstruction
   * - clock_nbbaa_gated4_net, 1 (met3, 3.29 um)
     - clock_nbbaa_gated4/X, the driver
     - held: the VGND strap on met4
   * - clock_trunk_repeater1_net and clock_trunk_repeater2_net, 2 rule
       wires (met5 line ends 2.32 um apart)
     - the 334.4 and 323.4 um runs at the top of the symbol tree
     - crowded pieces over 50 um are left: the first full drawing drew this
       run again and missed setup by 7 ps (above)

Moved cells and rerouted nets
-----------------------------

No cell moved. 47 trunk nets were drawn, 2 of them in part, with 60 paths
in place of 82 pieces. The scratch session routed 108 nets again, with
every other net held. In the names below, the database's escapes are
dropped:

.. code-block:: text

   _002112_ _002480_ _004257_ _025502_ _026382_ _036490_ _036931_ _038334_
   _041662_ _044474_ _044786_ _047764_ _052661_ _053870_ _058069_ _062472_
   _062477_ _063294_ _067753_ _074977_ _080522_ net10270 net10477 net10650
   net10673 net11195 net11321 net11582 net12768 net1361 net13764 net13973
   net14811 net1492 net1504 net16199 net16312 net16396 net16413 net16644
   net16917 net17051 net1752 net1770 net17944 net1810 net18188 net18760
   net18873 net18976 net19382 net19540 net20152 net205 net20805 net20832
   net2086 net22522 net22684 net2373 net23786 net24789 net26039 net26093
   net26175 net26385 net27143 net27508 net27519 net28015 net28084 net28322
   net28479 net29181 net2948 net29751 net30275 net30465 net4183 net4646
   net4892 net52511 net53046 net55705 net55805 net6181 net6202 net6468
   net68332 net68424 net68574 net69611 net7541 net8974 net9538 net9550
   net9589 u_adapt.gen_pred[14].coef2[5] u_adapt.gen_pred[19].coef2[9]
   u_adapt.sample_sign_delay[8] u_dense.g_group[0].u_group.coef[1][4]
   u_dense.g_group[1].u_group.coef[10][11]
   u_dense.g_group[1].u_group.coef[10][5]
   u_dense.g_group[3].u_group.coef[2][5] u_dense.update_symbols[53]
   u_ffe.pair[2][0] u_window[0].u_echo.u_gate.u_cell_copy8_gclk
   u_window[0].u_echo.u_schedule.update_symbols[2]

The splice step's router check named none of them, and the timing guard
held none back.

Timing and clock tree
---------------------

Setup at ss_100C_1v60 and hold over the three corners, on the stage's
extraction (flow) and in run P's sign-off; insertion, skew and the worst
clock transition by the own checks on run P's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run O)
     - 1.2 (run P)
   * - setup, flow / sign-off
     - +0.081 / +0.0816 ns
     - +0.062 / +0.0616 ns
   * - hold, flow / sign-off
     - +0.072 / +0.0965 ns
     - +0.072 / +0.0964 ns
   * - insertion ss / tt / ff
     - 4.149 / 2.187 / 1.507 ns
     - 4.196 / 2.210 / 1.521 ns
   * - skew ss / tt / ff
     - 0.570 / 0.292 / 0.201 ns
     - 0.570 / 0.294 / 0.198 ns
   * - worst clock transition ss / tt / ff
     - 0.385 / 0.233 / 0.172 ns
     - 0.389 / 0.234 / 0.173 ns

The drawn wire adds 47 ps of insertion at ss and keeps the skew; the clock
transition at clock_sabaa_free2/A comes within 11 ps of the 0.40 ns limit.

Run P: version 1.2, commit 575d140
----------------------------------

A fresh clone of 575d140, its build folder linked to an empty folder, ran
in turn, each with eight threads:

- ``make handoff``, ``make handoff-check`` and ``make final trunk draw
  views``;
- ``signoff run signoff/rxdsp_eco.toml --release`` beside ``make signoff
  SIGNOFF_FLAGS=--record``.

Nothing else ran on the machine.

``make handoff`` took 1225 s, and the drawing stage took one round. It built:

- 1.0's final DEF byte for byte (md5 sum 2b8d71633b50a8fd6678468047024a01,
  as in runs K to O);
- 1.1's DEF byte for byte (c4733b82985586ed2609d65d77b33719, as in run O);
- 1.2's DEF, md5 sum ee3ea5537840a34ef1c0035e9a71b5d3, the same as on the
  development build at the same commit.

``make handoff-check`` passed in 15 s.

The first record run ran beside the release run. At 497 s, the kernel
killed it for want of memory: each sign-off process held about 13 GB. The
release run went on alone. The record run was then run again alone, after
it.

The release run (``signoff run signoff/rxdsp_eco.toml --release``) took
2614 s:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 485 s
   PASS  frozen       9 of 9 items passed, 604 s
   PASS  clocks       16 of 16 items passed, 713 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  ir           2 of 2 items passed, 1333 s
   PASS  lvs          11 of 11 items passed, 1517 s
   PASS  mutants      2 of 2 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 2446 s
           note: density was not checked
   PASS  faults       7 of 7 items passed, 155 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: rebuilt, levels

Its report says release true and no check left out. The worst setup path
is u_sum.z[4] to u_detector.g_branch[26].u_branch.base[12] at +0.0616 ns.
The stage's guard saw it at +0.062 ns on its own extraction, and the first
drawing missed it. Hold is +0.0964 ns and power 279.9 mW. The drop is
14 mV (0.78%) on each rail. DRC runs 236 rules with no marker, LVS passes
11 of 11 and antenna 0.

[frozen] finds no cell added, removed, resized or moved and 2913 nets
routed again against 1.0's final DEF (1.1: 2873). Mutants: 30 of 30
caught, control 20 of 20. The draw held mutant 22 (``write_group == 2``
stuck at 1), which the command this time proved equivalent at the ports,
so it does not count. The record check compared
with 1.1's rows of runs/signoff.csv, within the command's tolerances, before
the record run wrote 1.2's.

The record run (``make signoff SIGNOFF_FLAGS=--record``), run again alone,
took 2649 s with the own checks (DRC 2326 s):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 419 s
   PASS  frozen       9 of 9 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 938 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  lvs          11 of 11 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 2326 s
   PASS  faults       7 of 7 items passed, 149 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp_eco: 31 passed; not applicable: rebuilt, levels, record

   CLOCK TRUNK: FAIL, 22 wires off the rule, 2 within the rule's spacing of another net

Its figures equal the release run's. This draw held mutant 22 too, and the
clock-gate activity bench caught it as an extra bench (30 of 30; 96.7% by
the main bench alone). Every own check passed except the trunk check:

- floorplan 937 of 937;
- transitions at the three corners, data 0.676 / 0.406 / 0.305 ns and
  clock 0.389 / 0.234 / 0.173 ns;
- the clock tree at the three corners;
- scan shift, reset from X, both equivalence proofs and gate activity.

So ``make signoff`` ended with rc 2. The rows ``rxdsp_eco`` of
runs/signoff.csv are this run's record.

``make edge-drop`` on run P's build, alone, then fed the grid at the 50
west and east met5 pins of each net: 14.9 mV (0.83%), against 14.0 mV
(0.78%) fed at every pin.

