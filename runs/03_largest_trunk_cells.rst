Largest cells above the leaves and repair at global route
=========================================================

Run 02 still had three trunk nets over 0.40 ns at the slow corner, two of
them driven by clkinv_8 and clkbuf_8, and its setup ended at -0.131 ns
after the ECO on an end that the placement estimate had priced 0.67 ns too
well.

Changes:

- The tree builder gets only clkbuf_16 and clkinv_16 above the leaves
  (``-buf_list``), and clkbuf_4 to clkbuf_16 for the leaves
  (``-sink_clustering_buffer``).
- Global route is followed by a repair on its estimate, inside an
  incremental route, ahead of the antenna repair.
- The antenna ratio margin goes from 30% to 15%, as the router's message
  asks for nets into blocks.

Results:

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - worst trunk slew, ss_100C_1v60
     - 0.462 ns (3 nets over 0.40)
     - 0.414 ns (3 nets over 0.40)
   * - ``clk_sym`` insertion, ss
     - 4.11 to 4.36 ns
     - 4.14 to 4.37 ns
   * - ``clk_sym`` skew, ss / tt / ff
     - 0.25 / 0.12 / 0.07 ns
     - 0.23 / 0.13 / 0.09 ns
   * - register clock slew, tt
     - 0.131 ns
     - 0.130 ns
   * - setup at global route, before / after repair
     - -0.274 ns / (no repair)
     - -0.612 ns / -0.217 ns
   * - setup after the ECO (TNS)
     - -0.131 ns (-0.17)
     - -0.140 ns (-0.23)
   * - hold after the ECO
     - +0.105 ns
     - +0.066 ns
   * - nets into SRAMs with antenna violations
     - 9
     - 8
   * - utilization
     - 62%
     - 63%

The repair at global route added 6,725 buffers and 198 hold buffers for
0.4 ns on 835 ends. It is kept, since without it the routed layout starts
the ECO further behind, but it costs a point of utilization.

The worst end did not move. It is ``scan_in[4]`` into the
``clk_reg`` reset synchronizer, whose scan input is the first of its chain:

.. code-block:: text

   4.000    8.500 ^ input external delay
   0.000    8.500 ^ scan_in[4] (in)
   0.299    8.799 v rebuffer27862/Y (sky130_fd_sc_hd__clkinv_16)
   0.360    9.159 ^ rebuffer27863/Y (sky130_fd_sc_hd__inv_16)
   0.024    9.183 ^ u_reg_reset.released$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
   9.615    max_delay
  -0.573    9.042   library setup time
  -0.14     slack

The input delay counts from the mean arrival of ``clk_sym`` (4.5 ns here),
while the crossing bound from ``clk_sym`` to ``clk_reg`` ignores clock
latency, so the path keeps 0.54 ns whatever the layout does. The same
construction fails ``scan_en`` into the ``clk_reg`` registers in the shift
mode. This is a matter of constraints, not of the layout.

The three trunk nets over the limit now all use clkinv_16; the port net of
``clk_sym`` reads 0.404 ns into the root's clkinv_16, whose input load is
38 fF. Global route left no overflow, detailed route no violation.
