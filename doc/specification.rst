QUABBIN-RXDSP specification
===========================

QUABBIN-RXDSP is the receive DSP of a long-reach PAM3 industrial Ethernet PHY.
It takes one 10-bit ADC sample per symbol clock, removes the echo of the local
transmitter, detects the symbol with a nine-state noise-predictive Viterbi
detector and hands one decided symbol per cycle to the PCS. It also returns a
timing-error estimate to the clock-recovery loop in the AFE. The block is
hardened as one flat level, ``rxdsp``, on sky130hd with nine kit SRAMs, at
104 MHz (9.615 ns) at ss_100C_1v60 under the long-life grade (15 years at
100 C junction).

The RTL is frozen at ``DENSE_TAPS`` = 64, which synthesizes to 102,026
cells (9,422 registers). A change to the RTL after the freeze needs a reason
from a report, a review or a failing test, written in its commit.

This document is the plan of record. Ports and registers are specified in the
interface notes (doc/interface.rst). The reference model in model/ follows
this text bit for bit, and the testbench checks the RTL against it.

Data flow
---------

The sample path is a chain of units, one module each.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input and FFE
     - ``rxdsp_ffe``
     - 16-tap FIR on the ADC sample
   * - dense canceller
     - ``rxdsp_echo_dense``
     - ``DENSE_TAPS`` taps on the transmit symbols, pipelined adder tree
   * - floating windows
     - ``rxdsp_echo_window`` (4 instances)
     - 16 taps each at a programmable offset, fed from an own history SRAM
   * - sum node
     - ``rxdsp_sum``
     - FFE output less both echo estimates, gives ``z``
   * - detector
     - ``rxdsp_detector``
     - branch-metric precompute and add-compare-select, 9 states, 27
       per-branch two-tap noise predictors
   * - traceback
     - ``rxdsp_traceback``
     - four survivor banks, two traceback pointers, output reorder
   * - adaptation
     - ``rxdsp_adapt``
     - delay line, error from final decisions, error-sign broadcast, target
       and predictor LMS
   * - timing error
     - ``rxdsp_ted``
     - Mueller-Muller estimate against the target
   * - register interface
     - ``rxdsp_regs``
     - request/acknowledge port on ``clk_reg``, crossing, coefficient access

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``rxdsp_sram_256x32``, ``rxdsp_sram_1024x8``, ``rxdsp_clock_gate``,
``rxdsp_sync`` and ``rxdsp_reset_sync``.

Notation
--------

All arithmetic is on two's-complement integers. ``>>>`` is an arithmetic
shift right (floor division by a power of two). ``sat_n(v)`` clamps ``v`` to
``[-2^(n-1), 2^(n-1)-1]``. ``sgn(v)`` is +1, 0 or -1 for positive, zero and
negative ``v``.

PAM3 symbols are coded 00 for 0, 01 for +1 and 11 for -1. The code 10 is not
a symbol and is taken as 0 wherever it is received.

Time is counted in symbol-clock rising edges. The index ``k`` of a sample is
defined by the edge at which ``adc_data`` is captured: ``x(k)`` is the value
of ``adc_data`` at edge ``k``, and ``t(k)`` is the value of ``tx_sym`` at the
same edge. Edge 0 is the second rising edge of ``clk_sym`` after the edge at
which the reset synchronizer first samples ``rst_sym_n`` high (the two
synchronizer stages take edges -2 and -1). In test mode edge 0 is the first
rising edge of ``clk_sym`` after ``rst_sym_n`` rises. All signals before
index 0 are zero: ``x(k) = t(k) = z(k) = a(k) = 0`` for ``k < 0``. "After
edge ``e``" means the value a register holds between edges ``e`` and ``e + 1``.

Every adapted coefficient is a 16-bit signed register ``R``. The datapath
uses its top ``W`` bits, ``R >>> (16 - W)``.

.. list-table::
   :header-rows: 1

   * - coefficient
     - count
     - used width W
     - used value
     - reset
   * - FFE tap ``F_i``
     - 16
     - 12
     - ``R >>> 4``
     - tap 3: 8192, others 0
   * - dense tap ``C_j``
     - ``DENSE_TAPS``
     - 12
     - ``R >>> 4``
     - 0
   * - window tap ``V_wj``
     - 4 x 16
     - 12
     - ``R >>> 4``
     - 0
   * - target ``G1``, ``G2``
     - 2
     - 10
     - ``R >>> 6``
     - 0
   * - predictor ``P1_b``, ``P2_b``
     - 27 x 2
     - 5
     - ``R >>> 11``
     - 0

Symbol-domain pipeline
----------------------

FFE
~~~

``y(k) = (sum over i = 0..15 of F_i * x(k - i)) >>> 8``, with each ``F_i``
as held after edge ``k``. Tap 3 is the main tap, so ``y(k)`` carries symbol
``k - 3``. Tap 2 is the first precursor; it is never adapted and keeps its
reset or written value, so that the equalizer does not trade phase with the
clock-recovery loop.

Echo estimates
~~~~~~~~~~~~~~

