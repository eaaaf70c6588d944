Version 1.4: configuration at the next edge, shift-mode hold
============================================================

Version 1.4 mends two faults of version 1.3 as a logic and hold ECO of
1.3's routed database (19_mend), in a make stage of its own, ``make patch``.
1.0's RTL, bench and constraints stay as they are, and ``make`` still builds
the DEFs of 1.0 to 1.3 (19_mend's DEF was rebuilt as be2d00a7 on this
machine). 1.4's changes are patches in eco/, applied to a copy in
build/patched.

Causes
------

- Configuration fields acted two edges apart. The adaptation unit registered
  each unit's due flag at edge m + 79 from the enable and decimation held
  before that edge, while the step and the auto-slide enables were read at
  the update edge m + 81. A write at edge W therefore changed enable and
  decimation from W + 3 and step and auto-slide from W + 1. The register
  map says that every field takes effect at the edge of the write.
- Shift-mode hold between the clocks was not timed. The common constraints
  cut hold between ``clk_reg`` and ``clk_sym`` in both modes, and timed every
  scan input against ``clk_reg``. In the shift mode the tester drives both
  clock pins from one clock, so the register port's capture paths (into
  ``cfg_addr``, ``cfg_wdata``, ``cfg_wr``, ``cfg_rd`` and the request
  synchronizer) and the scan inputs of the ``clk_sym`` chains are real hold
  paths. Timed on 19_mend's extraction with the patched constraints, they
  missed by up to 1.998 ns at ss_100C_1v60 (31 pins) and 0.896 ns at
  ff_n40C_1v95 (37 pins), among them six scan inputs into detector chain
  heads by 0.007 to 0.081 ns at ff.

Fixes
-----

- eco/rtl.patch. The due flags of index m are formed from the
  configuration as it stands after edge m + 80, with the register port's
  write at that edge taken from ``cfg_wr``, ``cfg_addr`` and ``cfg_wdata``,
  and registered at edge m + 80 in the units and the group stage. The clock
  gates follow the registered flags, as before. Five due registers give way
  to one, ``broadcast_valid``.
- eco/bench.patch. The run ``config_edge`` of the top-level testbench,
  written from the documents by another author, aims configuration writes
  at exact edges and reads G1, G2 and the window offsets back. It fails on
  1.3's RTL with 19 errors (G1 512 too high after case A, every window slid
  to 511, 1025, 1535 and 2049 after case B) and passes on 1.4's. The ``ted``
  run is folded into ``workload``, which makes the same check on the same
  case, because sign-off takes at most 12 runs.
- eco/constraints.patch. The shift mode times every path between the two
  clocks for setup and hold; the function mode keeps the crossing bound.
  ``scan_in[3]`` stays timed against ``clk_reg`` and the other scan inputs
  against ``clk_sym``, the clock of their chains' first flops.

Method
------

All steps run at eight threads in build/rxdsp/patch_eco, patch_trim and
patch_trim2.

- logic (flow/patch_logic.tcl). flow/patch_cones.py reads the patched
  synthesis and lists the logic between the registers and the nets that
  replace the five old registers' outputs: 142 cells, with the buffers left
  out and drive 4 at most. The old registers' output nets keep their loads
  and buffers and are driven by the copy, whose inputs each come through a
  buffer of their own beside the register (47 buffers). The old registers
  leave their scan chains (each successor takes its predecessor's scan
  input), ``broadcast_valid`` takes ``upd_ffe``'s place, clock, reset and
  chain position, and the 49 cells that only fed the old registers go.
  Setup is repaired on the copy alone, with 1.3's cells and nets held
  (4 buffers).
- hold (flow/patch_hold.tcl). On 19_mend's extraction and the shift mode at
  ss and ff, each data pin below 0.05 ns of hold slack gets a delay cell
  (sky130_fd_sc_hd__dlygate4sd3_1) in front of the first gate input that
  its path takes after the launching register, a round at a time: 38, 31
  and 23 pins, 90 cells. The input of the endpoint's own gate would have
  delayed the register port's functional enable too, which a first try
  showed (setup -1.18 ns at ``cfg_addr[3]``).
- place (flow/patch_place.tcl). Fill cells within 8 um and a row of a new
  cell go, except those under a trunk net's li1 or met1 wire, and the new
  cells are legalized with every other cell locked. The largest move was
  21.96 um.
