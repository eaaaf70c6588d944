Clock-tree attempts on the revised plan
=======================================

The revised clock plan asks for a tree whose every net above the leaf level is on
met4 or met5 at double width and spacing, within 4.5 ns of insertion and 0.6 ns of
skew at every corner, read as late arrivals with the grade's derates. These
attempts were all built on the placed layout of commit 2421640 (the same netlist and
placement as run H), and taken through repair, global and detailed routing and the
ECO with eight threads (seven where two ran side by side). Figures come from
flow/clock_paths.tcl on the ECO stage's extraction of each corner, and from
checks/grade_trunk.tcl on the ECO stage's database.

The designed tree is flow/cts_designed.tcl with the settings of its section in
flow/settings.tcl (the committed ones are those of attempt A8); ``set
clock_tree designed`` selects it. The script:

- copies each clock gate (sdlclkp_4) so that every copy drives a group of at most
  8 registers within 60 um directly,
- gives ungated registers clkbuf_16 leaves of at most 20 within 70 um, and each SRAM
  clock pin a leaf just outside its halo,
- splits the leaves north and south at their centre (1346, 921) um, then in halves
  across the longer side down to 32 regional drivers, each branch driven by a
  clkinv_16 beside its branch point,
- hangs gated and free leaves under separate intermediate buffers,
- runs the trunk from the pin north on met4 beside the west core edge and east on
  met5, with repeaters evenly spaced by the rule wire's load (0.36 fF/um on met5,
  0.16 fF/um on met4, 0.25 pF a stage),
- puts every tree cell on the nearest free sites where its pins clear the met4 straps,
  holds it there and legalizes the rest around it.

Under the designed tree the trunk nets are held to met4 and met5 from global routing,
routed first in detailed routing, and the ECO's driver copies keep the hold.

Results
-------

.. list-table:: Routed, at ss_100C_1v60 with the grade derates unless marked
   :header-rows: 1

   * - attempt
     - what changed
     - latest / earliest / spread (ns)
     - tt, ff spread (ns)
     - trunk wires off the rule
     - setup after ECO (ns)
   * - A1
     - clkbuf_16 in every stage, 32 regions, trunk not held
     - 5.065 / 4.224 / 0.841
     - not read
     - 2587 (36.9 mm on met3)
     - not read
   * - A2
     - clkinv_16 stages, an odd last repeater a buffer, trunk held
     - 4.891 / 4.097 / 0.794
     - not read
     - 431
     - +0.006
   * - A3
     - repeaters in even numbers, evenly spaced; gate groups of 8
     - 4.661 / 3.910 / 0.751
     - 0.335, 0.207
     - 704
     - -0.017
   * - A4
     - intermediate buffers drive at most 6 leaves
     - 4.568 / 3.952 / 0.615
     - 0.279, 0.179
     - 706
     - +0.002
   * - A4, not held
     - A4's tree with the trunk nets free of the layer hold
     - 3.903 / 3.342 / 0.561
     - 0.266, 0.169
     - 3408 (40.0 mm on met3)
     - +0.075
   * - A5
     - root a buffer, SRAM leaves delay buffers, ECO copies held
     - 4.714 / 4.015 / 0.699
     - 0.308, 0.186
     - 403
     - -0.032
   * - A6
     - inverters at the intermediate level, 12 and 8 leaves each
     - 4.758 / 4.067 / 0.691
     - 0.353, 0.244
     - 486
     - -0.064
   * - B3
     - A3 with 16 regional drivers
     - 4.703 / 3.940 / 0.764
     - 0.357, 0.232
     - 1477
     - -0.037
   * - B6
     - A6 with 64 regional drivers
     - 4.690 / 3.964 / 0.726
     - 0.345, 0.226
     - 351
     - +0.040
   * - A7
     - A4 with 4 gate copies an intermediate, A5's SRAM leaves and held copies
     - 4.634 / 3.988 / 0.646
     - 0.306, 0.194
     - 366
     - -0.041
   * - A8
     - A7 with intermediates drawn to the region's centre line (0.3 of their
       offset kept), gated intermediates within 100 um, SRAM delay leaves of
       clkdlybuf4s15_2
     - 4.584 / 3.946 / 0.638
     - 0.283, 0.178
     - 660
     - +0.036
   * - T1
     - the tool's tree priced with the rule's wire, gate copies allowed, held
       (flow/cts_tool_rule.tcl)
     - 5.585 / 4.489 / 1.097
     - 0.543, 0.340
     - 1135
     - -0.871

