QUABBIN-RXDSP design review
===========================

The plan's review found the faults below, each with a failing case, and
the plan was fixed before the RTL was written. A second reading of the plan
later added the cases marked SR. The clock plan was revised after the first
full pass, and a review of the revised plan added the cases marked CR, which
refine DR-6. Their fixes are in the specification's clock tree section, in
the layout of version 1.0 (runs L and N, commits 878fcf0 and 76e6f3b) and in
the trunk stages of versions 1.1 to 1.3 (runs O, P and Q). A row stays open
until the test or run named in it passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - DR-1
     - The predictor of a branch needs ``e(n-2)``, which depends on
       ``a(n-4)`` chosen one cycle earlier. A product, an add and a square in
       the loop take 9.4 to 13 ns against 9.3 ns, and older precompute
       stages would feed the predictor a stale history.
     - high
     - Metrics are precomputed for all nine ``(a(n-3), a(n-4))`` pairs in
       three decision-free stages and cut nine to three by the
       predecessors' registered decisions. The loop keeps select, add,
       compare, select.
     - placed timing of the loop at ss_100C_1v60; bench run
       ``workload``, bit-exact against the model
     - pass (runs C and N: sign-off slack 45 of 45; bench bit-exact)
   * - DR-2
     - ``reg_addr`` arrives 18 ns after ``clk_reg`` and was captured by a
       ``clk_sym`` flop under a 9.615 ns crossing bound (about -8.4 ns).
       ``reg_rdata`` from ``clk_sym`` fails alike, and clock groups would
       drop the bound.
     - high
     - Every register-port input is captured in a ``clk_reg`` flop,
       ``reg_ack`` and ``reg_rdata`` come from ``clk_reg`` flops, and the
       domains meet only flop to flop under the one-period bound.
     - sign-off timing on the ``reg_`` ports and crossing bounds; bench run
       ``registers``
     - pass (runs C and N: slack, constrained; bench registers)
   * - DR-3
     - With adaptation off or decimated by 128 a group's clock gate is
       closed, and a register write or a window slide to the group is lost.
     - high
     - A gate opens for an update due, a register write to its group, or a
       slide or offset write of its window.
     - bench run ``registers`` (writes and read-back with adaptation off and
       at decimation exponent 7, a slide while decimated)
     - pass (bench registers)
   * - DR-4
     - A write is accepted during a register-domain reset, and a request
       held through a symbol-domain reset returns a stale acknowledge or is
       made twice.
     - high
     - Requests are ignored during a register-domain reset. The symbol
       side's completion and read data clear on its reset, and the register
       side forwards only while the symbol domain is out of reset.
     - bench run ``resets``
     - pass (bench resets)
   * - DR-5
     - With ``scan_en`` held by case analysis in both modes its paths are
       never timed, and sign-off refuses an inserted enable with one value in
       every mode.
     - high
     - The shift mode holds only ``test_mode``. ``scan_en`` is a timed
       ``clk_sym`` input with its own budget and a buffered tree.
     - sign-off timing in the shift mode; scan shift simulation of the
       netlist
     - pass (runs C and N: shift-mode slack; own scan-shift check)
   * - DR-6
     - A register near (2700, 1400) um is about 4.2 mm of tree from the
       southwest pin. Buffers every 400 um cost about 1 ns a millimetre under
       the derate, giving 5.4 to 5.9 ns of insertion against 4.5 ns.
     - high
     - A pre-placed trunk and H-tree of large inverter pairs about every
       800 um on double-width met5, gates one level above the leaves, leaves
       sized for 150 ps at typical, about 3.4 ns in all. Revised after the
       first full pass and refined by rows CR-1 to CR-3.
     - own insertion and skew script at every corner after the clock tree
       and after routing; trunk grade check
     - pass: on version 1.4's layout (run U, the revised tree of
       flow/cts_designed.tcl, the trunk stages of 1.1 to 1.3 and 1.4's ECO)
       insertion and skew pass at every corner (4.216 ns and 0.576 ns at ss
       by the own check; 1.3: 4.213 and 0.573 ns), sign-off's clock checks
       pass (16 of 16; 147.4 ps at typical against 150 ps), and the trunk
       rule passes (runs 17, 19, 21, 22, 23 and 24)
   * - DR-7
     - After a symbol-domain reset the history and delay SRAMs hold old
       words that feed the LMS, an offset near 4096 reads words already
       overwritten, and auto-slide has no stop.
     - medium
     - Fill flags return 0 for unwritten words and hold the updates that
       use them. Offsets are clamped to 16 to 3980, auto-slide stops at both
       ends, and the transmit code 10 is taken as 0.
     - bench runs ``adapt_reset``, ``windows``, ``code10``
     - pass (bench adapt_reset, early, windows, windows2, code10)
   * - DR-8
     - The two-cycle best-state search makes every pointer read slip a
       cycle, so a bank's single port sees a read and a write in cycle
       ``16p + 64``.
     - medium
     - Survivor writes are delayed by the depth of the search. Latency is
       80 cycles including the FFE's three precursors.
     - assertion in the traceback, active in every bench run; figure
       ``latency_cycles``
     - pass (assertion in every bench run; latency 80 in every run)
   * - DR-9
     - At the target response the plain Mueller-Muller estimate averages
       about (2/3) ``g1`` for PAM3, so the AFE loop drifts while the FFE
       trades phase back.
     - medium
     - The estimate is formed against the target, and the first FFE
       precursor tap is never adapted.
     - model and bench run ``ted`` (mean near zero at lock)
     - pass (bench ted: mean 0.38, sigma 20.7)
   * - DR-10
     - Fed only at the ring's north and south sides, the east third draws
       about 18 mA through 900 um of ring, about 32 mV of the 36 mV limit.
     - medium
     - met5 supply pins on all four sides, met4 straps through the SRAM gaps
       and the southwest opening, widths derived with the ring's drop.
     - sign-off static IR drop on both rails
     - pass (run C: 0.68% static drop on each rail; run N: 0.78%, and
       0.83% fed at the west and east pins alone)
   * - DR-11
     - An instance derate replaces the design's, so the SRAMs were timed at
       1.10 rather than 1.10 x 1.08 at the slow corner.
     - medium
     - The grade set-up writes 1.188 late on the nine SRAMs at the slow
       corner, 1.10 late and 0.90 early elsewhere.
     - sign-off constraints check (``sdc``); survivor read path at the slow
       corner
     - pass (runs C and N: sdc check)
   * - SR-1
     - ``-p2 e(n-2)`` contains ``+p2 g2 a(n-4)``, so the expanded metric is
       ``(X + c a(n-4))^2``. With ``p2 = g2 = 0.5`` and no noise the plan's
       ``(X - c a(n-4))^2`` gives 0.25 to the right history and 0 to the
       wrong one, and a model written from the same expansion agrees.
     - high
     - The specification gives the plus sign, and the model computes every
       metric from the unexpanded ``e(k)`` terms.
     - bench run ``workload`` with nonzero ``p2`` and ``g2``, bit-exact
       against the model
     - pass (bench workload and ties, bit-exact)
   * - SR-2
     - A register-domain reset just after the symbol side's first
       synchronizer stage caught a write clears the held address and data,
       and the symbol domain writes address 0 with data 0.
     - high
     - Address, direction and write data are held in registers without
       reset, loaded only when a transfer starts.
     - bench run ``resets`` (register-domain reset during a write in
       flight)
     - pass (bench resets)
   * - SR-3
     - A completion already in the ``clk_reg`` synchronizer when the symbol
       domain is reset is acknowledged with the cleared read data.
     - high
     - The register side waits four cycles after capturing the read data
       and acknowledges only if the synchronized ``alive`` flag stayed high,
       otherwise it repeats the access after the reset.
     - bench run ``resets``
     - pass (bench resets)
   * - SR-4
     - An acknowledged write with ``reg_req`` still high is made again after
       a symbol-domain reset, and ``reg_ack`` falls and rises within one
       request.
     - high
     - Once ``reg_ack`` rises it is held until ``reg_req`` falls, and that
       request is never forwarded again.
     - bench run ``resets``
     - pass (bench resets)
   * - SR-5
     - After a reset every window tap is 0, a maximum search resolves the
       tie to an end tap, and auto-slide walks the window away from its
       reflection to the end of the span.
     - medium
     - A slide needs an end tap larger than every other by a margin of at
       least 1 and a number of updates since the last slide, offset write
       or reset.
     - bench run ``windows``
     - pass (bench windows, windows2)
   * - SR-6
     - A register write to a window's offset or taps in the edge of a slide
       has no defined outcome.
     - medium
     - The write takes priority, and the slide is not made at that edge,
       with taps, offset and data unshifted.
     - specification and interface notes; bench run ``registers`` (write on
       the slide edge, offset and tap)
     - closed: passes in the simulator and in the sign-off bench
   * - CR-1
     - A clock gate that drives 16 registers breaks the 150 ps clock-pin
       slew. sdlclkp_4 meets 150 ps at the typical corner only up to about
       47 fF, and sixteen sdfrtp_1 clock pins (2.44 fF each) with 100 to
       150 um of leaf wire load it with 56 to 64 fF. The transition is 0.175
       to 0.20 ns at typical and 0.29 to 0.32 ns at ss, where the gate takes
       0.60 to 0.64 ns. Leaves of unequal load under one intermediate buffer
       also differ by about 0.3 ns, which balancing at the inputs of early
       drivers cannot remove.
     - high
     - A gate drives at most about 45 fF (8 to 10 registers), or drives a
       leaf buffer abutted to it. Gated and ungated leaves hang under
       separate intermediate buffers.
     - sign-off ``clocks`` check (150 ps at typical); ``make clock-tree`` at
       every corner
     - closed: the gate copies drive at most 8 registers, and sign-off's
       clocks check passes on run L's layout (16 of 16, 150 ps at typical);
       the copies prove equivalent (sign-off equiv, own equivalence of both
       netlists) and scan shift passes through them (runs/19)
   * - CR-2
     - Pin access was planned only at the outputs of trunk cells. Every net
       into a leaf is a trunk net and ends on the input pins of 330 to 650
       gate copies and leaf buffers, which the tool places among the
       registers with no free met4 track within 2 um. Trunk nets held to
       met4 and met5 from global routing on still left 888 wires off the
       rule in the tool's tree and 1,840 in the trial with 244 gate copies.
     - high
     - Every cell with any pin on a rule net is padded and legalized where a
       met4 track free of power straps, at the rule's spacing, lies within
       2 um of that pin. The clock nets are routed first with stacked vias,
       and the trunk check runs at that point.
     - ``make grade-trunk`` after clock routing and on the final layout, and
       the sign-off faults that move a trunk run to met3 or narrow it, which
       join sign-off once the check passes
     - pass: with every tree cell held clear of the straps, the trunk held to
       met4 and met5 and routed first, 1.0 (run L) left 468 wires off the
       rule and 11 within its spacing (runs/17, runs/19, runs/20); 1.1's
       metal-only ECO (run O, runs/21) left 100 and 6 and 1.2's drawn trunk
       (run P, runs/22) 22 and 2. Version 1.3 (run Q, runs/23) moves four
       tree cells out of the straps' way and draws the last pins and joins:
       the trunk check passes with none left, and sign-off's faults that
       move a trunk run to met3 or narrow it are caught
   * - CR-3
     - The revised budget does not close. A gated register near (2500, 600)
       um is reached from the root at (1257, 910) um through six
       distribution stages carrying about 1.0 pF in all. From the kit's
       tables at the input transitions they really see, they take about
       1.5 ns rather than 1.0 ns, and the gate 0.54 to 0.64 ns. The estimate
       is then 3.7 to 4.1 ns, and 4.2 to 4.6 ns with the 0.5 ns that routing
       added in the trials.
     - high
     - The budget is restated from the kit's tables, 3.9 ns on the estimate
       with about 0.1 ns of margin after routing. The trunk splits north and
       south at its end, long spans are sized for sharp edges, and the clock
       nets are routed first so that the estimate holds. The cap is not
       changed, and the first routed trial decides.
     - ``make clock-tree`` at every corner on the routed layout; the run
       record of each clock-tree attempt
     - closed: on sign-off's extraction run L's tree reads 4.153 ns and a
       skew of 0.579 ns at ss, 2.161 and 0.267 ns at tt, 1.491 and 0.188 ns
       at ff (own clock-tree check, runs/19); the margin to the skew limit
       at ss is 21 ps. The trials of runs/17 read on the layout tool's
       extraction missed the cap

Changes after the review
------------------------

The changes below depart from the reviewed plan. They were not put to an
independent review; each is listed with the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - measured in
   * - ``DENSE_TAPS`` set to 64 instead of 256
     - the detector came out at 46k cells against 32k planned, and 64 is
       the value of the range nearest the 90,000-instance plan
     - run 00a
   * - delay line turned MX, read port 1 facing the core, and set 20.7 um
       inside the north and west core edges
     - in R0 its read data ran around the macro and broke the 27.6 fF pin
       limit, which repair could not mend; turned, its write port faced the
       north edge, where antenna repair had no rows (run C: 8 nets), until
       the inset gave it rows
     - runs 01 to 12, run E (antenna passes), sign-off antenna check
   * - up to run J, a clock tree built by the tool (skew and slew bounded,
       trunk rule on every net above the leaves, clock gates two buffer
       levels above their registers) instead of the planned tree; from run K
       the revised plan's tree
     - the tool's tree met the insertion, skew and slew targets with much of
       its trunk on met3; the revised tree held to the rule seemed to miss
       the cap until it was read on sign-off's extraction (runs/17). The
       tool's tree stays in the flow (``set clock_tree tool``) for
       comparison
     - runs 01 to 14, 17 and 19, own clock-tree and trunk checks
