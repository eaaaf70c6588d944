Trunk split on spans with several loads
=======================================

Back to the trunk settings of run 06 (tree slew 0.36 ns, trunk nets not
held to met4 and met5), on a new synthesis of the adaptation unit's RTL
(101,728 cells as before). The split at global route now found three spans
over 0.38 ns, two of them with several loads::

   clknet_6_0_0_clk_sym: 0.485 ns, split at (389.5, 793.9)
   clknet_leaf_1_clk_sym: 0.390 ns, split at (1747.3, 935.5)
   clknet_0__000395_: 0.387 ns, split at (2444.3, 654.6)

On the routed layout two of them were worse than before the split, and the
tree lost its balance:

.. code-block:: text

   clknet_6_0_0_clk_sym    clkbuf_16   5 loads  2030 um  0.660
   clknet_leaf_1_clk_sym   clkbuf_16   8 loads  1676 um  0.601

``clk_sym`` at ss_100C_1v60: 3.59 to 4.44 ns, skew 0.85 ns, SRAMs 0.49 ns
from the mean; setup -1.08 ns after the ECO, hold +0.078 ns.

A buffer halfway between the driver and the centre of several loads leaves
the spread of the loads on one net. The split is kept for spans to a single
load, which is what it mended in run 06, and left out elsewhere.
