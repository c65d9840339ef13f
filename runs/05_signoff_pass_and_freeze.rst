.. =============================================================================
.. 05_signoff_pass_and_freeze.rst
.. Whole sign-off pass of the frozen RTL and outline
.. =============================================================================

==============================================
Run 05: Sign-off Pass and RTL Freeze
==============================================

1 Freeze
========

RTL freeze is declared at commit 67756d0. The last RTL change is commit
ed1f1d3 (a vector whose FIFO reads meet a converter reset is dropped whole).
From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit, and coverage runs in CI.

The outline that 52% utilization gives for the freeze netlist (37,342 cells
after synthesis) is frozen in the flow settings.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Box of the core, width x height
     - 155.358 x 155.520 um
   * - Notch (north-east), width x height
     - 54.378 x 62.100 um
   * - Die (bounding box), width x height
     - 157.518 x 157.680 um, 24,837 um2
   * - Notch corner in the die
     - (103.140, 95.580) um
   * - Core of the L
     - 20,784 um2

2 Run
=====

The layout was built by ``make synth finish`` from commit 67756d0, timed by a
sign-off run of slack and electrical, repaired by the ECO stage (four hold
buffers), and then signed off whole with ``--record``. The verdict:

::

    SIGNOFF PASS chem: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - setup_slack_ns (SS)
     - 0.0252
     - 0.0222
   * - hold_slack_ns (FF)
     - 0.0070
     - 0.0128
   * - ir_drop_pct
     - 1.743
     - 1.743
   * - clock_latency_ns
     - 0.271
     - 0.268
   * - clock_skew_ns
     - 0.0416
     - 0.0426
   * - power_mw
     - 70.92
     - 71.15
   * - placed_cells
     - 42,501
     - 42,807
   * - cell_area_um2
     - 6,900
     - 6,931
   * - mutants caught (all, control)
     - 83.3%, 95%
     - 100%, 95%
   * - lines and branches covered
     - 99.1%, 98.0%
     - 99.5%, 98.7%

The project's own checks then ran on the same layout (``make own-checks``).
At SS in func, clk_core reaches its sinks between 216.6 and 256.6 ps (269.4 ps
with the 5% derate), a spread of 40.0 ps, and clk_cnv between 137.2 and
146.7 ps (7.3 ps). The longest insertion, clk_test in shift, is 319.1 ps
(335.0 ps derated), under the 350 ps budget. SLVT cells are 5.71%, and
utilization over the L is 51.0%. All 16 chains (576 flip-flops at most, 1.09
times the mean) flush.

3 Not judged
============

The DRC deck ran on 52 of the die's 256 windows, its default draw, and 45,590
markers in 15 rules that stock blocks also break were not judged. The SRAMs
are taken as their LEF pins in DRC and LVS, and their timing and power rest on
typical-only views, so figures that involve them are estimates. Setup and hold
margins are small (+22 ps and +13 ps). The testbench simulates only the default
LANES value. The bench's directed accumulator restart check (commit e062f0a)
landed after this run. Sign-off's design, bench, coverage, mutants and gatesim
checks were run again on it and all pass; the layout checks were not run
again, since the bench change moves no layout.
