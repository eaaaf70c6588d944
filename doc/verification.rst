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

We count symbol edges as the specification does. The first ``clk_sym`` edge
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
- each access is acknowledged within 64 ``clk_reg`` cycles, or within 400
  when it is held through a symbol-domain reset.

A run stops at 50 errors. A watchdog counts ``clk_sym`` edges and ends a run
that hangs (200,000 edges for ``registers``, 80,000 for ``resets``, 196,608 for
the others).

Case files
----------

A case is read from ``tests/cases/NAME.stim.hex``, ``NAME.sym.hex`` and
``NAME.cfg.hex`` with ``$readmemh``, relative to the project root. The bench
finds the case length from the stimulus file and checks the format: bits 31:28
are 0, samples and symbols are 0 before index 2048 (K0), and the symbol file is
as long as the stimulus.

The register writes of a case are made right after the reset. The model
applies them at index 0. This is exact only if they end at least 200 edges
before K0, so a later end fails the run. Each written register is then read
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
     - bit-exact at each index, throughput, latency
   * - ``+test=adapt_reset``
     - adapt_reset
     - bit-exact from the reset values, latency, error rate in the last
       quarter of the traffic at most 1%
   * - ``+test=registers``
     - none
     - register map, reset values, adaptation enables, window slide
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
     - bit-exact, latency, mean of ``ted_err`` at lock

``+case=NAME`` runs a test on another case, and ``+seed=N`` changes the
bench's random sequence (default 1). The sign-off bench appends
``+period_ns=9.615`` to each run.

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
- set all units to decimation exponent 7 with adaptation on, write each
  coefficient (dense taps sampled) with a distinct pattern, including 0x8000,
  0x7FFF and 0xFFFF, and read all of them back,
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
- turn adaptation off under random traffic. The written coefficients,
  offsets and control registers must hold, and tap 2 does not move,
- turn on the FFE alone under random traffic. At least one FFE tap must move
  and no sampled coefficient of another unit. Then all units but the FFE,
  where each of those units must move and the FFE must not.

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
still come from the access made before the reset, so we accept the pre-reset
result in that window. A later acknowledge during the reset fails.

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
     - all case runs but resets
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

Results
-------

Against the RTL and the cases in the tree, all runs pass in both simulators.
The times are Verilator's, on one thread, after a build of about a minute.

.. list-table::
   :header-rows: 1

   * - run
     - edges compared
     - figures
     - time (s)
   * - workload
     - 14,336
     - 1.0000 symbols per cycle, latency 80, no symbol errors
     - 0.45
   * - adapt_reset
     - 22,048
     - latency 80, no symbol errors
     - 0.54
   * - registers
     - none
     - DENSE_COUNT 128
     - 1.13
   * - resets
     - 11,825
     -
     - 0.29
   * - windows
     - 22,048
     - latency 80, final offsets 16, 3980, 1491, 1506
     - 0.53
   * - code10
     - 10,240
     - latency 80, 415 code-10 symbols
     - 0.25
   * - decimated
     - 14,336
     - latency 80
     - 0.27
   * - ted
     - 14,336
     - mean 0.38, sigma 20.67 (bound 2.58)
     - 0.36

The RTL instantiates a kit clock-gate cell and the kit SRAM macros. The bench is
built with the kit's functional cell models (``FUNCTIONAL`` and an empty
``UNIT_DELAY`` defined) and the macros' Verilog models. Those SRAM models
print each access, which gives 10 to 60 MB of log for each run. All eight runs
together take about 4 s. The registers, resets and workload runs also pass
from two random initial states and from all ones (``--x-initial unique``).

Every check was seen to fail once. We used a stand-in model of the block with
faults switched in, and corrupted copies of the cases:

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
- The bench cannot see whether an identical write was made once or twice. Only
  the stored value is checked, and reload timing is covered only through the
  bit-exact comparison.
- Final window offsets are not in the case files. The windows run checks only
  the span and that both ends are reached.
- The scan ports are not exercised (``scan_en``, ``test_mode`` and ``scan_in``
  are 0), and ``scan_out`` is not checked, because the stitched netlist drives
  it.
- Power (clock-gate activity) is not measured by the bench.
