Shorter trunk spans and the scan enable tree
============================================

Run 01 left five trunk nets over the 0.40 ns clock slew limit at the slow
corner, each a single span of 1.0 to 2.2 mm on the double-width rule, and
a ``scan_en`` tree of 17 inverters with slews up to 0.81 ns that no stage
after scan stitching had looked at, since the functional constraints hold
``scan_en`` at 0.

Changes:

- ``clock_tree_synthesis -distance_between_buffers 800``, as the plan
  spaces the trunk, and a leaf slew of 0.20 ns at the slow corner in place
  of 0.22 (run 01 read 154 ps at the typical corner against 150).
- A new stage, ``shift_repair`` (flow/shift_repair.tcl), runs
  ``repair_design`` under the shift-mode constraints after the repair of
  the tree. It found 3 slew violations and added 16 buffers.

Clock tree, ``clk_sym`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion ns, run 01
     - insertion ns, run 02
     - skew ns, 01 / 02
     - register clock slew ns, 01 / 02
   * - ss_100C_1v60
     - 3.97 to 4.24
     - 4.11 to 4.36
     - 0.26 / 0.25
     - 0.243 / 0.224
   * - tt_025C_1v80
     - 2.03 to 2.16
     - 2.11 to 2.22
     - 0.13 / 0.12
     - 0.154 / 0.131
   * - ff_n40C_1v95
     - 1.35 to 1.44
     - 1.40 to 1.47
     - 0.09 / 0.07
     - 0.115 / 0.096

``clk_reg``: 2.49 to 2.54 ns at the slow corner. SRAM clock pins lie within
0.13 ns of the mean arrival, port registers within 0.08 ns.

The spans got shorter, but the tree builder now picked clkinv_8 and
clkbuf_8 for some upper levels, and three trunk nets still broke the limit
at the slow corner::

   clknet_3_0_0_clk_sym     clkinv_8    2 loads   934 um  0.462
   clknet_7_5__f_clk_sym    clkbuf_8   13 loads   605 um  0.435
   clknet_5_0_0_clk_sym     clkinv_16   5 loads  1956 um  0.403

Timing: setup -0.229 ns before the ECO and -0.131 ns (TNS -0.17 ns) after
it, hold +0.105 ns. The ECO could only resize on the routed layout; the
worst end is ``scan_in`` into the first ``clk_reg`` register of its chain at
the east edge, under the crossing bound, which the placement estimate had
priced 0.67 ns too well. Global route left no overflow, detailed route no
violation, utilization 62%. Nine nets into SRAM pins kept antenna
violations (GRT-0243), with the ratio margin at 30%.

Not signed off: this layout was only judged by the flow's own reports.