Only A8 (the committed settings with ``set clock_tree designed``) and T1 are
rebuilt exactly by the committed scripts. The others were built with earlier states of
flow/cts_designed.tcl and its settings, which differ where the table says, and
before A5 also in the SRAM leaves (the pins on the core edge had their leaves placed
on the far side of the macro). Run H, the tool's tree of the released flow, read 3.882 ns and
0.406 ns with 3014 wires off the rule.

Where the time goes
-------------------

The latest register of A4, stage by stage (flow/clock_paths.tcl, ss, extracted):

.. code-block:: text

   port clk_sym                  wire 0.247
   clock_root          clkinv_16 cell 0.294  load 0.138 pF  at 0.541
   clock_trunk_repeater0..3      cell 0.256 0.280 0.277 0.307  at 1.687
   clock_n             clkinv_16 cell 0.257  load 0.139 pF  at 1.950
   clock_nb + 2 repeaters        cell 0.216 0.205 0.243  at 2.628
   clock_nbb           clkinv_16 cell 0.272  load 0.189 pF  at 2.903
   clock_nbba          clkinv_16 cell 0.236  load 0.131 pF  at 3.144
   clock_nbbab         clkinv_16 cell 0.359  load 0.335 pF  at 3.506   regional
   clock_nbbab_gated2  clkbuf_16 cell 0.531  load 0.136 pF  at 4.047   intermediate
   u_window[1]...u_cell_copy28 sdlclkp_4 cell 0.517 load 0.033 pF at 4.566

