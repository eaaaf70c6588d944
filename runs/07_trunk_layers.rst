Trunk nets held to met4 and met5
================================

A look at the routed wires of run 06 showed the trunk nets mostly on met3,
some with met1, though the stages set ``set_routing_layers -clock
met4-met5``; global route had already put them there::

   clknet_0_clk_sym          met3 193 um   met4 255 um
   trunk_split_net44097      met1 28 um    met3 469 um   met4 104 um
   clknet_1_0_0_clk_sym      met3 324 um   met4 283 um

The plan wants every net above the leaves on met4 and met5 under the
double rule. The global route stage now also gives each trunk net the
layer range met4 to met5 by net (a hook, tools/layout_hooks.tcl), and the
split nets too. The routed trunk then lies on met4 and met5 but for the
vias down to the pins::

   clknet_0_clk_sym          met2 0.3 um   met3 0.5 um   met4 239 um   met5 162 um

The cost was large. On met5 the rule's 3.2 um width carries about twice the
load of a met3 wire, and the tree had been sized and balanced without it:

.. list-table::
   :header-rows: 1

   * - figure, ss_100C_1v60
     - run 06
     - run 07
   * - ``clk_sym`` insertion
     - 3.90 to 4.15 ns
     - 4.46 to 5.39 ns
   * - ``clk_sym`` skew
     - 0.25 ns
     - 0.93 ns
   * - worst trunk slew
     - 0.360 ns
     - 0.493 ns
   * - SRAMs / port registers from mean
     - 0.149 / 0.106 ns
     - 0.283 / 0.213 ns
   * - setup after the ECO (TNS)
     - +0.054 ns (0)
     - -0.609 ns (-2.26)
   * - hold after the ECO
     - +0.106 ns
     - +0.105 ns

``repair_clock_tree`` on the global routes undid its own round on
``clk_sym`` and left 0.60 ns of skew. The tool's ``-apply_ndr`` builds its
own rule (double spacing, default width) and prices the tree exactly as
without one, so it cannot stand in for the trunk rule either.

The worst end is again ``scan_in[4]`` into the ``clk_reg`` reset
synchronizer, now at -0.85 ns, as the mean ``clk_sym`` arrival grew to
5.2 ns.

Next: build the tree to a clock slew of 0.28 ns on its own nets, so that
the rule's load fits under 0.40 ns.
