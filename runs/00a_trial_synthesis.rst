Trial synthesis and the dense tap count
=======================================

We synthesized each unit alone at ss_100C_1v60 with the grade derates
(9.615 ns, 0.29 ns uncertainty, late cell derate 1.134), registers kept by
name, and then the whole block with the flow's synthesis step. The detector
came out well above the plan, because each of its 81 metrics needs its own
products, adds and square, and the per-branch predictors add 54 coefficient
registers with their LMS.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - ``rxdsp_detector``
     - 45,770
     - 32k
   * - ``rxdsp_ffe``
     - 9,254
     - 5k
   * - ``rxdsp_echo_dense``, 64 taps
     - 12,740
     - 
   * - ``rxdsp_echo_dense``, 128 taps
     - 26,575
     - 
   * - ``rxdsp_echo_dense``, 256 taps
     - 52,354
     - 38k
   * - ``rxdsp_echo_dense``, 320 taps
     - 72,563
     - 
   * - ``rxdsp_echo_window``, each of 4
     - 5,900 to 6,400
     - 2.5k
   * - ``rxdsp_adapt``
     - 6,212
     - 3k
   * - ``rxdsp_ted``
     - 1,232
     - 1k
   * - ``rxdsp_regs``
     - 570
     - 5k
   * - ``rxdsp_traceback``
     - 358 and 4 SRAMs
     - 2k
   * - ``rxdsp_sum``
     - 392
     - 

A dense tap costs about 205 cells: a 16-bit coefficient register, its
sign-sign up/down step with saturation, a +C/0/-C select and its share of
the adder tree and the read-back mux. The other units add up to about 89k
cells, so the block would have about 142k cells at the planned 256 taps and
about 115k at 128.

We set ``DENSE_TAPS`` to 64, the lowest value of its range and the one
nearest the plan of about 90,000 placed instances. The flow's synthesis of the
whole block at 64 taps then gave:

.. code-block:: text

   101728 cells, 9422 of them registers, area 2631827.9; the clock of 9.61 ns is met
   with 0.004 ns to spare, by an estimate of the layout

The area includes the nine SRAMs (1.767 mm2), which leaves 0.865 mm2 of
cells. After placement and repair the block holds 126,100 cells besides
38,027 taps and 3,166 end caps, about 40% above the plan. Going below 64
taps would save about 200 cells a tap and is not needed to fit sign-off on
this machine, so the range is kept. The cases were regenerated at 64 taps.
