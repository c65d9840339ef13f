.. =============================================================================
.. 04_grid_and_shift_hold.rst
.. Supply straps over the tap macros and the shift hold constraints
.. =============================================================================

============================================
Run 04: Supply Straps and Shift Hold Repair
============================================

1 IR drop
=========

The drop map of run 03 (the VSS voltages by 15 um square) read 17.9 to
21.6 mV in the band y 135 to 156, x 15 to 60, around the north tap macros
(2 mW each), 11 mV at the south tap macros and 6 mV or less elsewhere,
u_hist0 (12 mW) included. The M8 pitch was changed to nine pairs at 18.36 um,
starting 1.42 um above the core's south edge, so that a pair lies over each
band of tap macros. The M5, M6 and M7 mesh did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - ir_drop_pct (worst rail)
     - 3.084 (VSS, fail)
     - 1.743 (VSS), 1.72 (VDD)
   * - ir_drop_mv
     - 21.6
     - 12.2
   * - setup_slack_ns
     - 0.0279
     - 0.0252
   * - hold_slack_ns
     - 0.0085
     - 0.0070
   * - clock_skew_ns
     - 0.2107
     - 0.0416

The clock skew of run 03 came from the OCCs' own registers, which had been
moved onto their gate's clock net ahead of the tree. Sign-off measures the
spread of all sinks of a clock, so they were put back where the tree builder
balances them.

2 Shift hold on the ring inputs
===============================

Every new layout missed shift hold on ``ring_in_*`` by 10 to 20 ps until the
ECO repaired it. The flow's constraints now time the converter and ring ports
against clk_test as well, so the flow's own repair sees the shift paths. On
the layout of run 9 (the flow's numbering) sign-off's timing passed before the
ECO, with hold at +0.7 ps at FF on a tap macro's write data pin, and the ECO
added two buffers.

3 Capture run on the final netlist
==================================

Gate simulation of the bench's capture run failed on the final netlist:

::

    fail final/test=capture,seed=9: BENCH FAIL: 455 errors, after:
    ERROR 7100.0 ns: ring_out_data c2 outside a packet

The bench raises scan_en while test_mode is still low. The scan flip-flops and
the clock gates' test enables were driven by scan_en alone, so the ring
registers shifted chain data in functional mode. The scan step now drives
them from scan_en and test_mode together (one AND2 cell), which is the
specification's own rule that scan applies only in test mode, and the run
passes.
