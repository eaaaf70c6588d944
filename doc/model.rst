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

For the generator, the model also keeps a record that does not feed back into
the outputs: every slide with its edge, new offset, the update count at that
edge and the lead of the end tap over the largest other tap, the slide checks
in which an end tap leads every other tap but by less than the margin, and,
for each coefficient class and for ``z`` and ``ted_err``, how often a value was
clipped at the low and at the high end.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes these readings:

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

The first reading shows in the outputs of the early case only, where traffic
starts at index 0. In the other cases the detector settles during the zero
input before K0 (see below). Every case depends on the second. The windows
case also depends on the third, both window cases depend on the fifth, and no
case depends on the fourth or the last.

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
- Nothing may move before the update of index K0 at edge K0 + 81: no
  decision before K0, no coefficient or offset other than as written, and no
  slide. The generator checks this at that edge for every case with zero
  input. A window with auto-slide on and a written end tap, for example, would
  slide during the zero input and fail it.

The early case has no writes and no zero input, and its index file gives K0 as
0. The generator refuses writes in a case with traffic from index 0.

Regenerating the cases
----------------------

Run ``python3 tests/gen_cases.py`` from the repository. The option
``--dense-taps N`` sets ``DENSE_TAPS`` (64 by default, the value of the RTL) and ``--out DIR``
writes elsewhere. The cases run in parallel, one process each, and a run
takes about 11 s. The generator prints a few lines per case (slides, clip
counts) and exits with status 1 after writing all files when a case misses its
expectation. The expectations are:

- a decision error rate of at most 1e-3 after the settling time of the case,
  except in saturate,
- decisions that match the true symbols at a latency of exactly 80 edges and
  not at 79 or 81, except in saturate,
- in the windows case, windows 0 and 1 sliding only toward the ends, at least
  four times each, and ending at offsets 16 and 3980 with further slides held
  there, and windows 2 and 3 sliding, window 2 only older and window 3 only
  newer,
- in the windows2 case, every window sliding at least twice, windows 0 and 3
  only older and windows 1 and 2 only newer, each with at least one slide
  check short of the margin,
- in the saturate case, each coefficient class (FFE, dense, window, ``G1``,
  ``G2``, ``P1``, ``P2``) clipped at least 10 times at each end, and ``z``
  clipped at each end on at least 5 % of the traffic indices.

Each check was seen to fail once: with the slide directions of the windows
case swapped, with a margin of 200 in windows2, with the reset step exponents
in saturate, with a write in the early case, with a written end tap on a
sliding window and with ``G1`` at 1.0.

Channel
-------

Every case draws random PAM3 symbols for the far end and for the local transmitter
from its own seed. The ADC sample is the far-end symbols through the
far-end response, plus the local symbols through the echo path and the two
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

A reflection at sample delay ``d`` appears in ``z`` near delay ``d + 3``,
because of the FFE main tap, so the reflections at 515 and 1027 fall into the
windows at their reset offsets of 512 and 1024.

The windows case has no echo path and three reflections. The first and the
last rise toward the ends of the span by about 6 used window-tap units per
symbol in ``z``, more than the slide margin of 4.

.. list-table::
   :header-rows: 1

   * - part
     - figures
   * - reflection at delay 13
     - 15, 12, 9, 6.5, 4
   * - reflection at delay 1500
     - 2, 5, 9, 14, 18, 15, 11, 8, 5, 3, 2
   * - reflection at delay 3988
     - 4, 6.5, 9, 12, 15

The windows2 case keeps the echo path and replaces the reflections by four
that rise toward one side of a window by about 10 used units per symbol for
three symbols and then by 3, against a slide margin of 6.

.. list-table::
   :header-rows: 1

   * - part
     - figures
   * - reflection at delay 612
     - 4.5, 9.5, 14, 15.5
   * - reflection at delay 1394
     - 15.5, 14, 9.5, 4.5
   * - reflection at delay 2512
     - 4.5, 9.5, 14, 15.5
   * - reflection at delay 3974
     - 15.5, 14, 9.5, 4.5

