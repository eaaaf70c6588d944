QUABBIN-RXDSP interface
=======================

These notes give what is seen at the ports and through the register port of
``rxdsp``. Timing inside the block, the arithmetic and the meaning of each
coefficient are in the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget (func)
     - edge
     - meaning
   * - ``clk_sym``
     - in
     - 1
     -
     -
     - west, southwest corner
     - symbol clock, 104 MHz
   * - ``rst_sym_n``
     - in
     - 1
     - async
     -
     - west, southwest corner
     - symbol-domain reset, active low
   * - ``adc_data``
     - in
     - 10
     - ``clk_sym``
     - input 3.4 ns
     - west, southwest corner
     - ADC sample, signed
   * - ``tx_sym``
     - in
     - 2
     - ``clk_sym``
     - input 4.3 ns
     - north
     - transmit symbol, PAM3 code
   * - ``rx_sym``
     - out
     - 2
     - ``clk_sym``
     - output 4.3 ns
     - north
     - decided symbol, PAM3 code, 00 while ``rx_valid`` is low
   * - ``rx_valid``
     - out
     - 1
     - ``clk_sym``
     - output 4.3 ns
     - north
     - ``rx_sym`` holds a decision
   * - ``ted_err``
     - out
     - 12
     - ``clk_sym``
     - output 3.8 ns
     - south, near the southwest corner
     - timing-error estimate, signed, 0 while ``ted_valid`` is low
   * - ``ted_valid``
     - out
     - 1
     - ``clk_sym``
     - output 3.8 ns
     - south
     - ``ted_err`` holds an estimate
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - east
     - register clock, 25 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     - east
     - register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - input 18 ns
     - east
     - request level
   * - ``reg_wr``
     - in
     - 1
     - ``clk_reg``
     - input 18 ns
     - east
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - input 18 ns
     - east
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - ``clk_reg``
     - input 18 ns
     - east
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - output 18 ns
     - east
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 16
     - ``clk_reg``
     - output 18 ns
     - east
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - west, middle
     - 1 in the scan modes
   * - ``scan_en``
     - in
     - 1
     - ``clk_sym``
     - shift mode, own budget
     - west, middle
     - 1 to shift the scan chains
   * - ``scan_in``
     - in
     - 8
     - ``clk_sym``
     - shift mode, own budget
     - west, middle
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_sym``
     - shift mode, own budget
     - west, middle
     - chain outputs, 0 in the RTL until the chains are stitched

Budgets count from the mean clock arrival at the registers. Every port is
driven by sky130_fd_sc_hd__buf_4 and every output is loaded with at least
15 fF.

Sample and symbol streams
-------------------------

One sample is taken on ``adc_data`` and one transmit symbol on ``tx_sym`` at
every rising edge of ``clk_sym``, with no stall. The transmit code 10 is
taken as 0. The symbol whose main cursor is on ``adc_data`` at edge ``k``
leaves on ``rx_sym`` after edge ``k + 80``, exactly. ``rx_valid`` rises 79
edges after the first edge at which the reset synchronizer samples
``rst_sym_n`` high and stays high, one symbol per cycle, until the next
symbol-domain reset. ``ted_err`` and ``ted_valid`` follow 14 edges after the
``z`` sample that they belong to, as the specification gives.

Register port handshake
-----------------------

The port is a four-phase level handshake on ``clk_reg``:

1. The requester drives ``reg_wr``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. It holds all of them while
   ``reg_req`` is high.
2. The block raises ``reg_ack`` when the access is done. After a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is high.
3. The requester drops ``reg_req``. The block drops ``reg_ack``.
4. The requester may raise ``reg_req`` again once ``reg_ack`` is low.

Count as edge 0 the first rising edge of ``clk_reg`` that samples
``reg_req`` high. With both reset pins high from the ``clk_reg`` edge before
edge 0 until the acknowledge, ``reg_ack`` rises after edge 8 or edge 9 in the
functional mode, whatever the phase between the two clocks. In the shift mode
its timing is free. ``reg_ack`` falls after the first edge that follows the
edge sampling ``reg_req`` low. ``reg_rdata`` is 0 outside an acknowledged
read.

