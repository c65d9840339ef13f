.. =============================================================================
.. 09_release_1_1.rst
.. Release 1.1 from a clean checkout
.. =============================================================================

=============================
Run 09: Release 1.1
=============================

1 Run
=====

Release 1.1 was built by ``make signoff`` in a clean checkout of commit
2cc0ea2 with an empty build folder (run 08 gives the ECO). The build rebuilt
Release 1.0 and held its DEF to the released one, applied the ECO, and ran
the timing run and repair stage, the views, the whole sign-off run, the views
check and the own checks. Its whole sign-off run failed one check::

    SIGNOFF FAIL chem (not signed off): 30 passed; failed: rebuilt;
    not applicable: antenna, levels, faults

The six timing models committed at 2cc0ea2 had been built from the ECO layout
before its new flip-flops were spread over the clock leaves, so they differed
from the models of the final layout. The models that this build wrote were
committed (42bd6df), and the checkout was moved forward to that commit, which
changed only the committed views and make rules and documents that no build
step of the layout reads, so the layout was not built again. There a whole
sign-off run with ``--record`` passed (30 checks) and wrote the figures to
runs/signoff.csv, committed as 8e486fd. The checkout was moved to 8e486fd,
which also holds the bench patch's test for the test-mode reset mutant
(848eef7), ``make eco-source`` applied it, and
``signoff run signoff/chem.toml --release`` gave::

    SIGNOFF PASS chem: 31 passed; not applicable: antenna, levels, faults

with ``release`` true in its report. The record check compared all 16
recorded figures, and the rebuilt check held the committed LEF and the six
committed timing models equal to those of the build.

2 Figures
=========

The figures of the release are listed below.

=======================================  ================  ================
Figure                                   Release 1.0       Release 1.1
=======================================  ================  ================
setup slack at SS, every mode            +23.5 ps          +23.4 ps
hold slack at FF, every mode             +13.0 ps          +13.0 ps
static IR drop                           1.74% (12.2 mV)   1.74% (12.2 mV)
power at the workload                    70.59 mW          70.66 mW
cells, synthesized                       38,342            38,947 (1.1 RTL)
cells, placed                            43,698            44,295
clock pin slew at TT, worst              37.2 ps           47.3 ps
die area                                 24,837 um2        24,837 um2
mutants caught, all and control          100%, 95%         100%, 95%
lines and branches covered               99.5%, 98.8%      99.5%, 98.8%
=======================================  ================  ================

The synthesized count is that of the 1.1 RTL synthesized whole, which is the
reference of the equivalence checks. The layout keeps the 1.0 netlist and
adds the patch, so its own count is the placed one.

3 Own checks and views
======================

The views were built from the extraction of this layout (inside
``make signoff``), and the release run's rebuilt check held the committed LEF
and six timing models equal to them. The views check passed the LEF, 124
pins equal to the routed DEF with the clock pins USE CLOCK, and 2,170 of
2,176 port arcs; it failed the six ring_in_frame arcs of signoff/pending,
section 4 of runs/08. Its fault run found all seven kept faults, the new one
(clk_core given as a signal in the LEF) among them.

The own checks of ``make signoff`` failed on the spare flip-flops, in the
clock check and the utilization check's chain count, which were then taught
to tell tied spares apart (runs/08, section 4) and run again on this layout
from commit aa368d2. They pass: SLVT 6.19%, utilization 52.0% of the L,
clk_core 257.0 ps (269.8 ps derated) and clk_cnv 146.6 ps (153.9 ps) at SS in
func, clk_test 288.0 ps (302.4 ps) in shift, skew 38.5 ps and 10.6 ps, 16
chains flushed, no unknown control output after reset, the link reset's order
and both clock controllers' pulse counts on the netlist. ``make lanes2-sim``,
``make mutant-proof``, ``make base-check-fault`` and ``make eco-equiv-fault``
passed inside ``make signoff``.
Each own check failed on its kept fault (``make own-checks-faults``), and the
views check's fault run found all of its faults.

CI (``make ci``) passed on a clean clone of commit 8e486fd in 22 minutes,
with its 16 steps.

4 Not judged
============

The DRC deck ran on the windows that sign-off's draws picked (runs/08,
section 5). The SRAMs are taken as their LEF pins in DRC and LVS, and their
timing, power and IR drop rest on typical-only views, so those figures are
estimates.
