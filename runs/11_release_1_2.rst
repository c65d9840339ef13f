.. =============================================================================
.. 11_release_1_2.rst
.. Release 1.2 from a clean checkout, both grades
.. =============================================================================

============================
Run 11: Release 1.2
============================

1 Run
=====

Release 1.2 was built by ``make signoff`` in a clean checkout of commit
f2566c8 with an empty build folder and an empty home folder. The build
rebuilt Release 1.0 and held its DEF to the released one, applied the
Release 1.1 ECO and its repair stage, built the views, and ran the whole
sign-off run, the views check, the own checks and the undrawn DRC windows of
Release 1.1; then it built the 1.1 GHz grade from synthesis to GDS, its
views, its whole sign-off run, views check, own checks, equivalence and
undrawn DRC windows. It took 113 minutes. The rebuilt base gave
ca8b6cdeeae4b196 (base-check), the ECO DEF 3cb92b90b0c65b92 as in Release
1.1, and the grade's DEF equalled that of run 10 (0f7c20540bb1f425, header
lines left out). Both whole runs passed::

    SIGNOFF PASS chem: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS chem_1100: 31 passed; not applicable: antenna, levels, faults

with the record check comparing all recorded figures of each (16 items) and
the rebuilt check holding each grade's committed LEF and six timing models
equal to the built ones. make ended with a failure for the listed misses
below.

In the same build ``signoff run signoff/chem.toml --release`` and
``signoff run signoff/chem_1100.toml --release`` then gave::

    SIGNOFF PASS chem: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS chem_1100: 31 passed; not applicable: antenna, levels, faults

each with ``release`` true in its report.

2 Figures
=========

The figures of both grades are listed below, from the whole runs and own
checks of this build.

=======================================  ================  ================
Figure                                   chem (1.1)        chem_1100
=======================================  ================  ================
core clock                               1.000 ns          0.909 ns
setup slack at SS, every mode            +23.4 ps          +23.5 ps
hold slack at FF, every mode             +13.0 ps          +12.6 ps
static IR drop                           1.74% (12.2 mV)   1.81% (12.7 mV)
power at the workload, TT                70.66 mW          74.20 mW
leakage, TT                              0.968 mW          0.971 mW
cells, synthesized                       38,947            39,367
cells, placed                            44,295            45,202
SLVT share                               6.19%             6.47%
utilization of the L                     52.0%             52.1%
die area                                 24,837 um2        24,837 um2
=======================================  ================  ================

3 Own checks and views
======================

The own checks passed on both layouts: for the grade SLVT 6.47%,
utilization 52.1%, clk_core 255.5 ps (268.3 ps derated) and clk_test in shift
321.6 ps (337.7 ps) at SS, skew 38.5 ps on clk_core and 6.6 ps on clk_cnv, 16
chains flushed, no unknown control output after reset, the link reset's
order, and both OCC pulse counts on the netlist with clk_core at 909 ps; for
Release 1.1 the figures of run 09. Each own check failed on its kept fault on
both layouts. ``lanes2-sim``, ``mutant-proof``, ``base-check-fault`` and
``eco-equiv-fault`` (NOT-EQUIVALENT) passed, and the grade's routed netlist,
spare cells left out, was proved equal to the 1.1 RTL.

The undrawn DRC windows passed on both layouts: the 66 of Release 1.1 and the
204 that the grade's whole run did not draw (126,071 markers, none judged,
1,456 s), and the window check's fault run failed on M2.S.1 as it must.

The views check failed on each grade's six ring_in_frame arcs, the listed
miss of signoff/pending. The grade's views check fault run also failed in
this build: make ran it as a second sub-make beside the views check under
-j4, and both built the same port timing files at once, so one file was
moved away under the other. Run alone on the same build it found every
fault, and commit 010d3fd runs both in one make. These are the failures of
``make signoff`` at f2566c8.

CI (``make ci``) passed with its 20 steps on clean clones of commit b810208
(14 minutes) and of commit 5cbb21e, which records this run (13 minutes).

4 Not judged
============

The SRAMs are taken as their LEF pins in DRC and LVS, and their timing,
power and IR drop rest on typical-only views, so those figures are
estimates. The grade's power uses the activity of the workload bench run at
1 ns. The synchronizers' MTBF and the skew between the clock trees in shift
are not judged (design review cases 31 and 34).
