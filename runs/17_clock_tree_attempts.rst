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

Outcome
-------

No attempt holds the cap, the skew and the trunk rule together. The best routed
insertion with the rule held is A4's 4.568 ns (skew 0.615 ns at ss), the fewest
wires off the rule B6's 351. The next steps that the path reports point to are
regions of bounded regional load (a region split where its net passes 0.25 pF),
balancing by delay at the inputs of early intermediate buffers, and a pin-access
rule for intermediate buffers and gate copies. Each needs more routed trials than
this round had.

The released layout keeps the tool's tree (run H's flow), because it passes sign-off
and holds the insertion cap, the skew and the 150 ps at the typical corner; only the
trunk rule fails there. A designed-tree layout has not been through sign-off, and
its gate copies have not been through the equivalence check.
