Clock-trunk ECO on the routed layout
====================================

The released layout (run L) fails the grade's clock-trunk rule with 468 wires
off it. These attempts repair the routed wires of the trunk nets in a
scripted stage on the ECO's database, build/rxdsp/16_eco.odb, and leave the
tree, the placement and the routing settings as they are. Each ran with four
threads, one run at a time. Figures come from ``make grade-trunk`` on each
database, the router's own check (``detailed_route -check_only``, or its count
at the end of a route), the ECO's extraction of the three corners
(flow/trunk_wires.tcl, as flow/eco.tcl extracts) for setup and hold, and
``make grade-transition clock-tree`` on that extraction. The databases are
under build/rxdsp/trunk_eco, which is not kept.

Scripts
-------

- flow/trunk_widen.tcl, in place: draws a met4 jog between two met5 runs on
  neighbouring tracks on met5 as a rule segment, widens every default-width
  met4 and met5 segment of a trunk net whose widened rectangle keeps the
  rule's spacing from all other owners (straps, signal and trunk nets, macro
  pins and obstructions), with the layer's spacing to the net's own metal, and
  draws the router's 0.03 um notch fills again as rule squares inside the
  net's own metal, or drops those that widened wire covers.
- flow/trunk_reroute.tcl: destroys the wires of the trunk nets still off the
  rule and routes them again first, with their rule, layers and global routes;
  with TRUNK_NEIGHBOURS set, also the signal nets that hold the rule's room
  beside them.
- flow/trunk_pin_reach.tcl: for each pin still served by wire below met4
  beyond 2 um, the free met4 rule tracks within reach, or what holds them and
  how far its cell would have to move.

``make trunk-widen`` ran the in-place repair on build/rxdsp/16_eco.odb
and the trunk check on its result; ``make trunk-reroute`` then routed the
nets off the rule again with their neighbours and widened after it. Both
targets became the first steps of ``make trunk``, the ECO stage of version
1.1 (runs/21_trunk_eco_release.rst), which mends antenna faults with metal
bridges instead of the router's diodes. On a
copy of run L's build, ``make trunk-widen`` at commit b32ddaa gave the 239
wires of the table below, and ``make trunk-reroute`` after it gave
reroute_nb_widen's 122 wires and setup +0.076 ns, with no router marker.

Results
-------

Setup at ss_100C_1v60 and hold over the three corners on the ECO's extraction;
clock transition and skew at ss. Where a row routes and then widens, the wire
counts are after each, the rest after widening. No attempt left a router
marker or a wiring fault, and every one held the insertion cap and the skew at
every corner.

.. list-table::
   :header-rows: 1

   * - database
     - wires off
     - met4 / met5 um
     - met1-3 um
     - setup / hold ns
     - clock slew, skew ns
   * - 16_eco (run L)
     - 468
     - 765.8 / 884.5
     - 723.8
     - +0.074 / +0.072
     - 0.382, 0.579
   * - widen, first form (9eb4bdf)
     - 300
     - 200.4 / 451.5
     - 723.8
     - +0.073 / +0.072
     - 0.382, 0.578
   * - widen with notch fills (d78846b)
     - 259
     - 188.7 / 451.0
     - 723.8
     - +0.073 / +0.072
     - not read
   * - widen, own metal by extensions (821ce9c)
     - 245
     - 160.9 / 434.2
     - 723.8
     - +0.073 / +0.072
     - not read
   * - widen with met5 jogs (de59432)
     - 239
     - 160.9 / 364.6
     - 723.8
     - +0.072 / +0.072
     - 0.382, 0.578
   * - reroute of 93 nets, then widen (de59432)
     - 271, 126
     - 41.5 / 232.8
     - 329.1
     - +0.049 / +0.072
     - 0.383, 0.564
   * - again: reroute of the rest, then widen
     - 281, 135
     - 140.7 / 238.4
     - 312.2
     - +0.034 / +0.072
     - not read
   * - reroute with 368 neighbours, then widen (de59432)
     - 343, 122
     - 52.7 / 444.0
     - 309.6
     - +0.076 / +0.072
     - 0.385, 0.570
   * - again: 61 nets and 99 neighbours, then widen (reroute_nb2_widen)
     - 230, 109
     - 131.4 / 232.3
     - 194.5
     - +0.033 / +0.072
     - 0.388, 0.548
   * - reroute_jogs: reroute of 95 nets, then widen with every met5 jog
     - 106
     - 173.8 / 353.4
     - 265.2
     - +0.059 / +0.072
     - 0.383, 0.568