``ED(k) = sum over j = 0..DENSE_TAPS-1 of C_j * t(k - j)``, with ``C_j`` as
held after edge ``k``. Each product is ``+C``, 0 or ``-C``.

Window ``w`` (0 to 3) has an offset ``off_w``. Its estimate is
``EW_w(k) = sum over j = 0..15 of V_wj * t(k - off_w - j)``, with ``V`` and
``off_w`` as held after edge ``k``, and ``EW_w(k) = 0`` while the window
reloads (below). ``EW(k)`` is the sum of the four.

Sum node
~~~~~~~~

``z(k) = sat_12(y(k) - ED(k) - EW(k))``. The scale of ``z`` is 256 for a
symbol amplitude of 1.

Detector
~~~~~~~~

The target is ``1 + g1 D + g2 D^2`` with ``g1 = G1 / 256`` and
``g2 = G2 / 256``. The detector works at reduced precision:

- ``zd(k) = z(k) >>> 4`` (8 bits, 16 for a symbol amplitude of 1),
- ``gd1 = G1 >>> 4`` and ``gd2 = G2 >>> 4`` (6 bits),
- ``p1_b = P1_b`` and ``p2_b = P2_b`` used values (5 bits, 16 for 1.0).

The state at time ``n`` is ``s = (a(n), a(n-1))``, numbered
``3 c(a(n)) + c(a(n-1))`` with ``c(0) = 0``, ``c(+1) = 1``, ``c(-1) = 2``.
A branch is ``(a(n), a(n-1), a(n-2))``, numbered
``b = 9 c(a(n)) + 3 c(a(n-1)) + c(a(n-2))``; it leaves state
``(a(n-1), a(n-2))`` and enters ``(a(n), a(n-1))``.

For a hypothesis ``a(n)`` to ``a(n-4)`` the error terms are

``ed(m) = zd(m) - (16 a(m) + gd1 a(m-1) + gd2 a(m-2))`` for ``m = n, n-1, n-2``

and the predicted residual of branch ``b`` is

``r = 16 ed(n) - p1_b ed(n-1) - p2_b ed(n-2)``.

The branch metric is ``u^2`` with ``u = min(|r| >>> 3, 63)``, an unsigned
value of at most 3969. ``a(n-3)`` comes from the survivor of the start state
(decided one cycle earlier) and ``a(n-4)`` from the survivor of its
predecessor (decided two cycles earlier), so each branch's predictor is fed
from its own survivor's noise history.

All coefficients in the metrics for time ``n`` are taken as held after edge
``n + 5``. The metric depends on the decisions only through ``a(n-3)`` and
``a(n-4)``, so it is precomputed for all nine pairs in three decision-free
stages. Note that ``-p2 ed(n-2)`` contains ``+p2 gd2 a(n-4)``: written as
``r = X + c a(n-4)`` with ``c = p2_b gd2``, the sign of ``c`` is positive.
The second precompute stage forms ``X`` for the 81 combinations of branch
and ``a(n-3)``. The third selects, for each of them, the ``a(n-4)`` of the
predecessor state ``(a(n-2), a(n-3))`` from its registered decision, adds
``c a(n-4)`` and squares, which leaves 81 metrics. Where ``|X|`` is 1024 or
more the metric is 3969 whatever ``a(n-4)`` is, so ``X`` is carried in 11
bits.

The add-compare-select for time ``n`` then selects, for each branch, the
metric of the ``a(n-3)`` that the start state's previous decision gives, adds
it to the start state's path metric and keeps, for each state, the smallest
of its three candidates. Path metrics are 16-bit unsigned and wrap; ``A`` is
smaller than ``B`` when ``(A - B) mod 2^16 >= 2^15``. The spread of the nine
path metrics stays below 2 x 3969, so the comparison is exact without
normalization. On equal sums the candidate with ``a(n-2) = 0`` wins, then
``+1``, then ``-1``. The decision of each state is the PAM3 code of the
``a(n-2)`` it kept, 18 bits in all. Path metrics and decisions reset to 0
and are held at 0 for the times before 0, so the trellis starts at time 0
from equal path metrics.

The loop is a 3:1 select, an add, a three-way compare and a select, and
closes in one cycle. Expected delay is about 8.4 ns at the slow corner with
the aging derate, against 9.3 ns available.

The best state at time ``n`` is the state of smallest path metric, the lowest
number on a tie.

Traceback
~~~~~~~~~

Times are grouped in blocks of 16; block ``p`` holds ``n = 16p`` to
``16p + 15`` and is written to survivor bank ``p mod 4``. Traceback starting
at period ``q`` begins in the best state at time ``16q - 1``, traces block
``q - 1`` back (merge) and then traces block ``q - 2`` back while emitting
its symbols (decode). Tracing from state ``s_m = (a(m), a(m-1))`` reads the
decision ``d(m)`` of that state, which gives ``a(m-2)`` and the state
``s_(m-1)``; the symbol emitted for time ``m`` is ``a(m)``, the first element
of ``s_m``. Each pointer reads one bank per cycle. Two pointers run at once,
so in every cycle one bank is written, two are read and one is idle. A bank
never sees two accesses in one cycle.

