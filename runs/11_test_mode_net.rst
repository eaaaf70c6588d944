test_mode buffered, final layout of this round
==============================================

Sign-off of run 10 (``--only slack,electrical,clocks``) failed the slew
limit on three pins of one net at the slow and typical corners, in both
modes::

   fail slew/func/ss_100C_1v60: 3 pins over; worst _103601_/S 1.734 ns (at most 0.75), antbuf116781/A 1.732 ns

The net is ``test_mode_buffered``: the buf_8 that scan stitching puts at
the west edge drives a mux select at the east edge, 2.6 mm away (0.71 pF of
wire). ``test_mode`` is held by case analysis in both modes, so no repair
of the flow had looked at it, while sign-off checks slews on constant nets
too. ``repair_design -case_ports`` on the routed layout did not touch it.
The shift-mode repair stage now takes the case analysis off ``test_mode``
for its own ``repair_design``, which found 2 slew violations and added 31
buffers on 19 nets.

Clock trees on the routed layout:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion ns
     - skew ns
     - register clock slew ns
     - SRAMs / port registers from mean ns
   * - ``clk_sym``
     - ss_100C_1v60
     - 3.57 to 3.93
     - 0.36
     - 0.221
     - 0.223 / 0.131
   * - ``clk_sym``
     - tt_025C_1v80
     - 1.86 to 2.03
     - 0.17
     - 0.136
     - 0.107 / 0.054
   * - ``clk_sym``
     - ff_n40C_1v95
     - 1.25 to 1.36
     - 0.11
     - 0.100
     - 0.071 / 0.029
   * - ``clk_reg``
     - ss_100C_1v60
     - 1.30 to 1.39
     - 0.08
     - 0.124
     - 
   * - ``clk_reg``
     - tt_025C_1v80
     - 0.69 to 0.73
     - 0.05
     - 0.078
     - 
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.47 to 0.50
     - 0.03
     - 0.058
     - 

On the flow's extraction one trunk net reads 0.425 ns at the slow corner
(``clknet_6_0_0_clk_sym``, five loads over 1985 um); sign-off's extraction
of run 10 passed every clock net. Setup -0.366 ns after the ECO (TNS
-0.50 ns), hold +0.078 ns, no overflow, no router violation, 63%
utilization (2.95 mm2). Seven nets into the write port of ``u_delay`` keep
antenna violations: the delay line is turned so that its read port faces
the core, which puts its write port against the die's north edge, with no
rows for diodes or repeaters along the wires.

Sign-off, ``--only slack,electrical,clocks``::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst u_adapt.target_coef2[11]$_DFFE_PP0P_/SCE 0.7571 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60: 3 pins over (the same pins)
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.35838 ns, scan_in[3] to u_reg_reset.released$_DFF_PN0_/SCD; 1 of 18984 endpoints miss
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=-0.35838 hold_slack_ns=0.11161 clock_latency_ns=3.469 clock_skew_ns=0.276 port_skew_ns=0.155 clock_slew_ps=128.6

The ``test_mode`` net is mended. The three scan-enable pins miss by 7 ps,
since the shift-mode repair keeps no slew margin; the one setup miss is the
``scan_in`` path into the ``clk_reg`` reset synchronizer of run 03.
Antenna, routing, DRC and LVS were not run.
