Sign-off from a clean checkout
==============================

``make signoff`` was run on fresh clones of the repository, with build/ a
link to an empty cache folder: the grade set-up, synthesis, every layout
stage, the GDS merge, the hand-off views, the whole sign-off run in both
modes and the own checks, from committed files alone.

Run E: commit 2474e86
---------------------

The layout with the delay line 20.7 um inside the north and west core edges.
The flow's figures after the ECO at ss_100C_1v60 with the grade derates:
setup +0.047 ns, hold +0.094 ns.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row rxdsp:antenna: remove the row
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst u_adapt.gen_gate[0].u_gate.u_cell/SCE 0.7659 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst u_adapt.gen_gate[0].u_gate.u_cell/SCE 0.7659 ns (at most 0.75)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       20 of 21 items passed
           fail cell_area_um2: 1.0813e+06, recorded as 1.1321e+06 (within 2.26e+04)
   SIGNOFF FAIL rxdsp (not signed off): 27 passed; failed: antenna, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

Sign-off figures: setup slack +0.165 ns, hold slack +0.125 ns, 251.2 mW,
cell area 1.081 mm2, wire 5.30 m.

- Antenna: the rule now holds; the failure is the pending row that the fix
  made stale.
- Electrical: the scan enable pin of one clock gate at the end of a 718 um
  wire. The ECO works in the functional mode, where case analysis holds
  ``scan_en`` and hides the slews on its nets, so it never saw the pin.
- Record: runs/signoff.csv held the figures of run C's layout.
- Own checks: the floorplan and scan rules passed (937 of 937); the grade
  transition check failed at ss (the same pin at 0.784 ns on the flow's
  extraction, and 11 clock pins at 0.417 ns against 0.40); ``make`` stopped
  there, so the other own checks did not run. On the same layout in the work
  tree the clock-tree check gave 4.491 / 2.316 / 1.543 ns of insertion and
  0.366 / 0.182 / 0.115 ns of skew at ss / tt / ff, and the trunk check 2625
  wires off the rule.

The drc check took 82 minutes, as tree trials ran on the machine beside it.

Fixes after run E
-----------------

- The ECO frees ``scan_en`` and ``test_mode`` while it counts and repairs
  slew and load limits, and repairs slews with a 10% margin (commit
  1e3f47a).
- The tree's insertion of 4.491 ns left no margin, and its upper nets broke
  the clock transition limit once the trunk rule loaded them. Twelve
  variants of the tree builder's settings were built on the placement of
  run E (the message of commit 44ed12f says six). Latest clock arrival at ss
  at the tree stage, on the placement estimate:

  .. list-table::
     :header-rows: 1

     * - variant
       - latest arrival ns
     * - the flow's settings
       - 3.873
     * - at most 300 um between tree cells
       - 5.329
     * - at most 600 um between tree cells
       - 3.713
     * - at most 16 sinks per leaf cluster
       - 4.194
     * - leaf clusters at most 50 um across
       - 3.710
     * - leaf clusters at most 35 um across
       - 3.499
     * - 0.15 ns slew at the sinks
       - 3.708
     * - 50 um clusters and 0.15 ns at the sinks
       - 3.989
     * - gates copied where the tree needs
       - 3.747
     * - slew aim on the tree's own nets times 0.7/0.6
       - 3.689
     * - times 0.8/0.6
       - 3.456
     * - times 0.9/0.6
       - 3.769
     * - times 0.8/0.6 and 0.19 ns at the sinks
       - 3.766

  The tree is sensitive to small changes, so these differences are partly
  chance. The 0.8 load ratio was taken through routing: insertion 4.050 ns,
  skew 0.429 ns at ss, worst clock transition 0.212 ns, worst data
  transition 0.655 ns, 990 clock wires off the trunk rule, setup +0.069 ns
  and hold +0.068 ns after the ECO (commits 44ed12f and 70596ad). A partial
  sign-off run on that layout in a work tree passed electrical (19 of 19),
  parasitics and slack (45 of 45).
- The stale antenna row was dropped from signoff/pending, and ``make
  signoff`` now runs every own check after a failure and takes
  ``SIGNOFF_FLAGS=--record`` (commits 3bd6499, ccd8365).