The symbols of a block come out in reverse order and are reversed by a
16-entry LIFO (two of them, one filling while the other empties). The decided
symbol for detector time ``n`` leaves on ``rx_sym`` at edge ``n + 77`` and is
written ``ahat(n)`` below.

Blocks before time 0 hold no decisions. Their traceback is still run, but
``rx_valid`` is low and ``rx_sym`` is 00 until the output of time 0.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - result for index n
     - register updated at edge
   * - ``x(n)``, ``t(n)`` input registers
     - ``n``
   * - FFE products and adder tree, dense and window trees (3 stages)
     - ``n + 3``
   * - echo subtraction (2 stages), ``z(n)``
     - ``n + 5``
   * - branch-metric precompute (3 stages)
     - ``n + 8``
   * - add-compare-select, decisions ``d(n)``
     - ``n + 9``
   * - best-state search (2 stages)
     - ``n + 11``
   * - survivor write captured by the SRAM
     - ``n + 12``
   * - timing-error output ``ted_err``
     - ``n + 14``
   * - decided symbol on ``rx_sym``
     - ``n + 77``
   * - coefficient updates from the error at ``n``
     - ``n + 81``

The traceback for period ``q`` starts its first read (time ``16q - 1``) at
edge ``16q + 12``, merges for 16 reads, decodes for 16 more, and the last
symbol of a block enters the LIFO at edge ``16q + 44``. The LIFO empties
from edge ``16q + 45``, which gives the 77 edges above.

The latency from sample in to decided symbol out is 80 cycles, exactly and
always: the symbol whose main cursor is on ``adc_data`` at edge ``k`` is on
``rx_sym`` after edge ``k + 80`` (3 cycles of FFE precursor and 77 of
pipeline). The PCS and time stamping may rely on this figure; the
requirement is at most 96 and fixed. ``rx_valid`` rises after edge 77 and
then stays high until the next symbol-domain reset, one decided symbol per
cycle.

Adaptation
----------

Error and broadcast
~~~~~~~~~~~~~~~~~~~

Final decisions arrive 77 cycles after their ``z``. The delay line (the
256x32 SRAM ``u_delay``) holds ``z``, the sign of the ADC sample and the
transmit symbol of every index, and returns them aligned with ``ahat``.

For update index ``m`` the error is

``ef(m) = z(m) - (256 ahat(m) + G1 ahat(m-1) + G2 ahat(m-2))``

with ``G1`` and ``G2`` as held after edge ``m + 77``. Its sign
``sgn(ef(m))`` is registered at edge ``m + 78`` and broadcast through two
register stages (1 to 16 to every tap group). The coefficient updates of
index ``m`` take effect at edge ``m + 81`` and are added to the values held
after edge ``m + 80``.

No update is made for ``m < 0``. Data from before index 0 reads as 0 and so
gives no update either: the delay line and the histories each have a fill
flag that returns 0 for words not written since the symbol-domain reset.

Updates
~~~~~~~

Each unit has an enable, a step exponent ``step`` (the step is
``mu = 2^step``) and a decimation exponent ``dec`` (0 to 7). Its update for
index ``m`` is made when the unit is enabled and ``m mod 2^dec = 0``, so a
unit adapts once every 1 to 128 symbols. Every update saturates the 16-bit
register at -32768 and 32767. Enable, step and decimation are taken as held
after edge ``m + 80``, so all fields of a configuration write at edge ``W``
act together on every update from edge ``W + 1`` on. The auto-slide enables
of ``ADAPT_CTRL`` act on the slide checks in the same way.
Start-up from the reset settings is promised only on a line whose eye is open
before adaptation.

.. list-table::
   :header-rows: 1

   * - unit
     - update at edge m + 81
   * - FFE, tap ``i`` other than 2
     - ``R_i := R_i - mu sgn(ef(m)) sgn(x(m - i))``
   * - dense, tap ``j``
     - ``R_j := R_j + mu sgn(ef(m)) t(m - j)``
   * - window ``w``, tap ``j``
     - ``R_wj := R_wj + mu sgn(ef(m)) t(m - off_w - j)``
   * - target
     - ``G1 := G1 + mu sgn(ef(m)) ahat(m-1)``, ``G2 := G2 + mu sgn(ef(m)) ahat(m-2)``
   * - predictors of branch ``b``
     - ``P1_b := P1_b + mu sgn(rp(m)) sgn(eh(m-1))``,
       ``P2_b := P2_b + mu sgn(rp(m)) sgn(eh(m-2))``

The target and predictor rows act on the 16-bit registers.
The predictor update uses only branch ``b = (ahat(m), ahat(m-1), ahat(m-2))``.
Its error terms are those of the detector, formed on the final decisions:
``eh(i) = zd(i) - (16 ahat(i) + gd1 ahat(i-1) + gd2 ahat(i-2))`` and
``rp(m) = 16 eh(m) - p1_b eh(m-1) - p2_b eh(m-2)``, with all coefficients as
held after edge ``m + 77``.

Clock gates
~~~~~~~~~~~