- The trunk reaches the branch point at 1.69 ns (the plan's 1.6 ns), and the
  distribution, with the two repeaters of the first east-west branch, reaches the
  regional drivers at 3.14 to 3.5 ns against 3.1 ns planned.
- Wire delay is under 10 ps a stage. The cost is the load: clkinv_16 takes about
  0.1 ns plus 0.83 ns per pF at ss with the derate, and the rule's met5 wire is
  0.36 fF/um. Held to the rule, the same tree is 0.67 ns later than when the router
  may use met3 (A4 against A4 not held), which is the loss that the plan allowed
  0.5 ns for.
- The intermediate buffer and the gate copy take 1.05 ns together. An inverter at
  the intermediate level is three times faster, but its 41 fF input loads the
  regional net so much that A6 lost more there than it won.
- Regional nets carry 0.3 to 0.6 pF, over the 0.25 pF of the plan, because a
  region of 165 x 550 um spreads its intermediate buffers over several hundred
  microns of met5; the ECO then copies their drivers for the 0.40 ns clock
  transition limit.
- The earliest sinks are SRAM clock pins and leaves with one or two registers.
  Delay buffers at the SRAM leaves (A5, A7) moved the SRAM pins past the mean on
  the regions whose regional net is slow.

Wires off the rule
------------------

With the trunk held and routed first, met1 to met3 carry 0.2 to 0.5 mm off the rule
(A5, A7, B6), against 54 mm in run H. What is left is on met4 and met5 at the
default width (0.3 and 1.6 um), mostly the router's access to the pins of
intermediate buffers and gate copies beyond the 2 um reach, and in A4 the nets of
the ECO's driver copies, which were routed without the hold until A5.

.. list-table:: Off the rule by layer (um)
   :header-rows: 1

   * - attempt
     - met1
     - met2
     - met3
     - met4
     - met5
   * - A4
     - 539
     - 1316
     - 2298
     - 660
     - 924
   * - A5
     - 52
     - 5
     - 176
     - 976
     - 1017
   * - A7
     - 51
     - 9
     - 118
     - 968
     - 846
   * - B6
     - 40
     - 8
     - 175
     - 725
     - 921
   * - T1
     - 2056
     - 2169
     - 3255
     - 489
     - 711

A8 on sign-off's extraction
---------------------------

Every figure above was read on the layout tool's own extraction, which reads
about 10% more wire capacitance than sign-off's (runs/15_timing_correlation.rst).
The ECO has since moved to OpenROAD's extraction, whose SPEF files equal
sign-off's, and the own clock-tree check reads those files. A8 was built again
with the flow of commit 9d06842 (``set clock_tree designed``), from the synthesis
of run I and placement onwards at six threads in a work tree, and read on that
extraction:

.. list-table:: A8 again, ECO extraction = sign-off's
   :header-rows: 1

   * - corner
     - latest / earliest / spread (ns)
     - limit
   * - ss_100C_1v60
     - 4.153 / 3.574 / 0.579
     - 4.5, 0.6
   * - tt_025C_1v80
     - 2.161 / 1.894 / 0.267
     - 4.5, 0.6
   * - ff_n40C_1v95
     - 1.491 / 1.303 / 0.188
     - 4.5, 0.6

The insertion cap and the skew hold at every corner, the skew at ss by 21 ps.
The ECO read setup +0.074 ns and hold +0.072 ns. Sign-off run on that work tree
with ``--only`` (parasitics, electrical, slack, corners, exceptions, constrained,
clocks, sdc, equiv, gatesim) passed all ten checks: setup +0.074 ns, hold
+0.097 ns, clocks 16 of 16 (150 ps at typical, port registers and SRAM pins
within 300 ps of the mean), and the gate copies proved equivalent. The own scan
shift, reset-X and equivalence of the synthesized netlist passed too. The own
equivalence of the routed netlist stopped undecided at its 1800 s budget, with
the 577 gate copies left without a partner; with each copy folded into its
original once its enable, scan enable and clock are traced to the same nets
(checks/merge_gate_copies.py, commit 4fcaf07) it passed in 82 s.

The latest register, stage by stage (flow/clock_paths.tcl, ss)::

    port clk_sym                      wire 0.236
    clock_root         clkinv_16  cell 0.281  load 0.136 pF  at 0.517
    clock_trunk_repeater0..3      cell 0.222 0.224 0.220 0.255  at 1.475
    clock_n            clkinv_16  cell 0.223  load 0.123 pF  at 1.703
    clock_nb + 2 repeaters        cell 0.185 0.174 0.216  at 2.295
    clock_nbb          clkinv_16  cell 0.233  load 0.153 pF  at 2.535
    clock_nbbb         clkinv_16  cell 0.242  load 0.166 pF  at 2.782
    clock_nbbbb        clkinv_16  cell 0.379  load 0.344 pF  at 3.170   regional
    clock_nbbbb_gated1 clkbuf_16  cell 0.446  load 0.063 pF  at 3.627   intermediate
    u_window[3].u_echo.u_gate.u_cell_copy17  sdlclkp_4  cell 0.522  at 4.151

Against A4's path above, each stage is 0.02 to 0.06 ns faster, the intermediate
buffer 0.09 ns. The regional net still carries 0.34 pF, over the 0.25 pF of the
plan.

The trunk check still fails, with 468 wires off the rule on 147 of the 477 trunk
nets (checks/grade_trunk.tcl; 49.3 mm on met4 and 63.4 mm on met5 at the rule):

.. list-table:: A8's wires off the rule, by kind
   :header-rows: 1

   * - kind
     - pieces
     - length (um)
   * - met4 and met5 pieces narrower than the default width (0.03 to 0.2 um),
       filling notches beside rule wire
     - 44
     - 14
   * - met4 at the default width (0.3 um), mostly 3.7 to 5.7 um on each side
       of a via to met5 where a rule branch joins
     - 145
     - 752
   * - met5 at the default width (1.6 um), the other side of those joins
     - 102
     - 884
   * - met3, jogs to a pin more than 2 um from the nearest rule track
       (up to 28 um)
     - 138
     - 592
   * - met2 and met1, the same
     - 39
     - 132

By net, 105 are the nets from intermediate buffers to gate copies and leaf
buffers, 34 regional and branch nets, 6 trunk repeater nets, and the port nets
of both clocks.

A9 tested whether timing-driven detailed routing narrows the rule nets: the
router's help says that nets routed first take layers and spacing by slack
when timing is loaded. A8's global route was routed again in the work tree
with ``detailed_route -no_timing`` (not committed). It left 438 wires off the
rule: 435 um on met1 to met3 (724 um in A8) but 1793 um of met4 and met5 at
the default width (1650 um), with 4.150 ns and 0.569 ns at ss and setup
+0.059 ns after the ECO. Timing is therefore not what narrows the joins.

Outcome
-------

On the layout tool's extraction no attempt held the cap, the skew and the trunk
rule together, and the best was A4's 4.568 ns (skew 0.615 ns at ss). On sign-off's
extraction A8 holds the cap and the skew at every corner and passes sign-off's
clock, timing and equivalence checks; it leaves 468 wires off the trunk rule,
against 2981 for the tool's tree (run J), and they are short pieces at the joins
and pins of rule nets, not spans on the lower layers. The released layout
therefore has the designed tree (run L, commit 878fcf0; runs/19_release.rst). The
trunk item stays listed. What the wires point to: the router keeps the default
width beside a via where a rule branch joins a rule trunk, and some pins have no
rule track within the 2 um reach once the other trunk nets hold their tracks.
Vias drawn for the rule, wider landing pads at the joins, and a reach test
against the tracks that the trunk nets already take are the next steps.
