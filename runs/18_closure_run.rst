Closing run of the clock round (run I)
======================================

Run I is ``make signoff`` on a fresh clone of commit d36b98a with build/ a
link to an empty cache folder and eight threads. The commit keeps the
tool's clock tree (the designed tree of runs/17 misses the insertion cap)
and brings the ECO that times on OpenROAD's extraction (runs/15), so only
the ECO stage differs from run H's flow.

What ran
--------

- ``make signoff SIGNOFF_FLAGS="--record --release"`` built the whole flow
  and stopped at sign-off with ``SIGNOFF ERROR: CI and releases compare
  figures with the record; write it in a run of your own``. The own checks
  then ran on the final layout.
- ``signoff run signoff/rxdsp.toml --record`` was started on the same
  build. After 32 minutes the build folder was removed and rebuilt under it
  by a second start of the same build script on that clone. The rebuilt
  layout gives the same own-check figures to the picosecond.
- ``make handoff`` and ``make handoff-check`` (12 of 12 views read back)
  ran on the rebuilt build.

Sign-off checks that finished before the folder was removed, all PASS:
lock, design, size, bench, structure, coverage, crossings, antenna,
placement, grid, equiv, parasitics, electrical, slack (45 of 45), corners,
macros, gatesim, exceptions, constrained, clocks (16 of 16), sdc, power,
mutants, routing, ir. LVS and rtl stopped with a missing-file error in their
own folders, and DRC, faults, goals and the record did not finish. The run
wrote no report and no record, so its figures are not kept.

Own checks on the final layout
------------------------------

.. code-block:: text

   FLOORPLAN CHECK: all 937 checks passed
   ss_100C_1v60   insertion 3.858 ns against 4.50 ns: ok
   ss_100C_1v60   skew      0.325 ns against 0.60 ns: ok
   tt_025C_1v80   insertion 2.039 ns, skew 0.172 ns: ok
   ff_n40C_1v95   insertion 1.382 ns, skew 0.114 ns: ok
   ss_100C_1v60   data nets  worst 0.675 ns against 0.75 ns: ok
   ss_100C_1v60   clock nets worst 0.372 ns against 0.40 ns: ok
   met4: 24872.1 um at double width or more
   met3: 35875.6 um off the rule
   CLOCK TRUNK: FAIL, 2981 wires off the rule
   scan-shift, reset-x-synth, reset-x-layout, equivalence-synth,
   equivalence-layout, gate-activity: passed

The ECO stage reads setup +0.145 ns and hold +0.068 ns on its own
extraction, which matches sign-off's setup within 0.005 ns (runs/15).

LVS and rtl were then run alone on the rebuilt layout
(``signoff run signoff/rxdsp.toml --only lvs,rtl``): LVS 11 of 11 and rtl 7
of 7 passed, in 33 and 34 minutes.

A CI rehearsal (.ci/run on a fresh clone of commit 236a3a3, empty HOME) ran
to the end in about 27 minutes: the routed checks read 128 passed, 0
failed, and scan shift, reset-X and both equivalence proofs passed.

What is open
------------

- DRC and the sign-off faults on this layout.

- A whole sign-off run of this layout with ``--record``, and then
  ``signoff run signoff/rxdsp.toml --release``, each in a run of its own.
  The release bars will fail while the clock-trunk item is listed.
- The own clock-trunk check, as in run H.
