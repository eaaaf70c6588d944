Headroom for the trunk rule in the tree's own slew
==================================================

In run 03 three trunk nets, all on clkinv_16 by then, still read 0.404 to
0.414 ns at the slow corner, the port net of ``clk_sym`` among them: the
tree builder sizes its nets without the trunk rule, which is put on at
global route and adds load on met4.

Changes:

- The tree is built with ``set_max_transition -clock_path 0.34`` in its own
  stage; the constraints' 0.40 ns comes back when they are read again after
  the tree.
- The root is clkbuf_16 in place of clkinv_16 (7.5 fF of input load against
  38 fF on the port net).

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - worst trunk slew, ss_100C_1v60
     - 0.414 ns (3 nets over 0.40)
     - 0.384 ns (none over)
   * - ``clk_sym`` insertion, ss
     - 4.14 to 4.37 ns
     - 4.41 to 4.68 ns
   * - ``clk_sym`` insertion, tt / ff
     - 2.12 to 2.25 / 1.41 to 1.49 ns
     - 2.28 to 2.41 / 1.53 to 1.61 ns
   * - ``clk_sym`` skew, ss / tt / ff
     - 0.23 / 0.13 / 0.09 ns
     - 0.27 / 0.13 / 0.09 ns
   * - register clock slew, tt
     - 0.130 ns
     - 0.140 ns
   * - SRAMs / port registers from the mean, ss
     - 0.115 / 0.086 ns
     - 0.113 / 0.134 ns
   * - setup after the ECO (TNS)
     - -0.140 ns (-0.23)
     - -0.477 ns (-0.48)
   * - hold after the ECO
     - +0.066 ns
     - +0.071 ns
   * - utilization
     - 63%
     - 63%

The slew limit now holds on every clock net, but the tree is 0.3 ns longer
and its slowest register, at 4.68 ns, is past the 4.5 ns of the plan. The
only failing end is again ``scan_in[4]`` into the ``clk_reg`` reset
synchronizer, which loses every picosecond of the mean ``clk_sym`` arrival
(run 03). The tree's 800 um span limit of run 02 adds levels as well and
does not bound a net's total wire, so the next run drops it and eases the
tree's own slew to 0.36 ns.