Coefficients are grouped 16 to a clock gate: the FFE taps, each 16 dense
taps, each window's taps, and the 56 target and predictor registers in four
groups. A group's gate opens in a cycle when an update of its unit is due,
when the register port writes a coefficient of the group, or when its window
slides or has its offset written. A write or a slide is therefore never lost
behind a closed gate, with adaptation off or decimated by 128. Gates are open
while ``scan_en`` is high.

Window offsets and auto-slide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets are written through the register port and clamped to 16 to 3980.
The lower end leaves time to write a symbol into the history and read it
back. At the upper end the oldest read, ``t(m - off - 15)`` at edge
``m + 81``, is 4076 symbols old, 20 inside the 4096 that the history holds,
which covers the four-symbol write packing and the read pipeline.

A slide or an offset write at edge ``E`` starts a reload of that window. The
window's estimate is 0 for ``z(k)`` with ``k = E`` to ``E + 15``, and its
updates (and slide checks) are held at edges ``E + 1`` to ``E + 128``, so
that both its filter and its update data are refilled at the new offset
before they are used. An update due at edge ``E`` itself is made, with the
data of the old offset.

With auto-slide on, a window is checked at each edge at which its update is
due. Let ``M`` be the slide margin and ``N`` the slide hold, both registers.
The window slides instead of updating when at least ``N`` updates have been
made since its last slide, offset write or reset, and one end tap's
magnitude exceeds every other tap's magnitude by at least ``M``:

- ``|V_w0| >= |V_wj| + M`` for all ``j > 0``: the window moves one symbol
  newer, ``off_w := off_w - 1``, ``V_wj := V_w(j-1)`` for ``j > 0`` and
  ``V_w0 := 0``,
- ``|V_w15| >= |V_wj| + M`` for all ``j < 15``: the window moves one symbol
  older, ``off_w := off_w + 1``, ``V_wj := V_w(j+1)`` for ``j < 15`` and
  ``V_w15 := 0``.

It does not slide past either end of the span. The margin is at least 1 (a
write of 0 stores 1), so a window of equal taps, such as the all-zero window
after a reset, never slides. A register write to a window's offset or to any
of its taps in the edge of a slide takes priority, and the slide is then not
made at all at that edge, with offset, taps and data unshifted; it can be
made at a later due edge.

A register write to a coefficient wins over the LMS update of that same
coefficient in the same edge; the other coefficients of the unit update as
usual.

Timing-error estimate
---------------------

The estimate is formed against the target, because the plain Mueller-Muller
form averages to a multiple of ``g1`` at lock and would pull the AFE's phase.
With ``(a, a1)`` the best state at time ``n`` and ``a2`` its decision,
``yt(n) = 256 a + G1 a1 + G2 a2`` (``G`` as held after edge ``n + 11``) and

``ted_err = sat_12((z(n) yt(n-1) - z(n-1) yt(n)) >>> 8)``

leaves at edge ``n + 14``. ``ted_valid`` is high with it for ``n >= 1``. Its
mean is near zero at lock on the generated channels.

Resets and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - notes
   * - ``clk_sym``
     - ``clk_sym``
     - 9.615 ns (func), 40 ns (shift)
     - enters at the southwest corner
   * - ``clk_reg``
     - ``clk_reg``
     - 40 ns
     - asynchronous to ``clk_sym``, east edge

Uncertainty is 0.29 ns for setup and 0.05 ns for hold on both clocks in both
modes.

Resets are ``rst_sym_n`` and ``rst_reg_n``, active low, asserted
asynchronously and released through a two-flop reset synchronizer in each
domain. In test mode (``test_mode`` high) the flops' asynchronous resets come
straight from the reset pins.

A symbol-domain reset alone:

- returns every coefficient, offset and configuration register to its reset
  value, empties the pipeline, clears the fill flags and the index counter,
- holds ``rx_valid`` and ``ted_valid`` low, with ``rx_sym`` and ``ted_err``
  at 0, and ignores ``tx_sym`` and ``adc_data``,
- leaves the register domain running. A register request that is pending or
  arrives during the reset is held unacknowledged and is carried out exactly
  once after the reset ends, and its acknowledge comes from that execution.

A register-domain reset alone:

- returns the handshake to idle, drops ``reg_ack`` and the forwarded
  request, and ignores ``reg_req`` while it is asserted, so no transfer is
  accepted,
- leaves the symbol domain running, with its coefficients unchanged except by
  an access already forwarded: an access whose request has reached the
  symbol domain completes there exactly as it was forwarded, and any other
  never starts. No write is made with an address or data other than those of
  the request.

``rx_valid`` rises 77 edges after index 0, a fixed number of cycles after
``rst_sym_n`` is released.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

Every register-port input is captured in a ``clk_reg`` flop at the east
edge, and ``reg_ack`` and ``reg_rdata`` come straight from ``clk_reg`` flops.
The sequence of one access is:

1. The register side sees the captured ``reg_req`` high while it is idle, the
   symbol domain is out of reset (its ``alive`` flag, synchronized, is high)
   and the returned completion is low. It loads the held address, direction
   and write data (registers without reset) and raises the forwarded request.
