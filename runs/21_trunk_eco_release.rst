Version 1.1: clock-trunk ECO
============================

Version 1.0 misses the grade's clock-trunk rule: 468 trunk wires lie off
met4/met5 at double width, and 11 rule wires lie within the rule's double
spacing of another trunk net (runs/17, runs/20). Version 1.1 mends the
routed wires of 1.0's database by a metal-only ECO. The RTL, constraints and
every flow stage of 1.0 stay as they were, so make still builds 1.0's final
DEF byte for byte, and the ECO is a stage of its own that starts from that
database (``make trunk``).

ECO steps
---------

Each step is a session of the layout tool at eight threads on the database of the step
before, in build/rxdsp/trunk_eco:

- widen (flow/trunk_widen.tcl): draws met4 jogs between met5 runs on met5,
  widens every default-width met4 and met5 piece of a trunk net whose
  widened rectangle keeps the rule's spacing, and redraws the router's
  notch fills as rule squares.
- reroute (flow/trunk_reroute.tcl): the 93 trunk nets still off the rule,
  and the 368 signal nets whose met4 or met5 wire holds the rule's room
  beside them, are routed again, the trunk nets first. Antenna faults are
  mended with metal bridges (``antenna_bridges`` in tools/layout_hooks.tcl).
- rewiden: the widening again.
- clear and clear2 (flow/trunk_clear.tcl), each followed by a widening:
  the signal nets whose met4 or met5 wire lies within the rule's spacing of
  a trunk wire, or of the rule-width rectangle of a piece still at the
  default width, are routed again; those on met5 are held below met5.
- finish (flow/trunk_finish.tcl): the router's check (no marker), the
  extraction of the three corners by OpenROAD as sign-off extracts, and the
  database 17_trunk. flow/trunk_final.tcl writes build/rxdsp/trunk/rxdsp.def
  and both netlists, and the GDS is merged as for 1.0.

No cell is added, removed, resized or moved, and the supply straps are not
touched. In the trial of runs/20 the router's own antenna cure had added two
diodes and moved fill cells; with bridges it added one jumper and no diode.
The ECO's sign-off configuration, signoff/rxdsp_eco.toml, holds the same
locked limits, names the ECO's DEF and GDS, and has a [frozen] table from
1.0's final DEF that keeps ports, netlist, logic, placement, base layers,
clock tree, pins, pin order and outline.

Results by class
----------------

Wires off the rule after each step, by layer (pieces, and their length in
um), from the trunk check's list on a copy of run N's build at commit
fc09b09. The last column counts rule wires within the rule's spacing of
another net.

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
   * - widen
     - 239
     - 16 / 23 / 138 (93.9 / 37.9 / 592.0 um)
     - 27 (160.9 um)
     - 35 (364.6 um)
     - 11
   * - reroute
     - 343
     - 7 / 10 / 63 (39.0 / 24.3 / 246.3 um)
     - 154 (771.3 um)
     - 109 (1032.8 um)
     - not read
   * - rewiden
     - 122
     - 7 / 10 / 63 (39.0 / 24.3 / 246.3 um)
     - 7 (52.7 um)
     - 35 (444.0 um)
     - 1
   * - clear, then widen
     - 103
     - 7 / 6 / 50 (45.2 / 11.0 / 220.0 um)
     - 3 (21.6 um)
     - 37 (443.3 um)
     - 6
   * - clear2, then widen (17_trunk, 1.1)
     - 100
     - 7 / 6 / 50 (45.2 / 11.0 / 220.0 um)
     - 3 (21.6 um)
     - 34 (412.1 um)
     - 6

The clearing routes only 7 signal nets, then 1, but the router moves the
wires of four trunk nets while it does so and draws them again at the rule's
width and the LEF's spacing: two parallel met5 runs of clock_naaaa_net and
clock_naaaa_free5_net 2.55 and 3.01 um apart, and the met5 line ends of
clock_trunk_repeater1_net and clock_trunk_repeater2_net on one track 2.32 um
apart, against 3.2 um. The rewidened database had one such fault instead,
a signal wire 1.67 um from a met5 trunk piece. 1.1 takes the database with
the fewest faults in all, 106 against 123.

What is left, on 1.1's layout:

- met5 below the rule's width (34 pieces): 29 at the default width, which
  the widening refuses because the rule's spacing would reach another trunk
  net on the next track (14), the net's own run on the next track where no
  met5 jog can be drawn (12), a supply strap 1.5 to 2.7 um away (4) or a
  signal wire (1), and 5 short pieces 2.54 to 3.0 um wide.
- met1 to met3 (63 pieces): jogs from pins to a met4 rule track more than
  2 um away. runs/20's survey found 10 pins with no free rule track within
  reach, held by a strap and by signal or other trunk wire.
