Reference model and test cases
==============================

The reference model (model/rxdsp_model.py) describes ``rxdsp`` in Python, one
symbol-clock edge at a time. At each edge it first applies the coefficient
updates and register writes due at that edge, and then forms every result
whose coefficients are sampled at that edge: ``z``, the detector for time
``e - 5``, the target response for time ``e - 11``, the error for index
``e - 77`` and the timing-error estimate for time ``e - 14``. The model
therefore follows each "after edge" rule of the specification as written, and
the value it returns for an edge is the value that the block holds after that
edge. It is one class, ``RxDsp``, with numpy for the sums.

The case generator (tests/gen_cases.py) drives the model with a made-up line
and writes the files of the case contract into tests/cases/.

Coverage
--------

The model covers what the testbench sees at the symbol-domain ports:

- the FFE, the dense canceller, the four windows and the sum node, with the
  used coefficient widths, saturation and the offset clamp,
- the detector, computed from the error terms ``ed(m)`` of the specification
  with each branch fed from its own survivor, and the traceback with its
  output order,
- the error, the LMS updates of all five units with enables, step exponents
  and decimation, the window reload (estimate blanking and update hold) and
  auto-slide,
- the timing-error estimate,
- register writes to coefficients, offsets and configuration at any edge, with
  a write winning over the update of the same coefficient.

It does not model the register-port handshake and crossing, register reads,
a reset after the start, scan or the clock gates. None of these change the
data outputs.

Readings of the specification
-----------------------------

Where the specification leaves a choice we took the following readings:

- The detector starts at time 0 with path metrics and decisions at 0.
- In the timing-error estimate for time ``n``, ``yt(n - 1)`` is the value
  formed for time ``n - 1``, with ``G`` held after edge ``n + 10``.
- A window that asks to slide past an end of the span updates as usual.
- When a register write to a window meets a due slide of that window, the
  window neither slides nor updates at that edge, and its update count does
  not move.
- The update count of a window counts every update made, with a zero error
  sign included, and stops at 255.
- Enables, step exponents and decimation are taken as held before the update
  edge, so a configuration write acts on updates from the next edge on.

The first reading does not show in the outputs, because the detector settles
during the zero input before K0 (see below). Every case depends on the second.
The windows case also depends on the third and the fifth, and no case depends
on the fourth or the last.

Register writes at index 0
--------------------------

The model applies the writes of a case at index 0, while the testbench makes
them at its own pace before K0. The outputs agree only under these
conditions, which the generator keeps:

- At most 32 writes a case. An access takes up to 12 register clocks, about
  50 symbol edges, and the writes must end 200 edges before K0.
- With auto-slide on and the windows at decimation 0, the slide hold ``N`` is
  at most 150 updates. The block then reaches ``N`` updates after the last
  offset write before any tap can move.
- With zero input, the detector must reach the same state whether the writes
  come at once or one by one. The generator checks this for every case. The
  check fails, for example, for ``G1`` at 1.0, where an alternating symbol
  path has a zero metric like the all-zero path.

Regenerating the cases
----------------------

Run ``python3 tests/gen_cases.py`` from the repository. The option
``--dense-taps N`` sets ``DENSE_TAPS`` (64 by default, the value of the RTL) and ``--out DIR``
writes elsewhere. A run takes about 15 s. The generator prints one line per
case and exits with status 1 after writing all files when a case misses its
expectation. The expectations are:

- a decision error rate of at most 1e-3 after the settling time of the case,
- decisions that match the true symbols at a latency of exactly 80 edges and
  not at 79 or 81,
- in the windows case, both end windows asking to slide past the span and both
  middle windows sliding.

Channel
-------

Every case draws random PAM3 symbols for the far end and for our transmitter
from its own seed. The ADC sample is the far-end symbols through the
far-end response, plus our symbols through the echo path and the two
reflections, plus coloured noise, rounded to an integer. The far-end main
cursor of symbol ``k`` is on the sample at index ``k``. The figures are typed
in as ADC LSB per unit symbol.

.. list-table::
   :header-rows: 1

   * - part
     - figures
   * - far-end response
     - -1, -1, 120 (main cursor), 34, 13, -6, 3
   * - echo path, delays 0 to 39
     - 0, 0, 4, 15, 24, 20, 13, 8, 5, 3, then 2.5 x 0.85^i for i = 0 to 29
   * - reflection at delay 515
     - 3, 8, 5, 2
   * - reflection at delay 1027
     - -2, -6, -4, -1.5
   * - noise
     - white Gaussian of 4.0 LSB rms through 1 + 0.7 D + 0.4 D^2

The windows case replaces the echo and the reflections:

.. list-table::
   :header-rows: 1

   * - part
     - figures
   * - echo path, delays 0 to 19
     - eight zeros, then 6, 17, 26, 24, 20, 16, 12, 9, 6.5, 4.5, 3, 2
   * - reflection at delay 1500
     - 2, 5, 9, 14, 18, 15, 11, 8, 5, 3, 2
   * - reflection at delay 3992
     - 10, 7, 4, 2

A reflection at sample delay ``d`` appears in ``z`` near delay ``d + 3``,
because of the FFE main tap, so the reflections at 515 and 1027 fall into the
windows at their reset offsets of 512 and 1024. The ADC peak is 262 to 331
LSB over the cases, well inside the 10-bit range.