2. The symbol side synchronizes the forwarded request. At the first edge
   that sees it high with its completion low, it registers the address and
   data, and at the next edge it makes the access: a write stores the data,
   a read captures the value held before that edge. It then raises its
   completion, which it holds with the read data until the forwarded request
   falls.
3. The register side synchronizes the completion, captures the read data and
   checks for four more ``clk_reg`` cycles that the completion and the
   ``alive`` flag stay high. If they do, it raises ``reg_ack`` and drops the
   forwarded request. Otherwise it keeps the forwarded request high and
   waits, so that the symbol side makes the access once more after its reset
   and the acknowledge comes from that execution.
4. ``reg_ack`` stays high, whatever the symbol domain does, until the
   captured ``reg_req`` falls. The register side then drops ``reg_ack`` and
   waits for the completion to fall before it takes the next request. The
   forwarded request fell with the acknowledge, so an acknowledged request is
   never made again.

The ``alive`` flag is cleared asynchronously by the symbol-domain reset and
set by the first edge after it, so a completion or read data cleared by a
reset is never acknowledged, even when it was already in the synchronizer.
A symbol-domain reset that starts less than two ``clk_reg`` periods before
the ``clk_reg`` edge that raises ``reg_ack`` is not seen by the check,
whatever its length, because the completion and the alive flag reach the
register side through two flops. The access was then made and its data
captured before the reset, so the acknowledge is right for a read, and a
written coefficient is returned to its reset value by the reset that follows.
The buses cross flop to flop as held data, qualified by the synchronized
levels, and each crossing path is bounded to one symbol period.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis)
     - 104 MHz and 25 MHz
   * - ``shift``
     - 1 (case analysis)
     - timed input
     - both 25 MHz

Only ``test_mode`` is held constant in the shift mode. ``scan_en`` switches
between shift and capture there, so it is timed as a ``clk_sym`` input with
its own budget and reaches the flops through a buffered tree. The shift mode
therefore covers shift and capture at 25 MHz.

Full scan uses eight balanced chains, stitched by placement after the first
global placement. Flops are swapped for sky130_fd_sc_hd__sdfrtp and sdfxtp
after the floorplan. A chain crosses between clock domains only through a
lockup latch, and no chain ends on a synchronizer's first stage. Clock gates
(sky130_fd_sc_hd__sdlclkp) are open while ``scan_en`` is high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
     - access
   * - ``u_survivor[0..3]``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - decisions, 18 of 32 bits
     - port 0 only, one access per cycle
   * - ``u_history`` in each window
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - transmit symbols, four to a byte, 4096 symbols
     - port 0 only, four slots: write, filter read, update read, reload read
   * - ``u_delay``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``z``, sample sign, transmit symbol
     - port 0 writes, port 1 reads

The SRAMs capture their inputs at the rising edge and give read data after
the falling edge, so logic fed from ``dout`` has half a cycle. The kit has
typical-corner Liberty only. Their timing is derated by 10% at every corner
(with the aging factor at the slow corner, below), and every figure that
rests on it is an estimate. The kit limits the transition at their address
and mask pins to 0.04 ns, the end of its characterized tables. No buffer meets
that limit at ss, so the block holds these pins to its data limit of 0.75 ns,
and sign-off lists them as a macro-pin exception (Grade set-up, below).

Grade set-up
------------

A script (flow/grade_setup.tcl) builds the grade set-up from the installed
kit at build time, into build/grade/. It only tightens the kit.

- An SDC fragment: late cell derate 1.05 x 1.08 = 1.134 at the slow corner
  (OCV and aging), 1.05 late and 0.95 early elsewhere and on nets; instance
  derates on the nine SRAMs of 1.10 x 1.08 = 1.188 late at the slow corner
  and 1.10 late and 0.90 early elsewhere. An instance derate replaces the
  design's, so the SRAMs carry the aging factor themselves.
- ``set_max_transition`` 0.75 ns on the design and 0.40 ns on clock paths.
- Run-time copies of the kit's Liberty with those transition limits where
  the kit's are looser. The SRAM copies keep the kit's 0.04 ns on the
  address and mask pins.
- Copies of the SRAM LEF with a gate area of 0.06 um2 on every input pin.
- The clock-trunk non-default rule: double width and double spacing on met4
  and met5.

Synthesis and layout read a copy of their own of the SRAM Liberty, which a
rule of the Makefile makes from the grade's. In it the address and mask pins
take the data limit of 0.75 ns, the limit that sign-off's macro-pin
exception holds them to. Without it, repair would buffer every address and
mask net towards a limit that no buffer reaches at ss.

Two of the project's own checks read the routed layout: the worst
transition per net class at each corner, and every clock-trunk wire on met4
or met5 at double width.

SRAM address pins
~~~~~~~~~~~~~~~~~

The table gives the slower edge that the kit's strongest buffers and
inverters give into one SRAM address pin, from the cells' own Liberty
tables. The load is the pin's 6.89 fF and 10 um of met2 (1.4 fF). The input
transition is 0.01 ns, the smallest of the tables, or 0.10 ns. The figures
come from flow/sram_slew.py, and both SRAMs give the same.

