QUABBIN-RXDSP verification
==========================

The top-level testbench ``rxdsp_tb`` drives ``rxdsp`` through its ports only
and checks it against the cases that the reference model generates. It runs in
Verilator (``--binary --timing``) and in the four-state simulator. Every run is
short and selected by a plusarg, and a run passes when its last line is
``BENCH PASS``.

Bench
-----

``clk_sym`` runs at ``+period_ns`` (9.615 ns by default). ``clk_reg`` runs at
40 ns with a start offset of 3.217 ns, so its edges drift across the symbol
clock. Both resets are asserted at time zero and released one after the other.
Mid-traffic resets are asserted at a random phase of ``clk_sym`` and released at
its falling edge.

Symbol edges are counted as the specification counts them. The first ``clk_sym`` edge
with ``rst_sym_n`` high is edge -2, so index ``k`` of a case is captured at edge
``k``. Inputs for edge ``k`` are driven at the falling edge before it, and the
outputs after edge ``k`` are sampled at the falling edge after it. The register
port is sampled at the falling edge of ``clk_reg`` and driven 1 ns after it.
After each acknowledge the request is held for zero to two more cycles, chosen
at random, so that an acknowledge that falls too early is seen.

The following checks hold in all runs:

- while ``rst_sym_n`` is low and at edges -2 and -1, ``rx_valid``, ``rx_sym``,
  ``ted_valid`` and ``ted_err`` are 0,
- ``rx_valid`` is low up to edge 76 and high from edge 77 on, and
  ``ted_valid`` is low up to edge 14 and high from edge 15 on,
- ``rx_sym`` is 00 while ``rx_valid`` is low, and ``ted_err`` is 0 while
  ``ted_valid`` is low,
- ``reg_ack`` and ``reg_rdata`` are 0 while ``rst_reg_n`` is low,
  ``reg_ack`` rises only on a request and does not fall while the request is
  held, and ``reg_rdata`` is 0 outside an acknowledged read,
- counting as edge 0 the first ``clk_reg`` edge that samples ``reg_req``
  high, ``reg_ack`` is low after edges 0 to 7 and high after edge 9, so it
  rises after edge 8 or 9,
- ``reg_ack`` is still high after the edge that samples ``reg_req`` low and
  low after the next edge,
- each access is acknowledged within 64 ``clk_reg`` cycles, or within 400
  when it is held through a symbol-domain reset.

The port monitor times every access. It leaves out the rise of an access
when either reset pin was low at any time from six ``clk_reg`` cycles before
its edge 0 to the acknowledge, and the fall when ``rst_reg_n`` was. Both
synchronizers of the port need that long to settle. A symbol-domain reset
does not excuse the fall, which the interface notes tie to ``reg_req`` alone.
Each run prints how many accesses were timed and how many were left out, and
fails when an acknowledge belongs to neither count.

A run stops at 50 errors. A watchdog counts ``clk_sym`` edges and ends a run
that hangs (600,000 edges for ``registers``, 80,000 for ``resets``, 100,000
for ``ties``, 196,608 for the others).

Case files
----------

A case is read from ``tests/cases/NAME.stim.hex``, ``NAME.sym.hex`` and
``NAME.cfg.hex`` with ``$readmemh``, relative to the project root. K and K0
come from the line of the case in ``tests/cases/index.txt``, which the bench
reads as text. ``+k0=N`` sets K0 over the index, and a case that the index
does not list fails without it. The bench finds the case length from the
stimulus file and checks the format: the length is the K of the index, bits
31:28 are 0, samples and symbols are 0 before K0, and the symbol file is as
long as the stimulus.