The ADC peak is 244 to 310 LSB over the cases, well inside the 10-bit range.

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

The adapt_reset line was measured from reset with the FFE, dense and window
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
- windows: the three step exponents, offsets of 20, 3976, 1488 and 1510,
  auto-slide on all windows with a margin of 4 and a hold of 48, the FFE and
  target preload, and neither the FFE nor the dense canceller adapted, 20000
  symbols on the windows line.
- code10: as workload, with code 10 on 5 % of the transmit symbols, 8192
  symbols. The local transmitter sends 0 at those places.
- decimated: all five units at decimation exponent 7, with the FFE, dense and
  target adapted and the windows and predictors not, and the preload, 12288
  symbols.
- early: no writes and 6000 symbols of traffic from index 0 on the base line.
  Every unit adapts from its reset values right after the reset, the trellis
  starts at time 0, and the reads of the delay line and the histories that
  reach before index 0 return 0 (the windows at offsets 512 to 2048 read
  unwritten history until the index passes their offset).
- windows2: the FFE and dense step exponents, a window step exponent of 3,
  offsets of 600, 4000 (stored as 3980), 1400 and 2500, auto-slide on all
  windows with a margin of 6 and a hold of 150, the preload, and the FFE not
  adapted, 12000 symbols on the windows2 line.
- saturate: offset 5 for window 0 (stored as 16), six pairs of a dense tap
  and a window 0 tap at the same delay (20 to 30) written at opposite rails,
  FFE taps 0 and 9, ``G1`` and ``G2``, and ``P1`` and ``P2`` of branch 0 at
  opposite rails, and step exponents of 10 for the FFE, 13 for the target and
  15 for the predictors, 4000 symbols on the base line.

Window 0 of the windows case lies inside the dense span. The dense taps take
the echo at a delay before the window reaches it, and the window then only
gets what they leave. With the dense canceller adapting, window 0 slides once
and then only back and forth on noise, so the dense canceller is not adapted
in this case. The FFE is held at its preload in both
window cases because its first postcursor tap drifts together with ``G1``,
which reshapes the short reflections in ``z``.

In windows2 the larger window step lets a new end tap pass the margin within
the hold, so some slides come exactly when the hold runs out.

In saturate, the two taps of a pair see the same symbol and get the same
updates. Each pair sums to about zero, so its updates follow the noise and
clip whichever member sits at its rail. At the large steps the FFE taps,
``G1``, ``G2`` and the predictors move from rail to rail, and ``z`` clips at
both ends. Its decisions are poor and are not checked.

Results
-------

The figures below are from the generator (``python3 tests/gen_cases.py``) at
``DENSE_TAPS`` = 64.
Every case except early has 2048 indices of zero input before its traffic.
The error rate is counted from the settling index to the end, and the
timing-error figures are the mean and standard deviation of ``ted_err`` over
the same span. For comparison, the plain Mueller-Muller form
``z(n) a(n-1) - z(n-1) a(n)`` on the final decisions is given at the same
scale. The eight cases hold 109104 indices in all.

.. list-table::
   :header-rows: 1

   * - case
     - K
     - K0
     - writes
     - settled from index
     - error rate
     - ted_err mean (std)
     - plain form mean
   * - workload
     - 14336
     - 2048
     - 27
     - 3048
     - 0
     - 0.36 (20.5)
     - 25.1
   * - adapt_reset
     - 22048
     - 2048
     - 0
     - 8048
     - 0
     - 0.47 (20.4)
     - 28.7
   * - windows
     - 22048
     - 2048
     - 16
     - 10048
     - 0
     - 1.10 (22.2)
     - 29.9
   * - code10
     - 10240
     - 2048
     - 27
     - 3048
     - 0
     - 0.25 (20.0)
     - 30.4
   * - decimated
     - 14336
     - 2048
     - 30
     - 3048
     - 0
     - 0.35 (16.2)
     - 31.2
   * - early
     - 6000
     - 0
     - 0
     - 2000
     - 0
     - 0.09 (20.3)
     - 30.3
   * - windows2
     - 14048
     - 2048
     - 28
     - 10048
     - 5.1e-4
     - 0.80 (39.8)
     - 29.9
   * - saturate
     - 6048
     - 2048
     - 22
     - 2048
     - 0.67, not checked
     - 10.9 (1398.8)
     - 34.2

