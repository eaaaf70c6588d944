Release 1.0
===========

Whole sign-off runs on fresh clones of the repository, with eight threads:
run J with the tool's clock tree, a first run with the designed tree that
was stopped, run K with the designed tree, which failed one sign-off fault,
run L, the closing run, which ends SIGNOFF PASS, run M on a fresh clone of
commit 76e6f3b, version 1.0, which was cut off in its release run, and run N,
which repeats run M on a new machine and ends with the release run.

Run J: the tool's tree, commit 336820f
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 336820f, whose flow is run
I's (runs/18_closure_run.rst) with the hand-off views and the clock report
on the ECO's extraction. The final layout equals run I's, and so do the own
checks' figures.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4135 s
   PASS  faults       7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, rebuilt, levels, record

   ss_100C_1v60   insertion 3.858 ns against 4.50 ns: ok
   ss_100C_1v60   skew      0.325 ns against 0.60 ns: ok
   CLOCK TRUNK: FAIL, 2981 wires off the rule
   (met1 5438 um, met2 15008 um, met3 35876 um off the rule; met4 24872 um
   and met5 0 um at double width)

Sign-off figures: setup +0.146 ns, hold +0.103 ns, 258.0 mW, cell area
1.127 mm2, wire 5.45 m. The record of run J was not committed, because run
K replaced the layout.

The designed tree on sign-off's extraction
------------------------------------------

The trials of runs/17 had been read on the layout tool's own extraction.
Built again with the flow of run J and read on the ECO's extraction, which
is sign-off's, attempt A8 of the designed tree met the insertion cap and
the skew at every corner, and ten sign-off checks passed on it (runs/17,
section "A8 on sign-off's extraction"). Commit 9d06842 made it the released
tree.

A ``make signoff --record`` on a fresh clone of 9d06842 was stopped after
its timing checks had passed, because a CI rehearsal on the same commit
showed the own equivalence proof of the routed netlist ending undecided at
its 1800 s budget: the proof pairs registers and clock gates, and the 577
gate copies had no partner. Commit 4fcaf07 folds each copy into its
original in the proof's copy of the netlist (checks/merge_gate_copies.py),
once the copy's enable, scan enable and clock lead back through buffers and
inverters to the same nets with the same number of inversions as the
original's; commit 6941706 runs it ahead of the proof. The proof then
passed in 82 s. The fold was seen to refuse three bad inputs, each made by
editing a copy of the routed netlist:

.. code-block:: text

   a copy's GATE on another gate's enable:
     clock gate copy u_adapt.gen_gate[0].u_gate.u_cell_copy17: GATE comes
     from _042802_ with 0 inversions, the original's from _042800_ with 0
   a copy's CLK one inverter earlier in the tree:
     ... CLK comes from clk_sym with 1 inversions, the original's from
     clk_sym with 0
   the original gate renamed:
     clock gate copy u_window[3].u_echo.u_gate.u_cell_copy1 has no original
     gate u_window[3].u_echo.u_gate.u_cell

Each ended with exit status 1, so the proof did not run.

A CI rehearsal (.ci/run on a fresh clone of 6941706, empty HOME) passed in
1914 s: routed checks 128 of 128, scan shift, reset-X, and both equivalence
proofs (68 s and 78 s).

Run K: the designed tree, commit 6941706
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 6941706. The final DEF is
byte for byte the one built in the work tree for runs/17 (both files have
the md5 sum 2b8d71633b50a8fd6678468047024a01).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 4403 s
   PASS  goals        4 of 4 items passed
   FAIL  faults       6 of 7 items passed
           fail cut_scan_enable: the command exited with 0 and did not print
           'SCAN SHIFT FAIL'
   SIGNOFF FAIL rxdsp (not signed off): 29 passed; failed: faults;
   not applicable: frozen, rebuilt, levels, record

Sign-off figures: setup +0.074 ns, hold +0.097 ns, 279.7 mW (clock
51.6 mW), cell area 1.154 mm2, wire 5.44 m, drop 14.0 mV (0.78%), 129,857
placed cells.

The failed fault took the scan enable of
``u_detector.g_branch[25].u_branch.weight[8]`` off its net. That register
is a pipeline stage of ``slope4[8]``, and placement stitched it right behind
its source, so its data and scan inputs come from the same net through hold
buffers: with its select floating it shifts exactly as before, and no shift
test can see the fault. With the tool's tree (run J) the same rule had
picked another register. Commit 878fcf0 makes the fault pass over such
registers; on run K's layout it then takes
``u_detector.g_branch[25].u_branch.weight[7]``, and the scan-shift check
fails with 131 errors. The check itself is unchanged.

Own checks on the final layout:

.. code-block:: text

   FLOORPLAN CHECK: all 937 checks passed
   ss_100C_1v60   insertion 4.153 ns against 4.50 ns: ok
   ss_100C_1v60   skew      0.579 ns against 0.60 ns: ok
   tt_025C_1v80   insertion 2.161 ns, skew 0.267 ns: ok
   ff_n40C_1v95   insertion 1.491 ns, skew 0.188 ns: ok
   ss_100C_1v60   data nets  worst 0.663 ns against 0.75 ns: ok
   ss_100C_1v60   clock nets worst 0.382 ns against 0.40 ns: ok
   met4: 49341.5 um at double width or more
   met5: 63404.3 um at double width or more
   met1: 93.9 um, met2: 37.9 um, met3: 592.0 um,
   met4: 765.8 um, met5: 884.5 um off the rule
   CLOCK TRUNK: FAIL, 468 wires off the rule
   scan-shift, reset-x-synth, reset-x-layout, equivalence-synth (76 s),
   equivalence-layout (80 s, 577 copies folded), gate-activity: passed

The ECO stage read setup +0.074 ns and hold +0.072 ns on its extraction.

Cells of run K's final DEF by class (flow/added_cells.py):

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - synthesized cells left
     - 91,358
   * - setup repair, logic rebuilt
     - 14,420
   * - setup repair, buffers and inverters
     - 21,277
   * - slew and capacitance repair buffers
     - 351
   * - hold buffers
     - 239
   * - clock tree buffers and inverters
     - 1,287
   * - clock gate copies
     - 577
   * - scan lockup latch, scan port and test-mode buffers
     - 18
   * - antenna diodes, repeaters and loads
     - 87
   * - tie cells
     - 174
   * - port buffers
     - 69
   * - placed cells
     - 129,857

Run K places 9,411 cells fewer than run I (139,268), with the tool's tree.

Run L: the closing run, commit 878fcf0
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 878fcf0,
whose flow and checks differ from 6941706 only in tests/faults/damage.py and
the notes in tools/README.rst. To save the 20 minutes of the flow, its build
folder was seeded with a copy of run K's; make found every layout stage up
to date by the content of its inputs and rebuilt only the merged GDS, the
picture and the timing views, from the same DEF.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed, 2142 s
   PASS  drc          3 of 3 items passed, 3905 s
   PASS  goals        4 of 4 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, rebuilt, levels, record

runs/signoff.csv is run L's; its figures equal run K's to the last digit
(setup +0.0738 ns, hold +0.0966 ns, 279.7 mW, cell area 1.154 mm2). Mutants:
30 of 30 caught, with mutant 22 (``write_group == 2`` stuck at 1 in
rtl/rxdsp_adapt.sv, which no port shows) set aside; run K had proved it
equivalent and run J had left it alive. The own checks gave the figures of
run K above: all pass except the clock-trunk check (468 wires), so ``make
signoff`` ends with an error on that check.

Run M: version 1.0, commit 76e6f3b, cut off
-------------------------------------------

Commit 76e6f3b holds run L's record and differs from 878fcf0 only in the
documents and in flow/added_cells.py, which counts cells for the record. We
cloned it afresh and linked its build folder to an empty folder, then ran
in turn ``make handoff``, ``make handoff-check``, ``make signoff
SIGNOFF_FLAGS=--record`` and ``signoff run signoff/rxdsp.toml --release``,
each with eight threads. ``make handoff`` took 21.5 minutes and gave run L's
final DEF byte for byte; ``make handoff-check`` passed; the record run ended
SIGNOFF PASS with 30 checks and the same 19 figures, but mutant 22 was kept
this time and survived (29 of 30 caught, 96.7% against the bar of 85%). The
release run had passed every check up to the rtl check (3673 s) when the
machine was shut down. Its build folder and logs went with the machine, so
no release verdict and no report of run M remain; run N repeats it.

Run N: version 1.0, commit 76e6f3b
----------------------------------

The same four steps as run M on a fresh clone of 76e6f3b, on a new machine
of the same kind, from an empty build folder, with eight threads and
nothing else running. ``make handoff`` built the grade set-up, synthesis,
every layout stage, the merged GDS and every hand-off view in 1117 s (18.6
minutes). The final DEF is byte for byte run K's, run L's and run M's (md5
sum 2b8d71633b50a8fd6678468047024a01), so the flow repeats exactly at eight
threads on a new machine.

The record run (``make signoff SIGNOFF_FLAGS=--record``) took 4333 s with
the own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 526 s
   PASS  slack        45 of 45 items passed, 801 s
   PASS  clocks       16 of 16 items passed, 1455 s
   PASS  power        4 of 4 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1707 s
           note: control: set aside by rule, without proof, and redrawn: 93.
           Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  ir           2 of 2 items passed, 1728 s
   PASS  lvs          11 of 11 items passed, 2514 s
   PASS  rtl          7 of 7 items passed, 3275 s
           note: not a full proof: 890 of 28720 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3921 s
           note: density was not checked
   PASS  faults       7 of 7 items passed, 210 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, rebuilt, levels, record

