First whole sign-off run
========================

The sign-off command was run on every check (run C below) on the layout that
the flow builds at commit 8a2442b, after four fixes that earlier partial runs
had called for:

- the GDS merge copied each SRAM's file in as its own cell tree (the two SRAM
  files hold sub-cells of the same names, and a plain read merged them, which
  the layout-versus-schematic check reported as macros that differ from
  their own GDS),
- the scan output buffers lost the brackets in their names (``scan_out[0]_buffer``
  reads as a bus bit in DEF and SPEF, so extraction dropped the scan_out nets
  and the power run could not match its parasitics),
- crossings are bounded by one shift period in the shift mode, where
  ``scan_en`` into ``clk_reg`` flops had failed at -6.47 ns under the
  functional 9.615 ns bound,
- the scan inputs are timed against ``clk_reg``. A first try timed them
  against both clocks and cut the second copy with false paths, which took
  the bound off those crossings; the constrained check failed on it.

Flow figures of this layout, after the ECO stage at the slow corner with the
grade derates: worst setup slack +0.059 ns, TNS 0, worst hold +0.065 ns, no
router violation, 63.1% utilization. Global route left 783 gcell edges over
their adjusted capacity and none over their real one.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 8 nets break an antenna rule: net1386 on met4 at
           u_adapt.u_delay.u_macro/addr0[0] (ratio 1669.60, at most 400.00),
           net1400 on via4 at u_adapt.u_delay.u_macro/addr0[1] (ratio 10.67,
           at most 6.00) ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between:
           scan_in[0], scan_in[1], scan_in[2], scan_in[4], scan_in[5] and 2 more
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure (run C)
     - value
   * - setup slack, func / shift, ss_100C_1v60
     - +0.198 / +0.625 ns
   * - hold slack, worst (ff_n40C_1v95)
     - +0.102 ns
   * - clock latency, skew, clock-pin slew at typical
     - 3.41 ns, 0.235 ns, 131 ps
   * - port skew from the mean
     - 0.123 ns
   * - static drop, worse rail
     - 12.2 mV (0.68%)
   * - power at the workload
     - 255 mW (108 mW in the SRAMs)
   * - DRC markers, router violations
     - 0, 0
   * - synthesized cells, placed cells, registers
     - 102,026, 136,521, 9,422
   * - utilization of the core
     - 62.6%
   * - line and branch coverage
     - 99.9%, 99.4%
   * - mutants caught, all / control
     - 100%, 100%

The run ended ``SIGNOFF FAIL rxdsp (not signed off): 27 passed; failed:
antenna, electrical``.

The antenna failures sit on the write port of ``u_delay``. The delay line is
turned MX so that its read port faces the core, as the read data have half a
cycle and a 27.6 fF pin limit; its write port then lies against the north
die edge, where the antenna repair finds no rows for diodes. The fix is a
floorplan change and is open.

The port-buffer failure came with the new scan input constraints: timing
repair took the ``scan_in`` buffers out once the first flop of each chain
had room. The scan stitching stage now keeps them (dont_touch). That change
was checked on a rebuilt layout by a partial run (run D), not by a whole
run.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed

Run D gives +0.231 ns of setup in the functional mode and +0.437 ns in the
shift mode at the slow corner, and +0.101 ns of hold.

Own checks
----------

On the same layout, ``make own-checks`` (the project's scripts):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan rules
     - pass, 936 items, starting utilization 56.00%
   * - transition, data nets
     - fail at ss_100C_1v60: 0.782 ns on 20 ``scan_en`` pins of clock gates
       against 0.75; tt 0.467, ff 0.329 ns
   * - transition, clock nets
     - pass: 0.212 / 0.138 / 0.106 ns against 0.40
   * - clock insertion, ``clk_sym``
     - pass: 3.867 / 2.004 / 1.343 ns against 4.5 at ss / tt / ff
   * - clock skew, ``clk_sym``
     - pass: 0.299 / 0.147 / 0.087 ns against 0.6
   * - clock trunk on met4/met5 at double width
     - fail: 1621 wires off the rule, mostly horizontal trunk runs on met3
   * - scan shift, eight chains
     - pass, chains of 1177 and 1178 flops
   * - four-state reset, synthesized and routed netlists
     - pass, every output known in 2991 checks
   * - equivalence, synthesized and routed netlists against the RTL
     - pass, 45 s each

On the layout of run D the same checks give 0.710 ns of data transition
at ss_100C_1v60 (pass), 3.707 ns of insertion and 0.305 ns of skew at the
slow corner (pass), and 1651 trunk wires off the rule (fail); the others
pass as above.

The clock insertion of run C's layout came out 0.8 ns below that of the layout
built one commit earlier, whose slowest gated register reached 4.664 ns at
the slow corner. The tree is the tool's, and its result moves with small
changes of the placement, so the margin to 4.5 ns is not held by design.

Not run or unchecked
--------------------

- The faults check has no entries yet. Each own check was seen to fail once
  on a bad input by hand (a weakened clock tree, a cut scan enable, an
  unreset output register, a netlist with a changed register), but these
  are not yet [[fault]] entries.
- SRAM timing rests on the kit's typical-only Liberty, derated, and SRAM
  power on 8 mW a macro, so those figures are estimates.