Run F: commit ccd8365
---------------------

The flow reproduced the work tree's figures exactly (setup +0.069 ns, hold
+0.068 ns after the ECO). The sign-off run was stopped after its first
checks (lock, design, size and bench passed), because the routed checks of
``make ci`` on the same build failed one item: hold in the shift mode at
ss_100C_1v60, -0.005 ns, from ``scan_en`` to the scan enable of
``u_detector.g_branch[7].u_branch.base[13]``. No stage repaired hold in the
shift mode, where ``scan_en`` has a minimum input delay of 0 and the
registers' clock arrives about 4 ns after the edge; the ECO's new slew
repair on the scan enable tree took the last few picoseconds. The other 127
routed checks passed.

The fix is in the ECO stage: while it counts and repairs limits and hold, it
now frees ``scan_en`` under the shift mode's input delays (4.0 ns late, 0.0
ns early at the mean arrival of ``clk_sym``) as well as ``test_mode``, so
that the scan enable paths get hold repair on routed wires. From run F's
build at 8 threads the ECO inserted 35 hold buffers; setup stayed at +0.069
ns and hold at +0.068 ns, and the routed checks passed 128 of 128. That was
a work tree; run G below is the clean checkout with the change committed.


Run G: commit 5794206
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, build/ a link to
an empty cache folder, eight threads. The flow's figures after the ECO at
ss_100C_1v60 with the grade derates: setup +0.069 ns, hold +0.068 ns.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1541 s
           fail slew/func/tt_025C_1v80: 177.33 ps (at most 150), u_window[1].u_echo.coef[10][0]$_DFF_PP0_/CLK; 2781 of 9423 pins over
           fail slew/shift/tt_025C_1v80: 177.33 ps (at most 150), u_window[1].u_echo.coef[10][0]$_DFF_PP0_/CLK; 2781 of 9423 pins over
   PASS  electrical   19 of 19 items passed, 1060 s
   PASS  slack        45 of 45 items passed, 1072 s
   PASS  mutants      2 of 2 items passed, 1637 s
           note: survivor 22 (all): rtl/rxdsp_adapt.sv:363: 'write_group == 2'(g)' stuck at 1, in the logic of u_adapt.group_write
   PASS  ir           2 of 2 items passed, 1990 s
   PASS  lvs          11 of 11 items passed, 3044 s
   PASS  drc          3 of 3 items passed, 5294 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rxdsp (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Sign-off figures: setup slack +0.220 ns, hold slack +0.103 ns, 253.8 mW,
cell area 1.147 mm2, wire 5.47 m, IR drop 0.68% (12.2 mV) on the worse rail,
mutants 29 of 30 and 20 of 20.

- Clocks: the loosened slew aim of the tree's own nets (commit 44ed12f) also
  slowed the leaf nets. At typical, 2781 register clock pins are over
  sign-off's 150 ps (DR-6). Run E's tree had passed this item.
- Own checks: floorplan and scan rules, grade transition, clock tree, scan
  shift, four-state reset of both netlists and equivalence of both netlists
  passed; the clock-trunk check failed (990 wires off the rule). The grade
  transition check then timed clocks as ideal, so the register clock pins
  took the ideal transition: with the clocks propagated the same layout
  reads 0.418 ns on 9 clock pins at ss, over the grade's 0.40 ns.
- Mutant 22 opens group 2's clock gate of the adaptation unit on a write
  of any predictor. The registers behind the gate hold by their own enables,
  so no port shows it, and the proof was not decided in the time allowed.

The drc check took 88 minutes, with fault and tree runs beside it.

Fixes after run G
-----------------

- Own-check faults: seven [[fault]] entries, a deliberate bug each, planted
  by sign-off in a copy of the build (commits a785c84, 29ca5d1). A partial
  run (``--only faults``) on run G's build caught the six layout faults:
  ``faults 6 of 6 items passed, 307 s``.
- Clock-gate activity bench (commit 29ca5d1): on the RTL, every gate of the
  adaptation unit stays closed for 2,000 cycles with adaptation off, and a
  write of one predictor opens its own group's gate and no other. It fails
  on mutant 22 (``write to group 0: gate openings 1 0 1 0``) and runs in
  ``make ci`` and ``make own-checks``. It is not an extra sign-off bench:
  sign-off mutates a flattened design, where the probes have no names.
- The grade transition check propagates the clocks (commit f555f23).
- The tree aims at 0.12 ns at the sinks at ss instead of 0.20 (commit
  3616380), and the ECO copies the driver of a trunk span whose extracted
  transition is over 0.38 ns, giving it half the loads (commit 2421640). In
  a work tree at eight threads the ECO copied three drivers (0.452, 0.386
  and 0.381 ns before); after it, on the flow's extraction: worst clock
  transition 0.380 / 0.232 / 0.167 ns at ss / tt / ff, register clock pins
  at most 112 ps at tt, insertion 3.882 / 2.028 / 1.368 ns, skew 0.406 /
  0.212 / 0.139 ns, setup +0.004 ns, hold +0.067 ns, routed checks 128 of
  128.

Run H: commit 2421640
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone, build/ a link to
an empty cache folder, eight threads. The flow reproduced the work tree's
figures exactly: three drivers copied in the ECO, setup +0.004 ns, hold
+0.067 ns after it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 877 s
   PASS  slack        45 of 45 items passed, 882 s
   PASS  clocks       16 of 16 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1717 s
           note: survivor 22 (all): rtl/rxdsp_adapt.sv:363: 'write_group == 2'(g)' stuck at 1, in the logic of u_adapt.group_write
   PASS  ir           2 of 2 items passed, 1798 s
   PASS  lvs          11 of 11 items passed, 2322 s
   PASS  drc          3 of 3 items passed, 4154 s
   PASS  faults       7 of 7 items passed, 289 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, rebuilt, levels, record

Sign-off figures: setup slack +0.202 ns (``u_regs.cfg_addr[2]`` to
``u_regs.sym_rdata[11]``), hold slack +0.103 ns, 258.0 mW, cell area 1.127
mm2, wire 5.45 m, IR drop 0.69% (12.4 mV) on the worse rail, mutants 29 of
30 and 20 of 20, lines 99.9% and branches 99.4% covered.

Own checks on the final layout:

.. code-block:: text

   FLOORPLAN CHECK: all 937 checks passed
   ss_100C_1v60   data nets  worst 0.665 ns against 0.75 ns over 465591 pins, at _128566_/Y: ok
   ss_100C_1v60   clock nets worst 0.380 ns against 0.40 ns over 12110 pins, at clkbuf_leaf_716_clk_sym/A: ok
   ss_100C_1v60   insertion 3.882 ns against 4.50 ns, at u_detector.g_branch[21].u_branch.near[24]$_DFF_PP0_/CLK: ok
   ss_100C_1v60   skew      0.406 ns against 0.60 ns, from u_detector.g_branch[11].u_branch.slope3[7]$_DFF_PP0_/CLK (3.476 ns): ok
   tt_025C_1v80   insertion 2.028 ns against 4.50 ns, at u_detector.g_branch[21].u_branch.near[24]$_DFF_PP0_/CLK: ok
   ff_n40C_1v95   insertion 1.368 ns against 4.50 ns, at u_detector.g_branch[21].u_branch.near[24]$_DFF_PP0_/CLK: ok
   met4: 24772.0 um at double width or more
   met1: 5437.7 um off the rule
   met2: 15127.3 um off the rule
   met3: 35975.9 um off the rule
   CLOCK TRUNK: FAIL, 3014 wires off the rule
   SCAN SHIFT PASS
   RESET X PASS: all outputs known in 2991 checks
   equivalence-synth: passed in 74 s
   equivalence-layout: passed in 74 s
   gate-activity: passed in 0 s

The message of commit 2421640 says that the global route's estimate had not
seen the slow span; it had (0.43 ns on the six loads of
``clknet_6_0_0_clk_sym``), but that stage splits only spans to one load. A
later commit corrects the ECO's comment.

The trunk check counts more wires off the rule than in run G (3014 against
990): the tighter aim at the sinks gives more tree nets, and the driver
copies add three. ``make signoff`` exits with an error for that check alone.
