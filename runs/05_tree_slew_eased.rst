Tree slew eased to 0.36 ns, no span limit
=========================================

Run 04 met the clock slew limit on every net but pushed the slowest
register to 4.68 ns at the slow corner. Building the tree alone from the
same placement, the settings compared as follows (the tool's estimate,
``clk_sym``, before repair):

.. list-table::
   :header-rows: 1

   * - tree's own slew
     - span limit
     - latency ns
     - skew ns
   * - 0.40 (constraints)
     - 800 um
     - 2.85 to 3.06 (run 03)
     - 0.21
   * - 0.34
     - 800 um
     - 3.34 to 3.51 (run 04)
     - 0.17
   * - 0.34
     - none
     - 3.13 to 3.40
     - 0.27
   * - 0.36
     - 800 um
     - 2.95 to 3.18
     - 0.23
   * - 0.36
     - none
     - 2.91 to 3.13
     - 0.22

Routing has added 1.2 to 1.3 ns to the estimate's latest register in every
run, so 0.36 ns without a span limit was taken.

Results on the routed layout:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion ns
     - skew ns
     - register clock slew ns
     - SRAMs / port registers from mean ns
   * - ss_100C_1v60
     - 3.90 to 4.15
     - 0.25
     - 0.228
     - 0.149 / 0.101
   * - tt_025C_1v80
     - 2.03 to 2.15
     - 0.12
     - 0.137
     - 0.070 / 0.043
   * - ff_n40C_1v95
     - 1.37 to 1.45
     - 0.08
     - 0.102
     - 0.048 / 0.027

``clk_reg``: 2.13 to 2.21 ns at the slow corner.

Setup +0.050 ns after the ECO (-0.085 ns before it), TNS 0, hold
+0.106 ns; utilization 63% (2.97 mm2). Global route left no overflow and
detailed route no violation. One trunk net broke the clock slew limit, the
first span of ``clk_reg``::

   clknet_0_clk_reg   clkbuf_16   1 load   1148 um   0.433

Nine nets into SRAM pins kept antenna violations.

With the scan port constraints proposed in the notes of run 03 (each scan
port timed against ``clk_reg`` too, with the same budget, and false paths
that take the ``clk_sym``-timed copy off ``clk_reg`` registers and the other
way round), this layout reads +0.05 ns of setup in the functional mode and
+1.18 ns in the shift mode at the slow corner, where the present
constraints give the shift mode about -8.9 ns.