Traffic is driven from index 0 of the stimulus, straight after the reset, so a
case with K0 = 0 needs nothing else. The register writes of a case are made
right after the reset. The model applies them at index 0. This is exact only
if they end at least 200 edges before K0, so a later end fails the run. A case
without writes has no such check. Each written register is then read
back and compared with the value that the register map stores (clamped
offset, masked fields, a margin of 0 stored as 1). This continues up to
index K0, because no coefficient moves before the update of index K0 at edge
K0 + 81.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - case
     - checks
   * - ``+test=workload``
     - workload
     - bit-exact at each index, throughput, latency, mean of ``ted_err`` at
       lock
   * - ``+test=adapt_reset``
     - adapt_reset
     - bit-exact from the reset values, latency, error rate in the last
       quarter of the traffic at most 1%
   * - ``+test=registers``
     - none
     - register map, reset values, a distinct value in every coefficient,
       adaptation enables, window slide and margin, saturation at the rails
   * - ``+test=resets``
     - adapt_reset
     - each reset alone in mid-traffic, accesses across resets, bit-exact
       after each restart
   * - ``+test=windows``
     - windows
     - bit-exact, latency, offsets read every 2048 indices stay inside 16 to
       3980, at least one window at each end of the span at the end
   * - ``+test=code10``
     - code10
     - bit-exact, latency, the case carries code 10
   * - ``+test=decimated``
     - decimated
     - bit-exact, latency, all units at decimation exponent 7
   * - ``+test=ted``
     - workload
     - bit-exact, latency, mean of ``ted_err`` at lock; run alone, as the
       workload run makes the same checks
   * - ``+test=early``
     - early
     - K0 is 0, bit-exact from index 0, latency
   * - ``+test=saturate``
     - saturate
     - bit-exact only
   * - ``+test=windows2``
     - windows2
     - bit-exact, latency, offsets read every 2048 indices and at the end stay
       inside 16 to 3980
   * - ``+test=ties``
     - none
     - ``rx_sym`` and ``ted_err`` against the trellis reference of the bench,
       tie-breaks of the add-compare-select and of the best state, target and
       predictor adaptation
   * - ``+test=config_edge``
     - none
     - configuration writes aimed at exact edges act on every update from
       the next edge on, all fields at once: G1 and G2 against the bench's
       reference after enable, step and decimation writes next to due edges
       (a clean channel makes every decision known), and window offsets and
       taps after writes that turn auto-slide on with the windows off, and
       both on at once

``+case=NAME`` runs a test on another case, ``+k0=N`` sets its K0, and
``+seed=N`` changes the bench's random sequence (default 1). The sign-off bench
appends ``+period_ns=9.615`` to each run. The twelve runs are the plusargs list
of the bench in design.json, less ``ted`` and with ``config_edge``, as
eco/bench.patch makes it for version 1.4 (build/patched/design.json).

Registers
~~~~~~~~~

The run keeps the inputs at zero, except where random traffic is needed:

- read ``DENSE_COUNT`` and the reset value of each register. Dense taps are
  sampled (two of each group of 16, and the last), and ``STATUS`` reads 0
  before index 4096 and has bit 0 set after it,
- write and read back ``ADAPT_CTRL``, the five unit configurations and
  ``SLIDE_HOLD`` with four patterns each, and ``SLIDE_MARGIN`` with 0xFFFF,
  0, 0xA5A5, 0xF000 and 1. A zero field reads back as 1,
- write the read-only registers and check that they do not change,
- turn adaptation off and write every coefficient of every class (16 FFE
  taps, all ``DENSE_COUNT`` dense taps, 64 window taps, both targets and the
  54 predictors) with a value that no other register gets, in address order,
  then read all of them back. Repeat with new values in reverse order. A write
  that also lands on another address shows in one of the two orders, and the
  offsets and control registers must keep their values,
- set all units to decimation exponent 7 with adaptation on, write each
  coefficient (dense taps sampled) with a distinct pattern, including 0x8000,
  0x7FFF and 0xFFFF, and read all of them back. Then write the same subset
  with distinct values in reverse order and read it back,
- write and read 25 unmapped addresses, among them 0x800, 0xA00, 0xF00 and the
  first address after the last dense tap. The mapped registers that a decoder
  ignoring the top address bits would hit must keep their values,
- write offsets 0, 5, 15, 16, 17, 3979, 3980, 3981, 4000, 0x0FFF, 0xF123,
  0x8010 and 2048 and read back the clamped values,
- test auto-slide at decimation exponent 7 with a hold of 1 and a margin of 16.
  Window 0 at offset 1000 has a dominant tap 0 and must move to 999, and
  window 1 at 2000 has a dominant tap 15 and must move to 2001. Window 2 at 16
  and window 3 at 3980 push past the ends of the span and must stay. The
  shifted taps are read back too,
- place a register write on the exact edge of an auto-slide (review SR-6).
  The bench times the write from the ports by the acknowledge timing of the
  interface notes, with the update every 128 symbols, a hold of 1 and a
  margin of 16. An offset write to window 0 and a tap 7 write to window 3
  each land on the edge at which the window and a control window would
  slide. The written value must stand, the target's offset and taps must be
  unshifted while the control window has slid, and the next slide must start
  from the written state. A copy of the RTL in which the slide wins, and one
  in which both are made, each fail this step, as does a write placed one
  edge early or late,
