Tighter tree slew under the trunk layers
========================================

Run 07 held the trunk nets to met4 and met5 and lost 0.5 to 1.2 ns of
insertion and 0.7 ns of skew. This run built the tree to 0.28 ns on its own
nets in place of 0.36, to leave the rule's load more room. The synthesis
had been redone for the new shift-mode crossing bound, with the same cell
count.

The tree builder's estimate hardly moved (2.82 to 3.06 ns, against 2.91 to
3.13 at 0.36), and the routed tree got worse:

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60
     - run 06 (trunk not held)
     - run 07 (held, 0.36)
     - run 08 (held, 0.28)
   * - ``clk_sym`` insertion
     - 3.90 to 4.15 ns
     - 4.46 to 5.39 ns
     - 4.31 to 5.38 ns
   * - ``clk_sym`` skew
     - 0.25 ns
     - 0.93 ns
     - 1.07 ns
   * - worst trunk slew
     - 0.360 ns
     - 0.493 ns
     - 0.505 ns
   * - SRAMs / port registers from mean
     - 0.149 / 0.106 ns
     - 0.283 / 0.213 ns
     - 0.417 / 0.378 ns
   * - setup after the ECO
     - +0.054 ns
     - -0.609 ns
     - -0.975 ns
   * - hold after the ECO
     - +0.106 ns
     - +0.105 ns
     - +0.106 ns

The tree builder prices neither the rule's width nor the layers it is held
to, so no setting of its own closes the gap, and the split at global route
sees the same estimate (one net split here, four over the limit once
routed). The trunk layers are given up for now: the stages keep the rule
and ``set_routing_layers -clock met4-met5``, which leaves much of the trunk
on met3. Holding it to met4 and met5 needs a trunk that is sized for the
rule, the pre-placed trunk and H-tree of the plan, or a tree balanced again
once the rule is on. Utilization 63% (2.96 mm2); seven nets into SRAM pins
kept antenna violations.
