Clock-trunk trials
==================

The grade asks that every symbol-clock net above the leaf buffers be routed
on met4 or met5 at double width and spacing, and the specification's clock
tree section plans a pre-placed trunk from the southwest pin to the centre of
the sinks, an H-tree to sixteen regional drivers, and the clock gates one
level above the leaf buffers. The flow builds the tool's tree instead, with
the trunk rule put on at global routing; the trunk grade check fails on it
(2625 wires off the rule on the layout of commit 2474e86: 35.0 mm on met3,
13.9 mm on met2 and 5.1 mm on met1 at default width, against 24.8 mm on
met4 at the rule and none on met5). These trials looked for a tree
that holds the rule and the 4.5 ns insertion cap together.

The trials were made with tree-building scripts that are not kept in the
repository, on the placed layout of commit 2474e86, so their figures cannot
be rebuilt from it. They are kept here because they decide the open item.

What the trunk rule costs
-------------------------

- Extracted trunk-rule wire costs about 0.36 fF/um on met5 (3.2 um wide)
  and 0.16 fF/um on met4 (0.6 um wide). The estimates below price every
  clock net so (set_layer_rc), with the grade derates.
- At ss_100C_1v60 the largest clock inverter, clkinv_16, adds about 0.9 ns
  for each pF of load, and a stage of 600 um of trunk-rule wire takes about
  0.27 ns. The clock gate, sky130_fd_sc_hd__sdlclkp_4, adds about 3.3 ns
  for each pF: behind the tap nets a gate takes 0.45 to 0.65 ns even when it
  drives only two leaf buffers.
- The port and the inverter beside it take 0.22 and 0.31 ns, the three
  further trunk inverters to the centre of the sinks at (1257, 910) um
  another 0.8 ns, and the H-tree's root cell there ends at 1.6 ns.

Trials
------

Latest register clock arrival at ss_100C_1v60, from the placement estimate
at the tree stage unless marked routed. The own clock-tree check reads the
routed layout with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - structure
     - latest arrival
   * - tool's tree, commit 2474e86
     - the tool's tree, trunk rule at global routing
     - 5.09 ns estimated; 4.49 ns routed, because most of its trunk is
       routed on met3 off the rule (2625 wires)
   * - tool's tree, loosened aim
     - as the flow now builds it (runs/14)
     - routed 4.05 ns, skew 0.43 ns; 990 wires off the rule
   * - tool's tree, held
     - the flow's tree with the loosened slew aim of runs/14, its trunk nets
       also held to met4 and met5 at global routing (four threads, so not
       the same draw as the flow's eight)
     - routed 5.05 ns, skew 0.66 ns at ss; 180 wires off the rule (935 um
       at default width on met4 and met5, 150 um below met4)
   * - tool's tree, held, 0.12 ns aim
     - the flow of commit 07864c7 (0.12 ns at the sinks, driver copies in
       the ECO) with its trunk nets held to met4 and met5 at global routing,
       eight threads
     - routed 4.630 ns, skew 0.716 ns at ss, setup -0.039 ns after the ECO;
       888 wires off the rule (3.6 mm on met3, 2.0 mm on met2, 1.5 mm on
       met1, most of them pin access)
   * - B
     - pre-placed trunk to the centre, the tool's tree below its end
     - 7.76 ns, skew 1.93 ns
   * - H
     - trunk, H-tree of 16 regional drivers with repeaters every 500 um,
       gates at their registers' centre, ungated registers in groups of 256
       behind clkbuf_16, the tool's tree below, delay cells to balance
     - 5.23 ns
   * - H2
     - as H with 4 regional drivers
     - 5.43 ns
   * - F1
     - a spine east and west of the centre with ribs north and south
     - 5.72 ns
   * - G1
     - H-tree of 16 taps with a repeater beside each branch point, copies
       of each gate for at most 64 registers, leaf buffers for at most 20
       sinks built by script
     - 5.26 ns before balancing
   * - G5
     - as G1 with 64 taps, gate copies of at most 40 registers within
       120 um (244 copies)
     - 4.73 ns before balancing, 4.76 ns balanced; routed 5.28 ns, skew
       0.69 ns, 1840 wires still off the rule
   * - G7
     - as G5 with gate copies of at most 64 registers within 150 um
     - routed 5.24 ns, skew 0.67 ns, 1597 wires off the rule

In G1 a late path spends 0.22 ns at the port, 1.12 ns on the trunk, 0.26 ns
in the H-tree's root, 1.56 ns in its two levels (0.44 ns of it in the tap
cell that drives 15 loads) and 1.0 to 2.0 ns in the gate copy or group
buffer and the leaves. The specification's
budget of 0.9 ns for the H-tree and 0.8 ns for the gate is not reached on
this kit with the rule's wire. In the routed trials the router still put
short runs of the tree's nets on met3, and some met5 runs at the default
width, near pins farther than the check's 2 um allowance.

Outcome
-------

No trial structure holds the trunk rule within the 4.5 ns cap at the slow
corner. The flow keeps the tool's tree with the loosened slew aim. The trunk grade check stays failed
and listed in signoff/pending, and review row DR-6 stays open: the cap and
the rule together need a change in the plan (a clock pin nearer the centre of
the sinks, or a cap that allows for the rule's wire), which is the
specification's to decide.
