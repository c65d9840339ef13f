.. =============================================================================
.. 07_release_1_0.rst
.. Release 1.0 from a clean checkout
.. =============================================================================

=============================
Run 07: Release 1.0
=============================

1 Run
=====

Release 1.0 was built from a clean checkout of commit 0f58527 in a folder of
its own, with an empty build folder. ``make signoff`` rebuilt synthesis and
every layout stage, ran the timing run, the ECO stage (no hold miss, no net
changed), the extraction after it, the views, the whole sign-off, the views
check and the own checks. ``signoff run signoff/chem.toml --release`` then ran
with the release bars.

The layout is the one of run 06: the DEF and the netlist without their header
lines have the same sha256 (ca8b6cdeeae4b196 for the DEF), and sign-off's
record check compared all 16 recorded figures of run 06 with this run and
passed. The whole sign-off run inside ``make signoff`` gave

::

    SIGNOFF PASS chem: 30 passed; not applicable: frozen, antenna, levels,
    faults

and the release run gave

::

    SIGNOFF PASS chem: 30 passed; not applicable: frozen, antenna, levels,
    faults

with ``release`` true in its report. The project's own views check, which
make signoff also runs, still fails on four arcs (section 3), which stand in
signoff/pending, so by the project's own bar release 1.0 is not fully signed
off.

2 Figures
=========

The figures of the release are those of run 06 (runs/06), with the function
checks run again on the testbench of commit 0f58527. The two mutants that
survived in run 06 are now killed (a second core reset soon after the first,
and a core reset inside a pilot window), so the mutation check catches 100% of
all mutants and 95% of the control mutants. The control mutant left, 104 (the
pilot address may change only while no request is out), changes no address
that the calibration SRAM takes, which ``make mutant-proof`` proves by
induction.

=======================================  ==============
Figure                                   Release 1.0
=======================================  ==============
setup slack at SS, every mode            +23.5 ps
hold slack at FF, every mode             +13.0 ps
static IR drop                           1.74% (12.2 mV)
power at the workload                    70.6 mW
cells, synthesized and placed            38,342, 43,698
die area                                 24,837 um2
mutants caught, all and control          100%, 95%
lines and branches covered               99.5%, 98.8%
=======================================  ==============

3 Views and own checks
======================

The views were built from the extraction after the ECO, and sign-off's
rebuilt check held the committed LEF and six timing models equal to them, so
the views are built identically from a clean checkout. The views check passed
the LEF (124 pins equal to the routed DEF, no obstruction in the notch) and
2,172 of 2,176 port arcs, and failed the four ring_in_frame arcs of runs/06,
section 6:

::

    FAIL lib shift SS: setup ring_in_frame clk_test fall is -12.50 ps in the
      model, -11.07 ps on the layout
    VIEWS CHECK FAIL: 4 faults

Its fault run found all six kept faults. The own checks passed on the release
layout with the figures of run 06: SLVT 6.27%, utilization 51.6% of the L,
clk_test in shift 287.9 ps (302.3 ps derated), 16 chains flushed (583
flip-flops at most, 1.086 times the mean), no unknown control output after
reset in the RTL or the netlist, the link reset's unit testbench, and both
clock controllers' pulse counts on the netlist. ``make lanes2-sim`` passed the
model case and the workload with LANES = 2, and ``make mutant-proof`` proved
the surviving control mutant equivalent and failed on its broken shadow rule.

One own fault check failed in this run. The clock check's derate fault used a
late derate of 15%, which had taken run 05's clk_test insertion (319 ps) over
the 350 ps limit, but gave only 331 ps on this layout, so the check passed its
own fault. The fault input was raised to 30% in commit 7210f2c, and
``make clock-check-fault`` on the same layout then saw the check fail as it
must.

4 Not judged
============

The DRC deck ran on 52 of the die's 256 windows, its default draw. The SRAMs
are taken as their LEF pins in DRC and LVS, and their timing, power and IR drop
rest on typical-only views, so those figures are estimates.