.. list-table::
   :header-rows: 1

   * - corner
     - buf_16
     - clkbuf_16
     - inv_16
     - clkinv_16
   * - ss_100C_1v60
     - 0.048 / 0.048 ns
     - 0.053 / 0.053 ns
     - 0.032 / 0.038 ns
     - 0.025 / 0.033 ns
   * - tt_025C_1v80
     - 0.031 / 0.031 ns
     - 0.032 / 0.032 ns
     - 0.021 / 0.033 ns
     - 0.016 / 0.030 ns
   * - ff_n40C_1v95
     - 0.024 / 0.025 ns
     - 0.024 / 0.025 ns
     - 0.016 / 0.029 ns
     - 0.013 / 0.026 ns

At ss no buffer meets 0.04 ns, whatever its input, because its own output
stage sets the edge. A 16x inverter meets it at ss only beside the pin and
with an input transition of about 0.1 ns or less, which takes a driver of
two stages at each of the 184 address and mask pins of the nine SRAMs. The
claim of the sign-off exception that no cell meets the limit therefore holds
for buffers at ss, not for every cell. At tt and ff the strongest buffers
meet it.

The limit is also the end of the SRAM's characterized range (0.00125 to
0.04 ns), and its setup and hold values are the same over the whole table,
so timing beyond it takes those values. On run H's layout, 74 of the 184
pins are over 0.04 ns at ss by sign-off's extraction, the worst at 0.378 ns.

SRAM input gate area
~~~~~~~~~~~~~~~~~~~~

The kit's SRAM LEF gives no gate area on any pin, so an antenna check would
count no gate at an SRAM input and pass the wire to it. The grade's LEF
copies give each input pin 0.06 um2. The value has no source in the kit. The
kit's transistor netlist of each SRAM shows what lies behind its inputs, and
flow/sram_gate_area.py follows every input pin through the hierarchy to the
transistor gates:

.. list-table::
   :header-rows: 1

   * - pins
     - behind the pin
     - gate area
   * - ``din0``, ``addr0``, ``addr1``, ``wmask0``, ``csb0``, ``csb1``,
       ``web0``
     - the D input of an input flop, an nfet of 1 x 0.15 um and a pfet of
       3 x 0.15 um
     - 0.600 um2
   * - ``clk0``, ``clk1``
     - the first stage of the clock buffer in the control logic
     - 0.222 um2

Both SRAMs give the same values. The 0.06 um2 is 27% of the least of them
and 10% of the value at the data and address pins, so the antenna ratios
computed on nets into SRAM inputs are 3.7 to 10 times the real ones, and
the repair on those nets errs on the safe side. For scale, the smallest
input of the cell library has 0.126 um2. The check cannot see the SRAM's
own metal between its pin and the gate, because the kit's LEF gives no
partial metal area, so that part rests on the macro's own design.

Floorplan
---------

The outline is sized from the synthesized netlist at every run of the
floorplan stage, for a starting utilization of 56%, which is
(cell area + SRAM area) / core area. The first synthesis at 64 dense taps
gives 0.865 mm2 of cells and 1.767 mm2 of SRAM, so the core is 4.70 mm2.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2778.6 x 1852.4 um, 3:2, long side east-west
   * - core
     - 2695.6 x 1743.5 um, 641 rows of 2.72 um
   * - ring margin
     - about 30 um west, east and north; 78.9 um south, which puts the
       histories' top edges on the SRAM pin grid
   * - SRAM halo
     - 5 um

The SRAMs sit in two rows along the north and south core edges, each
turned so that the port it is read through faces the core. Read data have
half a cycle and a 27.6 fF pin limit, which a wire around the macro breaks.

- North row, west to east: ``u_delay`` (MX, read port 1 facing south), then
  ``u_survivor[0]`` to ``[3]`` (R0, port 0 facing south), spread evenly over
  the core width with channels of about 70 um. The survivor banks are flush
  with the north core edge. The delay line stands 20.7 um (three steps of
  the 6.9 um pin grid) inside the north and west core edges: mirrored, it
  has its write port's address and controls on its west edge and its write
  data and mask on its north edge, and flush with the corner those wires ran
  along the supply ring with no row within reach, where the antenna repair
  could place no diode (worst ratio 1670 against 400 in the first whole
  sign-off run). The rows around it take the diodes.
- South row: the four histories (MX, port 0 facing north), packed from the
  east edge with channels of at least 40 um, leaving the west 600 um free.

The southwest corner holds the ADC input, the FFE, the sum node and the
timing-error unit, under the delay line. The detector and the dense
canceller fill the centre band, the windows sit above their histories and
the traceback under the survivor banks. Every channel between SRAMs carries
a soft placement blockage, because logic placed there crowds the routes at
the channel mouths. The top edges of all nine SRAMs lie about 0.8 um above a
multiple of 6.9 um, where their pins route cleanly.

Pins follow the port table of the interface notes. Signal pins are on met2
and met4 on the north and south edges and on met3 on the east and west
edges. The clock pins are on met5, so that the trunk rule holds from the pin.

Power grid
----------

