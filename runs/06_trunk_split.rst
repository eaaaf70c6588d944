Long trunk spans split at global route
======================================

Run 05 left one trunk net over the clock slew limit: the first span of
``clk_reg``, 1148 um to a single load, 0.433 ns at the slow corner. The
tree builder sized it without the trunk rule.

Change: after global route, with the trunk rule on, every trunk net whose
slew on the global-route estimate exceeds 0.38 ns gets a clkbuf_16 halfway
between its driver and the centre of its loads, and the new net takes the
rule too (flow/global_route.tcl). Here one net was split::

   clknet_0_clk_reg: 0.474 ns, split at (2202.8, 806.6)
   1 trunk spans split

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
     - 3.90 to 4.15
     - 0.25
     - 0.226
     - 0.149 / 0.106
   * - ``clk_sym``
     - tt_025C_1v80
     - 2.02 to 2.15
     - 0.12
     - 0.138
     - 0.074 / 0.047
   * - ``clk_sym``
     - ff_n40C_1v95
     - 1.36 to 1.45
     - 0.09
     - 0.105
     - 0.051 / 0.030
   * - ``clk_reg``
     - ss_100C_1v60
     - 2.31 to 2.39
     - 0.08
     - 0.164
     - 
   * - ``clk_reg``
     - tt_025C_1v80
     - 1.21 to 1.25
     - 0.05
     - 0.101
     - 
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.81 to 0.84
     - 0.03
     - 0.072
     - 

The worst clock net is now at 0.360 ns at the slow corner, all 170 trunk
nets on met4 and met5 under the double rule and 661 leaf nets below. The
plan's targets hold at every corner: insertion under 4.5 ns, skew under
0.6 ns, clock slew under 0.40 ns, clock pins under 150 ps at the typical
corner.

Timing on the flow's extraction: setup +0.006 ns before the ECO and
+0.054 ns after it, TNS 0, hold +0.106 ns. Global route's repair added
5,602 buffers and 280 hold buffers, the ECO 6 buffers and 22 hold buffers.
No overflow, no router violation, 63% utilization (2.95 mm2).

The routed checks of the CI (flow/ci_checks.tcl, one session per mode and
corner) pass everything in the functional mode, and fail in the shift mode
only on setup at the slow corner, -6.72 ns on ``scan_en`` into the
``clk_reg`` registers (run 03).

Still open: nine nets into SRAM pins keep antenna violations after the
repair; the clock gates stand two buffer levels above their registers, not
one; the tree is the tool's, not the planned trunk and H-tree.
