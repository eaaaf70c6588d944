Timing correlation of the ECO with sign-off
===========================================

On run H's final layout (commit 2421640) the ECO stage read setup +0.004 ns
at ss_100C_1v60 on its own extraction, and sign-off read +0.202 ns. The
difference is the extraction. The layout tool's extract_parasitics reads
about 10% more wire capacitance than OpenROAD's extract_parasitics, which
sign-off runs, from the same rules file, and it gives the vias no
resistance. Everything else that was compared agrees within 0.001 ns. The
ECO now times on OpenROAD's extraction of its own layout, made the way
sign-off makes it.

Worst paths
-----------

The two readings name different worst paths. The flow's worst path, timed
on the ECO's SPEF files (clock paths left out here)::

    Startpoint: u_detector.u_acs.decision[5]$_DFF_PP0_
    Endpoint: u_detector.u_acs.path_metric[63]$_DFF_PP0_
                                      11.8643   data arrival time
                                      11.8680   data required time
                                       0.0037   slack (MET)

Sign-off's worst path, from its setup report of the functional mode at
ss_100C_1v60::

    Startpoint: u_regs.cfg_addr[2]$_DFFE_PP0P_
    Endpoint: u_regs.sym_rdata[11]$_DFFE_PP0P_
                                      11.9130   data arrival time
                                      12.1154   data required time
                                       0.2024   slack (MET)

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow's extraction
     - sign-off
   * - ``u_detector.u_acs.path_metric[63]$_DFF_PP0_/D``
     - +0.004 ns
     - +0.266 ns
   * - ``u_regs.sym_rdata[11]$_DFFE_PP0P_/D``
     - +0.052 ns
     - +0.202 ns

Both paths are register to register within ``clk_sym``, so port latency
and the SRAM derates play no part. The clock paths pass the same tree
cells in both reports, with clock reconvergence pessimism of 0.27 ns in
both.

Elimination
-----------

Each line below times run H's final layout at ss_100C_1v60 in the
functional mode, with the flow's timer unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - set-up
     - setup
     - what it rules out
   * - the ECO's session: three corners, the flow's extraction
     - +0.004 ns
     - 
   * - one corner, the flow's extraction
     - +0.0037 ns
     - the corners of one session and their derates
   * - one corner, sign-off's own SPEF
     - +0.2017 ns
     - constraints, derates, clock propagation, CRPR, port latency and the
       Liberty copies: the timers agree within 0.0007 ns
   * - the flow's extraction with the kit's via resistance
     - +0.0010 ns
     - via resistance alone (it slows the paths by 0.003 ns)
   * - the flow's extraction by the layout tool's older engines, with via
       resistance
     - +0.1050 ns
     - 
   * - the flow's extraction with OpenROAD's default options
       (``-cc_model 10 -context_depth 5 -coupling_threshold 0.1
       -max_res 50``)
     - +0.0010 ns
     - extraction options
   * - OpenROAD's extraction by flow/extract.tcl
     - +0.2017 ns
     - its SPEF is byte-identical to sign-off's, less the date line

The two SPEF files of run H at ss_100C_1v60, for the same 142,045 nets:

.. list-table::
   :header-rows: 1

   * - 
     - flow's extraction
     - sign-off's
   * - wire capacitance
     - 1147.5 pF
     - 1047.3 pF
   * - to ground
     - 807.8 pF
     - 653.2 pF
   * - coupling
     - 339.7 pF
     - 394.1 pF
   * - resistance, summed over nets
     - 12.68 Mohm
     - 13.31 Mohm

The excess falls mostly on short nets. The median ratio of a net's
capacitance to sign-off's is 1.35 on nets under 2 fF, 1.20 from 2 to 5 fF,
1.14 from 5 to 10 fF, 1.10 from 10 to 30 fF, 1.05 from 30 to 100 fF and
1.04 above. On the 75 trunk nets of ``clk_sym`` the flow reads a median 5%
more capacitance, and sign-off a median 9% more resistance (up to 52%),
because it counts the vias.

Fix
---

The ECO writes a DEF of its layout and extracts every corner from it with
OpenROAD (flow/extract.tcl): the technology and cell LEF and the grade's
SRAM LEF, the kit's max, nom and min rules at ss, tt and ff, and on every
cut layer the kit's typical contact resistance (mcon 9.3, via 4.5, via2
3.41, via3 3.41, via4 0.38 ohm, from the kit's resistor parameters). The
three corners run side by side. The ECO does this before its repair and
again after its routing. The second set is what the own checks and now the
routed checks of the CI read. The stage takes about four minutes more
(339 s against 102 s). The ECO also no longer reads a SPEF of an earlier
sign-off run, which made a rerun of the stage depend on what build/signoff
held.

