Split on single-load spans only, new adaptation RTL
===================================================

The settings of run 06 with the trunk split limited to spans to a single
load; none qualified this time (``0 trunk spans split``). The netlist is the
synthesis of the changed adaptation unit, as in run 09.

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
     - 3.58 to 3.93
     - 0.34
     - 0.220
     - 0.217 / 0.132
   * - ``clk_sym``
     - tt_025C_1v80
     - 1.87 to 2.02
     - 0.16
     - 0.136
     - 0.104 / 0.056
   * - ``clk_sym``
     - ff_n40C_1v95
     - 1.26 to 1.36
     - 0.10
     - 0.100
     - 0.069 / 0.030
   * - ``clk_reg``
     - ss_100C_1v60
     - 1.31 to 1.39
     - 0.08
     - 0.124
     - 
   * - ``clk_reg``
     - tt_025C_1v80
     - 0.69 to 0.74
     - 0.05
     - 0.078
     - 
   * - ``clk_reg``
     - ff_n40C_1v95
     - 0.47 to 0.50
     - 0.03
     - 0.058
     - 

One trunk net breaks the clock slew limit at the slow corner, a span to
five loads::

   clknet_6_0_0_clk_sym   clkinv_16   5 loads  1996 um  0.421

Setup -0.447 ns after the ECO (-0.446 ns before it), TNS -13.1 ns; hold
+0.078 ns. The worst end is still ``scan_in[3]`` into the ``clk_reg`` reset
synchronizer under the functional crossing bound (-0.45 ns), followed by
register paths into the coefficients of window 3 and the detector's branch
bases (-0.23 to -0.14 ns) that run 06 met; the skew grew from 0.25 to
0.34 ns. Global route left no overflow, detailed route no violation;
utilization 62% (2.92 mm2). Seven nets into SRAM pins keep antenna
violations.

The flow was stopped here for the hand-over, with this layout as the final
one.
