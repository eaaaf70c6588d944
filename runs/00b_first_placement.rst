First placement at 104 MHz
==========================

The first pass of the flow through placement on the full-size RTL (64 dense
taps) reached a legal, scan-stitched placement at 9.615 ns. Timing is read
at ss_100C_1v60 with the grade derates, scan flops and clock gates in, ideal
clocks and placement estimates. Before setup repair was added to the
detailed-placement stage the worst slack was -0.64 ns; with it, the worst
slack by class was:

.. list-table::
   :header-rows: 1

   * - class
     - slack ns
     - worst path
   * - symbol registers
     - +0.165
     - ``u_ffe.sample[1][1]`` to ``u_ffe.pair[0][21]``
   * - add-compare-select loop
     - +0.502
     - ``u_acs.decision[10]`` to ``u_acs.path_metric[65]``
   * - out of SRAMs
     - +0.893
     - ``u_survivor[3]`` ``dout0[1]`` to ``merge_state[1]``
   * - registers to outputs
     - +2.583
     - ``rx_valid``
   * - inputs to registers
     - +3.102
     - ``tx_sym[0]`` to ``u_dense.symbols[1]``
   * - clk_reg to clk_sym crossings
     - +6.413
     - ``held_addr[2]`` to ``cfg_addr[2]``
   * - resets
     - +8.189
     - ``rst_sym_n``

The loop (DR-1) holds with half a nanosecond to spare, and the survivor read
with the falling-edge data holds with 0.9 ns. No RTL fix was needed for
timing at this stage, so the 5% criterion (-0.48 ns) was met at the first
placement with repair.

The outline came out at 2778.6 x 1852.4 um with a core of 2695.6 x
1743.5 um at 56.00% starting utilization, and the eight chains hold 1177 or
1178 flops with one lockup latch where the chain of the 104 ``clk_reg``
flops meets the ``clk_sym`` flops.

The early sign-off run on the placed DEF, with the scan and shift-mode port
budgets added to the configuration:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 74 s
   PASS  constrained  19 of 19 items passed, 74 s
   PASS  sdc          23 of 23 items passed, 74 s
   PASS  placement    2 of 2 items passed, 80 s
           note: only taps were judged, by the rows and by the 126100 of 126100 cells that lie on one
   SIGNOFF PARTIAL rxdsp (not signed off): 5 passed