- met4 (3 pieces at the default width or a little over).
- The 6 rule wires within the rule's spacing of another trunk net (above).

Timing and clock tree
---------------------

On the ECO's extraction, after the finish step (copy of run N's build):
setup +0.081 ns at ss_100C_1v60 and hold +0.072 ns over the three corners,
against +0.074 and +0.072 ns on 1.0. The own clock-tree check on the ECO's
layout:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion 1.0 / 1.1 ns
     - skew 1.0 / 1.1 ns
   * - ss_100C_1v60
     - 4.153 / 4.149
     - 0.579 / 0.570
   * - tt_025C_1v80
     - 2.161 / 2.187
     - 0.267 / 0.292
   * - ff_n40C_1v95
     - 1.491 / 1.507
     - 0.188 / 0.201

What failed on the way
----------------------

- Holding the 368 rerouted neighbours below met5 in the reroute step gave
  143 wires off the rule instead of 122: the signal wire moved onto met4,
  where it refused 17 trunk pieces.
- Routing the trunk nets in the clearing steps first, so that their wires
  give way last, changed nothing: the same 100 wires and 6 spacing faults.
- Keeping the reroute's vias inside the pins up to met3 gave 132 wires off
  the rule after the rewidening, and 120 wires and 20 spacing faults after
  the first clearing.
- No cell was moved, so the 10 pins without a free rule track within reach
  keep their jogs below met4.

Run O: version 1.1, commit fc09b09
----------------------------------

A fresh clone of fc09b09, its build folder linked to an empty folder, ran
in turn ``make handoff``, ``make handoff-check``, ``make signoff
SIGNOFF_FLAGS=--record`` and ``signoff run signoff/rxdsp_eco.toml
--release``, each with eight threads. A CI rehearsal and two ECO trials ran
on the machine during the first 30 minutes, so the run times are longer
than run N's.

``make handoff`` took 1819 s. It built 1.0's stages and its final DEF byte
for byte (md5 sum 2b8d71633b50a8fd6678468047024a01, as in runs K to N), then
the trunk ECO, whose DEF equals the one of the trials on run N's build (md5
sum c4733b82985586ed2609d65d77b33719), and the views from the ECO's
database. ``make handoff-check`` passed in 29 s.

The record run took 6536 s with the own checks (DRC alone 5597 s, against
3921 s in run N):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1060 s
   PASS  frozen       9 of 9 items passed, 1285 s
   PASS  clocks       16 of 16 items passed, 1481 s
   PASS  routing      6 of 6 items passed, 1555 s
   PASS  mutants      2 of 2 items passed, 2015 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 2175 s
   PASS  lvs          11 of 11 items passed, 3026 s
   PASS  rtl          7 of 7 items passed, 3895 s
   PASS  drc          3 of 3 items passed, 5597 s
           note: density was not checked
   PASS  faults       7 of 7 items passed, 373 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp_eco: 31 passed; not applicable: rebuilt, levels, record

   CLOCK TREE ss_100C_1v60: insertion 4.149 ns, skew 0.570 ns
   ss_100C_1v60 clock nets worst 0.385 ns against 0.40 ns
   CLOCK TRUNK: FAIL, 100 wires off the rule, 6 within the rule's spacing of another net

Sign-off gives setup +0.0816 ns (1.0: +0.0738), hold +0.0965 ns, 279.76 mW
and 14.0 mV of drop, with no DRC or router marker. The [frozen] check finds
no cell added, removed, resized or moved and 2873 nets routed again. The
draw held mutant 22 (``write_group == 2`` stuck at 1), which the clock-gate
activity bench caught as an extra bench: 30 of 30, or 29 of 30 by the main
bench alone. Every own check passes but the trunk check: floorplan (937 of
937), transitions at the three corners (data 0.676 / 0.406 / 0.305 ns,
clock 0.385 / 0.233 / 0.172 ns), clock tree, scan shift, reset from X, both
equivalence proofs and gate activity, so ``make signoff`` ended with rc 2.
The rows ``rxdsp_eco`` of runs/signoff.csv are this run's record.

The release run (``signoff run signoff/rxdsp_eco.toml --release``) took
6003 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1836 s
           note: survivor 22 (all): rtl/rxdsp_adapt.sv:363: 'write_group == 2'(g)' stuck at 1, in the logic of u_adapt.group_write
   PASS  lvs          11 of 11 items passed, 3332 s
   PASS  drc          3 of 3 items passed, 5671 s
   PASS  faults       7 of 7 items passed, 306 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: rebuilt, levels

Its report says release true and no check left out. At a release only the
main bench counts, so mutant 22 survives there (29 of 30, 96.7%, bar 85%).
The command does not measure the clock-trunk rule and does not read the
project's own pending row for it, so version 1.1 passes the command but is
not signed off to the targets.