reroute_jogs has the fewest wires. Its routing was run by df372b7's script on
821ce9c's widening, and its widening before da8bf16 limited the met5 jogs to
runs with one at the default width (55 jogs drawn, where the committed script
draws 3 to 6 a run); that routing was overwritten later, so the committed
scripts do not rebuild it exactly. The routes with neighbours come from the
committed scripts: reroute_nb_widen has the best setup, and a second such
round (reroute_nb2_widen) the least wire off the rule, 558 um, at 41 ps less
setup.

Findings
--------

- Widening in place is safe and cheap: 2.5 minutes with the extraction, no
  router marker, 1 to 2 ps of setup. It fixes about two thirds of the met4 and
  met5 wire off the rule. What it cannot widen lies within the rule's spacing of a met5 strap
  (1.5 to 2.5 um away), of another trunk net's line end on the same track (3.0
  um, against 3.2), of a signal wire on the next met4 track, or of the net's
  own run on the next met5 track where no jog can be drawn on met5.
- Routing the trunk nets again, first and alone, does not make the router keep
  the rule: it tapers again near pins (500 to 1100 um a run), and the counts
  move with each route rather than converge. It does bring more pins onto met4
  within reach (met1 to met3 from 724 um to 250 to 330 um), and the widening
  after it brings the met4 and met5 tapers down again. Setup fell by up to
  41 ps and rose by up to 11; each route's antenna repair added one or two
  diodes, on clock nets among others, and jumpers on about 37 nets.
- Below met4, on reroute_nb_widen, 52 pins still reach met4 beyond 2 um. By
  the met4 shapes alone 42 of them have a free rule track within reach, so
  their wire below met4 is the router's choice of access rather than a lack
  of room; the other 10 have none, held by a strap and signal or other trunk
  wire, and their cells would have to move 0.2 to 16 um. No cell was moved:
  each is a leaf buffer, a tree buffer or a clock gate copy, whose move
  reroutes its nets and changes the skew, which has 20 to 35 ps left at ss.
- Notch fills: of 44 on the ECO's layout, 40 are drawn again with no metal
  added and 2 dropped under widened wire; the 2 left sit where no rule square
  fits in the net's metal.

No attempt passes the trunk check. The fixes that remain are rule vias and
landing pads at the joins, met5 tracks cleared of strap neighbours, and pin
access to the free tracks that the survey lists, none of which the router
does by its own settings.

The figures above are from the trunk check of version 1.0, which measures
width and layer. Commit fbea7f4 adds the rule's spacing to it; on widen it
then finds 11 more wires (the 11 met5 line ends that run L's layout also
has) and on reroute_nb_widen none.

Sign-off trial of reroute_nb_widen
----------------------------------

On a copy of run N's build, at commit 8f35a4d with eight threads, ``make
trunk-reroute`` (542 s, after ``make trunk-widen``) gave the 239 and 122
wires of above again, the latter with none within the rule's spacing. Its
database then took the place of build/rxdsp/16_eco.odb, ``make final``
wrote its DEF (md5 sum 191d094f5acd7cd865554a61dcc98d75) and GDS, and the
whole sign-off ran on it (``signoff run --out build/signoff/trial -j 8``,
3912 s), then the own checks on the trial's own extraction:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 648 s
   PASS  routing      6 of 6 items passed, 1200 s
   PASS  lvs          11 of 11 items passed, 2023 s
   PASS  drc          3 of 3 items passed, 3592 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels

   CLOCK TREE ss_100C_1v60: insertion 4.154 ns, skew 0.570 ns
   ss_100C_1v60 clock nets worst 0.385 ns against 0.40 ns
   CLOCK TRUNK: FAIL, 122 wires off the rule, 0 within the rule's spacing of another net

Sign-off gives setup +0.0765 ns and hold +0.0965 ns, 279.76 mW and
14.0 mV of drop, with no DRC or router marker. Every own check passes but
the trunk check: floorplan, transitions at the three corners (clock 0.385 /
0.233 / 0.172 ns), clock tree (skew 0.570 / 0.292 / 0.198 ns), scan shift,
reset from X, both equivalence proofs and gate activity. The ECO leaves
the layout sound, and cuts the trunk faults from 479 (468 and 11 by
spacing) to 122, but it does not meet the rule, so it is a trial and not
the released layout. Version 1.0 keeps the router's wires, and the trunk
item stays listed with run N's 468 wires.