The two precursors are set where the timing-error estimate averages to zero
on the converged block, which is the phase at which the clock-recovery loop
would hold the sampling point. With a first precursor of +2 the mean moves to
about -4.

Step sizes
----------

With step exponents of 4 for the FFE, dense and window units, the block does
not converge. The FFE, dense and window updates are sign-sign, so every tap moves
by a full step at every update whatever the size of the error, and the
correction shows in the error only 81 edges later. At exponent 4 a dense tap
moves by one used LSB (1/256 of a symbol) per symbol, and a hundred such taps keep
an error of over 100 rms in ``z`` units, which closes the eye. The dense
canceller alone at exponent 4 fails this way even on a line without echo.

We measured the adapt_reset line from reset with the FFE, dense and window
exponents below (target 6 and predictors 8 in every row). The error rate is
taken after 6000 symbols and the rms error is that of ``z`` against the target
response of the decisions.

.. list-table::
   :header-rows: 1

   * - FFE
     - dense
     - windows
     - error rate
     - rms error
   * - 4
     - 4
     - 4
     - 0.65
     - 127
   * - 4
     - 2
     - 2
     - 1.6e-3
     - 42
   * - 2
     - 2
     - 2
     - 3.6e-4
     - 35
   * - 4
     - 1
     - 1
     - 0
     - 37
   * - 3
     - 1
     - 1
     - 0
     - 26
   * - 2
     - 1
     - 1
     - 0
     - 21

The reset values are therefore 0x0002 for ``FFE_CFG``, 0x0001 for
``DENSE_CFG`` and 0x0001 for ``WIN_CFG``, with 0x0006 for ``TARGET_CFG`` and
0x0008 for ``PRED_CFG``. Every case except adapt_reset writes the first three,
so only adapt_reset depends on their reset values. These measurements were
taken with 128 dense taps. The model takes them from
``UNIT_CFG_RESET``, which must follow the interface notes.

Cases
-----

The near-converged cases take their coefficients from a training run of
10000 symbols on the base line with the reset step exponents. They write
the 4 largest FFE taps, the 12 largest dense taps, the 3 largest taps of
windows 0 and 1, and ``G1`` and ``G2``. The rest adapt within a few hundred
symbols.

- workload: the three step exponents and the preload, all adaptation on,
  12288 symbols of traffic.
- adapt_reset: no writes, 20000 symbols.
- windows: the three step exponents, the four offsets, auto-slide on all
  windows with its margin and hold, and the FFE and target preload, 20000
  symbols on the windows line.
- code10: as workload, with code 10 on 5 % of the transmit symbols, 8192
  symbols. Our transmitter sends 0 at those places.
- decimated: all five units at decimation exponent 7, with the FFE, dense and
  target adapted and the windows and predictors not, and the preload, 12288
  symbols.

Results
-------

The figures below are from the generator at ``DENSE_TAPS`` = 64. Each case has 2048 indices of zero input before its traffic. The error rate
is counted from the settling index to the end, and the timing-error figures
are the mean and standard deviation of ``ted_err`` over the same span. For
comparison, the plain Mueller-Muller form ``z(n) a(n-1) - z(n-1) a(n)`` on the
final decisions is given at the same scale.

.. list-table::
   :header-rows: 1

   * - case
     - K
     - writes
     - settled from index
     - error rate
     - ted_err mean (std)
     - plain form mean
   * - workload
     - 14336
     - 27
     - 3048
     - 0
     - 0.36 (20.5)
     - 25.1
   * - adapt_reset
     - 22048
     - 0
     - 8048
     - 0
     - 0.47 (20.4)
     - 28.7
   * - windows
     - 22048
     - 16
     - 10048
     - 0
     - -0.45 (23.3)
     - -17.0
   * - code10
     - 10240
     - 27
     - 3048
     - 0
     - 0.25 (20.0)
     - 30.4
   * - decimated
     - 14336
     - 30
     - 3048
     - 0
     - 0.35 (16.2)
     - 31.2

In every case the decisions match the true symbols at a latency of 80 edges,
and about 66 % of them differ at 79 or 81.

The windows case writes offsets of 5, 4000, 1488 and 1510, which are stored as
16, 3980, 1488 and 1510, with auto-slide on for all four windows, a margin of
4 and a hold of 48.

.. list-table::
   :header-rows: 1

   * - window
     - offset written
     - final offset
     - slides (edge: new offset)
     - held at an end
   * - 0
     - 16
     - 16
     - none
     - 8266 times
   * - 1
     - 3980
     - 3980
     - none
     - 15718 times
   * - 2
     - 1488
     - 1491
     - 9808: 1489, 10201: 1490, 10639: 1491
     - never
   * - 3
     - 1510
     - 1506
     - 4342: 1509, 5510: 1508, 6587: 1507, 7623: 1506
     - never

Windows 2 and 3 close in on the reflection at 1500 (peak near ``z`` delay
1507) from both sides and stop where they meet. Window 0 keeps its largest tap
at the newer end and window 1 at the older end, so both ask to slide past the
span at most of their due edges and stay at the end.