Resets at the register port
---------------------------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_reg_n`` low
     - ``reg_ack`` and ``reg_rdata`` are 0, ``reg_req`` is ignored
   * - ``rst_reg_n`` low with a request already forwarded
     - the access completes in the symbol domain with the address and data
       of the request, and is not acknowledged
   * - ``rst_reg_n`` low before the request is forwarded
     - the access is never made
   * - ``reg_req`` high in the first cycle after ``rst_reg_n`` rises
     - taken as a new request and acknowledged once
   * - ``rst_sym_n`` low with a request pending or arriving
     - no acknowledge; the access is made once after the reset ends, and
       acknowledged from that execution, unless the reset starts less than
       two ``clk_reg`` periods before the ``clk_reg`` edge that raises
       ``reg_ack``: the acknowledge then comes from the execution before the
       reset, and the access may be made once more after it
   * - ``rst_sym_n`` low after a request is acknowledged, ``reg_req`` still
       high
     - ``reg_ack`` stays high until ``reg_req`` falls; the access is not
       repeated
   * - ``reg_req`` high in the first cycle after ``rst_sym_n`` rises
     - the access is made against the reset values and acknowledged once

Register map
------------

Every register is 16 bits. Coefficients read back the whole 16-bit register
``R``, signed. Unlisted addresses read as 0 and ignore writes. Reads have no
side effects.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000 + i, i = 0..15
     - ``FFE_TAP[i]``
     - rw
     - 0x2000 at i = 3, else 0
     - FFE tap ``F_i``; tap 2 is not adapted
   * - 0x200 + 16w + j, w = 0..3, j = 0..15
     - ``WIN_TAP[w][j]``
     - rw
     - 0
     - window ``w`` tap ``j``
   * - 0x240 + w
     - ``WIN_OFFSET[w]``
     - rw
     - 512 (w + 1)
     - window offset, bits 11:0, clamped to 16..3980 on write
   * - 0x280
     - ``TARGET_G1``
     - rw
     - 0
     - target ``G1``
   * - 0x281
     - ``TARGET_G2``
     - rw
     - 0
     - target ``G2``
   * - 0x300 + 2b, b = 0..26
     - ``PRED_P1[b]``
     - rw
     - 0
     - predictor tap 1 of branch ``b``
   * - 0x301 + 2b
     - ``PRED_P2[b]``
     - rw
     - 0
     - predictor tap 2 of branch ``b``
   * - 0x400 + j, j < ``DENSE_TAPS``
     - ``DENSE_TAP[j]``
     - rw
     - 0
     - dense canceller tap ``j``
   * - 0x700
     - ``ADAPT_CTRL``
     - rw
     - 0x001F
     - bit 0 FFE, 1 dense, 2 windows, 3 target, 4 predictors: adaptation
       enables; bits 11:8 auto-slide enable of windows 0 to 3
   * - 0x701
     - ``FFE_CFG``
     - rw
     - 0x0002
     - bits 3:0 step exponent, bits 6:4 decimation exponent
   * - 0x702
     - ``DENSE_CFG``
     - rw
     - 0x0001
     - as ``FFE_CFG``
   * - 0x703
     - ``WIN_CFG``
     - rw
     - 0x0001
     - as ``FFE_CFG``, shared by the four windows
   * - 0x704
     - ``TARGET_CFG``
     - rw
     - 0x0006
     - as ``FFE_CFG``
   * - 0x705
     - ``PRED_CFG``
     - rw
     - 0x0008
     - as ``FFE_CFG``
   * - 0x706
     - ``SLIDE_MARGIN``
     - rw
     - 16
     - bits 11:0 margin ``M`` in used-tap units; a write of 0 stores 1
   * - 0x707
     - ``SLIDE_HOLD``
     - rw
     - 64
     - bits 7:0 updates ``N`` needed between slides
   * - 0x7F0
     - ``ID``
     - ro
     - 0x5152
     - block identifier
   * - 0x7F1
     - ``DENSE_COUNT``
     - ro
     - ``DENSE_TAPS``
     - number of dense taps
   * - 0x7F2
     - ``STATUS``
     - ro
     -
     - bit 0: every history and the delay line written since the reset
       (index 4096 reached); bits 7:4 window 0 to 3 reloading (set at the
       edge of a slide or offset write for the 128 edges in which its
       updates are held)

Bits not listed read as 0 and ignore writes. Configuration fields take
effect at the edge of the write. All fields of one write act together on
every update and slide check from the next edge on.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests in one edge
     - outcome
   * - register write and LMS update of the same coefficient
     - the written value is stored; the update is dropped
   * - register write and LMS update of other coefficients of the unit
     - both are made
   * - register read and LMS update of the coefficient
     - the read returns the value held before the edge; the update is made
   * - register write to a window offset or tap and a slide of that window
     - the write is made, the slide is not made at that edge, and taps,
       offset and data stay unshifted
   * - offset write or slide
     - the window reloads: no estimate for 16 edges and no update for 128
   * - writes to one address from two requests
     - cannot occur, as the port carries one request at a time