- walk a blocking tap through the margin test. Each window has an end tap of
  100 (used value) and one other tap of 85, so the end tap is one short of a
  margin of 16 and the window must not slide. The 85 visits every other tap,
  with the signs mixed, once toward older and once toward newer symbols. At
  84 the window must then slide by one,
- turn adaptation off under random traffic. The written coefficients,
  offsets and control registers must hold, and tap 2 does not move,
- turn on the FFE alone under random traffic. At least one FFE tap must move
  and no sampled coefficient of another unit. Then all units but the FFE,
  where each of those units must move and the FFE must not,
- push every window tap and dense tap into a rail. The FFE main tap is set to
  a gain of 8 and the sample to 511 t(k - d), an echo that asks for a tap of
  about 4088 at one delay. The tap starts three and a half steps from the
  rail, at step exponent 0 and again at 5, and must read exactly 32767 or
  -32768 after the echo stops. A wrapping update would leave it near the other
  rail. Each tap sees each rail once.

Resets
~~~~~~

The resets run uses the adapt_reset case and drives random samples and
symbols while ``rst_sym_n`` is low and at edges -2 and -1:

- a register-domain reset at index K0 + 400 with no access. A read of ``ID``
  is raised for the first cycle after it and is acknowledged once, and the
  symbol outputs stay bit-exact throughout,
- 28 register-domain resets, each in the middle of a write to
  ``SLIDE_MARGIN``, 0 to 13 cycles after the request at two phases of
  ``clk_reg``. The register must read back either the requested value or its
  previous one (the previous one only if the write was not acknowledged).
  Both outcomes must be seen, and ``SLIDE_HOLD`` must stay untouched. A request
  raised and dropped inside a reset is not made,
- a symbol-domain reset at index K0 + 1600. A read of FFE tap 3 is raised
  during it and must return the reset value 0x2000 once. The case then
  restarts at index 0 and is compared bit-exactly again,
- nine writes to FFE tap 0 and three reads of FFE tap 3, each hit by a
  symbol-domain reset 0 to 8 cycles after the request. Each is acknowledged
  once, a write is found in the register after the reset, and a read returns
  the reset value,
- a write raised while the symbol domain is in reset is not acknowledged
  until the reset ends and is then made,
- a write is acknowledged and its request held through a symbol-domain reset.
  ``reg_ack`` stays high, and the register reads its reset value afterwards,
  so the write was not repeated,
- after the last restart the case runs on to index K0 + 1600.

The alive flag reaches the register side through a synchronizer. An
acknowledge seen within 3.5 ``clk_reg`` cycles of a symbol-domain reset can
still come from the access made before the reset, so the bench accepts the pre-reset
result in that window. A later acknowledge during the reset fails.

Ties
~~~~

The traffic of the cases rarely makes a tie in the add-compare-select or in
the best-state search, so the cases can hardly tell whether ties go the way
the specification fixes. The ties run therefore carries its own reference of
the symbol path: FFE, dense canceller, sum node, detector with its
predictors, traceback and timing-error estimate, written from the
specification for adaptation off and the windows at zero. It runs beside the
block on the samples that the bench drives, and ``rx_sym`` and ``ted_err``
are compared at every edge inside the compared spans.

The reference cannot know at which edge a register write lands, and the
detector state on zero input depends on the coefficients it went through.
Each phase therefore writes its coefficients on zero input and starts with a
burst of twelve samples of 511. With every branch metric at 3969, two edges
make all path metrics equal and the next turns every decision to 0, so block
and reference hold the same state from there on. Comparison starts 20 edges
into the burst and ends 40 edges after the traffic. The coefficients of each
phase keep the burst saturating every branch metric.