In every case but saturate the decisions match the true symbols at a latency
of 80 edges, and about 66 % of them differ at 79 or 81.

In the windows case, windows 0 and 1 slide into the ends of the span and then
ask to go further at most of their due edges. Windows 2 and 3 close in on the
reflection at 1500 (peak near ``z`` delay 1507) from both sides and stop where
they meet. Every slide comes with the end tap exactly 4 (the margin) ahead of
the others and none at the hold.

.. list-table::
   :header-rows: 1

   * - window
     - offset written
     - final offset
     - slides (edge: new offset)
     - held at an end
     - checks short of the margin
   * - 0
     - 20
     - 16
     - 3235: 19, 4008: 18, 6503: 17, 8138: 16
     - 12885 times
     - 1245
   * - 1
     - 3976
     - 3980
     - 7799: 3977, 9144: 3978, 10015: 3979, 11210: 3980
     - 9443 times
     - 1995
   * - 2
     - 1488
     - 1491
     - 10999: 1489, 11417: 1490, 11776: 1491
     - never
     - 203
   * - 3
     - 1510
     - 1506
     - 4159: 1509, 4804: 1508, 6343: 1507, 8881: 1506
     - never
     - 1655

In windows2 each window slides four times, in the direction opposite to the
one it takes in the windows case, from offsets of 600, 3980, 1400 and 2500.
The fourth slide comes when noise lifts the last small step of the reflection
to the margin. Each slide is listed with the update count since the previous
slide or offset write (it stops at 255) and the lead of the end tap over the
largest other tap. Two slides come at exactly the hold of 150, and 13 of the
16 at exactly the margin of 6. The slide checks short of the margin number
181, 144, 184 and 98 for windows 0 to 3.

.. list-table::
   :header-rows: 1

   * - window
     - edge
     - new offset
     - update count
     - lead
   * - 0
     - 2851
     - 601
     - 255
     - 7
   * - 0
     - 3185
     - 602
     - 205
     - 6
   * - 0
     - 3476
     - 603
     - 162
     - 6
   * - 0
     - 4024
     - 604
     - 255
     - 6
   * - 1
     - 6190
     - 3979
     - 255
     - 7
   * - 1
     - 6741
     - 3978
     - 255
     - 6
   * - 1
     - 7095
     - 3977
     - 225
     - 6
   * - 1
     - 7374
     - 3976
     - 150
     - 7
   * - 2
     - 3872
     - 1399
     - 255
     - 6
   * - 2
     - 4350
     - 1398
     - 255
     - 6
   * - 2
     - 4661
     - 1397
     - 182
     - 6
   * - 2
     - 5070
     - 1396
     - 255
     - 6
   * - 3
     - 4947
     - 2501
     - 255
     - 6
   * - 3
     - 5340
     - 2502
     - 255
     - 6
   * - 3
     - 5626
     - 2503
     - 157
     - 6
   * - 3
     - 5905
     - 2504
     - 150
     - 6

The saturate case clips every class at both ends. The counts are the number
of register updates, counted per register, and of ``z`` and ``ted_err``
values that the saturation changed.

.. list-table::
   :header-rows: 1

   * - class
     - clipped at the low end
     - clipped at the high end
   * - FFE
     - 129
     - 108
   * - dense
     - 124
     - 131
   * - window
     - 117
     - 145
   * - ``G1``
     - 80
     - 179
   * - ``G2``
     - 110
     - 123
   * - ``P1``
     - 484
     - 983
   * - ``P2``
     - 620
     - 790
   * - ``z``
     - 393
     - 378
   * - ``ted_err``
     - 602
     - 631

In the other cases only ``P1`` clips, at the high end, 15 times in
adapt_reset and 58 times in windows. No other class, ``z`` or ``ted_err``
clips there.