- route. The changed nets, and the nets whose li1 or met1 wire crosses a
  placed cell (flow/patch_blockers.py), are routed in a scratch session
  with every other net held as special wire and the trunk held grown by its
  rule, as in 1.2, and spliced in: 736 nets, router check 0 markers,
  antenna check 0.
- trim (flow/patch_trim.tcl), twice. The routed layout is extracted as
  sign-off extracts it. Each gate on a path within 0.1 ns of setup whose
  output slews by more than 0.1 ns may take the next drive of its kind, and
  keeps it only where that lessens the paths' shortfall and leaves the
  worst slack no worse. The sized cells are placed again (fill within
  25 um) and their nets routed and spliced as above: 16 and 17 cells, 106
  and 96 nets, 0 markers and 0 antenna nets each time.
- finish: extraction of the three corners, 20_patch, patch/rxdsp.def, both
  netlists and the GDS. Views, hand-off, sign-off and the own checks read
  patch/ and the patched copy.

Development runs
----------------

Each line is a routed result of ``make patch`` on the development build,
function mode at ss_100C_1v60 on its own extraction.

.. list-table::
   :header-rows: 1

   * - change
     - setup
     - what failed
   * - copy placed at its neighbours' mean, no setup repair
     - -1.686 ns
     - a nor2_1 of the copy drove 62 fF at 1.78 ns slew across the die
   * - copy gathered at one place, inputs from the nearest buffered copy
     - -2.064 ns
     - shorts and 26 antenna nets in the crowded group; the extra loads
       slowed 1.3's paths (``sym_rdata``, ``cfg_addr``)
   * - copy at its neighbours' mean, input buffers, setup repair on
       placement estimates
     - -1.182 ns
     - delay cells at the endpoint gate's input delayed the register port's
       enable
   * - delay cells after the launching register
     - -0.180 ns
     - the estimates missed the copy's routed wire
   * - trim, every slow gate sized up
     - -0.714 ns before routing
     - larger gates loaded their drivers; dropped
   * - trim, only improving sizes kept
     - -0.447 ns
     - an inv_16 moved 262 um to legalize; the window grew to 25 um
   * - trim with the wider window
     - -0.093 ns
     - routing the sized cells' nets again moved their neighbours' wire
   * - second trim
     - +0.066 ns
     -

Results
-------

Run S is a full sign-off run of commit c71def2's flow on the development
build. 28 checks passed, DRC (0 markers), LVS (11 of 11), antenna, equiv,
bench (16 of 16, ``config_edge`` included), mutants, gatesim, crossings,
slack (45 of 45) and power among them. Three failed:

- electrical: gates of the new logic slewed 0.80 to 1.08 ns at ss against
  0.75 ns, for example ``patch_150548_/Y`` at 1.079 ns, on nets that the
  placement estimates had called short;
- faults: the own transition check failed without its fault, on the same
  gates;
- frozen: ``FILLER_*`` and five sized cells matched no change, and the
  neighbour ``_131447_`` moved 0.92 um without being listed.

Commit c73d1ab sizes up every gate of the copy above 0.55 ns of slew in
the trim and lists exactly the cells that changed. Run T is its build. On
it, with ``--only frozen,electrical,slack``, electrical passed 19 of 19 and
slack 45 of 45; frozen then still failed on the old list, which c73d1ab
replaced.

.. list-table:: Run T by mode and corner (sign-off's slack check)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, ss_100C_1v60
     - +0.102 ns
     - +0.366 ns
   * - func, tt_025C_1v80
     - +2.362 ns
     - +0.196 ns
   * - func, ff_n40C_1v95
     - +3.072 ns
     - +0.097 ns
   * - shift, ss_100C_1v60
     - +0.742 ns
     - +0.366 ns
   * - shift, tt_025C_1v80
     - +5.204 ns
     - +0.196 ns
   * - shift, ff_n40C_1v95
     - +6.699 ns
     - +0.097 ns

Before the ECO, with the same constraints on 19_mend, shift-mode hold was
-1.998 ns at ss and -0.896 ns at ff. The ECO adds 284 cells (the new
register, 142 copied gates, 47 input buffers, 4 repair buffers and 90 delay
cells), removes 54 and sizes 12, and routes 3,736 nets again.

CI (.ci/run with an empty HOME) on a fresh clone of c71def2 passed in 36.5
minutes: the 1.0 flow's checks, the trunk check, then the ECO, its scan
shift (chain 7 now 1,174 flops) and the proof of its netlist against the
patched RTL (equivalent; the checker noted 43 cells that only load a net).

Run T's record run (``make signoff SIGNOFF_FLAGS=--record`` on the same
build) passed 30 checks in the first 39 minutes: lock, design, size,
structure, bench, antenna, grid, crossings, placement, equiv, parasitics,
electrical, slack, corners, coverage, frozen (7 of 7), macros, routing,
exceptions, constrained, clocks, sdc, power, gatesim, mutants, ir, lvs (11
of 11) and rtl; then DRC (3 of 3), goals and faults (9 of 9): SIGNOFF PASS,
31 checks, in 2,970 s, with runs/signoff.csv written.
Every own check passed on run T's layout: transitions at three corners
(data 0.676 ns and clock 0.386 ns at ss), the clock tree (insertion 4.216
ns, skew 0.576 ns at ss), the trunk check, scan shift, four-state reset,
both equivalence proofs and the clock-gate activity bench.