The block has one supply pair, VPWR and VGND, and the SRAMs' vccd1 and
vssd1 join them. Each rail carries about 95 mA: 40 mA for the nine SRAMs at
8 mW each and about 55 mA for the logic. The static drop from the supply
pins to any cell must stay within 36 mV (2% of 1.8 V), the ring included.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one net (um)
   * - met1
     - follow-pin rails
     - 0.48
     - 5.44
   * - met4
     - vertical straps, also through the SRAM channels and the southwest
       opening
     - 1.6
     - 40.48
   * - met5
     - horizontal straps, also over the SRAMs
     - 3.2
     - 69.0
   * - met4, met5
     - core ring, 1.7 um apart
     - 8.0
     -

Supply pins are met5 shapes on all four sides: at the end of every met5
strap on the east and west edges, and every 69 um over the ring on the north
and south edges. Each SRAM's met4 supply ring is joined to VPWR and VGND by
via4 wherever a met5 strap crosses it.

The current is taken as spread evenly over the core,
J = 95 mA / (2.70 mm x 1.74 mm) = 20 nA/um2. A strap fed at both ends and
loaded evenly drops most in its middle, dV = j l^2 rho / (8 w), with j the
current per um of length, l the distance between feed points, w the width
and rho the sheet resistance (met1 0.125, met4 0.047, met5 0.0285 ohm/sq).

- met5: a strap serves a band one pitch high and is fed at both die edges,
  l = 2.78 mm, so dV = 0.556 mV x P/w. Holding this to half the budget
  (18 mV) needs P/w of at most 32. The grid takes w = 3.2 um and P = 69 um, ten
  times the SRAM pin grid, which gives 12.0 mV. A strap end carries 1.9 mA,
  0.6 mA/um against the limit of 10.2 mA/um.
- met4: between two met5 straps of its net the drop is 0.014 mV. The pitch
  is set instead by the SRAM channels: at 40.48 um both nets cross every
  channel. The 1.6 um width holds a via4 array.
- met1: a rail every 5.44 um, fed every 40.48 um, drops 0.006 mV.
- Ring and pins: on the east and west edges the pins sit on the strap ends,
  so no strap current passes through the ring. On the north and south edges
  a pin every 69 um feeds at most two met4 straps (1.4 mA) through 69 um of
  8 um met5, under 0.1 mV. A ring fed from its north and south sides alone
  would carry about 18 mA over 900 um and drop about 32 mV.
- Vias: an SRAM (4.4 mA) is fed over at least six crossings per net, 0.37 mA
  per via4 cut against the limit of 2.49 mA.

The estimate totals 12.1 mV against 36 mV. The remaining margin covers the
uneven load of the SRAM rows, the dense canceller and the detector.

Clock tree
----------

``clk_sym`` enters on met5 at the southwest corner. Insertion delay must
stay within 4.5 ns and skew within 0.6 ns at every corner, both read as the
late arrival at every register and SRAM clock pin with the grade's derates,
and clock transition within 0.40 ns. Sign-off also holds register clock
pins to 150 ps at the typical corner (about 0.23 ns at the slow corner),
and port registers to within 300 ps of the mean arrival. ``clk_reg`` has its
own small tree on the east edge under the same rule.

Every net above the leaf level, the port net included, is routed on met4 or
met5 under the trunk rule of double width and spacing. The leaf level is the
last clock cell before the sinks, which is either a leaf buffer or a clock
gate that drives registers directly. Only leaf nets use met1 to met3, at the
default rule.

First plan and what it cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first plan was a pre-placed trunk and a square H-tree to sixteen
regional drivers, with the clock gates one level above the leaf buffers,
budgeted at 3.4 ns in all. It does not hold on this kit with the rule's wire. In run H the
tool's tree met the cap (3.88 ns, 0.41 ns of skew at ss) only with about
57 mm of its trunk on met1 to met3 at the default width. Held to met4 and
met5, the same tree gave 4.63 ns and 0.72 ns, and the trees built by script
gave 4.73 to 5.7 ns (run record "Clock-trunk trials", section Trials). In
those trees the H-tree levels took 1.5 to 1.9 ns against 0.9 ns planned, a
tap cell drove up to 15 loads on rule wire, and registers sat one to three
cell levels under a clock gate or a group buffer of 256, so the bottom of the
tree varied from 1.0 to 2.0 ns.

The costs measured in the trials, at ss with the derates:

.. list-table::
   :header-rows: 1

   * - item
     - cost
   * - rule wire on met5 (3.2 um wide)
     - 0.36 fF/um
   * - rule wire on met4
     - 0.16 fF/um
   * - clkinv_16
     - about 0.9 ns per pF of load
   * - a stage of 600 um of met5 rule wire
     - 0.27 ns
   * - port and first inverter
     - 0.53 ns
   * - pin to the centre of the sinks at (1257, 910) um
     - 1.6 ns

The pin, the cap and the rule are kept, and the tree is redesigned.

Structure
~~~~~~~~~

