Runs
====

One line for each flow run that decided something; the notes beside it give
cause, fix and figures. Setup is the worst slack at ss_100C_1v60 with the
grade derates, hold the worst over all three corners, both on the flow's own
extraction with the kit's rules after the ECO stage. Up to run H that was the
layout tool's extraction, which reads setup about 0.2 ns below sign-off's;
from record 15 on it is OpenROAD's, as sign-off's. Overflow is global
route's, DRC the router's count at the end of detailed route.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area
   * - `00a <00a_trial_synthesis.rst>`_
     - synthesis
     - +0.004 (estimate)
     - 
     - 
     - 
     - 
     - 2.63 mm2 with SRAMs
   * - `00b <00b_first_placement.rst>`_
     - placement
     - +0.165
     - 0
     - 
     - 
     - 
     - 2.63 mm2 with SRAMs, 56% starting
   * - `01 <01_first_route.rst>`_
     - GDS
     - +0.025
     - 0
     - +0.097
     - 0
     - 0
     - 2.93 mm2, 62%
   * - `02 <02_trunk_spans.rst>`_
     - GDS
     - -0.131
     - -0.17
     - +0.105
     - 0
     - 0
     - 2.91 mm2, 62%
   * - `03 <03_largest_trunk_cells.rst>`_
     - GDS
     - -0.140
     - -0.23
     - +0.066
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `04 <04_tree_slew_headroom.rst>`_
     - GDS
     - -0.477
     - -0.48
     - +0.071
     - 0
     - 0
     - 2.94 mm2, 63%
   * - `05 <05_tree_slew_eased.rst>`_
     - GDS
     - +0.050
     - 0
     - +0.106
     - 0
     - 0
     - 2.97 mm2, 63%
   * - `06 <06_trunk_split.rst>`_
     - GDS
     - +0.054
     - 0
     - +0.106
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `07 <07_trunk_layers.rst>`_
     - GDS
     - -0.609
     - -2.26
     - +0.105
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `08 <08_tree_slew_tight.rst>`_
     - GDS
     - -0.975
     - -0.98
     - +0.106
     - 0
     - 0
     - 2.96 mm2, 63%
   * - `09 <09_split_fanout.rst>`_
     - GDS
     - -1.084
     - -1.08
     - +0.078
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `10 <10_split_single_load.rst>`_
     - GDS
     - -0.447
     - -13.1
     - +0.078
     - 0
     - 0
     - 2.92 mm2, 62%
   * - `11 <11_test_mode_net.rst>`_
     - GDS
     - -0.366
     - -0.50
     - +0.078
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `12 <12_first_signoff.rst>`_ (run C, 8a2442b)
     - sign-off
     - +0.059
     - 0
     - +0.065
     - 0
     - 0
     - 2.97 mm2, 63%
   * - `12 <12_first_signoff.rst>`_ (run D, 1f611a7)
     - GDS, partial sign-off
     - +0.065
     - 0
     - +0.065
     - 0
     - 0
     - 2.93 mm2, 62%
   * - `13 <13_clock_trunk_trials.rst>`_
     - clock tree trials
     - 
     - 
     - 
     - 
     - 
     - 
   * - `14 <14_clean_signoff.rst>`_ (run E, 2474e86)
     - sign-off, clean checkout
     - +0.047
     - 0
     - +0.094
     - 0
     - 0
     - 2.91 mm2, 62%
   * - `14 <14_clean_signoff.rst>`_ (run F, ccd8365)
     - sign-off, clean checkout
     - +0.069
     - 0
     - +0.068
     - 0
     - 0
     - 2.97 mm2, 63%
   * - `14 <14_clean_signoff.rst>`_ (run G, 5794206)
     - sign-off, clean checkout
     - +0.069
     - 0
     - +0.068
     - 0
     - 0
     - 2.97 mm2, 63%
   * - `14 <14_clean_signoff.rst>`_ (run H, 2421640)
     - sign-off, clean checkout: SIGNOFF PASS
     - +0.004
     - 0
     - +0.067
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `15 <15_timing_correlation.rst>`_ (092b0ac, work tree)
     - ECO, partial sign-off
     - +0.145
     - 0
     - +0.068
     - 0
     - 0
     - 
   * - `16 <16_added_cells.rst>`_ (run H)
     - record of the added cells
     - 
     - 
     - 
     - 
     - 
     - 
   * - `17 <17_clock_tree_attempts.rst>`_ (placement of 2421640)
     - designed clock trees, routed: twelve attempts
     - -0.871 to +0.075
     - 
     - 
     - 
     - 
     - 
   * - `18 <18_closure_run.rst>`_ (run I, d36b98a)
     - sign-off, clean checkout, cut short
     - +0.145
     - 0
     - +0.068
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `19 <19_release.rst>`_ (run J, 336820f)
     - sign-off, clean checkout, tool's tree: SIGNOFF PASS
     - +0.145
     - 0
     - +0.068
     - 0
     - 0
     - 2.95 mm2, 63%
   * - `19 <19_release.rst>`_ (run K, 6941706)
     - sign-off, clean checkout, designed tree: SIGNOFF FAIL (faults 6 of 7)
     - +0.074
     - 0
     - +0.072
     - 0
     - 0
     - 2.98 mm2, 63%
   * - `19 <19_release.rst>`_ (run L, 878fcf0)
     - sign-off, clean checkout, designed tree: SIGNOFF PASS
     - +0.074
     - 0
     - +0.072
     - 0
     - 0
     - 2.98 mm2, 63%
   * - `19 <19_release.rst>`_ (run M, 76e6f3b, version 1.0)
     - the steps of run N; SIGNOFF PASS, then cut off in the release run
       when its machine was shut down
     - +0.074
     - 0
     - +0.072
     - 0
     - 0
     - 2.98 mm2, 63%
   * - `19 <19_release.rst>`_ (run N, 76e6f3b, version 1.0)
     - sign-off and release run, empty build folder, designed tree:
       SIGNOFF PASS; release run SIGNOFF PASS (31 checks); own trunk
       check fails (468 wires)
     - +0.074
     - 0
     - +0.072
     - 0
     - 0
     - 2.98 mm2, 63%
   * - `20 <20_trunk_eco.rst>`_ (widen)
     - ECO trial on run L's layout: trunk wires widened in place, 239 off
       the rule
     - +0.072
     - 0
     - +0.072
     - 
     - 0
     - 2.98 mm2, 63%
   * - `20 <20_trunk_eco.rst>`_ (reroute_nb_widen)
     - ECO trial: trunk nets and 368 neighbours routed again, then widened,
       122 off the rule; whole sign-off at 8f35a4d: SIGNOFF PASS, 31 checks
     - +0.076
     - 0
     - +0.072
     - 
     - 0
     - 2.98 mm2, 63%
   * - `21 <21_trunk_eco_release.rst>`_ (clear2_widen)
     - trunk ECO stage on run N's build: widen, reroute with bridges,
       widen, two clearings; 100 off the rule, 6 within its spacing
     - +0.081
     - 0
     - +0.072
     - 
     - 0
     - 2.98 mm2, 63%
   * - `21 <21_trunk_eco_release.rst>`_ (run O, fc09b09, version 1.1)
     - record and release run of the ECO's layout, empty build folder:
       SIGNOFF PASS, 31 checks, [frozen] 9 of 9; own trunk check fails
       (100 and 6)
     - +0.081
     - 0
     - +0.072
     - 0
     - 0
     - 2.98 mm2, 63%
   * - `22 <22_drawn_trunk.rst>`_ (draw, first full drawing)
     - drawn trunk on 1.1's database with no path limit: 14 off the rule,
       0 within its spacing, but a setup miss
     - -0.007
     - -0.007
     - +0.072
     - 
     - 0
     - 2.98 mm2, 63%
   * - `22 <22_drawn_trunk.rst>`_ (run P, 575d140, version 1.2)
     - drawn trunk with the timing guard, record and release run, empty
       build folder: SIGNOFF PASS, 31 checks recorded and 32 at release, [frozen] 9 of 9; own trunk check fails (22 and 2)
     - +0.062
     - 0
     - +0.072
     - 
     - 0
     - 2.98 mm2, 63%
   * - `23 <23_mended_trunk.rst>`_ (run Q, 81e0c17)
     - mended trunk, first clean build: trunk check passes (0 and 0), but the
       record run fails sign-off's antenna check on clock_sabab_gated1_net
       (ratio 480 against 400); stopped in DRC
     - +0.066
     - 0
     - +0.072
     - 
     - 0
     - 2.98 mm2, 63%
   * - `23 <23_mended_trunk.rst>`_ (run R, 0bcd9de, version 1.3)
     - mended trunk with the old jog's stub taken out, record and release
       run, empty build folder: SIGNOFF PASS, 31 checks recorded and 32 at
       release, [frozen] 10 of 10; own trunk check passes (0 and 0)
     - +0.066
     - 0
     - +0.072
     - 
     - 0
     - 2.98 mm2, 63%
   * - `24 <24_logic_hold_eco.rst>`_ (run S, c71def2's flow, development build)
     - logic and hold ECO: router check 0 and antenna 0 after the splice;
       sign-off 28 checks pass, electrical, faults and frozen fail (slew of
       the new logic, the except list)
     - +0.066
     - 0
     - +0.073
     - 
     - 0
     - 2.98 mm2, 63%
   * - `24 <24_logic_hold_eco.rst>`_ (run T, c73d1ab's flow, development build)
     - trim for slew and twice for setup: ``--only`` electrical 19 of 19,
       slack 45 of 45; record run SIGNOFF PASS, 31 checks; own checks
       pass
     - +0.103
     - 0
     - +0.073
     - 
     - 0
     - 2.98 mm2, 63%
   * - `24 <24_logic_hold_eco.rst>`_ (run U, 9789102, version 1.4)
     - logic and hold ECO from a fresh clone, empty build folder: 1.4's DEF
       byte for byte run T's; record run SIGNOFF PASS, 31 checks, and
       release run SIGNOFF PASS, 32 checks, release true; own checks pass
     - +0.103
     - 0
     - +0.073
     - 
     - 0
     - 2.98 mm2, 63%
