First routed layout
===================

The first pass through the new stages, from the placed database to a
filled, streamed block: the tool's own clock tree under a skew limit of
0.40 ns and a leaf slew of 0.22 ns at the slow corner, repair after the
tree, global route with the trunk rule on every clock net above the leaf
buffers, detailed route on met1 to met5, filler and one ECO round.

Clock tree
----------

The tree is the tool's, not the planned trunk and H-tree: 380 buffers and
inverters, clkinv_16 from the root down four levels, depth 8 to 10 on
``clk_sym``. The clock gates came out about 1.3 ns ahead of the last
register (two buffer levels below each gate, not one). 127 nets above the
leaves took the trunk rule on met4 and met5, 444 leaf nets stayed below.

Per corner on the routed layout (kit extraction rules, max at the slow
corner, min at the fast one), ``clk_sym``, registers and SRAMs:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion ns
     - skew ns
     - register clock slew ns
     - SRAMs from mean ns
     - port registers from mean ns
   * - ss_100C_1v60
     - 3.97 to 4.24
     - 0.26
     - 0.243
     - 0.096
     - 0.074
   * - tt_025C_1v80
     - 2.03 to 2.16
     - 0.13
     - 0.154
     - 0.054
     - 0.042
   * - ff_n40C_1v95
     - 1.35 to 1.44
     - 0.09
     - 0.115
     - 0.044
     - 0.030

``clk_reg``: 2.15 to 2.23 ns at the slow corner, 0.09 ns of skew.

Insertion and skew meet the targets of 4.5 and 0.6 ns. The clock slew does
not: five trunk nets, each one span of 1.4 to 2.2 mm on the double-width
rule, reach 0.42 to 0.49 ns at the slow corner against 0.40::

   clknet_2_0_0_clk_reg        clkinv_16   6 loads  1572 um  0.493
   clknet_0_clk_sym            clkinv_16   1 load   2155 um  0.469
   clknet_2_0__f__000387_      clkinv_16  16 loads  1414 um  0.444
   clknet_1_0_0_clk_sym        clkinv_16   2 loads  1583 um  0.436
   clknet_1_0_0_clk_reg        clkinv_8    1 load    959 um  0.419

The tree was sized without the rule, which adds capacitance on met4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ns
     - TNS ns
     - hold ns
   * - after the tree, before repair (estimate)
     - -1.174
     - 
     - -0.110
   * - after repair (estimate)
     - +0.535
     - 0
     - +0.058
   * - global route (estimate)
     - -0.239
     - -1.56
     - -0.014
   * - routed, before the ECO (extracted)
     - -0.219
     - -0.96
     - -0.007
   * - after the ECO (extracted)
     - +0.025
     - 0
     - +0.097

Global route left no overflow (1264 gcell edges over the adjusted capacity,
all with free tracks). Detailed route ended with 0 violations after six
iterations in 12 s, and the router's checker found none on the final
layout. Utilization 62%, design area 2.93 mm2.

Sign-off (``--only slack,electrical,clocks``) on this layout:

- clocks: 16 of 16 items passed.
- slack: func met at every corner (setup +0.106 ns at ss_100C_1v60, hold
  +0.101 ns at ff_n40C_1v95). Shift mode failed setup at the slow and
  typical corners, -8.86 and -1.63 ns, on 104 endpoints: ``scan_en`` to
  the ``clk_reg`` registers. The input delay of ``scan_en`` counts from the
  mean arrival of ``clk_sym`` (4.0 ns plus 4.0 ns of budget), and the
  crossing bound from ``clk_sym`` to ``clk_reg`` (9.615 ns) leaves 1.6 ns for
  a tree that reaches the east edge through 17 inverters in 9.7 ns, with
  slews up to 0.81 ns.
- electrical: not judged; the SRAM pin exception ``*/u_macro/addr0*``
  matches no pin, since the flat instance names join their levels with a
  dot.

The antenna repair left seven nets into SRAM pins unrepaired (GRT-0243);
the antenna check was not run.