Every stage on rule wire is driven by a clkbuf_16 or clkinv_16 and loaded
with at most about 0.25 pF, which keeps it near the 0.27 ns measured above.
With the input of the next clkinv_16 (0.04 pF at ss), that load is reached
by 600 um of met5 rule wire (0.22 pF) or by 1,200 um of met4 rule wire
(0.19 pF). Where a branch point feeds two long branches, each branch gets its
own driver beside the branch point.

- The trunk runs from the pin to the centre of the register band, on met4
  north to south and met5 east to west. At its end it splits north and
  south, so that no branch doubles back in y.
- The distribution follows the band's long axis. The band is about
  2.7 x 1.0 mm, and a binary tree along it, in which every branch point
  drives exactly two children, replaces the square H-tree and reaches 16 to
  32 regional drivers.
- Below each regional driver there are exactly two cell levels, an
  intermediate buffer level and the leaf level. Every register therefore has
  the same number of cells under its regional driver.
- Gated registers hang on a clock gate that drives them directly with at
  most about 45 fF of pins and wire (8 to 10 sdfrtp registers), because
  sdlclkp_4 meets 150 ps at the typical corner only up to about 47 fF.
  Otherwise the gate drives a leaf buffer abutted to it, which keeps the net
  between them within the 2 um of pin access. Placement clones the gates to
  get there. Gates may instead be instantiated per register group in the
  RTL, if the trunk check and the clock reports give the reason.
- Ungated registers get leaf buffers of at most about 24 sinks within about
  60 um, sized for the same 150 ps. SRAM clock pins get their own leaf
  buffers, and they and the port registers are balanced to the mean arrival.
- Gated and ungated leaves hang under separate intermediate buffers, so that
  balancing can set them against each other.
- Every cell with any pin on a rule net is padded and legalized where a met4
  track free of power straps, at the rule's spacing, lies within 2 um of that
  pin. This covers inputs as well as outputs: trunk cells, regional and
  intermediate drivers, gate copies and leaf buffers.
- Balancing adds delay only at the inputs of early regional drivers or
  intermediate buffers, never by slowing the latest branch. It is checked at
  all three corners, because cell and wire delay do not scale alike.

While the tree is built, its wires are estimated with the rule's resistance
and capacitance. The clock nets are routed before the signal nets, with
stacked vias at the pins, and the trunk check is run at that point, before
the rest is routed in detail. The top of the tree (trunk, distribution and
regional drivers) is placed by a flow script from the register positions.
The tool may cluster and build the two levels below the regional drivers
within the rules above.

Budget
~~~~~~

The budget is taken from the kit's tables at the input transitions that the
stages see, at ss with the derates, on the placement estimate. The first east
branch is about 720 um long and needs a repeater. A full 0.25 pF stage fed by
a 0.26 ns edge takes about 0.38 ns rather than 0.27 ns, so the long
east-west spans are sized for sharp edges.

.. list-table::
   :header-rows: 1

   * - level
     - cells and wire
     - delay (ns)
     - arrival (ns)
   * - port and first cell
     - met5 port net, clkinv_16 beside the pin
     - 0.53
     - 0.53
   * - trunk to the band centre
     - clkinv_16 or clkbuf_16 stages on met4 and met5 to (1257, 910) um
     - 1.07
     - 1.6
   * - distribution
     - binary tree along the band to the farthest region, with a repeater
       on the first east branch
     - about 1.5
     - 3.1
   * - regional driver
     - 16 to 32 drivers, the last stage of the distribution
     - in the distribution
     - 3.1
   * - intermediate
     - one buffer level, gated and ungated leaves apart
     - 0.25
     - 3.35
   * - leaf
     - clock gate driving its registers, or leaf buffer
     - 0.55
     - 3.9
   * - routing
     - loss from the estimate to the routed tree in the trials
     - about 0.5
     - 4.4

The margin to the 4.5 ns cap is therefore about 0.1 ns, and the first routed
trial decides whether the plan holds. Routing the clock nets first is meant
to keep the routed tree close to the estimate.

The tree is built by flow/cts_designed.tcl (``set clock_tree designed`` in
the settings), and the released layout has it. Read on sign-off's
extraction of version 1.0's layout (run L), the routed tree reaches the branch point at 1.48 ns, the
outputs of the regional drivers on its latest and earliest paths at 3.17
and 2.95 ns, and its latest register at 4.153 ns
with 0.579 ns of skew at ss (2.161 and 0.267 ns at tt, 1.491 and 0.188 ns
at ff), against 3.9 ns on the estimate. The regional nets carry up to
0.34 pF rather than 0.25 pF, and the intermediate buffer and the gate copy
take about 1 ns together. The trials read on the layout tool's own
extraction, which counts about 10% more wire capacitance, gave 4.57 ns and
more; the level-by-level paths of every trial are in runs/17. On 1.0's
layout the trunk grade check found 468 short wires off the rule, at the
joins of rule branches (met4 and met5 at the default width beside a via)
and where a pin has no rule track within reach (met1 to met3). Versions
1.1 to 1.3 mended them, and on version 1.4's layout (run U) the check
finds none, with the latest register at 4.216 ns and 0.576 ns of skew at
ss (2.208 and 0.283 ns at tt, 1.519 and 0.193 ns at ff).