.. list-table::
   :header-rows: 1

   * - phase
     - coefficients
     - what ties
   * - plain
     - main FFE tap 1024 (``zd = x >>> 2``), targets and predictors 0
     - ``zd`` of +-8 ties 0 with +-1, ``|zd|`` of 48 or more ties all three;
       the detector is memoryless, so a wrong tie-break shows in ``rx_sym``
   * - pairs
     - as plain, ``P2`` of the branches with ``a(n-2) = 0`` at +-2
     - after every short burst, +1 and -1 tie with 0 behind
   * - duobinary
     - ``G1`` = 256 (1 + D)
     - runs of zero samples fit the all-zero path and both alternating paths:
       states 0, 5 and 7 tie for the best state, and a wrong choice decodes an
       alternating sequence
   * - dicode
     - ``G1`` = -256 (1 - D)
     - the same for the constant paths, states 0, 4 and 8
   * - target
     - ``G1`` near -32768, ``G2`` near 32767, predictors near -32768 or in
       the middle of their used value; target and predictor adaptation on at
       step 0 and decimation exponent 6
     - the registers move but their used values do not, so the reference
       follows every update and all 56 registers are read back and compared
       exactly
   * - mixed (twice)
     - random FFE, eight dense taps, targets and predictors, with random low
       bits below the used widths; random ``tx_sym`` with code 10
     - ties by chance, wrapped path metrics, saturation of ``z``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - runs
     - how it is formed
   * - ``symbols_per_cycle``
     - workload
     - cycles with ``rx_valid`` over cycles, from index K0 to the end (at least
       10,000 cycles), must be 1
   * - ``latency_cycles``
     - all case runs but resets and saturate
     - offset between 40 and 120 at which ``rx_sym`` best matches the symbol
       file over the second half of the traffic, must be 80 with at least 90%
       matches and 0.2 above the next offset
   * - ``symbol_error_rate``
     - the same
     - mismatches at that offset
   * - ``ted_mean``, ``ted_sigma``
     - ted
     - mean and standard deviation of ``ted_err`` from index K0 + 2048 to the
       end

The mean of ``ted_err`` must stay within ``ted_sigma / 8``, over at least 4096
samples, and ``ted_sigma`` must be at least 1. With 10,240 samples the standard
error of the mean is about ``ted_sigma / 100``, so the bound leaves room for the
small bias that sign-sign adaptation leaves. An estimate that pulls the
phase has a mean comparable to its spread and fails.

The ties run counts the ties it compares and fails when any kind falls below
20: add-compare-select ties of 0 with +1, 0 with -1, +1 with -1 and all three,
best-state ties won by state 0 and by another state, and compares of path
metrics across the 16-bit wrap. The stimulus is fixed by the seed, so the
counts only change with the bench.

Results
-------

Against the RTL and the cases in the tree, all twelve runs pass in both
simulators. The figures and times below come from the sign-off bench check
(``signoff run signoff/rxdsp.toml --only design,bench``) with all twelve runs
in the plusargs list; the times are Verilator's, on one thread.

.. list-table::
   :header-rows: 1

   * - run
     - edges compared
     - figures
     - time (s)
   * - workload
     - 14,336
     - 1.0000 symbols per cycle, latency 80, no symbol errors
     - 0.26
   * - adapt_reset
     - 22,048
     - latency 80, no symbol errors
     - 0.53
   * - registers
     - none
     - DENSE_COUNT 64, 200 coefficients in both orders, 256 taps pushed into
       a rail, 3,641 accesses timed
     - 2.37
   * - resets
     - 11,825
     - 39 accesses timed, 47 left out next to a reset
     - 0.25
   * - windows
     - 22,048
     - latency 80, final offsets 16, 3980, 1491, 1506
     - 0.33
   * - code10
     - 10,240
     - latency 80, 415 code-10 symbols
     - 0.20
   * - decimated
     - 14,336
     - latency 80
     - 0.10
   * - ted
     - 14,336
     - mean 0.38, sigma 20.67 (bound 2.58)
     - 0.24
   * - early
     - 6,000
     - latency 80, no symbol errors
     - 0.11
   * - saturate
     - 6,048
     -
     - 0.08
   * - windows2
     - 14,048
     - latency 80, symbol error rate 0.0005, final offsets 604, 3976, 1396,
       2504
     - 0.20
   * - ties
     - 11,407
     - add-compare-select ties 6,463 (0/+1), 6,171 (0/-1), 2,515 (+1/-1),
       7,753 (all three); best-state ties 2,214 (state 0) and 698 (other);
       5,619 wrapped compares; 34 target-phase updates
     - 0.13

The RTL instantiates a kit clock-gate cell and the kit SRAM macros. We build
the bench with the models in tests/models, as the sign-off bench does, and
with ``FUNCTIONAL`` and an empty ``UNIT_DELAY`` defined. All twelve runs
together take about 5 s of simulation and the check about 35 s with its build.