Run U: version 1.4, commit 9789102
-----------------------------------

A fresh clone of 9789102 (whose flow is c73d1ab's), its build folder
linked to an empty folder, ran in turn, each with eight threads:

- ``make handoff`` and ``make handoff-check``;
- ``make signoff SIGNOFF_FLAGS=--record``;
- ``signoff run signoff/rxdsp_eco.toml --release``.

Nothing else ran beside the first. ``make clock-report`` ran beside the
record run's DRC, and ``make edge-drop`` beside the release run. The record
run was first started from a clone in a folder where the locked limits
could not be found, so its lock check was not applicable; it was stopped
after three checks, the clone moved, and the record run started again from
the beginning on the same build, which it did not rebuild.

``make handoff`` took 1980 s. It built 1.0's final DEF byte for byte (md5
sum 2b8d71633b50a8fd6678468047024a01), and 1.4's DEF with md5 sum
af8d7dfd7ff4ae759f6129a5cafde2f6, the same file as run T's. ``make
handoff-check`` passed in 19 s; it read 130,096 instances in rxdsp.v and
171,725 in rxdsp_pg.v. The ECO's last stage read setup +0.103 ns and hold
+0.073 ns on its extraction.

The record run took 2921 s with the own checks (DRC 2556 s):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 462 s
   PASS  frozen       7 of 7 items passed, 603 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  mutants      2 of 2 items passed, 1066 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   PASS  lvs          11 of 11 items passed, 1517 s
   PASS  drc          3 of 3 items passed, 2556 s
           note: density was not checked
   PASS  faults       9 of 9 items passed, 186 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxdsp_eco: 31 passed; not applicable: rebuilt, levels, record

Every figure of its report equals run T's but the simulator's run time,
and the runs/signoff.csv that it wrote is run T's, byte for byte. Every
own check passed: floorplan (937 of 937), transitions at three corners,
the clock tree at three corners, the trunk check, scan shift of the eight
chains, reset from X on both netlists, both equivalence proofs and gate
activity.

The release run (``signoff run signoff/rxdsp_eco.toml --release``) took
2821 s on the same build:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 457 s
   PASS  frozen       7 of 7 items passed, 621 s
   PASS  clocks       16 of 16 items passed, 723 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  lvs          11 of 11 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 2637 s
   PASS  faults       9 of 9 items passed, 168 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rxdsp_eco: 32 passed; not applicable: rebuilt, levels

Its report says release true and no check left out. Mutants: 30 of 30
caught by the main bench, and one more drawn and proved equivalent at the
ports; control 20 of 20. The record check compared with the record run's
rows, within the command's tolerances. ``make edge-drop`` fed the grid at
the 50 west and east met5 pins of each net: 14.9 mV (0.83%), as on 1.3.

Open
----

- Skew at ss is 0.576 ns against 0.6 ns (1.3: 0.573 ns).
- The hand-off folder of run U names commit 9789102, whose integration
  notes still describe version 1.3; the commit that records run U rewrites
  them for 1.4 and changes no file that the build reads.
- Sign-off's rtl check leaves 889 of 28,708 compare points to 20,000
  random cycles; the own proofs of both netlists are complete. In the
  proof of the routed netlist the checker lets off 43 cells that only load
  a net. The faults check copies the project without 157 built files of
  over 1 MB, as the project is over 3 GB.
- The commit message of c71def2 gives 92 delay cells; the final hold stage
  adds 90, because the delay now goes after the launching register.
- The hold stage appends to patch_eco/patch.txt, so running it alone again
  repeats lines there; some lines of the new flow scripts run past 110
  characters.