The 19 recorded figures equal run L's to the last digit (setup +0.0738 ns,
hold +0.0966 ns, 279.74 mW), so runs/signoff.csv did not change. Mutants:
30 of 30 caught and 20 of 20 control mutants (one set aside by the command's
rule and redrawn), as in run L; run M had kept mutant 22, which survived.
Which mutants are drawn varies between runs of the same commit, so the
figure lies between 96.7% and 100% here. The mutant 22 of run M changes
only when a clock gate opens, which no port shows; the own clock-gate
activity bench (``gate-activity``) fails on it (runs/14). The own checks gave run L's figures: clock tree, scan shift (eight
chains of 1177 and 1178 flops), reset from X on the synthesized and routed
netlists, both equivalence proofs and the gate-activity bench pass; the
clock-trunk check fails with 468 wires off the rule, so ``make signoff``
ended with an error (rc 2).

Hand-off
--------

``make handoff-check`` on run N's clone passed in 24 s (run M's in 28 s):

.. code-block:: text

   PASS build/rxdsp/handoff/rxdsp.lef: rxdsp 2778.615 x 1852.410 um, 97 signal pins,
        VPWR 128 and VGND 130 shapes, obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
   PASS build/rxdsp/handoff/lib/rxdsp_ss_100C_1v60.lib: cell rxdsp, 97 pins
   PASS build/rxdsp/handoff/lib/rxdsp_tt_025C_1v80.lib: cell rxdsp, 97 pins
   PASS build/rxdsp/handoff/lib/rxdsp_ff_n40C_1v95.lib: cell rxdsp, 97 pins
   clock-to-output arcs: 82, fast/slow at most 0.380, 0 out of order
   PASS build/rxdsp/handoff/rxdsp.v: 129866 instances, 97 ports
   PASS build/rxdsp/handoff/rxdsp_pg.v: 171495 instances, 99 ports, 38161 taps without timing
   PASS build/rxdsp/handoff/sdc/rxdsp_func_ss_100C_1v60.sdc: 129866 instances, 97 ports, clocks clk_sym, clk_reg
   ... and the other five SDC files alike

Each timing view is written in a session with only its own corner loaded.

The README that version 1.0 writes into the hand-off folder calls the
source of its figures "the signed-off run". That is wrong while the
clock-trunk rule is unmet; commit f338af7, after 1.0, changes it to "the
sign-off run" and points to what is still pending.

Drop from the edge pins
-----------------------

The abstract obstructs met5 over the block, so the chip's grid can join the
supply only at the 50 met5 pins of each net on the west and east edges.
Sign-off's drop check takes every supply pin shape as a source, the north
and south ones too. ``make edge-drop`` runs sign-off's power and drop checks
again with only the edge pins as sources (flow/edge_sources.py writes that
configuration from the final DEF). On run L's layout, whose DEF is run N's:

.. code-block:: text

   PASS  power        4 of 4 items passed, 693 s
   PASS  ir           2 of 2 items passed, 851 s
           note: static, with ideal supplies: VGND at the 50 points of power.sources;
           VPWR at the 50 points of power.sources

.. list-table::
   :header-rows: 1

   * - sources
     - worst static drop
   * - every supply pin shape (run N)
     - 14.0 mV, 0.78%
   * - the west and east met5 pins alone
     - 14.9 mV, 0.83%

The limit is 2% per rail with 8 mW a SRAM, so the edge-fed case leaves
1.2 points for the chip's own grid.

Release run
-----------

Run N's release run, ``signoff run signoff/rxdsp.toml --release --out
build/signoff/release -j 8`` on the same clone after the record run, took
4399 s and exited 0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  slack        45 of 45 items passed, 642 s
   PASS  mutants      2 of 2 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1583 s
   PASS  lvs          11 of 11 items passed, 2143 s
   PASS  rtl          7 of 7 items passed, 3121 s
   PASS  drc          3 of 3 items passed, 4125 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 255 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels

Its report gives ``"verdict": "PASS"``, ``"release": true`` and no check
left out. Every figure equals the record run's: setup +0.0738 ns, hold
+0.0966 ns, 279.74 mW, 14.0 mV of drop, 30 of 30 mutants caught and 20 of
20 control mutants, one set aside and redrawn. The record check's 21
items are the 19 figures of runs/signoff.csv, each within its tolerance
(all equal to the last printed digit), and two items that find no figure
missing from either side.

So the sign-off command's release bars pass: nothing that it measures is
open. They did not fail on the clock-trunk item, as this record expected
before the run. The command does not measure the grade's clock-trunk rule.
Its row in signoff/pending has a key of the project's own (``grade_trunk``,
not NAME:CHECK), and the command does not read such rows. The project's own
trunk check fails on the same layout (468 wires; 479 with the spacing that
commit fbea7f4 adds). Version 1.0 therefore passes the sign-off command's
release run, but does not meet the targets: the grade's clock-trunk rule is
unmet and stays listed. It is not released as signed off.