Margin: on run H's layout the ECO's extraction and timer give +0.2017 ns
where sign-off gives +0.2024 ns, and the worst path is the same. The ECO's
setup figure at ss is taken to match sign-off within 0.005 ns. Hold does
not match as closely. One session of three corners takes the slow corner's
derates at every corner, so with sign-off's own SPEF files the flow reads
hold +0.337 / +0.150 / +0.068 ns at ss / tt / ff against sign-off's
+0.337 / +0.201 / +0.103 ns. The flow's hold is pessimistic by up to
0.05 ns, which only adds hold buffers, and is left as it is.

Effect on the layout
--------------------

The flow was rerun in the work tree at THREADS=4: the grade set-up,
synthesis and every stage up to the filler on commit 2da485b, whose changed
inputs (the Liberty paths and the settings) reran them all, and the ECO on
commit 092b0ac. Synthesis and every stage up to the filler gave
byte-identical netlists, databases and DEF files to run H's. The ECO
started from the same layout and decided on these figures:

.. list-table::
   :header-rows: 1

   * - before the ECO
     - run H
     - this run
   * - setup
     - -0.221 ns
     - -0.040 ns
   * - hold
     - +0.031 ns
     - +0.033 ns
   * - slew and load violations
     - 42
     - 14
   * - trunk spans over 0.38 ns
     - 3
     - 2

.. list-table::
   :header-rows: 1

   * - the ECO's changes
     - run H
     - this run
   * - trunk drivers copied
     - 3
     - 2
   * - slew repair
     - 17 resized, 11 buffers
     - 7 resized, 4 buffers
   * - setup repair
     - 66 resized
     - 1 resized
   * - hold repair
     - 20 resized, 34 buffers
     - 21 resized, 41 buffers
   * - setup after the ECO
     - +0.004 ns (flow), +0.202 ns (sign-off)
     - +0.145 ns (flow), +0.146 ns (sign-off)
   * - hold after the ECO
     - +0.067 ns (flow), +0.103 ns (sign-off)
     - +0.068 ns (flow), +0.103 ns (sign-off)

The final DEF changed from run H's (sha256 990eb6bb...) to caf0995d...,
since the ECO worked on other figures. A partial sign-off run on the new
layout (``--only slack,electrical``, two jobs) gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1013 s
           note: 184 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        45 of 45 items passed, 1014 s
   figures: period_ns=9.615 setup_slack_ns=0.14567 hold_slack_ns=0.10319

The ECO's SPEF files of the new layout are byte-identical to sign-off's at
all three corners, less the date line. Setup at ss is +0.1450 ns in the flow
against +0.1457 ns at sign-off, on the same path (``u_regs.cfg_addr[2]`` to
``u_regs.sym_rdata[11]``), so the margin of 0.005 ns holds on both layouts.
The new layout keeps 0.146 ns of the 0.202 ns that run H had at sign-off:
run H's ECO had repaired setup against a figure 0.2 ns too low.

The routed checks of the CI extracted the layout with the layout tool too,
and failed setup on the new layout at -0.048 ns. They now read the ECO's
SPEF files of the layout that they check, and pass 128 of 128. The own
checks on the new layout, which read the same files:

.. code-block:: text

   ss_100C_1v60   data nets  worst 0.675 ns against 0.75 ns over 465588 pins, at u_window[1].u_echo.u_gate.u_cell/SCE: ok
   ss_100C_1v60   clock nets worst 0.372 ns against 0.40 ns over 12108 pins, at clkbuf_leaf_308_clk_sym/A: ok
   ss_100C_1v60   insertion 3.858 ns against 4.50 ns, at u_window[1].u_echo.coef[14][0]$_DFF_PP0_/CLK: ok
   ss_100C_1v60   skew      0.325 ns against 0.60 ns, from u_window[1].u_echo.u_history.u_macro/clk0 (3.533 ns): ok
   tt_025C_1v80   insertion 2.039 ns against 4.50 ns, at u_detector.g_branch[21].u_branch.near[24]$_DFF_PP0_/CLK: ok
   ff_n40C_1v95   insertion 1.382 ns against 4.50 ns, at u_detector.g_branch[21].u_branch.near[24]$_DFF_PP0_/CLK: ok

What was not checked
--------------------

- The new layout has had no whole sign-off run. Sign-off's DRC, LVS,
  antenna, clocks, IR drop, power, faults and record checks, the clock-trunk
  check, the scan shift, the four-state reset and the equivalence of its
  netlist were not run on it.
- The hand-off views (SPEF and Liberty per corner) and the clock report
  still extract with the layout tool, whose setup reads about 0.2 ns low.
- The cause of the layout tool's extra capacitance on short nets was not
  found. Its older engines halve the gap but do not close it.