From a random initial state (``--x-initial unique``) the runs pass from all
ones and from seed 3. From seeds 4 and 6 some predictor registers keep their
start value through the reset: ``PRED`` 0x30E to 0x31D with seed 6, and
more with seed 4, read nonzero after it, and eight of the twelve runs fail.
The earlier bench fails the same way from these seeds, so the fault lies in
the RTL and is open.

The sign-off mutation check (``signoff run signoff/rxdsp.toml --only
mutants``) with all twelve runs catches 30 of 30 drawn mutants and 20 of 20 in
control logic; one of each was proved equivalent and one set aside.

Every check was seen to fail once. We used a stand-in model of the block with
faults switched in, corrupted copies of the cases, the faults of the sign-off
mutation check replayed against the bench, and, for the tie-breaks, a
prototype of the trellis reference with the fault switched in:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - one expected bit flipped in a case
     - bit-exact comparison
   * - decisions one cycle late
     - bit-exact comparison
   * - symbol file shifted by one
     - latency figure (79)
   * - 4% symbol errors
     - error rate in adapt_reset
   * - ``rx_valid`` one edge late, or not cleared by the reset
     - valid-flag and reset checks
   * - timing estimate biased by 400
     - ted mean bound
   * - offset 3981 not clamped, wrong reset value, address bit 11 ignored
     - registers run
   * - slide lost at decimation 7, enables swapped
     - registers run
   * - acknowledged write repeated after a symbol-domain reset
     - resets run
   * - write data corrupted by a register-domain reset
     - resets run
   * - acknowledge dropped early, read data after a write
     - register port checks
   * - no acknowledge, a hang
     - access timeout, watchdog
   * - case writes too long, too little traffic, no code 10, no decimation,
       no window at the span ends
     - case checks
   * - acknowledge two edges early
     - register port timing, in every run with an access
   * - every write to a ``P2`` register also landing on that of branch 22
     - registers run (reverse order), ties run
   * - add-compare-select ties won by +1 before 0, or by -1 before +1; best
       state the highest number on a tie; path metrics compared without the
       wrap
     - ties run (prototype)
   * - lowest bit of the path metric of state 0 stuck at 0, a bit of the
       traceback start state stuck
     - ties run
   * - ``G2`` clamped to 32767 from 32704 up, predictor updates at every
       index despite the decimation
     - ties run, target phase
   * - one window tap wrapping at the rail
     - registers run, push into the rails
   * - one tap comparator of the slide test stuck or inverted
     - registers run, margin walk; windows2
   * - fill flag of the delay line at the wrong index
     - early
   * - low clamp of ``z`` at -2044
     - saturate

Readings and open points
------------------------

- We read "a write of 0 stores 1" for ``SLIDE_MARGIN`` as a zero margin field
  (bits 11:0), so 0xF000 also stores 1.
- The specification defines ``x(k) = t(k) = 0`` for ``k < 0``. The resets run
  therefore drives random inputs at edges -2 and -1 as well as during the
  reset.
- Read literally, the crossing sequence in the specification (section
  Register-port crossing) keeps the forwarded request high after
  ``reg_ack``. A symbol-domain reset would then make the symbol side execute it
  again. We hold the RTL to the interface notes, under which the access is not
  repeated.
- We read "with no reset in between" in the acknowledge timing as no reset
  from six ``clk_reg`` cycles before edge 0 on. Without that margin the first
  access after a reset, which waits for a synchronizer, would fail; such
  accesses took up to 19 edges in the resets run. The early and adapt_reset
  runs make one access only, right after the reset, so they time none.
- The bench cannot see whether an identical write was made once or twice. Only
  the stored value is checked, and reload timing is covered only through the
  bit-exact comparison.
- Final window offsets are not in the case files. The windows run checks only
  the span and that both ends are reached; windows2 checks only the span.
- The early run holds the case to the latency figure with 90% matches over
  the second half of its 6,000 indices, which the case meets with no errors.
  A shorter early case may not converge in time.
- The ties run compares the windows at zero only, and adaptation only for the
  targets and predictors. FFE taps, targets and predictors are not pushed into
  their rails: without an echo to chase, adaptation pulls a coefficient at a
  rail back in. Saturation of the targets and predictors shows only through the
  exact comparison of the target phase.
- The scan ports are not exercised (``scan_en``, ``test_mode`` and ``scan_in``
  are 0), and ``scan_out`` is not checked, because the stitched netlist drives
  it.
- Power (clock-gate activity) is not measured by the bench.
