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

